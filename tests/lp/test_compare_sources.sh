#!/bin/bash
# Usage: tests/lp/test_compare_sources.sh REFERENCE COPY WORK
# The source comparison must pass on the copy and fail on a copy with one changed line in each folder.
set -uo pipefail
reference="$1"
copy="$2"
work="$3"
here="$(cd "$(dirname "$0")/../.." && pwd)"
compare="$here/scripts/compare_sources.sh"
failed=0

"$compare" "$reference" "$copy" tb model tests > /dev/null || { echo "FAIL: the copy itself differs"; failed=1; }

for file in tb/sablefish_tb.sv model/sablefish_model.py tests/cases/workload.cfg.hex; do
  rm -rf "$work" && mkdir -p "$work"
  cp -r "$copy"/tb "$copy"/model "$copy"/tests "$work"/
  [ -f "$work/$file" ] || { echo "FAIL: $file is missing in the copy"; failed=1; continue; }
  sed -i '3s/.*/&0/' "$work/$file"
  if "$compare" "$reference" "$work" tb model tests > /dev/null 2>&1; then
    echo "FAIL: a changed line in $file passed"
    failed=1
  else
    echo "ok: a changed line in $file fails the comparison"
  fi
done
exit $failed
