// ------------------------------------------------------------------------------
// tb_slice_cdu.f         Sources of the CDU unit testbench
// ------------------------------------------------------------------------------
rtl/tcal_clock_gate.sv
rtl/tcal_sram_64x256.sv
tb/models/fakeram7_64x256.v
rtl/slice_reciprocal.sv
rtl/slice_cdu.sv
tests/unit/slice_post/tb_bank_model.sv
tests/unit/slice_post/tb_slice_cdu.sv
