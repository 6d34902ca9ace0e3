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

# FUNCTION OF THE PATCHED COPIES: lock, design and bench of release 1.3's copy and of the
# repaired copies of both levels in releases 1.4 and 1.5
for level in hron_mmu8_eco1 hron_mmu8_eco2 hron_mmu_eco1 hron_mmu8_eco3 hron_mmu_eco2; do
  step function-$level bash -c "make eco-source && signoff run signoff/$level.toml -j 8 --only lock,design,bench --out build/signoff/ci-function-$level"
done

# FOUR-STATE RESET CHECK, seen to fail on its bad case first
step xcheck-hron_mmu8 env DESIGN_JSON=designs/hron_mmu8.json bash tests/xcheck.sh --self-test
step xcheck-hron_mmu env DESIGN_JSON=design.json bash tests/xcheck.sh --self-test
step xcheck-hron_mmu8_eco1 env DESIGN_JSON=designs/hron_mmu8_eco1.json bash tests/xcheck.sh --self-test
step xcheck-hron_mmu8_eco2 env DESIGN_JSON=designs/hron_mmu8_eco2.json bash tests/xcheck.sh --self-test
step xcheck-hron_mmu_eco1 env DESIGN_JSON=designs/hron_mmu_eco1.json bash tests/xcheck.sh --self-test
step xcheck-hron_mmu8_eco3 env DESIGN_JSON=designs/hron_mmu8_eco3.json bash tests/xcheck.sh --self-test
step xcheck-hron_mmu_eco2 env DESIGN_JSON=designs/hron_mmu_eco2.json bash tests/xcheck.sh --self-test

# FLOWS AT FULL SIZE THROUGH DETAILED ROUTING, WITH THEIR CHECKS
# The layouts that the repair ECOs start from, side by side, each on its own pinned thread
# count: release 1.0 of hron_mmu and release 1.3 of hron_mmu8.
flows() {
  local started=$SECONDS
  mkdir -p build
  make ci-layout2 > build/ci_layout2.log 2>&1 &
  local eight=$!
  make ci-flow LEVEL=hron_mmu > build/ci_flow_hron_mmu.log 2>&1
  local four=$?
  wait $eight
  local status=$?
  echo "--- ci-flow hron_mmu"
  grep -h "^place \|^cts \|^global_route \|^route \|^eco \|^final \|PASS\|FAIL\|as it must" build/ci_flow_hron_mmu.log
  echo "--- ci-flow hron_mmu8_layout2"
  grep -h "^place \|^cts \|^global_route \|^route \|^eco \|^final \|^scan_order\|^hold_census\|PASS\|FAIL\|as it must" build/ci_layout2.log
  echo "flows: $((SECONDS - started)) s"
  [ $four -eq 0 ] && [ $status -eq 0 ]
}
step flows flows

# REPAIRED LEVELS THROUGH DETAILED ROUTING, SIDE BY SIDE, on the plans of the releases that CI
# has routed, with their checks and the pins compared with the releases': release 1.4, then
# release 1.5 on release 1.4. Arguments: the eight-thread and the four-thread level.
repaired() {
  local started=$SECONDS
  make ci-$1 > build/ci_$1.log 2>&1 &
  local eight=$!
  make ci-$2 > build/ci_$2.log 2>&1
  local four=$?
  wait $eight
  local status=$?
  for level in "$@"; do
    echo "--- ci-flow $level"
    grep -h "^floorplan: \|^place \|^cts \|^global_route \|^route \|^eco \|^final \|^scan_order\|^hold_census\|^pin_table\|PASS\|FAIL\|as it must" build/ci_$level.log
  done
  echo "repaired levels: $((SECONDS - started)) s"
  [ $four -eq 0 ] && [ $status -eq 0 ]
}
step repaired-1.4 repaired hron_mmu8_eco2 hron_mmu_eco1
step repaired-1.5 repaired hron_mmu8_eco3 hron_mmu_eco2

if [ $failed -gt 0 ]; then
  echo "failed steps: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
