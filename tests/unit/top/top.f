// ------------------------------------------------------------------------------
// top.f                  Sources of the whole-top testbench, stand-in slices
// ------------------------------------------------------------------------------
../../../rtl/tcal_pkg.sv
../../../rtl/tcal_clock_gate.sv
../../../rtl/tcal_sync.sv
../../../rtl/top_reset.sv
../../../rtl/top_through.sv
../../../rtl/top_ev_in.sv
../../../rtl/top_hit_dist.sv
../../../rtl/top_cfg.sv
../../../rtl/top_word_fifo.sv
../../../rtl/top_gather.sv
../../../rtl/top_divide.sv
../../../rtl/top_converge.sv
../../../rtl/top_out_pair.sv
../../../rtl/top_wb.sv
../../../rtl/top_res.sv
../../../rtl/tcal_top.sv
stand_in/tcal_slice.sv
tb_tcal_top.sv
