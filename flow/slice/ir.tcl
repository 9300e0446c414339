# ------------------------------------------------------------------------------
# ir.tcl                 Static drop estimate of the placed slice
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $build/floorplan_plan.tcl
load_stage 5_stitch

# ------------------------------------------------------------------------------
# Power: vectorless, with the macros' own figures
# ------------------------------------------------------------------------------

set_power_activity -input -activity $power_activity
set_power_activity -input_port clk_cal -activity 2.0

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $power_macro_mw $master]} {
    set watts [expr {[dict get $power_macro_mw $master] / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner slow
  }
}

# ------------------------------------------------------------------------------
# Drop on each net, fed along the M6 straps (the pins)
# ------------------------------------------------------------------------------

set report $build/reports/ir.rpt
report_power -corner slow > $report
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $power_supply : 0.0}] -corner slow
  analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $build/reports/ir_$net.csv
}
puts "ir: limit $power_limit% of $power_supply V"
