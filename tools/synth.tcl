# ------------------------------------------------------------------------------
# synth.tcl              gatesyn script for the slice and the top
# ------------------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set sdc     $::env(SYNTH_SDC)
set sources $::env(SYNTH_SOURCES)
set units   $::env(SYNTH_UNITS)
set boxes   $::env(SYNTH_BLACKBOXES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library sets the units (ps, fF). The SRAM views are in ns and
# come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their RTL names and polarity, so that the equivalence and
# sign-off checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules while they are built, so that every cell can be counted
# against its unit. The netlist is written flat with the unit in each name.
if {[llength $units]} {
  set_keep_hierarchy $units
}

# ------------------------------------------------------------------------------
# Read and constrain
# ------------------------------------------------------------------------------

set read_options [list -top $top]
foreach box $boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, as sign-off
# times them once the tree is built. Without a latency synthesis would count
# them from the clock port, and add the tree's depth to every input budget and
# take it from every output budget, so each clock is ideal here.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, also where an enable is constant.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ------------------------------------------------------------------------------
# Synthesize
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

report_results                > $out/results.txt
report_cell_usage             > $out/cells_by_module.txt
report_cell_usage -flat       > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt
