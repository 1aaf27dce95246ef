# Spare cells of both levels
# One group is 20 LVT cells, tied low by its own TIELO. Each level fixes its groups (SPARE_GROUPS in its
# config.mk) at the sites of its table (SPARE_SITES) before global placement, and an ECO maps its logic
# onto these masters alone.

export SPARE_CELLS = INVx1_ASAP7_75t_L:2 BUFx2_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:4 NOR2x1_ASAP7_75t_L:3 \
  AND2x2_ASAP7_75t_L:1 OR2x2_ASAP7_75t_L:1 NAND3x1_ASAP7_75t_L:1 NOR3x1_ASAP7_75t_L:1 AOI21x1_ASAP7_75t_L:1 \
  OAI21x1_ASAP7_75t_L:1 AOI22x1_ASAP7_75t_L:1 AO22x1_ASAP7_75t_L:1 XOR2x2_ASAP7_75t_L:1 DFFHQNx1_ASAP7_75t_L:1
export SPARE_TIE = TIELOx1_ASAP7_75t_L

# The spares' logic masters, which an ECO's synthesis may use
SPARE_GATES = $(filter-out DFF% TIE%,$(foreach word,$(SPARE_CELLS),$(firstword $(subst :, ,$(word)))))
