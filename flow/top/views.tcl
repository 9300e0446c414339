# ------------------------------------------------------------------------------
# views.tcl              Top timing view of one corner
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
read_db $build/final.odb

# As for the slice, the view is written in a session of its own corner, from
# constraints without the port driving cells.
set corner [dict get $corner_tags $corners]
set filtered $build/views_$corner.sdc
set in [open $::env(SDC_FILE)]
set out [open $filtered w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $out $line
  }
}
close $in
close $out
file mkdir $::env(VIEW_DIR)

set ::clock_tree_built 1
timing_setup $filtered
set_propagated_clock [all_clocks]

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
