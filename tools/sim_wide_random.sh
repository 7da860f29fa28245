#!/bin/bash
# Usage: tools/sim_wide_random.sh CACHE_DIR FILE_LIST TOP START [+PLUSARG ...]
# As tools/sim_wide_test.sh, with every register of sablefish and below starting at the random
# two-state value that START seeds (START 0: the four-state start, every register at X).
set -u
cache="$1"
files="$2"
top="$3"
start="$4"
shift 4
random_start=()
[ "$start" = 0 ] || random_start=(--two-state=random:"$start" --two-state-module sablefish)
exec poppy sim --timescale 1ns/1ps --threads 1 --build-threads 3 --cache "$cache" \
  -f "$files" --top "$top" --seed 1 "${random_start[@]}" "$@"
