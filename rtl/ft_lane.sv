module ft_lane #(
  parameter int LANE_HYPS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       stall,
  input  logic [10:0]                seed,
  input  logic                       broadcast_valid,
  input  logic                       broadcast_reload,
  input  logic                       broadcast_odd,
  input  logic [47:0]                broadcast_word,
  input  logic [LANE_HYPS-1:0][2:0]  broadcast_action,
  output logic [LANE_HYPS-1:0][19:0] drain_i,
  output logic [LANE_HYPS-1:0][19:0] drain_q
);

  logic                      operand_clock;
  logic                      chip_clock;
  logic [LANE_HYPS-1:0][2:0] operand_action;
  logic [10:0]               lfsr_source;
  logic [10:0]               lfsr_state;
  logic                      chip;
  logic [LANE_HYPS:0]        chip_next;
  logic [LANE_HYPS-2:0]      chip_line;
  logic [1:0][11:0]          word_even;
  logic [1:0][11:0]          word_odd;
  logic [1:0][11:0]          even;
  logic [1:0][11:0]          odd;
  logic [1:0][12:0]          sum;
  logic [1:0][12:0]          difference;
  logic [1:0][12:0]          odd_negated;

  // lane operand register
  ft_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (operand_clock)
  );

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_action <= '0;
    end else begin
      operand_action <= broadcast_action;
    end
  end

  // the sum and difference of the two samples are formed ahead of the register,
  // which leaves one adder between the operands and each accumulator
  assign word_even[0] = broadcast_word[11:0];
  assign word_even[1] = broadcast_word[23:12];
  assign word_odd[0] = broadcast_word[35:24];
  assign word_odd[1] = broadcast_word[47:36];

  // Both are prefix adders, since the broadcast reaches the lanes late.
  for (genvar part = 0; part < 2; part++) begin : g_operand
    logic [12:0] sum_next;
    logic [12:0] difference_next;

    ft_prefix_add #(
      .WIDTH (13)
    ) u_sum (
      .a        ({word_even[part][11], word_even[part]}),
      .b        ({word_odd[part][11], word_odd[part]}),
      .carry_in (1'b0),
      .sum      (sum_next)
    );

    ft_prefix_add #(
      .WIDTH (13)
    ) u_difference (
      .a        ({word_even[part][11], word_even[part]}),
      .b        (~{word_odd[part][11], word_odd[part]}),
      .carry_in (1'b1),
      .sum      (difference_next)
    );

    always_ff @(posedge operand_clock) begin
      even[part] <= word_even[part];
      odd[part] <= word_odd[part];
      sum[part] <= sum_next;
      difference[part] <= difference_next;
    end

    assign odd_negated[part] = -{odd[part][11], odd[part]};
  end

  // code generator
  assign lfsr_source = broadcast_reload ? seed : lfsr_state;
  assign chip = lfsr_source[0];

  // chips of the word being loaded
  // chip_next[0] belongs to the odd sample of slot 0, and each slot lags the one
  // before it by one sample, so slot j takes chip_next[j] and chip_next[j + 1]
  assign chip_next[0] = chip;
  assign chip_next[LANE_HYPS:2] = chip_line;

  // a pass that starts on an odd hypothesis puts a chip edge between the two samples
  if (LANE_HYPS % 2 == 0) begin : g_even_passes
    assign chip_next[1] = chip;
  end else begin : g_odd_passes
    assign chip_next[1] = broadcast_odd ? chip_line[0] : chip;
  end

  ft_clock_gate u_chip_gate (
    .clk     (clk),
    .enable  (~stall & broadcast_valid),
    .scan_en (scan_en),
    .gclk    (chip_clock)
  );

  always_ff @(posedge chip_clock) begin
    lfsr_state <= {lfsr_source[0] ^ lfsr_source[2], lfsr_source[10:1]};
    chip_line <= chip_next[LANE_HYPS-2:0];
  end

  // slot accumulators
  // Each slot's sign and choice of operand are decoded as its word is loaded, which
  // keeps the chip line and the action decode off the accumulator adders.
  for (genvar slot = 0; slot < LANE_HYPS; slot++) begin : g_slot
    logic             negate;
    logic             chip_change;
    logic             chip_odd;
    logic [1:0][19:0] drain;

    always_ff @(posedge operand_clock) begin
      negate <= (broadcast_action[slot][0] | broadcast_action[slot][2]) ? chip_next[slot+1] : chip_next[slot];
      chip_change <= chip_next[slot+1] ^ chip_next[slot];
      chip_odd <= chip_next[slot];
    end

    ft_accumulator u_accumulator (
      .clk         (clk),
      .scan_en     (scan_en),
      .stall       (stall),
      .action      (operand_action[slot]),
      .negate      (negate),
      .chip_change (chip_change),
      .chip_odd    (chip_odd),
      .even        (even),
      .odd         (odd),
      .sum         (sum),
      .difference  (difference),
      .odd_negated (odd_negated),
      .drain       (drain)
    );

    assign drain_i[slot] = drain[0];
    assign drain_q[slot] = drain[1];
  end

endmodule
