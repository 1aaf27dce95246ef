# Partition macro row

source $::env(FLOW_SCRIPTS)/macro_snap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# Pair the macros by context
set pairs [dict create]
foreach inst [find_macros] {
  set name [$inst getName]
  if {![regexp {context\D*(\d+)\D.*ram\D*(\d+)} $name -> context ram]} {
    utl::error FLW 902 "Macro $name does not name its context and buffer"
  }
  dict set pairs $context $ram $inst
}
set contexts [lsort -integer [dict keys $pairs]]

# Size the pin channels to the core
set macro_width [expr {double([[[lindex [find_macros] 0] getMaster] getWidth]) / $dbu}]
set pair_count [llength $contexts]
set gap $::env(PAIR_GAP_UM)
set halo $::env(MACRO_ROWS_HALO_X)
set fixed_span [expr {2 * $pair_count * $macro_width + ($pair_count - 1) * $gap + 2 * $halo}]
set channel [expr {min($::env(PIN_CHANNEL_UM), 0.054 * floor(($core_width - $fixed_span) / $pair_count / 0.054))}]
set pair_width [expr {2 * $macro_width + $channel}]
set row_span [expr {$pair_count * $pair_width + ($pair_count - 1) * $gap}]

# Leave three fifths of the spare width at the west end for the endpoint engine
set west_width [expr {$halo + 0.6 * ($core_width - $row_span - 2 * $halo)}]
set x [expr {$core_left + 0.216 * ceil($west_width / 0.216)}]

# Mirror each pair about its channel
foreach context $contexts {
  set rams [lsort -integer [dict keys [dict get $pairs $context]]]
  if {[llength $rams] != 2} {
    utl::error FLW 903 "Context $context has [llength $rams] macros, not two"
  }
  set west_macro [dict get $pairs $context [lindex $rams 0]]
  set east_macro [dict get $pairs $context [lindex $rams 1]]
  place_inside [$west_macro getName] $x $core_bottom MY
  place_inside [$east_macro getName] [expr {$x + $macro_width + $channel}] $core_bottom R0
  puts [format "Macros: context %d at x %.3f um, channel %.3f um" $context $x $channel]
  set x [expr {$x + $pair_width + $gap}]
}

# Keep each pin channel for its own context
# An exclusive region holds the context's named registers in the channel and keeps other logic out,
# because logic from elsewhere in a channel needs horizontal wires over the macros, where only M6 is free.
set dbu_halo [expr {round($halo * $dbu)}]
foreach context $contexts {
  set rams [lsort -integer [dict keys [dict get $pairs $context]]]
  set west_box [[dict get $pairs $context [lindex $rams 0]] getBBox]
  set east_box [[dict get $pairs $context [lindex $rams 1]] getBBox]
  set region [odb::dbRegion_create $block "channel_$context"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {[$west_box xMax] + $dbu_halo}] [$west_box yMin] [expr {[$east_box xMin] - $dbu_halo}] [$west_box yMax]
  set group [odb::dbGroup_create $region "channel_$context"]
  set prefix [lindex [regexp -inline {^.*?context\D*\d+\D*?\.} [[dict get $pairs $context [lindex $rams 0]] getName]] 0]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] getType] ne "BLOCK"} {
      $group addInst $inst
      incr members
    }
  }
  puts "Macros: channel $context holds $members cells of $prefix"
}
