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

# RELEASE 2.2 SOURCES
# The released builds have locked inputs and are signed off by make signoff, so CI checks the release
# 2.2 sources (the 2.1 copy with the macro clock gates) once, on the release's configuration, and runs
# its flow through global placement. The 2.1 function checks run in the release run.
step lp-sources make check-lp-sources
step lp-sources-fail make test-check-lp-sources
step lp-model python3 -m unittest discover -s build/lp/src/tests -p test_model.py
step function signoff run signoff/sablefish_g1100_lp.toml --only lock,design,bench,coverage,mutants -j "$jobs"
step lp-status-copy env STATUS_CHECK_OUT="$PWD/build/status_check_lp" build/lp/src/tests/crossing/run_status_check.sh

# RELEASE 2.2: FLOW THROUGH GLOBAL PLACEMENT
step place make place RUN=g1100_lp NUM_CORES="$jobs"
step equivalence make equivalence RUN=g1100_lp NUM_CORES="$jobs"
step early make early RUN=g1100_lp NUM_CORES="$jobs"
step floorplan make check-floorplan RUN=g1100_lp NUM_CORES="$jobs"
step floorplan-fails make test-check-floorplan RUN=g1100_lp NUM_CORES="$jobs"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
