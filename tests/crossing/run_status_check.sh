#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
out="${STATUS_CHECK_OUT:-build/status_check}"
mkdir -p "$out"

rtl="${STATUS_CHECK_RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
  -j 2 --build-jobs 2 --top-module sablefish_tb -Mdir "$out/obj" $rtl -f tb/sablefish_tb.f \
  tests/crossing/status_copy_check.sv > "$out/build.log" 2>&1 || { echo "status check: build failed, see $out/build.log"; exit 1; }

failed=0
while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  "$out/obj/Vsablefish_tb" +verilator+seed+1 $args +period_ns=1 > "$out/$name.log" 2>&1
  status=$?
  changes=$(sed -n 's/^status copy check: \([0-9]*\) changes.*/\1/p' "$out/$name.log")
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$out/$name.log" || grep -q 'Error' "$out/$name.log" \
     || [ -z "$changes" ] || [ "$changes" -eq 0 ]; then
    echo "$name: FAIL, see $out/$name.log"
    grep -m1 'Error' "$out/$name.log"
    failed=$((failed + 1))
  else
    echo "$name: pass, $changes changes of the status copy"
  fi
done <<'RUNS'
+test=reset_core
+test=reset_apb
+test=reset_both
+test=reset_core +reset_cycles=8 +seed=2
+test=reset_both +reset_cycles=8 +seed=3
RUNS

echo "status check: $failed failed"
[ $failed -eq 0 ]
