Release 1.4: spare cells and the metal-only ECO
===============================================

Release 1.4 lays both levels out again from 1.3's RTL with spare cells in
their base layers, and then wires three chapter 9 fixes of the control
endpoint onto the base top's own spares (doc/eco.rst). The runs below were
made in a working copy on top of 2792f36, and their figures come from the
flow's route reports and the sign-off runs named. The recorded figures are
those of rebuild-12 (see *Before and after*).

Spare cells in the base
-----------------------

The spares are seeded after global placement (``flow/scripts/spares.tcl``)
and the flow legalizes, clocks and fills around them. Five base layouts were
made before the mix and the counts settled:

========= ================================== ========= ========== ============ ==========
Run       Groups (cells each)                Partition Partition  Partition    Top setup,
                                             routed    hold       setup SS,    hold FF
                                                       buffers    hold FF (ps) (ps)
========= ================================== ========= ========== ============ ==========
spare-1   top 12, partition 8 (22)           58.5%     8.6%       +51.6, +10.7 +20.3, +4.2
spare-2   top 12, partition 8 (29)           58.7%     9.6%       +26.6, +16.5 +26.2, +11.3
spare-3   top 36, partition 11 (19)          58.6%     9.2%       +19.0, +16.7 +69.3, +8.7
spare-4   the same, spare flops clocked      58.7%     9.9%       +20.9, +11.5 +33.4, +11.7
spare-5   top 36, partition 11 (21)          58.5%     8.0%       +15.4, +14.3 +32.8, +9.8
========= ================================== ========= ========== ============ ==========

Two things decided the design:

- A few large groups left the fix's spares far from its logic. With 12
  groups at the top, five of them over the control engine, the first
  mapping of the first two fixes took spares up to 45 um away (median 7.6
  um). With 36 smaller groups, 12 over the control engine, the same fix
  found them within 16 um (median 5.4 um), and with the final mix within
  9.6 um.
- Sign-off of spare-3 failed at both levels on the spare flip-flops: their
  clock pins were left open (``structure``: 36 undriven pins at the top, 11
  in the partition) and, once tied, would have been clocked in no mode
  (``constrained``). Each spare flop is now clocked like the nearest
  register of its unit, ungated where the unit has such a register, so it
  is a sink of the tree. At spare-4 both levels passed every check but
  ``record``, whose 1.3 figures the spares move (partition setup, top cell
  area).

The hold-buffer share of the partition moved between 8.0% and 9.9% from
run to run, against the bar of 10%. The buffers end where they ended in
1.3 (on 331 scan inputs and 230 register data inputs at spare-4, against
312 and 225 in rebuild-11), so the spread follows the placement rather than
the spares' own loads. spare-5 leaves it at 8.0%.

The ECO
-------

========= ========================================== ======== ============== ===========
Run       Change                                     Gates    Spare distance Nets
                                                              median, most   rerouted
========= ========================================== ======== ============== ===========
eco-2a    first two fixes, cone copied from a whole  78       no spare left  n/a
          synthesis in the spares' masters                    (29 AND2)
eco-2b    first two fixes, own logic, spare-2        46       7.6, 45 um     n/a
eco-2c    first two fixes, own logic, spare-3        46       5.4, 16 um     102, frozen
                                                                             held
eco-2d    first two fixes and the request type,      47       3.6, 9.6 um    102
          spare-5
eco-2e    three fixes, spare-5                       57       4.7, 14.3 um   120: M6, M7
                                                                             changed
eco-2f    three fixes, wires of gaining nets kept,   57       4.7, 14.3 um   123, M1 to
          inputs from copies within M5                                       M5 only
========= ========================================== ======== ============== ===========

eco-2a copied the changed decode from a synthesis of the whole patched top
in the spares' masters. The cone came to 78 gates, 29 of them AND2, one of
each group's masters, so no mapping was possible. The change now has its
own module (``eco/action_fix.sv``), which reads the SETUP registers and the
1.3 decode's net at each changed register input and is proved equal to the
patched RTL before any layout change.

The review of the plan (doc/design_review.rst, S1 to S7) found that class
and vendor requests were decoded as standard ones, and the third fix was
added. The testbench patch then failed the control and ``reset_east`` runs
on the patched RTL: a class request with ``bRequest`` 9 was stalled but
still cleared U1 and U2 enable, because that clear reads the request code
and not the action. The RTL patch now qualifies it with ``standard_type``,
and the fix drives the two feature registers' inputs too.

eco-2e changed M6, M7, V5 and V6 on one net, against the plan that holds
them. The link reset's net (``_03404_``) runs on an M7 trunk. Routed afresh
below M5 it lost that trunk, and with its wire kept the router joined the
new branch to the M7 trunk through a V5 and V6 stack. A buffered copy of a
SETUP bit was tapped the same way on M6. The ECO stage now keeps the wires
of nets that only gain a pin, and the patch takes each fix input from the
buffered copy of its net that stays within M5 and passes nearest its spare
(4 inputs moved). eco-2f then changed M1 to M5 and V1 to V4 alone
(``scripts/eco_layers.py``), and its sign-off held every frozen layer.

Before and after
----------------

rebuild-12 is a clean ``make signoff SIGNOFF_FLAGS=--record`` of bacd114 in
a clone beside the locked limits, on 6 threads (45 min 33 s). Every step
passed::

  SIGNOFF PASS endpoint_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cornice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS cornice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: every step passed

Its top was synthesized against the final partition view, which the
working copy's top was not, so its base top differs from spare-5's and
the figures below are rebuild-12's. Flat figures come from the own checks
(``make signoff-own``, ``make signoff-own-eco``).

=================================== ============== ============== ==============
Figure                              1.3            1.4 base       1.4 ECO top
                                    (rebuild-10)   (rebuild-12)   (rebuild-12)
=================================== ============== ============== ==============
Partition cells, area               9,848,         9,961,         the same
                                    1,342.4 um2    1,350.8 um2
Partition utilization (routed)      58.3%          58.5%          the same
Partition setup / hold, own         +59.5 / +13.6  +22.7 / +16.1  the same
sign-off (ps)
Top cells, area                     17,483,        18,446,        18,446,
                                    2,546.5 um2    2,610.9 um2    2,610.9 um2
Top setup / hold, own sign-off (ps) +27.8 / +9.7   +36.4 / +2.0   +36.4 / +2.0
Flat setup link / east, SS (ps)     +27.8 / +83.2  +22.7 / +88.9  +22.7 / +88.8
Flat hold SS / FF (ps)              +12.5 / +10.2  +19.1 / +2.0   +19.1 / +2.0
Worst setup into the five changed   n/a            +104.1         +40.2
registers, SS, flat (ps)
Worst hold into them, FF, flat (ps) n/a            +43.1          +47.2
Insertion link / east, SS (ps)      398.6 / 378.6  438.9 / 416.7  438.9 / 416.7
Skew link / east, SS (ps)           77.4 / 40.3    98.5 / 47.9    98.5 / 47.9
Hold buffers partition / top        8.64% / 3.82%  8.02% / 4.40%  the same
SLVT partition / top                1.16% / 2.44%  1.92% / 1.80%  the same
Leakage at TT, partition / top's    1.292 / 0.267  1.293 / 0.266  1.293 / 0.266
own cells (mW)
Power, partition / block (mW)       24.912 /       24.954 /       24.954 /
                                    108.538        108.761        108.762
Static drop partition / top         0.20% / 0.34%  0.23% / 0.24%  0.23% / 0.24%
=================================== ============== ============== ==============

The spares themselves are 25.0 um2 in each partition and 81.9 um2 at the
top. The partition's setup fell because its worst path, the queue count of
the endpoint engine (16 levels from ``queue_read``), runs through logic
that the engine's six groups push apart. Its tree also reaches the
registers 26 ps later inside (401.0 against 374.8 ps at SS), which takes
the flat ``link_clk`` skew to 98.5 ps against the limit of 100 ps, since
the top's earliest sink, a descriptor memory's clock pin behind its gate
(340.4 ps), did not move. The top's hold at FF (+2.0 ps, at
``u_east_mux.u_rx_buffer.in_ready``) is a path of the base that the ECO
does not touch. All three pass, with less margin than in 1.3.

The ECO in rebuild-12
---------------------

============================= ==================================================
Item                          ECO top
============================= ==================================================
spares used                   57: 19 NAND2, 13 NOR2, 11 INV, 6 NAND3, 2 NOR3, 2
                              AOI21, 2 OAI21 and 2 AO22, from 7 groups
distance from their logic     4.6 um median, 6.6 um mean, 36.7 um at most
                              (``spare_control_engine_4_nor2x1_9``)
register inputs rewired       5 (``action[2:0]``, ``u1_enable``, ``u2_enable``)
fix inputs from a buffered    6
copy of their net
nets rerouted                 118 (``nets_rerouted``, bound 169)
layers changed                M1 to M5 and V1 to V4 (``scripts/eco_layers.py``)
layers held                   M6 to M9 and V5 to V8, base layers and fill
                              (``frozen``, 14 of 14)
cells added, removed, moved,  0, 0, 0, 0
resized
second fix of the same size   57 spares, 6.3 um median, 20.8 um at most, from 12
on what is left               groups (``make eco-second-fix``)
============================= ==================================================

Sign-off's equivalence proved the ECO netlist equal to the patched RTL's
synthesis, and its register-level check compared it with the patched RTL.
The scan shift of the ECO netlist flushed all 40 chains, and its four-state
simulation passed. Every sink's clock arrival moved by 1.2 ps at most at
SS and 0.5 ps at FF against the base top (``latency_change.txt``).

Release
-------

The release commit is bbf9bda. rebuild-13, a clean ``make signoff`` of it
in a clone beside the locked limits on 6 threads (44 min 55 s), passed
every step, with the record check applied at each level::

  SIGNOFF PASS endpoint_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cornice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cornice_eco: 31 passed; not applicable: antenna, rebuilt, faults
  signoff: every step passed

Its final DEFs of the partition, the base top and the ECO top are byte for
byte those of rebuild-12, and its flat sessions report the fix's paths at
+40.2 ps (setup, SS) and +47.2 ps (hold, FF). rel-1.4 is
``signoff run --release`` of the three configurations on that build, on 8
threads (25 min 0 s)::

  SIGNOFF PASS endpoint_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cornice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cornice_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock check passed 3 of 3 and the record check passed at each level.

``make ci`` on a clean clone of bbf9bda with an empty environment passed
14 of 14 steps in 5 min 46 s, the ECO's patched bench among them.

What failed or was not checked
------------------------------

- eco-2a found no mapping, eco-2e changed held layers, and the sign-off of
  spare-3 failed at both levels; each is above with its fix.
- The spare mapping is greedy and takes spares one gate at a time, so one
  NOR2 stands 36.7 um from its logic. No better assignment was tried.
- The 57 spares that the fix takes are not in a scan test, and no ATPG was
  run on either top, so the fault counts of the specification's *Spare
  cells* section are structural.
- A variant of the testbench patch's cases, with two packets per endpoint
  on a crowded ``link_tx``, failed ``+test=link_power``: an IN burst ended
  with an NRDY where a held packet was owed ("IN 4: NRDY ends the burst
  although index 11 was held"). The patch keeps one packet per endpoint,
  and the cause was neither found nor ruled out.
- The memories have typical views only, so their timing and power remain
  estimates. DRC sampled 36 of the partition's 84 windows and 99 of each
  top's 494.
