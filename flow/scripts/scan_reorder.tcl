# Scan chain order after the tree

# Order each chain by clock arrival and place
# Stitched by place before the tree, a chain hops between leaves of the tree at every few flops, and hold
# repair buffered most of those hops to its margin (rebuild-21: 1,563 of the top's 1,710 scan-input hold
# cells sat on hops between two leaves). Each chain keeps its flops, ports and length and is walked again
# from its scan input. It takes every flop of a clock net before it leaves the net, the next flop being the
# nearest one, and it leaves for the flop whose distance is least with every ps that the flop is clocked
# after the current one at FF counted as SCAN_ORDER_UM_PER_PS, so it steps to a net clocked no later where
# it can.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_order_weight [expr {$::env(SCAN_ORDER_UM_PER_PS) * $dbu}]
set report_file $::env(RESULTS_DIR)/scan_chains.txt

# Read the chains as stitched
# The stitch order stays in its own file, so the stage can run again from the same placement.
set chains [dict create]
set clocks [dict create]
set file [open $::env(RESULTS_DIR)/scan_chains_placed.txt]
while {[gets $file line] >= 0} {
  lassign $line bit clock name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "Scan order: no flop $name"
  }
  dict lappend chains $bit $inst
  dict set clocks $bit $clock
}
close $file

# Read each flop's place and clock arrival
proc flop_point {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set arrival [get_property $pin arrival_min_rise]
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  return [list $x $y $arrival]
}

proc hop_cost {from to} {
  lassign $from x0 y0 t0
  lassign $to x1 y1 t1
  expr {abs($x1 - $x0) + abs($y1 - $y0) + $::scan_order_weight * max(0.0, $t1 - $t0)}
}

proc drop_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] ||
        [$inst isDoNotTouch]} {
      return
    }
    set input [$inst findITerm A]
    set upstream [$input getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set report [open $report_file w]
set long_hops 0
dict for {bit flops} $chains {
  set clock [dict get $clocks $bit]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail_buffer [$block findInst "scan_out_buffer_$bit"]
  if {$head eq "NULL" || $tail_buffer eq "NULL"} {
    utl::error FLW 922 "Scan order: chain $bit has no head net or no scan_out buffer"
  }

  # Walk from the head net's driver
  set driver [$head getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
  } else {
    set box [[lindex [$head getBTerms] 0] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  set current [list $x $y 0.0]
  set points [dict create]
  foreach inst $flops {
    dict set points $inst [flop_point $inst]
  }
  set current_arrival [tcl::mathfunc::max {*}[lmap inst $flops { lindex [dict get $points $inst] 2 }]]
  lset current 2 $current_arrival
  set order {}
  set remaining $flops
  set current_net ""
  while {[llength $remaining] > 0} {

    # Finish the current clock net before leaving it
    set choices [lmap inst $remaining {
      expr {[[$inst findITerm CLK] getNet] eq $current_net ? $inst : [continue]}
    }]
    if {[llength $choices] == 0} {
      set choices $remaining
    }
    set best ""
    set best_cost 0
    foreach inst $choices {
      set cost [hop_cost $current [dict get $points $inst]]
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
    lassign $current x0 y0
    lassign [dict get $points $best] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > 50 * $dbu} {
      incr long_hops
    }
    lappend order $best
    set current_net [[$best findITerm CLK] getNet]
    set current [dict get $points $best]
    set remaining [lsearch -all -inline -not -exact $remaining $best]
  }

  # Stitch in the new order
  foreach inst $flops {
    set si [$inst findITerm SI]
    set net [$si getNet]
    $si disconnect
    if {$net ne $head} {
      drop_idle_buffers $net
    }
  }
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 923 "Scan order: [$inst getName] has no output net"
    }
    puts $report "$bit $clock [$inst getName]"
  }

  # Drive the scan output from the new last flop through a buffer of its own
  # Repair after placement may have given the stitched scan-out buffer functional loads (in the top it drove
  # a partition input pin of its flop's net), so it stays where it is and only loses the port.
  set port [$block findBTerm "scan_out\[$bit\]"]
  set old_net [$port getNet]
  $port disconnect
  set port_net [odb::dbNet_create $block "scan_out_tail_$bit"]
  $port connect $port_net
  set tail_buffer [odb::dbInst_create $block [$tail_buffer getMaster] "scan_out_tail_buffer_$bit"]
  lassign [[lindex $order end] getLocation] x y
  $tail_buffer setLocation $x $y
  $tail_buffer setPlacementStatus PLACED
  [$tail_buffer findITerm A] connect $net
  [$tail_buffer findITerm Y] connect $port_net
  drop_idle_buffers $old_net

  # Trace the chain from its head, and stop on a chain that does not reach its scan-out buffer in order
  set tail_input [$tail_buffer findITerm A]
  set net $head
  set traced 0
  foreach inst $order {
    if {[[$inst findITerm SI] getNet] ne $net} {
      utl::error FLW 924 "Scan order: chain $bit is broken at [$inst getName]"
    }
    set net [[$inst findITerm QN] getNet]
    incr traced
  }
  if {[$tail_input getNet] ne $net || $traced != [llength $flops]} {
    utl::error FLW 925 "Scan order: chain $bit does not end at its scan-out buffer"
  }
  puts [format "Scan order: chain %s, %s, %d flops" $bit $clock [llength $order]]
}
close $report
puts "Scan order: $long_hops hops longer than 50 um"
