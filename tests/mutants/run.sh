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
  [ldl_lane_recurrence]="ldl_lane_adder.sv ldl_lane_booth.sv ldl_lane_compressor.sv ldl_lane_reciprocal.sv ldl_lane_recurrence.sv"
)
declare -A parameters=(
  [ldl_lane_scheduler]="LANE_MULTS=1"
  [ldl_lane_recurrence]="TAG=7"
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
  (cd "$dir" && python3 "$here/wrap.py" "$mode" --top "$top" --param "${parameters[$top]}" \
     --files "${files[@]}" --props "$name.sv" --out wrapper.sv --exposed exposed.sv "$@")
}

# check NAME TASK EXPECTED: EXPECTED is PASS for a proof and FAIL for a run
# without the assumptions, which must find a counterexample
check() {
  local name=$1 task=$2 expected=$3
  local dir=$out/$name
  local label=$name
  [ "$task" = bare ] && label=${name}_bare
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
  [lane09_recurrence]="unknown ldl_lane_recurrence $here/lane09.patch --registers --exempt product_q,product_overflow"
  [product_use]="miter ldl_lane_scheduler '' --registers --separate product_u,product_q,product_pivot,product_overflow,next_weight"
  [lane103_scheduler]="miter ldl_lane_scheduler $here/lane103.patch --registers"
  [lane103_tags]="single ldl_lane_scheduler ''"
  [lane103_tag_pipeline]="single ldl_lane_recurrence ''"
  [top24_scheduler]="miter ldl_lane_scheduler $here/top24.patch --registers --exempt issue_valid --separate product_u,product_q,product_pivot,product_overflow,next_weight"
  [top24_recurrence]="unknown ldl_lane_recurrence '' --registers --unknown issue_valid --exempt product_u,product_q,product_pivot,product_overflow,next_weight"
  [lane14_scheduler]="miter ldl_lane_scheduler $here/lane14.patch --registers --exempt word_data"
)
order="lane09_recurrence product_use lane103_scheduler lane103_tags lane103_tag_pipeline top24_scheduler top24_recurrence lane14_scheduler"
with_assumptions="lane09_recurrence lane103_scheduler top24_scheduler lane14_scheduler"

runs=()
for name in $order; do
  [ -n "$only" ] && [[ $only != *",$name,"* ]] && continue
  if ! eval prepare "$name" ${setup[$name]} > "$out/$name.prepare.log" 2>&1; then
    runs+=("fail:$name")
    continue
  fi
  runs+=("$name:proof:PASS")
  [[ " $with_assumptions " == *" $name "* ]] && runs+=("$name:bare:FAIL")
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
