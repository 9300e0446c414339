# ------------------------------------------------------------------------------
# place.tcl              First global placement of the slice
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $build/floorplan_plan.tcl
load_stage 3_swap

set_routing_layers -signal M2-M6 -clock M4-M6

# ------------------------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------------------------

# The unit that owns a macro is the instance two levels above it (the unit,
# then the SRAM wrapper). Its cells are kept in the channel in front of its
# column, so that each channel holds that column's two bank pipelines.
set block [ord::get_db_block]
set owners {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set owners [macro_role $inst] [join [lrange [split [$inst getName] .] 0 end-2] .]
  }
}

foreach {column spec} $unit_regions {
  lassign $spec roles boxes
  set region [odb::dbRegion_create $block $column]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  }
  set prefixes {}
  foreach role $roles {
    lappend prefixes "[dict get $owners $role]."
  }
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst isFixed]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $column: $members cells of [join $prefixes {, }]"
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

save_stage 4_place
