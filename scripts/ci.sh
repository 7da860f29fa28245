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

# RELEASE 3.0 SOURCES
# The released builds have locked inputs and are signed off by make signoff, so CI checks the release
# 3.0 sources (the 2.2 copy with three wide macros) once, on the release's configuration, and runs its
# flow through global placement. The 2.2 function checks run in the release run.
step wide-sources make check-wide-sources
step wide-sources-fail make test-check-wide-sources
step wide-models make test-wide-models
step wide-macro-gates make test-wide-macro-gates
step wide-enable-check make test-wide-enable-check
step wide-reset-sim make test-wide-reset-sim
step wide-power-up make test-wide-power-up
step wide-model python3 -m unittest discover -s build/wide/src/tests -p test_model.py
step function signoff run signoff/sablefish_g1100_wide.toml --only lock,design,bench,coverage,mutants -j "$jobs"
step wide-status-copy make wide-status-copy

# RELEASE 3.0: FLOW THROUGH GLOBAL PLACEMENT
step place make place RUN=g1100_wide NUM_CORES="$jobs"
step equivalence make equivalence RUN=g1100_wide NUM_CORES="$jobs"
step early make early RUN=g1100_wide NUM_CORES="$jobs"
step floorplan make check-floorplan RUN=g1100_wide NUM_CORES="$jobs"
step floorplan-fails make test-check-floorplan RUN=g1100_wide NUM_CORES="$jobs"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
