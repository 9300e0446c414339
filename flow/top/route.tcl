# ------------------------------------------------------------------------------
# route.tcl              Global route of the top, to size the spine
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage 5_stitch

set_routing_layers -signal M2-M7 -clock M4-M7

global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose
report_stage 6_groute

save_stage 6_groute
