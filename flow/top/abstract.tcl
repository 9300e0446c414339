# ------------------------------------------------------------------------------
# abstract.tcl           Top abstract for chip integration
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
read_db $build/final.odb

# Every layer that the block uses is closed over its whole area, so the chip
# can cross it only above M9.
write_abstract_lef -bloat_occupied_layers $build/$design.lef
