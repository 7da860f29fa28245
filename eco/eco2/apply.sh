#!/bin/bash
# Builds the release 2.1 sources (ECO 2) in a copy: the release 1.1 copy that eco/eco1/apply.sh builds,
# with the patches of this folder applied. The released files stay as they are.
# Usage: eco/eco2/apply.sh [SRC [OUT]], defaults build/eco1/src and build/eco2/src. The copy's cases are
# written by its model.
set -euo pipefail
cd "$(dirname "$0")/../.."
src="${1:-build/eco1/src}"
out="${2:-build/eco2/src}"
here=eco/eco2

for folder in rtl tb model tests; do
  [ -d "$src/$folder" ] || { echo "eco2: $src/$folder is missing; build the release 1.1 copy first" >&2; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
cp -r "$src"/rtl "$src"/tb "$src"/model "$src"/tests "$out"/
rm -rf "$out"/tests/cases "$out"/model/__pycache__ "$out"/tests/__pycache__
for patch in "$here"/*.patch; do
  patch -s -p1 -d "$out" --no-backup-if-mismatch < "$patch"
done
# The cases follow from the patched model; the generator writes them all.
mkdir -p "$out"/tests/cases
python3 "$out"/model/gen_cases.py --out "$out"/tests/cases > "$out"/gen_cases.log
echo "eco2 sources in $out: $(ls "$here"/*.patch | wc -l) patches applied, $(ls "$out"/tests/cases | wc -l) case files"
