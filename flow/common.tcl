# ------------------------------------------------------------------------------
# common.tcl             Libraries, corners and timing set-up
# ------------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set build     $::env(BUILD_DIR)
set design    $::env(DESIGN)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Technology, cells and macros
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# ------------------------------------------------------------------------------
# Corners: SS for setup, FF for hold
# ------------------------------------------------------------------------------

# A timing view is written with its own corner alone (CORNERS), because with
# both loaded the fast view takes the slow corner's clock-to-output.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners

set corner_tags {slow SS fast FF typical TT}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
  set block_libs BLOCK_LIBS_$tag
  if {[info exists ::env($block_libs)]} {
    foreach lib $::env($block_libs) {
      read_liberty -corner $corner $lib
    }
  }
}

# ------------------------------------------------------------------------------
# Procedures shared by the stages
# ------------------------------------------------------------------------------

proc load_stage {name} {
  read_db $::build/$name.odb
  timing_setup
}

proc timing_setup {{sdc {}}} {
  if {$sdc eq {}} {
    set sdc $::env(SDC_FILE)
  }
  read_sdc $sdc
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# A slice macro's role: "table" by its master, "bankN" by its instance name.
proc macro_role {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq $::table_master} {
    return table
  }
  if {[regexp $::bank_pattern [$inst getName] -> index]} {
    return bank$index
  }
  error "macro $master [$inst getName] has no role"
}

# Buffer repair with the case analysis taken off some ports. The timer gives a
# net under case analysis no edges, so repair left scan_en's tree with a
# weak inverter on 16 loads, 344 ps of slew at SS at sign-off. The ports go
# back to 0 afterwards, as the mission-mode constraints hold them.
proc repair_design_free {ports args} {
  unset_case_analysis [get_ports $ports]
  repair_design {*}$args
  set_case_analysis 0 [get_ports $ports]
}

proc save_stage {name} {
  write_db  $::build/$name.odb
  write_def $::build/$name.def
}

proc report_stage {name} {
  set report $::build/reports/$name.rpt
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_design_area >> $report
  puts "[file tail $report]: worst slack [format %.1f [sta::worst_slack -max]] ps, \
    tns [format %.1f [sta::total_negative_slack -max]] ps"

  # Slack of each corner, in ps
  set out [open $report a]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {check side} {setup max hold min} {
      set line [format "%-6s %-5s worst %8.1f ps  tns %10.1f ps" $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
      puts $out $line
      puts "$name: $line"
    }
  }
  close $out
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Clock wires are estimated on M5 (19 ohm/um), where the router puts most of
# the tree, rather than at the platform's 51 ohm/um. Every read of the
# constraints sources setRC.tcl again, so this follows each one.
proc clock_wires {} {
  set_wire_rc -clock -layer M5
}

# The net of the register tree nearest to a pin. Its driver is a tree buffer
# that reaches the clock port through buffers alone, so no clock gate stands
# in front of it.
proc clock_leaf_near {term port} {
  lassign [$term getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    set driver [clock_buffer_driver $net]
    if {$driver eq "NULL" || ![clock_drives_flops $net] || ![clock_buffers_to $net $port]} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "clock_leaf_near: no register tree net of $port"
  }
  return $best
}

proc clock_buffer_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return $inst
      }
      return NULL
    }
  }
  return NULL
}

proc clock_drives_flops {net} {
  foreach term [$net getITerms] {
    if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK"
        && [string match *DF* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_buffers_to {net port} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [clock_buffer_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

# Puts a cell on the site at or east of a point, in the row that holds it.
proc place_in_row {inst x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set column [expr {($x - $origin_x + $site - 1) / $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin_x + $column * $site}] $origin_y
    return
  }
  error "place_in_row: no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Insertion delay (mean register arrival) and skew of a clock at each corner.
proc report_clocks {name clock} {
  set report $::build/reports/${name}_clocks.rpt
  set out [open $report w]
  set arrivals [::clock_arrival::sinks $clock]
  dict for {corner pins} $arrivals {
    set times [dict values $pins]
    set line [format "%-6s %s registers %d  mean %6.1f ps  earliest %6.1f ps  latest %6.1f ps" \
      $corner $clock [llength $times] [mean_clock_arrival $clock $corner] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts $out $line
    puts "$name: $line"
  }
  close $out
  report_clock_skew -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
}

# The insertion delay that a hardened block's own flow measured from its clock
# pin at a corner (reports/insertion_CORNER.txt), in ps: the mean over all its
# registers (all), or the mean, earliest or latest of those at its ports
# (boundary, earliest, latest), for an edge at the pin between those listed,
# by linear interpolation. Each line holds the corner, both means, the edge,
# and the earliest and latest port register.
proc read_insertion {dir corner {which all} {edge 0}} {
  set column [dict get {all 1 boundary 2 earliest 4 latest 5} $which]
  set in [open $dir/insertion_[dict get $::corner_tags $corner].txt]
  set points {}
  foreach line [split [string trim [read $in]] \n] {
    if {[llength $line] <= $column} {
      error "read_insertion: no $which figure in '$line'"
    }
    lappend points [list [lindex $line 3] [lindex $line $column]]
  }
  close $in
  set points [lsort -real -index 0 $points]
  set edge [expr {min(max($edge, [lindex $points 0 0]), [lindex $points end 0])}]
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lassign $low low_edge low_value
    lassign $high high_edge high_value
    if {$edge <= $high_edge} {
      return [expr {$low_value + ($high_value - $low_value) * ($edge - $low_edge) / ($high_edge - $low_edge)}]
    }
  }
  return [lindex $points end 1]
}

# Clock pins of the registers that capture from the given input pins or
# ports through logic alone, or launch into the given output pins or ports.
proc facing_registers {inputs outputs} {
  set pins {}
  if {[llength $inputs]} {
    set pins [get_fanout -from $inputs -endpoints_only]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only]
  }
  set clock_pins {}
  foreach pin $pins {
    set inst [get_property $pin instance]
    if {$inst eq ""} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    if {[llength $clock_pin] == 1} {
      dict set clock_pins [get_full_name $clock_pin] 1
    }
  }
  return [dict keys $clock_pins]
}

# Clock arrival at register clock pins given by name, midway between early
# and late, in ps.
proc pin_arrivals {names corner} {
  set arrivals {}
  foreach name $names {
    sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $name]]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "pin_arrivals: no rising clock at $name"
    }
    lappend arrivals [expr {($early + $late) / 2}]
  }
  return $arrivals
}

proc mean_pin_arrival {names corner} {
  set arrivals [pin_arrivals $names $corner]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Clock pins of a level's port registers: those on its data ports, leaving
# out the clock, test and scan ports.
proc data_port_registers {clock} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni [list $clock test_mode scan_en] && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  return [facing_registers $inputs $outputs]
}

# Arrival of a clock at an instance pin, midway between early and late, in ps.
proc pin_arrival {inst pin corner} {
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 \
    [get_pins [$inst getName]/$pin]]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "pin_arrival: no rising clock at [$inst getName]/$pin"
  }
  return [expr {($early + $late) / 2}]
}

# The rising edge (slew) of a clock at an instance pin, the late one, in ps.
proc pin_edge {inst pin corner} {
  sta::with_output_to_variable text [list report_slews -scene $corner [get_pins [$inst getName]/$pin]]
  if {![regexp {\^ ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "pin_edge: no rising edge at [$inst getName]/$pin"
  }
  return $late
}

# Latency of each hardened block's registers (the arrival at its clock pin and
# its own insertion delay) against the mean latency of the level's registers.
proc report_block_clocks {name clock insertion_dir} {
  set report $::build/reports/${name}_blocks.rpt
  set out [open $report w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set insertion [read_insertion $insertion_dir $corner]
    set own [mean_clock_arrival $clock $corner]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK" || [$inst findITerm $clock] eq "NULL"} {
        continue
      }
      set pin [pin_arrival $inst $clock $corner]
      set latency [expr {$pin + $insertion}]
      set line [format "%-6s %-12s pin %6.1f ps  registers %6.1f ps  own mean %6.1f ps  apart %6.1f ps" \
        $corner [$inst getName] $pin $latency $own [expr {$latency - $own}]]
      puts $out $line
      puts "$name: $line"
    }
  }
  close $out
}
