# ------------------------------------------------------------------------------
# scan.tcl               Scan flop swap and chain stitching by location
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# DFFHQN and SDFH both give QN = !D with the scan enable low, so the swap keeps
# every register's polarity and needs no inverter. In shift each stage inverts.
proc scan_swap {swap_map enable_port exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master_name -> base suffix]} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name $exclude]} {
      incr kept
      continue
    }
    set target [$db findMaster "[dict get $swap_map $base]$suffix"]
    if {$target eq "NULL"} {
      error "scan_swap: no scan twin for $master_name"
    }

    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $target $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan_swap: $swapped flops swapped, $kept kept off the chains"
  return $swapped
}

proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Scan flops with their places, on one clock if a clock port is named. A flop
# behind a clock gate counts on the gate's clock.
proc scan_flops {{clock {}}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {$clock ne {} && ![scan_on_clock [[$inst findITerm CLK] getNet] $clock]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  return $flops
}

proc scan_on_clock {net clock} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $clock} {
      return 1
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        return [scan_on_clock [[$driver findITerm CLK] getNet] $clock]
      }
      if {[string match BUF* $master] || [string match CLKBUF* $master]} {
        return [scan_on_clock [[$driver findITerm A] getNet] $clock]
      }
    }
  }
  return 0
}

# With the pins on the east or west edge, the flops are cut into bands of equal
# count from south to north. Each chain runs away from the pin edge along the
# lower half of its band and back along the upper half, so it starts and ends
# near the pins. With its input on the south edge and its output on the north
# one (pin_edge north), a chain takes a strip of equal count from west to east
# and runs up it.
proc scan_bands {flops count pin_edge} {
  set total [llength $flops]
  if {$total < $count} {
    error "scan_bands: $total flops for $count chains"
  }
  set across [expr {$pin_edge eq "north" ? 1 : 2}]
  set along [expr {3 - $across}]
  set flops [lsort -integer -index $across $flops]
  set away [expr {$pin_edge eq "east" ? "-decreasing" : "-increasing"}]
  set back [expr {$pin_edge eq "east" ? "-increasing" : "-decreasing"}]
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    if {$pin_edge eq "north"} {
      set entries [lsort -integer -increasing -index $along $band]
    } else {
      set middle [expr {[llength $band] / 2}]
      set entries [concat \
        [lsort -integer $away -index $along [lrange $band 0 [expr {$middle - 1}]]] \
        [lsort -integer $back -index $along [lrange $band $middle end]]]
    }
    set order {}
    foreach entry $entries {
      lappend order [lindex $entry 0]
    }
    lappend orders $order
  }
  return $orders
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Joins the flops in order from a source net; returns the last flop's output.
proc scan_link {source order} {
  set block [ord::get_db_block]
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set term [$inst findITerm QN]
    set source [$term getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_net_[$inst getId]"]
      $term connect $source
    }
  }
  return $source
}

proc scan_port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# A scan output that the netlist ties low, or feeds straight from a scan input,
# is taken off that net, and a tie cell or buffer left driving nothing goes.
# A net that keeps the port's name after the port leaves it is renamed,
# because a written netlist would join it to the port again, with two
# drivers on one wire.
proc scan_drive_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan_remove_dangling $old
  }
  set namesake [$block findNet $port_name]
  if {$namesake ne "NULL" && $namesake ne $net} {
    $namesake rename "scan_net_[$namesake getId]"
  }
  $bterm connect $net
}

proc scan_drive_pin {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    scan_remove_dangling $old
  }
  $term connect $net
}

proc scan_remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      return
    }
    lappend drivers [$term getInst]
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} {
        scan_remove_dangling $input
      }
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
}

proc scan_report {file lengths} {
  file mkdir [file dirname $file]
  set out [open $file w]
  puts $out "chains [llength $lengths]"
  puts $out "lengths $lengths"
  close $out
  puts "scan: [llength $lengths] chains, lengths $lengths"
}

# ------------------------------------------------------------------------------
# Chain ends after the clock tree
# ------------------------------------------------------------------------------

# The scan input pin or port that a net feeds, through buffers and pairs of
# inverters that repair put on the scan links
proc scan_next {net} {
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {!$inverted && [string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master] && !$inverted} {
        return $term
      }
      if {$pin eq "A" && ([string match BUF* $master] || [string match INV* $master])} {
        set flip [string match INV* $master]
        lappend nets [list [[[$term getInst] findITerm Y] getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return NULL
}

proc scan_successor {inst} {
  set next [scan_next [[$inst findITerm QN] getNet]]
  if {$next eq "NULL"} {
    error "scan: no successor of [$inst getName]"
  }
  return $next
}

# The flops of each chain in order, from scan_in[k] to scan_out[k]
proc scan_chain_orders {count} {
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set first [scan_next $net]
    if {$first eq "NULL" || [string match *BTerm* $first]} {
      error "scan: no flop on chain $chain"
    }
    set inst [$first getInst]
    while {$inst ne "NULL"} {
      lappend order $inst
      set next [scan_successor $inst]
      if {[string match *BTerm* $next]} {
        if {[$next getName] ne "scan_out\[$chain\]"} {
          error "scan: chain $chain ends on [$next getName]"
        }
        break
      }
      set inst [$next getInst]
    }
    lappend orders $order
  }
  return $orders
}

# Two flops that are not neighbours on a chain trade places
proc scan_trade_places {first second} {
  set first_next [scan_successor $first]
  set second_next [scan_successor $second]
  set first_in [[$first findITerm SI] getNet]
  set second_in [[$second findITerm SI] getNet]
  [$first findITerm SI] disconnect
  [$second findITerm SI] disconnect
  [$first findITerm SI] connect $second_in
  [$second findITerm SI] connect $first_in
  foreach {next inst} [list $first_next $second $second_next $first] {
    set net [[$inst findITerm QN] getNet]
    if {[string match *BTerm* $next]} {
      scan_drive_port [$next getName] $net
    } else {
      scan_drive_pin $next $net
    }
  }
}

# Flops on the chain that starts at a net, up to the scan output port named
proc scan_length {net port} {
  set first [scan_next $net]
  if {$first eq "NULL" || [string match *BTerm* $first]} {
    error "scan: no flop on the chain to $port"
  }
  set inst [$first getInst]
  set length 0
  while {$inst ne "NULL"} {
    incr length
    set next [scan_successor $inst]
    if {[string match *BTerm* $next]} {
      if {[$next getName] ne $port} {
        error "scan: chain to $port ends on [$next getName]"
      }
      break
    }
    set inst [$next getInst]
  }
  return $length
}
