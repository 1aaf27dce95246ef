# Top clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hang each memory on the tree beside the nearest link register
# The memory gets a buffer of its own, fed from the same net as that register's leaf buffer, so that it is
# clocked at the leaf level without loading the leaf.
foreach name $::memory_clock_pins {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach pin [all_registers -clock link_clk -edge_triggered -clock_pins] {
    set register [sta::sta_to_db_pin $pin]
    if {$register eq "NULL" || [[[$register getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$register getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  foreach term [[$best getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set leaf_buffer [$term getInst]
    }
  }
  foreach term [$leaf_buffer getITerms] {
    if {[$term isInputSignal]} {
      set parent [$term getNet]
    }
  }
  set cell [[$leaf_buffer getMaster] getName]
  if {![string match BUF* $cell]} {
    set cell BUFx4_ASAP7_75t_R
  }
  $iterm connect $parent
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/clk] \
    -location [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu}]] \
    -buffer_name memory_clock -net_name memory_clock]
  set_dont_touch $buffer
  puts [format "Clock: %s/clk on %s through %s, beside %s (%.1f um)" $name [$parent getName] $cell \
    [[$best getInst] getName] [expr {double($best_distance) / $dbu}]]
}

# Read the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the partition clock pins to their budget
# The partitions' constraints take both clocks at their pins 200 ps after link_clk at the slow corner, and
# their own trees then meet the top's registers. The tree builder brings the pins in earlier, east_clk most,
# so buffers are put in front of each pin until the mean of its early and late arrival comes within 10 ps of
# the budget.
set pin_budget 200.0
foreach pin [get_pins {u_partition_*/link_clk u_partition_*/east_clk}] {
  set name [get_full_name $pin]
  set clock [lindex [split $name /] end]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  for {set count 0} {$count < 4} {incr count} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text match early late]} {
      utl::error FLW 911 "Clock: no arrival at $name"
    }
    set arrival [expr {($early + $late) / 2}]
    if {$arrival + 10.0 >= $pin_budget} {
      break
    }
    set location [list [expr {double($x) / $dbu - 2.0 - 1.5 * $count}] [expr {double($y) / $dbu}]]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $pin] -location $location \
      -buffer_name partition_clock_delay -net_name partition_clock_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
  }
  puts [format "Clock: %s at %.1f ps after %d delay buffers" $name $arrival $count]
}

# Report the tree before repair
# The internal latency adds the partitions' own trees from their views.
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -corner $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup and hold
repair_timing_helper

# Repair hold in shift mode
# The flow repairs the functional mode alone, but shift times the east inputs from the mean link arrival,
# well before east_clk_out. The shift constraints are read over cleared clocks for one hold repair, and the
# buffers it adds are kept through the functional repairs that follow. Case analysis on scan_mode and scan_en
# is lifted here, because the timer passes no clock edge through an ICG whose SE is held at 1.
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
delete_generated_clock -all
delete_clock -all
read_sdc $::env(TOP_SHIFT_SDC)
unset_case_analysis [get_ports {scan_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    $inst setDoNotTouch 1
    incr added
  }
}
puts "Hold: $added buffers for shift mode"

# Return to the functional constraints
delete_generated_clock -all
delete_clock -all
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect

# Report timing after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
set east_outputs [get_ports {east_rx_ready east_tx_valid east_tx_last east_tx_data[*]}]
report_checks -path_delay min -to $east_outputs -corner fast -format end -group_path_count 3
