# Top-level flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = cornice
export DESIGN_NICKNAME = cornice
export PLATFORM = asap7

# Tools and netlist
include $(PROJECT_DIR)/tools/tools.mk
export OPENROAD_EXE = $(LAYOUT_EXE)
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST_cornice)

# Constraints
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc

# Libraries and corners
export PARTITION_NAME ?= endpoint_partition
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/$(PARTITION_NAME)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PARTITION_VIEWS)/$(PARTITION_NAME).lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(PARTITION_VIEWS)/$(PARTITION_NAME)_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PARTITION_VIEWS)/$(PARTITION_NAME)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PARTITION_VIEWS)/$(PARTITION_NAME)_fast.lib

# Floorplan
export CORE_UTILIZATION_TARGET = 0.54
export CORE_MARGIN_UM = 1.08
export TOP_DIE_UM = 189.216 257.04
export WEST_STRIP_UM = 30.24
export EAST_STRIP_UM = 20.304
export PARTITION_CHANNEL_UM = 10.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE_UM = 25
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
# The spare cells are fixed at the sites of their table once the grid stands, before global placement.
export POST_PDN_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_SITES = $(PROJECT_DIR)/flow/cornice/spare_sites.tsv

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_forward_clock.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
include $(PROJECT_DIR)/flow/spares.mk
export SPARE_GROUPS = u_control_engine.:12 u_rx_parser.:8 u_tx_builder.:8 u_east_mux.:8
export SCAN_CHAINS = 8
export SCAN_PORT_OFFSET = 32
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
# The forwarding flop stays off the chains like the phase flops, because its output is the forwarded clock's
# source, whose net hold repair does not buffer, and a chain stitched behind it missed hold by 48 ps at FF.
export SCAN_EXCLUDE = *u_sync.stage1* u_clock_reset.phase* u_clock_reset.forward_clk*
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair_place.tcl
# Setup is repaired to 15 ps, in ps like every time here. With no margin the routed top kept only +6.7 ps on
# the link reset's path into the partitions, and sign-off reads the top's worst path up to 8 ps below the
# flow's routed report.
export SETUP_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# Clock tree and routing
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_post.tcl
export TOP_SDC = $(PROJECT_DIR)/constraints/cornice_func.sdc
export TOP_SHIFT_SDC = $(PROJECT_DIR)/constraints/cornice_shift.sdc
include $(PROJECT_DIR)/tools/layout.mk
# Hold is repaired to 20 ps at both corners, in ps like every time here. Routing takes up to 5 ps of it, and
# with both corners loaded the port budgets count from a register chosen for both, which put the link
# inputs up to 4 ps better at FF than sign-off reads them with one corner a session.
export HOLD_SLACK_MARGIN = 20
# The link inputs are repaired against an input 30 ps earlier than their budget (flow/scripts/top_cts_post.tcl).
export LINK_INPUT_HOLD_PS = 30
# Their setup is repaired against an input 45 ps later than the budget of the functional constraints, 330 ps.
# With 15 ps the base top's flat link setup read -13.4 ps at SS (rebuild-30), and with 45 ps +13.3 ps (exp-45).
export LINK_INPUT_MAX_PS = 330
export LINK_INPUT_SETUP_PS = 45
# Trunk buffers of the tree are sized up to this output slew, in ps. At 70 ps a BUFx2 stage at 47 ps still left
# the registers behind it 89.1 ps after the earliest in flat timing (run base-11), at 45 ps 82.4 ps (base-12).
export TREE_TRUNK_SLEW_PS = 45
# The forwarding flop, the memories and any top flop are delayed until their late arrival at SS is at most this
# many ps before the latest sink of their clock at the tree (flow/scripts/top_cts_post.tcl). Flat timing of the
# routed tops read the forwarding flop 7.7 and 10.6 ps further from the latest sink than the tree stage did
# (rebuild-30), so this leaves 16 ps of the 100 ps skew limit for routing.
export SINK_SKEW_PS = 84
export SKIP_REPORT_METRICS = 1
# Markers that detailed routing leaves are mended by routing their nets again in a scripted stage.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_pre.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_rc.tcl
# The partitions come in as their routed GDS. The memories have none, so the merge keeps their LEF outline only.
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/final.gds
export GDS_ALLOW_EMPTY = fake.*
