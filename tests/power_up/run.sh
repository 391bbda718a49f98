#!/usr/bin/env bash
# ============================================================================
# run.sh
# Power-up reset cases of ldl_top in Icarus
# ============================================================================
# Usage: tests/power_up/run.sh [--out DIR] [CASE...]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

out=$root/build/power_up
if [ "${1:-}" = "--out" ]; then
  out=$2
  shift 2
fi
mkdir -p "$out"

fail() {
  echo "$1"
  echo "FAIL: 0 passed, 1 failed"
  exit 1
}

for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# The request flop and its fields as the APB side powers up, then the reset
# lengths and the pclk phase. Index 2 is CTRL and 16 is WINDOW0.
declare -A cases=(
  [ctrl_write]="+request=1 +write=1 +index=2 +wdata=3 +pclk_phase=4.9"
  [ctrl_write_early_pclk]="+request=1 +write=1 +index=2 +wdata=3 +pclk_phase=0.0"
  [ctrl_hold_only]="+request=1 +write=1 +index=2 +wdata=1 +pclk_phase=7.5"
  [window_read]="+request=1 +write=0 +index=16 +wdata=0 +rb=5 +store=2 +pclk_phase=0.0"
  [no_request]="+request=0 +write=1 +index=2 +wdata=3 +pclk_phase=0.0"
  [presetn_first]="+request=1 +write=1 +index=2 +wdata=3 +rst_cycles=64 +pclk_phase=0.0"
)
order="ctrl_write ctrl_write_early_pclk ctrl_hold_only window_read no_request presetn_first"
[ $# -gt 0 ] && order="$*"
for name in $order; do
  [ -n "${cases[$name]:-}" ] || fail "no case $name"
done

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/ldl_top.json) \
  || fail "cannot read designs/ldl_top.json"
for file in $files; do
  [ -f "$file" ] || fail "no source $file"
done

start=$(date +%s)
iverilog -g2012 -o "$out/power_up.vvp" -s power_up_tb \
  tests/four_state/icg_model.sv tb/models/fakeram_256x128.sv $files "$here/power_up_tb.sv" \
  > "$out/compile.log" 2>&1 || { grep -v "sorry: constant selects" "$out/compile.log" | tail -20; fail "compile failed"; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Each case is a simulation of its own, since the state is set before time 0
passed=0
failed=0
for name in $order; do
  log=$out/$name.log
  timeout 300 vvp -n "$out/power_up.vvp" +case=$name ${cases[$name]} > "$log" 2>&1
  status=$?
  { grep "^$name:" "$log"; grep "^ERROR" "$log" | head -3; } | sed 's/^/    /'
  if [ $status -eq 0 ] && grep -qx "PASS $name" "$log" && ! grep -q "^FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    reason=$(grep -m1 "^FAIL $name:" "$log" | sed "s/^FAIL $name: //")
    echo "FAIL $name: ${reason:-status $status, no result line}"
  fi
done
echo "run time $(( $(date +%s) - start )) s"

if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "FAIL: $passed passed, $failed failed"
  exit 1
fi
echo "PASS: $passed passed, $failed failed"
