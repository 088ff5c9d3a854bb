module ft_sequencer #(
  parameter int LANE_HYPS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 slot_pending,
  input  logic [1:0][8:0]            word_count_next,
  input  logic [1:0]                 capture_write_next,
  input  logic                       abandon,
  input  logic [47:0]                read_data,
  input  logic [1:0][7:0][10:0]      shadow_seed,
  input  logic                       writeback_stall,
  input  logic                       wb_done,
  output logic                       stall,
  output logic                       correlation_start,
  output logic                       start_buffer,
  output logic                       correlation_active,
  output logic                       correlation_buffer,
  output logic                       correlation_read,
  output logic [7:0]                 correlation_address,
  output logic                       broadcast_valid,
  output logic                       broadcast_reload,
  output logic                       broadcast_odd,
  output logic                       broadcast_repetition,
  output logic [6:0]                 broadcast_base,
  output logic [47:0]                broadcast_word,
  output logic [LANE_HYPS-1:0][2:0]  broadcast_action,
  output logic [7:0][10:0]           lane_seed,
  output logic                       stat_correlating
);

  localparam logic [2:0] IDLE = 3'b000;
  localparam logic [2:0] ACCUMULATE = 3'b001;
  localparam logic [2:0] START_ODD = 3'b010;
  localparam logic [2:0] START = 3'b011;
  localparam logic [2:0] DRAIN_EVEN = 3'b100;
  localparam logic [2:0] DRAIN = 3'b101;
  localparam logic [2:0] SPLIT = 3'b110;

  localparam logic [6:0] LAST_PASS_BASE = 7'(128 - LANE_HYPS);
  localparam logic [7:0] LAST_OFFSET_EVEN = 8'(191 + LANE_HYPS / 2);
  localparam logic [7:0] LAST_OFFSET_ODD = 8'(191 + (LANE_HYPS + 1) / 2);

  logic                      read_active;
  logic [6:0]                pass_base;
  logic [7:0]                read_word;
  logic [7:0]                word_offset;
  logic                      occupancy_stall;
  logic [7:0]                last_offset;
  logic                      end_of_pass;
  logic                      last_pass;
  logic [6:0]                next_base;
  logic                      active_next;
  logic                      read_next;
  logic                      buffer_next;
  logic [6:0]                base_next;
  logic [7:0]                word_next;
  logic [7:0]                offset_next;
  logic                      occupancy_next;
  logic                      address_valid;
  logic [7:0]                address_offset;
  logic [6:0]                address_base;
  logic                      data_valid;
  logic [7:0]                data_offset;
  logic [6:0]                data_base;
  logic [8:0]                position_base;
  logic [LANE_HYPS-1:0]      idle;
  logic [LANE_HYPS-1:0][2:0] action;
  logic                      pipeline_clock;

  assign stall = occupancy_stall | writeback_stall;

  // slot start
  // No correlation starts in a cycle that applies an abandon: the read state takes the abandon, and the capture
  // keeps the slot pending on this same signal, so the slot starts in the next cycle.
  assign start_buffer = ~slot_pending[0];
  assign correlation_start = ~correlation_active & (|slot_pending) & ~abandon;
  assign correlation_read = read_active & ~stall;
  assign correlation_address = read_word;

  // pass bounds
  if (LANE_HYPS % 2 == 0) begin : g_even_passes
    assign last_offset = LAST_OFFSET_EVEN;
  end else begin : g_odd_passes
    assign last_offset = pass_base[0] ? LAST_OFFSET_ODD : LAST_OFFSET_EVEN;
  end

  // the last pass stops at word 255 when its window would run past the slot
  if (((127 / LANE_HYPS) * LANE_HYPS + LANE_HYPS + 382) / 2 > 255) begin : g_clipped
    assign end_of_pass = (word_offset == last_offset) | (&read_word);
  end else begin : g_unclipped
    assign end_of_pass = word_offset == last_offset;
  end

  assign last_pass = pass_base >= LAST_PASS_BASE;
  assign next_base = pass_base + 7'(LANE_HYPS);

  // read state
  always_comb begin
    active_next = correlation_active;
    read_next = read_active;
    buffer_next = correlation_buffer;
    base_next = pass_base;
    word_next = read_word;
    offset_next = word_offset;
    if (abandon) begin
      active_next = 1'b0;
      read_next = 1'b0;
    end else if (correlation_start) begin
      active_next = 1'b1;
      read_next = 1'b1;
      buffer_next = start_buffer;
      base_next = '0;
      word_next = '0;
      offset_next = '0;
    end else begin
      if (wb_done) begin
        active_next = 1'b0;
      end
      if (correlation_read) begin
        if (!end_of_pass) begin
          word_next = read_word + 8'd1;
          offset_next = word_offset + 8'd1;
        end else if (!last_pass) begin
          base_next = next_base;
          word_next = {2'b0, next_base[6:1]};
          offset_next = '0;
        end else begin
          read_next = 1'b0;
        end
      end
    end
  end

  // occupancy cause, one cycle ahead
  assign occupancy_next = read_next & ((word_count_next[buffer_next] <= {1'b0, word_next}) | capture_write_next[buffer_next]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_active <= 1'b0;
      read_active <= 1'b0;
      correlation_buffer <= 1'b0;
      occupancy_stall <= 1'b0;
      pass_base <= '0;
      read_word <= '0;
      word_offset <= '0;
    end else begin
      correlation_active <= active_next;
      read_active <= read_next;
      correlation_buffer <= buffer_next;
      occupancy_stall <= occupancy_next;
      pass_base <= base_next;
      read_word <= word_next;
      word_offset <= offset_next;
    end
  end

  // slot actions
  if (LANE_HYPS % 2 == 0) begin : g_even_base
    assign position_base = {data_offset, 1'b1};
  end else begin : g_odd_base
    assign position_base = {data_offset, ~data_base[0]};
  end

  // slots past hypothesis 127 in the last pass stay idle
  if (128 % LANE_HYPS == 0) begin : g_full_passes
    assign idle = '0;
  end else begin : g_partial_passes
    assign idle[0] = 1'b0;
    for (genvar slot = 1; slot < LANE_HYPS; slot++) begin : g_slot
      assign idle[slot] = data_base > 7'(127 - slot);
    end
  end

  always_comb begin
    for (int slot = 0; slot < LANE_HYPS; slot++) begin
      logic signed [10:0] position;
      position = $signed({2'b0, position_base}) - 11'sd1 - 11'(slot);
      if (!data_valid || idle[slot]) begin
        action[slot] = IDLE;
      end else if (position == -11'sd1) begin
        action[slot] = START_ODD;
      end else if (position == 11'sd0 || position == 11'sd192) begin
        action[slot] = START;
      end else if (position == 11'sd190 || position == 11'sd382) begin
        action[slot] = DRAIN;
      end else if (position == 11'sd191) begin
        action[slot] = SPLIT;
      end else if (position == 11'sd383) begin
        action[slot] = DRAIN_EVEN;
      end else if (position > 11'sd0 && position < 11'sd383) begin
        action[slot] = ACCUMULATE;
      end else begin
        action[slot] = IDLE;
      end
    end
  end

  // read pipeline
  ft_clock_gate u_pipeline_gate (
    .clk     (clk),
    .enable  (~stall | abandon),
    .scan_en (scan_en),
    .gclk    (pipeline_clock)
  );

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      data_valid <= 1'b0;
      broadcast_valid <= 1'b0;
      broadcast_action <= '0;
    end else if (abandon) begin
      address_valid <= 1'b0;
      data_valid <= 1'b0;
      broadcast_valid <= 1'b0;
      broadcast_action <= '0;
    end else begin
      address_valid <= read_active;
      data_valid <= address_valid;
      broadcast_valid <= data_valid;
      broadcast_action <= action;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    address_offset <= word_offset;
    address_base <= pass_base;
    data_offset <= address_offset;
    data_base <= address_base;
    broadcast_reload <= (data_offset == 8'd0) | (data_offset == 8'd96);
    broadcast_odd <= data_base[0];
    broadcast_repetition <= data_offset[7];
    broadcast_base <= data_base;
    broadcast_word <= read_data;
  end

  assign lane_seed = shadow_seed[correlation_buffer];
  assign stat_correlating = correlation_active;

endmodule
