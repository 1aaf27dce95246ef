# Repair of the router's last violations

# Read the nets and places of the markers that detailed routing left
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set markers {}
if {[file exists $report]} {
  set stream [open $report]
  set nets {}
  while {[gets $stream line] >= 0} {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set nets [regexp -all -inline {net:(\S+)} $sources]
    } elseif {[regexp {bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      foreach {match name} $nets {
        lappend markers [list $name $x0 $y0 $x1 $y1 $layer]
      }
    }
  }
  close $stream
}
if {[llength $markers] == 0} {
  puts "Route repair: no markers left"
  return
}

# Rip up the signal nets at the markers
# A marker on M4 inside a register file lies in the strip that the macro leaves open beside its pins, where
# the router dropped a pin's access via from an M5 track inside the macro and padded it onto the end of a
# supply stripe. That strip is blocked on M4 and M5 near the marker while the net is routed again, so that
# the pin is reached from a track outside the macro.
set ripped {}
set blockages {}
foreach marker $markers {
  lassign $marker name x0 y0 x1 y1 layer
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch $ripped [$net getName]] >= 0} {
    continue
  }
  lappend ripped [$net getName]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $layer ne "M4"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    if {[$inst getOrient] in {MY FN}} {
      set strip [list [expr {[$box xMax] - 100}] [expr {[$box xMax] - 24}]]
    } else {
      set strip [list [expr {[$box xMin] + 24}] [expr {[$box xMin] + 100}]]
    }
    foreach strip_layer {M4 M5} {
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer $strip_layer] [lindex $strip 0] \
        [expr {$y - 500}] [lindex $strip 1] [expr {$y + 500}]]
    }
  }
}
puts "Route repair: [llength $markers] markers, nets [join $ripped {, }], [llength $blockages] strips blocked"
if {[llength $ripped] == 0} {
  return
}

# Route the ripped nets again around the blocked strips
global_route -start_incremental
foreach name $ripped {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
puts "Route repair: report in 5_route_repair_drc.rpt"
