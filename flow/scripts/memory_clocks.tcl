# Register file clocks

# Hang each register file's gates on the nets of the tree that suit them
# The register files want 50 ps of hold at every input, and their clocks come through gates at about the
# registers' arrival, so hold repair put two to three buffers on nearly every write data and address bit
# (run p1: 570 of the partition's 1,213 hold cells). Read clocks that the tree left after its latest
# register set the flat skew (run p8: 419 ps at SS against 401 ps). Each gate's clock pin is tried on the
# nets of its clock's tree that lead to it and on the nearest others, each where it carries the clock in the
# same sense. It is kept on the net that brings the macro clock pin closest to no later than the clock's
# latest register, and then, for a write gate, gives the write inputs the most hold slack, up to the repair
# margin and 10 ps. A read gate moves only to come earlier than the latest register, because an earlier
# read clock moves the register file's outputs and the partition's outputs behind them (run t9: 622 hold
# cells at the four-context top behind out_data).
# A net is taken only if the worst setup slack at those inputs and at the gate's enable stays above
# MEMORY_SETUP_PS with the placement estimates, the macro clock pin comes no more than MEMORY_EARLY_PS of its
# clock before the clock's earliest register at FF, which bounds what the move adds to the clock's skew. The
# root net of a tree and the clock port are candidates only where MEMORY_TREE_ROOT is set.
set block [ord::get_db_block]

proc gated_slack {macro side gate} {
  if {$side eq "write"} {
    set pins [get_pins [list $macro/wdata_in* $macro/waddr_in* $macro/wen_in]]
  } else {
    set pins [get_pins [list $macro/raddr_in* $macro/ren_in]]
  }
  set hold [get_property [lindex [find_timing_paths -path_delay min -to $pins] 0] slack]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to [concat $pins [get_pins $gate/ENA]]] 0] slack]
  return [list $hold $setup]
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# Count the inverters between a tree net and its clock port, or return -1 off the tree
proc tree_sense {net} {
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $inverted
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      return -1
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^BUF} $master]} {
      return -1
    }
    set net [[$driver findITerm A] getNet]
  }
  return -1
}

proc register_span {clock} {
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  return [list $earliest $latest]
}

# Score a net for one gate, lower being better, or return "" where the net breaks a bound
proc gate_score {macro side gate clock_pin_name limit latest} {
  set pin [get_pins $macro/$clock_pin_name]
  if {[get_property $pin arrival_min_rise] < $limit} {
    return ""
  }

  lassign [gated_slack $macro $side $gate] hold setup
  if {$setup < $::env(MEMORY_SETUP_PS)} {
    return ""
  }
  set late [expr {max(0.0, [get_property $pin arrival_max_rise] - $latest)}]
  set gain [expr {$side eq "write" ? -min($hold, $::env(HOLD_SLACK_MARGIN) + 10) : 0.0}]
  return [list $late $gain $hold]
}

proc better {score best} {
  lassign $score late hold
  lassign $best best_late best_hold
  expr {$late < $best_late - 0.5 || (abs($late - $best_late) <= 0.5 && $hold < $best_hold - 0.5)}
}

set moved 0
set spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set macro [$inst getName]
  foreach side {write read} clock_pin_name {wclk rclk} {

    # Find the gate behind the buffers of its own tree
    set gate_inst [driver_of [[$inst findITerm $clock_pin_name] getNet]]
    while {$gate_inst ne "" && [string match clkbuf_* [$gate_inst getName]]} {
      set gate_inst [driver_of [[$gate_inst findITerm A] getNet]]
    }
    if {$gate_inst eq "" || ![string match ICG* [[$gate_inst getMaster] getName]]} {
      utl::warn FLW 931 "Memory clock: $macro/$clock_pin_name is not driven by a clock gate"
      continue
    }
    set gate [$gate_inst getName]
    set clock_pin [$gate_inst findITerm CLK]
    set start_net [$clock_pin getNet]
    set sense [tree_sense $start_net]
    set clock [get_name [lindex [get_property [get_pins $macro/$clock_pin_name] clocks] 0]]
    if {![dict exists $spans $clock]} {
      dict set spans $clock [register_span $clock]
    }
    lassign [dict get $spans $clock] earliest latest
    set limit [expr {$earliest - [dict get $::env(MEMORY_EARLY_PS) $clock]}]
    set start [gate_score $macro $side $gate $clock_pin_name -1e9 $latest]
    if {$sense < 0 || $start eq ""} {
      continue
    }
    if {[lindex $start 0] == 0 && ($side eq "read" || [lindex $start 2] >= $::env(HOLD_SLACK_MARGIN) + 10)} {
      continue
    }

    # Gather the nets between the gate and the clock port, and the nearest others
    lassign [$clock_pin getAvgXY] found x y
    set candidates {}
    foreach net [$block getNets] {
      if {$net eq $start_net || ![string match "clknet_*_$clock" [$net getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
    }
    set nets [lmap candidate [lrange [lsort -integer -index 0 $candidates] 0 15] { lindex $candidate 1 }]
    set net $start_net
    while {[set driver [driver_of $net]] ne "" && [string match clkbuf_* [$driver getName]]} {
      set net [[$driver findITerm A] getNet]
      lappend nets $net
    }
    if {!$::env(MEMORY_TREE_ROOT)} {
      set nets [lmap net $nets {
        set driver [driver_of $net]
        expr {$driver eq "" || [string match "clkbuf_0_*" [$driver getName]] ? [continue] : $net}
      }]
    }

    # Try each net in the same sense
    set best $start
    set best_net $start_net
    foreach net $nets {
      if {[tree_sense $net] != $sense} {
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      set score [gate_score $macro $side $gate $clock_pin_name $limit $latest]
      if {$score ne "" && [better $score $best]} {
        set best $score
        set best_net $net
      }
    }
    $clock_pin disconnect
    $clock_pin connect $best_net
    estimate_parasitics -placement
    if {$best_net ne $start_net} {
      incr moved
    }
    puts [format "Memory clock: %s %s gate on %s, hold %.1f to %.1f ps, %.1f to %.1f ps after the latest register" \
      $macro $side [$best_net getName] [lindex $start 2] [lindex $best 2] [lindex $start 0] [lindex $best 0]]
  }
}

# Remove the tree buffers that the moves left without a load
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] > 1 ||
        [llength [[$output getNet] getBTerms]] > 0} {
      continue
    }
    set net [$output getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
estimate_parasitics -placement
puts "Memory clock: $moved gates hung on other nets"
