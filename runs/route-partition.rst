Partition clock tree, routing and first sign-off, route-1 and signoff-p1
========================================================================

Run route-1 took the partition of run ci-1 (RTL f531d04) through the clock
tree, routing and finish.

The register files' clock pins were first taken off the tree and hung on
the nearest leaf net afterwards, as the closing notes suggest for tops.
In the partition each 25 fF pin then slowed its leaf buffer, and hold
before repair fell to -138 ps with 1,064 hold buffers. Left on the tree,
each register file got its own leaf buffer balanced with the flops (188 ps
against 189 to 197 ps), hold before repair was -51.7 ps and 749 buffers
were needed. The register files stay on the tree.

The first detailed route left 603 violations, all on M4 at the two
unmirrored register files at x = 73.066 and 126.486 um. An M5 track
crossed their 24 nm pin column, so access vias landed against the
macro's M4 supply stripes. The pre-clock-tree hook now moves those two
macros by 4 and 8 nm, and the route came out clean.

========================== ============ ============
Figure                     Before fix   route-1
========================== ============ ============
Router violations          603          0
Setup at SS (ps)           n/a          +91.6
Hold at FF (ps)            n/a          +10.2
Hold buffers, share        n/a          6.0%
SLVT share                 n/a          5.1%
Cells, area                n/a          8,424, 1,243.9 um2
========================== ============ ============

The whole sign-off of that layout (signoff-p1, 5 min 47 s) passed 23
checks and failed five:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  equiv        4 of 6 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  rtl          4 of 6 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 60 % (at least 85), 18 of 30 caught
   ERROR record       0 of 1 items passed

Equivalence and the RTL check compared the scan ports and every register,
because the configuration did not yet list the scan that layout adds, and
the crossings check found 416 unlisted crossings between ``east_clk`` and
``link_clk``, which come from one tree. The configuration now lists both;
a run of those three checks alone on a copy with the entries passed them.
The record check needs a row in runs/signoff.csv from a run with
``--record``.

Figures of signoff-p1: clock latency at SS with the 200 ps source latency,
373 ps link and 392 ps east (19 ps apart, 22 ps at FF); clock skew 22.8
ps; port skew 13.7 ps; clock slew at typical 46.4 ps; setup +101 ps at SS;
hold +9.6 ps at FF; power on the workload 65.1 mW, 62.0 mW of it in the
register files; IR drop 0.33% against the partition's 1%.
