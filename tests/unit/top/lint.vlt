// ------------------------------------------------------------------------------
// lint.vlt               Lint waivers for the top's units
// ------------------------------------------------------------------------------

`verilator_config

// The kit's cell models are read only for the clock gate
lint_off -file "*asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule SPECIFYIGN -file "*asap7sc7p5t_SEQ_RVT_TT_220101.v"

// Only the cell models carry a timescale
lint_off -rule TIMESCALEMOD

// Each unit uses a part of the shared package
lint_off -rule UNUSEDPARAM -file "*tcal_pkg.sv"
