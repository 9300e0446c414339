// ------------------------------------------------------------------------------
// converge.f             Sources of the convergence testbench
// ------------------------------------------------------------------------------
../../../rtl/tcal_pkg.sv
../../../rtl/tcal_clock_gate.sv
../../../rtl/top_out_pair.sv
../../../rtl/top_divide.sv
../../../rtl/top_converge.sv
../../../rtl/top_res.sv
tb_top_converge.sv
