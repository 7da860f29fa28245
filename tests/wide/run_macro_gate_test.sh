#!/bin/bash
# Usage: tests/wide/run_macro_gate_test.sh WIDE_SRC LP_SRC WORK
# Passes only when the release 3.0 macro gates pass, its lanes get the words of release 2.2 (with the
# reset mend of 3.0) and each wide macro is enabled as its 2.2 pair in every cycle, and a copy with a
# late gate enable fails.
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 WIDE_SRC LP_SRC WORK" >&2
  exit 2
fi
repo="$(cd "$(dirname "$0")/../.." && pwd)"
wide_src="$(realpath -m "$1")"
lp_src="$(realpath -m "$2")"
work="$(realpath -m "$3")"
cd "$repo"
simulate="${WIDE_SIM_COMMAND:-tools/sim_wide_test.sh}"
wide_testbench="$repo/tests/wide/wide_gate_tb.sv"
lp_testbench="$repo/tests/wide/lp_trace_tb.sv"
failed=0

fail() {
  echo "FAIL: $*"
  failed=1
}

# INPUTS
for file in "$wide_src/rtl/sf_factor_buffer.sv" "$wide_src/rtl/sf_sram_wide.sv" "$lp_src/rtl/sf_factor_buffer.sv" \
            "$wide_src/tb/sablefish_tb.f" "$wide_src/tb/fakeram7_256x256.sv" "$lp_src/tb/sablefish_tb.f" \
            "$wide_src/tests/cases/workload.cfg.hex" "$wide_src/tests/cases/stalls.cfg.hex" \
            "$lp_src/tests/cases/workload.cfg.hex" "$lp_src/tests/cases/stalls.cfg.hex" \
            "$wide_testbench" "$lp_testbench"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done
if ! command -v "${simulate%% *}" > /dev/null; then
  echo "FAIL: the simulator hook ${simulate%% *} is missing"
  exit 1
fi
if [ "$(grep -c 'sf_sram_wide u_' "$wide_src/rtl/sf_factor_buffer.sv")" -ne 3 ]; then
  echo "FAIL: $wide_src/rtl/sf_factor_buffer.sv does not hold three wide macros, so the 3.0 patch is not applied"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# 2.2 REFERENCE WITH THE RESET MEND
# The 3.0 core captures a configuration three cycles later than the 2.2 core (eco/wide/reset.patch),
# which moves every token by as much. The reference is the 2.2 RTL with that patch, so that the
# comparison sees the macros alone.
reference="$work/lp_reference"
mkdir -p "$reference"
cp -r "$lp_src/rtl" "$reference/rtl"
if ! patch -s -p1 -d "$reference" --no-backup-if-mismatch < "$repo/eco/wide/reset.patch"; then
  echo "FAIL: eco/wide/reset.patch does not apply to the 2.2 RTL"
  exit 1
fi

# LATE GATE COPY
# The macro gate takes its enable from a flop behind ce_q, reset like ce_q, so every macro edge comes
# one cycle late.
late="$work/late_gate"
mkdir -p "$late"
cp -r "$wide_src/rtl" "$late/rtl"
buffer="$late/rtl/sf_factor_buffer.sv"
if [ "$(grep -c '\.enable    (ce_q),' "$buffer")" -ne 1 ] || [ "$(grep -c '^    logic         macro_clk;$' "$buffer")" -ne 1 ]; then
  echo "FAIL: the macro gate of $wide_src/rtl/sf_factor_buffer.sv is not in the expected form, no late copy made"
  exit 1
fi
sed -i -e 's/^\(    logic         macro_clk;\)$/\1\n    logic         ce_late;\n    always_ff @(posedge clk) ce_late <= rst ? 1'"'"'b0 : ce_q;/' \
       -e 's/\.enable    (ce_q),/.enable    (ce_late),/' "$buffer"
if [ "$(grep -c '\.enable    (ce_late),' "$buffer")" -ne 1 ] || [ "$(grep -c "ce_late <= rst ? 1'b0 : ce_q;" "$buffer")" -ne 1 ]; then
  echo "FAIL: the late gate edit did not apply to $buffer"
  exit 1
fi
diff -u "$wide_src/rtl/sf_factor_buffer.sv" "$buffer" > "$late/late_gate.diff"

# READ ENABLE COPY
# Factor half 1 is enabled for every read, whatever its source. This is the sign-off mutant with
# read_source == 2'd1 stuck at 1, which the bench runs do not catch, because the extra reads reach
# no lane word there. Only the enable comparison and the RTL assertions see it.
read_copy="$work/read_enable"
mkdir -p "$read_copy"
cp -r "$wide_src/rtl" "$read_copy/rtl"
buffer="$read_copy/rtl/sf_factor_buffer.sv"
if [ "$(grep -c "^  assign port_read\[1\]  = read_go & (read_source == 2'd1);$" "$buffer")" -ne 1 ]; then
  echo "FAIL: the read enable of $wide_src/rtl/sf_factor_buffer.sv is not in the expected form, no copy made"
  exit 1
fi
sed -i "s/^\(  assign port_read\[1\]  = read_go\) & (read_source == 2'd1);$/\1;/" "$buffer"
diff -u "$wide_src/rtl/sf_factor_buffer.sv" "$buffer" > "$read_copy/read_enable.diff"

# FILE LISTS
# The RTL of each copy, then the cell and macro models and the testbench. The 3.0 copy keeps the
# testbench list of 2.2, so its 256 x 128 model is swapped for the wide one here, and the unused
# 256 x 128 wrapper is left out with it.
write_list() {
  local rtl="$1" src="$2" list="$3" testbench="$4" line
  if [ "$src" = "$wide_src" ]; then
    ls "$rtl"/*.sv | grep -v '/sf_sram\.sv$' > "$list" || return 1
  else
    ls "$rtl"/*.sv > "$list" || return 1
  fi
  while read -r line; do
    [ -z "$line" ] && continue
    [ "$src" = "$wide_src" ] && [ "$line" = "tb/fakeram_256x128.sv" ] && line=tb/fakeram7_256x256.sv
    [ -f "$src/$line" ] || { echo "FAIL: $src/$line is missing"; return 1; }
    echo "$src/$line" >> "$list"
  done < "$src/tb/sablefish_tb.f"
  echo "$testbench" >> "$list"
  if [ "$src" = "$wide_src" ] && ! grep -q '/tb/fakeram7_256x256\.sv$' "$list"; then
    echo "FAIL: $src/tb/sablefish_tb.f does not name tb/fakeram_256x128.sv, so the wide model is not in $list"
    return 1
  fi
}

write_list "$wide_src/rtl" "$wide_src" "$work/wide.f" "$wide_testbench" || exit 1
write_list "$reference/rtl" "$lp_src" "$work/lp.f" "$lp_testbench" || exit 1
write_list "$late/rtl" "$wide_src" "$work/late_gate.f" "$wide_testbench" || exit 1
write_list "$read_copy/rtl" "$wide_src" "$work/read_enable.f" "$wide_testbench" || exit 1

# SIMULATIONS
# run NAME COPY TOP SRC CASE PLUSARGS...: the exit status goes to WORK/NAME.status.
run() {
  local name="$1" copy="$2" top="$3" src="$4" test="$5"
  shift 5
  mkdir -p "$work/cache/$copy"
  $simulate "$work/cache/$copy" "$work/$copy.f" "$top" +test="$test" +case_dir="$src/tests/cases" +period_ns=1 "$@" \
    > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}

run wide_workload wide wide_gate_tb "$wide_src" workload +gate_check +lane_trace="$work/wide_workload.trace"
run lp_workload lp lp_trace_tb "$lp_src" workload +lane_trace="$work/lp_workload.trace"
run wide_stalls wide wide_gate_tb "$wide_src" stalls +gate_check +lane_trace="$work/wide_stalls.trace"
run lp_stalls lp lp_trace_tb "$lp_src" stalls +lane_trace="$work/lp_stalls.trace"
run late_gate_workload late_gate wide_gate_tb "$wide_src" workload +gate_check +lane_trace="$work/late_gate_workload.trace"
run read_enable_workload read_enable wide_gate_tb "$wide_src" workload +gate_check +lane_trace="$work/read_enable_workload.trace"

# RESULTS
# summary NAME MACROS: every summary line of the testbench must be there, in its form.
summary() {
  local log="$work/$1.log"
  if [ "$(grep -cE '^GATE u_[a-z0-9_]+ ce_high [0-9]+ edges [0-9]+ mismatches [0-9]+$' "$log")" -ne "$2" ] \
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

for name in wide_workload wide_stalls; do
  log="$work/$name.log"
  summary "$name" 3 || continue
  status=$(cat "$work/$name.status")
  [ "$status" -eq 0 ] || fail "$name: the simulator exited with $status, see $log"
  grep -q '^BENCH PASS$' "$log" || fail "$name: the testbench did not end with BENCH PASS, see $log"
  grep -q '^GATE CHECK PASS$' "$log" || fail "$name: the gate check did not pass, see $log"
  grep -q '^ERROR' "$log" && fail "$name: $(grep -c '^ERROR' "$log") ERROR lines in $log"
  grep '^GATE \(MISMATCH\|UNKNOWN\)' "$log"
  echo "${name/wide_/3.0 }: $(field "$name" 'GATE CYCLES' checked) cycles checked, $(field "$name" 'GATE CYCLES' unknown_start) at the start with ce unknown"
  sed -n 's/^GATE \(u_[a-z0-9_]*\) ce_high \([0-9]*\) edges \([0-9]*\) mismatches \([0-9]*\)$/  \1: ce high in \2 cycles, \3 clock edges, \4 mismatches/p' "$log"
done

for name in lp_workload lp_stalls; do
  log="$work/$name.log"
  status=$(cat "$work/$name.status")
  [ "$status" -eq 0 ] || fail "$name: the simulator exited with $status, see $log"
  grep -q '^BENCH PASS$' "$log" || fail "$name: the testbench did not end with BENCH PASS, see $log"
  grep -qE '^TRACE cycles [0-9]+$' "$log" || fail "$name: no trace summary in $log"
  grep -q '^ERROR' "$log" && fail "$name: $(grep -c '^ERROR' "$log") ERROR lines in $log"
done

# STALL COVERAGE
# Both cases must hold reads and returned words across a stall, or the stall part checked nothing.
for name in wide_workload wide_stalls; do
  stall=$(field "$name" STALL cycles)
  words=$(field "$name" STALL word_waiting)
  reads=$(field "$name" STALL read_waiting)
  if [ -z "$stall" ] || [ -z "$words" ] || [ -z "$reads" ]; then
    fail "$name: no stall figures"
  elif [ "$words" -eq 0 ] || [ "$reads" -eq 0 ]; then
    fail "$name: $stall stall cycles, $reads with a read waiting, $words with a word waiting"
  else
    echo "${name/wide_/3.0 }: $stall stall cycles, $reads with a read waiting, $words with a returned word waiting"
  fi
done

# LANES AND ENABLES
# Trace fields: cycle, stall, lane_valid, beat, scale, logit, row, and the enables of the extra rows,
# factor half 1 and factor half 0 (a 2.2 pair as one). Both releases gate their macros, so every field
# must match in every cycle, X included, and both traces must have the same cycles.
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
    NF != 16 || $1 !~ /^[0-9]+$/ || $1 != $9 { bad++; shown("unparsed line " NR); next }
    {
      cycles++
      if ($3 == "1" && $11 == "1") { valid++; if ($2 == "0") taken++ }
      if ($8 ~ /1/) enabled++
      if ($8 != $16) { enable_differ++; shown("cycle " $1 ": macro enables " $8 " in 2.2, " $16 " in 3.0") }
      if ($2 != $10 || $3 != $11) { differ++; shown("cycle " $1 ": stall " $2 " valid " $3 " in 2.2, stall " $10 " valid " $11 " in 3.0"); next }
      if ($4 != $12 || $5 != $13 || $6 != $14 || $7 != $15) {
        differ++
        if ($3 == "1") shown("cycle " $1 ": lane word of beat " $4 " differs")
        else shown("cycle " $1 ": idle lane word differs")
        next
      }
      if ($0 ~ /[xX]/) unknown++
    }
    END {
      if (missing > 0) shown(missing " cycles in one trace only")
      differ += missing
      printf "lanes %s: %d cycles compared, %d with lane_valid (%d taken), %d equal with X in both, %d mismatches, %d unparsed; enables: %d cycles with a macro enabled, %d mismatches\n",
             label, cycles, valid, taken, unknown, differ, bad, enabled, enable_differ
      if (bad > 0 || cycles == 0 || valid == 0 || enabled == 0) exit 2
      exit differ + enable_differ > 0
    }'
}

for test in workload stalls; do
  compare_lanes "$test" "$work/lp_$test.trace" "$work/wide_$test.trace"
  status=$?
  [ $status -eq 0 ] || fail "lanes $test: the 2.2 and 3.0 lane words or enables differ or were not compared"
done

# LATE GATE
log="$work/late_gate_workload.log"
status=$(cat "$work/late_gate_workload.status")
if summary late_gate_workload 3; then
  mismatches=$(awk '/^GATE u_/ { total += $8 } END { print total + 0 }' "$log")
  if [ "$status" -ne 0 ] && grep -q '^GATE CHECK FAIL$' "$log" && [ "$mismatches" -gt 0 ] \
     && grep -q '^GATE MISMATCH ' "$log"; then
    echo "late gate: fails as it must, $mismatches mismatches, simulator exit $status"
    grep '^GATE MISMATCH ' "$log" | head -6 | sed 's/^/  /'
  else
    fail "late gate: the copy with a late gate enable was not caught (exit $status, $mismatches mismatches), see $log"
  fi
fi
compare_lanes "late gate" "$work/lp_workload.trace" "$work/late_gate_workload.trace"
status=$?
[ $status -eq 1 ] || fail "late gate: the lane comparison did not find the late copy's words (status $status)"

# READ ENABLE
log="$work/read_enable_workload.log"
status=$(cat "$work/read_enable_workload.status")
result=$(compare_lanes "read enable" "$work/lp_workload.trace" "$work/read_enable_workload.trace")
compared=$?
echo "$result"
enable_mismatches=$(echo "$result" | sed -n 's/.*enables: [0-9]* cycles with a macro enabled, \([0-9]*\) mismatches$/\1/p')
if [ $compared -eq 1 ] && [ "${enable_mismatches:-0}" -gt 0 ]; then
  echo "read enable: fails as it must, $enable_mismatches cycles with other enables than 2.2; the bench printed $(grep -c '^BENCH PASS$' "$log") BENCH PASS, the RTL assertions failed $(grep -c '^ERROR: .*concurrent assertion failed' "$log") times, simulator exit $status"
else
  fail "read enable: the copy that enables half 1 on every read was not caught (status $compared), see $log"
fi

if [ $failed -eq 0 ]; then
  echo "wide macro gate test: pass"
else
  echo "wide macro gate test: FAIL"
fi
exit $failed
