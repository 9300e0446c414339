# ------------------------------------------------------------------------------
# grid.tcl               Top power grid: spine mesh, M7 to M9 over all
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $build/floorplan_plan.tcl
load_stage 1_floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Spine grid, and the upper straps out to the die edge
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

lassign $strap_M5 width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $strap_M6 width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

foreach layer {M7 M8 M9} {
  lassign [set strap_$layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -extend_to_boundary
}

# The via arrays between M6 and M7 and between M8 and M9 get wider cut
# pitches, because the default ones break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slices: dense M7 straps over their M6 supply pins
# ------------------------------------------------------------------------------

define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo $macro_halo
lassign $strap_M7_slices width spacing pitch offset
add_pdn_stripe -grid slices -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_grid
