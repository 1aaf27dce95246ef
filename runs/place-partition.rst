Partition placement, runs r2 to r9
==================================

Runs r2 to r9 took the synthesized partition through floorplan, scan swap,
global placement with scan stitching, and repair at placement.

r2: with ten macros at 5 contexts, pin channels of 10 um no longer fitted
an outline at 54% utilization, and the core widened to 3.00:1, which the
floorplan check failed. The channels now shrink between 8 and 10 um before
the core widens, with a 1.08 um gap inside each pair. The outline came to
2.45:1 with 8.48 um channels.

r5 and r6: the macro placer's default halo of 10 um had left soft
blockages over the macro row and most of the logic band in every earlier
run. The halo is now zero, and the keep-out around each macro is set by
the row halo of 1.08 um.

r7 to r8: with the blockages gone, unrelated logic filled the pin channels
and then needed horizontal wires over the macros, where only M6 is free.
Each channel is now an exclusive region that holds its own context's
buffer logic (179 to 194 cells each).

==== ================= ============== ======================= =================
Run  Link setup (ps)   Overflow edges Outline                 Note
==== ================= ============== ======================= =================
r7   +64.7             1,039          2.45:1                  channels open
r8   +50.7             269            2.45:1                  channel regions
r9   +69.3             263            136.9 x 55.6 um, 2.46:1 RTL f531d04
==== ================= ============== ======================= =================

Hold at FF is -8.3 ps on ``link_clk`` with ideal clocks. It is left to the
hold repair after the clock tree. The congestion above counts edges over
the derated capacity; none is over the real capacity.
