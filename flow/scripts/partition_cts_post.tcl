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

# Legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect

# Report timing after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
