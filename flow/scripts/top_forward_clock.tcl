# Forwarded clock at its port

# Move the east_clk_out flop and its output gate next to the port
# Left to the placer, the flop stays in the west strip with clock_reset, and the east outputs, timed against
# east_clk_out at its port with a minimum delay of 0, miss hold by the wire across the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set port [$block findBTerm east_clk_out]
set port_box [$port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set gate ""
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match u_clock_reset.forward_clk* [$inst getName]]} {
    lappend flops $inst
  }
}
if {$gate eq "" || [llength $flops] != 1} {
  utl::error FLW 910 "East clock: expected one driver and one forward_clk flop, found [llength $flops] flops"
}

# Pick the row nearest the port that reaches the east strip
set right [expr {[$core xMax] - 3 * $dbu}]
set best ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] < $right} {
    continue
  }
  set gap [expr {abs(([$box yMin] + [$box yMax]) / 2 - $port_y)}]
  if {$best eq "" || $gap < $best_gap} {
    set best $row
    set best_gap $gap
  }
}
set row_box [$best getBBox]
set row_left [$row_box xMin]
set site_width [[$best getSite] getWidth]

# Collect the fixed cells in that row
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}

# Snap the gate and then the flop to free sites, west from 3 um inside the core edge
foreach inst [list $gate [lindex $flops 0]] {
  set width [[$inst getMaster] getWidth]
  set x [expr {$row_left + (($right - $width - $row_left) / $site_width) * $site_width}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      lassign $span left edge
      if {$x < $edge && $x + $width > $left} {
        set x [expr {$row_left + (($left - $width - $row_left) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend taken [list $x [expr {$x + $width}]]
  set right $x
  puts [format "East clock: %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
}
