// ------------------------------------------------------------------------------
// gather.f               Sources of the gather testbench
// ------------------------------------------------------------------------------
../../../rtl/tcal_clock_gate.sv
../../../rtl/tcal_pkg.sv
../../../rtl/top_word_fifo.sv
../../../rtl/top_gather.sv
tb_top_gather.sv
