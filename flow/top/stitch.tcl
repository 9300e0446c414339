# ------------------------------------------------------------------------------
# stitch.tcl             Top scan chains through the slices, legal places
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl
source $build/floorplan_plan.tcl
load_stage 4_place

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# clk_cal chains: chain k of every slice in turn, then the top's share
# ------------------------------------------------------------------------------

# The netlist already runs chain k from scan_in[k] through chain k of slice 0
# to slice 7 and on to scan_out[k]. The top's own clk_cal flops go in behind
# the last slice, in equal shares, each a strip of the spine run from south to north
# to the scan outputs on the north edge. Ahead of slice 0 they changed the
# nets at slice 0's scan inputs, which the equivalence check compares.
set block [ord::get_db_block]
set last_slice {}
set last_index -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master
      && [regexp $slice_pattern [$inst getName] -> index] && $index > $last_index} {
    set last_slice $inst
    set last_index $index
  }
}
if {$last_slice eq {}} {
  error "stitch: no slice"
}

set lengths {}
set chain 0
foreach order [scan_bands [scan_flops $scan_cal_clock] $scan_cal_chains north] {
  set slice_output [[$last_slice findITerm "$scan_output\[$chain\]"] getNet]
  set last [scan_link $slice_output $order]
  scan_drive_port "$scan_output\[$chain\]" $last
  lappend lengths [llength $order]
  incr chain
}

# ------------------------------------------------------------------------------
# clk_rd chains: the through bus alone, from south to north
# ------------------------------------------------------------------------------

set rd_chains [expr {$scan_chains - $scan_cal_chains}]
foreach order [scan_bands [scan_flops $scan_rd_clock] $rd_chains north] {
  set last [scan_link [scan_port_net "$scan_input\[$chain\]"] $order]
  scan_drive_port "$scan_output\[$chain\]" $last
  lappend lengths [llength $order]
  incr chain
}

# The clk_cal lengths count the top's own flops, behind the slices' chains.
scan_report $build/reports/scan_chains.txt $lengths

# ------------------------------------------------------------------------------
# Spare gates beside the convergence unit
# ------------------------------------------------------------------------------

place_spares $spare_prefix $spare_pattern $spare_clusters $spare_kit $spare_tie

# ------------------------------------------------------------------------------
# Buffer trees and legal places
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# A few long nets are left to a setup repair here, as in the slice.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Placed timing at SS
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 5_stitch

save_stage 5_stitch
