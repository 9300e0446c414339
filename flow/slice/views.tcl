# ------------------------------------------------------------------------------
# views.tcl              Slice timing view of one corner
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
read_db $build/final.odb

# The view is written in a session of its own corner, from constraints without
# the port driving cells, which would otherwise be counted into every arc.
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
write_timing_model -library_name tcal_slice_$corner $::env(VIEW_DIR)/tcal_slice_$corner.lib

# The insertion delay from the clock pin, which the top's tree must meet.
set insertion [mean_clock_arrival clk_cal $corners]
set out [open $build/reports/insertion_$corner.txt w]
puts $out [format "%s %.1f" $corner $insertion]
close $out
puts [format "insertion at %s: %.1f ps" $corner $insertion]

