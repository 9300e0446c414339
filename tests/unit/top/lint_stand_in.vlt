// ------------------------------------------------------------------------------
// lint_stand_in.vlt      Lint waivers for the testbench files in top.f
// ------------------------------------------------------------------------------

`verilator_config

// Behavioural test code, not RTL
lint_off -file "*stand_in/tcal_slice.sv"
lint_off -file "*tb_tcal_top.sv"
