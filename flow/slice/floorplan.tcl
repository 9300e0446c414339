# ------------------------------------------------------------------------------
# floorplan.tcl          Slice outline, macros, keep-outs, taps and pins
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $build/floorplan_plan.tcl

read_verilog $::env(NETLIST)
link_design $design
timing_setup

# ------------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros, found by master and instance name
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set role [macro_role $inst]
  lassign [dict get $macro_places $role] place_master x y orient
  if {[$master getName] ne $place_master} {
    error "floorplan: $name is a [$master getName], its place is for $place_master"
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-8s %-40s %9.3f %9.3f %s" $role $name $x $y $orient]
}

# ------------------------------------------------------------------------------
# Halos and the hold band
# ------------------------------------------------------------------------------

# The halos are hard keep-outs. The band in front of the width table's write
# data is soft, because taps stand in its rows and hold buffers will go there.
# Stages that legalize cells before hold repair make it hard for that step.
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

lassign $hold_band x1 y1 x2 y2
set band [odb::dbBlockage_create $block \
  [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
  [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
$band setSoft

# ------------------------------------------------------------------------------
# Taps and pins
# ------------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $build/pins.tcl

save_stage 1_floorplan
