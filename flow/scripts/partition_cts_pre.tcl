# Partition clock tree preparation

set block [ord::get_db_block]

# Move the register file pins off the M5 tracks
# Where an M5 track crosses the 24 nm pin column of an unmirrored macro, the router drops its access vias
# against the macro's M4 supply stripes (about 300 markers each). Such a macro is moved east until the
# column starts 2 nm past a track, as on the macros that routed clean.
set track_pitch 48
set track_offset 12
set pin_width 24
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} {
    continue
  }
  set edge [[$inst getBBox] xMin]
  set phase [expr {($edge - $track_offset) % $track_pitch}]
  if {$phase == 0 || $phase > $pin_width} {
    set shift [expr {$track_pitch + 2 - $phase}]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
    puts "Macros: [$inst getName] moved $shift nm east"
  }
}

# Estimate clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is far above M5 (19 ohm/um), where the trunks are routed.
set_wire_rc -clock -layer M5
