# ------------------------------------------------------------------------------
# metal_final.tcl        Database, netlist and timing of the spliced DEF
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
read_def $::env(ECO_DIR)/final.def
set block [ord::get_db_block]

# The spliced DEF is the layout. The database is read from it, and its DEF
# written again must equal it.
write_db $::env(ECO_DIR)/final.odb
write_def $::env(ECO_DIR)/final_again.def
write_verilog $::env(ECO_DIR)/final.v

# ------------------------------------------------------------------------------
# Routed timing and rule check
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
timing_setup
set_propagated_clock [all_clocks]
set ::build $::env(ECO_DIR)
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage metal_final
drt::check_drc -output_file $::env(ECO_DIR)/reports/metal_final_drc.rpt

# ------------------------------------------------------------------------------
# Paths through the changed nets
# ------------------------------------------------------------------------------

set report $::env(ECO_DIR)/reports/metal_paths.rpt
set out [open $report w]
close $out
set changed {}
foreach list {kept_nets.txt fresh_nets.txt} {
  set in [open $::env(ECO_DIR)/$list]
  lappend changed {*}[split [string trim [read $in]] \n]
  close $in
}
foreach name $changed {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$net eq ""} {
    error "metal_final: no net $name"
  }
  foreach {corner side} {slow max fast min} {
    report_checks -through $net -path_delay $side -corner $corner -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
    set path [lindex [find_timing_paths -through $net -path_delay $side -corner $corner] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [expr {[$path slack] * 1e12}]]}]
    puts "metal_final: $name $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack ps"
  }
}
