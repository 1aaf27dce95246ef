# Tap cells

# Insert taps and end caps along the rows
tapcell \
  -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Tap the bare rows
# tapcell can leave short rows beside macros without a tap, such as those in the pin channels.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
      }
    }
  }
  if {$tapped || [$box dx] < 2 * $tap_width} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_[$row getName]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "Taps: $added added in rows without one"
