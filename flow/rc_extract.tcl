# ------------------------------------------------------------------------------
# rc_extract.tcl         Netlist and parasitics of a routed DEF, for flat timing
# ------------------------------------------------------------------------------

# Runs in OpenROAD, whose extraction the sign-off uses: the router's own put
# 6% more capacitance on the top's nets (67.8 against 64.1 pF, release 1.3's
# top) and moved the slices' clock windows by up to 2.5 ps, which is the
# size of the window's margin. The DEF is read with the kit's LEFs, every via
# layer is given the kit's resistance, and the netlist and the parasitics are
# written from the same database.
#
# Inputs: PLATFORM_DIR, LEFS, DEF_FILE, SPEF_FILE, VERILOG_FILE.

set platform $::env(PLATFORM_DIR)

# The technology LEF gives the cut layers no resistance. The kit's RC
# settings (setRC.tcl) give each via layer its resistance in kilohm; the
# database takes it in ohm.
proc kit_via_resistance {} {
  set in [open $::platform/setRC.tcl]
  set text [read $in]
  close $in
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
      set layer [[ord::get_db_tech] findLayer $via]
      if {$layer eq "NULL"} {
        continue
      }
      $layer setResistance [expr {$kohm * 1000.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "kit_via_resistance: no via resistance in $::platform/setRC.tcl"
  }
  return $count
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
puts "rc_extract: [kit_via_resistance] via layers given the kit's resistance"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
write_verilog $::env(VERILOG_FILE)
puts "rc_extract: $::env(SPEF_FILE)"
