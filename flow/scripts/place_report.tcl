# Placement report

set platform /opt/orfs/flow/platforms/asap7
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${tag}_nldm_2*.lib*] {
    read_liberty -corner $corner $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner [string map [list CORNER $corner] $lib]
  }
}
read_db $::env(RESULTS)/3_place.odb
source $platform/setRC.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

# Report slack by clock
proc worst_slack {group delay scene} {
  set paths [find_timing_paths -path_group $group -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.2f" [get_property [lindex $paths 0] slack]]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts "Summary: $name setup [worst_slack $name max slow] ps, hold [worst_slack $name min fast] ps"
}
report_tns
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance}

# Count cells and thresholds
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Summary: cells %d (%d flops), %.1f um2, SLVT %.1f%%" $cells $flops $area [expr {100.0 * $slvt / $cells}]]
puts [format "Summary: utilization %.1f%% of %.0f um2 with %.0f um2 of macros" [expr {100 * ($area + $macro_area) / $core_area}] $core_area $macro_area]

# Estimate congestion with a trial global route
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $::env(RESULTS)/place_congestion.rpt
