Floorplan of the four-context derivative, runs c4-part-0 and c4-top-0
=====================================================================

The derivative keeps the base's floorplan and its rules, and only the
partition's size changes. The partition is sized from its own first
synthesis (synth-c4-1) by the same outline script as the base, at 54%
utilization and an aspect of 2.5:1, and its core is then held in
``flow/endpoint_partition_c4/config.mk`` so that a new netlist moves
neither the die nor the top around it.

Partition
---------

Run c4-part-0 placed the synthesized partition with no spares and read its
outline from the floorplan log:

.. code-block:: text

   Outline: 903.9 um2 of cells, 116.0 um2 more after the scan swap of 1591 flops, 2247.2 um2 of macros
   Outline: die 125.280 x 51.300 um, core 123.120 x 49.140 um, aspect 2.44:1, macro row 112.3 um with 10.00 um channels

The core area is (903.9 + 116.0 + 2,247.2) / 0.54 = 6,050 um². At 2.5:1 its
height is 49.19 um, which the row grid takes to 49.14 um (91 row pairs),
and the width is 123.12 um. With the 1.08 um margin the die is 125.28 x
51.30 um, 6,427 um².

That outline was too tight once routed. The clock tree, hold buffers,
repair and spares take the partition from 53.6% to about 59% of its core,
and rebuild-19's routed partition filled 59.1%, over the outline check's
59%. The core was therefore widened by three columns to 124.416 um (run
c4-part-5), which routed at 58.5%. A row pair more in height instead (run
c4-part-6) gave the same 58.5% and was not taken, because its setup came
out lower (+59.1 against +69.8 ps at SS in the flow's report) and its hold
buffers higher (8.98% against 8.87%). The die is
126.576 x 51.30 um, 6,493 um², inside the goal of 6,500 um².

The eight ``fakeregfile_128x64`` macros (8.36 x 33.6 um) stand in one row
on the south edge as four mirrored pairs, one per context, each pair facing
its own pin channel. With four pairs the channels keep their full 10 um,
where the base's five pairs needed the width of the core and narrowed to
8.748 um. Each channel is an exclusive region for its context's buffer
logic, as in the base (182 to 197 cells).

============== ============================ ============================
Item           Base (CONTEXTS = 5)          Derivative (CONTEXTS = 4)
============== ============================ ============================
Cells, logic   984.8 um² + 122.8 um² scan   903.9 um² + 116.0 um² scan
Macros         10, 2,809.0 um²              8, 2,247.2 um²
Core           133.920 x 54.000 um          124.416 x 49.140 um
Die            136.080 x 56.160 um, 7,642   126.576 x 51.300 um, 6,493
               um²                          um²
Aspect         2.42:1                       2.47:1
Pin channels   8.748 um                     10.000 um
Macro row      x 2.38 to 134.04 um          x 9.50 to 119.62 um
============== ============================ ============================

The row leaves three fifths of the spare width at the west end for the
endpoint engine (8.4 um) and the rest at the east end (5.9 um), where the
east stream registers sit beside their pins.

The base's pins stand at the positions that release 1.5 had, from a plan.
The derivative's pins were first placed by side, by the pin placer, as 1.5
placed the base's: the clocks, resets, scan and the link-side request, data,
response and transmit ports on the west edge, and the east streams on the
east edge, each stream as one ordered group. The placer put 116 pins on the
west edge and 262 on the east edge, on M4 and M6 at 0.192 um pitch.
A plan written from c4-part-5's DEF (``flow/endpoint_partition_c4/
pin_plan.tsv``) now holds them there, and the floorplan check fails on any
pin off it, so that a later run moves none of them under the top.

Spares: the engine keeps the base's six groups and each context its one,
so the derivative has 10 groups of 21 cells (210), against the base's 11
(231). The engine is the same logic at both sizes, and the spare count per
context follows the contexts. The table ``flow/endpoint_partition_c4/
spare_sites.tsv`` was written from c4-part-0's global placement.

Top
---

The top stacks the four partitions north to south in one orientation
between the base's west strip (30.24 um, the descriptor memories and the
link side) and east strip (20.304 um, the bridge side), with 10.08 um
channels and a 1.08 um margin:

- core width 30.24 + 126.576 + 20.304 = 177.12 um, 410 columns of 0.432
  um (the outline script takes the ceiling of the floating-point quotient,
  which gave the base and the first derivative outline one column more
  than their sums),
- core height 4 x 51.30 + 3 x 10.08 = 235.44 um,
- die 179.280 x 237.600 um, 42,597 um², inside the goal of 43,500 um².

The link clock enters from the west. The top's pins are placed from the
same plan script as the base's, on the derivative's die: the link side
centred on the west edge, the bridge side on the east edge and scan on the
north edge. The top keeps the base's 36 spare groups (756 cells), because
its own logic is the same at both sizes (10,853 synthesized cells against
the base's 11,010, each with its own partition view, see *Synthesis of the
four-context derivative*). Their sites were written from c4-top-0's global
placement.

Placement
---------

============================= =============== ===============
Placed figure                 Base            Derivative
                              (rebuild-17)    (c4-part-0,
                                              c4-top-0)
============================= =============== ===============
Partition, link setup         +44.3 ps        +21.2 ps
Partition, utilization        55.9%           55.4%
Top, link setup               +59.1 ps        +85.5 ps
Top, utilization of its core  72.4%           71.2%
============================= =============== ===============

The partition's worst placed path at c4-part-0 ran from the engine's
``inflight_context`` through the buffered read-data select to the word
registers ``u_engine.g_word[*].stored``, whose last mux stage was placed at
the east end, 70 um from the first. Repair at global route and after the
clock tree took it back: the routed partition of c4-part-1 read +49.6 ps in
the flow's own report and +56.0 ps at SS in sign-off (pre-check c4p-1).
