# Timing repair at placement

# Repair setup before legalization
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing_helper -setup
report_worst_slack -max
report_tns

# Connect the supplies of the new buffers
global_connect
