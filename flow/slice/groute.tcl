# ------------------------------------------------------------------------------
# groute.tcl             Slice global route, timing and repair on its wires
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage 6_cts
set_propagated_clock [all_clocks]
clock_wires

set_routing_layers -signal M2-M6 -clock M4-M6

# ------------------------------------------------------------------------------
# Route and time
# ------------------------------------------------------------------------------

global_route -congestion_report_file $build/reports/7_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_groute_before

# ------------------------------------------------------------------------------
# Repair on the routes, at SS and FF
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design_free scan_en -slew_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_groute_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 7_groute
report_clocks 7_groute clk_cal

save_stage 7_groute
