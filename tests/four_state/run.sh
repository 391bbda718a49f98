#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state simulation of ldl_top RTL in Icarus
# ============================================================================
# Usage: tests/four_state/run.sh [--out DIR] [RTL_FILE=REPLACEMENT ...]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

out=$root/build/four_state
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
# Sources, with any file swapped for a replacement
# ----------------------------------------------------------------------------
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/ldl_top.json) \
  || fail "cannot read designs/ldl_top.json"
for swap in "$@"; do
  original=${swap%%=*}
  replacement=${swap#*=}
  echo "$files" | grep -qx "$original" || fail "$original is not in the source list"
  [ -f "$replacement" ] || fail "no file $replacement"
  files=$(echo "$files" | sed "s|^$original\$|$replacement|")
  echo "$original replaced by $replacement"
done
for file in $files; do
  [ -f "$file" ] || fail "no source $file"
done

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
start=$(date +%s)
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
  "$here/icg_model.sv" tb/models/fakeram_256x128.sv $files "$here/four_state_tb.sv" \
  > "$out/compile.log" 2>&1 || { grep -v "sorry: constant selects" "$out/compile.log" | tail -20; fail "compile failed"; }

timeout "${FOUR_STATE_TIMEOUT:-900}" vvp -n "$out/four_state.vvp" > "$out/four_state.log" 2>&1
status=$?
grep -A1 "^ERROR: " "$out/four_state.log" | head -6
grep -v "\$finish called\|^ERROR: \|^ *Time: .*Scope:" "$out/four_state.log" | tail -40
echo "run time $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "simulation ended with status $status"

summary=$(grep -E "^four_state: [0-9]+ passed, [0-9]+ failed$" "$out/four_state.log" | tail -1)
[ -n "$summary" ] || fail "simulation printed no result"
passed=$(echo "$summary" | sed 's/^four_state: \([0-9]*\) passed.*/\1/')
failed=$(echo "$summary" | sed 's/.* \([0-9]*\) failed$/\1/')

# Assertions in the RTL report through Icarus and do not stop the run
assertions=$(grep -c "^ERROR: " "$out/four_state.log")
if [ "$assertions" -ne 0 ]; then
  echo "$assertions RTL assertion failures"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "FAIL: $passed passed, $failed failed"
  exit 1
fi
echo "PASS: $passed passed, $failed failed"
