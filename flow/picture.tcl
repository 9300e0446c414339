# ------------------------------------------------------------------------------
# picture.tcl            Layout picture of a placed stage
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
# View: macros, regions and keep-outs, cells as placement density
# ------------------------------------------------------------------------------

# The picture needs the graphical mode (offscreen), where the display controls
# and save_image work on the whole die. Cells are drawn as a density map of
# 3 um bins, because single cells vanish at a scale that keeps the file small.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
gui::fit

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
exit
