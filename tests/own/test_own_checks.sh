#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
run=${1:-current}
work=$(realpath -m "${2:-build/own/$run/tests}")
place=build/flow/$run/place
mkdir -p "$work"
misses=0

# Runs a make target of the checks and compares its exit status with the expectation.
check() {
  local expect=$1 name=$2
  shift 2
  make --no-print-directory "$@" RUN="$run" > "$work/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -m1 -E 'FAIL|^Error' "$work/$name.log")
  if [ "$expect" = fail ] && [ $status -ne 0 ]; then
    echo "$name: fails as expected: $line"
  elif [ "$expect" = pass ] && [ $status -eq 0 ]; then
    echo "$name: passes as expected"
  else
    echo "$name: MISS, expected $expect, exit $status (see $work/$name.log)"
    misses=$((misses + 1))
  fi
}

for file in sablefish.odb sablefish.def sablefish.v scan_chains.tsv scan_order.txt; do
  [ -f "$place/$file" ] || { echo "missing $place/$file"; exit 1; }
done
# The placed database is timed on estimated wires. A later stage's SPEF, which the make targets take by
# default, names nets that the placement does not have.
placed="TIMING_DB=$(realpath $place/sablefish.odb) TREE_BUILT=0 SPEF_SLOW= SPEF_FAST="

# SCAN SHIFT
check pass scan_placed scan-shift SCAN_NETLIST="$place/sablefish.v" OWN_REPORTS="$work/scan_placed"
python3 tests/own/rewire_scan_input.py "$place/sablefish.v" "$place/scan_order.txt" 3 "$work/rewired.v" > "$work/rewired.txt" || exit 1
check fail scan_rewired scan-shift SCAN_NETLIST="$work/rewired.v" OWN_REPORTS="$work/scan_rewired"
pair=$(awk -F'\t' 'NR > 1 && $2 == "clk" { if ($3 in seen) { print seen[$3], $1; exit } seen[$3] = $1 }' "$place/scan_chains.tsv")
[ -n "$pair" ] || { echo "no two clk chains of one length in $place/scan_chains.tsv"; exit 1; }
set -- $pair
python3 tests/own/rewire_scan_input.py "$place/sablefish.v" "$place/scan_order.txt" "$1" "$work/swapped.v" --swap "$2" \
  > "$work/swapped.txt" || exit 1
check fail scan_swapped scan-shift SCAN_NETLIST="$work/swapped.v" OWN_REPORTS="$work/scan_swapped"
awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "0" { $4 = ($4 == "inverting") ? "non-inverting" : "inverting" } { print }' \
  "$place/scan_chains.tsv" > "$work/flipped_chains.tsv"
check fail scan_polarity scan-shift SCAN_NETLIST="$place/sablefish.v" SCAN_CHAINS="$work/flipped_chains.tsv" \
  OWN_REPORTS="$work/scan_polarity"

# VT AND UTILIZATION
check pass vt_placed vt-util VT_DEF="$place/sablefish.def" OWN_REPORTS="$work/vt_placed"
sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' "$place/sablefish.def" > "$work/all_slvt.def"
check fail vt_slvt vt-util VT_DEF="$work/all_slvt.def" OWN_REPORTS="$work/vt_slvt"
check fail vt_missing_lef vt-util VT_DEF="$place/sablefish.def" VT_LEFS="$work/missing.lef" OWN_REPORTS="$work/vt_missing_lef"

# CLOCK REPORT
check pass clock_placed clock-report $placed OWN_REPORTS="$work/clock_placed"
check fail clock_missing_db clock-report TIMING_DB="$work/missing.odb" TREE_BUILT=0 OWN_REPORTS="$work/clock_missing_db"
# A shift clock of 100 ps is shorter than any scan_en tree can settle in.
sed 's/^create_clock -name clk -period 10000 /create_clock -name clk -period 100 /' constraints/shift.sdc > "$work/short_shift.sdc"
grep -q '^create_clock -name clk -period 100 ' "$work/short_shift.sdc" || { echo "cannot write $work/short_shift.sdc"; exit 1; }
check fail clock_short_shift clock-report $placed SHIFT_SDC="$work/short_shift.sdc" OWN_REPORTS="$work/clock_short_shift"
if ! grep -q 'not below the shift period of 100.0 ps' "$work/clock_short_shift.log"; then
  echo "clock_short_shift: MISS, the report did not fail on the settling time (see $work/clock_short_shift.log)"
  misses=$((misses + 1))
fi

# STALL AND BROADCAST
check pass stall_placed stall-broadcast $placed OWN_REPORTS="$work/stall_placed"
cp constraints/func.sdc "$work/multicycle.sdc"
cat >> "$work/multicycle.sdc" <<'SDC'
set_multicycle_path 2 -setup -from [get_cells {u_fifo0.full_q*}]
set_multicycle_path 1 -hold -from [get_cells {u_fifo0.full_q*}]
SDC
check fail stall_multicycle stall-broadcast $placed FUNC_SDC="$work/multicycle.sdc" OWN_REPORTS="$work/stall_multicycle"
sed 's/^create_clock -name clk -period 1000 /create_clock -name clk -period 250 /' constraints/func.sdc > "$work/fast_clock.sdc"
check fail stall_negative stall-broadcast $placed FUNC_SDC="$work/fast_clock.sdc" OWN_REPORTS="$work/stall_negative"
cp constraints/func.sdc "$work/disabled.sdc"
echo 'set_disable_timing -from CLK -to QN [get_cells {u_fifo3.full_q*}]' >> "$work/disabled.sdc"
check fail stall_disabled_arc stall-broadcast $placed FUNC_SDC="$work/disabled.sdc" OWN_REPORTS="$work/stall_disabled_arc"
env SOURCE_DB="$place/sablefish.odb" BROKEN_DB="$work/renamed.odb" $PNR_COMMAND tests/own/rename_register.tcl \
  > "$work/renamed.log" 2>&1 || { echo "cannot write $work/renamed.odb"; exit 1; }
check fail stall_renamed_source stall-broadcast TIMING_DB="$work/renamed.odb" TREE_BUILT=0 SPEF_SLOW= SPEF_FAST= OWN_REPORTS="$work/stall_renamed_source"

# HOLD CELLS
# The placed database has no hold cells yet, so the report has nothing to classify.
check fail hold_cells_none hold-cells $placed OWN_REPORTS="$work/hold_cells_none"

# SPARE FLOPS
# In a run with spare flops, scan flops named as spares keep SE on scan_en, which the clock report refuses.
if grep -q ' spare_[0-9]*_flop ' "$place/sablefish.def"; then
  check pass clock_spares clock-report $placed SPARE_FLOPS='spare_*_flop' OWN_REPORTS="$work/clock_spares"
  check fail clock_spare_not_tied clock-report $placed SPARE_FLOPS='u_apb.prdata*' OWN_REPORTS="$work/clock_spare_not_tied"
  if ! grep -q 'has SE not tied low' "$work/clock_spare_not_tied.log"; then
    echo "clock_spare_not_tied: MISS, the report did not fail on the spare's SE (see $work/clock_spare_not_tied.log)"
    misses=$((misses + 1))
  fi
fi

echo "$misses misses"
[ $misses -eq 0 ]
