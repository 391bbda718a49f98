#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : every level to GDS, then sign-off and the own checks
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
log=build/signoff_checks
mkdir -p "$log"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
  fi
  grep -E "^(SIGNOFF|PASS|FAIL|check) " "$log/$name.log" | tail -40 | sed 's/^/    /'
}

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
# The top needs the lane's GDS and views, so a failed lane stops here
make gds views LEVEL=ldl_lane THREADS="$threads" || { echo "signoff: ldl_lane did not build"; exit 1; }
make gds views LEVEL=ldl_top THREADS="$threads" || { echo "signoff: ldl_top did not build"; exit 1; }

# ------------------------------------------------------------------------------
# Sign-off, one level after the other
# ------------------------------------------------------------------------------
step ldl_lane signoff run signoff/ldl_lane.toml -j "$threads"
step ldl_top signoff run signoff/ldl_top.toml -j "$threads"

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
step scan_shift_lane tests/scan_shift/run.sh build/ldl_lane/9_final.v
step scan_shift_top tests/scan_shift/run.sh build/ldl_top/9_final.v build/ldl_lane/9_final.v
step four_state tests/four_state/run.sh
step targets_lane make check-targets LEVEL=ldl_lane
step targets_top make check-targets LEVEL=ldl_top
step clock_slew_lane make check-clock-slew LEVEL=ldl_lane
step clock_slew_top make check-clock-slew LEVEL=ldl_top
step flat_timing make flat-timing

echo "signoff: $passed passed, $failed failed${failures:+ (${failures[*]})}"
[ "$failed" -eq 0 ]
