#!/usr/bin/env bash
set -euo pipefail

folder=$1
top=$2
list=$3
shift 3
threads=${SIM_THREADS:-2}
mkdir -p "$folder"

# Four states from X, with the cells' specify blocks off: a zero-delay shift test.
exec poppy sim --threads 1 --build-threads "$threads" --cache "$folder/cache" --timescale 1ps/1ps \
  -nospecify --top "$top" -f "$list" "$@"
