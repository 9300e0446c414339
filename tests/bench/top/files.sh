#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# files.sh               Prints the top testbench's file list
# ------------------------------------------------------------------------------
#
# Run from the project root. A design file found in $BENCH_RTL replaces the
# one of the same name in rtl/.

set -u
shopt -s nullglob

pick() {
  local file=$1
  if [ -n "${BENCH_RTL:-}" ] && [ -f "$BENCH_RTL/$(basename "$file")" ]; then
    echo "$BENCH_RTL/$(basename "$file")"
  else
    echo "$file"
  fi
}

for file in rtl/tcal_pkg.sv rtl/tcal_sync.sv rtl/tcal_clock_gate.sv \
            rtl/tcal_sram_256x64.sv rtl/tcal_sram_64x256.sv \
            rtl/slice_*.sv rtl/tcal_slice.sv rtl/top_*.sv rtl/tcal_top.sv; do
  [ -f "$file" ] && pick "$file"
done
if [ -n "${BENCH_RTL:-}" ]; then
  for file in "$BENCH_RTL"/*.sv; do
    [ -f "rtl/$(basename "$file")" ] || echo "$file"
  done
fi
for file in tb/models/*.v; do
  echo "$file"
done
echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
echo "tb/tcal_top_tb.sv"
