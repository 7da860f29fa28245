#!/bin/bash
# Failing cases of the ECO 2 stages: each takes one broken input and must stop on its own message.
set -u
cd "$(dirname "$0")/../.."
pnr="${PNR_COMMAND:?PNR_COMMAND names the layout tool}"
start=build/flow/g1100/final
eco=build/flow/g1100_eco2/eco
scratch=build/flow/g1100_eco2/eco_tests
rm -rf $scratch
mkdir -p $scratch
passed=0
failed=0

for file in $start/sablefish.odb $start/sablefish_slow.spef $eco/patch_cells.tcl $eco/patched.def \
    $eco/routed_nets.def $eco/touched_nets.txt; do
  [ -e $file ] || { echo "test_eco2_checks: $file is missing; run make eco2-layout first" >&2; exit 1; }
done

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$scratch/$name.log
  if "$@" > $log 2>&1; then
    echo "FAIL $name: passed"
    failed=$((failed + 1))
  elif grep -qE "$pattern" $log; then
    echo "PASS $name: stopped on '$pattern'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: stopped, but not on '$pattern' (see $log)"
    failed=$((failed + 1))
  fi
}

wire() {
  env START_DB=$1 START_SPEF_STEM=$PWD/$start/sablefish SDC_FILE=$PWD/constraints/g1100_func.sdc \
    PATCH_CELLS_TCL=$2 RESULTS_DIR=$3 REPORTS_DIR=$3 $pnr flow/eco2.tcl
}

# PATCH INPUT WITHOUT A QUERY
mkdir -p $scratch/unknown_tap
sed 's/tok_saturated_qn/tok_flag_qn/g' $eco/patch_cells.tcl > $scratch/unknown_tap/patch_cells.tcl
expect_failure unknown_tap 'patch input tok_flag_qn has no net' \
  wire $PWD/$start/sablefish.odb $PWD/$scratch/unknown_tap/patch_cells.tcl $PWD/$scratch/unknown_tap

# FLAG REGISTER CLOCKED OUTSIDE THE PORT-REGISTER WINDOW
mkdir -p $scratch/flag_clock
env START_DB=$start/sablefish.odb BROKEN_DB=$scratch/flag_clock/start.odb $pnr tests/eco2/move_flag_clock.tcl \
  > $scratch/flag_clock/move.log 2>&1 || { echo "test_eco2_checks: the clock move failed" >&2; exit 1; }
expect_failure flag_clock 'outside the port-register window' \
  wire $PWD/$scratch/flag_clock/start.odb $PWD/$eco/patch_cells.tcl $PWD/$scratch/flag_clock

# SPLICE: WIRING ON A NET THAT THE CHANGE LEAVES ALONE
grep -v '^net1110$' $eco/touched_nets.txt > $scratch/touched_less.txt
expect_failure splice_other_net 'wiring on 1 nets that the change leaves alone' \
  python3 scripts/eco2_splice.py $eco/patched.def $eco/routed_nets.def $scratch/touched_less.txt $scratch/spliced.def

# SPLICE: A ROUTED NET ON OTHER PINS
sed '/^    - eco2_tok_flag /s/( spare_41_invx1 Y )/( spare_41_nand2x1 Y )/' $eco/routed_nets.def > $scratch/routed_pins.def
expect_failure splice_pins 'joins other pins' \
  python3 scripts/eco2_splice.py $eco/patched.def $scratch/routed_pins.def $eco/touched_nets.txt $scratch/spliced.def

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
