module ft_recorr_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             active,
  input  logic [6:0]       hypothesis,
  input  logic             odd_next,
  input  logic [10:0]      seed,
  input  logic             word_valid,
  input  logic [7:0]       word_index,
  input  logic [1:0][12:0] pair_even,
  input  logic [1:0][12:0] pair_odd,
  output logic [19:0]      sum_i0,
  output logic [19:0]      sum_q0,
  output logic [19:0]      sum_i1,
  output logic [19:0]      sum_q1
);

  logic [6:0]  first_word;
  logic [8:0]  offset;
  logic [7:0]  chip_index;
  logic        in_window;
  logic [10:0] code_state;
  logic [10:0] chip_state;

  logic        close;

  logic [1:0][19:0] term;
  logic [1:0][19:0] accumulator;
  logic [1:0][19:0] held;
  logic [1:0][19:0] total;
  logic             held_clock;

  // both samples of a chip arrive as one pair sum, and an odd hypothesis pairs the odd
  // sample of a word with the even sample of the next, so chip k of hypothesis h
  // completes with word (h + 1) / 2 + k
  assign first_word = 7'(({1'b0, hypothesis} + 8'd1) >> 1);
  assign offset     = {1'b0, word_index} - {2'b0, first_word};
  assign chip_index = offset[7:0];
  assign in_window  = word_valid && active && !offset[8] && chip_index <= 8'd191;

  // code, reloaded each repetition
  assign chip_state = (chip_index == 8'd0 || chip_index == 8'd96) ?
                      seed : {code_state[0] ^ code_state[2], code_state[10:1]};

  always_ff @(posedge clk) begin
    if (in_window) begin
      code_state <= chip_state;
    end
  end

  // end of a repetition, aligned with the pair sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close <= 1'b0;
    end else begin
      close <= in_window && chip_index == 8'd95;
    end
  end

  // accumulation, I then Q
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic        add_even;
    logic        add_odd;
    logic        subtract;
    logic [12:0] pair;

    // chip sign and pairing, aligned with the pair sums
    // odd_next is bit 0 of the hypothesis in the next cycle (the register's input), so in
    // every cycle add_even and add_odd are the accumulation enable split by the parity of
    // the hypothesis now held, and subtract is that enable with the chip's sign. The pair
    // select is thus decoded here, off the carry path. Each part has its own copy, kept
    // from merging, so that each drives the 13 bit slices of one part.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        add_even <= 1'b0;
        add_odd  <= 1'b0;
        subtract <= 1'b0;
      end else begin
        add_even <= in_window && !odd_next;
        add_odd  <= in_window && odd_next;
        subtract <= in_window && chip_state[0];
      end
    end

    // the term is zero in a cycle without accumulation, and the carry-in completes the
    // negation of a subtracted pair
    assign pair       = ({13{add_even}} & pair_even[part]) | ({13{add_odd}} & pair_odd[part]);
    assign term[part] = 20'(signed'(pair)) ^ {20{subtract}};

    ft_prefix_add #(
      .WIDTH (20)
    ) u_add (
      .a        (accumulator[part]),
      .b        (term[part]),
      .carry_in (subtract),
      .sum      (total[part])
    );

    always_ff @(posedge clk) begin
      if (clear || close) begin
        accumulator[part] <= '0;
      end else begin
        accumulator[part] <= total[part];
      end
    end

    always_ff @(posedge held_clock) begin
      held[part] <= total[part];
    end
  end

  ft_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (close),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  assign sum_i0 = held[0];
  assign sum_q0 = held[1];
  assign sum_i1 = accumulator[0];
  assign sum_q1 = accumulator[1];

endmodule
