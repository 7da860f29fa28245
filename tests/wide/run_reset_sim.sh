#!/bin/bash
# Usage: tests/wide/run_reset_sim.sh WIDE_SRC WORK
# The reset cases of the testbench on the release 3.0 RTL in the four-state simulator, where every
# register starts at X, and on a copy whose factor buffer owner flags have no reset, which must fail.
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
failed=0
runs=("+test=reset_core" "+test=reset_apb" "+test=reset_both" "+test=reset_core +reset_cycles=8 +seed=2 +power_up"
      "+test=reset_both +reset_cycles=8 +seed=3 +together")

for file in "$wide_src/rtl/sf_factor_buffer.sv" "$wide_src/rtl/sf_sram_wide.sv" "$wide_src/tb/sablefish_tb.sv" \
            "$wide_src/tb/ICGx1_ASAP7_75t_L.sv" "$wide_src/tb/fakeram7_256x256.sv" "$wide_src/tests/cases/reset_core.cfg.hex"; do
  [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done
for plusarg in power_up together; do
  grep -q "\$test\$plusargs(\"$plusarg\")" "$wide_src/tb/sablefish_tb.sv" \
    || { echo "FAIL: $wide_src/tb/sablefish_tb.sv takes no +$plusarg, apply eco/wide/bench.patch to it"; exit 1; }
done
command -v "${simulate%% *}" > /dev/null || { echo "FAIL: the simulator hook ${simulate%% *} is missing"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# COPY WITHOUT THE OWNER RESET
bad="$work/no_owner_reset"
mkdir -p "$bad"
cp -r "$wide_src/rtl" "$bad/"
python3 - "$bad/rtl/sf_factor_buffer.sv" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
changed, count = re.subn(r'if \(rst\) begin\n\s*owner <= 2\'b00;\n\s*end else begin\n(\s*owner <= .*?;)\n\s*end',
                         r'\1', text, count=1)
if count != 1:
    sys.exit('no owner reset to remove')
open(path, 'w').write(changed)
PYTHON
[ $? -eq 0 ] || { echo "FAIL: the copy without the owner reset could not be made"; exit 1; }

file_list() {
  local rtl="$1"
  ls "$rtl"/*.sv | grep -v '/sf_sram\.sv$'
  echo "$wide_src/tb/ICGx1_ASAP7_75t_L.sv"
  echo "$wide_src/tb/fakeram7_256x256.sv"
  echo "$wide_src/tb/sablefish_tb.sv"
}

# RUNS
for side in good bad; do
  if [ $side = good ]; then rtl="$wide_src/rtl"; else rtl="$bad/rtl"; fi
  file_list "$rtl" > "$work/$side.f"
  passed=0
  for index in "${!runs[@]}"; do
    log="$work/${side}_$index.log"
    $simulate "$work/cache_$side" "$work/$side.f" sablefish_tb ${runs[$index]} +case_dir="$wide_src/tests/cases" \
      +period_ns=1 > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      passed=$((passed + 1))
    elif [ $side = good ]; then
      echo "FAIL: ${runs[$index]} on the 3.0 RTL, see $log"
      failed=1
    fi
  done
  if [ $side = good ]; then
    echo "reset runs on the 3.0 RTL: $passed of ${#runs[@]} pass"
  elif [ $passed -eq ${#runs[@]} ]; then
    echo "FAIL: the copy without the owner reset passed every reset run"
    failed=1
  else
    echo "no owner reset: fails as it must, $passed of ${#runs[@]} runs pass; first lines:"
    grep -h -m2 'ERROR\|BENCH FAIL\|Error' "$work"/bad_*.log | head -3 | sed 's/^/  /'
  fi
done

if [ $failed -eq 0 ]; then echo "wide reset simulation: pass"; else echo "wide reset simulation: FAIL"; fi
exit $failed
