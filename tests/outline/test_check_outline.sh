#!/bin/bash
# Usage: tests/outline/test_check_outline.sh START DEF WORK LEF...
# The outline check must pass on the layout, and fail on a copy with a wider die and on one with the
# outer east macro moved off the core's edge.
set -uo pipefail
start="$1"
layout="$2"
work="$3"
shift 3
check="$(dirname "$0")/../../scripts/check_outline.py"
failed=0
rm -rf "$work" && mkdir -p "$work"

python3 "$check" --start "$start" --def "$layout" --lef "$@" > "$work/good.txt" || { echo "FAIL: the layout itself fails"; failed=1; }

# WIDER DIE AND MACRO OFF THE EDGE
python3 - "$layout" "$work" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
wider, count = re.subn(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) ',
                       lambda match: f'DIEAREA ( {match.group(1)} {match.group(2)} ) ( {int(match.group(3)) + 540} ',
                       text, count=1, flags=re.M)
if count != 1:
    sys.exit('no DIEAREA to widen')
open(f'{sys.argv[2]}/wider_die.def', 'w').write(wider)
moved, count = re.subn(r'(- \S*u_extra_sram\S* fakeram\S* \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+)( -?\d+ \))',
                       lambda match: f'{match.group(1)}{int(match.group(2)) - 2160}{match.group(3)}', text, count=1)
if count != 1:
    sys.exit('no u_extra_sram macro to move')
open(f'{sys.argv[2]}/macro_moved.def', 'w').write(moved)
PYTHON
[ $? -eq 0 ] || failed=1

for case in wider_die:die macro_moved:core; do
  name=${case%%:*}
  item=${case#*:}
  if python3 "$check" --start "$start" --def "$work/$name.def" --lef "$@" > "$work/$name.txt"; then
    echo "FAIL: $name passed"
    failed=1
  elif grep -q "^FAIL $item:" "$work/$name.txt"; then
    echo "ok: $name fails: $(grep "^FAIL $item:" "$work/$name.txt")"
  else
    echo "FAIL: $name failed without a $item finding"
    failed=1
  fi
done
exit $failed
