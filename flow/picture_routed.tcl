# ------------------------------------------------------------------------------
# picture_routed.tcl     Layout picture of a routed level
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ------------------------------------------------------------------------------
# View: macros, signal and clock wires on the upper layers, no supplies
# ------------------------------------------------------------------------------

# Only the layers of the long routes are drawn (M5 and up), because the lower
# ones fill the picture at a scale that keeps the file small.
gui::set_display_controls "Layers/*" visible false
foreach layer $::env(IMAGE_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::fit

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
exit
