#!/bin/sh
# Model-check the reload, R/C and snoop protocol with rumur.
#   run.sh                  both models, recommended rules; fails on any error or deadlock
#   run.sh --broken NAME    one model with one rule broken; prints the counterexample
set -eu

here=$(cd "$(dirname "$0")" && pwd)
work=${MURPHI_WORK:-${TMPDIR:-/tmp}/hron_murphi}
mkdir -p "$work"

command -v rumur >/dev/null || { echo "rumur not found: apt-get install -y rumur" >&2; exit 2; }

# model and VARIANT of each broken rule
broken_rule() {
  case "$1" in
    cancel)    echo "messages 1" ;;   # snoop cancels queued R/C stores
    recheck)   echo "messages 2" ;;
    early-credit) echo "messages 3" ;;
    stale)     echo "messages 4" ;;
    rc-order)  echo "messages 5" ;;
    l2-credit) echo "messages 6" ;;
    forward)   echo "pipeline 1" ;;
    probe-wait) echo "pipeline 2" ;;
    sweep)     echo "pipeline 3" ;;
    fill-stale) echo "pipeline 4" ;;
    bit-clear) echo "pipeline 5" ;;  # rule 8 as written
    *) echo "unknown rule '$1'" >&2; exit 2 ;;
  esac
}

check() {
  model=$1 variant=$2
  name=$model.v$variant
  deadlock=off
  [ "$model" = messages ] && deadlock=stuck

  sed "s/^  VARIANT: 0;/  VARIANT: $variant;/" "$here/$model.m" > "$work/$name.m"
  rumur --quiet --threads 2 --deadlock-detection "$deadlock" --colour off \
    --output "$work/$name.c" "$work/$name.m"
  cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

  start=$(date +%s)
  status=0
  timeout 300 "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  end=$(date +%s)

  summary=$(grep -E "states, .* rules fired" "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
    echo "PASS $model (variant $variant): $summary, $((end - start)) s wall"
    return 0
  fi
  echo "FAIL $model (variant $variant), exit $status, $((end - start)) s wall"
  sed -n '/error trace/,$p' "$work/$name.log"
  return 1
}

if [ "${1:-}" = --broken ]; then
  [ $# -eq 2 ] || { echo "usage: $0 [--broken NAME]" >&2; exit 2; }
  set -- $(broken_rule "$2")
  check "$1" "$2"
  exit $?
fi

failed=0
check messages 0 || failed=1
check pipeline 0 || failed=1
exit $failed
