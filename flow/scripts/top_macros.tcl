# Top-level macro placement

# Name the levels of this design size
set partition_name [expr {[info exists ::env(PARTITION_NAME)] ? $::env(PARTITION_NAME) : "endpoint_partition"}]

source $::env(FLOW_SCRIPTS)/macro_snap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Stack the partitions, u_partition_0 northmost
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ${partition_name}" *] {get_full_name $cell}]]
set x [expr {$core_left + $::env(WEST_STRIP_UM)}]
set y $core_top
foreach name $partitions {
  set height [expr {double([[[$block findInst $name] getMaster] getHeight]) / $dbu}]
  set y [expr {$y - $height}]
  place_inside $name $x $y R0
  puts [format "Macros: %s at y %.3f um" $name $y]
  set y [expr {$y - $::env(PARTITION_CHANNEL_UM)}]
}

# Mirror the descriptor memories to face east
set memories [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" *] {get_full_name $cell}]]
set memory_height [expr {double([[[$block findInst [lindex $memories 0]] getMaster] getHeight]) / $dbu}]
place_inside [lindex $memories 0] $core_left [expr {$core_top - $memory_height}] MY
place_inside [lindex $memories 1] $core_left $core_bottom MY
puts "Macros: [lindex $memories 0] north, [lindex $memories 1] south"
