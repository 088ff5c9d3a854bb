module ft_prefix_add #(
  parameter int WIDTH = 13
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // sum = a + b + carry_in (WIDTH of 2 or more) with a Sklansky prefix carry, for the few
  // adders that end a critical path. The output of every node of the carry tree is kept,
  // because abc, left free, maps a carry tree of this width as a ripple chain. Only nodes
  // are kept, since a kept wire that merely passes a level on would cost a buffer, and
  // flow/synth.tcl drops the keep after abc, so a node that abc mapped twice leaves no
  // unread copy.

  // the carry into bit i is the generate of bits 0 to i-1, so the tree spans the low
  // WIDTH-1 bits
  localparam int BITS   = WIDTH - 1;
  localparam int LEVELS = $clog2(BITS);

  logic [WIDTH-1:0]          half;
  logic [LEVELS:0][BITS-1:0] group_generate;
  logic [LEVELS:0][BITS-1:0] group_propagate;

  assign half = a ^ b;

  // level 0: each bit, with the carry-in folded into bit 0
  assign group_generate[0]  = (a[BITS-1:0] & b[BITS-1:0]) | {{(BITS - 1){1'b0}}, half[0] & carry_in};
  assign group_propagate[0] = half[BITS-1:0];

  // level l: bit i takes the group below it when bit l-1 of i is set, and the group then
  // spans bits (i >> l) << l to i
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 2 ** (level - 1);

    for (genvar position = 0; position < BITS; position++) begin : g_bit
      localparam int BELOW = (position / SPAN) * SPAN - 1;

      if ((position / SPAN) % 2 == 1) begin : g_node
        (* keep *) logic node_generate;

        assign node_generate = group_generate[level-1][position] |
          (group_propagate[level-1][position] & group_generate[level-1][BELOW]);
        assign group_generate[level][position] = node_generate;

        // a group that reaches bit 0 needs no propagate
        if (BELOW - SPAN + 1 > 0) begin : g_propagate
          (* keep *) logic node_propagate;

          assign node_propagate = group_propagate[level-1][position] &
                                  group_propagate[level-1][BELOW];
          assign group_propagate[level][position] = node_propagate;
        end else begin : g_final
          assign group_propagate[level][position] = 1'b0;
        end
      end else begin : g_pass
        assign group_generate[level][position]  = group_generate[level-1][position];
        assign group_propagate[level][position] = group_propagate[level-1][position];
      end
    end
  end

  assign sum = half ^ {group_generate[LEVELS], carry_in};

endmodule
