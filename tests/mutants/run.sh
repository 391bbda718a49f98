#!/usr/bin/env bash
# ============================================================================
# run.sh
# Equivalence proofs of the surviving mutants
# ============================================================================
# Usage: tests/mutants/run.sh [--out DIR] [--only NAME,...] [--patch NAME=FILE]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

out=$root/build/mutant_proofs
only=""
declare -A patch_swap=()
while [ $# -gt 0 ]; do
  case $1 in
    --out)   out=$(realpath -m "$2"); shift 2 ;;
    --only)  only=",$2,"; shift 2 ;;
    --patch) patch_swap[${2%%=*}]=$(realpath "${2#*=}"); shift 2 ;;
    *)       echo "run.sh: unknown option $1"; exit 2 ;;
  esac
done

threads=${THREADS:-4}
jobs=$(( threads / 2 > 0 ? threads / 2 : 1 ))
limit=${PROOF_TIMEOUT:-600}

for tool in python3 patch yosys sby yosys-smtbmc yosys-abc yices-smt2; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL tools: no $tool on PATH"
    echo "mutants: 0 proved, 1 failed"
    exit 1
  fi
done
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sources of each proof's top
# ----------------------------------------------------------------------------
declare -A sources=(
  [ldl_lane_scheduler]="ldl_lane_scheduler.sv"
  [ldl_lane_store]="ldl_sram.sv ldl_lane_store.sv"
)
declare -A parameters=(
  [ldl_lane_scheduler]="LANE_MULTS=1"
  [ldl_lane_store]=""
)

# Models shared by the proofs, copied beside each proof that reads them
declare -A extras=(
  [lane14_inverse]="recurrence_model.svh"
  [top23_issue]="recurrence_model.svh"
  [top109_store]="macro_model.sv"
)

# ----------------------------------------------------------------------------
# One proof: copies of the RTL, the mutant's patch, the wrapper, then sby
# ----------------------------------------------------------------------------
# prepare NAME MODE TOP PATCH [wrap.py options]
prepare() {
  local name=$1 mode=$2 top=$3 patch_file=$4
  shift 4
  local dir=$out/$name
  local design=gold

  rm -rf "$dir"
  mkdir -p "$dir/gold"
  cp rtl/*.sv "$dir/gold/"
  cp "$here/$name.sby" "$here/$name.sv" "$dir/"
  for file in ${extras[$name]:-}; do
    cp "$here/$file" "$dir/"
  done
  [ -n "${patch_swap[$name]:-}" ] && patch_file=${patch_swap[$name]}

  if [ "$mode" = miter ]; then
    mkdir -p "$dir/gate"
    cp rtl/*.sv "$dir/gate/"
    if [ -n "$patch_file" ]; then
      patch -s -p1 -d "$dir/gate" < "$patch_file" || return 1
    fi
    # Both copies are read in one elaboration, so the mutant's modules are renamed
    sed -i -E 's/\b(ldl_[a-z_0-9]+)\b/mutant_\1/g' "$dir"/gate/*.sv
  elif [ -n "$patch_file" ]; then
    mkdir -p "$dir/merged"
    cp rtl/*.sv "$dir/merged/"
    patch -s -p1 -d "$dir/merged" < "$patch_file" || return 1
    design=merged
  fi

  local files=()
  for file in ${sources[$top]}; do
    files+=("$dir/$design/$file")
  done
  for file in ${extras[$name]:-}; do
    [[ $file == *.sv ]] && files+=("$dir/$file")
  done
  local options=()
  [ -n "${parameters[$top]}" ] && options+=(--param "${parameters[$top]}")
  (cd "$dir" && python3 "$here/wrap.py" "$mode" --top "$top" "${options[@]}" \
     --files "${files[@]}" --props "$name.sv" --out wrapper.sv --exposed exposed.sv "$@")
}

# check NAME TASK EXPECTED: EXPECTED is PASS for a proof and FAIL for a run
# without its assumption (bare) or with another mutant (planted), which must
# find a counterexample
check() {
  local name=$1 task=$2 expected=$3
  local dir=$out/$name
  local label=$name
  [ "$task" != proof ] && label=${name}_$task
  local log=$dir/$label.log

  local start=$(date +%s)
  (cd "$dir" && timeout "$limit" sby -f "$name.sby" $task) > "$log" 2>&1
  local seconds=$(( $(date +%s) - start ))
  local verdict
  verdict=$(grep -o "DONE ([A-Z]*" "$log" | tail -1 | cut -d'(' -f2)
  if [ "${verdict:-NONE}" = "$expected" ]; then
    echo "PASS $label (${seconds} s)"
  else
    echo "FAIL $label: sby ended ${verdict:-without a verdict} after ${seconds} s, see $log"
  fi
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
declare -A setup=(
  [lane14_inverse]="single ldl_lane_scheduler ''"
  [top23_issue]="single ldl_lane_scheduler ''"
  [top109_store]="unknown ldl_lane_store $here/top109.patch --registers --exempt factor_word"
)
order="lane14_inverse top23_issue top109_store"

# The run of each proof that must fail
declare -A checks=(
  [lane14_inverse]=planted
  [top23_issue]=bare
  [top109_store]=planted
)

runs=()
for name in $order; do
  [ -n "$only" ] && [[ $only != *",$name,"* ]] && continue
  if ! eval prepare "$name" ${setup[$name]} > "$out/$name.prepare.log" 2>&1; then
    runs+=("fail:$name")
    continue
  fi
  runs+=("$name:proof:PASS" "$name:${checks[$name]}:FAIL")
done

results=$out/results.txt
: > "$results"
running=0
for run in "${runs[@]}"; do
  if [[ $run == fail:* ]]; then
    echo "FAIL ${run#fail:}: setup failed, see $out/${run#fail:}.prepare.log" >> "$results"
    continue
  fi
  IFS=: read -r name task expected <<< "$run"
  check "$name" "$task" "$expected" >> "$results" &
  running=$((running + 1))
  if [ $running -ge $jobs ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

sort "$results"
passed=$(grep -c "^PASS" "$results")
failed=$(grep -c "^FAIL" "$results")
[ $((passed + failed)) -eq 0 ] && failed=1
echo "mutants: $passed proved, $failed failed"
[ "$failed" -eq 0 ]
