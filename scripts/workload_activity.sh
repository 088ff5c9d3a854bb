#!/bin/bash
set -uo pipefail

build=${BUILD:-build/firetail_rge}
database=$build/8_final.odb
work=$build/workload_activity
start=$SECONDS

fail() {
  echo "WORKLOAD ACTIVITY FAIL: $1"
  exit 1
}

[ -f "$database" ] || fail "$database is missing"
rm -rf "$work"
mkdir -p "$work"

# netlist from the database
cat > "$work/netlist.tcl" <<EOF
read_db $database
write_verilog $work/netlist.v
EOF
openroad -exit -no_init "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
  || fail "no netlist, see $work/netlist.log"

# cell models
# liberty gives the clock gate no function, so the project's model of it stands in
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
TMPDIR=/tmp yosys -q -l "$work/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "no cell models, see $work/cells.log"

# dump
# the bench opens no dump of its own, so a module bound into it starts one, and the
# activity takes its final name only once the workload has passed
cat > "$work/activity_dump.sv" <<EOF
module activity_dump;
  initial begin
    \$dumpfile("$work/dump.saif");
    \$dumpvars(0, firetail_rge_tb.dut);
  end
endmodule

bind firetail_rge_tb activity_dump dump ();
EOF

# the bench's own signals stay out of the trace
cat > "$work/activity.vlt" <<EOF
\`verilator_config
tracing_off -scope "firetail_rge_tb" -levels 1
EOF

# bench on the final netlist
# With tracing on, Verilator 5.046 stops with an internal error (V3Localize, "AstVarRef not
# under function") at the bench's forked clock loop once the final netlist is in the model.
# Forked processes are therefore compiled as tasks (-ftaskify-all-forked), which avoids it.
# Most cells and nets of the netlist are named with a leading underscore, which Verilator
# leaves out of its traces unless told otherwise.
bench_start=$SECONDS
memories=$kit/sg13g2_sram/verilog
verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore -ftaskify-all-forked \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j "${THREADS:-4}" \
  --top-module firetail_rge_tb --Mdir "$work/obj" -o bench "$work/activity.vlt" \
  "$work/netlist.v" "$work/cells.v" tb/cells/sg13g2_slgcp_1.v \
  "$memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/firetail_rge_tb.sv "$work/activity_dump.sv" > "$work/build.log" 2>&1 \
  || fail "the bench does not build, see $work/build.log"
echo "bench build: $((SECONDS - bench_start)) s"

# workload
run_start=$SECONDS
"$work/obj/bench" +test=workload > "$work/workload.log" 2>&1
grep -E '^(FIGURE|SUMMARY|BENCH)' "$work/workload.log"
echo "workload run: $((SECONDS - run_start)) s"
grep -qx 'BENCH PASS' "$work/workload.log" || fail "the workload does not pass, see $work/workload.log"
[ -s "$work/dump.saif" ] || fail "no activity was dumped"
mv "$work/dump.saif" "$work/workload.saif"
echo "workload activity: $((SECONDS - start)) s"
