#!/usr/bin/env bash
set -euo pipefail

action=$1
simulator=$2
folder=$3
top=$4
list=$5
shift 5
threads=3
mkdir -p "$folder"

case $simulator:$action in
  two-state:build)
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j $threads \
      --top-module "$top" -Mdir "$folder/obj" -o "$top" -f "$list" > "$folder/build.log" 2>&1 \
      || { tail -40 "$folder/build.log"; exit 1; }
    ;;
  two-state:run)
    exec "$folder/obj/$top" "$@"
    ;;
  four-state:build)
    ;;
  four-state:run)
    exec poppy sim --threads 1 --build-threads $threads --cache "$folder/cache" --timescale 1ps/1ps \
      --top "$top" -f "$list" "$@"
    ;;
  *)
    echo "usage: simulate.sh build|run two-state|four-state FOLDER TOP FILELIST [PLUSARGS]" >&2
    exit 2
    ;;
esac
