#!/bin/bash
# Builds the release 3.0 sources in a copy: the release 2.2 copy that eco/lp/apply.sh builds, with the
# RTL patches of this folder applied, the testbench patch bench.patch applied to tb/sablefish_tb.sv,
# and the project's simulation models of the wide macro added for the bench (tb/) and for the scan
# shift simulation (tests/scan/). The model and cases are otherwise those of the 2.2 copy.
# Usage: eco/wide/apply.sh [SRC [OUT]], defaults build/lp/src and build/wide/src.
set -euo pipefail
cd "$(dirname "$0")/../.."
src="${1:-build/lp/src}"
out="${2:-build/wide/src}"
here=eco/wide
models="tb/fakeram7_256x256.sv tests/scan/fakeram7_256x256.sv"
bench_patch="$here/bench.patch"

for folder in rtl tb model tests; do
  [ -d "$src/$folder" ] || { echo "wide: $src/$folder is missing; build the release 2.2 copy first" >&2; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
cp -r "$src"/rtl "$src"/tb "$src"/model "$src"/tests "$out"/
rm -rf "$out"/model/__pycache__ "$out"/tests/__pycache__

# RTL
for patch in "$here"/*.patch; do
  [ "$patch" != "$bench_patch" ] || continue
  if grep -q '^+++ b/' "$patch" && grep '^+++ b/' "$patch" | grep -vq '^+++ b/rtl/'; then
    echo "wide: $patch changes files outside rtl/" >&2
    exit 1
  fi
  patch -s -p1 -d "$out" --no-backup-if-mismatch < "$patch"
done

# TESTBENCH
[ -f "$bench_patch" ] || { echo "wide: $bench_patch is missing" >&2; exit 1; }
if grep '^+++ ' "$bench_patch" | grep -vqx '+++ b/tb/sablefish_tb.sv'; then
  echo "wide: $bench_patch changes files other than tb/sablefish_tb.sv" >&2
  exit 1
fi
patch -s -p1 -d "$out" --no-backup-if-mismatch < "$bench_patch"

# SIMULATION MODELS OF THE WIDE MACRO
for model in $models; do
  [ -f "$here/$model" ] || { echo "wide: $here/$model is missing" >&2; exit 1; }
  [ ! -e "$out/$model" ] || { echo "wide: $out/$model is in the release 2.2 copy already" >&2; exit 1; }
  cp "$here/$model" "$out/$model"
done
echo "wide sources in $out: $(ls "$here"/*.patch | grep -vc '/bench.patch$') RTL patches and the bench patch applied, models added: $models"
