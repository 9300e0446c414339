# ------------------------------------------------------------------------------
# eco_links.tcl          Timing of the scan links that an ECO made
# ------------------------------------------------------------------------------

# For each new flop of a netlist patch, the link from the register that it
# follows into its SI pin and the link from it into its successor's SI pin
# are timed in one mode and corner of a sign-off run: the run's netlist,
# parasitics and effective constraints, one corner loaded. A link without a
# timed path, or with negative slack, is a fault.

set platform $::env(PLATFORM_DIR)
set signoff  $::env(SIGNOFF_DIR)
set design   $::env(DESIGN)
set corner   $::env(CORNER)
set mode     $::env(MODE)


foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
foreach master {fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$master.lib
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}

read_verilog $signoff/layout/final.v
link_design $design
read_spef $signoff/parasitics/$corner.spef
# The run's effective constraints are written in ns.
set_cmd_units -time ns -capacitance fF
read_sdc $signoff/timing/$mode/$corner/effective.sdc
foreach extra $::env(EXTRA_SDC) {
  read_sdc $extra
}

# Links from the patch report: "NAME: clock ..., chain between P and S"
set links {}
set in [open $::env(PATCH_REPORT)]
foreach line [split [read $in] \n] {
  if {[regexp {^\s+(\S+): clock .*chain between (\S+) and (\S+)$} $line -> flop partner successor]} {
    lappend links [list $partner $flop] [list $flop $successor]
  }
}
close $in

set out [open $::env(RESULT_FILE) w]
puts $out "from\tto\tsetup_ps\thold_ps"
set faults 0
set worst_setup 1e9
set worst_hold 1e9
foreach link $links {
  lassign $link from to
  set pin [get_pins -quiet "$to/SI"]
  if {$pin eq ""} {
    puts "FAULT: no pin $to/SI"
    incr faults
    continue
  }
  set slacks {}
  foreach kind {max min} {
    set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "FAULT: no $kind path into $to/SI"
      incr faults
      lappend slacks nan
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property [get_property $path startpoint] instance]]
    if {$start ne $from} {
      puts "FAULT: the $kind path into $to/SI starts at $start, not $from"
      incr faults
    }
    set slack [expr {[get_property $path slack] * 1000.0}]
    lappend slacks $slack
  }
  lassign $slacks setup hold
  puts $out [format "%s\t%s\t%.1f\t%.1f" $from $to $setup $hold]
  if {$setup ne "nan" && $setup < $worst_setup} {set worst_setup $setup}
  if {$hold ne "nan" && $hold < $worst_hold} {set worst_hold $hold}
  if {($setup ne "nan" && $setup < 0) || ($hold ne "nan" && $hold < 0)} {
    puts [format "FAULT: link %s to %s, setup %.1f ps, hold %.1f ps" $from $to $setup $hold]
    incr faults
  }
}
close $out
puts [format "eco links: %s %s %s, %d links, worst setup %.1f ps, worst hold %.1f ps, %d faults" \
  $design $mode $corner [llength $links] $worst_setup $worst_hold $faults]
if {[llength $links] == 0 || $faults} {
  exit 1
}
