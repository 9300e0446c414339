# ------------------------------------------------------------------------------
# boundary_vt.tcl        Cell flavours at the level boundary
# ------------------------------------------------------------------------------

# The slice's port registers, or the top's drivers of slice inputs, counted by
# flavour. SLVT there speeds the boundary paths, which flat hold at FF must
# allow.
source $::env(FLOW_DIR)/common.tcl
read_db $build/final.odb
timing_setup

proc flavour {master} {
  if {[string match *_SL $master]} {
    return SLVT
  } elseif {[string match *_L $master]} {
    return LVT
  }
  return RVT
}

set counts {SLVT 0 LVT 0 RVT 0}
set names {}
if {$design eq "tcal_slice"} {
  set what "port registers"
  foreach pin [data_port_registers clk_cal] {
    set master [get_property [get_property [get_pins $pin] instance] ref_name]
    dict incr counts [flavour $master]
    if {[flavour $master] eq "SLVT"} {
      lappend names [get_full_name [get_property [get_pins $pin] instance]]
    }
  }
} else {
  set what "drivers of slice inputs"
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || ![$term isInputSignal] || [[$term getMTerm] getName] eq "clk_cal"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          dict set drivers [[$other getInst] getName] [[[$other getInst] getMaster] getName]
        }
      }
    }
  }
  dict for {name master} $drivers {
    dict incr counts [flavour $master]
    if {[flavour $master] eq "SLVT"} {
      lappend names $name
    }
  }
}
puts "boundary $design: $what SLVT [dict get $counts SLVT] LVT [dict get $counts LVT] RVT [dict get $counts RVT]"
foreach name [lrange [lsort $names] 0 19] {
  puts "  SLVT $name"
}
