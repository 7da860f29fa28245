#!/bin/bash
# Usage: tests/lp/run_macro_gate_test.sh LP_SRC ECO2_SRC WORK
# Passes only when the release 2.2 macro gates pass and a copy with a late gate enable fails.
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 LP_SRC ECO2_SRC WORK" >&2
  exit 2
fi
repo="$(cd "$(dirname "$0")/../.." && pwd)"
lp_src="$(realpath -m "$1")"
eco2_src="$(realpath -m "$2")"
work="$(realpath -m "$3")"
cd "$repo"
simulate="${GATE_SIM_COMMAND:-tools/sim_gate_test.sh}"
testbench="$repo/tests/lp/macro_gate_tb.sv"
failed=0

fail() {
  echo "FAIL: $*"
  failed=1
}

# INPUTS
for file in "$lp_src/rtl/sf_factor_buffer.sv" "$eco2_src/rtl/sf_factor_buffer.sv" \
            "$lp_src/tb/sablefish_tb.f" "$eco2_src/tb/sablefish_tb.f" \
            "$lp_src/tests/cases/workload.cfg.hex" "$lp_src/tests/cases/stalls.cfg.hex" \
            "$eco2_src/tests/cases/workload.cfg.hex" "$eco2_src/tests/cases/stalls.cfg.hex" \
            "$testbench"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done
if ! command -v "${simulate%% *}" > /dev/null; then
  echo "FAIL: the simulator hook ${simulate%% *} is missing"
  exit 1
fi
if cmp -s "$lp_src/rtl/sf_factor_buffer.sv" "$eco2_src/rtl/sf_factor_buffer.sv"; then
  echo "FAIL: the factor buffer of $lp_src is that of $eco2_src, so the 2.2 patch is not applied"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# LATE GATE COPY
# The macro gate takes its enable from a flop behind ce_q, reset like ce_q, so every macro edge comes
# one cycle late.
late="$work/late_gate"
mkdir -p "$late"
cp -r "$lp_src/rtl" "$late/rtl"
buffer="$late/rtl/sf_factor_buffer.sv"
if [ "$(grep -c '\.enable    (ce_q),' "$buffer")" -ne 1 ] || [ "$(grep -c '^    logic         macro_clk;$' "$buffer")" -ne 1 ]; then
  echo "FAIL: the macro gate of $lp_src/rtl/sf_factor_buffer.sv is not in the expected form, no late copy made"
  exit 1
fi
sed -i -e 's/^\(    logic         macro_clk;\)$/\1\n    logic         ce_late;\n    always_ff @(posedge clk) ce_late <= rst ? 1'"'"'b0 : ce_q;/' \
       -e 's/\.enable    (ce_q),/.enable    (ce_late),/' "$buffer"
if [ "$(grep -c '\.enable    (ce_late),' "$buffer")" -ne 1 ] || [ "$(grep -c "ce_late <= rst ? 1'b0 : ce_q;" "$buffer")" -ne 1 ]; then
  echo "FAIL: the late gate edit did not apply to $buffer"
  exit 1
fi
diff -u "$lp_src/rtl/sf_factor_buffer.sv" "$buffer" > "$late/late_gate.diff"

# FILE LISTS
# The RTL of each copy, then the cell and macro models and the testbench as the copy's own list names them.
write_list() {
  local rtl="$1" src="$2" list="$3" line
  ls "$rtl"/*.sv > "$list" || return 1
  while read -r line; do
    [ -z "$line" ] && continue
    [ -f "$src/$line" ] || { echo "FAIL: $src/$line is missing"; return 1; }
    echo "$src/$line" >> "$list"
  done < "$src/tb/sablefish_tb.f"
  echo "$testbench" >> "$list"
}

write_list "$lp_src/rtl" "$lp_src" "$work/lp.f" || exit 1
write_list "$eco2_src/rtl" "$eco2_src" "$work/eco2.f" || exit 1
write_list "$late/rtl" "$lp_src" "$work/late_gate.f" || exit 1

# SIMULATIONS
# run NAME COPY SRC CASE PLUSARGS...: the exit status goes to WORK/NAME.status.
run() {
  local name="$1" copy="$2" src="$3" test="$4"
  shift 4
  mkdir -p "$work/cache/$copy"
  $simulate "$work/cache/$copy" "$work/$copy.f" +test="$test" +case_dir="$src/tests/cases" +period_ns=1 "$@" \
    > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}

run lp_workload lp "$lp_src" workload +gate_check +lane_trace="$work/lp_workload.trace"
run eco2_workload eco2 "$eco2_src" workload +lane_trace="$work/eco2_workload.trace"
run lp_stalls lp "$lp_src" stalls +gate_check +lane_trace="$work/lp_stalls.trace"
run eco2_stalls eco2 "$eco2_src" stalls +lane_trace="$work/eco2_stalls.trace"
run late_gate_workload late_gate "$lp_src" workload +gate_check +lane_trace="$work/late_gate_workload.trace"

# RESULTS
# summary NAME: every summary line of the testbench must be there, in its form.
summary() {
  local log="$work/$1.log"
  if [ "$(grep -cE '^GATE u_[a-z_]+[0-9] ce_high [0-9]+ edges [0-9]+ mismatches [0-9]+$' "$log")" -ne 6 ] \
     || ! grep -qE '^GATE CYCLES run [0-9]+ checked [0-9]+ unknown_start [0-9]+ unknown_late [0-9]+ scan [0-9]+$' "$log" \
     || ! grep -qE '^STALL cycles [0-9]+ word_waiting [0-9]+ read_waiting [0-9]+$' "$log" \
     || ! grep -qE '^LANES valid [0-9]+ taken [0-9]+$' "$log"; then
    fail "$1: the summary of $log is missing or not in the expected form"
    return 1
  fi
}

field() {
  sed -n "s/^$2 .*$3 \([0-9][0-9]*\).*/\1/p" "$work/$1.log" | head -1
}

for name in lp_workload lp_stalls; do
  log="$work/$name.log"
  summary "$name" || continue
  status=$(cat "$work/$name.status")
  [ "$status" -eq 0 ] || fail "$name: the simulator exited with $status, see $log"
  grep -q '^BENCH PASS$' "$log" || fail "$name: the testbench did not end with BENCH PASS, see $log"
  grep -q '^GATE CHECK PASS$' "$log" || fail "$name: the gate check did not pass, see $log"
  grep -q '^ERROR' "$log" && fail "$name: $(grep -c '^ERROR' "$log") ERROR lines in $log"
  grep '^GATE \(MISMATCH\|UNKNOWN\)' "$log"
  echo "${name/lp_/2.2 }: $(field "$name" 'GATE CYCLES' checked) cycles checked, $(field "$name" 'GATE CYCLES' unknown_start) at the start with ce unknown"
  sed -n 's/^GATE \(u_[a-z_]*[0-9]\) ce_high \([0-9]*\) edges \([0-9]*\) mismatches \([0-9]*\)$/  \1: ce high in \2 cycles, \3 clock edges, \4 mismatches/p' "$log"
done

for name in eco2_workload eco2_stalls; do
  log="$work/$name.log"
  summary "$name" || continue
  status=$(cat "$work/$name.status")
  [ "$status" -eq 0 ] || fail "$name: the simulator exited with $status, see $log"
  grep -q '^BENCH PASS$' "$log" || fail "$name: the testbench did not end with BENCH PASS, see $log"
  grep -q '^GATE CHECK OFF$' "$log" || fail "$name: no GATE CHECK OFF line in $log"
  grep -q '^ERROR' "$log" && fail "$name: $(grep -c '^ERROR' "$log") ERROR lines in $log"
  echo "${name/eco2_/2.1 }, ungated: u_extra_sram0 clocked in $(field "$name" 'GATE u_extra_sram0' edges) cycles, ce high in $(field "$name" 'GATE u_extra_sram0' ce_high)"
done

# STALL COVERAGE
# Both cases must hold reads and returned words across a stall, or the stall part checked nothing.
for name in lp_workload lp_stalls; do
  stall=$(field "$name" STALL cycles)
  words=$(field "$name" STALL word_waiting)
  reads=$(field "$name" STALL read_waiting)
  if [ -z "$stall" ] || [ -z "$words" ] || [ -z "$reads" ]; then
    fail "$name: no stall figures"
  elif [ "$words" -eq 0 ] || [ "$reads" -eq 0 ]; then
    fail "$name: $stall stall cycles, $reads with a read waiting, $words with a word waiting"
  else
    echo "${name/lp_/2.2 }: $stall stall cycles, $reads with a read waiting, $words with a returned word waiting"
  fi
done

# LANE WORDS
# Trace fields: cycle, stall, lane_valid, beat, scale, logit, row. stall and lane_valid must match in
# every cycle, the words in every cycle with lane_valid high. With lane_valid low a 2.1 macro has
# been clocked with ce low and reads X, where the gated 2.2 macro holds its last word. Only that
# difference is let through. A cycle that one trace lacks is a mismatch.
# compare_lanes LABEL OLD NEW: exit 0 when equal, 1 on mismatches, 2 on a missing or unparsed trace.
compare_lanes() {
  local label="$1" old="$2" new="$3" old_length new_length
  if [ ! -s "$old" ] || [ ! -s "$new" ]; then
    echo "lanes $label: a trace is missing or empty"
    return 2
  fi
  old_length=$(wc -l < "$old")
  new_length=$(wc -l < "$new")
  paste -d ' ' <(head -n "$new_length" "$old") <(head -n "$old_length" "$new") | awk -v label="$label" \
      -v missing=$((old_length > new_length ? old_length - new_length : new_length - old_length)) '
    function shown(text) { if (printed++ < 6) print "  " text }
    NF != 14 || $1 !~ /^[0-9]+$/ || $1 != $8 { bad++; shown("unparsed line " NR); next }
    $2 !~ /^[01]$/ || $3 !~ /^[01]$/ {
      cycles++
      if (!known && $2 == $9 && $3 == $10 && $4 == $11 && $5 == $12 && $6 == $13 && $7 == $14) unknown++
      else { bad++; shown("cycle " $1 ": stall " $2 " valid " $3 " in 2.1, stall " $9 " valid " $10 " in 2.2") }
      next
    }
    {
      cycles++
      known = 1
      if ($2 != $9 || $3 != $10) { differ++; shown("cycle " $1 ": stall " $2 " valid " $3 " in 2.1, stall " $9 " valid " $10 " in 2.2"); next }
      same = $4 == $11 && $5 == $12 && $6 == $13 && $7 == $14
      if ($3 == "1") {
        valid++
        if ($2 == "0") taken++
        if (!same) { differ++; shown("cycle " $1 ": lane word of beat " $4 " differs") }
      } else if (same) {
        idle_same++
      } else if ($7 ~ /[xX]/ && $4 == $11 && $5 == $12 && $6 == $13) {
        idle_held++
      } else {
        differ++; shown("cycle " $1 ": idle row differs without X in 2.1")
      }
    }
    END {
      if (missing > 0) shown(missing " cycles in one trace only")
      differ += missing
      printf "lanes %s: %d cycles compared, %d unknown at the start in both, %d with lane_valid (%d taken), %d idle equal, %d idle with X in 2.1 and the held word in 2.2, %d mismatches, %d unparsed\n",
             label, cycles, unknown, valid, taken, idle_same, idle_held, differ, bad
      if (bad > 0 || cycles == 0 || valid == 0) exit 2
      exit differ > 0
    }'
}

for test in workload stalls; do
  compare_lanes "$test" "$work/eco2_$test.trace" "$work/lp_$test.trace"
  status=$?
  [ $status -eq 0 ] || fail "lanes $test: the 2.1 and 2.2 lane words differ or were not compared"
done

# LATE GATE
log="$work/late_gate_workload.log"
status=$(cat "$work/late_gate_workload.status")
if summary late_gate_workload; then
  mismatches=$(awk '/^GATE u_/ { total += $8 } END { print total + 0 }' "$log")
  if [ "$status" -ne 0 ] && grep -q '^GATE CHECK FAIL$' "$log" && [ "$mismatches" -gt 0 ] \
     && grep -q '^GATE MISMATCH ' "$log"; then
    echo "late gate: fails as it must, $mismatches mismatches, simulator exit $status"
    grep '^GATE MISMATCH ' "$log" | head -6 | sed 's/^/  /'
  else
    fail "late gate: the copy with a late gate enable was not caught (exit $status, $mismatches mismatches), see $log"
  fi
fi
compare_lanes "late gate" "$work/eco2_workload.trace" "$work/late_gate_workload.trace"
status=$?
[ $status -eq 1 ] || fail "late gate: the lane comparison did not find the late copy's words (status $status)"

if [ $failed -eq 0 ]; then
  echo "macro gate test: pass"
else
  echo "macro gate test: FAIL"
fi
exit $failed
