# Endpoint partition flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = endpoint_partition
export DESIGN_NICKNAME = endpoint_partition
export PLATFORM = asap7

# Tools and netlist
include $(PROJECT_DIR)/tools/tools.mk
export OPENROAD_EXE = $(LAYOUT_EXE)
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST_endpoint_partition)

# Constraints
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan
export CORE_UTILIZATION_TARGET = 0.54
export CORE_ASPECT_TARGET = 0.4
# The core is held at the size that the chip floorplan takes, set from the utilization above in run r9.
export PARTITION_CORE_UM = 133.920 54.000
export CORE_MARGIN_UM = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/partition_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/partition_pins.tcl
# The pins stand where release 1.5 had them (scripts/partition_pin_plan.py wrote the plan from its DEF).
export PARTITION_PIN_PLAN = $(PROJECT_DIR)/flow/endpoint_partition/pin_plan.tsv
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/partition_macros.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PIN_CHANNEL_UM = 10.0
export PIN_CHANNEL_MIN_UM = 8.0
export PAIR_GAP_UM = 1.08
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE_UM = 25
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl
# The spare cells are fixed at the sites of their table once the grid stands, before global placement.
export POST_PDN_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_SITES = $(PROJECT_DIR)/flow/endpoint_partition/spare_sites.tsv

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Placement
export PLACE_PINS_ARGS = -min_distance 0.192 -corner_avoidance 1.0
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Let legalization move a cell across the macro row, as stock global placement can leave
# cells that belong to no channel over the macros.
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 60}
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
include $(PROJECT_DIR)/flow/spares.mk
export SPARE_GROUPS = u_engine.:6 g_context[0].:1 g_context[1].:1 g_context[2].:1 g_context[3].:1 g_context[4].:1
export SCAN_CHAINS = 8
export SCAN_EXCLUDE =
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair_place.tcl
# Setup is repaired to 30 ps, in ps like every time here. The placement estimates read the worst paths
# 6 to 17 ps below the routed ones, and those read 5 to 7 ps below sign-off.
export SETUP_SLACK_MARGIN = 30
export TNS_END_PERCENT = 100

# Clock tree and routing
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/partition_cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/partition_cts_post.tcl
export PARTITION_SDC = $(PROJECT_DIR)/constraints/endpoint_partition_func.sdc
include $(PROJECT_DIR)/tools/layout.mk
# Hold is repaired to 20 ps at both corners, in ps like every time here. Routing took up to 13 ps of 15 in
# one run, and flat timing at the top reads hold inside a block a few ps worse.
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1
# Markers that detailed routing leaves are mended by routing their nets again in a scripted stage.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
# The register file has no GDS of its own, so the merge keeps its LEF outline only.
export GDS_ALLOW_EMPTY = fake.*
