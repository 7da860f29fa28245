#!/bin/bash
# Usage: scripts/compare_sources.sh [--added PATH]... REFERENCE COPY FOLDER...
# Fails when a folder of COPY differs from the same folder of REFERENCE in any byte or file. Each
# --added PATH (relative to COPY) must be a file of COPY that REFERENCE lacks, and is not compared.
set -uo pipefail
added=()
while [ $# -gt 0 ] && [ "$1" = "--added" ]; do
  [ $# -ge 2 ] || { echo "compare: --added needs a path" >&2; exit 2; }
  added+=("$2")
  shift 2
done
reference="$1"
copy="$2"
shift 2
[ $# -gt 0 ] || { echo "compare: no folders given" >&2; exit 2; }
status=0

# ADDED FILES
for path in "${added[@]}"; do
  [ -f "$copy/$path" ] || { echo "compare: the added file $copy/$path is missing" >&2; status=1; }
  [ ! -e "$reference/$path" ] || { echo "compare: the added file $path is in $reference too" >&2; status=1; }
done

for folder in "$@"; do
  for side in "$reference" "$copy"; do
    [ -d "$side/$folder" ] || { echo "compare: $side/$folder is missing" >&2; exit 2; }
  done
  if [ ${#added[@]} -eq 0 ]; then
    if diff -r -q -x __pycache__ "$reference/$folder" "$copy/$folder"; then
      echo "same: $folder ($(find "$copy/$folder" -type f -not -path '*__pycache__*' | wc -l) files)"
    else
      echo "differs: $folder" >&2
      status=1
    fi
    continue
  fi

  # An added file shows as one 'Only in' line of diff, which alone is let through.
  expected=()
  for path in "${added[@]}"; do
    case "$path" in
      "$folder"/*) expected+=("Only in $copy/$(dirname "$path"): $(basename "$path")") ;;
    esac
  done
  differences=$(diff -r -q -x __pycache__ "$reference/$folder" "$copy/$folder")
  diff_status=$?
  if [ $diff_status -gt 1 ]; then
    echo "$differences"
    echo "differs: $folder (diff exit $diff_status)" >&2
    status=1
    continue
  fi
  remaining=$(printf '%s\n' "$differences" | grep -v -x -F -f <(printf '%s\n' "${expected[@]}" "") )
  if [ -z "$remaining" ]; then
    echo "same: $folder ($(find "$copy/$folder" -type f -not -path '*__pycache__*' | wc -l) files, ${#expected[@]} added)"
  else
    echo "$remaining"
    echo "differs: $folder" >&2
    status=1
  fi
done
exit $status
