# Macro placement inside the core

# place_macro snaps onto tracks and can land past a core edge, so the macro is stepped back inside.
proc place_inside {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step 0.048
  set inst [$block findInst $name]
  for {set tries 0} {$tries < 8} {incr tries} {
    $inst setPlacementStatus NONE
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - $step}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + $step}]
    } elseif {[$box xMax] > [$core xMax]} {
      set x [expr {$x - $step}]
    } elseif {[$box xMin] < [$core xMin]} {
      set x [expr {$x + $step}]
    } else {
      return
    }
  }
  utl::error FLW 904 "Macro $name does not fit inside the core"
}
