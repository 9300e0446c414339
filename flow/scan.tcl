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
# Stitch
# ------------------------------------------------------------------------------

# The flops are cut into as many bands as chains, with equal counts, from south
# to north. Each chain runs west along the lower half of its band and back east
# along the upper half, so it starts and ends near the pins on the east edge.
# With the pins on the west edge the two halves swap.
proc scan_stitch {chains input_port output_port {first_chain 0} {pin_edge east} {clock {}}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {$clock ne {}} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {![scan_on_clock $clock_net $clock]} {
        continue
      }
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "scan_stitch: $count flops for $chains chains"
  }

  set flops [lsort -integer -index 2 $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set outward [lrange $band 0 [expr {$middle - 1}]]
    set inward [lrange $band $middle end]
    if {$pin_edge eq "east"} {
      set order [concat [lsort -integer -decreasing -index 1 $outward] [lsort -integer -index 1 $inward]]
    } else {
      set order [concat [lsort -integer -index 1 $outward] [lsort -integer -decreasing -index 1 $inward]]
    }

    set port_index [expr {$first_chain + $chain}]
    set source [scan_port_net $block "${input_port}\[$port_index\]" input]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $source
      set source [scan_output_net $block $inst]
    }
    scan_drive_output $block "${output_port}\[$port_index\]" $source
    lappend lengths [llength $order]
  }
  puts "scan_stitch: [llength $lengths] chains, lengths $lengths"
  return $lengths
}

proc scan_on_clock {net clock} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        return [scan_on_clock [[$driver findITerm CLK] getNet] $clock]
      }
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $clock} {
      return 1
    }
  }
  return 0
}

proc scan_port_net {block port_name direction} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]"]
    $term connect $net
  }
  return $net
}

# A scan output that the netlist ties low keeps its tie cell until here: the
# tie is taken off and the port joins the chain's last flop.
proc scan_drive_output {block port_name net} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port_name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach term [$old getITerms] {
      set inst [$term getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 \
          && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}
