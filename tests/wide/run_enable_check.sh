#!/bin/bash
# Usage: tests/wide/run_enable_check.sh WIDE_SRC WORK
# Passes only when the macro enable check passes on the release 3.0 copy and fails on a copy that
# enables factor half 1 for every read.
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 WIDE_SRC WORK" >&2
  exit 2
fi
repo="$(cd "$(dirname "$0")/../.." && pwd)"
wide_src="$(realpath -m "$1")"
work="$(realpath -m "$2")"
cd "$repo"
simulate="${WIDE_SIM_COMMAND:-tools/sim_wide_test.sh}"
testbench="$repo/tests/wide/enable_check_tb.sv"
failed=0

fail() {
  echo "FAIL: $*"
  failed=1
}

# INPUTS
for file in "$wide_src/rtl/sf_factor_buffer.sv" "$wide_src/tb/sablefish_tb.f" "$wide_src/tb/sablefish_tb.sv" \
            "$wide_src/tb/fakeram7_256x256.sv" "$wide_src/tests/cases/workload.cfg.hex" \
            "$wide_src/tests/cases/stalls.cfg.hex" "$testbench"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done
if ! command -v "${simulate%% *}" > /dev/null; then
  echo "FAIL: the simulator hook ${simulate%% *} is missing"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# READ ENABLE COPY
# Factor half 1 is enabled for every read, whatever its source: the sign-off mutant with
# read_source == 2'd1 stuck at 1 in port_read.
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
if [ "$(grep -c '^+  assign port_read\[1\]  = read_go;$' "$read_copy/read_enable.diff")" -ne 1 ]; then
  echo "FAIL: the read enable edit did not apply to $buffer"
  exit 1
fi

# FILE LISTS
# The 3.0 copy keeps the testbench list of 2.2, so its 256 x 128 model is swapped for the wide one
# and the unused 256 x 128 wrapper is left out.
write_list() {
  local rtl="$1" list="$2" line
  ls "$rtl"/*.sv | grep -v '/sf_sram\.sv$' > "$list" || return 1
  while read -r line; do
    [ -z "$line" ] && continue
    [ "$line" = "tb/fakeram_256x128.sv" ] && line=tb/fakeram7_256x256.sv
    [ -f "$wide_src/$line" ] || { echo "FAIL: $wide_src/$line is missing"; return 1; }
    echo "$wide_src/$line" >> "$list"
  done < "$wide_src/tb/sablefish_tb.f"
  grep -q '/tb/fakeram7_256x256\.sv$' "$list" \
    || { echo "FAIL: $wide_src/tb/sablefish_tb.f does not name tb/fakeram_256x128.sv"; return 1; }
  echo "$testbench" >> "$list"
}

write_list "$wide_src/rtl" "$work/wide.f" || exit 1
write_list "$read_copy/rtl" "$work/read_enable.f" || exit 1

# SIMULATIONS
# run NAME COPY CASE: the exit status goes to WORK/NAME.status.
run() {
  local name="$1" copy="$2" test="$3"
  mkdir -p "$work/cache/$copy"
  $simulate "$work/cache/$copy" "$work/$copy.f" wide_enable_tb +test="$test" +case_dir="$wide_src/tests/cases" \
    +enable_summary +period_ns=0.909 > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}

run wide_workload wide workload
run wide_stalls wide stalls
run read_enable_workload read_enable workload

# RESULTS
for name in wide_workload wide_stalls; do
  log="$work/$name.log"
  status=$(cat "$work/$name.status")
  summary=$(grep -E '^ENABLE edges [0-9]+ port_checks [0-9]+ pin_checks [0-9]+$' "$log")
  port_checks=$(echo "$summary" | awk '{ print $5 }')
  pin_checks=$(echo "$summary" | awk '{ print $7 }')
  [ "$status" -eq 0 ] || fail "$name: the simulator exited with $status, see $log"
  grep -q '^BENCH PASS$' "$log" || fail "$name: the testbench did not end with BENCH PASS, see $log"
  grep -q '^BENCH FAIL$' "$log" && fail "$name: BENCH FAIL in $log"
  grep -q '^ERROR' "$log" && fail "$name: $(grep -c '^ERROR' "$log") ERROR lines in $log"
  if [ -z "$summary" ] || [ "${port_checks:-0}" -eq 0 ] || [ "${pin_checks:-0}" -eq 0 ] \
     || [ "$(grep -cE '^ENABLE u_[a-z0-9_]+ ce_high [0-9]+ fills [0-9]+ reads [0-9]+$' "$log")" -ne 3 ]; then
    fail "$name: no enable summary, or no cycle checked, see $log"
    continue
  fi
  echo "${name/wide_/3.0 }: $port_checks cycles checked at the ports, $pin_checks at the gate enables"
  sed -n 's/^ENABLE \(u_[a-z0-9_]*\) ce_high \([0-9]*\) fills \([0-9]*\) reads \([0-9]*\)$/  \1: ce high in \2 cycles, \3 fills, \4 reads/p' "$log"
done

# READ ENABLE
log="$work/read_enable_workload.log"
status=$(cat "$work/read_enable_workload.status")
mismatches=$(grep -c '^ERROR: workload: u_buffer\.u_half1_sram ce 1.*expected 0' "$log")
if [ "$status" -ne 0 ] && grep -q '^BENCH FAIL$' "$log" && [ "$mismatches" -gt 0 ]; then
  echo "read enable: fails as it must, $mismatches half 1 enable mismatches before the testbench stopped, simulator exit $status"
  grep '^ERROR: workload: u_buffer\.' "$log" | head -4 | sed 's/^/  /'
else
  fail "read enable: the copy that enables half 1 on every read was not caught (exit $status, $mismatches mismatches), see $log"
fi

if [ $failed -eq 0 ]; then
  echo "wide enable check: pass"
else
  echo "wide enable check: FAIL"
fi
exit $failed
