#!/usr/bin/env bash
# Continuous-integration steps; each must pass, and the last line counts them.
#
# Each step writes its output to build/ci/NAME.log and prints one line with its verdict and
# time; the log of every failed step is printed at the end. Once the patched sources are made,
# three lanes run side by side: the function of every level, the layouts of the eight-thread
# levels and those of the four-thread levels. In a layout lane the checks of one layout run
# while the next is laid out; each layout keeps its own pinned thread count, so its result does
# not depend on what runs beside it. A step that has no verdict at the end failed.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS/verdicts"
started=$SECONDS
steps=()

step() {
  local name=$1
  shift
  local begun=$SECONDS verdict=pass
  "$@" > "$LOGS/$name.log" 2>&1 || verdict=FAIL
  echo "$verdict" > "$LOGS/verdicts/$name"
  printf '=== %-32s %-4s %5d s, ended at %5d s\n' "$name" "$verdict" $((SECONDS - begun)) $((SECONDS - started))
}

# SOURCES: the patched copies of releases 1.2 to 1.6, made once before the lanes read them
steps+=(sources)
step sources make eco-source

# FOUR-STATE RESET CHECK of every level's sources, seen to fail on its bad case first
xcheck_levels="hron_mmu8 hron_mmu hron_mmu8_eco1 hron_mmu8_eco2 hron_mmu_eco1 hron_mmu8_eco3 hron_mmu_eco2 hron_mmu8_eco4
  hron_mmu_eco3"
for level in $xcheck_levels; do
  design=designs/$level.json
  [ $level = hron_mmu ] && design=design.json
  steps+=(xcheck-$level)
  step xcheck-$level env DESIGN_JSON=$design bash tests/xcheck.sh --self-test
done

# FUNCTION: design, bench, coverage and mutants by the sign-off command for both levels, and
# lock, design and bench of release 1.3's copy and of the repaired copies of releases 1.4 to 1.6
function_levels="hron_mmu8_eco1 hron_mmu8_eco2 hron_mmu_eco1 hron_mmu8_eco3 hron_mmu_eco2 hron_mmu8_eco4 hron_mmu_eco3"
function_lane() {
  for level in hron_mmu8 hron_mmu; do
    step function-$level signoff run signoff/$level.toml -j 8 --only lock,design,bench,coverage,mutants \
      --out build/signoff/ci-function-$level
  done
  for level in $function_levels; do
    step function-$level signoff run signoff/$level.toml -j 8 --only lock,design,bench \
      --out build/signoff/ci-function-$level
  done
}
for level in hron_mmu8 hron_mmu $function_levels; do steps+=(function-$level); done

# LAYOUTS AT FULL SIZE THROUGH DETAILED ROUTING, WITH THEIR CHECKS
# Eight-thread levels: release 1.3's second layout, then the repaired levels of releases 1.4 to
# 1.6, each compared pin for pin with the one before. Four-thread levels: release 1.0, whose pins
# the repaired levels of releases 1.4 to 1.6 take, then those three. Arguments: pairs of a level
# and the make target of its checks.
layout_lane() {
  local checks=()
  while [ $# -gt 0 ]; do
    local level=$1 target=$2
    shift 2
    step layout-$level make final LEVEL=$level
    step checks-$level make $target &
    checks+=($!)
  done
  wait "${checks[@]}"
}
eight="hron_mmu8_layout2 ci-layout2-checks hron_mmu8_eco2 ci-hron_mmu8_eco2-checks hron_mmu8_eco3 ci-hron_mmu8_eco3-checks
  hron_mmu8_eco4 ci-hron_mmu8_eco4-checks"
four="hron_mmu ci-checks hron_mmu_eco1 ci-hron_mmu_eco1-checks hron_mmu_eco2 ci-hron_mmu_eco2-checks hron_mmu_eco3
  ci-hron_mmu_eco3-checks"
layout_levels="hron_mmu8_layout2 hron_mmu8_eco2 hron_mmu8_eco3 hron_mmu8_eco4 hron_mmu hron_mmu_eco1 hron_mmu_eco2 hron_mmu_eco3"
for level in $layout_levels; do
  steps+=(layout-$level checks-$level)
done

function_lane &
lanes=($!)
layout_lane $eight &
lanes+=($!)
layout_lane $four
wait "${lanes[@]}"

# FIGURES: the last timed stage of every layout and its hold-buffer census
for level in $layout_levels; do
  line=$(grep -h "^eco wns" "$LOGS/layout-$level.log" | tail -1 | cut -d' ' -f1-15)
  echo "$level: ${line:-no figures}"
done

passed=0
failed=()
for name in "${steps[@]}"; do
  if [ "$(cat "$LOGS/verdicts/$name" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed+=("$name")
  fi
done
for name in "${failed[@]}"; do
  echo "--- $name: the end of build/ci/$name.log"
  tail -25 "$LOGS/$name.log" 2>/dev/null || echo "(no log: the step did not run)"
done
echo "ci: $((SECONDS - started)) s"
[ ${#failed[@]} -gt 0 ] && echo "failed steps: ${failed[*]}"
echo "$passed passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
