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

# FUNCTION: design, bench, coverage and mutants by the sign-off command
step function signoff run signoff/hron_mmu.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# FOUR-STATE RESET CHECK, seen to fail on its bad case first
step xcheck bash tests/xcheck.sh --self-test

# FLOW AT FULL SIZE THROUGH DETAILED ROUTING, WITH ITS CHECKS
step flow make ci-flow

if [ $failed -gt 0 ]; then
  echo "failed steps: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
