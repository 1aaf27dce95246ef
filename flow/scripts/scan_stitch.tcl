# Scan chain stitching

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set port_offset 0
if {[info exists ::env(SCAN_PORT_OFFSET)]} {
  set port_offset $::env(SCAN_PORT_OFFSET)
}

# Group the flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 911 "Scan flop [$inst getName] has [llength $clocks] clocks"
  }
  lassign [$inst getLocation] x y
  dict lappend domains [get_name $clocks] [list $inst $x $y]
}

# Share chains by flop count
set total 0
set largest ""
dict for {clock flops} $domains {
  incr total [llength $flops]
  if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} {
    set largest $clock
  }
}
set shares [dict create]
set given 0
dict for {clock flops} $domains {
  set share [expr {max(1, int(round(double($chain_count) * [llength $flops] / $total)))}]
  dict set shares $clock $share
  incr given $share
}
dict incr shares $largest [expr {$chain_count - $given}]

# Cut each domain into bands
# A chain runs east along the lower half of its band and back west along the upper half, so it starts and ends at the west edge.
set chains {}
dict for {clock flops} $domains {
  set count [dict get $shares $clock]
  set by_y [lsort -integer -index 2 $flops]
  set size [expr {int(ceil(double([llength $by_y]) / $count))}]
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $by_y [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order [concat $outward $inward]
    set mean_y 0
    foreach flop $order {
      incr mean_y [lindex $flop 2]
    }
    lappend chains [list [expr {$mean_y / max(1, [llength $order])}] $clock $order]
  }
}

# Match chains to pins by height
set bits {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bit [expr {$port_offset + $index}]
  set height 0
  foreach name [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
    set height [expr {$height + [[[$block findBTerm $name] getBBox] yCenter]}]
  }
  lappend bits [list $bit $height]
}
set bits [lsort -integer -decreasing -index 1 $bits]
set chains [lsort -integer -decreasing -index 0 $chains]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 912 "No port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Stitch the chains
set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $chains pin $bits {
  lassign $chain mean_y clock order
  set bit [lindex $pin 0]
  set net [port_net $block "scan_in\[$bit\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${bit}_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
    puts $report "$bit $clock [$inst getName]"
  }

  # Drive scan_out from the last flop
  set out_net [port_net $block "scan_out\[$bit\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        foreach other [$driver getITerms] {
          $other disconnect
        }
        odb::dbInst_destroy $driver
      }
    }
  }
  set last [lindex $order end 0]
  lassign [$last getLocation] x y
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  puts [format "Scan chain %d: %s, %d flops" $bit $clock [llength $order]]
}
close $report

# Keep the placed order, which the tree stage may change
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_placed.txt

# Remove unused tie cells
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
global_connect
