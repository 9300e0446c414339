# ------------------------------------------------------------------------------
# route.tcl              Top detailed route
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage 7_groute
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7

# The guides are made again from the saved database, because the router
# reads them from this session's global route.
global_route -congestion_report_file $build/reports/8_route_congestion.rpt

# A route that does not converge is stopped by creating the stop file, and
# the violations left are then written to the report.
file delete $build/8_route.stop
detailed_route -output_drc $build/reports/8_route_drc.rpt -droute_stop_file $build/8_route.stop \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

save_stage 8_route
