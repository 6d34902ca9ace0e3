#!/usr/bin/env bash
# Continuous-integration steps; each must pass, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "=== $name: FAIL"
  fi
}

# FUNCTION: design, bench, coverage and mutants by the sign-off command, for each level
for level in hron_mmu8 hron_mmu; do
  step function-$level signoff run signoff/$level.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-$level
done

# FUNCTION OF ECO 1: the patches applied to a copy, then lock, design and bench of the copy
eco_function() {
  make eco-source && signoff run signoff/hron_mmu8_eco1.toml -j 8 --only lock,design,bench \
    --out build/signoff/ci-function-hron_mmu8_eco1
}
step function-hron_mmu8_eco1 eco_function

# FOUR-STATE RESET CHECK, seen to fail on its bad case first
step xcheck-hron_mmu8 env DESIGN_JSON=designs/hron_mmu8.json bash tests/xcheck.sh --self-test
step xcheck-hron_mmu env DESIGN_JSON=design.json bash tests/xcheck.sh --self-test
step xcheck-hron_mmu8_eco1 env DESIGN_JSON=designs/hron_mmu8_eco1.json bash tests/xcheck.sh --self-test

# FLOWS AT FULL SIZE THROUGH DETAILED ROUTING, WITH THEIR CHECKS
# Both levels side by side, each on its own pinned thread count.
flows() {
  local started=$SECONDS
  mkdir -p build
  make ci-flow LEVEL=hron_mmu8 > build/ci_flow_hron_mmu8.log 2>&1 &
  local eight=$!
  make ci-flow LEVEL=hron_mmu > build/ci_flow_hron_mmu.log 2>&1
  local four=$?
  wait $eight
  local status=$?
  for level in hron_mmu8 hron_mmu; do
    echo "--- ci-flow $level"
    grep -h "^place \|^cts \|^global_route \|^route \|^eco \|^final \|PASS\|FAIL\|as it must" build/ci_flow_$level.log
  done
  echo "flows: $((SECONDS - started)) s"
  [ $four -eq 0 ] && [ $status -eq 0 ]
}
step flows flows

# ECO 1 ON THE ROUTED EIGHT-THREAD DATABASE, BESIDE THE SECOND LAYOUT
# The second layout's pins are compared with the ECO's once both are built.
eco() {
  local started=$SECONDS
  make ci-layout2 > build/ci_layout2.log 2>&1 &
  local second=$!
  make ci-eco1 > build/ci_eco1.log 2>&1
  local status=$?
  grep -h "^eco_cones\|^functional_eco: .*\(added\|rerouted\|repair\|chains\)\|^eco1 \|^checks: PASS\|PASS\|FAIL\|as it must" build/ci_eco1.log
  echo "eco: $((SECONDS - started)) s"
  wait $second
  local layout2=$?
  echo "--- ci-flow hron_mmu8_layout2"
  grep -h "^place \|^cts \|^global_route \|^route \|^eco \|^final \|^scan_order\|^hold_census\|PASS\|FAIL\|as it must" build/ci_layout2.log
  if [ $status -eq 0 ] && [ $layout2 -eq 0 ]; then
    make layout2-pins >> build/ci_layout2.log 2>&1 || layout2=1
    grep -h "^pin_table" build/ci_layout2.log
  fi
  echo "eco and second layout: $((SECONDS - started)) s"
  [ $status -eq 0 ] && [ $layout2 -eq 0 ]
}
step eco-and-layout2 eco

if [ $failed -gt 0 ]; then
  echo "failed steps: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
