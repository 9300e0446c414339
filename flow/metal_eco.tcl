# ------------------------------------------------------------------------------
# metal_eco.tcl          Metal-only ECO: route the changed nets alone
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Pin edits
# ------------------------------------------------------------------------------

# Only connections may change: a cell added or removed would change the base
# layers.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_object {kind name} {
  foreach form [list [db_name $name] $name] {
    set object [$::block find$kind $form]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

set losing {}
set changed {}
set new_nets {}
set in [open $::env(EDITS)]
foreach line [split [string trim [read $in]] \n] {
  lassign [split $line \t] edit name pin kind net_name
  if {$edit ne "connect" || $kind ne "net"} {
    error "metal_eco: '$line' is not a metal-only edit"
  }
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    error "metal_eco: no cell $name"
  }
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    dict set losing [[$term getNet] getName] 1
    dict set changed [[$term getNet] getName] 1
    $term disconnect
  }
  set net [find_object Net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $net_name]]
    lappend new_nets [$net getName]
  }
  $term connect $net
  dict set changed [$net getName] 1
}
close $in

# A net that lost a pin is routed anew, because its wire still reaches that
# pin. A net that only gained one keeps its wire, and the router adds the way
# to the new pin.
foreach name [dict keys $losing] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal_eco: [dict size $changed] nets changed, [dict size $losing] routed anew, [llength $new_nets] new"

# ------------------------------------------------------------------------------
# Every other wire held
# ------------------------------------------------------------------------------

# The router may move any wire that it loads, so each net that must keep its
# wiring becomes a special net with its shapes as special wires, which the
# router treats as fixed. This session is a scratch copy: only the changed
# nets' wiring leaves it.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
proc hold_net {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set count 0
  $::walker begin $wire
  while {[$::walker next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$::shape xMin] - [$origin xMin]}] \
        [expr {[$::shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] \
        [$::shape xMax] [$::shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
puts "metal_eco: $held nets held with $shapes shapes"

# ------------------------------------------------------------------------------
# Route of the changed nets
# ------------------------------------------------------------------------------

set kept {}
set fresh {}
foreach name [dict keys $changed] {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    lappend kept $name
  } else {
    lappend fresh $name
  }
}
set cells [llength [$block getInsts]]
set top_layer $::env(TOP_LAYER)

proc route_round {name top} {
  set_routing_layers -signal M2-$top
  global_route -congestion_report_file $::env(ECO_DIR)/reports/metal_congestion_$name.rpt
  detailed_route -output_drc $::env(ECO_DIR)/reports/metal_route_drc_$name.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top -verbose 1
}

proc write_round {name nets} {
  set out [open $::env(ECO_DIR)/${name}_nets.txt w]
  foreach net_name $nets {
    set net [$::block findNet $net_name]
    if {[$net getWire] eq "NULL"} {
      error "metal_eco: $net_name has no wire after routing"
    }
    puts "metal_eco: routed $net_name, [llength [$net getITerms]] pins, length [[$net getWire] getLength]"
    puts $out $net_name
  }
  close $out
  write_def $::env(ECO_DIR)/scratch_$name.def
}

# Nets that kept their wire gain their new pins first, on any signal layer,
# because a limit below their wire would route them anew. The other changed
# nets wait as special nets without wire, which the router leaves alone.
foreach name $fresh {
  [$block findNet $name] setSpecial
}
if {[llength $kept] > 0} {
  route_round kept $top_layer
}
write_round kept $kept

# Then the nets without wire, up to NEW_WIRE_TOP alone, so that the masks
# above stay as they are
foreach name $kept {
  hold_net [$block findNet $name]
}
foreach name $fresh {
  [$block findNet $name] clearSpecial
}
if {[llength $fresh] > 0} {
  route_round fresh $::env(NEW_WIRE_TOP)
}
write_round fresh $fresh

if {[llength [$block getInsts]] != $cells} {
  error "metal_eco: the router changed the cell count from $cells to [llength [$block getInsts]]"
}
