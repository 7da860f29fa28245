#!/bin/bash
# Usage: tools/sim_wide_test.sh CACHE_DIR FILE_LIST TOP [+PLUSARG ...]
set -u
cache="$1"
files="$2"
top="$3"
shift 3
exec poppy sim --timescale 1ns/1ps --threads 1 --build-threads 3 --cache "$cache" \
  -f "$files" --top "$top" --seed 1 "$@"
