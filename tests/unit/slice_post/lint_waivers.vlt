// ------------------------------------------------------------------------------
// kit_models.vlt         Lint waivers for the PDK's cell models
// ------------------------------------------------------------------------------

`verilator_config

// The clock gate's cell model comes with the PDK and is not linted here
lint_off -file "*/asap7sc7p5t_*"
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_*"
