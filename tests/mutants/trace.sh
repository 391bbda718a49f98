#!/usr/bin/env bash
# ============================================================================
# trace.sh
# Lane output traces of the bench, original against a mutant
# ============================================================================
# Usage: tests/mutants/trace.sh PATCH [--out DIR] [--runs "N ..."]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

[ $# -ge 1 ] || { echo "usage: tests/mutants/trace.sh PATCH [--out DIR] [--runs \"N ...\"]"; exit 2; }
patch_file=$(realpath "$1")
shift
out=$root/build/mutant_traces/$(basename "$patch_file" .patch)
runs=""
while [ $# -gt 0 ]; do
  case $1 in
    --out)  out=$(realpath -m "$2"); shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    *)      echo "trace.sh: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL $1"
  exit 1
}

for tool in python3 verilator make patch; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done

# ----------------------------------------------------------------------------
# Sources and runs of the top's bench
# ----------------------------------------------------------------------------
read_design() {
  python3 - "$1" <<'PY'
import json, sys
design = json.load(open("designs/ldl_top.json"))
key = sys.argv[1]
if key == "files":
    print(" ".join(design["files"]))
elif key == "bench":
    print(" ".join(design["bench"]["files"]))
elif key == "period":
    print(design["clocks"][0]["period_ns"])
else:
    for plusargs in design["bench"]["plusargs"]:
        print(plusargs)
PY
}

files=$(read_design files) || fail "cannot read designs/ldl_top.json"
bench=$(read_design bench) || fail "cannot read designs/ldl_top.json"
period=$(read_design period) || fail "cannot read designs/ldl_top.json"
mapfile -t plusargs < <(read_design plusargs)
[ ${#plusargs[@]} -gt 0 ] || fail "no bench runs in designs/ldl_top.json"

rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"
cp rtl/*.sv "$out/gold/"
cp rtl/*.sv "$out/gate/"
patch -s -p1 -d "$out/gate" < "$patch_file" || fail "$patch_file does not apply"

# ----------------------------------------------------------------------------
# Build both
# ----------------------------------------------------------------------------
for design in gold gate; do
  (
    sources=()
    for file in $files; do
      sources+=("$out/$design/$(basename "$file")")
    done
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --top-module ldl_tb --Mdir "$out/obj_$design" -o bench \
      tests/four_state/icg_model.sv tb/models/fakeram_256x128.sv "${sources[@]}" $bench "$here/lane_trace.sv" \
      > "$out/build_$design.log" 2>&1
    echo $? > "$out/build_$design.status"
  ) &
done
wait
for design in gold gate; do
  [ "$(cat "$out/build_$design.status")" = 0 ] || fail "build of $design failed, see $out/build_$design.log"
done

# ----------------------------------------------------------------------------
# Runs, with every register starting at zero in both
# ----------------------------------------------------------------------------
differ=0
number=0
for run in "${plusargs[@]}"; do
  number=$((number + 1))
  if [ -n "$runs" ] && [[ " $runs " != *" $number "* ]]; then
    continue
  fi
  for design in gold gate; do
    "$out/obj_$design/bench" +verilator+rand+reset+0 $run +period_ns=$period > "$out/$design.$number.log" 2>&1 &
  done
  wait
  for design in gold gate; do
    grep "^TRACE" "$out/$design.$number.log" > "$out/$design.$number.trace"
  done
  verdict=$(grep -o "BENCH [A-Z]*" "$out/gate.$number.log" | tail -n 1)
  [ -s "$out/gold.$number.trace" ] || fail "run $number ($run) printed no trace"
  if cmp -s "$out/gold.$number.trace" "$out/gate.$number.trace"; then
    echo "SAME   run $number ($run): $(wc -l < "$out/gold.$number.trace") changes, mutant: $verdict"
  else
    first=$(diff "$out/gold.$number.trace" "$out/gate.$number.trace" | grep -m 1 "^[<>]" | cut -c 1-120)
    echo "DIFFER run $number ($run), mutant: $verdict, first: $first"
    differ=$((differ + 1))
  fi
done
echo "traces: $differ of $number runs differ"
