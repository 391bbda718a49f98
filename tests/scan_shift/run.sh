#!/usr/bin/env bash
# ============================================================================
# run.sh
# Scan shift simulation of gate netlists in Icarus
# ============================================================================
# Usage: tests/scan_shift/run.sh [--out DIR] NETLIST...
# The netlist of the top module comes first, block netlists follow.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

out=""
if [ "${1:-}" = "--out" ]; then
  out=$2
  shift 2
fi
if [ $# -eq 0 ]; then
  echo "usage: $0 [--out DIR] NETLIST..."
  echo "FAIL: 0 passed, 1 failed"
  exit 1
fi

# Default build folder from the level of the first netlist
if [ -z "$out" ]; then
  out=$root/build/scan_check/$(basename "$(dirname "$(realpath -m "$1")")")
fi
mkdir -p "$out"
out=$(realpath "$out")

fail() {
  echo "$1"
  echo "FAIL: ${2:-0} passed, ${3:-1} failed"
  exit 1
}

for netlist in "$@"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
liberty=$platform/lib/NLDM
[ -d "$liberty" ] || fail "no Liberty folder $liberty"
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done

# ----------------------------------------------------------------------------
# Trace chains and write cell models
# ----------------------------------------------------------------------------
start=$(date +%s)
python3 "$here/scan_shift.py" "$@" --out "$out" --liberty "$liberty" \
  --model "$root/tb/models/fakeram_256x128.sv" > "$out/trace.log" 2>&1
status=$?
cat "$out/trace.log"
if [ $status -ne 0 ]; then
  counts=$(sed -n 's/^trace: \([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$out/trace.log" | tail -1)
  [ -n "$counts" ] || counts="0 1"
  fail "chains not traced, no simulation" $counts
fi

# ----------------------------------------------------------------------------
# Compile and shift
# ----------------------------------------------------------------------------
iverilog -g2012 -o "$out/shift.vvp" -I "$out" -s scan_shift_tb -c "$out/sources.txt" \
  "$here/scan_shift_tb.sv" > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile failed"; }

# A top netlist with eight blocks needs several minutes
timeout "${SCAN_SHIFT_TIMEOUT:-3600}" vvp -n "$out/shift.vvp" > "$out/shift.log" 2>&1
status=$?
grep -v "^VCD\|\$finish called" "$out/shift.log" | tail -40
summary=$(grep -E "^shift: [0-9]+ passed, [0-9]+ failed$" "$out/shift.log" | tail -1)
echo "run time $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "simulation ended with status $status"
[ -n "$summary" ] || fail "simulation printed no result"

passed=$(echo "$summary" | sed 's/^shift: \([0-9]*\) passed.*/\1/')
failed=$(echo "$summary" | sed 's/.* \([0-9]*\) failed$/\1/')
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "FAIL: $passed passed, $failed failed"
  exit 1
fi
echo "PASS: $passed passed, $failed failed"
