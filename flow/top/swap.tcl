# ------------------------------------------------------------------------------
# swap.tcl               Top flops to scan flops
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $build/floorplan_plan.tcl
load_stage 2_grid

scan_swap $scan_swap $scan_enable $scan_exclude
global_connect

save_stage 3_swap
