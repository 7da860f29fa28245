#!/bin/bash
# Usage: scripts/compare_sources.sh REFERENCE COPY FOLDER...
# Fails when a folder of COPY differs from the same folder of REFERENCE in any byte or file.
set -uo pipefail
reference="$1"
copy="$2"
shift 2
[ $# -gt 0 ] || { echo "compare: no folders given" >&2; exit 2; }
status=0
for folder in "$@"; do
  for side in "$reference" "$copy"; do
    [ -d "$side/$folder" ] || { echo "compare: $side/$folder is missing" >&2; exit 2; }
  done
  if diff -r -q -x __pycache__ "$reference/$folder" "$copy/$folder"; then
    echo "same: $folder ($(find "$copy/$folder" -type f -not -path '*__pycache__*' | wc -l) files)"
  else
    echo "differs: $folder" >&2
    status=1
  fi
done
exit $status
