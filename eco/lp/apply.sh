#!/bin/bash
# Builds the release 2.2 sources in a copy: the release 2.1 copy that eco/eco2/apply.sh builds, with
# the RTL patches of this folder applied. The testbench, model and cases are those of the 2.1 copy.
# Usage: eco/lp/apply.sh [SRC [OUT]], defaults build/eco2/src and build/lp/src.
set -euo pipefail
cd "$(dirname "$0")/../.."
src="${1:-build/eco2/src}"
out="${2:-build/lp/src}"
here=eco/lp

for folder in rtl tb model tests; do
  [ -d "$src/$folder" ] || { echo "lp: $src/$folder is missing; build the release 2.1 copy first" >&2; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
cp -r "$src"/rtl "$src"/tb "$src"/model "$src"/tests "$out"/
rm -rf "$out"/model/__pycache__ "$out"/tests/__pycache__

# RTL ONLY
for patch in "$here"/*.patch; do
  if grep -q '^+++ b/' "$patch" && grep '^+++ b/' "$patch" | grep -vq '^+++ b/rtl/'; then
    echo "lp: $patch changes files outside rtl/" >&2
    exit 1
  fi
  patch -s -p1 -d "$out" --no-backup-if-mismatch < "$patch"
done
echo "lp sources in $out: $(ls "$here"/*.patch | wc -l) patches applied"
