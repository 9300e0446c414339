// ------------------------------------------------------------------------------
// lint_waivers.vlt       Lint waivers for files outside the units
// ------------------------------------------------------------------------------

`verilator_config

// The clock gate's cell model comes with the PDK and is not linted here
lint_off -file "*/asap7sc7p5t_*"
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_*"

// The shared package also holds the top's codes
lint_off -rule UNUSEDPARAM -file "*/tcal_pkg.sv"
