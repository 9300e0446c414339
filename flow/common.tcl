# ------------------------------------------------------------------------------
# common.tcl             Libraries, corners and timing set-up
# ------------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set build     $::env(BUILD_DIR)
set design    $::env(DESIGN)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Technology, cells and macros
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# ------------------------------------------------------------------------------
# Corners: SS for setup, FF for hold
# ------------------------------------------------------------------------------

# A timing view is written with its own corner alone (CORNERS), because with
# both loaded the fast view takes the slow corner's clock-to-output.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners

set corner_tags {slow SS fast FF typical TT}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
  set block_libs BLOCK_LIBS_$tag
  if {[info exists ::env($block_libs)]} {
    foreach lib $::env($block_libs) {
      read_liberty -corner $corner $lib
    }
  }
}

# ------------------------------------------------------------------------------
# Procedures shared by the stages
# ------------------------------------------------------------------------------

proc load_stage {name} {
  read_db $::build/$name.odb
  timing_setup
}

proc timing_setup {{sdc {}}} {
  if {$sdc eq {}} {
    set sdc $::env(SDC_FILE)
  }
  read_sdc $sdc
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# A slice macro's role: "table" by its master, "bankN" by its instance name.
proc macro_role {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq $::table_master} {
    return table
  }
  if {[regexp $::bank_pattern [$inst getName] -> index]} {
    return bank$index
  }
  error "macro $master [$inst getName] has no role"
}

proc save_stage {name} {
  write_db  $::build/$name.odb
  write_def $::build/$name.def
}

proc report_stage {name} {
  set report $::build/reports/$name.rpt
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_design_area >> $report
  puts "[file tail $report]: worst slack [format %.1f [sta::worst_slack -max]] ps, \
    tns [format %.1f [sta::total_negative_slack -max]] ps"
}
