# ------------------------------------------------------------------------------
# abstract.tcl           Slice abstract for the top's floorplan
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
read_db $build/final.odb

# Every layer that the slice uses is closed over its whole area, so the top
# can only cross it on M7 and above.
write_abstract_lef -bloat_occupied_layers $build/tcal_slice.lef
