// ------------------------------------------------------------------------------
// rtl_waivers.vlt        Lint waivers of the RTL, each with its reason
// ------------------------------------------------------------------------------

`verilator_config

// Scan inputs are read only once the layout stitches the chains
lint_off -rule UNUSEDSIGNAL -file "*rtl/tcal_slice.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tcal_top.sv" -match "*'scan_in'[9:8]*"

// The package holds every code of the interface, and each level uses a part
lint_off -rule UNUSEDPARAM -file "*rtl/tcal_pkg.sv"
