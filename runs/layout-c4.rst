Layout of the four-context derivative, runs c4-part-1 to c4-top-7
==================================================================

The derivative was laid out with the base's flow and settings, at 6
threads, from the outline of *Floorplan of the four-context derivative*.
Each run below changed one cause, found from the paths, the clock report
or the layout picture of the run before it. The figures are the flow's own
routed reports unless a sign-off pre-check (``signoff run --only
lock,design,parasitics,slack,clocks,electrical``) or the own flat checks
are named.

Partition
---------

c4-part-1 routed the partition with its pins placed by side. Detailed
routing reached zero markers after 29 iterations (the base's partition
takes 19), and the run took 2 min 6 s. Sign-off's pre-check c4p-1 read +56.0 ps setup at SS and +17.7 ps hold
at FF, so the partition meets the base's own margin of +50 ps without a
change.

c4-part-2 placed the pins from a plan written from c4-part-1's DEF, the way
the base places its pins. The pins stood where they had, but global
placement started from fixed pins and came out different. The hold buffers
rose from 107.0 um² (8.7% of the cell area) to 134.9 um² (10.7%), over the
10% limit. The pin cones took as many as before (634 against 645 cells),
and the rise was at the memories' write inputs (636 loads behind hold
buffers, against 184). The plan therefore holds the pins in the floorplan
check instead, and the pins are placed by side as in c4-part-1. c4-part-3
repeated c4-part-1's layout with the same figures.

Top
---

============ ================================ ========== =========== ============
Run          Change                           Setup, SS  Hold, SS/FF Clock pins
============ ================================ ========== =========== ============
c4-top-1     base settings                    +25.8 ps   -19.8 /     not run
             (sign-off pre-check c4t-1)                  -10.0 ps
c4-top-2     link inputs repaired against an  +24.2 ps   -15.8 /     not run
             earlier input at global route    (flow)     -6.8 ps
c4-top-3     the tree stage's link input      +28.3 ps   +11.9 ps    44.6 ps
             hold buffers held (c4t-2)                   (worst)     at SS
c4-top-5     clock pins balanced after the    +38.9 ps   +15.2 ps    15.1 ps
             trunk sizing (c4t-5, own-c4-2)              (worst)
============ ================================ ========== =========== ============

c4-top-1 missed hold on one path, ``link_rx_valid`` to
``u_rx_parser.word_valid_q``, by 19.8 ps at SS and 10.0 ps at FF. The tree
stage had repaired the link inputs against an input 30 ps early, as the base
does, and had put five hold buffers on this path (+51.3 ps with the
budget's input). At global route the repairs took the five buffers off, and
the hold repair that followed did not put them back. c4-top-2 repaired the
link inputs at global route against an earlier input and a reference
register picked again. It changed nothing, because the path was not among
that repair's violators, and the attempt was removed. c4-top-3 holds the
hold buffers in the link inputs' fan-out from the tree stage on
(``LINK_INPUT_HOLD_KEEP``, 113 cells), and the path then met hold.

In c4-top-3 the own flat clock report failed: at ``u_partition_2`` and
``u_partition_3``, ``east_clk`` reached the clock pins 43.9 and 44.6 ps
after ``link_clk`` at SS, against the partitions' 40 ps. The tree stage had
balanced the pins to within 10 ps, and the trunk buffers were sized up
after that. The sizing moved ``link_clk`` about 40 ps ahead at the pins
(measured on the tree stage's database with the placement estimates: +39.9
to +45.1 ps). c4-top-5 balances the pins after the sizing
(``CLOCK_PINS_AFTER_TRUNK``), and the worst mismatch fell to 15.1 ps.

The own checks of c4-top-5 with c4-part-3 (own-c4-2) passed flat timing in
both modes at SS and FF, the clock report and the port budgets:

========================== ============= ============= =============
Figure                     SS            FF            Limit
========================== ============= ============= =============
Flat setup, ``link_clk``   +41.4 ps      +250.2 ps     0
Flat setup, ``east_clk``   +94.7 ps      +402.3 ps     0
Flat hold, ``link_clk``    +35.8 ps      +15.2 ps      +10 ps
Skew, ``link_clk``         55.9 ps       34.6 ps       85 ps
Skew, ``east_clk``         47.9 ps       30.4 ps       85 ps
Clock pin mismatch         15.1 ps       4.9 ps        40 ps
========================== ============= ============= =============

c4-top-6 laid the top out again after ``tx_builder``'s narrower hold
(2a9f6ef), which synthesis read 20 ps worse on the grant path. Routed, the
top read +40.5 ps setup and +15.2 ps hold (c4t-6), and its own checks
passed again (own-c4-3).

rebuild-19, the first clean run of all four configurations, signed off
``endpoint_partition_c4`` (28 checks), ``endpoint_partition`` (28) and
``cornice_c4`` (29). Its own outline check then failed the derivative's
partition at 59.1% of its core against at most 59%, and the run was
stopped before the base's top had finished its sign-off. The core was
widened by three columns (*Floorplan of the four-context derivative*).
c4-part-4 took two columns and routed at 59.0% with 9.8% hold buffers, both
at their limits, c4-part-5 three columns (58.5%, 8.87%) and c4-part-6 a row
pair more (58.5%, 8.98%). c4-part-5's outline was taken, and the top was
laid out on it again (c4-top-7).

============================= ================ ================= =========
Figure, final layouts         Partition        Top               Limit
                              (c4-part-5,      (c4-top-7, c4t-7)
                              c4p-5)
============================= ================ ================= =========
Own setup, SS                 +80.0 ps         +35.7 ps          0, and
                                                                 +50 ps
                                                                 partition
Own hold, FF                  +13.5 ps         +11.5 ps          +10 ps top
Routed utilization            58.5%            72.9% of its core 49 to 59%
                                                                 partition
Hold buffers                  8.87%            6.63%             under 10%
============================= ================ ================= =========

The own checks of c4-top-7 with c4-part-5 (own-c4-4) passed all nine.
Flat, ``link_clk`` has +41.0 ps of setup at SS, and the least hold at FF is
+11.5 ps (``east_tx_data[54]`` on ``east_clk_out``). The skew is 77.2 ps
(SS) and 41.4 ps (FF) on ``link_clk`` and 33.9 and 27.3 ps on
``east_clk``, and the clock pins of a partition are at most 11.7 ps apart.

rebuild-20 then failed the top in routing: with the partition three
columns wider, its east edge fell 0.186 um short of the east strip's M6
straps, and the router left 15 spacing markers and a short at the east
pins (``VDD`` against signal wires at x 158.08 um). The straps in front of
an east pin are now cut back to their first via clear of the partition, as
the west edge's are (``TRIM_EAST_STRAPS``, 19 straps), and routing passed
(c4t-8). In rebuild-21 the top read +35.3 ps setup and +13.4 ps hold in its
own sign-off, and flat +41.0 ps setup at SS and +13.4 ps hold at FF.

The base's layouts were run again after each change to a shared flow file,
and both final DEFs and the partition's LEF stayed byte-equal to
rebuild-17's (runs basecheck-1 at 1e510fc and basecheck-2 at 84847da).
