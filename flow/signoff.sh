#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : every level to GDS, then sign-off and the own checks
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-14}
log=build/signoff_checks
rm -rf "$log"
mkdir -p "$log"
start=$(date +%s)

# Each step leaves its verdict in a file, so that steps may run side by side
step() {
  local name=$1
  shift
  local begin
  begin=$(date +%s)
  if "$@" > "$log/$name.log" 2>&1; then
    echo PASS > "$log/$name.status"
  else
    echo FAIL > "$log/$name.status"
  fi
  echo "$name $(( $(date +%s) - begin )) s, from $(( begin - start )) s" >> "$log/times.txt"
  echo "$(cat "$log/$name.status") $name"
  grep -E "^(SIGNOFF|PASS|FAIL|check) " "$log/$name.log" | tail -40 | sed 's/^/    /'
}

# Each sign-off records its figures in runs/signoff.csv (--record), which
# the record check of later runs compares with, so the file of a clean run is
# committed with its record

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------
# The mutant proofs need no layout and run beside the lane's build
step mutant_proofs env THREADS=2 tests/mutants/run.sh &
proofs=$!
step power_up tests/power_up/run.sh &
step lane_rate tests/lane_rate/run.sh &
# The top needs the lane's GDS and views, so a failed lane stops here
step lane_layout make -j4 gds views LEVEL=ldl_lane THREADS="$threads"
[ "$(cat $log/lane_layout.status)" = PASS ] || { echo "signoff: ldl_lane did not build"; exit 1; }

# The lane's sign-off and own checks run beside the top's build, and so do
# the lane's ECO round and its sign-off
lane_threads=3
eco_check() {
  local level=$1
  shift
  make -o build/${level}_eco/8_eco.odb "$@" LEVEL=$level BUILD_DIR=build/${level}_eco \
    SDC_FILE=build/${level}_eco/$level.sdc CHECK_SPEF_DIR=build/signoff/${level}_eco/parasitics CHECK_REVISION=eco
}
(
  step ldl_lane signoff run --record signoff/ldl_lane.toml -j "$lane_threads"
  step scan_shift_lane tests/scan_shift/run.sh build/ldl_lane/9_final.v
  step targets_lane make check-targets LEVEL=ldl_lane
  step clock_slew_lane make check-clock-slew LEVEL=ldl_lane
  step eco_lane_layout make -j4 eco-lane THREADS="$lane_threads"
  if [ "$(cat $log/eco_lane_layout.status)" = PASS ]; then
    step ldl_lane_eco signoff run --record signoff/ldl_lane_eco.toml -j "$lane_threads"
    step scan_shift_lane_eco tests/scan_shift/run.sh build/ldl_lane_eco/9_final.v
    step targets_lane_eco eco_check ldl_lane check-targets
    step clock_slew_lane_eco eco_check ldl_lane check-clock-slew
  fi
) &
lane_checks=$!

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
step top_layout make -j4 gds views LEVEL=ldl_top THREADS=$(( threads - lane_threads ))

# ------------------------------------------------------------------------------
# ECO revision's top at 1.017 ns
# ------------------------------------------------------------------------------
# Its rounds start from the routed base (eco/eco.mk) and run, with its
# sign-off, beside the base's sign-off, which only reads the base. The ECO
# folders are finished with make -o on their own 8_eco.odb, so that the base
# flow is not run again inside them.
eco_threads=5
(
  wait_for() { while [ ! -f "$log/$1.status" ]; do sleep 30; done; }
  if [ "$(cat $log/top_layout.status)" = PASS ]; then
    wait_for eco_lane_layout
  fi
  if [ "$(cat $log/top_layout.status)" = PASS ] && [ "$(cat $log/eco_lane_layout.status)" = PASS ]; then
    step eco_top_layout make -j4 eco-top THREADS="$eco_threads"
  fi
  if [ "$(cat $log/eco_top_layout.status 2>/dev/null)" = PASS ]; then
    step ldl_top_eco signoff run --record signoff/ldl_top_eco.toml -j "$eco_threads"
    step scan_shift_top_eco tests/scan_shift/run.sh build/ldl_top_eco/9_final.v build/ldl_lane_eco/9_final.v &
    step targets_top_eco eco_check ldl_top check-targets CHECK_BLOCK_DIR=build/ldl_lane_eco &
    step clock_slew_top_eco eco_check ldl_top check-clock-slew CHECK_BLOCK_DIR=build/ldl_lane_eco &
    wait_for ldl_lane_eco
    mkdir -p build/ldl_top_eco
    step flat_timing_eco env FLAT_LANE_DIR=build/signoff/ldl_lane_eco FLAT_TOP_DIR=build/signoff/ldl_top_eco \
      FLAT_SDC=build/ldl_top_eco/ldl_top.sdc make flat-timing FLAT_OUT=build/ldl_top_eco &
    wait
  else
    echo FAIL > "$log/eco_revision.status"
    echo "FAIL eco_revision: the ECO levels did not build"
  fi
) &
eco_top=$!

# ------------------------------------------------------------------------------
# Base top's sign-off and own checks
# ------------------------------------------------------------------------------
if [ "$(cat $log/top_layout.status)" = PASS ]; then
  step ldl_top signoff run --record signoff/ldl_top.toml -j $(( threads - eco_threads ))
  step scan_shift_top tests/scan_shift/run.sh build/ldl_top/9_final.v build/ldl_lane/9_final.v &
  step four_state tests/four_state/run.sh &
  step targets_top make check-targets LEVEL=ldl_top &
  step clock_slew_top make check-clock-slew LEVEL=ldl_top &
  step flat_timing make flat-timing &
fi
wait

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
passed=$(grep -l PASS "$log"/*.status | wc -l)
failed=$(grep -l FAIL "$log"/*.status | wc -l)
failures=$(grep -l FAIL "$log"/*.status | xargs -r -n1 basename | sed 's/\.status$//' | tr '\n' ' ')
echo "signoff: wall time $(( $(date +%s) - start )) s"
echo "signoff: $passed passed, $failed failed${failures:+ ($failures)}"
[ "$failed" -eq 0 ]
