#!/bin/bash
# Usage: tests/wide/test_compare_sources.sh REFERENCE COPY WORK
# The 3.0 source comparison must pass on the copy and fail on a changed line in each folder, on an
# extra file, on a missing file, on a missing wide model, on a testbench without its patch and on a
# patch that the testbench does not match.
set -uo pipefail
if [ $# -ne 3 ]; then
  echo "usage: $0 REFERENCE COPY WORK" >&2
  exit 2
fi
reference="$1"
copy="$2"
work="$(realpath -m "$3")"
here="$(cd "$(dirname "$0")/../.." && pwd)"
compare="$here/scripts/compare_sources.sh"
added=(--added tb/fakeram7_256x256.sv --added tests/scan/fakeram7_256x256.sv
       --patched tb/sablefish_tb.sv "$here/eco/wide/bench.patch")
failed=0
rm -rf "$work" && mkdir -p "$work"

if "$compare" "${added[@]}" "$reference" "$copy" tb model tests > "$work/copy.log" 2>&1; then
  echo "ok: the 3.0 copy passes: $(grep -c '^same:' "$work/copy.log") folders the same, the two wide models present, $(grep '^patched:' "$work/copy.log")"
else
  echo "FAIL: the 3.0 copy itself differs, see $work/copy.log"
  failed=1
fi

# fresh_copy: the copy's three folders under WORK/copy
fresh_copy() {
  rm -rf "$work/copy" && mkdir -p "$work/copy"
  cp -r "$copy"/tb "$copy"/model "$copy"/tests "$work/copy"/
}

# expect_failure LABEL: the comparison of WORK/copy must fail
expect_failure() {
  if "$compare" "${added[@]}" "$reference" "$work/copy" tb model tests > "$work/compare.log" 2>&1; then
    echo "FAIL: $1 passed"
    failed=1
  else
    echo "ok: $1 fails the comparison: $(grep -v '^same:\|^patched:' "$work/compare.log" | head -1 | sed "s|$work/copy|COPY|g; s|$reference|REFERENCE|g")"
  fi
}

# CHANGED LINES
for file in tb/sablefish_tb.sv model/sablefish_model.py tests/cases/workload.cfg.hex tests/scan/fakeram_256x128.sv; do
  fresh_copy
  [ -f "$work/copy/$file" ] || { echo "FAIL: $file is missing in the copy"; failed=1; continue; }
  sed -i '3s/.*/&0/' "$work/copy/$file"
  expect_failure "a changed line in $file"
done

# EXTRA, MISSING AND ADDED FILES
fresh_copy
echo 00 > "$work/copy/tests/cases/spare.cfg.hex"
expect_failure "an extra file tests/cases/spare.cfg.hex"

fresh_copy
rm "$work/copy/tests/cases/stalls.expect.hex"
expect_failure "a missing file tests/cases/stalls.expect.hex"

fresh_copy
rm "$work/copy/tests/scan/fakeram7_256x256.sv"
expect_failure "a missing wide model tests/scan/fakeram7_256x256.sv"

# PATCHED TESTBENCH
fresh_copy
cp "$reference/tb/sablefish_tb.sv" "$work/copy/tb/sablefish_tb.sv"
expect_failure "the release 2.2 testbench without the bench patch"

fresh_copy
sed -i '$s/$/\n/' "$work/copy/tb/sablefish_tb.sv"
expect_failure "a patched testbench with one line more than the patch gives"

exit $failed
