// ------------------------------------------------------------------------------
// top_slices.f           Sources of the whole-top testbench, real slices
// ------------------------------------------------------------------------------
../../../rtl/tcal_pkg.sv
../../../rtl/tcal_clock_gate.sv
../../../rtl/tcal_sram_256x64.sv
../../../rtl/tcal_sram_64x256.sv
../../../rtl/tcal_sync.sv
../../../rtl/slice_hit_in.sv
../../../rtl/slice_window.sv
../../../rtl/slice_steer.sv
../../../rtl/slice_bank.sv
../../../rtl/slice_sweep.sv
../../../rtl/slice_reciprocal.sv
../../../rtl/slice_cdu.sv
../../../rtl/slice_stream_out.sv
../../../rtl/slice_ctrl.sv
../../../rtl/tcal_slice.sv
../../../rtl/top_reset.sv
../../../rtl/top_ev_in.sv
../../../rtl/top_cfg.sv
../../../rtl/top_wb.sv
../../../rtl/top_hit_dist.sv
../../../rtl/top_word_fifo.sv
../../../rtl/top_out_pair.sv
../../../rtl/top_gather.sv
../../../rtl/top_divide.sv
../../../rtl/top_converge.sv
../../../rtl/top_res.sv
../../../rtl/top_through.sv
../../../rtl/tcal_top.sv
../../../tb/models/fakeram_256x64.v
../../../tb/models/fakeram7_64x256.v
tb_tcal_top.sv
