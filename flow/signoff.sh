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

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------
# The mutant proofs need no layout and run beside the lane's build
step mutant_proofs env THREADS=2 tests/mutants/run.sh &
proofs=$!
# The top needs the lane's GDS and views, so a failed lane stops here
step lane_layout make gds views LEVEL=ldl_lane THREADS="$threads"
[ "$(cat $log/lane_layout.status)" = PASS ] || { echo "signoff: ldl_lane did not build"; exit 1; }

# The lane's sign-off and own checks run beside the top's build
lane_threads=3
(
  step ldl_lane signoff run signoff/ldl_lane.toml -j "$lane_threads"
  step scan_shift_lane tests/scan_shift/run.sh build/ldl_lane/9_final.v
  step targets_lane make check-targets LEVEL=ldl_lane
  step clock_slew_lane make check-clock-slew LEVEL=ldl_lane
) &
lane_checks=$!

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
step top_layout make gds views LEVEL=ldl_top THREADS=$(( threads - lane_threads ))
wait "$lane_checks" "$proofs"
if [ "$(cat $log/top_layout.status)" = PASS ]; then
  step ldl_top signoff run signoff/ldl_top.toml -j "$threads"
  step scan_shift_top tests/scan_shift/run.sh build/ldl_top/9_final.v build/ldl_lane/9_final.v &
  step four_state tests/four_state/run.sh &
  step targets_top make check-targets LEVEL=ldl_top &
  step clock_slew_top make check-clock-slew LEVEL=ldl_top &
  step flat_timing make flat-timing &
  wait
fi

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
passed=$(grep -l PASS "$log"/*.status | wc -l)
failed=$(grep -l FAIL "$log"/*.status | wc -l)
failures=$(grep -l FAIL "$log"/*.status | xargs -r -n1 basename | sed 's/\.status$//' | tr '\n' ' ')
echo "signoff: wall time $(( $(date +%s) - start )) s"
echo "signoff: $passed passed, $failed failed${failures:+ ($failures)}"
[ "$failed" -eq 0 ]
