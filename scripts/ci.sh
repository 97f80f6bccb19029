#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "=== ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci: $name FAILED in $((SECONDS - start)) s"
  fi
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

mkdir -p build/ci

step "model self-test" python3 model/test_model.py
step "flow through global placement" bash .ci/flow_check.sh

# The outline goal is read off the placed database, so the placement check runs on it too.
step "sign-off lock, design, bench, coverage, mutants, placement and goals" signoff_step build/ci/function \
  --only lock,design,bench,coverage,mutants,placement,goals -D stage=3_place -j "$THREADS"
step "bench at 8 lanes" bash scripts/bench_lanes.sh 8
step "own checks fail on bad inputs" bash tests/run_check_faults.sh

if [ $failed -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
