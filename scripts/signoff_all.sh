#!/bin/bash
set -uo pipefail

build=${BUILD:-build/firetail_rge}
config=signoff/firetail_rge.toml
logs=$build/signoff_logs
start=$SECONDS
verdicts=()
failures=0
opened=0

step() {
  local name=$1
  shift
  local begun=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  status=$?
  seconds=$((SECONDS - begun))
}

verdict() {
  local line
  line=$(printf '%-14s %-4s %6d s  %s' "$1" "$2" "$seconds" "$3")
  echo "$line"
  verdicts+=("$line")
  case $2 in
    FAIL) failures=$((failures + 1)) ;;
    OPEN) opened=$((opened + 1)) ;;
  esac
}

# checkout
# sign-off stands for a commit, so local changes fail it, though every check still runs
seconds=0
commit=$(git rev-parse --short HEAD)
changes=$(git status --porcelain | grep -c .)
if [ "$changes" -eq 0 ]; then
  verdict checkout PASS "commit $commit"
else
  verdict checkout FAIL "commit $commit with $changes changed or new files"
fi

# clean build to views
make clean > /dev/null
mkdir -p "$logs"
echo "clean build, log in $logs/build.log"
step build make synth floorplan pdn place cts route final views
built=$status
if [ "$built" -eq 0 ]; then
  verdict build PASS "synthesis to GDS and views"
else
  verdict build FAIL "see $logs/build.log"
  for name in signoff scan_shift xcheck floorplan clock_report views_check reports; do
    seconds=0
    verdict "$name" FAIL "not run, the build failed"
  done
fi

if [ "$built" -eq 0 ]; then

  # sign-off tool, both modes
  # The release bars apply, so an item left on the pending list fails the run, and the main
  # figures must lie within 2% of the committed runs/signoff.csv. Sign-off writes that file
  # only in a run of its own (make record).
  # SIGNOFF_RELEASE=0 runs it without the release bars, for a second layout of a released
  # commit, whose figures the record check would hold to the release run's. SIGNOFF_LOCK
  # names a lock file that sign-off runs of several clones on one machine share, so that
  # only one runs at a time: three at once ran out of 48 GB in runs r12 to r14. The step's
  # time then includes the wait.
  bars=(--release)
  [ "${SIGNOFF_RELEASE:-1}" = 0 ] && bars=()
  lock=()
  [ -n "${SIGNOFF_LOCK:-}" ] && lock=(flock "$SIGNOFF_LOCK")
  step signoff "${lock[@]}" signoff run "$config" "${bars[@]}"
  result=$(tail -n 1 "$logs/signoff.log")
  case $result in
    "SIGNOFF PASS" | "SIGNOFF PASS "*) verdict signoff PASS "$result" ;;
    "SIGNOFF OPEN" | "SIGNOFF OPEN "*) verdict signoff OPEN "$result" ;;
    *) verdict signoff FAIL "${result:-no verdict}, see $logs/signoff.log" ;;
  esac

  # own checks
  step scan_shift env BUILD="$build" scripts/scan_shift.sh
  if [ "$status" -eq 0 ]; then
    verdict scan_shift PASS "every chain shifts intact"
  else
    verdict scan_shift FAIL "see $logs/scan_shift.log"
  fi

  step xcheck env BUILD="$build" scripts/xcheck.sh
  if [ "$status" -eq 0 ]; then
    verdict xcheck PASS "no unknown output after reset, RTL and netlist"
  else
    verdict xcheck FAIL "see $logs/xcheck.log"
  fi

  step floorplan env BUILD="$build" openroad -exit -no_init scripts/check_floorplan.tcl
  if [ "$status" -eq 0 ]; then
    verdict floorplan PASS "$(tail -n 1 "$logs/floorplan.log")"
  else
    verdict floorplan FAIL "see $logs/floorplan.log"
  fi

  step clock_report env BUILD="$build" ODB="$build/8_final.odb" openroad -exit -no_init scripts/clock_report.tcl
  if [ "$status" -eq 0 ] && grep -q '^PASS' "$logs/clock_report.log" \
    && ! grep -q '^FAIL' "$logs/clock_report.log"; then
    verdict clock_report PASS "skew and insertion delay within limits"
  else
    verdict clock_report FAIL "see $logs/clock_report.log"
  fi

  step views_check make -j 2 THREADS=4 views-check
  if [ "$status" -eq 0 ]; then
    verdict views_check PASS "$(grep -m 1 '^Read-back' "$build/views/readback.rst"), layout stream matches the database"
  else
    verdict views_check FAIL "see $logs/views_check.log"
  fi

  step reports make reports
  if [ "$status" -eq 0 ]; then
    verdict reports PASS "timing, clock, electrical and power by mode and corner"
  else
    verdict reports FAIL "see $logs/reports.log"
  fi
fi

# summary
echo
echo "sign-off of $commit in $(((SECONDS - start) / 60)) min"
printf '%s\n' "${verdicts[@]}"
if [ "$failures" -gt 0 ]; then
  echo "overall FAIL, $failures failed"
  exit 1
elif [ "$opened" -gt 0 ]; then
  echo "overall OPEN, only pending items fail"
else
  echo "overall PASS"
fi
