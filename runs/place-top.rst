Top placement, runs r1 to r9
============================

r1: the netlist gave the partition black box a ``CONTEXTS`` parameter,
which the placer could not read, and the partition was hardened with its
own default anyway. The top now instantiates the partition without a
parameter. In the same run the north descriptor macro and
``u_partition_0`` snapped onto tracks past the core edge, and the grid
had no terminals. Macros are now stepped back inside the core, and the
top grid has its supply pins on M9. M8 and M9 straps were moved to 1.0 um
spacing after the grid generator reported them too close.

r9 placed the top at 189.6 x 254.9 um with the four partitions stacked
north to south and 10 um channels: link setup +69.5 ps, east +145.4 ps,
hold at FF +1.2 ps with ideal clocks, 13,678 cells and 8 scan chains of
378 to 451 flops.

Still open: the forwarded ``east_clk_out`` flop sits in the west strip
(x of about 22 um) while its port is at the east edge (x of about 187 um),
so after the clock tree every east output will see its data leave before
the forwarded edge and miss hold against the minimum output delay of 0.
The flop and its gate must be placed in the east strip. The east-west
nets are not yet held to M4 and M6, and the top has no clock tree,
routing, IR-drop or hold-buffer figure yet.
