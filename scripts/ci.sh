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

# RELEASE 2.1 SOURCES
# The released builds have locked inputs and are signed off by make signoff, so CI checks the release
# 2.1 sources (the 1.1 copy with the ECO 2 patches) once, on the ECO's configuration, and runs the
# flow of the grade, whose layout the ECO changes.
step eco2-sources make eco2-src
step eco2-model python3 -m unittest discover -s build/eco2/src/tests -p test_model.py
step function signoff run signoff/sablefish_g1100_eco2.toml --only lock,design,bench,coverage,mutants -j "$jobs"
step eco2-status-copy env STATUS_CHECK_OUT="$PWD/build/status_check_eco2" build/eco2/src/tests/crossing/run_status_check.sh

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
