// ------------------------------------------------------------------------------
// ev_in.f                Sources of the decoder and spine testbench
// ------------------------------------------------------------------------------
../../../rtl/tcal_pkg.sv
../../../rtl/tcal_clock_gate.sv
../../../rtl/tcal_sync.sv
../../../rtl/top_reset.sv
../../../rtl/top_ev_in.sv
../../../rtl/top_hit_dist.sv
../../../rtl/top_cfg.sv
tb_top_ev_in.sv
