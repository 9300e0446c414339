# ------------------------------------------------------------------------------
# check_placed.tcl       Constraints, macros and supplies of a placement
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

set faults 0
proc fault {text} {
  puts "FAULT: $text"
  incr ::faults
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A name that matches nothing only warns in read_sdc, so every warning of the
# constraints counts as a fault.
set sdc_report $::env(REPORT_DIR)/constraints.txt
sta::redirect_file_begin $sdc_report
read_sdc $::env(SDC_FILE)
sta::redirect_file_end
set channel [open $sdc_report]
foreach line [split [read $channel] "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    fault "constraints: $line"
  }
}
close $channel

set setup_report $::env(REPORT_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $setup_report
set channel [open $setup_report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  fault "check_setup:\n$text"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    fault "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "macro $name lies outside the die"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fault "macro $name is turned [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "macros: [llength $macros]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fault "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[llength [$net getBTerms]] == 0} {
    fault "supply net [$net getName] has no pin"
  }
  if {[llength [$net getSWires]] == 0} {
    fault "supply net [$net getName] has no grid"
  }
}
puts "unconnected supply pins: $open_supplies"

puts "faults: $faults"
if {$faults} {
  exit 1
}
