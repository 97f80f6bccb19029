#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

# Core split
# The flow lane takes THREADS, and the other lanes take the rest of the 15 cores. Keep the sum at 15 or below
# when you change one of them.
THREADS=${THREADS:-8}
coverage_cores=2
mutants_cores=3
bench_cores=2
ci=build/ci
start=$SECONDS
if [ $((THREADS + coverage_cores + mutants_cores + bench_cores)) -gt 15 ]; then
  echo "ci: $THREADS + $coverage_cores + $mutants_cores + $bench_cores threads exceed the 15 cores"
  exit 1
fi

rm -rf "$ci"
mkdir -p "$ci/steps"
echo "ci: $THREADS threads for the flow, $coverage_cores for coverage, $mutants_cores for mutants, $bench_cores for the benches"

# Steps in console order
labels=(model flow coverage mutants placement lanes8 faults)
declare -A titles=(
  [model]="model self-test"
  [flow]="flow through global placement"
  [coverage]="sign-off lock, design and coverage"
  [mutants]="sign-off mutants"
  [lanes8]="bench at 8 lanes"
  [faults]="own checks fail on bad inputs"
  [placement]="sign-off bench, placement and goals"
)

# run one step into its own log and record its result
step() {
  local label=$1
  local name=${titles[$label]}
  shift
  local log=$ci/steps/$label.log
  local begin=$SECONDS
  echo "=== ci: $name started at $((begin - start)) s"
  "$@" > "$log" 2>&1
  local status=$?
  local verdict=passed
  [ $status -eq 0 ] || verdict=FAILED
  printf '%s\t%s\t%s\n' "$verdict" "$((SECONDS - begin))" "$((SECONDS - start))" > "$ci/steps/$label.result"
  echo "=== ci: $name $verdict in $((SECONDS - begin)) s"
}

# judge a sign-off report by its verdict line
signoff_step() {
  local out=$1
  shift
  signoff run signoff/chalk_csu.toml --out "$out" "$@" 2>&1 | tee "$out.log"
  local verdict
  verdict=$(tail -n 1 "$out.log")
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
    *) return 1 ;;
  esac
}

step model python3 model/test_model.py

# wait for the placed database or the end of the flow step
# The flow check prints its "placed in" line once make place is done, and its checks after that only read
# 3_place.odb. A flow that ends without it leaves no database, so the sign-off run below fails on it.
wait_for_placement() {
  until grep -q "^flow check: placed in" "$ci/steps/flow.log" 2>/dev/null || [ -f "$ci/steps/flow.result" ]; do
    sleep 10
  done
  echo "=== ci: placed database ready at $((SECONDS - start)) s"
}

# wait for the coverage step, whose cores the last sign-off run takes over
wait_for_coverage() {
  until [ -f "$ci/steps/coverage.result" ]; do
    sleep 10
  done
}

# Bench lane
# The fault runs of the own checks build their own small cases and need one thread, so they run here while the flow
# builds the placed database. Goals need the figures of bench and placement from one run, and placement needs the
# placed database, so those three checks wait here for the flow. Their bench is a C++ compile split into as many
# parts as the run has jobs, so the run takes the coverage lane's cores as well once coverage is done.
bench_lane() {
  step lanes8 bash scripts/bench_lanes.sh 8 "$bench_cores"
  step faults bash tests/run_check_faults.sh
  wait_for_placement
  wait_for_coverage
  step placement signoff_step "$ci/placement" --only bench,placement,goals -D stage=3_place \
    -j $((bench_cores + coverage_cores))
}

# Lanes
# Coverage and mutants read only the sources, so they run beside the flow. They are two sign-off runs because
# in one run the mutant runs wait for the coverage build, and each build is a single long compile.
step flow bash .ci/flow_check.sh &
step coverage signoff_step "$ci/coverage" --only lock,design,coverage -j "$coverage_cores" &
step mutants signoff_step "$ci/mutants" --only mutants -j "$mutants_cores" &
bench_lane &
wait

# print every log in step order
for label in "${labels[@]}"; do
  echo
  echo "=== ci: log of $label ($ci/steps/$label.log)"
  cat "$ci/steps/$label.log" 2>/dev/null || echo "ci: no log"
done

# Summary
# A step without a result line died with its lane, so it counts as failed.
echo
passed=0
failed=0
failures=()
for label in "${labels[@]}"; do
  name=${titles[$label]}
  if [ -f "$ci/steps/$label.result" ]; then
    IFS=$'\t' read -r verdict seconds finish < "$ci/steps/$label.result"
  else
    verdict="NO RESULT"
    seconds=-
    finish=-
  fi
  printf 'ci: %-46s %-9s %5s s, done at %5s s\n' "$name" "$verdict" "$seconds" "$finish"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

for name in "${failures[@]}"; do
  echo "ci: failed step: $name"
done
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s"
[ $failed -eq 0 ]
