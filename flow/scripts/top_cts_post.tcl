# Top clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair the link inputs' hold against an input that arrives LINK_INPUT_HOLD_PS earlier than its budget
# The budgets count from the register at the mean clock arrival, which this session picks once for both
# corners and at the tree. Sign-off picks it at each corner on the routed layout, and read the hold of
# link_tx_ready and link_rx_data up to 21 ps worse than the flow after routing (run base-4). The earlier
# input stands in the flow's copy of the constraints alone, and the repair covers the difference on these
# few paths instead of a larger margin on every path.
set link_side [at_mean_arrival link_clk]
set_input_delay {*}$link_side -min -$::env(LINK_INPUT_HOLD_PS) \
  [get_ports {link_rx_valid link_rx_last link_rx_data[*] link_tx_ready}]
puts "Clock: link inputs repaired for hold against $::env(LINK_INPUT_HOLD_PS) ps before their budget"

# Repair the link inputs' setup against an input that arrives LINK_INPUT_SETUP_PS later than its budget
# For the same reason, sign-off read link_tx_ready to tx_builder's skid register at -2.0 ps at SS in the first
# record run of release 2.2 (rebuild-29), where the flow's route report gave no setup slack under +5.7 ps.
# The later input also keeps the hold repair of the link inputs from spending that setup.
set_input_delay {*}$link_side -max [expr {$::env(LINK_INPUT_MAX_PS) + $::env(LINK_INPUT_SETUP_PS)}] \
  [get_ports {link_rx_valid link_rx_last link_rx_data[*] link_tx_ready}]
puts "Clock: link inputs repaired for setup against $::env(LINK_INPUT_SETUP_PS) ps after their budget"

# Read a clock's early and late arrival at a pin
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text match early late]} {
    utl::error FLW 912 "Clock: no $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Hang the memories on the register tree
# The descriptor memories' gates were kept out of the tree, because the tree builder would have put them on the
# partitions' macro tree. Each gate's clock pin is now hung on a net of the link_clk tree through a buffer of
# its own, or on a leaf net directly. The net and the buffer are chosen for the arrival at the memory pin behind
# the gate that comes nearest the registers' median arrival, summed over both corners, since a memory clocked
# early or late against its registers costs hold or setup on every path to it.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc pin_mean_arrival {pin clock scene} {
  lassign [clock_arrival $pin $clock $scene] early late
  return [expr {($early + $late) / 2}]
}
set register_pins {}
set count 0
foreach pin [all_registers -clock link_clk -edge_triggered -clock_pins] {
  set register [sta::sta_to_db_pin $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {$clocks eq "link_clk" && $register ne "NULL" && ![[[$register getInst] getMaster] isBlock] && [incr count] % 4 == 0} {
    lappend register_pins $pin
  }
}
proc measure_median {register_pins} {
  set ::median_arrival {}
  foreach scene {slow fast} {
    set arrivals {}
    foreach pin $register_pins {
      if {![catch {pin_mean_arrival $pin link_clk $scene} arrival]} {
        lappend arrivals $arrival
      }
    }
    dict set ::median_arrival $scene [median $arrivals]
    puts [format "Clock: median link_clk arrival %.1f ps at the %s corner, from %d registers" \
      [dict get $::median_arrival $scene] $scene [llength $arrivals]]
  }
}
measure_median $register_pins

# Score a memory's clock pin against the median
proc memory_cost {name} {
  estimate_parasitics -placement
  set cost 0.0
  set arrivals {}
  foreach scene {slow fast} {
    set arrival [pin_mean_arrival [get_pins $name/clk] link_clk $scene]
    lappend arrivals $arrival
    set cost [expr {$cost + abs($arrival - [dict get $::median_arrival $scene])}]
  }
  return [list $cost {*}$arrivals]
}

# Try the nearest tree nets, each with every buffer size
set memory_cells {none BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
foreach pair $::memory_clock_pins {
  lassign $pair name gate
  set iterm [[$block findInst $gate] findITerm CLK]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu}]]
  set candidates {}
  foreach net [$block getNets] {
    if {![string match clknet_*link_clk [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
  }
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 15] {
    set net [lindex $candidate 1]
    foreach cell $memory_cells {
      if {$cell eq "none" && ![string match clknet_leaf_* [$net getName]]} {
        continue
      }
      $iterm connect $net
      set buffer ""
      if {$cell ne "none"} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $gate/CLK] -location $location \
          -buffer_name memory_clock -net_name memory_clock]
      }
      set score [memory_cost $name]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0]} {
        set best [list {*}$score $net $cell]
      }
      if {$buffer ne ""} {
        remove_buffers [list $buffer]
      }
      $iterm disconnect
    }
  }
  lassign $best cost slow fast net cell
  $iterm connect $net
  set added {}
  if {$cell ne "none"} {
    lappend added [insert_buffer -buffer_cell $cell -load_pins [get_pins $gate/CLK] -location $location \
      -buffer_name memory_clock -net_name memory_clock]
  }
  estimate_parasitics -placement
  puts [format "Clock: %s/clk on %s through %s, %.1f ps at SS and %.1f ps at FF" $name [$net getName] $cell $slow $fast]

  # Delay the gate further while that brings the memory nearer the registers
  # Near a corner of the die the nets at hand are all early ones: u_ram_0 came 56 ps before the median
  # at SS on the best of them, which made it the earliest sink of link_clk.
  for {set extra 1} {$extra <= 4} {incr extra} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $gate/CLK] \
      -location [list [expr {[lindex $location 0] + 0.5 * $extra}] [lindex $location 1]] \
      -buffer_name memory_clock -net_name memory_clock]
    set step ""
    foreach delay_cell [lrange $memory_cells 1 end] {
      replace_cell $buffer $delay_cell
      set score [memory_cost $name]
      if {$step eq "" || [lindex $score 0] < [lindex $step 0]} {
        set step [list {*}$score $delay_cell]
      }
    }
    if {[lindex $step 0] >= $cost} {
      remove_buffers [list $buffer]
      estimate_parasitics -placement
      break
    }
    lassign $step cost slow fast delay_cell
    replace_cell $buffer $delay_cell
    estimate_parasitics -placement
    lappend added $buffer
    puts [format "Clock: %s/clk behind %d more buffers, the last %s, %.1f ps at SS and %.1f ps at FF" $name $extra $delay_cell $slow $fast]
  }
  foreach buffer $added {
    set_dont_touch $buffer
  }
}

# Settle the forwarded clock's own path
# The forwarding flop's output also feeds a long branch to the west. Repair at global routing buffered that
# branch beside the flop, which moved east_clk_out 13 ps earlier at FF after the east inputs' hold had been
# repaired against it (in_ready +17.9 ps after the tree, +4.5 ps after global routing). The branch is
# buffered beside the flop here, and the cells and nets after the flop up to the port are held, so the chain
# below and every repair see the forwarded clock as it stays.
proc path_to_port {net port_net depth} {
  if {$net eq $port_net} {
    return [list $net]
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set rest [path_to_port [$output getNet] $port_net [expr {$depth - 1}]]
        if {$rest ne ""} {
          return [concat [list $net [$iterm getInst]] $rest]
        }
      }
    }
  }
  return ""
}
set forward_inst [[sta::sta_to_db_pin [get_pins -of_objects [get_cells u_clock_reset.forward_clk*] -filter "lib_pin_name==CLK"]] getInst]
set port_net [[$block findBTerm east_clk_out] getNet]
set forward_path ""
foreach output [$forward_inst getITerms] {
  if {[$output isOutputSignal] && [$output getNet] ne "NULL" && $forward_path eq ""} {
    set forward_path [path_to_port [$output getNet] $port_net 4]
    set forward_output [get_pins -of_objects [get_cells u_clock_reset.forward_clk*] -filter "lib_pin_name==[[$output getMTerm] getName]"]
  }
}
if {$forward_path eq ""} {
  utl::error FLW 916 "Clock: east_clk_out is not driven from the forwarding flop"
}
set branch {}
foreach pin [get_pins -of_objects [get_nets -of_objects $forward_output] -filter "direction==input"] {
  if {[[sta::sta_to_db_pin $pin] getInst] ne [lindex $forward_path 1]} {
    lappend branch $pin
  }
}
if {[llength $branch] > 0} {
  lassign [$forward_inst getLocation] x y
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $branch \
    -location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu + 0.27}]] \
    -buffer_name forward_branch -net_name forward_branch]
  set_dont_touch $buffer
}
foreach item $forward_path {
  $item setDoNotTouch 1
}
estimate_parasitics -placement
puts "Clock: [llength $branch] other loads of the forwarding flop buffered, [expr {[llength $forward_path] / 2}] cells held to east_clk_out"

# Feed the forwarding flop from the link_clk port
# The bridge launches east inputs and takes east outputs on east_clk_out with no hold time of its own. From a
# leaf of the tree, east_clk_out came about 80 ps after east_clk at FF, and each east output took about seven
# hold buffers while the inputs had slack to spare. The flop is taken off the tree and fed from the port by a
# chain of its own, one buffer every 60 um, and buffers in front of the flop are then added and sized. Each
# step is kept only if it lowers the hold deficit summed over the east inputs and outputs at both corners
# before repair, which stands for the hold buffers that repair would add.
proc east_hold_deficit {{report 0}} {
  set inputs [get_ports {east_rx_valid east_rx_last east_rx_data[*] east_tx_ready}]
  set outputs [get_ports {east_rx_ready east_tx_valid east_tx_last east_tx_data[*]}]
  set deficit 0.0
  foreach scene {slow fast} {
    foreach side {inputs outputs} paths [list [find_timing_paths -path_delay min -from $inputs -scene $scene] \
                                            [find_timing_paths -path_delay min -to $outputs -scene $scene]] {
      set slack [get_property [lindex $paths 0] slack]
      if {$report} {
        puts [format "Clock: east %s hold slack %.1f ps at the %s corner" $side $slack $scene]
      }
      set deficit [expr {$deficit + max(0.0, $::env(HOLD_SLACK_MARGIN) - $slack)}]
    }
  }
  return $deficit
}
set forward_pin [get_pins -of_objects [get_cells u_clock_reset.forward_clk*] -filter "lib_pin_name==CLK"]
set forward_iterm [sta::sta_to_db_pin $forward_pin]
lassign [[$forward_iterm getInst] getLocation] forward_x forward_y
set clock_port [$block findBTerm link_clk]
set port_box [$clock_port getBBox]
set core [$block getCoreArea]
set port_x [expr {max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin] + 2 * $dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# Build the chain from the port, trying a few spacings
# A chain of wide buffers far apart is faster than the tree, up to the point where its wires slow it. Each
# trial chain is removed again, which leaves the flop on the port's net, and the best one is built anew.
proc forward_chain {forward_pin forward_x forward_y port_x port_y spacing} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {abs($forward_x - $port_x) + abs($forward_y - $port_y)}]
  set stages [expr {max(1, int(ceil(double($span) / $dbu / $spacing)))}]
  set load $forward_pin
  set chain {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set location [list [expr {($forward_x + ($port_x - $forward_x) * $share) / $dbu - 1.0}] \
      [expr {($forward_y + ($port_y - $forward_y) * $share) / $dbu}]]
    set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins [list $load] -location $location \
      -buffer_name forward_clock -net_name forward_clock]
    lappend chain $buffer
    set load [get_pins [get_full_name $buffer]/A]
  }
  estimate_parasitics -placement
  return $chain
}
$forward_iterm connect [$clock_port getNet]
set best_spacing ""
set best_deficit ""
foreach spacing {60.0 90.0 120.0} {
  set chain [forward_chain $forward_pin $forward_x $forward_y $port_x $port_y $spacing]
  set deficit [east_hold_deficit]
  puts [format "Clock: forwarding flop fed from the port through %d buffers %.0f um apart, east hold deficit %.1f ps" \
    [llength $chain] $spacing $deficit]
  remove_buffers $chain
  if {$best_deficit eq "" || $deficit < $best_deficit} {
    set best_deficit $deficit
    set best_spacing $spacing
  }
}

# Build the best chain
set chain [forward_chain $forward_pin $forward_x $forward_y $port_x $port_y $best_spacing]
east_hold_deficit 1

# Add delay in front of the flop while it lowers the deficit
set delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}
for {set extra 1} {[llength $chain] > 0 && $extra <= 8} {incr extra} {
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $forward_pin] \
    -location [list [expr {double($forward_x) / $dbu - 1.0 - 1.5 * $extra}] [expr {double($forward_y) / $dbu}]] \
    -buffer_name forward_clock -net_name forward_clock]
  set step_deficit ""
  foreach cell $delay_cells {
    replace_cell $buffer $cell
    estimate_parasitics -placement
    set deficit [east_hold_deficit]
    if {$step_deficit eq "" || $deficit < $step_deficit} {
      set step_deficit $deficit
      set step_cell $cell
    }
  }
  if {$step_deficit >= $best_deficit} {
    remove_buffers [list $buffer]
    estimate_parasitics -placement
    break
  }
  replace_cell $buffer $step_cell
  lappend chain $buffer
  estimate_parasitics -placement
  set best_deficit $step_deficit
  puts [format "Clock: forwarding flop behind %d more buffers, the last %s, east hold deficit %.1f ps" \
    $extra $step_cell $step_deficit]
}
foreach buffer $chain {
  set_dont_touch $buffer
}
puts [format "Clock: east hold deficit %.1f ps before repair" [east_hold_deficit 1]]

# Balance the partition clock pins
# A level may balance them after the trunk sizing below instead (CLOCK_PINS_AFTER_TRUNK).
if {![info exists ::env(CLOCK_PINS_AFTER_TRUNK)] || !$::env(CLOCK_PINS_AFTER_TRUNK)} {
  source $::env(FLOW_SCRIPTS)/top_clock_pins.tcl
}

# Fail on a clock buffer that drives nothing
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && ([$term getNet] eq "NULL" || [llength [[$term getNet] getITerms]] < 2)} {
      utl::error FLW 914 "Clock: [$inst getName] drives nothing"
    }
  }
}

# Size up the tree's slow trunk buffers
# After the memories, the forwarded clock and the partition pins have taken their loads, two buffers on the
# third level of the link_clk tree (a BUFx2 and a BUFx3) drove long branches at 124 and 141 ps of slew. The
# routed extraction and the late derate then made the registers behind them the block's latest sinks, about
# 55 ps after the partitions' latest, and the flat link_clk skew 111.4 ps (run rebuild-16). A trunk buffer
# whose output slew passes TREE_TRUNK_SLEW_PS is given the next size up, with its threshold voltage kept,
# until it does not.
set trunk_sizes {BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10}
foreach pin [get_pins -quiet clkbuf_*/Y] {
  set cell [get_cells -of_objects $pin]
  if {[string match clkbuf_leaf_* [get_full_name $cell]]} {
    continue
  }
  set before [get_property $pin slew_max_rise]
  while {[get_property $pin slew_max_rise] > $::env(TREE_TRUNK_SLEW_PS)} {
    set master [get_property $cell ref_name]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\S+)$} $master match size vt]} {
      break
    }
    set next [lindex $trunk_sizes [expr {[lsearch $trunk_sizes $size] + 1}]]
    if {$next eq ""} {
      break
    }
    replace_cell $cell $next$vt
    estimate_parasitics -placement
  }
  if {$before > $::env(TREE_TRUNK_SLEW_PS)} {
    puts [format "Clock: %s sized to %s, output slew %.1f to %.1f ps" [get_full_name $cell] \
      [get_property $cell ref_name] $before [get_property $pin slew_max_rise]]
  }
}

# Balance the partition clock pins after the trunk sizing, where the level asks for it
# In the four-context top the sizing moved link_clk ahead of east_clk at the partitions once they had been
# balanced, by up to 45.1 ps at SS with the placement estimates (run c4-top-3), and the flat clock report
# read 44.6 ps against the partitions' 40 ps.
if {[info exists ::env(CLOCK_PINS_AFTER_TRUNK)] && $::env(CLOCK_PINS_AFTER_TRUNK)} {
  source $::env(FLOW_SCRIPTS)/top_clock_pins.tcl
}

# Bring the forwarding flop within the link_clk skew
# The flop is fed ahead of the tree for the east ports' hold, but it is a link_clk sink like any other. With
# the delay chosen for hold alone it came 122.2 ps before the latest sink in the flat clock report at SS
# (rebuild-17), against a skew limit of 100 ps. Buffers are put in front of it, one at a time and each sized,
# until its late arrival at the slow corner is within SINK_SKEW_PS of the latest link_clk latency that the
# tree reports with the partitions' own trees. Delay here moves east_clk_out later, which the east inputs'
# hold gains and the outputs' hold loses, so the hold repair below sees the final forwarded clock.
proc latest_latency {clock corner} {
  with_output_to_variable text {report_clock_latency -include_internal_latency -corner $corner -clock $clock}
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*\n} $text match early late]} {
    utl::error FLW 917 "Clock: no $clock latency in the report at the $corner corner"
  }
  return $late
}

# The largest gap at the slow corner between a clock's latest latency and the late arrival at some pins
proc sink_gap {pins clock} {
  set latest [latest_latency $clock slow]
  set gap ""
  foreach pin $pins {
    lassign [clock_arrival $pin $clock slow] early late
    if {$gap eq "" || $latest - $late > $gap} {
      set gap [expr {$latest - $late}]
    }
  }
  return $gap
}

# Delay the clock of some loads until the pins measured behind them are within SINK_SKEW_PS of the latest
# sink. Each stage is a buffer in front of the loads, placed at x less 1.5 um a stage. Of the buffer sizes, the
# stage takes the one that leaves the largest gap within the target, to add no more delay than needed, and
# the slowest one while none reaches it. A larger buffer is not always the faster: sized up as long as the
# gap stayed within the target, a BUFx12 in front of two east_clk flops of the four-context top moved them
# 46 ps later, where 2 ps would have served (run exp-46).
proc delay_to_skew {load_pins measure_pins clock x y name label} {
  set delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}
  set gap [sink_gap $measure_pins $clock]
  puts [format "Clock: %s %.1f ps before the latest %s sink at SS" $label $gap $clock]
  for {set stage 1} {$gap > $::env(SINK_SKEW_PS) && $stage <= 8} {incr stage} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load_pins \
      -location [list [expr {$x - 1.5 * $stage}] $y] -buffer_name $name -net_name $name]
    set within ""
    set slowest ""
    foreach cell $delay_cells {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set cell_gap [sink_gap $measure_pins $clock]
      if {$cell_gap <= $::env(SINK_SKEW_PS) && ($within eq "" || $cell_gap > [lindex $within 1])} {
        set within [list $cell $cell_gap]
      }
      if {$slowest eq "" || $cell_gap < [lindex $slowest 1]} {
        set slowest [list $cell $cell_gap]
      }
    }
    if {$within ne ""} {
      set current [lindex $within 0]
    } else {
      set current [lindex $slowest 0]
    }
    replace_cell $buffer $current
    estimate_parasitics -placement
    set gap [sink_gap $measure_pins $clock]
    set_dont_touch $buffer
    puts [format "Clock: %s behind %d skew buffers, the last %s, %.1f ps before the latest sink" \
      $label $stage $current $gap]
  }
  return $gap
}
set gap [delay_to_skew [list $forward_pin] [list $forward_pin] link_clk \
  [expr {double($forward_x) / $dbu - 1.0 - 1.5 * $extra}] [expr {double($forward_y) / $dbu}] forward_clock \
  "forwarding flop"]
if {$gap > $::env(SINK_SKEW_PS)} {
  utl::error FLW 918 [format "Clock: forwarding flop still %.1f ps before the latest link_clk sink" $gap]
}

# Bring the top's early registers within the skew of their clock
# With the flop counted, the base top's flat link_clk skew read 102.4 ps at SS in rebuild-30, and the
# four-context top's east_clk skew 101.3 ps: in both a few top sinks came over 100 ps before the
# partitions' latest registers, while the rest of the top stayed within 92.5 ps. Every top flop of link_clk
# and east_clk whose late arrival at SS is more than SINK_SKEW_PS before its clock's latest latency is
# delayed the same way, one buffer for the early flops of each clock net, ahead of the repairs below.
foreach clock {link_clk east_clk} {
  set early_pins {}
  set latest [latest_latency $clock slow]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $pin eq $forward_pin} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[lmap item [get_property $pin clocks] { get_name $item }] ne $clock} {
      continue
    }
    lassign [clock_arrival $pin $clock slow] early late
    if {$latest - $late > $::env(SINK_SKEW_PS)} {
      dict lappend early_pins [[$iterm getNet] getName] $pin
    }
  }
  puts "Clock: [llength [concat {*}[dict values $early_pins]]] top $clock flops on [dict size $early_pins] nets\
    more than $::env(SINK_SKEW_PS) ps before the latest sink at SS"
  dict for {net pins} $early_pins {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + double($x) / $dbu}]
      set sum_y [expr {$sum_y + double($y) / $dbu}]
    }
    set gap [delay_to_skew $pins $pins $clock [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}] \
      skew_delay "[llength $pins] $clock flops on $net"]
    if {$gap > $::env(SINK_SKEW_PS)} {
      utl::warn FLW 919 [format "Clock: flops on %s still %.1f ps before the latest %s sink" $net $gap $clock]
    }
  }
}
east_hold_deficit 1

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

# Repair slew on the scan enable nets
# The functional constraints hold scan_en at 0, so the flow's later repairs never see these nets, and
# sign-off's extraction read up to 0.35 ns on a branch with 40 loads (run pwr-1, limit 0.32 ns).
repair_design -slew_margin 20
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    $inst setDoNotTouch 1
    incr added
  }
}
puts "Hold: $added buffers for shift mode and the scan enable nets"

# Hold the scan enable tree
# The functional constraints hold scan_en at 0, so the repairs that follow take its buffers for idle
# logic and size them down. At global routing one went from BUFx5 to BUFx2 with 41 loads, which sign-off
# read at 0.353 ns at SS (run signoff-top-2, limit 0.32 ns).
set pending [list [[$block findBTerm scan_en] getNet]]
set held 0
set held_cells {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [dict exists $held_cells [$inst getName]]} {
      continue
    }
    dict set held_cells [$inst getName] 1
    $inst setDoNotTouch 1
    incr held
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "Hold: $held buffers of the scan enable tree held"

# Hold the link inputs' hold buffers, where the level asks for it
# In the four-context top the repairs at global route took off the five hold buffers that this stage had put
# on link_rx_valid's path, and sign-off read its hold 19.8 ps short at SS (run c4-top-1). The buffers that
# repair put in the link inputs' fan-out, up to the first registers, are held from here on.
if {[info exists ::env(LINK_INPUT_HOLD_KEEP)] && $::env(LINK_INPUT_HOLD_KEEP)} {
  set pending {}
  foreach port {link_rx_valid link_rx_last link_tx_ready} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend pending [[$block findBTerm "link_rx_data\[$bit\]"] getNet]
  }
  set seen {}
  set kept 0
  for {set depth 0} {$depth < 12 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] || [[$inst getMaster] isSequential]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[string match hold* [$inst getName]]} {
          $inst setDoNotTouch 1
          incr kept
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set pending $next
  }
  puts "Hold: $kept hold buffers of the link inputs held"
}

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

# Check the memories against the registers once more
# Repair changes the tree a little. In one run it left u_ram_0 45 ps before the registers at SS once
# routed, where it had been hung at their median. The delay buffers in front of each gate are sized
# again, and one is added or taken off, while that brings the memory nearer the median.
estimate_parasitics -placement
measure_median $register_pins
foreach pair $::memory_clock_pins {
  lassign $pair name gate
  set buffers {}
  set driver [[[$block findInst $gate] findITerm CLK] getNet]
  while {[set output [$driver getFirstOutput]] ne "NULL" && [string match memory_clock* [[$output getInst] getName]]} {
    set buffers [linsert $buffers 0 [[$output getInst] getName]]
    set driver [[[$output getInst] findITerm A] getNet]
  }
  set cost [lindex [memory_cost $name] 0]
  foreach buffer_name $buffers {
    set buffer [get_cells $buffer_name]
    unset_dont_touch $buffer
    set kept [get_property $buffer ref_name]
    foreach delay_cell [lrange $memory_cells 1 end] {
      replace_cell $buffer $delay_cell
      set score [lindex [memory_cost $name] 0]
      if {$score < $cost} {
        set cost $score
        set kept $delay_cell
      }
    }
    replace_cell $buffer $kept
  }
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $gate/CLK] \
    -location [list [expr {double([lindex [[[$block findInst $gate] findITerm CLK] getAvgXY] 1]) / $dbu + 1.0}] \
      [expr {double([lindex [[[$block findInst $gate] findITerm CLK] getAvgXY] 2]) / $dbu}]] \
    -buffer_name memory_clock -net_name memory_clock]
  set kept ""
  foreach delay_cell [lrange $memory_cells 1 end] {
    replace_cell $buffer $delay_cell
    set score [lindex [memory_cost $name] 0]
    if {$score < $cost} {
      set cost $score
      set kept $delay_cell
    }
  }
  if {$kept eq ""} {
    remove_buffers [list $buffer]
  } else {
    replace_cell $buffer $kept
    lappend buffers [get_full_name $buffer]
  }
  if {[llength $buffers] > 0 && $kept eq ""} {
    set last [get_cells [lindex $buffers end]]
    set last_cell [get_property $last ref_name]
    unset_dont_touch $last
    remove_buffers [list $last]
    if {[lindex [memory_cost $name] 0] < $cost} {
      set buffers [lrange $buffers 0 end-1]
    } else {
      set buffer [insert_buffer -buffer_cell $last_cell -load_pins [get_pins $gate/CLK] \
        -location [list [expr {double([lindex [[[$block findInst $gate] findITerm CLK] getAvgXY] 1]) / $dbu + 1.0}] \
          [expr {double([lindex [[[$block findInst $gate] findITerm CLK] getAvgXY] 2]) / $dbu}]] \
        -buffer_name memory_clock -net_name memory_clock]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match memory_clock* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  lassign [memory_cost $name] cost slow fast
  puts [format "Clock: %s/clk rechecked, %.1f ps at SS and %.1f ps at FF" $name $slow $fast]
}

# Bring the memories within the link_clk skew
# Hung at the registers' median, the base top's u_ram_0 still came 102.4 ps before the latest partition
# register in the flat clock report at SS (rebuild-30), the earliest link_clk sink by 10 ps. A memory whose
# late arrival at SS is more than SINK_SKEW_PS before the latest sink is delayed in front of its gate like the
# forwarding flop. The repairs at global routing see the memory's paths with the final clock.
foreach pair $::memory_clock_pins {
  lassign $pair name gate
  lassign [[[$block findInst $gate] findITerm CLK] getAvgXY] found x y
  set gap [delay_to_skew [get_pins $gate/CLK] [get_pins $name/clk] link_clk [expr {double($x) / $dbu + 1.0}] \
    [expr {double($y) / $dbu}] memory_clock "$name/clk"]
  if {$gap > $::env(SINK_SKEW_PS)} {
    utl::warn FLW 920 [format "Clock: %s/clk still %.1f ps before the latest link_clk sink" $name $gap]
  }
}
detailed_placement
global_connect

# Report timing after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
set east_outputs [get_ports {east_rx_ready east_tx_valid east_tx_last east_tx_data[*]}]
report_checks -path_delay min -to $east_outputs -corner fast -format end -group_path_count 3
