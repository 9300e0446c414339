# ------------------------------------------------------------------------------
# placed_netlist.tcl     Netlist of a placement for the equivalence check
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

# Ports that the reference leaves out
set block [ord::get_db_block]
foreach name $::env(REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

# Taps and fill carry no logic.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
