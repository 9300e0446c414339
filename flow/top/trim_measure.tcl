# ------------------------------------------------------------------------------
# trim_measure.tcl       Clock window of each slice, flat, for each choice of its
#                        clock pin buffers, at one corner
# ------------------------------------------------------------------------------

# The top's routed netlist and parasitics, with every slice's final netlist and
# parasitics under its instance, are timed flat at one corner, as the clock
# window is judged: every register pair on a worst path across a slice
# boundary, each latency midway between early and late, the skew being the
# capture latency less the launch latency. For each slice, every cell of
# TRIM_CELLS is tried on each buffer of the chain in front of its clock pin
# (clkbuf_slice*, at most two, all combinations), and the lowest and highest
# skew of that slice's pairs are written for each choice. Where the chain has
# one buffer, the same is done with one more buffer put in front of it (kind
# "add"), since one buffer's cells lie up to 20 ps apart at SS. The other
# slices keep their cells meanwhile. With TRIM_CELLS empty, only the cells as
# laid out are judged (a report of the layout).
#
# Inputs: PLATFORM_DIR, CORNER (SS, FF or TT), TOP_NETLIST, TOP_SPEF,
# SLICE_NETLIST, SLICE_SPEF, SDC_FILE, TRIM_CELLS, RESULT_FILE, THREADS.

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set_thread_count $::env(THREADS)

foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
foreach master {fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tcal_top

set slices [lsort [lmap cell [get_cells -filter "ref_name == tcal_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 8} {
  error "trim_measure: [llength $slices] slice instances, 8 expected"
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set result [open $::env(RESULT_FILE) w]
proc record {args} {
  puts $::result [join $args \t]
  flush $::result
}

# Latencies read in the timer's unit, ps here.
proc ps {value} {
  format %.1f $value
}

# ------------------------------------------------------------------------------
# Register pairs across each boundary
# ------------------------------------------------------------------------------

proc launch_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock == 1"
}

# Pairs of each slice: {launch capture} clock pins, from the worst setup and
# hold paths through its input and output pins, ten an endpoint.
set pairs {}
foreach slice $slices {
  set found {}
  foreach pin_direction {input output} {
    set pins [get_pins $slice/* -filter "direction == $pin_direction"]
    foreach side {max min} {
      foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 \
                     -endpoint_path_count 10 -unique_paths_to_endpoint] {
        set launch  [launch_clock_pin [get_property $end startpoint]]
        set capture [get_property $end endpoint_clock_pin]
        if {[llength $launch] == 1 && $capture ne "" && [get_property $capture is_register_clock]} {
          dict set found [list [get_full_name $launch] [get_full_name $capture]] 1
        }
      }
    }
  }
  set list {}
  foreach key [dict keys $found] {
    lassign $key launch capture
    lappend list [list [get_pins $launch] [get_pins $capture]]
  }
  if {![llength $list]} {
    error "trim_measure: no register pair across $slice"
  }
  dict set pairs $slice $list
  puts "trim_measure: $slice [llength $list] pairs"
}

proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Lowest and highest skew of a slice's pairs, in the timer's unit
proc skew_range {slice} {
  set low ""
  set high ""
  foreach pair [dict get $::pairs $slice] {
    lassign $pair launch capture
    set skew [expr {[latency $capture] - [latency $launch]}]
    if {$low eq "" || $skew < $low} {
      set low $skew
    }
    if {$high eq "" || $skew > $high} {
      set high $skew
    }
  }
  list $low $high
}

# ------------------------------------------------------------------------------
# Buffers in front of each slice's clock pin
# ------------------------------------------------------------------------------

proc pin_driver {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach other [get_pins -of_objects $net -filter "direction == output"] {
    return $other
  }
  error "trim_measure: no driver of $pin"
}

# The chain's buffers, the one at the pin first
proc slice_chain {slice} {
  set chain {}
  set pin $slice/clk_cal
  while {[llength $chain] < 2} {
    set driver [pin_driver $pin]
    set inst [get_property $driver instance]
    set name [get_full_name $inst]
    if {![string match clkbuf_slice* $name]} {
      break
    }
    lappend chain $name
    set pin $name/A
  }
  return $chain
}

proc cell_of {inst} {
  get_property [get_cells $inst] ref_name
}

set cells {}
if {[info exists ::env(TRIM_CELLS)]} {
  set cells $::env(TRIM_CELLS)
}

# Every combination of the cells on the buffers of a chain
proc combinations {count cells} {
  if {$count == 0} {
    return [list {}]
  }
  set out {}
  foreach rest [combinations [expr {$count - 1}] $cells] {
    foreach cell $cells {
      lappend out [concat $rest [list $cell]]
    }
  }
  return $out
}

# One more buffer in front of a lone one, on the net that feeds it, which must
# feed nothing else. The timer drops that net's parasitics once its pins
# change, so its wire capacitance is set as a load in their place; the new
# buffer stands beside the old one, so the wire between them is left out.
proc wire_cap {net} {
  sta::with_output_to_variable text [list report_net [get_full_name $net]]
  if {![regexp {Wire capacitance: ([-\d.e]+)} $text -> cap]} {
    error "trim_measure: no wire capacitance of [get_full_name $net]"
  }
  return $cap
}

proc try_added {slice inst kept} {
  set feed [get_nets -of_objects [get_pins $inst/A]]
  set feed_name [get_full_name $feed]
  set loads [get_pins -of_objects $feed -filter "direction == input"]
  if {[llength $loads] != 1} {
    puts "trim_measure: $slice $feed_name has [llength $loads] loads, no buffer added"
    return
  }
  set cap [wire_cap $feed]
  set added clkbuf_slice_trial
  make_instance $added [lindex $::cells 0]
  make_net ${added}_net
  disconnect_pin $feed_name $inst/A
  connect_pin $feed_name $added/A
  connect_pin ${added}_net $added/Y
  connect_pin ${added}_net $inst/A
  set_load $cap [get_nets $feed_name]
  foreach choice [combinations 2 $::cells] {
    lassign $choice near far
    replace_cell [get_cells $inst] $near
    replace_cell [get_cells $added] $far
    lassign [skew_range $slice] low high
    record add $::corner $slice $inst,new [join $choice ,] [ps $low] [ps $high]
  }
  replace_cell [get_cells $inst] $kept
  disconnect_pin ${added}_net $inst/A
  disconnect_pin $feed_name $added/A
  disconnect_pin ${added}_net $added/Y
  delete_instance [get_cells $added]
  connect_pin $feed_name $inst/A
}

set started [clock seconds]
foreach slice $slices {
  set chain [slice_chain $slice]
  set kept [lmap inst $chain { cell_of $inst }]
  lassign [skew_range $slice] low high
  record laid $corner $slice [join $chain ,] [join $kept ,] [ps $low] [ps $high] \
    [llength [dict get $pairs $slice]]
  if {![llength $chain] || ![llength $cells]} {
    continue
  }
  foreach choice [combinations [llength $chain] $cells] {
    foreach inst $chain cell $choice {
      replace_cell [get_cells $inst] $cell
    }
    lassign [skew_range $slice] low high
    record choice $corner $slice [join $chain ,] [join $choice ,] [ps $low] [ps $high]
  }
  foreach inst $chain cell $kept {
    replace_cell [get_cells $inst] $cell
  }
  if {[llength $chain] == 1} {
    try_added $slice [lindex $chain 0] [lindex $kept 0]
  }
  puts "trim_measure: $slice [join $chain ,] done after [expr {[clock seconds] - $started}] s"
}
close $result
puts "trim_measure: $corner finished in [expr {[clock seconds] - $started}] s"
