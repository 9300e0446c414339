#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh                 Lint and unit testbenches of sweep, CDU, control
# ------------------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_slice_b}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
waivers=$here/lint_waivers.vlt
threads=3

passed=0
failed=0

cd "$root" || exit 1
mkdir -p "$build"

if [ ! -f "$cells" ]; then
  echo "FAIL cell models not found: $cells"
  exit 1
fi

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

lint() {
  local top=$1
  shift
  if verilator --lint-only -Wall --timescale 1ns/1ps "$waivers" "$@" "$cells" \
       --top-module "$top" > "$build/lint_$top.log" 2>&1; then
    echo "PASS lint $top"
    passed=$((passed + 1))
  else
    echo "FAIL lint $top (see $build/lint_$top.log)"
    failed=$((failed + 1))
  fi
}

lint slice_sweep rtl/tcal_clock_gate.sv rtl/slice_sweep.sv
lint slice_cdu rtl/tcal_clock_gate.sv rtl/tcal_sram_64x256.sv tb/models/fakeram7_64x256.v \
  rtl/slice_reciprocal.sv rtl/slice_cdu.sv
lint slice_ctrl rtl/tcal_pkg.sv rtl/tcal_clock_gate.sv rtl/slice_stream_out.sv rtl/slice_ctrl.sv

# ------------------------------------------------------------------------------
# Testbenches
# ------------------------------------------------------------------------------

bench() {
  local top=$1
  local dir=$build/$top
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps "$waivers" \
         -f "$here/$top.f" "$cells" --top-module "$top" --Mdir "$dir" -o sim \
         > "$dir/build.log" 2>&1; then
    echo "FAIL $top: build (see $dir/build.log)"
    failed=$((failed + 1))
    return
  fi
  if timeout 120 "$dir/sim" > "$dir/run.log" 2>&1 && grep -q "^PASS $top" "$dir/run.log"; then
    grep -E "^[a-z]+: " "$dir/run.log"
    echo "PASS $top"
    passed=$((passed + 1))
  else
    grep -E "FAIL|Fatal|Error|watchdog" "$dir/run.log" | head -20
    echo "FAIL $top (see $dir/run.log)"
    failed=$((failed + 1))
  fi
}

bench tb_slice_sweep
bench tb_slice_cdu
bench tb_slice_post

# ------------------------------------------------------------------------------
# Four-state run
# ------------------------------------------------------------------------------

# The simulator's command line lives in the tools' make include. X on a
# control output shows here, where Verilator's two states hide it.
four_state() {
  local top=$1
  local log=$build/four_state/$top.log
  rm -f "$log"
  make --no-print-directory -s -f - run > /dev/null 2>&1 <<MAKE
TOOL_THREADS := $threads
include tools/tools.mk
run:
	\$(call simulate,$top,-f $here/$top.f $cells,,1,$log)
MAKE
  local status=$?
  if [ "$status" -eq 0 ] && grep -q "^PASS $top" "$log"; then
    echo "PASS $top (four states)"
    passed=$((passed + 1))
  else
    echo "FAIL $top (four states, see $log)"
    failed=$((failed + 1))
  fi
}

four_state tb_slice_post

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
