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

# RELEASE 1.1 SOURCES
# The released 1.0 and 1.1 builds have locked inputs and are signed off by make signoff, so CI checks
# the release 1.1 sources once, on the grade's configuration, and runs the flow of the grade.
step eco1-sources make eco1-src
step eco1-model python3 -m unittest discover -s build/eco1/src/tests -p test_model.py
step function signoff run signoff/sablefish_g1100.toml --only lock,design,bench,coverage,mutants -j "$jobs"
step eco1-status-copy env STATUS_CHECK_OUT="$PWD/build/status_check_eco1" build/eco1/src/tests/crossing/run_status_check.sh

# GRADE 1,100 MHZ: FLOW THROUGH GLOBAL PLACEMENT
step place make place RUN=g1100 NUM_CORES="$jobs"
step equivalence make equivalence RUN=g1100 NUM_CORES="$jobs"
step early make early RUN=g1100 NUM_CORES="$jobs"
step floorplan make check-floorplan RUN=g1100 NUM_CORES="$jobs"
step floorplan-fails make test-check-floorplan RUN=g1100 NUM_CORES="$jobs"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
