# ------------------------------------------------------------------------------
# unit_paths.tcl         Worst setup path of each unit, with its make-up
# ------------------------------------------------------------------------------

# Unit of a pin: the first level below the design, with a slice copy's name
# kept in front in a flat design and generate indices folded together, so
# that the six banks count as one unit.
proc path_unit {name} {
  set prefix ""
  if {[regexp {^(u_slice_[0-9]+)/(.*)$} $name -> block rest]} {
    set prefix "u_slice_*/"
    set name $rest
  }
  if {[string first / $name] < 0} {
    return "${prefix}ports"
  }
  set first [lindex [split $name ./] 0]
  if {[regexp {^g_[a-z_]+\[[0-9]+\]$} $first]} {
    set second [lindex [split $name ./] 1]
    return "$prefix[regsub {\[[0-9]+\]} $first {[*]}].$second"
  }
  if {![regexp {^u_} $first]} {
    return "${prefix}top_level"
  }
  return "$prefix$first"
}

proc is_macro_pin {pin} {
  set inst [get_property $pin instance]
  if {$inst eq ""} {
    return 0
  }
  string match fakeram* [get_property $inst ref_name]
}

# The worst path into each unit at CORNER (empty for a session of one corner),
# among paths within SLACK_MAX ps,
# written to FILE as one tab-separated line a unit: slack, launch time (clock
# arrival and clock-to-output), logic time, cell and wire shares, logic depth,
# whether it starts at an SRAM, start and end.
proc report_unit_paths {file corner slack_max} {
  set worst {}
  set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max $slack_max {*}$scene] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set points [get_property $end points]
    set first [lindex $points 0]
    set start [get_property $first pin]
    set sram [is_macro_pin $start]

    # Paths from an SRAM's output are kept apart, since that view is typical
    # only and carries twice the derate.
    set unit [path_unit $endpoint]
    if {$sram} {
      append unit "/sram"
    }
    set slack [get_property $end slack]
    if {[dict exists $worst $unit] && [lindex [dict get $worst $unit] 0] <= $slack} {
      continue
    }
    set launch [get_property $first arrival]
    set previous $launch
    set cells 0.0
    set wires 0.0
    set depth 0
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output"} {
        set cells [expr {$cells + $arrival - $previous}]
        incr depth
      } else {
        set wires [expr {$wires + $arrival - $previous}]
      }
      set previous $arrival
    }
    dict set worst $unit [list $slack $launch [expr {$previous - $launch}] $cells $wires $depth \
      $sram [get_full_name $start] $endpoint]
  }

  set out [open $file w]
  puts $out [join {unit slack_ps launch_ps logic_ps cells_ps wires_ps wire_share depth from_sram start end} \t]
  foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack launch logic cells wires depth sram start endpoint
    set share [expr {$logic > 0 ? 100.0 * $wires / $logic : 0.0}]
    puts $out [join [list $unit [format %.1f $slack] [format %.1f $launch] [format %.1f $logic] \
      [format %.1f $cells] [format %.1f $wires] [format %.0f%% $share] $depth $sram $start $endpoint] \t]
    puts [format "%-32s slack %7.1f  logic %6.1f ps  depth %2d  wires %3.0f%%" $unit $slack $logic \
      $depth $share]
  }
  close $out
}

# ------------------------------------------------------------------------------
# One level, placed
# ------------------------------------------------------------------------------

# Run alone, the script reads a placed stage of one level (STAGE) and times it
# with placement parasitics.
if {[info exists ::env(STAGE)]} {
  source $::env(FLOW_DIR)/common.tcl
  load_stage $::env(STAGE)
  estimate_parasitics -placement
  report_unit_paths $::env(RESULT_FILE) slow $::env(SLACK_MAX)
}
