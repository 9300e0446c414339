#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh                 Lint and unit testbenches of the top's units
# ------------------------------------------------------------------------------

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_top}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# top_slices runs the whole-top bench on the slices' RTL instead of the stand-in
benches=${*:-divide through gather ev_in converge top}
jobs=3
passed=0
failed=0

mkdir -p "$build"

if ! command -v verilator >/dev/null; then
  echo "run.sh: verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ ! -f "$kit" ]; then
  echo "run.sh: kit cell models not found at $kit"
  echo "0 passed, 1 failed"
  exit 1
fi

# ------------------------------------------------------------------------------
# Lint, every unit and the top with the slice stand-in
# ------------------------------------------------------------------------------

lint_log=$build/lint.log
: > "$lint_log"
lint_ok=1
for unit in top_reset top_through top_ev_in top_hit_dist top_cfg top_word_fifo top_gather \
            top_divide top_converge top_out_pair top_wb top_res tcal_top; do
  if ! timeout 300 verilator --lint-only -Wall --unroll-count 4 --timescale 1ns/1ps \
         "$here/lint.vlt" "$here/lint_stand_in.vlt" -F "$here/top.f" "$kit" --top-module "$unit" \
         >> "$lint_log" 2>&1; then
    echo "lint  $unit: FAIL"
    lint_ok=0
  fi
done
if [ "$lint_ok" = 1 ]; then
  echo "lint: PASS"
  passed=$((passed + 1))
else
  echo "lint: FAIL, see $lint_log"
  failed=$((failed + 1))
fi

# ------------------------------------------------------------------------------
# Testbenches
# ------------------------------------------------------------------------------

for bench in $benches; do
  list=$here/$bench.f
  top=$(sed -n 's/^\(tb_[a-z_]*\)\.sv$/\1/p' "$list")
  dir=$build/$bench
  log=$dir/run.log
  mkdir -p "$dir"
  if ! timeout 900 verilator --binary --timing -j "$jobs" --unroll-count 4 --timescale 1ns/1ps \
         -Wno-fatal "$here/lint.vlt" -F "$list" "$kit" --top-module "$top" --Mdir "$dir/obj" -o sim \
         > "$dir/build.log" 2>&1; then
    echo "$bench: FAIL, build, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi
  timeout 300 "$dir/obj/sim" +verilator+seed+${SEED:-1} > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^$top: PASS" "$log"; then
    grep "^$top:" "$log" | grep -v PASS
    echo "$bench: PASS"
    passed=$((passed + 1))
  else
    tail -5 "$log"
    echo "$bench: FAIL, exit $status, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
