# Top-level pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Read the pin plan for this die
# Every pin is placed at a fixed position, so the pin placer finds nothing left to place.
set die_size [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set plan [exec python3 $::env(PROJECT_DIR)/scripts/top_pin_plan.py --die {*}$die_size]

# Place each pin on its edge
set placed 0
foreach line [split $plan "\n"] {
  lassign $line name edge layer x y
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 930 "Pins: the plan names $name, which the netlist lacks"
  }
  set size [expr {$edge eq "north" ? "0.024 0.084" : "0.084 0.024"}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  incr placed
}

# Fail on a pin that the plan leaves out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 931 "Pins: [$bterm getName] has no place in the plan"
  }
}
puts "Pins: $placed placed from the plan on a [join $die_size { x }] um die"
