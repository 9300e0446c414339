# ------------------------------------------------------------------------------
# flat_timing.tcl        Flat timing of the top and its slices
# ------------------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set signoff    $::env(SIGNOFF_DIR)
set design     $::env(DESIGN)
set corner     $::env(CORNER)
set skew_limit $::env(SKEW_LIMIT)
set started    [clock seconds]

set_thread_count $::env(THREADS)

# Result file and faults
set result [open $::env(RESULT_FILE) w]
set faults 0

# Every register pair across a slice boundary, with both latencies, beside it
set pair_file [open [file rootname $::env(RESULT_FILE)].pairs w]

proc record {args} {
  puts $::result [join $args \t]
}

proc fault {text} {
  incr ::faults
  record fault $text
  puts "FAULT: $text"
}

# A register pair outside the clock window is no slack fault: the window has
# a verdict of its own.
set window_misses 0

proc window_miss {text} {
  incr ::window_misses
  record window_miss $text
  puts "WINDOW: $text"
}

proc ps {value} {
  format %.1f $value
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

# The session holds one corner, because with several loaded the clock
# latencies of one corner mix with the data of another.
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
set sram_masters {fakeram_256x64 fakeram7_64x256}
foreach master $sram_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

# Linked from Liberty alone, the top keeps each slice as a hierarchical
# instance of the slice's own netlist.
read_verilog $signoff/tcal_slice/layout/final.v
if {$design eq "tcal_top"} {
  read_verilog $signoff/tcal_top/layout/final.v
}
link_design $design

set slices [get_cells -quiet -filter "ref_name == tcal_slice" *]
if {$design eq "tcal_top" && [llength $slices] != 8} {
  error "[llength $slices] slice instances in tcal_top, 8 expected"
}

# Parasitics of the level and of each slice copy
read_spef $signoff/$design/parasitics/$corner.spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $signoff/tcal_slice/parasitics/$corner.spef
}

# Drivers of dangling nets (unused adder carries, unread input ports) have no
# parasitics. Any other driver without them means that a file missed part of
# the design.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set dangling 0
set missing  0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr dangling
  } else {
    incr missing
    fault "no parasitics at $name"
  }
}
record annotation $dangling $missing

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# The slice's constraints double the derate of its SRAMs, whose view is
# typical only. The top's constraints don't name them, so it is set here.
if {$design eq "tcal_top"} {
  set srams [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late  1.10 -cell_delay $srams
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

# No endpoint is expected to be untimed in either mode.
sta::with_output_to_variable unconstrained {
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock]
}
puts $unconstrained
set untimed 0
foreach line [split $unconstrained \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    incr untimed $count
    fault "$count $what"
  }
}
if {!$clean && !$untimed} {
  fault "check_setup found gaps it did not count"
}
record unconstrained $untimed

# ------------------------------------------------------------------------------
# Worst slack over all paths
# ------------------------------------------------------------------------------

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc end_names {end} {
  list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

foreach {check side} {setup max hold min} {
  set end [worst_end [find_timing_paths -path_delay $side -group_path_count 1]]
  if {$end eq ""} {
    error "no $check path found"
  }

  # Failing endpoints
  set failing 0
  foreach other [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $other slack] < 0} {
      incr failing
    }
  }
  record worst $check [ps [get_property $end slack]] $failing {*}[end_names $end]
  if {[get_property $end slack] < 0} {
    fault "$check slack [ps [get_property $end slack]] ps at [get_full_name [get_property $end endpoint]], $failing endpoints failing"
  }
}

# The worst path into each unit, for the logic budgets
if {[info exists ::env(UNIT_REPORT)] && $::env(UNIT_REPORT) ne ""} {
  source [file join [file dirname [file normalize [info script]]] .. budget unit_paths.tcl]
  report_unit_paths $::env(UNIT_REPORT) "" 300
}

# ------------------------------------------------------------------------------
# Registers of each block
# ------------------------------------------------------------------------------

# A block is a slice instance in the top, or the whole design alone.
set blocks {}
if {$design eq "tcal_top"} {
  foreach slice $slices {
    dict set blocks [get_full_name $slice] {}
  }
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    set block [lindex [split $name /] 0]
    if {[dict exists $blocks $block] && $name ne $block} {
      dict lappend blocks $block $register
    }
  }
} else {
  dict set blocks $design [all_registers -cells]
}

# ------------------------------------------------------------------------------
# Paths inside each block
# ------------------------------------------------------------------------------

# Register to register only
dict for {block registers} $blocks {
  foreach {check side} {setup max hold min} {
    set end [worst_end [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1]]
    if {$end eq ""} {
      error "no $check path inside $block"
    }
    record inside $block $check [ps [get_property $end slack]] {*}[end_names $end]
  }
}

# ------------------------------------------------------------------------------
# Paths across each slice boundary
# ------------------------------------------------------------------------------

# Clock latency of a register, midway between early and late, so that the
# derates cancel.
proc latency {clock_pin} {
  expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}
}

proc launch_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock == 1"
}

# Worst path through the pins of each direction
foreach slice $slices {
  set block [get_full_name $slice]
  foreach {direction pin_direction} {into input out output} {
    set pins [get_pins $block/* -filter "direction == $pin_direction"]
    set pairs {}
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 10 -unique_paths_to_endpoint]
      set end [worst_end $ends]
      if {$end eq ""} {
        error "no $check path $direction $block"
      }
      set endpoints [lsort -unique [lmap each $ends { get_full_name [get_property $each endpoint] }]]
      record across $block $direction $check [ps [get_property $end slack]] [llength $endpoints] {*}[end_names $end]

      # Register pairs on the two sides of the boundary. A clock gate's
      # enable check is no such pair, because the gate sits ahead of its
      # registers in the tree.
      foreach end $ends {
        set launch  [launch_clock_pin [get_property $end startpoint]]
        set capture [get_property $end endpoint_clock_pin]
        if {[llength $launch] == 1 && $capture ne "" && [get_property $capture is_register_clock]} {
          dict set pairs [get_full_name $launch] [get_full_name $capture] \
            [list [expr {[latency $capture] - [latency $launch]}] [latency $launch] [latency $capture]]
        }
      }
    }

    # Largest skew in size
    set count 0
    set low   ""
    set high  ""
    set worst ""
    dict for {launch captures} $pairs {
      dict for {capture figures} $captures {
        lassign $figures skew launch_latency capture_latency
        puts $::pair_file [join [list $block $direction $launch $capture [ps $skew] \
          [ps $launch_latency] [ps $capture_latency]] \t]
        incr count
        if {$low eq "" || $skew < $low} {
          set low $skew
        }
        if {$high eq "" || $skew > $high} {
          set high $skew
        }
        if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
          set worst [list $skew $launch $capture]
        }
      }
    }
    if {!$count} {
      error "no register pair $direction $block"
    }
    record skew $block $direction $count [ps $low] [ps $high] [ps [lindex $worst 0]] {*}[lrange $worst 1 2]
    if {abs([lindex $worst 0]) > $skew_limit} {
      window_miss "skew [ps [lindex $worst 0]] ps $direction $block, from [lindex $worst 1] to [lindex $worst 2]"
    }
  }
}

# ------------------------------------------------------------------------------
# Mean latency of each slice against the top's own registers
# ------------------------------------------------------------------------------

# For comparison with the top's layout, which balanced the slices by these
# means. The SRAMs are left out of them.
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

if {$design eq "tcal_top"} {
  set latencies {}
  foreach pin [all_registers -rise_clock clk_cal -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] in $sram_masters} {
      continue
    }
    set block [lindex [split [get_full_name $pin] /] 0]
    if {![dict exists $blocks $block]} {
      set block top
    }
    dict lappend latencies $block [latency $pin]
  }
  set own [mean [dict get $latencies top]]
  record latency top [ps $own]
  foreach block [dict keys $blocks] {
    record latency $block [ps [mean [dict get $latencies $block]]] [ps [expr {[mean [dict get $latencies $block]] - $own}]]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

record seconds [expr {[clock seconds] - $started}]
record window [expr {$window_misses ? "FAIL" : "PASS"}] $window_misses
record verdict [expr {$faults ? "FAIL" : "PASS"}]
close $result
close $pair_file
puts "clock window $design $corner: [expr {$window_misses ? "FAIL, $window_misses blocks and directions over $skew_limit ps" : "PASS"}]"
puts "flat timing $design $corner: [expr {$faults ? "FAIL, $faults faults" : "PASS"}]"
exit [expr {$faults ? 1 : 0}]
