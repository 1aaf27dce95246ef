# Four-context endpoint partition flow settings

# Take the base partition's settings
include $(dir $(lastword $(MAKEFILE_LIST)))../endpoint_partition/config.mk

export DESIGN_NAME = endpoint_partition_c4
export DESIGN_NICKNAME = endpoint_partition_c4
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST_endpoint_partition_c4)

# Floorplan
# The core is held at the size that the base's utilization and aspect gave in run c4-part-0, which the chip
# floorplan takes, widened by three columns. At 123.120 um the routed partition filled 59.1% of its core in
# rebuild-19, over the outline check's 59%, and 58.5% at 124.416 um (run c4-part-5). A row pair more in
# height gave the same, and the die of 126.576 x 51.300 um stays inside its goal of 6,500 um2.
export PARTITION_CORE_UM = 124.416 49.140
# The pins are placed by side, link side on the west edge and the east streams on the east edge, and the
# floorplan check holds them to the plan that scripts/partition_pin_plan.py wrote from run c4-part-1's DEF.
# Placing them from the plan instead moved global placement, and the hold buffers rose from 8.7% to 10.7%
# of the cell area (run c4-part-2), mostly at the memories' write inputs.
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/partition_pin_sides.tcl
export PARTITION_PIN_PLAN = $(PROJECT_DIR)/flow/endpoint_partition_c4/pin_plan.tsv
export SPARE_SITES = $(PROJECT_DIR)/flow/endpoint_partition_c4/spare_sites.tsv
# The engine keeps the base's six spare groups, and each of the four contexts keeps its one.
export SPARE_GROUPS = u_engine.:6 g_context[0].:1 g_context[1].:1 g_context[2].:1 g_context[3].:1
