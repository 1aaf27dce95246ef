# Partition outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum standard-cell and macro area
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Add the growth of the scan swap
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    set twin [[ord::get_db] findMaster "SDF${edge}x${drive}_${suffix}"]
    if {$twin ne "NULL"} {
      set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
      set scan_area [expr {$scan_area + $twin_area - $area}]
      incr flop_count
    }
  }
}
puts [format "Outline: %.1f um2 of cells, %.1f um2 more after the scan swap of %d flops, %.1f um2 of macros" \
  $cell_area $scan_area $flop_count $macro_area]

# Size the core
set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT_TARGET)
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set row_pair 0.54
set column 0.432
set core_height [expr {$row_pair * round(sqrt($core_area * $aspect) / $row_pair)}]
set core_width [expr {$column * round($core_area / $core_height / $column)}]

# Fit the macro row
# The pin channels narrow to their minimum before the core widens, so that the aspect holds where it can.
set macro_master [[lindex [find_macros] 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set pair_count [expr {[llength [find_macros]] / 2}]
set fixed_span [expr {2 * $pair_count * $macro_width + ($pair_count - 1) * $::env(PAIR_GAP_UM) + 2 * $::env(MACRO_ROWS_HALO_X)}]
set channel [expr {min($::env(PIN_CHANNEL_UM), ($core_width - $fixed_span) / $pair_count)}]
if {$channel < $::env(PIN_CHANNEL_MIN_UM)} {
  set channel $::env(PIN_CHANNEL_MIN_UM)
  set core_width [expr {$column * ceil(($fixed_span + $pair_count * $channel) / $column)}]
  set core_height [expr {$row_pair * round($core_area / $core_width / $row_pair)}]
  utl::warn FLW 901 [format "Core widened to %.3f um to hold the macro row" $core_width]
}
set row_span [expr {$fixed_span + $pair_count * $channel}]

# Hold the core that the chip floorplan was made for
# A new netlist changes the utilization then, and leaves the die, pins and macro row as they stand.
if {[info exists ::env(PARTITION_CORE_UM)]} {
  lassign $::env(PARTITION_CORE_UM) core_width core_height
  set channel [expr {min($::env(PIN_CHANNEL_UM), ($core_width - $fixed_span) / $pair_count)}]
  set row_span [expr {$fixed_span + $pair_count * $channel}]
  puts [format "Outline: core held at %.3f x %.3f um, %.1f%% utilization after the scan swap" \
    $core_width $core_height [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
}

# Set the die and core for initialize_floorplan
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f:1, macro row %.1f um with %.2f um channels" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}] $row_span $channel]
