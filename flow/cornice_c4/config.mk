# Four-context top-level flow settings

# Take the base top's settings, with the derivative's partition
PARTITION_NAME = endpoint_partition_c4
include $(dir $(lastword $(MAKEFILE_LIST)))../cornice/config.mk

export DESIGN_NAME = cornice_c4
export DESIGN_NICKNAME = cornice_c4
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST_cornice_c4)

# Floorplan
# Four partitions of 126.576 x 51.300 um between the base's strips, with its channels and margin (run c4-part-5)
export TOP_DIE_UM = 179.280 237.6
export SPARE_SITES = $(PROJECT_DIR)/flow/cornice_c4/spare_sites.tsv

# Clock tree and routing
# The hold buffers that the tree stage puts on the link inputs are held through the later repairs
# (flow/scripts/top_cts_post.tcl).
export LINK_INPUT_HOLD_KEEP = 1
# The partition clock pins are balanced after the trunk sizing, which moved them apart in run c4-top-3.
export CLOCK_PINS_AFTER_TRUNK = 1
