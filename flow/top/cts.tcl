# ------------------------------------------------------------------------------
# cts.tcl                Top clock trees, then setup and hold repair
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $build/floorplan_plan.tcl
load_stage 5_stitch

set_routing_layers -signal M2-M7 -clock M4-M7
clock_wires

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Sign-off wants a buffer between every switching port and its logic.
buffer_ports -inputs -outputs
detailed_placement

# ------------------------------------------------------------------------------
# Trees of clk_cal and clk_rd
# ------------------------------------------------------------------------------

# The slices count as sinks with the insertion delay of their timing views, so
# that their registers are clocked with the top's own. TREE_BUFFERS lists the
# buffers that the tree may use.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list $::env(TREE_BUFFERS) -no_inverters \
  -max_skew 30 -max_slew 60 -sink_clustering_size 24 -sink_clustering_max_diameter 20 \
  -apply_ndr root_only
report_cts -out_file $build/reports/6_cts_tree.rpt

# ------------------------------------------------------------------------------
# Port budgets from the built trees, then repair at SS and FF
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
timing_setup
set_propagated_clock [all_clocks]
clock_wires

# ------------------------------------------------------------------------------
# Slice clock pins brought to the top's latency
# ------------------------------------------------------------------------------

# The tree balances each slice by the latest register of its view, which left
# the slices' mean latency 28 to 47 ps ahead of the top's registers at SS and
# up to 22 ps at FF. Buffers in front of each slice's clock pin, fixed beside
# it in the spine, bring the slice's port registers within the 15 ps that the
# two levels may differ by, against the top's registers that face the slices.
# The port registers are a slice's earliest, near its clock pin, so the
# slice's mean would leave them some 10 ps early. Each buffer takes the cell,
# of those listed, that leaves the larger of the two corners' gaps least.
estimate_parasitics -placement
set delay_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                 BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}

set slice_inputs {}
set slice_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isInputSignal] && $pin ni {clk_cal scan_en test_mode} && ![string match scan_in* $pin]} {
      lappend slice_inputs [get_pins [$inst getName]/$pin]
    } elseif {[$term isOutputSignal] && ![string match scan_out* $pin]} {
      lappend slice_outputs [get_pins [$inst getName]/$pin]
    }
  }
}
# The top's registers capture from the slices' outputs and launch into their
# inputs.
set facing {}
foreach name [facing_registers $slice_outputs $slice_inputs] {
  if {[string first / $name] == [string last / $name]} {
    lappend facing $name
  }
}
puts "slice clock: [llength $facing] top registers face the slices"

set own {}
foreach corner {slow fast} {
  dict set own $corner [mean_pin_arrival $facing $corner]
}

# A slice's port registers at a corner: the arrival at its clock pin and the
# slice's insertion delay for the edge there.
proc slice_gap {inst} {
  set gap 0
  foreach corner {slow fast} {
    set insertion [read_insertion $::env(SLICE_REPORTS) $corner boundary [pin_edge $inst clk_cal $corner]]
    set apart [expr {[pin_arrival $inst clk_cal $corner] + $insertion - [dict get $::own $corner]}]
    if {abs($apart) > abs($gap)} {
      set gap $apart
    }
  }
  return $gap
}

set slice_buffers {}
set spine_middle [ord::microns_to_dbu [expr {([lindex $spine 0] + [lindex $spine 2]) / 2}]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set term [$inst findITerm clk_cal]
  lassign [$term getAvgXY] found x y
  set step [expr {$x < $spine_middle ? 1 : -1}]
  set gap [slice_gap $inst]
  puts [format "slice clock: %s %.1f ps from the top's registers at first" [$inst getName] $gap]
  for {set count 0} {$count < 3 && $gap < -10} {incr count} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [$inst getName]/clk_cal] \
      -buffer_name clkbuf_slice -net_name clknet_slice]
    place_in_row $buffer [expr {$x + $step * [ord::microns_to_dbu [expr {2.0 + $count}]]}] $y
    $buffer setPlacementStatus FIRM
    lappend slice_buffers $buffer
    set best {}
    foreach cell $delay_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set gap [slice_gap $inst]
      if {$best eq {} || abs($gap) < abs([lindex $best 1])} {
        set best [list $cell $gap]
      }
    }
    lassign $best cell gap
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    puts [format "slice clock: %s buffer %d %s, %.1f ps from the top's registers" \
      [$inst getName] $count $cell $gap]
  }
}
foreach buffer $slice_buffers {
  set_dont_touch [[$buffer findITerm Y] getNet]
}

estimate_parasitics -placement
repair_design_free {scan_en test_mode} -slew_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
report_clocks 6_cts clk_cal
report_clocks 6_cts_rd clk_rd
report_block_clocks 6_cts clk_cal $::env(SLICE_REPORTS)

save_stage 6_cts
