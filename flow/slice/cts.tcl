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

# ------------------------------------------------------------------------------
# Chains begin and end on port registers
# ------------------------------------------------------------------------------

# The top links chain k of one slice to chain k of the next, so the link is
# timed from the last flop of a chain to the first of the next slice's. Both
# ends are made port registers, which the top clocks with the registers that
# they face, near the port registers' median latency and on one leaf, so that
# the link is timed between registers at the same latency in both slices.
# Each end trades places with a port register, which keeps the chains'
# lengths, and this is done once the tree is built, because the chains' order
# at placement moves the tree.
source $::env(FLOW_DIR)/scan.tcl
estimate_parasitics -placement
set ports {}
foreach pin [data_port_registers clk_cal] {
  set inst [[ord::get_db_block] findInst [string range $pin 0 [string last / $pin]-1]]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend ports $inst
  }
}
set latency {}
foreach corner {slow fast} {
  set arrivals {}
  foreach inst $ports {
    lappend arrivals [pin_arrival $inst CLK $corner]
  }
  set sorted [lsort -real $arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  foreach inst $ports arrival $arrivals {
    dict set latency $inst $corner [expr {$arrival - $median}]
  }
}

proc port_offset {inst} {
  return [expr {max(abs([dict get $::latency $inst slow]), abs([dict get $::latency $inst fast]))}]
}

proc port_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# A port register near the median latency, the nearest to a flop
proc port_choice {candidates near limit} {
  set best {}
  foreach inst $candidates {
    if {[port_offset $inst] > $limit} {
      continue
    }
    set distance [port_distance $inst $near]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  return [lindex $best 0]
}

set orders [scan_chain_orders $scan_chains]
set taken {}
for {set chain 0} {$chain < [llength $orders]} {incr chain} {
  set order [lindex $orders $chain]
  set free {}
  foreach inst $ports {
    if {$inst in $taken} {
      continue
    }
    set place {}
    foreach other $orders {
      set index [lsearch -exact $other $inst]
      if {$index >= 0} {
        set place [list $other $index]
      }
    }
    lassign $place other index
    if {$index == 0 || $index == [llength $other] - 1} {
      continue
    }
    set neighbours [list [lindex $other [expr {$index - 1}]] [lindex $other [expr {$index + 1}]]]
    if {[lindex $order 0] in $neighbours || [lindex $order end] in $neighbours} {
      continue
    }
    lappend free $inst
  }
  set first {}
  for {set limit 1.0} {$first eq {} && $limit < 20} {set limit [expr {$limit + 1.0}]} {
    set first [port_choice $free [lindex $order 0] $limit]
  }
  set rest [lsearch -all -inline -not -exact $free $first]
  set last {}
  foreach inst $rest {
    set apart [expr {max(abs([dict get $latency $inst slow] - [dict get $latency $first slow]),
                         abs([dict get $latency $inst fast] - [dict get $latency $first fast]))}]
    set distance [port_distance $inst $first]
    if {$apart <= 1.0 && ($last eq {} || $distance < [lindex $last 1])} {
      set last [list $inst $distance]
    }
  }
  if {$first eq {} || $last eq {}} {
    error "scan: no port registers for the ends of chain $chain"
  }
  set last [lindex $last 0]
  if {$first ne [lindex $order 0]} {
    scan_trade_places [lindex $order 0] $first
  }
  if {$last ne [lindex $order end]} {
    scan_trade_places [lindex $order end] $last
  }
  lappend taken $first $last
  set orders [scan_chain_orders $scan_chains]
  puts [format "scan: chain %d from %s to %s, %.1f and %.1f ps off the median" $chain \
    [$first getName] [$last getName] [port_offset $first] [port_offset $last]]
}
set lengths {}
foreach order $orders {
  lappend lengths [llength $order]
}
puts "scan: lengths after the trade $lengths"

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
