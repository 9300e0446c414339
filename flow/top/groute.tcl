# ------------------------------------------------------------------------------
# groute.tcl             Top global route, timing and repair on its wires
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $build/floorplan_plan.tcl
set ::clock_tree_built 1
load_stage 6_cts
set_propagated_clock [all_clocks]
clock_wires

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Route and time
# ------------------------------------------------------------------------------

global_route -congestion_report_file $build/reports/7_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_groute_before
report_block_clocks 7_groute_before clk_cal $::env(SLICE_REPORTS)

# ------------------------------------------------------------------------------
# Slice clock pins against the registers that face each slice
# ------------------------------------------------------------------------------

# The clock tree stage set each slice's clock buffers on estimated wires, and
# the routes then moved the slices by up to 45 ps against the top's registers,
# more in one column than in the other. Here each slice's span of port
# registers (its own insertion delay, earliest to latest) is set against the
# span of the top registers that face that slice, on the global routes, and
# the buffer at the slice's clock pin is resized, or one more is put in front
# of it, wherever that narrows the widest difference at the worse corner.
set delay_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                 BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}

set spans {}
foreach inst $slices {
  set inputs {}
  set outputs {}
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isInputSignal] && $pin ni {clk_cal scan_en test_mode} && ![string match scan_in* $pin]} {
      lappend inputs [get_pins [$inst getName]/$pin]
    } elseif {[$term isOutputSignal] && ![string match scan_out* $pin]} {
      lappend outputs [get_pins [$inst getName]/$pin]
    }
  }
  set facing {}
  foreach name [facing_registers $outputs $inputs] {
    if {[string first / $name] == [string last / $name]} {
      lappend facing $name
    }
  }
  foreach corner {slow fast} {
    set arrivals [pin_arrivals $facing $corner]
    dict set spans [$inst getName] $corner \
      [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# The widest difference at the worse corner between a slice's port registers
# and the top registers that face it, in ps
proc slice_window {inst} {
  set window 0
  foreach corner {slow fast} {
    set edge [pin_edge $inst clk_cal $corner]
    set pin [pin_arrival $inst clk_cal $corner]
    set earliest [expr {$pin + [read_insertion $::env(SLICE_REPORTS) $corner earliest $edge]}]
    set latest [expr {$pin + [read_insertion $::env(SLICE_REPORTS) $corner latest $edge]}]
    lassign [dict get $::spans [$inst getName] $corner] low high
    set window [expr {max($window, $high - $earliest, $latest - $low)}]
  }
  return $window
}

proc slice_buffer {inst} {
  set net [[$inst findITerm clk_cal] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "no driver of [$inst getName]/clk_cal"
}

proc slice_timing {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

set added_buffers {}
global_route -start_incremental
foreach inst $slices {
  set buffer [slice_buffer $inst]
  set kept [[$buffer getMaster] getName]
  set best [list keep $kept [slice_window $inst]]
  puts [format "slice clock: %s %s at the pin, window %.1f ps" [$inst getName] $kept [lindex $best 2]]

  # Only a buffer of the slice's own is resized, never one of the tree's.
  if {[string match clkbuf_slice* [$buffer getName]]} {
    foreach cell $delay_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      slice_timing
      set window [slice_window $inst]
      if {$window < [lindex $best 2] - 0.5} {
        set best [list resize $cell $window]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $kept]
  }

  # A new buffer stands beside the last one, on the side away from the slice.
  lassign [[$inst findITerm clk_cal] getAvgXY] found x y
  set box [$buffer getBBox]
  if {([$box xMin] + [$box xMax]) / 2 > $x} {
    set place [$box xMax]
  } else {
    set place [expr {[$box xMin] - [ord::microns_to_dbu 1.6]}]
  }
  set pin_net [[$inst findITerm clk_cal] getNet]
  unset_dont_touch [get_nets [$pin_net getName]]
  set added [[ord::get_db_block] findInst [[insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
    -load_pins [list [$inst getName]/clk_cal] -buffer_name clkbuf_slice -net_name clknet_slice] getName]]
  place_in_row $added $place [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach cell $delay_cells {
    $added swapMaster [[ord::get_db] findMaster $cell]
    slice_timing
    set window [slice_window $inst]
    if {$window < [lindex $best 2] - 0.5} {
      set best [list add $cell $window]
    }
  }
  lassign $best choice cell window
  if {$choice eq "add"} {
    $added swapMaster [[ord::get_db] findMaster $cell]
    set_dont_touch [get_nets [$pin_net getName]]
    lappend added_buffers $added
  } else {
    set input [[$added findITerm A] getNet]
    set output [[$added findITerm Y] getNet]
    set term [$inst findITerm clk_cal]
    odb::dbInst_destroy $added
    $term disconnect
    $term connect $input
    odb::dbNet_destroy $output
    if {$choice eq "resize"} {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
    }
  }
  set_dont_touch [get_nets [[[$inst findITerm clk_cal] getNet] getName]]
  slice_timing
  puts [format "slice clock: %s %s %s, window %.1f ps" [$inst getName] $choice $cell [slice_window $inst]]
}
detailed_placement
foreach buffer $added_buffers {
  $buffer setPlacementStatus FIRM
}
global_route -end_incremental
estimate_parasitics -global_routing
report_block_clocks 7_groute_balanced clk_cal $::env(SLICE_REPORTS)

# ------------------------------------------------------------------------------
# Repair on the routes, at SS and FF
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design_free {scan_en test_mode} -slew_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_groute_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 7_groute
report_clocks 7_groute clk_cal
report_clocks 7_groute_rd clk_rd
report_block_clocks 7_groute clk_cal $::env(SLICE_REPORTS)

save_stage 7_groute
