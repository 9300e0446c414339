# ------------------------------------------------------------------------------
# cts.tcl                Slice clock tree, then setup and hold repair
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $build/floorplan_plan.tcl
load_stage 5_stitch

set_routing_layers -signal M2-M6 -clock M4-M6
clock_wires

# The unit regions have done their work in global placement. Kept, they bar
# every new cell from the channels, so that leaf buffers stood 40 um from
# their registers and hold buffers could not reach the hold band.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Sign-off wants a buffer between every switching port and its logic.
buffer_ports -inputs -outputs
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the seven SRAMs a macro tree of their own, which
# clocks them well before the flops. Their pins leave clk_cal while the tree is
# built and join the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set term [$inst findITerm clk]
    lappend sram_clocks $term
    $term disconnect
  }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The skew bound keeps the registers on port paths near the mean arrival. The
# leaf clusters are kept small, because clusters of 64 flops over 40 um behind
# the clock gates gave edges of 155 ps at TT, where 60 ps is the limit.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -no_inverters \
  -max_skew 15 -max_slew 60 -sink_clustering_size 24 -sink_clustering_max_diameter 20 \
  -apply_ndr root_only
report_cts -out_file $build/reports/6_cts_tree.rpt

# Each SRAM pin (25 fF) gets a buffer of its own, fed from the net that feeds
# the nearest leaf buffer, so that it sees about a leaf's latency without
# slowing the edges of that leaf's registers. The buffer is put in the row at
# the pin and fixed there, because the legalizer and the repairs moved it up
# to 43 um from the pin otherwise.
set sram_buffers {}
foreach term $sram_clocks {
  set leaf [clock_leaf_near $term clk_cal]
  set feed [[[clock_buffer_driver $leaf] findITerm A] getNet]
  $term connect $feed
  set sram [$term getInst]
  set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list [$sram getName]/clk] \
    -buffer_name clkbuf_sram -net_name clknet_sram]
  lassign [$term getAvgXY] found x y
  place_in_row $buffer [expr {$x + [ord::microns_to_dbu 2.0]}] $y
  $buffer setPlacementStatus FIRM
  set_dont_touch [[$buffer findITerm Y] getNet]
  puts "sram clock: [$sram getName] from [$feed getName], beside leaf [$leaf getName]"
}

# ------------------------------------------------------------------------------
# Port budgets from the built tree, then repair at SS and FF
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
timing_setup
set_propagated_clock [all_clocks]
clock_wires

estimate_parasitics -placement
repair_design_free scan_en -slew_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
report_clocks 6_cts clk_cal

save_stage 6_cts
