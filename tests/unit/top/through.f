// ------------------------------------------------------------------------------
// through.f              Sources of the through-bus testbench
// ------------------------------------------------------------------------------
../../../rtl/tcal_clock_gate.sv
../../../rtl/tcal_sync.sv
../../../rtl/top_reset.sv
../../../rtl/top_through.sv
tb_top_through.sv
