// ------------------------------------------------------------------------------
// tb_slice_post.f        Sources of the control, sweep and CDU testbench
// ------------------------------------------------------------------------------
rtl/tcal_pkg.sv
rtl/tcal_clock_gate.sv
rtl/tcal_sram_64x256.sv
tb/models/fakeram7_64x256.v
rtl/slice_sweep.sv
rtl/slice_reciprocal.sv
rtl/slice_cdu.sv
rtl/slice_stream_out.sv
rtl/slice_ctrl.sv
tests/unit/slice_post/tb_bank_model.sv
tests/unit/slice_post/tb_window_model.sv
tests/unit/slice_post/tb_slice_post.sv
