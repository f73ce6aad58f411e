#!/usr/bin/env bash
# Continuous-integration steps: each runs, and the last line counts them. The sign-off function checks and
# the early checks on the placed layout run beside the flow, each with its own log.
set -u
cd "$(dirname "$0")/.."

CI_DIR=build/ci
mkdir -p "$CI_DIR"
passed=0
failed=0
failures=()
declare -A background=()

count() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  "$@"
  count "$name" $?
}

start_step() {
  local name=$1
  shift
  echo "=== $name (in the background, log $CI_DIR/$name.log): $*"
  "$@" > "$CI_DIR/$name.log" 2>&1 &
  background[$name]=$!
}

finish_step() {
  local name=$1 status
  wait "${background[$name]}"
  status=$?
  echo "=== $name: last lines of $CI_DIR/$name.log"
  tail -40 "$CI_DIR/$name.log"
  count "$name" $status
}

# MODEL
step model python3 model/test_lds_model.py

# SIGN-OFF: LOCK, DESIGN, BENCH AND MUTANTS
start_step signoff-function signoff run signoff/capricorn_lds.toml --only lock,design,bench,mutants -j 4 \
  --out "$CI_DIR/signoff-function"

# 240 HZ GRADE: SIGN-OFF FUNCTION CHECKS AND BOTH LEVELS TO DETAILED ROUTING
# The top reads the pass's committed views, so both levels route side by side with the released part.
GRADE_VIEWS=(PASS_LEF=views/lds_pass.lef PASS_LIB_SS=views/lds_pass_func_ss.lib PASS_LIB_TT=views/lds_pass_func_tt.lib
             PASS_LIB_FF=views/lds_pass_func_ff.lib)
start_step signoff-function-240 signoff run signoff/capricorn_lds_240.toml --only lock,design,bench,mutants -j 2 \
  --out "$CI_DIR/signoff-function-240"
start_step signoff-function-pass signoff run signoff/lds_pass.toml --only lock,design,bench,mutants -j 2 \
  --out "$CI_DIR/signoff-function-pass"
start_step flow-pass make LEVEL=lds_pass THREADS=4 route
start_step flow-240 make LEVEL=capricorn_lds_240 THREADS=4 route "${GRADE_VIEWS[@]}"

# FLOW AT FULL SIZE TO PLACEMENT
step flow make flow
step floorplan-check-selftest make check-floorplan-selftest

# SIGN-OFF: EARLY CHECKS ON THE PLACED LAYOUT
start_step signoff-early signoff run signoff/capricorn_lds.toml --early build/flow/5_place.def -j 4 \
  --out "$CI_DIR/signoff-early"

# CLOCK TREE AND DETAILED ROUTING, AND THE ROUTED-LAYOUT CHECK
step route make route
step route-check make check-route ROUTE_CHECK_STAGE=7_route
step route-check-selftest make check-route-selftest ROUTE_CHECK_STAGE=7_route

# OWN CHECKS ON THE ROUTED NETLIST
step scan-sim make scan-sim LAST_STAGE=7_route
step scan-sim-selftest make scan-sim-selftest LAST_STAGE=7_route
step reset-x make reset-x LAST_STAGE=7_route
step reset-x-selftest make reset-x-selftest LAST_STAGE=7_route
step equiv make equiv LAST_STAGE=7_route

finish_step signoff-function
finish_step signoff-early

# 240 HZ GRADE: ROUTED-LAYOUT CHECKS, EARLY CHECKS AND EQUIVALENCE OF EACH LEVEL
finish_step flow-pass
finish_step flow-240
step route-check-pass make LEVEL=lds_pass THREADS=4 check-route ROUTE_CHECK_STAGE=7_route
step route-check-240 make LEVEL=capricorn_lds_240 THREADS=4 check-route ROUTE_CHECK_STAGE=7_route "${GRADE_VIEWS[@]}"
step swap-selftest-240 make LEVEL=capricorn_lds_240 THREADS=4 swap-selftest "${GRADE_VIEWS[@]}"
step signoff-early-pass signoff run signoff/lds_pass.toml --early build/lds_pass/flow/5_place.def -j 4 \
  --out "$CI_DIR/signoff-early-pass"
step signoff-early-240 signoff run signoff/capricorn_lds_240.toml --early build/capricorn_lds_240/flow/5_place.def -j 4 \
  --out "$CI_DIR/signoff-early-240"
step equiv-grade make grade-equiv GRADE_STAGE=7_route
finish_step signoff-function-240
finish_step signoff-function-pass

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
