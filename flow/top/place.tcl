# ------------------------------------------------------------------------------
# place.tcl              First global placement of the top's spine
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage 3_swap

set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

save_stage 4_place
