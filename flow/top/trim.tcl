# ------------------------------------------------------------------------------
# trim.tcl               Slice clock buffers trimmed on the detailed routes
# ------------------------------------------------------------------------------

# The global-route stage chose each slice's clock buffers on estimated wires
# and on the span of the slice's port registers from its timing views, and the
# flat timing of the signed-off layouts then found slices 2 to 7 late by 2 to
# 7 ps, so that register pairs across their boundaries lay up to 17.5 ps apart
# against the 15 ps window. This stage reads the tables that trim_measure.tcl
# wrote from the flat timing of the detailed routes of stage TRIM_FROM
# (TRIM_TABLES, one a corner) and, for each slice, takes the choice of buffer
# cells whose worst pair at either corner is nearest to zero: the cells as
# laid out where they are within 0.3 ps of it, else a resize of the buffers in
# front of the clock pin, or one more buffer in front of a lone one where that
# is better by more than 0.3 ps. Only those buffers move in legalization, and
# only their nets are routed again; the result is stage TRIM_TO. The flow runs
# it twice, since an added buffer's wires are only estimated in the tables
# (slice 2 of release 1.3's top came out 1.3 ps from its table at FF).

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set from $::env(TRIM_FROM)
set to   $::env(TRIM_TO)
load_stage $from
set_propagated_clock [all_clocks]
clock_wires

set top_layer M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
set report [open $build/reports/$to.rpt w]

proc say {text} {
  puts $::report $text
  puts "trim: $text"
}

# ------------------------------------------------------------------------------
# Choices from the tables
# ------------------------------------------------------------------------------

# options: slice -> {kind cells} -> corner -> {low high}; laid: slice -> cells
set options {}
set laid {}
set chains {}
set corners_read {}
foreach table $::env(TRIM_TABLES) {
  set in [open $table]
  foreach line [split [string trim [read $in]] \n] {
    set fields [split $line \t]
    if {[llength $fields] < 7} {
      error "trim: short line in $table: $line"
    }
    lassign $fields kind corner slice chain cells low high
    if {![string is double -strict $low] || ![string is double -strict $high]} {
      error "trim: unparsed skew in $table: $line"
    }
    dict set corners_read $corner 1
    switch -- $kind {
      laid {
        dict set laid $slice $cells
        dict set chains $slice $chain
        dict set options $slice [list choice $cells] $corner [list $low $high]
      }
      choice - add {
        dict set options $slice [list $kind $cells] $corner [list $low $high]
      }
      default {
        error "trim: unknown line in $table: $line"
      }
    }
  }
  close $in
}
if {[lsort [dict keys $corners_read]] ne {FF SS}} {
  error "trim: tables of corners [dict keys $corners_read], SS and FF expected"
}

# The worst pair of an option over both corners, in ps
proc worst {option} {
  set value 0
  dict for {corner range} $option {
    lassign $range low high
    set value [expr {max($value, abs($low), abs($high))}]
  }
  return $value
}

set picked {}
dict for {slice choices} $options {
  set chain [split [dict get $chains $slice] ,]
  set kept [dict get $laid $slice]
  set best {}
  dict for {key option} $choices {
    if {[dict size $option] != 2} {
      error "trim: $slice $key lacks a corner"
    }
    set value [worst $option]
    if {$best eq {} || $value < [lindex $best 1]} {
      set best [list $key $value]
    }
  }
  lassign $best key value
  set laid_value [worst [dict get $choices [list choice $kept]]]
  # The cells as laid out where they are nearly as good, and a resize before
  # an added buffer.
  if {$laid_value <= $value + 0.3} {
    set key [list choice $kept]
  } elseif {[lindex $key 0] eq "add"} {
    set resize {}
    dict for {other option} $choices {
      if {[lindex $other 0] eq "choice" && ($resize eq {} || [worst $option] < [lindex $resize 1])} {
        set resize [list $other [worst $option]]
      }
    }
    if {[lindex $resize 1] <= $value + 0.3} {
      set key [lindex $resize 0]
    }
  }
  set option [dict get $choices $key]
  dict set picked $slice [list $key $chain]
  say [format "%s laid %s, worst %.1f ps; %s %s, worst %.1f ps (SS %s..%s, FF %s..%s)" \
    $slice $kept $laid_value [lindex $key 0] [lindex $key 1] [worst $option] \
    {*}[dict get $option SS] {*}[dict get $option FF]]
}

# ------------------------------------------------------------------------------
# Resize and add
# ------------------------------------------------------------------------------

global_route -start_incremental
set moved {}
set touched {}

proc touch_nets {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] 1
    }
  }
}

dict for {slice item} $picked {
  lassign $item key chain
  lassign $key kind cells
  set cells [split $cells ,]
  set insts [lmap name $chain { $block findInst $name }]
  foreach inst $insts name $chain {
    if {$inst eq "NULL"} {
      error "trim: no instance $name"
    }
  }
  set changed 0
  foreach inst $insts cell [lrange $cells 0 [expr {[llength $insts] - 1}]] {
    if {[[$inst getMaster] getName] ne $cell} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set changed 1
    }
  }
  if {$kind eq "add"} {
    # The new buffer feeds the lone one and stands beside it, away from the
    # slice's clock pin.
    set inst [lindex $insts 0]
    set feed [[$inst findITerm A] getNet]
    unset_dont_touch [get_nets [$feed getName]]
    set added [$block findInst [[insert_buffer -buffer_cell [lindex $cells 1] \
      -load_pins [list [$inst getName]/A] -buffer_name clkbuf_slice -net_name clknet_slice] getName]]
    lassign [[[$block findInst $slice] findITerm clk_cal] getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 > $pin_x} {
      set x [$box xMax]
    } else {
      set x [expr {[$box xMin] - [ord::microns_to_dbu 1.6]}]
    }
    place_in_row $added $x [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend insts $added
    set changed 1
    say "$slice: [$added getName] [lindex $cells 1] added in front of [$inst getName]"
  }
  if {$changed} {
    foreach inst $insts {
      $inst setPlacementStatus PLACED
      lappend moved $inst
      touch_nets $inst
    }
  }
}

# Only the trimmed buffers move in legalization.
set status {}
foreach inst [$block getInsts] {
  if {$inst ni $moved && [$inst isPlaced]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
foreach inst $moved {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
foreach name [dict keys $touched] {
  set_dont_touch [get_nets $name]
}
say "[llength $moved] buffers resized, added or kept in a changed chain; [dict size $touched] nets routed again"

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/${to}_congestion.rpt
file delete $build/$to.stop
detailed_route -output_drc $build/reports/${to}_drc.rpt -droute_stop_file $build/$to.stop \
  -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
save_stage $to
close $report

# ------------------------------------------------------------------------------
# Timing of the trimmed routes
# ------------------------------------------------------------------------------

# In the router's own extraction; the flat timing of the trimmed routes
# (trim/8_trim_SS.tsv and _FF.tsv) is the stage's record of the window.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage $to
report_block_clocks $to clk_cal $::env(SLICE_REPORTS)
