# ------------------------------------------------------------------------------
# floorplan.tcl          Top outline, slice places, spine rows and pins
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $build/floorplan_plan.tcl

read_verilog $::env(NETLIST)
link_design $design
timing_setup

# ------------------------------------------------------------------------------
# Outline: rows in the spine only
# ------------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Every row is cut back to the spine, so the top's cells, taps and rails stay
# between the slice columns.
set block [ord::get_db_block]
lassign $spine spine_x1 spine_y1 spine_x2 spine_y2
set spine_x1 [ord::microns_to_dbu $spine_x1]
set spine_x2 [ord::microns_to_dbu $spine_x2]
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set first [expr {($spine_x1 - $x + $site_width - 1) / $site_width}]
  set count [expr {($spine_x2 - $x) / $site_width - $first}]
  odb::dbRow_create $block $name $site [expr {$x + $first * $site_width}] $y $orient HORIZONTAL \
    $count $site_width
}

# ------------------------------------------------------------------------------
# Slices, found by master and instance name
# ------------------------------------------------------------------------------

set slices 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $slice_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp $slice_pattern $name -> index]} {
    error "floorplan: slice $name has no index"
  }
  lassign [dict get $macro_places slice$index] place_master x y orient
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "slice %d %-24s %9.3f %9.3f %s" $index $name $x $y $orient]
  incr slices
}
if {$slices != [dict size $macro_places]} {
  error "floorplan: $slices slices placed of [dict size $macro_places]"
}

# ------------------------------------------------------------------------------
# Halos along the slices' pin edges
# ------------------------------------------------------------------------------

set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ------------------------------------------------------------------------------
# Taps and pins
# ------------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $build/pins.tcl

save_stage 1_floorplan
