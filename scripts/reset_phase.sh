#!/bin/bash
set -uo pipefail

build=${BUILD:-build/firetail_rge}
database=${ODB:-$build/8_final.odb}
constraints=${SDC_FILE:-constraints/firetail_rge.sdc}
fault=${FAULT:-}
work=$build/reset_phase${fault:+_$fault}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$SECONDS

fail() {
  echo "RESET PHASE FAIL: $1"
  exit 1
}

for file in "$database" "$constraints"; do
  [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$work"
mkdir -p "$work"

# delays and netlist from the database
WORK=$work ODB=$database SDC_FILE=$constraints THREADS=${THREADS:-4} FAULT=$fault QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init scripts/reset_phase.tcl > "$work/views.log" 2>&1 \
  || fail "no SDF file or netlist, see $work/views.log"
grep '^reset phase:' "$work/views.log"
echo "delays and netlist: $((SECONDS - start)) s"

# bench
# The kit's cell and memory models carry the specify blocks that the SDF file annotates.
# Icarus elaborates them only with -gspecify, and wire delays only with -ginterconnect.
iverilog -g2012 -gspecify -ginterconnect -s reset_phase_tb -o "$work/bench.vvp" \
  tb/reset_phase_tb.sv "$work/firetail_rge.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/build.log" 2>&1 \
  || fail "the bench does not build, see $work/build.log"
echo "compile warnings: $(grep -c 'ifnone with an edge-sensitive path is not supported' "$work/build.log")" \
  "edge paths under ifnone dropped, $(grep -c 'Timing checks are not supported' "$work/build.log") timing checks ignored"

# run
begun=$SECONDS
vvp -n "$work/bench.vvp" -sdf-verbose +sdf="$work/firetail_rge_slow_port.sdf" > "$work/run.log" 2>&1
status=$?
grep -v '^SDF ' "$work/run.log"
echo "simulation: $((SECONDS - begun)) s"

# annotation
sdf=$work/firetail_rge_slow_port.sdf
cells=$(grep -c '^ (CELL' "$sdf")
wires=$(grep -c '(INTERCONNECT ' "$sdf")
made=$(grep -c 'Created a vpiInterModPath' "$work/run.log")
errors=$(grep -c '^SDF ERROR' "$work/run.log")
echo "annotation: $((cells - 1)) cells and $wires wires in the file, $made wires annotated, $errors errors"
grep '^SDF WARNING' "$work/run.log" | sed -E 's/^SDF WARNING: [^ ]+:[0-9]+: //' | sort | uniq -c
echo "reset phase: $((SECONDS - start)) s"

[ "$status" -eq 0 ] || fail "the simulation stopped with status $status, see $work/run.log"
[ "$errors" -eq 0 ] || fail "$errors SDF errors, see $work/run.log"
[ "$made" -eq "$wires" ] || fail "$((wires - made)) wires not annotated, see $work/run.log"
[ "$(grep -v '^SDF ' "$work/run.log" | grep -E '^RESET PHASE (PASS|FAIL)' | tail -n 1)" = "RESET PHASE PASS" ]
