// ------------------------------------------------------------------------------
// tb_slice_sweep.f       Sources of the sweep unit testbench
// ------------------------------------------------------------------------------
rtl/tcal_clock_gate.sv
rtl/slice_sweep.sv
tests/unit/slice_post/tb_bank_model.sv
tests/unit/slice_post/tb_slice_sweep.sv
