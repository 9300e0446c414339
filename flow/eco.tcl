# ------------------------------------------------------------------------------
# eco.tcl                Functional ECO on a routed database
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_db $::env(BASE_ODB)
timing_setup
set_propagated_clock [all_clocks]
clock_wires

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Edits of the patched netlist
# ------------------------------------------------------------------------------

# Names in the database keep the escapes of the netlist that it was read
# from, so a bracket in a flattened name stands as \[ there.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
  foreach form [list [db_name $name] $name] {
    set inst [$::block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc eco_net {kind name} {
  if {$kind eq "port"} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      $bterm connect $net
    }
    return $net
  }
  foreach form [list [db_name $name] $name] {
    set net [$::block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return [odb::dbNet_create $::block [db_name $name]]
}

proc eco_term {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  return $term
}

set touched {}
set added {}
set removed 0
set in [open $::env(EDITS)]
foreach line [split [string trim [read $in]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    remove {
      set inst [eco_inst [lindex $fields 1]]
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
          dict set touched [[$term getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    add {
      lassign $fields - name master_name
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no cell $master_name"
      }
      lappend added [odb::dbInst_create $block $master [db_name $name]]
    }
    connect {
      lassign $fields - name pin kind net_name
      set term [eco_term [eco_inst $name] $pin]
      if {[$term getNet] ne "NULL"} {
        dict set touched [[$term getNet] getName] 1
        $term disconnect
      }
      set net [eco_net $kind $net_name]
      $term connect $net
      dict set touched [$net getName] 1
    }
    disconnect {
      lassign $fields - name pin
      set term [eco_term [eco_inst $name] $pin]
      if {[$term getNet] ne "NULL"} {
        dict set touched [[$term getNet] getName] 1
        $term disconnect
      }
    }
    default {
      error "eco: unknown edit '$line'"
    }
  }
}
close $in

# A net left with no pin goes.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "eco: [llength $added] cells added, $removed removed, [dict size $touched] nets touched"

# ------------------------------------------------------------------------------
# New cells beside what they connect to
# ------------------------------------------------------------------------------

# Each new cell starts at the centre of the placed cells on its nets. Cells
# tied only to other new cells wait for those, so it takes a few rounds.
set waiting $added
for {set round 0} {$round < 10 && [llength $waiting]} {incr round} {
  set next {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      lappend next $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set waiting $next
}
if {[llength $waiting]} {
  error "eco: [llength $waiting] new cells have no placed neighbour"
}

# Only new cells move in legalization. The others are locked and get their
# own status back afterwards.
set status {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst isPlaced]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Repair of the new cells alone
# ------------------------------------------------------------------------------

# The new gates come as the patch's generator chose them, mostly of the
# smallest drive. Timing repair may resize them and buffer their nets, while
# every cell of revision A is held as it is.
set old_cells {}
foreach name [dict keys $status] {
  lappend old_cells [[$block findInst $name] getName]
}
set_dont_touch [get_cells $old_cells]

# Nets between cells of revision A are held too, or hold repair buffers
# them wherever their estimated slack lies under its margin: only the nets
# that the edits touched are repaired.
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND CLOCK}} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_nets $held_nets]
puts "eco: [llength $held_nets] nets of revision A held in repair"

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# A path that still misses setup at SS may run through hold buffers of the
# base layout, put in on the global routes for a hold miss that the routed
# base no longer has. Those buffers go, and hold repair then sees their nets
# again with the rest held; every other cell stays as it is.
proc late_hold_buffers {} {
  set found {}
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 \
                 -endpoint_path_count 10] {
    foreach point [get_property $end points] {
      set pin [get_full_name [get_property $point pin]]
      if {[regexp {^(hold\d+)/Y$} $pin -> name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}
set late_buffers [late_hold_buffers]
if {[llength $late_buffers]} {
  set freed_nets {}
  foreach name $late_buffers {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set freed_nets [$net getName] 1
      }
    }
  }
  unset_dont_touch [get_cells $late_buffers]
  unset_dont_touch [get_nets [dict keys $freed_nets]]
  remove_buffers $late_buffers
  foreach name [dict keys $freed_nets] {
    if {[$block findNet $name] ne "NULL"} {
      dict set touched $name 1
    }
  }
  foreach name $late_buffers {
    dict unset status $name
  }
  set kept_cells {}
  foreach name $old_cells {
    if {$name ni $late_buffers} {
      lappend kept_cells $name
    }
  }
  set old_cells $kept_cells
  set kept_nets {}
  foreach name $held_nets {
    if {![dict exists $freed_nets $name]} {
      lappend kept_nets $name
    }
  }
  set held_nets $kept_nets
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 5
  puts "eco: [llength $late_buffers] hold buffers of the base on late paths removed: $late_buffers"
}
unset_dont_touch [get_cells $old_cells]
unset_dont_touch [get_nets $held_nets]
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]] && $inst ni $added} {
    lappend added $inst
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
puts "eco: [llength $added] cells after repair, [dict size $touched] nets to route again"

# ------------------------------------------------------------------------------
# Routes of the touched nets
# ------------------------------------------------------------------------------

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/reports/eco_congestion.rpt
file delete $::env(ECO_DIR)/eco_route.stop
detailed_route -output_drc $::env(ECO_DIR)/reports/eco_route_drc.rpt \
  -droute_stop_file $::env(ECO_DIR)/eco_route.stop \
  -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# ------------------------------------------------------------------------------
# Fill, database and routed timing
# ------------------------------------------------------------------------------

set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Chain lengths, new flops included
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan.tcl
source $::env(ECO_DIR)/floorplan_plan.tcl
set lengths {}
if {$design eq "tcal_slice"} {
  foreach order [scan_chain_orders $scan_chains] {
    lappend lengths [llength $order]
  }
} else {
  set last_slice {}
  set last_index -1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master
        && [regexp $slice_pattern [$inst getName] -> index] && $index > $last_index} {
      set last_slice $inst
      set last_index $index
    }
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain < $scan_cal_chains} {
      set start [[$last_slice findITerm "$scan_output\[$chain\]"] getNet]
    } else {
      set start [[$block findBTerm "$scan_input\[$chain\]"] getNet]
    }
    lappend lengths [scan_length $start "$scan_output\[$chain\]"]
  }
}
scan_report $::env(ECO_DIR)/reports/scan_chains.txt $lengths

write_db  $::env(ECO_DIR)/final.odb
write_def $::env(ECO_DIR)/final.def
write_verilog $::env(ECO_DIR)/final.v

set ::build $::env(ECO_DIR)
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage eco_final
drt::check_drc -output_file $::env(ECO_DIR)/reports/eco_final_drc.rpt
