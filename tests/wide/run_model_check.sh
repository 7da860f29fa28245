#!/bin/bash
# Usage: tests/wide/run_model_check.sh LP_SRC WIDE_SRC WORK
# Passes only when both wide models match a pair of 256 x 128 models of their kind and a copy of each
# with one read bit inverted fails.
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 LP_SRC WIDE_SRC WORK" >&2
  exit 2
fi
repo="$(cd "$(dirname "$0")/../.." && pwd)"
lp_src="$(realpath -m "$1")"
wide_src="$(realpath -m "$2")"
work="$(realpath -m "$3")"
cd "$repo"
simulate="${WIDE_SIM_COMMAND:-tools/sim_wide_test.sh}"
testbench="$repo/tests/wide/model_check_tb.sv"
wrong_bit=200
failed=0

fail() {
  echo "FAIL: $*"
  failed=1
}

# INPUTS
declare -A narrow wide
narrow[bench]="$lp_src/tb/fakeram_256x128.sv"
narrow[scan]="$lp_src/tests/scan/fakeram_256x128.sv"
wide[bench]="$wide_src/tb/fakeram7_256x256.sv"
wide[scan]="$wide_src/tests/scan/fakeram7_256x256.sv"
for file in "${narrow[@]}" "${wide[@]}" "$testbench"; do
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

# WRONG BIT COPIES
# Read bit 200 is inverted on every read. A write and the stored word stay right.
for kind in bench scan; do
  copy="$work/wrong_bit/$kind/fakeram7_256x256.sv"
  mkdir -p "$(dirname "$copy")"
  sed -E "s/^( *rd_out <= )(mem|memory)\[addr_in\];$/\1\2[addr_in] ^ (256'd1 << $wrong_bit);/" "${wide[$kind]}" > "$copy"
  diff -u "${wide[$kind]}" "$copy" > "$work/wrong_bit/$kind.diff"
  if [ "$(grep -c '^+ ' "$work/wrong_bit/$kind.diff")" -ne 1 ]; then
    echo "FAIL: the read of ${wide[$kind]} is not in the expected form, no wrong bit copy made"
    exit 1
  fi
done

# SIMULATIONS
# run NAME KIND WIDE_MODEL: the exit status goes to WORK/NAME.status.
run() {
  local name="$1" kind="$2" model="$3"
  printf '%s\n' "$model" "${narrow[$kind]}" "$testbench" > "$work/$name.f"
  $simulate "$work/cache/$name" "$work/$name.f" model_check_tb +kind="$kind" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}

for kind in bench scan; do
  run "$kind" "$kind" "${wide[$kind]}"
  run "${kind}_wrong_bit" "$kind" "$work/wrong_bit/$kind/fakeram7_256x256.sv"
done

# RESULTS
summary() {
  grep -E "^MODEL CHECK $2 cycles [0-9]+ writes [0-9]+ reads [0-9]+ idle [0-9]+ reads_after_idle [0-9]+ known_reads [0-9]+ unknown_outputs [0-9]+ mismatches [0-9]+ idle_errors [0-9]+$" \
    "$work/$1.log"
}

for kind in bench scan; do
  log="$work/$kind.log"
  line=$(summary "$kind" "$kind")
  status=$(cat "$work/$kind.status")
  if [ -z "$line" ]; then
    fail "$kind: no summary in $log"
    continue
  fi
  [ "$status" -eq 0 ] || fail "$kind: the simulator exited with $status, see $log"
  grep -q '^MODEL CHECK PASS$' "$log" || fail "$kind: the check did not pass, see $log"
  set -- $line
  echo "$kind model: $5 cycles, $7 writes, $9 reads, ${13} right after ce low, ${15} with known data, ${17} outputs with X, ${19} mismatches, ${21} idle errors"
done

for kind in bench scan; do
  name="${kind}_wrong_bit"
  log="$work/$name.log"
  line=$(summary "$name" "$kind")
  status=$(cat "$work/$name.status")
  if [ -z "$line" ]; then
    fail "$name: no summary in $log"
    continue
  fi
  set -- $line
  mismatches=${19}
  if [ "$status" -ne 0 ] && grep -q '^MODEL CHECK FAIL$' "$log" && [ "$mismatches" -gt 0 ] \
     && grep -q "^MODEL MISMATCH .*first differing bit $wrong_bit," "$log"; then
    echo "$kind model with read bit $wrong_bit inverted: fails as it must, $mismatches mismatches, simulator exit $status"
    grep '^MODEL MISMATCH ' "$log" | head -2 | sed 's/^/  /'
  else
    fail "$name: the wrong bit copy was not caught (exit $status, $mismatches mismatches), see $log"
  fi
done

if [ $failed -eq 0 ]; then
  echo "wide model check: pass"
else
  echo "wide model check: FAIL"
fi
exit $failed
