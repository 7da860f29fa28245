#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=build/bench/poppy
mkdir -p "$out"

if [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl=$(ls rtl/*.sv)
fi

failed=0
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2 --cache "$out/cache" \
    $rtl -f tb/sablefish_tb.f --top sablefish_tb --seed 1 $args "$@" +period_ns=1 > "$out/$name.log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The exit status is 1 when any assertion in the RTL fails, even after BENCH PASS.
  last=$(grep -v '^ *Time:' "$out/$name.log" | grep -v '^ERROR: rtl/' | tail -1)
  asserts=$(grep -c '^ERROR: rtl/' "$out/$name.log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-45s %-4s %6.2f s  exit %d, bench: %s, RTL assertion failures: %d\n' \
    "$name" "$verdict" "$seconds" "$status" "$last" "$asserts"
done < tb/bench_runs.txt
printf '%d failed\n' "$failed"
[ $failed -eq 0 ]
