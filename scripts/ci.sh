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

# RELEASE 1.1 (ECO 1): THE PATCHED COPY
step eco1-sources make eco1-src
step eco1-model python3 -m unittest discover -s build/eco1/src/tests -p test_model.py
step eco1-function signoff run signoff/sablefish_eco1.toml --only lock,design,bench -j "$jobs"
step eco1-status-copy env STATUS_CHECK_OUT="$PWD/build/status_check_eco1" build/eco1/src/tests/crossing/run_status_check.sh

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
