# Partition clock tree completion

# Read the port budgets against the built tree
# The SDC places its port delays at the mean register arrival once ::clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
foreach corner {slow fast} {
  report_clock_latency -corner $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup and hold
repair_timing_helper

# Repair slew on the scan enable nets
# The functional constraints hold scan_en at 0, so no repair after placement sees these nets. With the
# partition's setup repaired to its margin, sign-off read 0.357 ns at SS on a branch of nine loads behind
# an INVx1 (run route-5, limit 0.32 ns). The case is lifted for one repair of slew, and the cells that it
# adds are kept.
set block [ord::get_db_block]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    $inst setDoNotTouch 1
    incr added
  }
}
puts "Repair: $added cells for the scan enable nets"

# Legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect

# Report timing after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
