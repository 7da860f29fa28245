#!/bin/bash
# Usage: scripts/compare_sources.sh [--added PATH]... [--patched PATH PATCH]... REFERENCE COPY FOLDER...
# Fails when a folder of COPY differs from the same folder of REFERENCE in any byte or file. Each
# --added PATH (relative to COPY) must be a file of COPY that REFERENCE lacks, and is not compared.
# Each --patched PATH must be REFERENCE's file with PATCH applied, byte for byte, and the testbench
# runs that PATCH adds are named.
set -uo pipefail
added=()
patched=()
patches=()
while [ $# -gt 0 ]; do
  case "$1" in
    --added)
      [ $# -ge 2 ] || { echo "compare: --added needs a path" >&2; exit 2; }
      added+=("$2")
      shift 2 ;;
    --patched)
      [ $# -ge 3 ] || { echo "compare: --patched needs a path and a patch" >&2; exit 2; }
      patched+=("$2")
      patches+=("$(realpath -m "$3")")
      shift 3 ;;
    *) break ;;
  esac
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

# PATCHED FILES
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
for index in "${!patched[@]}"; do
  path="${patched[$index]}"
  patch_file="${patches[$index]}"
  [ -f "$patch_file" ] || { echo "compare: the patch $patch_file is missing" >&2; status=1; continue; }
  [ -f "$reference/$path" ] && [ -f "$copy/$path" ] || { echo "compare: $path is missing on a side" >&2; status=1; continue; }
  mkdir -p "$scratch/$index/$(dirname "$path")"
  cp "$reference/$path" "$scratch/$index/$path"
  if ! patch -s -p1 -d "$scratch/$index" --no-backup-if-mismatch < "$patch_file" > "$scratch/$index.log" 2>&1; then
    echo "compare: $(basename "$patch_file") does not apply to $reference/$path" >&2
    status=1
  elif ! cmp -s "$scratch/$index/$path" "$copy/$path"; then
    echo "compare: $copy/$path is not $path of $reference with $(basename "$patch_file") applied" >&2
    status=1
  else
    runs=$( (grep -oE '^\+.*test_name == "[a-z_0-9]+"' "$patch_file" | sed -E 's/.*"(.*)"/+test=\1/'
             grep -oE '^\+.*\$test\$plusargs\("[a-z_0-9]+"\)' "$patch_file" | sed -E 's/.*"(.*)".*/+\1/') |
           sort -u | paste -sd' ' -)
    echo "patched: $path, the reference with $(basename "$patch_file"), which adds the plusargs ${runs:-(none named)}"
  fi
done

for folder in "$@"; do
  for side in "$reference" "$copy"; do
    [ -d "$side/$folder" ] || { echo "compare: $side/$folder is missing" >&2; exit 2; }
  done
  if [ ${#added[@]} -eq 0 ] && [ ${#patched[@]} -eq 0 ]; then
    if diff -r -q -x __pycache__ "$reference/$folder" "$copy/$folder"; then
      echo "same: $folder ($(find "$copy/$folder" -type f -not -path '*__pycache__*' | wc -l) files)"
    else
      echo "differs: $folder" >&2
      status=1
    fi
    continue
  fi

  # An added file shows as one 'Only in' line of diff and a patched one as one 'Files ... differ' line,
  # which alone are let through; the patched file was compared above.
  expected=()
  for path in "${added[@]}"; do
    case "$path" in
      "$folder"/*) expected+=("Only in $copy/$(dirname "$path"): $(basename "$path")") ;;
    esac
  done
  for path in "${patched[@]}"; do
    case "$path" in
      "$folder"/*) expected+=("Files $reference/$path and $copy/$path differ") ;;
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
    echo "same: $folder ($(find "$copy/$folder" -type f -not -path '*__pycache__*' | wc -l) files, ${#expected[@]} added or patched)"
  else
    echo "$remaining"
    echo "differs: $folder" >&2
    status=1
  fi
done
exit $status
