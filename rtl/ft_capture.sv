module ft_capture (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  smp_valid,
  input  logic [11:0]           smp_i,
  input  logic [11:0]           smp_q,
  input  logic                  slot_strobe,
  input  logic [7:0][10:0]      cfg_seed,
  input  logic [7:0][7:0]       cfg_thresh,
  input  logic                  stall,
  input  logic                  correlation_start,
  input  logic                  start_buffer,
  input  logic                  correlation_active,
  input  logic                  correlation_buffer,
  input  logic                  correlation_read,
  input  logic [7:0]            correlation_address,
  input  logic                  est_rd_en,
  input  logic                  est_rd_buf,
  input  logic [7:0]            est_rd_addr,
  input  logic                  est_release,
  output logic [63:0]           est_rd_data,
  output logic [47:0]           read_data,
  output logic [1:0]            slot_pending,
  output logic [1:0][8:0]       word_count_next,
  output logic [1:0]            capture_write_next,
  output logic                  abandon,
  output logic [1:0][7:0][10:0] shadow_seed,
  output logic [1:0][7:0][7:0]  shadow_thresh,
  output logic                  evt_overrun,
  output logic                  evt_short,
  output logic [1:0]            stat_buf_busy
);

  logic             filling;
  logic             fill_buffer;
  logic [8:0]       sample_count;
  logic [1:0]       busy;
  logic [1:0][8:0]  word_count;
  logic             write_pending;
  logic             write_buffer;
  logic [7:0]       write_address;
  logic [47:0]      write_data;
  logic [23:0]      first_sample;
  logic [1:0]       estimate_select;
  logic             discard;
  logic [1:0]       released;
  logic [1:0]       ready;
  logic [1:0]       free;
  logic             open;
  logic             open_buffer;
  logic [1:0]       opening;
  logic             target_active;
  logic             target_buffer;
  logic [8:0]       sample_index;
  logic             accept;
  logic             filling_next;
  logic [8:0]       sample_count_next;
  logic [1:0]       write_ready;
  logic             first_clock;
  logic             pair_clock;
  logic [1:0][47:0] buffer_data;

  // strobe outcome
  // the buffers that a strobe would free and open are found without it, and the
  // strobe is applied last, since it arrives late in the cycle
  assign discard = slot_strobe & filling;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_free
    assign released[buffer] = est_release & (est_rd_buf == 1'(buffer));
    assign ready[buffer] = ~busy[buffer] | (filling & (fill_buffer == 1'(buffer))) | released[buffer];
    assign free[buffer] = slot_strobe ? ready[buffer] : ~busy[buffer] | released[buffer];
  end

  assign open = slot_strobe & (|ready);
  assign open_buffer = ~ready[0];
  assign opening[0] = slot_strobe & ready[0];
  assign opening[1] = slot_strobe & ~ready[0] & ready[1];

  // sample packing
  assign target_active = slot_strobe ? open : filling;
  assign target_buffer = slot_strobe ? open_buffer : fill_buffer;
  assign sample_index = slot_strobe ? 9'd0 : sample_count;
  assign accept = smp_valid & target_active;

  // the strobe arrives late, so the counters take it last
  assign filling_next = slot_strobe ? open : filling & ~(smp_valid & (&sample_count));
  assign sample_count_next = slot_strobe ? 9'(smp_valid & open) : sample_count + 9'(smp_valid & filling);

  // A buffer that the strobe reopens keeps its old count on word_count_next. The
  // sequencer abandons a correlation of that buffer in the next cycle anyway, and the
  // strobe stays off the occupancy stall. Whether the next sample completes a word is
  // registered, so that the strobe and the sample meet only the last gate.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_count
    assign capture_write_next[buffer] = ~slot_strobe & smp_valid & write_ready[buffer];
    assign word_count_next[buffer] = word_count[buffer] + 9'(write_pending & (write_buffer == 1'(buffer)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_buffer <= 1'b0;
      sample_count <= '0;
      write_pending <= 1'b0;
      write_buffer <= 1'b0;
      write_ready <= '0;
      word_count <= '0;
      abandon <= 1'b0;
      evt_overrun <= 1'b0;
      evt_short <= 1'b0;
    end else begin
      filling <= filling_next;
      fill_buffer <= target_buffer;
      sample_count <= sample_count_next;
      write_pending <= accept & sample_index[0];
      write_buffer <= target_buffer;
      for (int buffer = 0; buffer < 2; buffer++) begin
        write_ready[buffer] <= filling_next & sample_count_next[0] & (target_buffer == 1'(buffer));
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        word_count[buffer] <= opening[buffer] ? 9'd0 : word_count_next[buffer];
      end
      // a correlation that this cycle's abandon already stops is not abandoned again
      abandon <= discard & ((correlation_active & ~abandon & (correlation_buffer == fill_buffer))
                          | (correlation_start & (start_buffer == fill_buffer)));
      evt_overrun <= slot_strobe & ~(|ready);
      evt_short <= discard;
    end
  end

  ft_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (accept & ~sample_index[0]),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_sample <= {smp_q, smp_i};
  end

  ft_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (accept & sample_index[0]),
    .scan_en (scan_en),
    .gclk    (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    write_address <= sample_index[8:1];
    write_data <= {smp_q, smp_i, first_sample};
  end

  // buffer states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      slot_pending <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (opening[buffer]) begin
          busy[buffer] <= 1'b1;
          slot_pending[buffer] <= 1'b1;
        end else begin
          busy[buffer] <= ~free[buffer];
          slot_pending[buffer] <= slot_pending[buffer]
                                & ~(correlation_start & (start_buffer == 1'(buffer)))
                                & ~(discard & (fill_buffer == 1'(buffer)));
        end
      end
    end
  end

  // capture buffers
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic             write;
    logic             estimate_read;
    logic             read;
    logic [7:0]       address;
    logic [63:0]      macro_data;
    logic             data_clock;
    logic [47:0]      data;
    logic             shadow_load;
    logic             shadow_clock;
    logic [7:0][10:0] seed;
    logic [7:0][7:0]  thresh;

    assign write = write_pending & (write_buffer == 1'(buffer));
    assign estimate_read = est_rd_en & (est_rd_buf == 1'(buffer));
    assign read = estimate_read | (correlation_read & (correlation_buffer == 1'(buffer)));

    // capture writes first, the buffer in estimation is read by nobody else
    always_comb begin
      if (write) begin
        address = write_address;
      end else if (estimate_read) begin
        address = est_rd_addr;
      end else begin
        address = correlation_address;
      end
    end

    ft_sram_1p u_sram (
      .clk        (clk),
      .write      (write),
      .read       (read),
      .address    (address),
      .write_data ({16'b0, write_data}),
      .read_data  (macro_data)
    );

    // the macro output holds while the pipeline is stalled, so the register simply stops with it
    ft_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (~(stall & correlation_active & (correlation_buffer == 1'(buffer)))),
      .scan_en (scan_en),
      .gclk    (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data <= macro_data[47:0];
    end

    assign buffer_data[buffer] = data;

    // configuration shadow
    // The shadow loads in the cycle after the strobe, from a registered copy of it, since the
    // strobe arrives 3.15 ns into the cycle and cannot also reach 304 enables. The lanes first
    // read the seeds several cycles later, when the first word is broadcast.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_load <= 1'b0;
      end else begin
        shadow_load <= opening[buffer];
      end
    end

    ft_clock_gate u_shadow_gate (
      .clk     (clk),
      .enable  (shadow_load),
      .scan_en (scan_en),
      .gclk    (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
      seed <= cfg_seed;
      thresh <= cfg_thresh;
    end

    assign shadow_seed[buffer] = seed;
    assign shadow_thresh[buffer] = thresh;
  end

  // read data out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_select <= '0;
    end else begin
      estimate_select <= {estimate_select[0], est_rd_buf};
    end
  end

  assign read_data = buffer_data[correlation_buffer];
  assign est_rd_data = {16'b0, buffer_data[estimate_select[1]]};
  assign stat_buf_busy = busy;

endmodule
