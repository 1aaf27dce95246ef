# Partition pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Place every pin as the plan gives it
# The plan holds the pins of the partition that the chip floorplan was made with, so a new netlist or
# placement moves none of them, and the pin placer finds nothing left to place.
set plan [open $::env(PARTITION_PIN_PLAN)]
set placed 0
while {[gets $plan line] >= 0} {
  if {[regexp {^\s*(#|$)} $line] || [lindex $line 0] eq "pin"} {
    continue
  }
  lassign $line name layer x y orient x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 936 "Pins: the plan names $name, which the netlist lacks"
  }
  if {$orient ne "N"} {
    utl::error FLW 937 "Pins: $name has orientation $orient in the plan, where only N is read"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  $bpin setPlacementStatus FIRM
  incr placed
}
close $plan

# Fail on a pin that the plan leaves out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 938 "Pins: [$bterm getName] has no place in the plan"
  }
}
puts "Pins: $placed placed from the plan"
