#!/usr/bin/env bash
# ============================================================================
# run_ci.sh
# Runs the integration checks side by side and counts them
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
threads=${THREADS:-4}

# One check per line: name, then command
checks_parallel=(
  "lane_function|signoff run signoff/ldl_lane.toml --only lock,design,bench,coverage,mutants -j $threads --out $out/lane_function"
  "top_function|signoff run signoff/ldl_top.toml --only lock,design,bench,coverage,mutants -j $threads --out $out/top_function"
  "lane_flow|make ci-flow THREADS=$threads && signoff run signoff/ldl_lane.toml --early build/ldl_lane/5_place.odb -j 2 --out $out/lane_early"
  "top_synthesis|make synth LEVEL=ldl_top THREADS=$threads && signoff run signoff/ldl_top.toml --early build/ldl_top/1_synth.v -j 2 --out $out/top_early"
  "power_up|tests/power_up/run.sh --out $out/power_up"
  "lane_rate|tests/lane_rate/run.sh --out $out/lane_rate"
)

# Model accuracy first: it takes seconds
passed=0
failed=0
if make model-check > "$out/model_check.log" 2>&1; then
  passed=$((passed + 1))
  echo "PASS model_check"
else
  failed=$((failed + 1))
  echo "FAIL model_check"
  tail -5 "$out/model_check.log"
fi

# Long checks side by side
pids=()
names=()
for entry in "${checks_parallel[@]}"; do
  name=${entry%%|*}
  command=${entry#*|}
  bash -c "$command" > "$out/$name.log" 2>&1 &
  pids+=($!)
  names+=("$name")
done

for index in "${!pids[@]}"; do
  name=${names[$index]}
  if wait "${pids[$index]}"; then
    passed=$((passed + 1))
    echo "PASS $name"
    grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF|^check" "$out/$name.log" | sed 's/^/    /'
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF|^check|rror" "$out/$name.log" | tail -30 | sed 's/^/    /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
