#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh                 Lint and testbenches of the slice counting path
# ------------------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_slice_a}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# The project's RTL waivers apply too: the slice's scan ports are read only
# once the layout has stitched its chains.
waivers=$here/lint_waivers.vlt
rtl_waivers=$root/lint/rtl_waivers.vlt
threads=3
limit=120

passed=0
failed=0

cd "$root" || exit 1
mkdir -p "$build"

for tool in verilator make timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done
if ! missing=$(make --no-print-directory -s -f tools/tools.mk tools-check TOOL_ROLES=simulation 2>&1); then
  echo "FAIL ${missing%%$'\n'*}"
  exit 1
fi
if [ ! -f "$cells" ]; then
  echo "FAIL cell models not found: $cells"
  exit 1
fi

report() {
  local outcome=$1
  shift
  echo "$outcome $*"
  if [ "$outcome" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

lint() {
  local top=$1
  local pixels=$2
  shift 2
  local log=$build/lint_${top}_$pixels.log
  if verilator --lint-only -Wall --timescale 1ns/1ps "$waivers" "$rtl_waivers" -GPIXELS="$pixels" \
       rtl/tcal_pkg.sv rtl/tcal_clock_gate.sv "$@" "$cells" --top-module "$top" > "$log" 2>&1; then
    report PASS "lint $top (PIXELS $pixels)"
  else
    report FAIL "lint $top (PIXELS $pixels), see $log"
  fi
}

lint_plain() {
  local top=$1
  shift
  local log=$build/lint_$top.log
  if verilator --lint-only -Wall --timescale 1ns/1ps "$waivers" "$rtl_waivers" \
       rtl/tcal_pkg.sv rtl/tcal_clock_gate.sv "$@" "$cells" --top-module "$top" > "$log" 2>&1; then
    report PASS "lint $top"
  else
    report FAIL "lint $top, see $log"
  fi
}

lint_plain slice_hit_in rtl/slice_hit_in.sv
lint slice_window 64 rtl/slice_window.sv
lint slice_window 48 rtl/slice_window.sv
lint_plain slice_steer rtl/slice_steer.sv
lint_plain slice_bank rtl/tcal_sram_256x64.sv tb/models/fakeram_256x64.v rtl/slice_bank.sv
lint_plain tcal_slice rtl/tcal_sram_256x64.sv rtl/tcal_sram_64x256.sv tb/models/fakeram_256x64.v \
  tb/models/fakeram7_64x256.v $(ls rtl/slice_*.sv) rtl/tcal_slice.sv

# ------------------------------------------------------------------------------
# Testbenches in Verilator
# ------------------------------------------------------------------------------

# bench TOP NAME [VERILATOR OPTIONS]
bench() {
  local top=$1
  local name=$2
  shift 2
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -j $threads --timescale 1ns/1ps "$waivers" "$@" \
         -f "$here/$top.f" "$cells" --top-module "$top" --Mdir "$dir" -o sim \
         > "$dir/build.log" 2>&1; then
    report FAIL "$name: build, see $dir/build.log"
    return
  fi
  timeout $limit "$dir/sim" > "$dir/run.log" 2>&1
  local status=$?
  grep -E "^(coverage|rate|checks|throughput): " "$dir/run.log"
  if [ $status -eq 0 ] && grep -q "^PASS $top" "$dir/run.log"; then
    report PASS "$name (Verilator)"
  else
    grep -E "FAIL|Error|error" "$dir/run.log" | head -20
    report FAIL "$name (Verilator, status $status), see $dir/run.log"
  fi
}

bench tb_slice_bank tb_slice_bank
bench tb_slice_count tb_slice_count
bench tb_slice_count tb_slice_count_48 -GPIXELS=48

# ------------------------------------------------------------------------------
# Testbenches in four states
# ------------------------------------------------------------------------------

four_state() {
  local top=$1
  local dir=$build/four_state_$top
  mkdir -p "$dir"
  timeout 300 make --no-print-directory -s -f - run > "$dir/make.log" 2>&1 <<EOF
TOOL_THREADS := $threads
include tools/tools.mk
run:
	\$(call simulate_list,$top,$here/$top.f,$cells,1ns/1ps,1,$dir/run.log,$dir/cache)
EOF
  local status=$?
  if [ $status -eq 0 ] && grep -q "^PASS $top" "$dir/run.log"; then
    report PASS "$top (four states)"
  else
    grep -E "FAIL|rror" "$dir/run.log" 2> /dev/null | head -20
    [ -s "$dir/run.log" ] || tail -n 5 "$dir/make.log"
    report FAIL "$top (four states, status $status), see $dir/run.log"
  fi
}

four_state tb_slice_bank
four_state tb_slice_count

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
