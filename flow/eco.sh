#!/bin/bash
# The ECO stage: rounds of flow/eco.tcl, each in a session of its own on the routed database
# and extracted parasitics that the round before it wrote. A round measures with extracted
# parasitics, repairs, routes and extracts again. The stage passes the first database whose
# own measurement has setup and hold at or above 0 and no slew, load or fanout violation to
# the finish as 7_eco.odb; if none of ECO_ROUNDS rounds gets there it stops with an error and
# writes no 7_eco.odb, so that a miss is never handed on.
# ECO_TRIAL=forced_repair applies to the first round only (see flow/eco.tcl).
set -euo pipefail
rounds=${ECO_ROUNDS:-3}
input=$BUILD/7_route
rm -f "$BUILD"/7_eco.odb "$BUILD"/7_eco_slow.spef "$BUILD"/7_eco_fast.spef "$BUILD"/7_eco_r*
for round in $(seq 1 "$rounds"); do
  output=$BUILD/7_eco_r$round
  echo "== ECO round $round of at most $rounds, from $input.odb"
  trial=${ECO_TRIAL:-}
  [ "$round" -gt 1 ] && trial=
  ECO_ROUND=$round ECO_IN=$input ECO_OUT=$output ECO_TRIAL=$trial \
    openroad -exit -no_init flow/eco.tcl
  [ -s "$output.result" ] || { echo "ECO: round $round wrote no result" >&2; exit 1; }
  read -r verdict rest < "$output.result"
  echo "== ECO round $round: $verdict $rest"
  if [ "$verdict" = pass ]; then
    cp "$output.odb" "$BUILD/7_eco.odb"
    cp "${output}_slow.spef" "$BUILD/7_eco_slow.spef"
    cp "${output}_fast.spef" "$BUILD/7_eco_fast.spef"
    echo "ECO: passed in round $round: $rest"
    exit 0
  fi
  [ "$verdict" = fail ] || { echo "ECO: round $round gave the result '$verdict $rest'" >&2; exit 1; }
  input=$output
done
echo "ECO: stopped, the last round's own measurement fails: $rest" >&2
exit 1
