#!/bin/bash
# Usage: tools/sim_gate_test.sh CACHE_DIR FILE_LIST [+PLUSARG ...]
set -u
cache="$1"
files="$2"
shift 2
exec poppy sim --timescale 1ns/1ps --threads 1 --build-threads 3 --cache "$cache" \
  -f "$files" --top macro_gate_tb --seed 1 "$@"
