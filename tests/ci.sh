#!/usr/bin/env bash
# Continuous-integration steps: each runs, and the last line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

# MODEL
step model python3 model/test_lds_model.py

# SIGN-OFF: LOCK, DESIGN AND BENCH
step signoff-function signoff run signoff/capricorn_lds.toml --only lock,design,bench,mutants --out build/ci/signoff-function

# FLOW AT FULL SIZE
step flow make flow
step floorplan-check-selftest make check-floorplan-selftest

# OWN CHECKS ON THE LAST NETLIST
step scan-sim make scan-sim
step scan-sim-selftest make scan-sim-selftest
step reset-x make reset-x
step reset-x-selftest make reset-x-selftest
step eqcheck make eqcheck

# SIGN-OFF: EARLY CHECKS ON THE PLACED LAYOUT
step signoff-early signoff run signoff/capricorn_lds.toml --early build/flow/5_place.def --out build/ci/signoff-early

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
