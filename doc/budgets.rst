Partition port budgets
======================

The top level ``cornice`` places four copies of the hardened
``endpoint_partition`` (``u_partition_0`` to ``u_partition_3``). The
partition is signed off alone, against its own constraints, so every path
that crosses its pins is split into a part inside the partition and a part
in the top. The top must also deliver the partition's two clocks as the
partition assumes them. The clocks and modes are those of the Cornice-SA
specification, section *Clocks and modes*, and the ports are those of the
Cornice-SA interface.

Clock pins
----------

The partition's constraints take both clocks at its pins as ideal sources
with a source latency of 200 ps, the part of the tree that the top builds
from its ``link_clk`` port. The same figure is used early and late, at SS
and at FF, and in both modes. The partition builds its own trees from the
pins.

============ ============= ========= ================= ==================
Pin          Clock         Period    Source latency    Uncertainty,
                                                       setup / hold
============ ============= ========= ================= ==================
``link_clk`` ``link_clk``  825 ps    200 ps            25 ps / 10 ps
``east_clk`` ``east_clk``  3,300 ps  200 ps            100 ps / 10 ps
============ ============= ========= ================= ==================

In ``shift`` both pins carry the 10 ns shift clock, with 25 ps of setup and
10 ps of hold uncertainty.

Because both pins count from one figure, the partition sees no offset
between its two clocks. The top may let the two clocks arrive at the pins
of an instance at most 20 ps apart, at SS and at FF. The east clock passes
the east gate, which slows less than buffers do from SS to FF, so a pair
balanced at one corner drifts apart at the other, and the allowance covers
that drift. The partition's
constraints carry that allowance as clock uncertainty on every path from
``link_clk`` to ``east_clk`` and back, for setup and hold, in addition to
each clock's own uncertainty. At every instance the top must therefore
deliver the following:

- each clock at about its 200 ps source latency, so that the insertion
  limits of the specification hold for the partition's sinks, and
- ``east_clk`` within 20 ps of ``link_clk``, early against early and late
  against late.

The absolute latency drops out of every path inside the partition and of
every port budget, because launch and capture count from the same source.
The mismatch between the two clocks does not, and an east clock that comes
early takes hold margin from every path from the east half to the link half.
``make own-clock-report`` measures both at every instance and fails when the
two clocks are more than 20 ps apart.

Port groups
-----------

The budgets assume that every port is registered next to its pin on both
sides. Every port is given 100 ps outside its pin for setup and 0 ps for
hold, relative to the mean arrival of its clock at the partition's own
registers. The
inside time is what remains of the period after the outside time and the
setup uncertainty.

=========== ============ ======= ======== ========================== ===============================
Group       Clock        Outside Inside   Driver or load             Registers, top and partition
=========== ============ ======= ======== ========================== ===============================
``req_*``   ``link_clk`` 100 ps  700 ps   inputs driven by           ``rx_parser`` ``part_req_*``,
                                          BUFx4_ASAP7_75t_R          partition ``req_*_q``
``rxd_*``   ``link_clk`` 100 ps  700 ps   inputs driven by           ``rx_parser`` ``part_rxd_*``,
                                          BUFx4_ASAP7_75t_R          partition ``rxd_*_q``
``rsp_*``   ``link_clk`` 100 ps  700 ps   outputs into 2 fF,         ``tx_builder`` ``rsp_*_q``,
                                          ``rsp_ready`` driven by    ``endpoint_engine`` response
                                          BUFx4_ASAP7_75t_R          registers
``txd_*``   ``link_clk`` 100 ps  700 ps   outputs into 2 fF,         ``tx_builder`` ``txd_*_q``,
                                          ``txd_ready`` driven by    ``endpoint_engine`` payload
                                          BUFx4_ASAP7_75t_R          registers
``out_*``   ``east_clk`` 100 ps  3,100 ps outputs into 2 fF,         ``east_mux`` skid buffer,
                                          ``out_ready`` driven by    partition ``out_valid``,
                                          BUFx4_ASAP7_75t_R          ``out_data``, ``out_last``
``in_*``    ``east_clk`` 100 ps  3,100 ps inputs driven by           ``east_mux`` ``part_in_*``,
                                          BUFx4_ASAP7_75t_R,         partition ``in_take``,
                                          ``in_ready`` into 2 fF     ``in_data_q``, ``in_last_q``
resets      ``link_clk`` 100 ps  700 ps   inputs driven by           ``clock_reset``
            and                  and      BUFx4_ASAP7_75t_R          ``partition_link_rst_n`` and
            ``east_clk``         3,100 ps                            ``partition_east_rst_n``,
                                                                     partition ``link_reset`` and
                                                                     ``east_reset``
scan        ``link_clk`` 100 ps  700 ps   ``scan_in`` driven by      top ports ``scan_in`` and
                                          BUFx4_ASAP7_75t_R,         ``scan_out``, first and last
                                          ``scan_out`` into 2 fF     flop of each partition chain
=========== ============ ======= ======== ========================== ===============================

``link_rst_n`` is timed on ``link_clk`` and ``east_rst_n`` on ``east_clk``.
The minimum of 0 ps applies to every group. In ``shift`` every group has
9,875 ps inside. ``scan_en`` is held constant in both modes and is not
timed.

The 100 ps comes from the boundary registers on the top's side. An input
path starts at a top register, whose clock-to-output is 70 ps (DFFHQNx1 at
SS with the 5% derate), and crosses the boundary in 30 ps of buffer and
wire. An output path crosses the same 30 ps and ends at the top register's
setup of 30 ps. Both fit in 100 ps, and the minimum of 0 leaves the skew
between the two registers to hold repair.

Registers at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~

In the RTL every data and reset signal is registered on both sides, and so
are ``req_valid``, ``rxd_valid``, ``rsp_valid`` and ``txd_valid``. The
signals below pass through logic on one side, so for them the derivation
holds on the other side only.

=============== ========================================= =========================================
Port            Top side                                  Partition side
=============== ========================================= =========================================
``rsp_ready``   ``rsp_ready_q`` gated with the link reset updates ``rsp_valid`` and lets the next
                register                                  response load from the queue
``txd_ready``   ``txd_ready_q`` gated with the link reset advances the payload words
                register
``out_ready``   skid buffer's ``in_ready`` register       ``out_load``, which enables the clock
                                                          gate of ``out_data``
``in_ready``    used straight from the pin in             register, a copy of the east reset
                ``east_mux`` to move the beat on the
                same edge
``out_valid``   skid buffer's steering logic and clock    register
                gate enables
``in_valid``    ``part_in_valid`` register                ANDed with ``in_ready`` into ``in_take``
=============== ========================================= =========================================

The scan ports have no top register. They are wired to the top's own
``scan_in`` and ``scan_out`` ports, whose budgets are given in the
Cornice-SA integration notes.

Flat timing
-----------

The flat sessions time both levels together from the routed netlists and
extracted parasitics of each level's sign-off, at SS and FF, in ``func``
and ``shift``. For every instance and group they report the worst setup and
hold slack of the paths through the group's pins (into its input pins and
out of its output pins). The outside time is the delay outside the instance
on the worst setup path at SS, from the launching register's clock pin to
the first pin inside the instance, or from the last pin inside to the
capturing register's data pin. It leaves out the capturing register's setup.
To regenerate the tables, run ``make own-budgets``. It fails when any group
has negative slack or a session's table is missing.

The figures below are from the layouts of run route-t3 (top) and run
signoff-p2 (partition).

Slack through the partition pins in func mode (ps)

========= ================= ======= ========== ======== ======= ======== =======
Group     Instance          Budget  Outside SS Setup SS Hold SS Setup FF Hold FF
========= ================= ======= ========== ======== ======= ======== =======
``req_*`` ``u_partition_0`` 100 / 0 333.3      +337.5   +134.7  +588.3   +50.0
``req_*`` ``u_partition_1`` 100 / 0 203.8      +463.3   +122.0  +651.3   +42.0
``req_*`` ``u_partition_2`` 100 / 0 180.5      +458.4   +112.5  +646.5   +38.6
``req_*`` ``u_partition_3`` 100 / 0 201.9      +429.2   +132.0  +625.5   +49.4
``rxd_*`` ``u_partition_0`` 100 / 0 251.4      +377.4   +142.1  +606.3   +51.0
``rxd_*`` ``u_partition_1`` 100 / 0 201.1      +449.1   +125.3  +642.7   +42.8
``rxd_*`` ``u_partition_2`` 100 / 0 164.3      +460.8   +113.2  +649.6   +39.2
``rxd_*`` ``u_partition_3`` 100 / 0 297.8      +347.4   +123.2  +595.2   +45.7
``rsp_*`` ``u_partition_0`` 100 / 0 261.5      +103.2   +138.2  +424.8   +73.1
``rsp_*`` ``u_partition_1`` 100 / 0 222.0      +141.4   +95.3   +451.1   +49.9
``rsp_*`` ``u_partition_2`` 100 / 0 237.4      +123.3   +94.9   +436.4   +45.9
``rsp_*`` ``u_partition_3`` 100 / 0 210.3      +144.9   +107.5  +469.5   +54.6
``txd_*`` ``u_partition_0`` 100 / 0 226.7      +60.4    +187.3  +435.9   +97.7
``txd_*`` ``u_partition_1`` 100 / 0 195.3      +85.0    +130.7  +465.9   +65.3
``txd_*`` ``u_partition_2`` 100 / 0 178.8      +97.9    +127.7  +473.6   +61.7
``txd_*`` ``u_partition_3`` 100 / 0 181.0      +102.8   +148.2  +458.0   +71.1
``out_*`` ``u_partition_0`` 100 / 0 301.5      +1673.1  +139.1  +2481.6  +71.8
``out_*`` ``u_partition_1`` 100 / 0 184.7      +1777.4  +109.8  +2539.1  +58.8
``out_*`` ``u_partition_2`` 100 / 0 207.9      +1766.2  +101.6  +2527.9  +52.7
``out_*`` ``u_partition_3`` 100 / 0 217.3      +1750.9  +121.1  +2522.2  +63.4
``in_*``  ``u_partition_0`` 100 / 0 569.9      +2216.6  +165.9  +2701.7  +61.4
``in_*``  ``u_partition_1`` 100 / 0 472.1      +2319.8  +115.8  +2759.2  +35.2
``in_*``  ``u_partition_2`` 100 / 0 494.9      +2303.2  +106.0  +2751.5  +32.7
``in_*``  ``u_partition_3`` 100 / 0 568.8      +2224.1  +130.6  +2706.8  +43.5
resets    ``u_partition_0`` 100 / 0 167.3      +451.5   +136.1  +649.3   +52.5
resets    ``u_partition_1`` 100 / 0 143.5      +498.7   +112.3  +671.7   +37.5
resets    ``u_partition_2`` 100 / 0 143.1      +495.5   +132.2  +667.9   +47.6
resets    ``u_partition_3`` 100 / 0 181.1      +453.8   +161.1  +647.0   +61.8
scan      ``u_partition_0`` 100 / 0 149.8      +136.0   +73.7   +282.7   +22.5
scan      ``u_partition_1`` 100 / 0 130.9      +156.2   +73.0   +278.6   +28.3
scan      ``u_partition_2`` 100 / 0 198.8      +89.9    +155.5  +239.0   +73.2
scan      ``u_partition_3`` 100 / 0 235.4      +53.3    +156.0  +215.6   +87.5
========= ================= ======= ========== ======== ======= ======== =======

Slack through the partition pins in shift mode (ps)

========= ================= ======= ========== ======== ======= ======== =======
Group     Instance          Budget  Outside SS Setup SS Hold SS Setup FF Hold FF
========= ================= ======= ========== ======== ======= ======== =======
``req_*`` ``u_partition_0`` 100 / 0 333.3      +9512.5  +134.7  +9763.3  +50.0
``req_*`` ``u_partition_1`` 100 / 0 203.8      +9638.3  +122.0  +9826.3  +42.0
``req_*`` ``u_partition_2`` 100 / 0 180.5      +9633.4  +112.5  +9821.5  +38.6
``req_*`` ``u_partition_3`` 100 / 0 201.9      +9604.2  +132.0  +9800.5  +49.4
``rxd_*`` ``u_partition_0`` 100 / 0 251.4      +9552.4  +142.1  +9781.3  +51.0
``rxd_*`` ``u_partition_1`` 100 / 0 201.1      +9624.1  +125.3  +9817.7  +42.8
``rxd_*`` ``u_partition_2`` 100 / 0 164.3      +9635.8  +113.2  +9824.6  +39.2
``rxd_*`` ``u_partition_3`` 100 / 0 297.8      +9522.4  +123.2  +9770.2  +45.7
``rsp_*`` ``u_partition_0`` 100 / 0 261.5      +9278.2  +138.2  +9599.8  +73.1
``rsp_*`` ``u_partition_1`` 100 / 0 222.0      +9316.4  +95.3   +9626.1  +49.9
``rsp_*`` ``u_partition_2`` 100 / 0 237.4      +9298.3  +94.9   +9611.5  +45.9
``rsp_*`` ``u_partition_3`` 100 / 0 210.3      +9319.9  +107.5  +9644.5  +54.6
``txd_*`` ``u_partition_0`` 100 / 0 226.7      +9235.4  +187.3  +9610.9  +97.7
``txd_*`` ``u_partition_1`` 100 / 0 195.3      +9260.0  +130.7  +9640.9  +65.3
``txd_*`` ``u_partition_2`` 100 / 0 178.8      +9272.9  +127.7  +9648.6  +61.7
``txd_*`` ``u_partition_3`` 100 / 0 181.0      +9277.8  +148.2  +9633.0  +71.1
``out_*`` ``u_partition_0`` 100 / 0 301.5      +8448.1  +139.1  +9256.6  +71.8
``out_*`` ``u_partition_1`` 100 / 0 184.7      +8552.4  +109.8  +9314.1  +58.8
``out_*`` ``u_partition_2`` 100 / 0 207.9      +8541.2  +101.6  +9302.9  +52.7
``out_*`` ``u_partition_3`` 100 / 0 217.3      +8525.9  +121.1  +9297.2  +63.4
``in_*``  ``u_partition_0`` 100 / 0 569.9      +8991.5  +165.9  +9476.7  +61.4
``in_*``  ``u_partition_1`` 100 / 0 472.1      +9094.8  +115.8  +9534.2  +35.2
``in_*``  ``u_partition_2`` 100 / 0 494.9      +9078.2  +106.0  +9526.5  +32.7
``in_*``  ``u_partition_3`` 100 / 0 568.8      +8999.1  +130.6  +9481.8  +43.5
resets    ``u_partition_0`` 100 / 0 167.3      +9626.5  +136.1  +9821.3  +52.5
resets    ``u_partition_1`` 100 / 0 143.5      +9673.7  +112.3  +9839.2  +37.5
resets    ``u_partition_2`` 100 / 0 210.8      +9660.2  +132.2  +9827.9  +47.6
resets    ``u_partition_3`` 100 / 0 181.1      +9628.8  +161.1  +9812.2  +61.8
scan      ``u_partition_0`` 100 / 0 24.3       +9294.9  +72.5   +9463.8  +26.0
scan      ``u_partition_1`` 100 / 0 46.5       +9268.5  +71.7   +9459.7  +31.8
scan      ``u_partition_2`` 100 / 0 94.1       +9219.4  +154.3  +9420.0  +76.8
scan      ``u_partition_3`` 100 / 0 118.3      +9195.1  +154.8  +9396.7  +91.0
========= ================= ======= ========== ======== ======= ======== =======

No port group has negative slack in any session.

No budget is missed. The tightest groups are ``txd_*`` (+60.4 ps at SS in
``u_partition_0``) and scan (+53.3 ps at SS in ``u_partition_3``, on a path
to the top's ``scan_out`` port).

In ``func`` every group takes more than its 100 ps outside the pins, 131 to
570 ps at SS on the worst path. The top's boundary registers sit in the west
and east strips, not next to the partition pins, and their nets cross the
channels through several buffers. The ``in_*`` figures of 472 to 570 ps come from
``in_ready``, which the top uses through logic by design. The partition's
own side of each path is short enough to absorb the excess. Timed alone
against its budgets, the partition of run signoff-p2 has +159.4 ps on
``txd_*`` at SS, against +60.4 ps flat.

Clock pins, flat
~~~~~~~~~~~~~~~~

The clock report reads the arrival at the first leaf pin behind each of an
instance's clock pins (the clock buffer that the pin feeds), in ps, with the
mismatch as the ``east_clk`` arrival less the ``link_clk`` arrival. The
figures are from run route-t3 in ``func``. They are the same in ``shift``.

================= ============= ============= ============= ============= ============= =============
Instance          ``link_clk``  ``east_clk``  Mismatch      ``link_clk``  ``east_clk``  Mismatch
                  SS, early /   SS, early /   SS, early /   FF, early /   FF, early /   FF, early /
                  late          late          late          late          late          late
================= ============= ============= ============= ============= ============= =============
``u_partition_0`` 206.3 / 236.2 175.9 / 203.9 -30.4 / -32.3 103.8 / 118.4 95.4 / 109.9  -8.4 / -8.4
``u_partition_1`` 206.7 / 236.6 174.9 / 202.8 -31.8 / -33.8 104.1 / 118.7 94.5 / 108.9  -9.7 / -9.9
``u_partition_2`` 203.0 / 232.3 173.5 / 201.2 -29.5 / -31.1 100.1 / 114.1 93.1 / 107.3  -7.0 / -6.8
``u_partition_3`` 202.7 / 232.0 173.7 / 201.4 -29.0 / -30.6 99.9 / 113.8  93.4 / 107.6  -6.5 / -6.2
================= ============= ============= ============= ============= ============= =============

At SS the top delivers ``east_clk`` 29.0 to 33.8 ps before ``link_clk`` at
every instance, which misses the 10 ps allowance, so the clock report fails
for this layout. At FF the two clocks are 6.2 to 9.9 ps apart, inside the
allowance. Timed alone, the partition's east sinks are 10 to 28 ps later
than its link sinks at SS, and the top's tree makes up for that at the
sinks by delivering ``east_clk`` early at the pins. The early east clock
shows in the flat hold slack at SS. The worst hold path of ``link_clk``, from
``east_toggle`` to ``east_seen`` in ``g_context[0]`` of ``u_partition_1``,
has +5.7 ps flat, while the partition timed alone has no ``link_clk`` hold
slack below +29.0 ps at SS.
