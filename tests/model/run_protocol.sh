#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_protocol.sh        Check the protocol model and its broken variants
# ------------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
model=$root/model/murphi/protocol.m
build=$root/build/model/murphi
mkdir -p "$build"

passed=0
failed=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    echo "run_protocol: 0 passed, 1 failed"
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# One variant: generate, compile, run, judge
# ------------------------------------------------------------------------------

check() {
  local name=$1
  local variant=$2
  local expect=$3
  local pattern=$4
  local base=$build/$name

  sed "s/^  VARIANT    : 0;/  VARIANT    : $variant;/" "$model" > "$base.m"
  if ! grep -q "^  VARIANT    : $variant;" "$base.m"; then
    echo "FAIL $name: VARIANT line not found"
    failed=$((failed + 1))
    return
  fi

  if ! rumur --threads 2 --output "$base.c" "$base.m" > "$base.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.cc.log" 2>&1; then
    echo "FAIL $name: model did not build (see $base.rumur.log, $base.cc.log)"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS
  timeout 300 "$base" > "$base.log" 2>&1
  local status=$?
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$base.log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "FAIL $name: time-out after 300 s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q "No error found" "$base.log"; then
    echo "PASS $name: no error, $states ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ $status -eq 1 ] && grep -Eq "$pattern" "$base.log"; then
    echo "PASS $name: counterexample found as expected: $(grep -Eo "$pattern" "$base.log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expect (see $base.log)"
    failed=$((failed + 1))
  fi
}

check correct          0 pass ""
check hits_in_process  1 fail "hit counted in the wrong flash"
check packets_in_setup 2 fail "deadlock"
# Two threads find either symptom first
check late_idle        3 fail "deadlock|width row write lost outside IDLE"
check frozen_loads     4 fail "(offset|width row) of a frozen group changed"
check silent_reset     5 fail "deadlock|controller expects none|liveness property"

echo "run_protocol: $passed passed, $failed failed"
[ $failed -eq 0 ]
