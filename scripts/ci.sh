#!/bin/bash
set -u
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# MODEL AND CASES
step model python3 -m unittest tests/test_model.py
step cases python3 model/gen_cases.py --check

# FUNCTION
step function signoff run signoff/sablefish.toml --only lock,design,bench,coverage,mutants -j "$jobs"

step status-copy tests/crossing/run_status_check.sh

# FLOW THROUGH GLOBAL PLACEMENT
step place make place NUM_CORES="$jobs"
step equivalence make equivalence NUM_CORES="$jobs"
step early make early NUM_CORES="$jobs"
step floorplan make check-floorplan NUM_CORES="$jobs"
step floorplan-fails make test-check-floorplan NUM_CORES="$jobs"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
