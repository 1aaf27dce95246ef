# Functional ECO on the routed top

read_db $::env(START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set new_insts {}
set touched_nets [dict create]
set lost_nets [dict create]
set clock_pins {}
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}

# Read both corners for the repair of the new nets
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Edit the netlist as the patch lists it
set metal_only [expr {[info exists ::env(METAL_ONLY)] && $::env(METAL_ONLY)}]

proc eco_cell {name master} {
  global db block new_insts metal_only
  if {$metal_only} {
    error "ECO: a metal-only ECO adds no cell ($name)"
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no master $master"
  }
  lappend new_insts [odb::dbInst_create $block $cell $name]
}

proc eco_net {name} {
  global block touched_nets
  if {[$block findNet $name] eq "NULL"} {
    odb::dbNet_create $block $name
  }
  dict set touched_nets $name 1
}

# Spares and their tie nets are dont_touch, so each keeps the flag through its edit.
proc eco_connect {inst_name pin net_name} {
  global block touched_nets lost_nets
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] 1
    dict set lost_nets [$old getName] 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO: no net $net_name"
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_kept
  dict set touched_nets $net_name 1
}

proc eco_clock {inst_name pin} {
  global clock_pins
  lappend clock_pins [list $inst_name $pin]
}

proc eco_remove {inst_name} {
  global block touched_nets
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# Track the edits in the global router
# A metal-only ECO routes its nets on the layers that it may change, up to ECO_TOP_LAYER.
set eco_top_layer $::env(MAX_ROUTING_LAYER)
if {[info exists ::env(ECO_TOP_LAYER)]} {
  set eco_top_layer $::env(ECO_TOP_LAYER)
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$eco_top_layer 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$eco_top_layer \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

source $::env(PATCH_TCL)
puts "ECO: [llength $new_insts] cells added"

# Drop nets that lost every pin
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}

# Seed each new cell at the centre of the placed cells that it connects
set pending $new_insts
for {set pass 0} {$pass < 10 && [llength $pending] > 0} {incr pass} {
  set left {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced] && [llength [$net getITerms]] < 30} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend left $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if {[llength $pending] > 0} {
  error "ECO: [llength $pending] new cells have no placed neighbour"
}

# Legalize the cells that the ECO adds, with every 1.1 cell locked
# Only the fillers within 3 um of a new cell are removed, and the gaps are filled again at the end.
proc legalize_new {} {
  global block dbu old_insts
  set margin [expr {round(3.0 * $dbu)}]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
      lappend added $inst
    }
  }
  if {[llength $added] == 0} {
    puts "ECO: no new cells to legalize"
    return
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach new $added {
      lassign [$new getLocation] x y
      if {[$box xMax] > $x - $margin && [$box xMin] < $x + $margin &&
          [$box yMax] > $y - $margin && [$box yMin] < $y + $margin} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set seeds {}
  foreach inst $added {
    lappend seeds [$inst getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Report how far the legalizer moved the new cells from their seeds
  set moves {}
  foreach inst $added seed $seeds {
    lassign [$inst getLocation] x y
    lappend moves [expr {(abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])) / double($dbu)}]
  }
  set moves [lsort -real $moves]
  puts "ECO: [llength $added] new cells legalized, $removed fillers cleared, moved from their seeds by\
    [format %.2f [lindex $moves [expr {[llength $moves] / 2}]]] um (median) and [format %.2f [lindex $moves end]] um (most)"
}

legalize_new

# Hang each new register on the nearest ungated link_clk leaf
foreach entry $clock_pins {
  lassign $entry inst_name pin
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_link_clk [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [$net getName]
          set best_distance $distance
        }
      }
    }
  }
  eco_connect $inst_name $pin $best
  puts "ECO: $inst_name on $best, [format %.1f [expr {$best_distance / double($dbu)}]] um from its buffer"
}

# Report the new logic's timing before routing
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
check_placement -verbose
set eco_outputs [get_pins -quiet {eco_*/Y spare_*/Y}]
if {[llength $eco_outputs] > 0} {
  report_checks -path_delay max -through $eco_outputs -format end -group_path_count 5
  foreach corner {slow fast} {
    puts "ECO: worst paths through the new logic at the $corner corner"
    report_checks -path_delay max -corner $corner -through $eco_outputs -fields {slew cap fanout}
    report_checks -path_delay min -corner $corner -through $eco_outputs -fields {slew cap fanout}
  }
}
report_checks -path_delay min -to [get_pins -of_objects [get_cells *u_control_engine*] -filter "direction == input"] -format end -group_path_count 5

# Collect the nets of the new cells
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] 1
      }
    }
  }
}

# Fill the gaps again
if {!$metal_only} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Route the touched nets again
# A metal-only ECO keeps the wires of the nets that only gained a pin, so that a long net keeps its upper
# layers, and the router adds the branch to the new pin. A net that lost a pin is routed afresh.
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$metal_only && ![dict exists $lost_nets $name]} {
    continue
  }
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched_nets] nets to route"
set fp [open $::env(ECO_DIR)/touched_nets.txt w]
puts $fp [join [lsort [dict keys $touched_nets]] \n]
close $fp

global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(FLOW_SCRIPTS)/route_repair.tcl

write_db $::env(OUT_ODB)
