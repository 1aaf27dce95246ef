Release 1.1: clock report, fixed pins and shift constraints
===========================================================

Release 1.0 passed both sign-offs but missed the clock report: a
``link_clk`` skew of 111.2 ps against 100 ps, and the two clocks at a
partition's pins up to 30.6 ps apart against the 20 ps that the
partition's constraints allowed. Its pins also moved from build to build.
The changes below were judged in two trial builds (trial-1 and trial-2, on
this checkout, with the partition's bench in the middle of an edit, so its
sign-off failed the bench there) and then rebuilt from a clean clone as
rebuild-6. Every figure below is rebuild-6's unless a run is named.

rebuild-6
---------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of eaf5cac beside
the locked limits, with an empty build folder and an empty HOME, on 6
threads, in 27 min 56 s:

::

   signoff: make signoff-partition
   SIGNOFF PASS endpoint_partition: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   signoff: make signoff-top
   SIGNOFF PASS cornice: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record
   PASS flat timing of cornice: 0 misses in 4 mode and corner sessions
   PASS port budgets of cornice: 0 misses in 256 group checks
   PASS clock report of cornice: 0 misses
   PASS hold buffers of endpoint_partition: 8.65% ... PASS hold buffers of cornice: 4.73%
   PASS SLVT of endpoint_partition: 4.55% ... PASS SLVT of cornice: 2.56%
   PASS outline aspect: 136.08 x 56.16 um, 2.42:1; partition utilization 58.3%
   PASS partition channels: 9.89, 10.08 and 10.08 um, at most 12 um
   9 passed, 0 failed (own checks); scan shift 8 of 8 and 40 of 40; four-state:
     every control output is known after reset
   signoff: every step passed

Both runs include the lock check, which compares signoff/ with the locked
limits and passed. "not applicable: record" is the recording run itself.
Flat, at SS: link setup +22.9 ps, east setup +27.6 ps, hold +34.9 ps; at FF
hold +6.8 ps. The sign-off command's own setup slack is +9.6 ps at the top
and +24.8 ps at the partition. The top's static drop is 0.54% (3.81 mV) and
the partition's 0.33% (2.31 mV). Power is 276.2 mW at the top's workload.
Mutants: top 30 of 30 and 19 of 20 (survivor 98, whose reason in
make-signoff-2 stands), partition 28 of 30 and 20 of 20.

Clock report
------------

The link skew came from one sink. ``u_ram_0`` hung on
``clknet_4_0__f_link_clk`` through a BUFx2, and that net also fed
``clkbuf_leaf_46_link_clk``, a leaf buffer that drove nothing. The tree
builder had built that leaf for the forwarding flop, which the clock script
then took off the tree. It was the one clock driver among the 167
unannotated drivers of the flat timing. The other 166 are the open inverted
carry outputs (CON) of FAx1 adder cells, which have no net.

The forwarding flop now comes off the clock before the tree is built, so no
leaf is built for it, and the clock script stops on any clock buffer that
drives nothing. Each descriptor memory's clock pin is tried on the sixteen
nearest nets of the ``link_clk`` tree, on a leaf directly or through a
buffer of each size from BUFx3 to BUFx12f, and kept where its arrival comes
nearest the median arrival of the top's registers at SS and FF together.
Flat timing now lists every unannotated driver with its loads and fails on
a driver with loads or a buffer with none. On rebuild-5's sessions it fails
on ``clkbuf_leaf_46_link_clk``.

Tails of the flat ``link_clk`` sink list, late arrival in ps, functional
mode:

============================ ============================ ============================
Corner                       rebuild-5                    rebuild-6
============================ ============================ ============================
SS, latest                   ``u_ram_0`` 472.9, then      ``u_control_engine`` read
                             ``u_ram_1`` 410.8 and CRC    buffer registers 417.0
                             registers 408.6
SS, earliest                 ``u_partition_0`` 361.7      ``u_partition_2`` 328.1
SS, memories                 472.9 and 410.8              364.7 and 358.7
FF, latest                   ``u_ram_0`` 242.9, then CRC  read buffer registers 198.2
                             registers 213.9
FF, earliest                 ``u_partition_1`` 186.9      ``u_tx_builder`` 159.6
FF, memories                 242.9 and 206.6              175.0 and 165.7
skew SS / FF                 111.2 / 56.1                 89.0 / 38.5
============================ ============================ ============================

In trial-1 the search covered the eight nearest nets without BUFx3, and
``u_ram_0`` came 2.7 ps before the earliest register at FF (link skew 78.4
ps at SS). Trial-2 widened it to sixteen nets and BUFx3, and its layouts
equal rebuild-6's to the byte. The memories now land inside the registers'
spread at both corners. The
remaining spread at SS is between the gated read-buffer registers of
``u_control_engine`` and the partition registers of ``u_partition_2``, whose
link pin the top's tree reaches about 12 ps earlier than the others'.

Clock pins of the partitions
----------------------------

The partition's allowance between its two clock pins is now 40 ps, set from
the spread that the routed tops showed (30.6 ps in rebuild-5) with 10 ps for
routing, in place of a matched gate in the link branch and a balance after
routing (doc/budgets.rst gives the reasons). The partition was closed again
under it: its hold-buffer share rose from 7.41% to 8.65% and its setup slack
reads +24.8 ps at SS. Mismatch, ``east_clk`` less ``link_clk`` at the first
leaf pin, early and late arrivals, in ps, against 20 ps in rebuild-5 and
40 ps in rebuild-6:

================= ============= ============= ============= =============
Instance          rebuild-5, SS rebuild-5, FF rebuild-6, SS rebuild-6, FF
================= ============= ============= ============= =============
``u_partition_0`` +1.3 / +6.7   +19.5 / +26.0 +13.6 / +20.1 +21.4 / +27.5
``u_partition_1`` -10.8 / -7.4  +18.0 / +24.2 +7.0 / +12.7  +14.7 / +19.6
``u_partition_2`` +16.4 / +23.8 +23.6 / +30.6 -3.0 / +1.6   +13.3 / +18.4
``u_partition_3`` -7.5 / -3.4   +14.5 / +20.3 -19.1 / -17.0 +7.8 / +12.4
================= ============= ============= ============= =============

The shift mode reads the same. The pairs still drift by up to 29 ps from SS
to FF (``u_partition_3``), which the allowance covers.

Pins
----

The pin placer had put each pin anywhere on its edge. Every pin now stands
where scripts/top_pin_plan.py puts it: the link group in data-flow order on
the west edge with ``link_clk`` in its middle, the east group on the east
edge with ``east_clk_out`` in its middle, both centred on the die's height,
and the scan pins over the west strip. The die is held to 189.216 x 257.04
um. ``east_clk_out`` moved from the north-east corner (y = 255.804 um) to
y = 128.508 um, in the middle of the east data, and the forwarding register
stands beside it. The floorplan check passes 386 of 386 pins, and
``make own-negative`` moves ``link_clk`` by 4 um to show it fail.

Hold buffers on the east inputs
-------------------------------

In shift mode the hold paths from the east inputs all ended at scan flops'
D pins (277 endpoints) and clock gates' enables (11). With ``scan_en`` high
a scan flop takes SI and the gate is held open, so none of them captures,
but the timer keeps the D pin's unconditional hold arc under the case
analysis, and the shift-mode repair added its buffers there. The shift
constraints now cut those two pin kinds from the link and east data inputs.
No path from those inputs reaches a memory or a synchronizer in shift. The
scan shift simulation now drives every functional input with new random
values before each shift edge. It passes on rebuild-5's netlists, and it
fails (chain 33, 676 of 1,356 bits) when the flop that takes
``east_rx_data[0]`` has its scan enable tied low.

Hold buffers counted on each east port's path by
scripts/port_hold_buffers.py, after the clock tree step (CTS) and on the
routed top (final):

=================================== ============= =============
Figure                              rebuild-5     rebuild-6
                                    CTS / final   CTS / final
=================================== ============= =============
``east_rx_data``                    449 / 944     256 / 256
``east_rx_valid``, ``east_rx_last`` 6 / 14        2 / 2
``east_tx_ready``                   1 / 3         0 / 0
east inputs in all                  456 / 961     258 / 258
``east_tx_data``, ``east_tx_last``  123 / 123     113 / 113
shift-mode repair, whole top        201           0
functional repair at global route   1,186         164
top hold-buffer share               7.85%         4.73%
=================================== ============= =============

Counted stage by stage, rebuild-5's 961 input buffers did not come mostly
from the shift-mode repair, as its record said. That repair added 201
buffers in all, and the functional repair at global route added 505 on the
east inputs (270 endpoints with hold misses then, against 73 in rebuild-6).
Both are gone: the shift-mode repair now finds nothing to mend, and with
``east_clk_out`` and its forwarding register in the middle of the east
group, the east inputs reach global route without new hold misses. The two
changes landed together, so this run does not split the fall between them.

Mutants and the ERDY loop
-------------------------

The reasons given for top mutants 29 and 103 in make-signoff-2 were wrong.
Mutant 29 clears the owed ERDY of partition 2's context 1 whenever that
partition sends an IN ERDY. The erdy run now stops both IN endpoints of
every partition with an NRDY and serves one, and the mutant fails there
with "IN 5: no ERDY for its packet after the ERDY of IN 6". Mutant 103
moves the round-robin pointer in a CRC verdict cycle, which the workload
already reaches with one ready context. A sweep of twelve trials now makes
an OUT ERDY due in the verdict cycle that answers the other OUT endpoint of
the partition with NRDY, and the mutant fails with "OUT 8's ERDY led at
offset 5, after OUT 9's had led". Both were applied by hand to a copy of the
RTL and through the sign-off's mutated netlist.

The specification now counts the ERDY loop from the east edge that
releases the slot. The first ERDY word is in the ``link_tx`` register 6
cycles after it, and the bridge takes the last beat 12 cycles after it, so
the expected figure is -6 cycles, which the testbench measures.

Release
-------

The release commit (b533dc2) adds runs/signoff.csv from rebuild-6, this
record and the documents, and rewords one comment in the shift
constraints. It changes no other input of the build.

rebuild-7 ran ``make signoff`` without ``--record`` on a fresh clone of the
release commit beside the locked limits, with an empty build folder and an
empty HOME, on 6 threads, in 27 min 45 s. The record check therefore
compared every figure with rebuild-6's, and the routed top's DEF and the
clock report equal rebuild-6's:

::

   PASS  record       22 of 22 items passed
   SIGNOFF PASS endpoint_partition: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   PASS  record       23 of 23 items passed
   SIGNOFF PASS cornice: 30 passed; not applicable: frozen, antenna, rebuilt,
     faults
   9 passed, 0 failed (own checks); scan shift 8 of 8 and 40 of 40; four-state
     1 of 1
   signoff: every step passed

``signoff run --release`` then ran on rebuild-7's build in the same clone,
the partition first and then the top, on 8 threads, in 16 min 15 s
together. The lock check applied in both:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS endpoint_partition: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cornice: 30 passed; not applicable: frozen, antenna, rebuilt,
     faults

``make handoff`` on rebuild-7 wrote the 24 views, and scripts/pin_table.py
on its LEF abstracts gives doc/pins.rst unchanged.
