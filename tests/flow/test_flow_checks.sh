#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
scratch=build/flow/tests
mkdir -p $scratch
passed=0
failed=0

# Runs the target in a scratch run with one input broken, and expects it to stop on the pattern.
expect_failure() {
  local name=$1 target=$2 pattern=$3
  shift 3
  local log=$scratch/$name.log
  if make $target RUN=tests/$name "$@" > $log 2>&1; then
    echo "FAIL $name: the flow passed"
    failed=$((failed + 1))
  elif grep -rqE "$pattern" $log $scratch/$name; then
    echo "PASS $name: stopped on '$pattern'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: stopped, but not on '$pattern' (see $log)"
    failed=$((failed + 1))
  fi
}

# UNCONSTRAINED ENDPOINT
grep -v 'set_output_delay .*\$token_out' constraints/func.sdc > $scratch/unconstrained.sdc
expect_failure unconstrained place 'check_setup is not clean' SDC_FILE=$PWD/$scratch/unconstrained.sdc

# CONSTRAINT THAT MATCHES NOTHING
{ cat constraints/func.sdc; echo 'set_false_path -to [get_ports no_such_port]'; } > $scratch/unmatched.sdc
expect_failure unmatched floorplan 'not found' SDC_FILE=$PWD/$scratch/unmatched.sdc

# OVERLAPPING MACROS
expect_failure overlap floorplan 'overlap' MACRO_CHANNEL=-4.32

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
