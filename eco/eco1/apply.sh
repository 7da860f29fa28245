#!/bin/bash
# Builds the release 1.1 sources (ECO 1) in a copy: the release 1.0 RTL, testbench, model and tests
# with the patches of this folder applied. Release 1.0's own files stay as they are.
# Usage: eco/eco1/apply.sh [OUT], default build/eco1/src. The copy's cases are written by its model.
set -euo pipefail
cd "$(dirname "$0")/../.."
out="${1:-build/eco1/src}"
here=eco/eco1

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model tests "$out"/
rm -rf "$out"/tests/cases
for patch in "$here"/*.patch; do
  patch -s -p1 -d "$out" --no-backup-if-mismatch < "$patch"
done
# The cases follow from the patched model; the generator writes them all.
mkdir -p "$out"/tests/cases
python3 "$out"/model/gen_cases.py --out "$out"/tests/cases > "$out"/gen_cases.log
echo "eco1 sources in $out: $(ls "$here"/*.patch | wc -l) patches applied, $(ls "$out"/tests/cases | wc -l) case files"
