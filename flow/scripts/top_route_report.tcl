# Routed top report

# Name the levels of this design size
set partition_name [expr {[info exists ::env(PARTITION_NAME)] ? $::env(PARTITION_NAME) : "endpoint_partition"}]

# Read one corner and the routed top
set corner $::env(REPORT_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob "$platform/lib/NLDM/asap7sc7p5t_*VT_${corner_tag}_nldm_2\[12\]*.lib*"] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(PARTITION_VIEWS)/${partition_name}_$corner.lib
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef

# Report slack and the tree
# The internal latency adds the partitions' own trees, which gives the flat insertion delay.
puts "Route: $corner corner"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_latency
report_clock_latency -include_internal_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the partition clock pins
foreach pin [get_pins {u_partition_*/link_clk u_partition_*/east_clk}] {
  set name [get_full_name $pin]
  set clock [lindex [split $name /] end]
  with_output_to_variable text {report_arrival -digits 1 $pin}
  regexp "\\($clock \\^\\) r (\\S+)" $text match arrival
  puts "Route: $name rises at $arrival ps (early:late)"
}

# Report hold at the east outputs
set east_outputs [get_ports {east_rx_ready east_tx_valid east_tx_last east_tx_data[*]}]
report_checks -path_delay min -to $east_outputs -format end -group_path_count 3
report_checks -path_delay min -to $east_outputs

# Count cells by kind
set cells 0
set cell_area 0.0
set hold_area 0.0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "Route: %d cells, %.1f um2, hold buffers %.1f um2 (%.1f%%), SLVT %.1f%% of cells" \
  $cells $cell_area $hold_area [expr {100 * $hold_area / $cell_area}] [expr {100.0 * $slvt / $cells}]]
