# ------------------------------------------------------------------------------
# hold_eco.tcl           Top hold ECO on the detailed routes
# ------------------------------------------------------------------------------

# Hold repair runs on the global routes, whose estimate can differ from the
# extraction of the detailed routes by more than its margin. This stage reads
# the routed database with the slices' clock buffers trimmed (8_trim),
# extracts it, and puts one buffer before the data pin of each register whose
# hold slack at FF lies under ROUTED_HOLD_MARGIN ps (in this extraction),
# beside that register. Only the new buffers move in
# legalization, and only the split nets are routed again. Registers whose
# setup slack at SS is under 50 ps are left as they are and reported, and so
# is any endpoint that is not a register's data pin. The stage fails where
# hold at FF is still negative after the ECO.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage 8_trim
set_propagated_clock [all_clocks]
clock_wires

set top_layer M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set margin $::env(ROUTED_HOLD_MARGIN)
set block [ord::get_db_block]
set report [open $build/reports/8_hold_eco.rpt w]

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc extract {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
  extract_parasitics -for_timing
}

proc hold_ends {limit} {
  set ends {}
  # -slack_max is in the timer's unit, ps here; slack reads in seconds.
  foreach end [find_timing_paths -path_delay min -corner fast -slack_max $limit \
                 -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $end endpoint]] [$end slack]]
  }
  return $ends
}

# ------------------------------------------------------------------------------
# Endpoints under the margin, in the extraction of the detailed routes
# ------------------------------------------------------------------------------

extract
set chosen {}
foreach item [hold_ends $margin] {
  lassign $item pin slack
  set setup [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow] 0]
  set setup_slack [expr {$setup eq "" ? 1 : [$setup slack]}]
  if {![regexp {^(.*)/D$} $pin -> inst_name] || [$block findInst $inst_name] eq "NULL"} {
    puts $report "left   $pin hold [ps $slack] ps: not a register's data pin"
    continue
  }
  if {$setup_slack < 50e-12} {
    puts $report "left   $pin hold [ps $slack] ps: setup [ps $setup_slack] ps at SS"
    continue
  }
  lappend chosen [list $pin $inst_name $slack $setup_slack]
}
puts "hold_eco: [llength $chosen] registers under $margin ps of hold at FF"

# ------------------------------------------------------------------------------
# One buffer before each, beside the register
# ------------------------------------------------------------------------------

global_route -start_incremental
set added {}
set touched {}
set index 0
foreach item $chosen {
  lassign $item pin inst_name slack setup_slack
  set inst [$block findInst $inst_name]
  dict set touched [[[$inst findITerm D] getNet] getName] 1
  set buffer [$block findInst [[insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
    -buffer_name hold_route_$index -net_name hold_route_net_$index] getName]]
  lassign [$inst getLocation] x y
  place_in_row $buffer $x [expr {$y + 1}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set touched [[[$buffer findITerm Y] getNet] getName] 1
  puts $report [format "buffer %s hold %s ps, setup %s ps at SS: %s" $pin [ps $slack] [ps $setup_slack] \
    [$buffer getName]]
  incr index
}

# Only the new buffers move in legalization.
set status {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst isPlaced]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/8_hold_congestion.rpt
file delete $build/8_hold.stop
detailed_route -output_drc $build/reports/8_hold_drc.rpt -droute_stop_file $build/8_hold.stop \
  -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
save_stage 8_hold

# ------------------------------------------------------------------------------
# The same endpoints after the ECO
# ------------------------------------------------------------------------------

extract
set worst 1
foreach item $chosen {
  lassign $item pin
  set hold [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast] 0]
  set setup [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow] 0]
  puts $report "after  $pin hold [ps [$hold slack]] ps, setup [ps [$setup slack]] ps at SS"
  set worst [expr {min($worst, [$hold slack])}]
}
set after [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1] 0]
puts $report "worst hold at FF after the ECO: [ps [$after slack]] ps at [get_full_name [get_property $after endpoint]]"
close $report
puts "hold_eco: [llength $added] buffers, worst hold of their registers [ps $worst] ps,\
  worst hold at FF [ps [$after slack]] ps"
if {[$after slack] < 0} {
  error "hold_eco: hold at FF still [ps [$after slack]] ps after the ECO"
}
