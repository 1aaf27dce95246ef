Release 1.2: functional ECO for the link power requests
=======================================================

Release 1.2 adds SET_FEATURE and CLEAR_FEATURE of U1_ENABLE, U2_ENABLE and
FUNCTION_SUSPEND, SET_ISOCH_DELAY and the two feature bits of the device
GET_STATUS to endpoint 0 (doc/eco.rst). The change is a patch to the frozen
1.1 RTL and testbench (``eco/``), built as a functional ECO on the routed 1.1
top by ``make eco-top``. The partition and the 1.1 top are rebuilt as they
were and must keep their recorded figures.

The stage was developed as eco-1, on a copy of rebuild-7's build. The
figures below are those of rebuild-8, the clean rebuild that recorded them,
unless a run is named.

Netlist difference
------------------

The patched RTL synthesizes to 60 logic cells and 3 registers more than 1.1.
``scripts/eco_patch.py`` compared 8,140 sink pins of the two synthesized
netlists. Eight differed on random vectors, 866 differed in structure and
went to the SAT solver, which found 3 more that differ and proved the rest
equal. The changed pins are ``action[2:0]`` and ``data_byte[3:2]`` of the
control engine, and the new registers ``u1_enable``, ``u2_enable`` and
``status_device``.

=============================== ===============================================
Item                            ECO
=============================== ===============================================
cells added                     81: 78 gates (14 AND4, 13 AO32, 11 AND3, 10 INV,
                                8 AND5, 6 AND2 and 16 others, all LVT) and 3
                                DFFHQNx1
cells removed                   23 gates of the 1.1 action decode
cells resized, moved            0, 0
register inputs reconnected     5
nets rerouted                   222
routed nets reused by the patch 138 of the 219 nets of the new cones, each
                                proved equal by the solver
=============================== ===============================================

The new cells sit beside the control engine's logic in the west strip
(x 11 to 27 um, y 108 to 130 um). Legalization moved them 0.49 um (median)
and 1.43 um at most from the centres of their pins, with every 1.1 cell
locked. The registers joined ``clknet_leaf_8_link_clk`` (status_device) and
``clknet_leaf_10_link_clk`` (u1_enable, u2_enable), 3.2 to 5.3 um from the
leaf buffers. Detailed routing of the 190 touched nets ended with 0
violations after three passes (26, 3, 0).

Two trials of eco-1 failed before this:

- The sweep removed 30 gates, seven of which the new cells still read, and
  the new registers' outputs took synthesis net names that the routed top
  already used. Sign-off's equivalence failed on 57 registers. The sweep now
  counts the new loads, and new nets are named afresh.
- With the synthesized RVT cells, the new action decode (11 gates from
  ``u_rx_parser.setup_q[51]``) missed setup by 16.8 ps at SS. The new gates
  are now LVT, and the path is no longer among the worst.

Before and after
----------------

Flat figures come from the own checks (``make signoff-own`` and
``make signoff-own-eco``), each level's slack from its own sign-off.

=================================== ======================= =======================
Figure                              1.1 top (rebuild-8)     ECO top (rebuild-8)
=================================== ======================= =======================
Flat setup, link_clk, SS            +22.9 ps                +23.4 ps
Flat setup, east_clk, SS            +27.6 ps                +27.5 ps
Flat hold, SS / FF                  +34.9 / +6.8 ps         +34.9 / +6.8 ps
Top sign-off setup / hold           +9.6 / +6.8 ps          +9.5 / +6.8 ps
Partition sign-off setup            +24.8 ps (unchanged)    +24.8 ps (unchanged)
Insertion, link_clk / east_clk, SS  417.0 / 396.3 ps        417.1 / 396.3 ps
Skew, link_clk / east_clk, SS       89.0 / 57.9 ps          89.0 / 57.9 ps
Clock pin mismatch, FF / SS         up to 27.5 / 20.1 ps    up to 27.5 / 20.1 ps
Hold-buffer share of the top        4.73%                   4.72%
SLVT share of the top               2.56%                   2.56%
Static drop, top                    0.54%                   0.54%
DRC                                 0 violations            0 violations
Standard cells at the top (fill,    17,661, 2,520.3 um2     17,719, 2,526.3 um2
decap, taps and ties aside)
=================================== ======================= =======================

No 1.1 sink's clock arrival moved by more than 2.1 ps at SS and 1.5 ps at
FF (``scripts/latency_change.py``). The new registers arrive at 351.5 to
352.5 ps at SS and 161.9 to 163.0 ps at FF, inside the registers' spread.

The top's worst sign-off setup path is the same before and after: from the
``link_tx_ready`` input to ``u_tx_builder.skid_data[12]``, +9.6 ps in 1.1 and
+9.5 ps after the ECO. The top's own sign-off reads +9.6 ps where flat
timing reads +22.9 ps on this same path because of the input budget's
reference. The constraints place the 330 ps input delay at the mean clock
arrival of ``link_clk``'s registers (``at_mean_arrival``). The top's own
sign-off sees the partitions as timing views, so the mean runs over the
top's registers alone and falls on ``u_rx_parser.part_req_nump[15]`` at
370.2 ps. Flat timing sees the partitions' registers too, whose arrival is
earlier, and the mean falls on a partition register at 356.9 ps. The input
therefore arrives 13.3 ps earlier in flat timing, and the slack is 13.3 ps
larger.

Scan and test
-------------

The three new registers are plain flops outside the scan chains. On the ECO
netlist the scan shift simulation flushes all 40 chains, and the
four-state simulation of the routed netlists finds every control output
known after reset. Counted by structure, 130 of the top's 115,068
stuck-at fault sites (0.11%) sit on the new registers and the 14 new gates
that feed only them, and scan patterns can't test them. No ATPG was run.

The four-state simulation on a netlist leaves ``scan_out`` out: there it is
the last flop of a chain, which holds data and has no reset. On the 1.1
netlist that output was unknown in 4 samples, and every other output was
known.

What failed or went unchecked
-----------------------------

- DRC ran on 99 of the die's 494 windows, as for 1.1. The bounding boxes of
  the checked windows, read from their GDS, contain the origin of every one
  of the 81 new cells. The rest of the die was not checked by this run.
- The memories and the partitions' typical views are typical-only, so paths
  that touch them are estimates.
- In a review of its own cases, the bench did not catch one of 14 faults
  planted by hand in the control engine: an owed data stage kept alive
  across an acknowledged request. Every accepted new request has
  ``wLength`` 0, so the later data packet is zero-length either way and the
  fault can't be seen at the ports.
- The sign-off's mutants drew no mutant in the changed decode. The
  control mutants are 19 of 20, the survivor (98, in ``context_buffer``)
  being the same as in 1.1.
- The scan coverage figure above is a structural count, not an ATPG result.
- The specification leaves 1.1's handling of some forms as it was: GET_STATUS
  with ``bmRequestType`` 0x00 or 0x83 returns two bytes of 0, and
  CLEAR_FEATURE (ENDPOINT_HALT) ignores ``wLength`` and ``wIndex`` bits 15:8
  and 6:4.

rebuild-8
---------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 1fb7d19 beside
the locked limits, with an empty build folder and an empty HOME, on 6
threads, in 44 min 36 s:

::

   SIGNOFF PASS endpoint_partition: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS cornice: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record
   SIGNOFF PASS cornice_eco: 30 passed; not applicable: antenna, rebuilt,
     faults, record
   signoff-own (1.1 top): 9 passed, 0 failed
   signoff-own-eco: 9 passed, 0 failed
   func_SS: 10258 sinks in both, largest arrival change 2.1 ps at
     u_tx_builder.fifo_data[18]$_DFF_P_/CLK
   scan shift: partition 8 of 8, 1.1 top 40 of 40, ECO top 40 of 40
   four-state: RTL 1 of 1, ECO netlists 1 of 1

The partition's and the 1.1 top's rows of runs/signoff.csv did not change,
and the ECO top's rows were added. The 1.1 top's routed DEF and the ECO
top's DEF are byte-equal to those of eco-1.

rebuild-9
---------

``make signoff`` on a fresh clone of the release commit d4e0d29, without
``--record``, so the record check compared every figure with rebuild-8's.
6 threads, 40 min 43 s:

::

   SIGNOFF PASS endpoint_partition: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   SIGNOFF PASS cornice: 30 passed; not applicable: frozen, antenna, rebuilt,
     faults
   SIGNOFF PASS cornice_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       22 of 22, 23 of 23 and 23 of 23 items passed
   signoff-own: 9 passed; signoff-own-eco: 9 passed
   scan shift 8 of 8, 40 of 40, 40 of 40; four-state 1 of 1, 1 of 1

The ECO top's DEF is byte-equal to rebuild-8's. ``make handoff`` on this
build wrote 24 files from the partition and the ECO top, with both
sign-offs PASS in its manifest, and doc/pins.rst was generated again from
its abstracts (no pin moved).

rel-1.2
-------

``signoff run signoff/NAME.toml --release -j 8`` on rebuild-9's build, the
partition first, then the 1.1 top, then the ECO top, 24 min 47 s in all:

::

   SIGNOFF PASS endpoint_partition: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   SIGNOFF PASS cornice: 30 passed; not applicable: frozen, antenna, rebuilt,
     faults
   SIGNOFF PASS cornice_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  lock   3 of 3 items passed (each configuration)
   PASS  record 22 of 22, 23 of 23 and 23 of 23 items passed
