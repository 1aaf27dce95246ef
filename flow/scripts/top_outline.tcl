# Top-level outline

# Name the levels of this design size
set partition_name [expr {[info exists ::env(PARTITION_NAME)] ? $::env(PARTITION_NAME) : "endpoint_partition"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the partition's size from its abstract
set partition [[ord::get_db] findMaster ${partition_name}]
if {$partition eq "NULL"} {
  utl::error FLW 920 "No abstract of ${partition_name} is loaded"
}
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set partition_count [llength [get_cells -filter "ref_name == ${partition_name}" *]]

# Stack the partitions between the west and east strips
set core_width [expr {$::env(WEST_STRIP_UM) + $partition_width + $::env(EAST_STRIP_UM)}]
set core_height [expr {$partition_count * $partition_height + ($partition_count - 1) * $::env(PARTITION_CHANNEL_UM)}]
set core_width [expr {0.432 * ceil($core_width / 0.432)}]
set core_height [expr {0.54 * ceil($core_height / 0.54)}]

# Set the die and core for initialize_floorplan
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Hold the die to its designed size
# The pins stand at fixed positions for the neighbours that abut this block, so a partition that no longer
# fits the designed die stops the flow rather than moving them.
lassign $::env(TOP_DIE_UM) designed_width designed_height
if {abs($die_width - $designed_width) > 0.001 || abs($die_height - $designed_height) > 0.001} {
  utl::error FLW 921 [format "Outline: the partitions need a %.3f x %.3f um die, not the designed %.3f x %.3f um" \
    $die_width $die_height $designed_width $designed_height]
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "Outline: %d partitions of %.3f x %.3f um, die %.3f x %.3f um" \
  $partition_count $partition_width $partition_height $die_width $die_height]
