#!/bin/bash
# Usage: tests/wide/run_power_up.sh WIDE_SRC WORK [STARTS]
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 WIDE_SRC WORK [STARTS]" >&2
  exit 2
fi
repo="$(cd "$(dirname "$0")/../.." && pwd)"
wide_src="$(realpath -m "$1")"
work="$(realpath -m "$2")"
starts="${3:-16}"
cd "$repo"
simulate="${WIDE_RANDOM_SIM_COMMAND:-tools/sim_wide_random.sh}"
mend=eco/wide/reset.patch
failed=0

[[ "$starts" =~ ^[1-9][0-9]*$ ]] || { echo "FAIL: STARTS must be a positive count, not $starts"; exit 2; }
for file in "$wide_src/rtl/sf_config.sv" "$wide_src/rtl/sablefish.sv" "$wide_src/tb/sablefish_tb.sv" \
            "$wide_src/tb/ICGx1_ASAP7_75t_L.sv" "$wide_src/tb/fakeram7_256x256.sv" "$wide_src/tests/cases/reset_core.cfg.hex" \
            "$wide_src/tests/cases/reset_both.cfg.hex" "$mend"; do
  [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done
for plusarg in power_up together; do
  grep -q "\$test\$plusargs(\"$plusarg\")" "$wide_src/tb/sablefish_tb.sv" \
    || { echo "FAIL: $wide_src/tb/sablefish_tb.sv takes no +$plusarg, apply eco/wide/bench.patch to it"; exit 1; }
done
command -v "${simulate%% *}" > /dev/null || { echo "FAIL: the simulator hook ${simulate%% *} is missing"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# COPY WITHOUT THE MEND
bad="$work/no_reset_mend"
mkdir -p "$bad"
cp -r "$wide_src/rtl" "$bad/"
if ! patch -s -R -p1 -d "$bad" --no-backup-if-mismatch < "$mend" > "$work/unmend.log" 2>&1; then
  echo "FAIL: $mend does not come out of $wide_src/rtl, see $work/unmend.log"
  exit 1
fi

# A run of the un-mended copy counts only when it fails ahead of the reset sweep, in its power-up or
# reset-together part.
fails_ahead_of_sweep() {
  awk '/^reset sweep [0-9]/ { exit } /^ERROR/ { found = 1; exit } END { exit !found }' "$1"
}

file_list() {
  local rtl="$1"
  ls "$rtl"/*.sv | grep -v '/sf_sram\.sv$'
  echo "$wide_src/tb/ICGx1_ASAP7_75t_L.sv"
  echo "$wide_src/tb/fakeram7_256x256.sv"
  echo "$wide_src/tb/sablefish_tb.sv"
}

# RUNS
# The two bench entries that carry the checks, at the grade's period. Start 0 is the four-state
# start and every later one a random two-state start of sablefish.
together_run="+test=reset_both +reset_cycles=8 +seed=3 +together"
power_up_run="+test=reset_core +reset_cycles=8 +seed=2 +power_up"
runs=("$together_run")
start_of=(0)
for start in $(seq 1 "$starts"); do
  runs+=("$power_up_run")
  start_of+=("$start")
done
for side in good bad; do
  if [ $side = good ]; then rtl="$wide_src/rtl"; else rtl="$bad/rtl"; fi
  file_list "$rtl" > "$work/$side.f"
  passed=0
  failures=()
  for index in "${!runs[@]}"; do
    log="$work/${side}_$index.log"
    $simulate "$work/cache_$side" "$work/$side.f" sablefish_tb "${start_of[$index]}" ${runs[$index]} \
      +case_dir="$wide_src/tests/cases" +period_ns=0.909 > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      passed=$((passed + 1))
    elif [ $side = good ]; then
      echo "FAIL: ${runs[$index]} from start ${start_of[$index]} on the 3.0 RTL, see $log"
      failed=1
    elif fails_ahead_of_sweep "$log"; then
      failures+=("$index")
    else
      echo "note: ${runs[$index]} from start ${start_of[$index]} fails on the copy without the reset mend in the sweep only, see $log"
    fi
  done
  if [ $side = good ]; then
    echo "power-up runs on the 3.0 RTL: $passed of ${#runs[@]} pass"
  elif [ "${failures[0]:-}" != 0 ]; then
    echo "FAIL: the copy without the reset mend passed $together_run"
    failed=1
  elif [ ${#failures[@]} -lt 2 ]; then
    echo "FAIL: the copy without the reset mend passed $power_up_run from every random start"
    failed=1
  else
    echo "no reset mend: fails as it must, $passed of ${#runs[@]} runs pass; failing runs and first lines:"
    for index in "${failures[@]}"; do
      echo "  ${runs[$index]} from start ${start_of[$index]}"
      grep -h -m2 '^ERROR' "$work/bad_$index.log" | sed 's/^/    /'
    done
  fi
done

if [ $failed -eq 0 ]; then echo "wide power-up simulation: pass"; else echo "wide power-up simulation: FAIL"; fi
exit $failed
