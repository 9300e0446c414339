# ------------------------------------------------------------------------------
# spares.tcl             Spare cell clusters beside a unit's logic
# ------------------------------------------------------------------------------

# Each cluster holds one cell of each master in the kit and a tie cell that
# holds every spare input low, with every output open. The clusters stand at
# evenly spaced cells of the unit, taken in name order, so they follow the
# unit's own density. The gates are dont_touch, so that repair leaves them.
proc place_spares {prefix pattern clusters kit tie} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set unit {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend unit [list [$inst getName] $inst]
    }
  }
  if {[llength $unit] < $clusters} {
    error "place_spares: $pattern matches [llength $unit] cells"
  }
  set unit [lsort -index 0 $unit]
  set stride [expr {[llength $unit] / $clusters}]

  set count 0
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set anchor [lindex $unit [expr {$cluster * $stride + $stride / 2}] 1]
    lassign [$anchor getLocation] x y

    set low [odb::dbNet_create $block ${prefix}_${cluster}_low]
    set tie_inst [odb::dbInst_create $block [$db findMaster $tie] ${prefix}_${cluster}_tie]
    [$tie_inst findITerm L] connect $low
    $tie_inst setLocation $x $y
    $tie_inst setPlacementStatus PLACED
    incr count

    set index 0
    foreach master $kit {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${cluster}_$index]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect $low
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set_dont_touch $inst
      incr index
      incr count
    }
  }
  global_connect
  puts "spares: $count cells in $clusters clusters beside $pattern"
  return $count
}
