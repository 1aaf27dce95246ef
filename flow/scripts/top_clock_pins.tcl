# Partition clock pins

# Balance the partition clock pins
# The partitions' constraints allow link_clk and east_clk to differ at their pins by 40 ps. The tree builder
# brings the two in at different times, and the east gate slows less than buffers do from SS to FF, so a
# pair balanced at one corner drifts apart at the other. At each partition buffers are put in front of the
# pin that comes earlier, one at a time and each sized, while they lower the larger mismatch of the two
# corners. Two passes are made, because the partitions share drivers.
set delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}
proc mean_arrival {pin scene} {
  lassign [clock_arrival $pin [lindex [split [get_full_name $pin] /] end] $scene] early late
  return [expr {($early + $late) / 2}]
}
proc pin_mismatches {instance} {
  set mismatches {}
  foreach scene {slow fast} {
    lappend mismatches [expr {[mean_arrival [get_pins $instance/east_clk] $scene] - [mean_arrival [get_pins $instance/link_clk] $scene]}]
  }
  return $mismatches
}
proc pin_mismatch {instance} {
  lassign [pin_mismatches $instance] slow fast
  return [expr {max(abs($slow), abs($fast))}]
}

# Size a buffer for the least mismatch and return that mismatch
proc size_for_mismatch {buffer instance cells} {
  set best ""
  foreach delay_cell $cells {
    replace_cell $buffer $delay_cell
    estimate_parasitics -placement
    set mismatch [pin_mismatch $instance]
    if {$best eq "" || $mismatch < $best} {
      set best $mismatch
      set best_cell $delay_cell
    }
  }
  replace_cell $buffer $best_cell
  estimate_parasitics -placement
  return [list $best $best_cell]
}

set last_buffer {}
foreach pass {1 2} {
  foreach cell [get_cells u_partition_*] {
    set instance [get_full_name $cell]
    lassign [pin_mismatches $instance] slow fast
    set clock [expr {$slow + $fast < 0 ? "east_clk" : "link_clk"}]
    set pin [get_pins $instance/$clock]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set best [pin_mismatch $instance]
    if {[dict exists $last_buffer $instance/$clock]} {
      lassign [size_for_mismatch [dict get $last_buffer $instance/$clock] $instance $delay_cells] best cell_name
    }
    for {set count 0} {$count < 4} {incr count} {
      set location [list [expr {double($x) / $dbu - 2.0 - 1.5 * ($count + 2 * $pass)}] [expr {double($y) / $dbu}]]
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $pin] -location $location \
        -buffer_name partition_clock_delay -net_name partition_clock_delay]
      lassign [size_for_mismatch $buffer $instance $delay_cells] step_best step_cell
      if {$step_best >= $best} {
        remove_buffers [list $buffer]
        estimate_parasitics -placement
        break
      }
      dict set last_buffer $instance/$clock $buffer
      set best $step_best
    }
    puts [format "Clock: pass %d, %s %s padded, mismatch up to %.1f ps" $pass $instance $clock $best]
  }
}
foreach inst [$block getInsts] {
  if {[string match partition_clock_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement

# Report the mismatch between the clocks at each partition
foreach cell [get_cells u_partition_*] {
  set instance [get_full_name $cell]
  foreach scene {slow fast} {
    lassign [clock_arrival [get_pins $instance/link_clk] link_clk $scene] link_early link_late
    lassign [clock_arrival [get_pins $instance/east_clk] east_clk $scene] east_early east_late
    puts [format "Clock: %s %s link_clk %.1f to %.1f ps, east_clk %.1f to %.1f ps, east minus link %.1f ps" \
      $instance $scene $link_early $link_late $east_early $east_late \
      [expr {($east_early + $east_late - $link_early - $link_late) / 2}]]
  }
}
