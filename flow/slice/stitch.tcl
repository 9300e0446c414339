# ------------------------------------------------------------------------------
# stitch.tcl             Slice scan chains, legal placement and timing
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl
source $build/floorplan_plan.tcl
load_stage 4_place

set_routing_layers -signal M2-M6 -clock M4-M6

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set lengths {}
set chain 0
foreach order [scan_bands [scan_flops] $scan_chains east] {
  set last [scan_link [scan_port_net "$scan_input\[$chain\]"] $order]
  scan_drive_port "$scan_output\[$chain\]" $last
  lappend lengths [llength $order]
  incr chain
}
scan_report $build/reports/scan_chains.txt $lengths

# ------------------------------------------------------------------------------
# Spare gates beside the banks
# ------------------------------------------------------------------------------

place_spares $spare_prefix $spare_pattern $spare_clusters $spare_kit $spare_tie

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

# A few long nets between units are left to a setup repair here, so that the
# placed timing shows what the clock tree stage starts from.
estimate_parasitics -placement
repair_timing -setup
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
