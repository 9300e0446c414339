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

# The insertion delay from the clock pin, over all registers and over those
# at the data ports, which face the top's registers. The top's tree is held
# to the second, and to the earliest and latest of them.
set boundary [data_port_registers clk_cal]

# The latency grows with the edge at the clock pin, by some 10 ps at SS for
# a 100 ps edge, so it is written for edges of 0 to 100 ps and the top reads
# it at the edge that its own buffer gives.
set out [open $build/reports/insertion_$corner.txt w]
foreach edge {0 20 40 60 80 100} {
  set_input_transition $edge [get_ports clk_cal]
  set insertion [mean_clock_arrival clk_cal $corners]
  set arrivals [pin_arrivals $boundary $corners]
  set boundary_insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts $out [format "%s %.1f %.1f %d %.1f %.1f" $corner $insertion $boundary_insertion $edge $earliest $latest]
  puts [format "insertion at %s with a %d ps edge: %.1f ps, %.1f ps (%.1f to %.1f) at the %d port registers" \
    $corner $edge $insertion $boundary_insertion $earliest $latest [llength $boundary]]
}
close $out
