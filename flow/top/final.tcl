# ------------------------------------------------------------------------------
# final.tcl              Top fill, final database and routed timing
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
# The trimmed detailed routes, or the hold ECO's database where the flow runs one
if {[info exists ::env(ROUTED_STAGE)] && $::env(ROUTED_STAGE) ne ""} {
  load_stage $::env(ROUTED_STAGE)
} else {
  load_stage 8_trim
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Fill every row, taps kept
# ------------------------------------------------------------------------------

# Each threshold flavour needs fillers of its own.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
save_stage final
write_verilog $build/final.v

# ------------------------------------------------------------------------------
# Routed timing at SS and FF
# ------------------------------------------------------------------------------

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage 9_final
report_clocks 9_final clk_cal
report_clocks 9_final_rd clk_rd
report_block_clocks 9_final clk_cal $::env(SLICE_REPORTS)
drt::check_drc -output_file $build/reports/9_final_drc.rpt
