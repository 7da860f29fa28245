#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out="${BENCH_OUT:-build/bench/verilator}"
mkdir -p "$out"

if [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl=$(ls rtl/*.sv)
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
  -j 2 --build-jobs 2 --top-module sablefish_tb -Mdir "$out/obj" $rtl -f tb/sablefish_tb.f \
  > "$out/build.log" 2>&1 || { echo "build failed, see $out/build.log"; exit 1; }

failed=0
total=0
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  "$out/obj/Vsablefish_tb" +verilator+seed+1 $args "$@" +period_ns=1 > "$out/$name.log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$out/$name.log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-45s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 '^FIGURE cycles_per_token' "$out/$name.log")"
done < tb/bench_runs.txt
printf 'total %.2f s, %d failed\n' "$total" "$failed"
[ $failed -eq 0 ]
