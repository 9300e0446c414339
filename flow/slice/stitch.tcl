# ------------------------------------------------------------------------------
# stitch.tcl             Slice scan chains, legal placement and timing
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $build/floorplan_plan.tcl
load_stage 4_place

set_routing_layers -signal M2-M6 -clock M4-M6

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set lengths [scan_stitch $scan_chains $scan_input $scan_output]
set chain_report [open $build/reports/scan_chains.txt w]
puts $chain_report "chains $lengths"
close $chain_report

# ------------------------------------------------------------------------------
# Buffer trees and legal places
# ------------------------------------------------------------------------------

# Global placement keeps out of the soft hold band only roughly, so the band is
# hard while buffers go in and cells are legalized. The taps in its rows would
# fail the placement check under a hard blockage, so it is taken off again.
set block [ord::get_db_block]
set hard_bands {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_bands [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

estimate_parasitics -placement
repair_design
detailed_placement

foreach blockage $hard_bands {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Placed timing at SS
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 5_stitch

save_stage 5_stitch
