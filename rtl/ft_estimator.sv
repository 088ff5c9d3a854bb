module ft_estimator (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  peak_ready,
  output logic                  peak_release,
  input  logic                  peak_buf,
  input  logic [12:0]           peak_target,
  input  logic                  peak_tag,
  input  logic [7:0][2:0]       peak_count,
  input  logic [7:0][1:0][6:0]  peak_front_hyp,
  output logic [2:0]            peak_code,
  output logic                  peak_advance,
  input  logic [6:0]            peak_hyp,
  input  logic [31:0]           peak_wl,
  input  logic [31:0]           peak_wc,
  input  logic [31:0]           peak_wr,
  input  logic [1:0][7:0][10:0] shadow_seed,
  output logic                  est_rd_en,
  output logic                  est_rd_buf,
  output logic [7:0]            est_rd_addr,
  input  logic [63:0]           est_rd_data,
  output logic                  est_release,
  output logic                  mac_valid,
  output logic [63:0]           mac_data,
  input  logic                  mac_ready,
  output logic                  evt_record,
  output logic                  stat_estimating,
  output logic                  stat_record_wait
);

  logic       slot_active;
  logic       slot_start;
  logic [3:0] pass_present;
  logic       final_pass;

  logic       reading;
  logic [1:0] read_pass;
  logic [7:0] read_word;
  logic       fetch_valid;
  logic [7:0] fetch_word;
  logic       data_valid;
  logic [7:0] data_word;
  logic       sample_last;
  logic       engines_full;
  logic       engines_clear;
  logic       transfer;
  logic       final_transferred;

  logic [1:0][11:0] odd_previous;
  logic [1:0][12:0] pair_even;
  logic [1:0][12:0] pair_odd;
  logic [1:0][12:0] pair_even_next;
  logic [1:0][12:0] pair_odd_next;
  logic [7:0][6:0]  engine_hypothesis;
  logic [7:0][6:0]  hypothesis_load;
  logic [7:0]       hypothesis_odd_next;
  logic [7:0][3:0][19:0] engine_sum;
  logic [7:0][3:0][19:0] pass_store;
  logic       pass_store_clock;
  logic       store_full;
  logic [1:0] store_pass;
  logic [7:0] store_mask;
  logic [2:0] next_code;

  logic       peak_busy;
  logic [3:0] peak_step;
  logic       peak_start;
  logic       result_waiting;
  logic       result_ready;
  logic       push;
  logic       fifo_full;
  logic       record_waiting;
  logic [1:0] peak_pass;
  logic [6:0] peak_hyp_held;

  logic [32:0] center_doubled;
  logic [32:0] delay_sum;
  logic [31:0] delay_majority;
  logic [17:0] denominator_low;
  logic [15:0] denominator_high;
  logic        denominator_carry;
  logic [17:0] difference_low;
  logic [15:0] difference_high;
  logic        difference_borrow;
  logic [17:0] magnitude_low;
  logic        magnitude_carry;
  logic [31:0] numerator;
  logic [32:0] denominator;
  logic        negative;
  logic        divider_done;
  logic [7:0]  quotient;
  logic [15:0] angle_first;
  logic [15:0] angle_second;
  logic [12:0] log_power;
  logic [12:0] log_power_held;
  logic [13:0] step_difference;
  logic [12:0] power_step;
  logic [8:0]  fraction;
  logic [15:0] phase_step;
  logic [63:0] record;

  // passes in the slot
  for (genvar pass = 0; pass < 4; pass++) begin : g_pass
    logic [7:0] beyond;
    for (genvar code = 0; code < 8; code++) begin : g_code
      assign beyond[code] = peak_count[code] > 3'(pass);
    end
    assign pass_present[pass] = |beyond;
  end

  assign final_pass = (read_pass == 2'd3) || !pass_present[read_pass + 2'd1];
  assign slot_start = peak_ready && !slot_active;
  assign transfer   = engines_full && !store_full;

  assign engines_clear = (slot_start && pass_present[0]) || (transfer && !final_pass);

  // pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active       <= 1'b0;
      reading           <= 1'b0;
      read_pass         <= '0;
      read_word         <= '0;
      fetch_valid       <= 1'b0;
      fetch_word        <= '0;
      data_valid        <= 1'b0;
      data_word         <= '0;
      sample_last       <= 1'b0;
      engines_full      <= 1'b0;
      final_transferred <= 1'b0;
      est_release       <= 1'b0;
    end else begin
      est_release <= 1'b0;

      if (slot_start) begin
        slot_active <= 1'b1;
        read_pass   <= '0;
        if (pass_present[0]) begin
          reading   <= 1'b1;
          read_word <= '0;
        end else begin
          est_release <= 1'b1;
        end
      end else if (peak_release) begin
        slot_active       <= 1'b0;
        final_transferred <= 1'b0;
      end

      if (reading) begin
        read_word <= read_word + 8'd1;
        if (read_word == 8'd255) begin
          reading <= 1'b0;
        end
      end

      fetch_valid <= reading;
      fetch_word  <= read_word;
      data_valid  <= fetch_valid;
      data_word   <= fetch_word;
      sample_last <= data_valid && data_word == 8'd255;

      if (sample_last) begin
        engines_full <= 1'b1;
        est_release  <= final_pass;
      end

      if (transfer) begin
        engines_full <= 1'b0;
        if (final_pass) begin
          final_transferred <= 1'b1;
        end else begin
          read_pass <= read_pass + 2'd1;
          reading   <= 1'b1;
          read_word <= '0;
        end
      end
    end
  end

  assign est_rd_en   = reading;
  assign est_rd_addr = read_word;
  assign est_rd_buf  = peak_buf;

  // pass 0 finds each code's peak at the front of its chain and a later pass one
  // entry behind, as the peaks of the previous pass leave only after it starts
  for (genvar code = 0; code < 8; code++) begin : g_hypothesis
    assign hypothesis_load[code] = peak_front_hyp[code][slot_start ? 0 : 1];

    // the parity that the register holds in the next cycle, for the engine's pair select
    assign hypothesis_odd_next[code] = engines_clear ? hypothesis_load[code][0] :
                                                       engine_hypothesis[code][0];
  end

  always_ff @(posedge clk) begin
    if (engines_clear) begin
      for (int code = 0; code < 8; code++) begin
        engine_hypothesis[code] <= hypothesis_load[code];
      end
    end
  end

  // pair sums, even and odd pairing, with prefix adders as the read data comes from the
  // capture buffers across the die
  for (genvar part = 0; part < 2; part++) begin : g_pair
    ft_prefix_add #(
      .WIDTH (13)
    ) u_even (
      .a        (13'(signed'(est_rd_data[12 * part +: 12]))),
      .b        (13'(signed'(est_rd_data[24 + 12 * part +: 12]))),
      .carry_in (1'b0),
      .sum      (pair_even_next[part])
    );

    ft_prefix_add #(
      .WIDTH (13)
    ) u_odd (
      .a        (13'(signed'(odd_previous[part]))),
      .b        (13'(signed'(est_rd_data[12 * part +: 12]))),
      .carry_in (1'b0),
      .sum      (pair_odd_next[part])
    );
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      odd_previous[part] <= est_rd_data[24 + 12 * part +: 12];
      pair_even[part]    <= pair_even_next[part];
      pair_odd[part]     <= pair_odd_next[part];
    end
  end

  // engines
  for (genvar code = 0; code < 8; code++) begin : g_engine
    ft_recorr_engine u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .clear          (engines_clear),
      .active         (peak_count[code] > {1'b0, read_pass}),
      .hypothesis     (engine_hypothesis[code]),
      .odd_next       (hypothesis_odd_next[code]),
      .seed           (shadow_seed[peak_buf][code]),
      .word_valid     (data_valid),
      .word_index     (data_word),
      .pair_even      (pair_even),
      .pair_odd       (pair_odd),
      .sum_i0         (engine_sum[code][0]),
      .sum_q0         (engine_sum[code][1]),
      .sum_i1         (engine_sum[code][2]),
      .sum_q1         (engine_sum[code][3])
    );
  end

  // one-pass store
  ft_clock_gate u_store_gate (
    .clk     (clk),
    .enable  (transfer),
    .scan_en (scan_en),
    .gclk    (pass_store_clock)
  );

  always_ff @(posedge pass_store_clock) begin
    pass_store <= engine_sum;
  end

  always_comb begin
    next_code = 3'd7;
    for (int code = 7; code >= 0; code--) begin
      if (store_mask[code]) begin
        next_code = 3'(code);
      end
    end
  end

  // arithmetic unit control
  assign result_ready = divider_done || result_waiting;
  assign push         = peak_busy && result_ready && !fifo_full;
  assign peak_start   = store_full && store_mask != '0 && (!peak_busy || push);
  assign peak_advance = peak_busy && peak_step == 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_full     <= 1'b0;
      store_pass     <= '0;
      store_mask     <= '0;
      peak_busy      <= 1'b0;
      peak_step      <= '0;
      peak_code      <= '0;
      peak_pass      <= '0;
      result_waiting <= 1'b0;
      peak_release   <= 1'b0;
    end else begin
      peak_release   <= (slot_start && !pass_present[0]) || (push && final_transferred && !store_full);
      result_waiting <= result_ready && !push;

      if (transfer) begin
        store_full <= 1'b1;
        store_pass <= read_pass;
        for (int code = 0; code < 8; code++) begin
          store_mask[code] <= peak_count[code] > {1'b0, read_pass};
        end
      end else if (store_full && store_mask == '0 && !(peak_busy && peak_step == '0)) begin
        // the store is free once the last peak of the pass has loaded its sums
        // and left its chain
        store_full <= 1'b0;
      end

      if (peak_start) begin
        peak_busy              <= 1'b1;
        peak_step              <= '0;
        peak_code              <= next_code;
        peak_pass              <= store_pass;
        store_mask[next_code]  <= 1'b0;
      end else if (push) begin
        peak_busy <= 1'b0;
      end else if (peak_busy && peak_step != 4'd15) begin
        peak_step <= peak_step + 4'd1;
      end
    end
  end

  // phase of each repetition
  ft_cordic u_cordic_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (peak_busy && peak_step == 4'd0),
    .x_in    (pass_store[peak_code][0]),
    .y_in    (pass_store[peak_code][1]),
    .angle   (angle_first)
  );

  ft_cordic u_cordic_second (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (peak_busy && peak_step == 4'd0),
    .x_in    (pass_store[peak_code][2]),
    .y_in    (pass_store[peak_code][3]),
    .angle   (angle_second)
  );

  // a + b = 2 WC - WL - WR and a - b = WR - WL, each carry chain split over two steps,
  // with |a - b| complete after step 4, before the divider first reads it two steps
  // after start
  assign center_doubled   = {peak_wc, 1'b0};
  assign delay_sum        = center_doubled ^ {1'b1, ~peak_wl} ^ {1'b1, ~peak_wr};
  assign delay_majority   = (center_doubled[31:0] & ~peak_wl) | (center_doubled[31:0] & ~peak_wr) |
                            (~peak_wl & ~peak_wr);
  assign denominator_low  = {1'b0, delay_sum[16:0]} + {1'b0, delay_majority[15:0], 1'b1} + 18'd1;
  assign denominator_high = delay_sum[32:17] + delay_majority[31:16] + 16'(denominator_carry);
  assign difference_low   = {1'b0, peak_wr[16:0]} - {1'b0, peak_wl[16:0]};
  assign difference_high  = {1'b0, peak_wr[31:17]} - {1'b0, peak_wl[31:17]} -
                            16'(difference_borrow);
  assign magnitude_low    = {1'b0, numerator[16:0] ^ {17{negative}}} + 18'(negative);

  always_ff @(posedge clk) begin
    if (peak_step == 4'd1) begin
      denominator[16:0] <= denominator_low[16:0];
      denominator_carry <= denominator_low[17];
      numerator[16:0]   <= difference_low[16:0];
      difference_borrow <= difference_low[17];
      log_power_held    <= log_power;
      peak_hyp_held     <= peak_hyp;
    end
    if (peak_step == 4'd2) begin
      denominator[32:17] <= denominator_high;
      numerator[31:17]   <= difference_high[14:0];
      negative           <= difference_high[15];
    end
    if (peak_step == 4'd3) begin
      numerator[16:0] <= magnitude_low[16:0];
      magnitude_carry <= magnitude_low[17];
    end
    if (peak_step == 4'd4) begin
      numerator[31:17] <= (numerator[31:17] ^ {15{negative}}) + 15'(magnitude_carry);
    end
  end

  ft_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (peak_busy && peak_step == 4'd3),
    .numerator   (numerator),
    .denominator (denominator),
    .done        (divider_done),
    .quotient    (quotient)
  );

  // log power and power step
  ft_log_power u_log_power (
    .word      (peak_wc),
    .log_power (log_power)
  );

  assign step_difference = {1'b0, peak_target} - {1'b0, log_power_held};
  assign power_step      = (step_difference[13:12] == 2'b01) ? 13'h0FFF :
                           (step_difference[13:12] == 2'b10) ? 13'h1000 :
                           step_difference[12:0];

  // record
  assign fraction   = negative ? -{1'b0, quotient} : {1'b0, quotient};
  assign phase_step = angle_second - angle_first;
  assign record     = {peak_code, peak_pass, peak_tag, peak_hyp_held,
                       fraction, phase_step, log_power_held, power_step};

  ft_record_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .record    (record),
    .full      (fifo_full),
    .waiting   (record_waiting),
    .mac_valid (mac_valid),
    .mac_data  (mac_data),
    .mac_ready (mac_ready)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_record <= 1'b0;
    end else begin
      evt_record <= mac_valid && mac_ready;
    end
  end

  assign stat_estimating  = slot_active;
  assign stat_record_wait = record_waiting;

endmodule
