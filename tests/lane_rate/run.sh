#!/usr/bin/env bash
# ============================================================================
# run.sh
# Lane cycles per tone for each multiplier count
# ============================================================================
# Usage: tests/lane_rate/run.sh [--out DIR] [--mults "1 2"] [PLUSARG...]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

out=$root/build/lane_rate
mults="1 2"
while [ $# -gt 0 ]; do
  case $1 in
    --out)   out=$2; shift 2 ;;
    --mults) mults=$2; shift 2 ;;
    *)       break ;;
  esac
done
mkdir -p "$out"
out=$(realpath "$out")

fail() {
  echo "$1"
  echo "FAIL: 0 passed, 1 failed"
  exit 1
}

for tool in python3 verilator make; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/ldl_lane.json) \
  || fail "cannot read designs/ldl_lane.json"
for file in $files; do
  [ -f "$file" ] || fail "no source $file"
done

# ----------------------------------------------------------------------------
# Build, one model for each multiplier count
# ----------------------------------------------------------------------------
start=$(date +%s)
for count in $mults; do
  (
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --top-module lane_rate_tb -GLANE_MULTS=$count --Mdir "$out/obj_$count" -o lane_rate \
      tests/four_state/icg_model.sv tb/models/fakeram_256x128.sv $files "$here/lane_rate_tb.sv" \
      > "$out/build_$count.log" 2>&1
    echo $? > "$out/build_$count.status"
  ) &
done
wait
for count in $mults; do
  if [ "$(cat "$out/build_$count.status")" != 0 ]; then
    grep -i "error" "$out/build_$count.log" | head -10
    fail "build with LANE_MULTS $count failed"
  fi
done

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
passed=0
failed=0
for count in $mults; do
  name=lane_rate_$count
  log=$out/$name.log
  timeout 300 "$out/obj_$count/lane_rate" "$@" > "$log" 2>&1
  status=$?
  { grep "^lane_rate:" "$log"; grep "^ERROR" "$log" | head -3; } | sed 's/^/    /'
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
