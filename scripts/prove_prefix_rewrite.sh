#!/bin/bash
# The clock gates are modelled as plain clocks, so the held sums are compared in every cycle,
# which asks more than the design needs.
set -euo pipefail

base=${1:-36259ef}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
rtl=${RTL:-$PWD/rtl}

git show "$base:rtl/ft_lane.sv" | sed 's/^module ft_lane /module ft_lane_old /' > "$work/old_lane.sv"
git show "$base:rtl/ft_recorr_engine.sv" | sed 's/^module ft_recorr_engine /module ft_recorr_engine_old /' \
  > "$work/old_engine.sv"

cat > "$work/gate.sv" <<'EOF'
module ft_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gclk);
  assign gclk = clk;
endmodule
EOF

cat > "$work/adders.sv" <<'EOF'
module add_ref #(parameter int WIDTH = 13) (input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
  input logic carry_in, output logic [WIDTH-1:0] sum);
  assign sum = a + b + WIDTH'(carry_in);
endmodule
EOF

cat > "$work/lanes.sv" <<'EOF'
module lane_old (input logic clk, input logic rst_n, input logic stall, input logic [10:0] seed,
  input logic broadcast_valid, input logic broadcast_reload, input logic broadcast_odd,
  input logic [47:0] broadcast_word, input logic [5:0][2:0] broadcast_action,
  output logic [5:0][19:0] drain_i, output logic [5:0][19:0] drain_q);
  ft_lane_old #(.LANE_HYPS(6)) u (.clk, .rst_n, .scan_en(1'b0), .stall, .seed, .broadcast_valid,
    .broadcast_reload, .broadcast_odd, .broadcast_word, .broadcast_action, .drain_i, .drain_q);
endmodule
module lane_new (input logic clk, input logic rst_n, input logic stall, input logic [10:0] seed,
  input logic broadcast_valid, input logic broadcast_reload, input logic broadcast_odd,
  input logic [47:0] broadcast_word, input logic [5:0][2:0] broadcast_action,
  output logic [5:0][19:0] drain_i, output logic [5:0][19:0] drain_q);
  ft_lane #(.LANE_HYPS(6)) u (.clk, .rst_n, .scan_en(1'b0), .stall, .seed, .broadcast_valid,
    .broadcast_reload, .broadcast_odd, .broadcast_word, .broadcast_action, .drain_i, .drain_q);
endmodule
EOF

cat > "$work/engines.sv" <<'EOF'
module engines (input logic clk, input logic rst_n, input logic clear, input logic active,
  input logic [6:0] load, input logic [10:0] seed, input logic word_valid, input logic [7:0] word_index,
  input logic [1:0][12:0] pair_even, input logic [1:0][12:0] pair_odd, output logic holds);
  logic [6:0] hypothesis;
  logic [3:0][19:0] sums_old, sums_new;
  // as in ft_estimator: loaded on engines_clear, and its input's bit 0 as odd_next
  always_ff @(posedge clk) if (clear) hypothesis <= load;
  ft_recorr_engine_old u_old (.clk, .rst_n, .scan_en(1'b0), .clear, .active, .hypothesis, .seed,
    .word_valid, .word_index, .pair_even, .pair_odd,
    .sum_i0(sums_old[0]), .sum_q0(sums_old[1]), .sum_i1(sums_old[2]), .sum_q1(sums_old[3]));
  ft_recorr_engine u_new (.clk, .rst_n, .scan_en(1'b0), .clear, .active, .hypothesis,
    .odd_next(clear ? load[0] : hypothesis[0]), .seed, .word_valid, .word_index, .pair_even, .pair_odd,
    .sum_i0(sums_new[0]), .sum_q0(sums_new[1]), .sum_i1(sums_new[2]), .sum_q1(sums_new[3]));
  assign holds = sums_old == sums_new
              && u_old.accumulator == u_new.accumulator && u_old.held == u_new.held
              && u_old.code_state == u_new.code_state && u_old.close == u_new.close
              && u_new.g_part[0].add_even == (u_old.add && !hypothesis[0])
              && u_new.g_part[0].add_odd == (u_old.add && hypothesis[0])
              && u_new.g_part[0].subtract == (u_old.add && u_old.negate)
              && u_new.g_part[1].add_even == (u_old.add && !hypothesis[0])
              && u_new.g_part[1].add_odd == (u_old.add && hypothesis[0])
              && u_new.g_part[1].subtract == (u_old.add && u_old.negate);
endmodule
EOF

cd "$work"
for width in 13 20; do
  yosys -q -l adder_$width.log -p "
    read_slang $rtl/ft_prefix_add.sv adders.sv --top add_ref -G WIDTH=$width;
    read_slang $rtl/ft_prefix_add.sv --top ft_prefix_add -G WIDTH=$width;
    proc; miter -equiv -flatten -make_assert add_ref ft_prefix_add miter; flatten miter;
    sat -verify -prove-asserts miter" > /dev/null
  echo "PASS  ft_prefix_add WIDTH=$width equals a + b + carry_in"
done

yosys -q -l lane.log -p "
  read_slang gate.sv $rtl/ft_accumulator.sv old_lane.sv $rtl/ft_prefix_add.sv $rtl/ft_lane.sv lanes.sv --top lane_old --top lane_new;
  proc; async2sync; opt_clean; equiv_make lane_old lane_new equiv; hierarchy -top equiv;
  equiv_simple; equiv_induct; equiv_status -assert" > /dev/null
echo "PASS  ft_lane equals ft_lane at $base (registers and drains)"

yosys -q -l engine.log -p "
  read_slang gate.sv old_engine.sv $rtl/ft_prefix_add.sv $rtl/ft_recorr_engine.sv engines.sv --top engines;
  proc; async2sync; opt_clean;
  sat -tempinduct -prove holds 1 -set-init-zero -maxsteps 2 -verify engines" > /dev/null
echo "PASS  ft_recorr_engine equals ft_recorr_engine at $base in every cycle (induction)"
