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

Paths between the two clocks take the allowed mismatch below on top of
each clock's own uncertainty, and for setup also 20 ps for the top's trees,
which share no buffer between the two clocks, so that flat the 5% derate on
about 200 ps on each side adds up between them.

============================ ============= =============
Path                         Setup         Hold
============================ ============= =============
``link_clk`` to ``east_clk`` 160 ps (func) 50 ps
``east_clk`` to ``link_clk`` 85 ps         50 ps
============================ ============= =============

In ``shift`` both directions take 85 ps of setup and 50 ps of hold.

Because both pins count from one figure, the partition sees no offset
between its two clocks. The top may let the two clocks arrive at the pins
of an instance at most 40 ps apart, at SS and at FF. The partition's
constraints carry that allowance as clock uncertainty on every path from
``link_clk`` to ``east_clk`` and back, for setup and hold, in addition to
each clock's own uncertainty. At every instance the top must therefore
deliver the following:

- each clock at about its 200 ps source latency, so that the insertion
  limits of the specification hold for the partition's sinks, and
- ``east_clk`` within 40 ps of ``link_clk``, early against early and late
  against late.

The absolute latency drops out of every path inside the partition and of
every port budget, because launch and capture count from the same source.
The mismatch between the two clocks does not, and an east clock that comes
early takes hold margin from every path from the east half to the link half.
``make own-clock-report`` measures both at every instance, in both modes at
SS and FF, and fails when the two clocks are more than 40 ps apart.

The allowance is set from the spread that the top's trees were measured to
have, with a margin, rather than by matching the two branches. The east
branch starts at the east gate, which slows less than the link branch's
buffers do from SS to FF, so a pair balanced at one corner drifts by about
20 ps at the other. Routing then moved the pairs by -10 to +20 ps against
the placement estimate on which the top balances them. On routed tops the
mismatch reached 30.6 ps (FF, rebuild-5), and the allowance adds 10 ps for
routing. The specification (*Clock insertion delay*) sets the same 40 ps
between the two clocks at every crossing. A matched gate in the link branch with a balance on the
routed database would track better, but it would add a gate to every
partition's link clock and a scripted stage after routing. The wider
allowance costs the partition hold buffers on the paths between its clocks,
and its setup slack between the clocks stays over 100 ps.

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

The figures below are from the layouts of run rebuild-6, both levels built
and signed off from one clean clone.

Slack through the partition pins in func mode (ps)

========= ================= ======= ========== ======== ======= ======== =======
Group     Instance          Budget  Outside SS Setup SS Hold SS Setup FF Hold FF
========= ================= ======= ========== ======== ======= ======== =======
``req_*`` ``u_partition_0`` 100 / 0 272.4      +338.6   +152.3  +592.9   +53.7
``req_*`` ``u_partition_1`` 100 / 0 165.5      +445.2   +148.9  +642.5   +50.4
``req_*`` ``u_partition_2`` 100 / 0 165.5      +420.8   +167.3  +634.3   +64.0
``req_*`` ``u_partition_3`` 100 / 0 273.9      +354.5   +164.3  +596.3   +61.0
``rxd_*`` ``u_partition_0`` 100 / 0 263.1      +349.5   +162.0  +595.0   +55.0
``rxd_*`` ``u_partition_1`` 100 / 0 158.8      +440.0   +159.5  +640.9   +54.9
``rxd_*`` ``u_partition_2`` 100 / 0 152.9      +434.1   +172.5  +635.8   +65.6
``rxd_*`` ``u_partition_3`` 100 / 0 165.4      +440.4   +168.6  +637.3   +61.3
``rsp_*`` ``u_partition_0`` 100 / 0 243.0      +75.8    +157.6  +445.7   +84.8
``rsp_*`` ``u_partition_1`` 100 / 0 215.8      +103.5   +79.3   +460.7   +44.7
``rsp_*`` ``u_partition_2`` 100 / 0 199.8      +94.1    +91.6   +450.4   +44.8
``rsp_*`` ``u_partition_3`` 100 / 0 228.3      +86.4    +174.3  +450.8   +85.1
``txd_*`` ``u_partition_0`` 100 / 0 213.9      +59.9    +169.0  +435.1   +85.1
``txd_*`` ``u_partition_1`` 100 / 0 187.7      +85.3    +78.0   +444.2   +47.8
``txd_*`` ``u_partition_2`` 100 / 0 178.8      +67.2    +82.2   +434.1   +38.8
``txd_*`` ``u_partition_3`` 100 / 0 192.9      +84.5    +156.7  +434.6   +76.8
``out_*`` ``u_partition_0`` 100 / 0 309.3      +1902.3  +157.8  +2581.2  +79.4
``out_*`` ``u_partition_1`` 100 / 0 239.9      +1965.4  +116.2  +2609.8  +54.2
``out_*`` ``u_partition_2`` 100 / 0 163.5      +2007.5  +88.5   +2623.8  +38.9
``out_*`` ``u_partition_3`` 100 / 0 244.4      +1934.2  +131.5  +2593.5  +65.0
``in_*``  ``u_partition_0`` 100 / 0 484.0      +2292.4  +201.3  +2750.6  +81.0
``in_*``  ``u_partition_1`` 100 / 0 331.2      +2453.5  +135.3  +2834.7  +52.0
``in_*``  ``u_partition_2`` 100 / 0 317.8      +2489.7  +159.0  +2853.5  +64.9
``in_*``  ``u_partition_3`` 100 / 0 382.3      +2429.6  +228.7  +2814.4  +92.3
resets    ``u_partition_0`` 100 / 0 141.3      +466.1   +151.0  +656.9   +61.9
resets    ``u_partition_1`` 100 / 0 128.4      +478.1   +149.1  +663.2   +57.9
resets    ``u_partition_2`` 100 / 0 164.4      +429.0   +151.6  +641.1   +69.2
resets    ``u_partition_3`` 100 / 0 153.9      +445.2   +198.7  +649.6   +73.1
scan      ``u_partition_0`` 100 / 0 cut        cut      +103.7  cut      +39.1
scan      ``u_partition_1`` 100 / 0 cut        cut      +196.2  cut      +83.7
scan      ``u_partition_2`` 100 / 0 cut        cut      +295.6  cut      +150.0
scan      ``u_partition_3`` 100 / 0 cut        cut      +337.0  cut      +164.7
========= ================= ======= ========== ======== ======= ======== =======

Slack through the partition pins in shift mode (ps)

========= ================= ======= ========== ======== ======= ======== =======
Group     Instance          Budget  Outside SS Setup SS Hold SS Setup FF Hold FF
========= ================= ======= ========== ======== ======= ======== =======
``req_*`` ``u_partition_0`` 100 / 0 272.4      +9513.5  +152.3  +9767.9  +53.7
``req_*`` ``u_partition_1`` 100 / 0 165.5      +9620.2  +148.9  +9817.5  +50.4
``req_*`` ``u_partition_2`` 100 / 0 165.5      +9595.8  +167.3  +9809.3  +64.0
``req_*`` ``u_partition_3`` 100 / 0 273.9      +9529.5  +164.3  +9771.3  +61.0
``rxd_*`` ``u_partition_0`` 100 / 0 263.1      +9524.5  +162.0  +9770.0  +55.0
``rxd_*`` ``u_partition_1`` 100 / 0 158.8      +9615.0  +159.5  +9815.9  +54.9
``rxd_*`` ``u_partition_2`` 100 / 0 152.9      +9609.1  +172.5  +9810.8  +65.6
``rxd_*`` ``u_partition_3`` 100 / 0 165.4      +9615.4  +168.6  +9812.3  +61.3
``rsp_*`` ``u_partition_0`` 100 / 0 243.0      +9250.8  +157.6  +9620.7  +84.8
``rsp_*`` ``u_partition_1`` 100 / 0 215.8      +9278.5  +79.3   +9635.7  +44.7
``rsp_*`` ``u_partition_2`` 100 / 0 199.3      +9269.1  +91.6   +9625.4  +44.8
``rsp_*`` ``u_partition_3`` 100 / 0 228.3      +9261.4  +174.3  +9625.8  +85.1
``txd_*`` ``u_partition_0`` 100 / 0 213.9      +9234.9  +169.0  +9610.1  +85.1
``txd_*`` ``u_partition_1`` 100 / 0 187.7      +9260.3  +78.0   +9619.2  +47.8
``txd_*`` ``u_partition_2`` 100 / 0 178.8      +9242.2  +82.2   +9609.1  +38.8
``txd_*`` ``u_partition_3`` 100 / 0 192.9      +9259.5  +156.7  +9609.6  +76.8
``out_*`` ``u_partition_0`` 100 / 0 309.3      +8677.3  +157.8  +9356.2  +79.4
``out_*`` ``u_partition_1`` 100 / 0 239.9      +8740.4  +116.2  +9384.8  +54.2
``out_*`` ``u_partition_2`` 100 / 0 163.5      +8782.5  +88.5   +9398.8  +38.9
``out_*`` ``u_partition_3`` 100 / 0 244.4      +8709.1  +131.5  +9368.5  +65.0
``in_*``  ``u_partition_0`` 100 / 0 484.0      +9067.4  +201.3  +9525.6  +81.0
``in_*``  ``u_partition_1`` 100 / 0 331.2      +9228.5  +135.3  +9609.7  +52.0
``in_*``  ``u_partition_2`` 100 / 0 317.8      +9264.7  +159.0  +9628.5  +64.9
``in_*``  ``u_partition_3`` 100 / 0 382.3      +9204.6  +228.7  +9589.4  +92.3
resets    ``u_partition_0`` 100 / 0 141.3      +9641.1  +151.0  +9812.7  +61.9
resets    ``u_partition_1`` 100 / 0 128.4      +9653.1  +149.1  +9813.5  +57.9
resets    ``u_partition_2`` 100 / 0 164.4      +9604.0  +151.6  +9816.0  +69.2
resets    ``u_partition_3`` 100 / 0 252.1      +9577.1  +198.7  +9778.4  +73.1
scan      ``u_partition_0`` 100 / 0 109.1      +9166.6  +103.5  +9429.1  +44.3
scan      ``u_partition_1`` 100 / 0 207.8      +9060.7  +195.9  +9369.8  +88.9
scan      ``u_partition_2`` 100 / 0 317.1      +8928.9  +295.4  +9303.9  +155.3
scan      ``u_partition_3`` 100 / 0 354.9      +8886.1  +336.7  +9288.3  +170.0
========= ================= ======= ========== ======== ======= ======== =======

No port group has negative slack in any session.

In ``func`` setup through the scan group is cut, because the top's
functional constraints cut setup from ``scan_in`` and to ``scan_out``,
which carry no data in that mode. Every group takes more than its 100 ps
outside the pins on the worst path, because the top's boundary registers
sit in the west and east strips, not next to the partition pins. The
partition's own side of each path is short enough to absorb the excess.
Clock pins, flat
~~~~~~~~~~~~~~~~

The clock report reads the arrival at the first leaf pin behind each of an
instance's clock pins (the clock buffer that the pin feeds), in ps, with the
mismatch as the ``east_clk`` arrival less the ``link_clk`` arrival. The
figures are from run rebuild-6 in ``func``. They are the same in ``shift``.

================= ============= ============= ============= ============= ============= =============
Instance          ``link_clk``  ``east_clk``  Mismatch      ``link_clk``  ``east_clk``  Mismatch
                  SS, early /   SS, early /   SS, early /   FF, early /   FF, early /   FF, early /
                  late          late          late          late          late          late
================= ============= ============= ============= ============= ============= =============
``u_partition_0`` 173.1 / 201.5 186.7 / 221.6 +13.6 / +20.1 88.1 / 102.2  109.6 / 129.6 +21.4 / +27.5
``u_partition_1`` 172.7 / 201.1 179.7 / 213.8 +7.0 / +12.7  87.8 / 101.8  102.5 / 121.4 +14.7 / +19.6
``u_partition_2`` 159.1 / 185.2 156.1 / 186.8 -3.0 / +1.6   75.7 / 87.6   89.0 / 106.0  +13.3 / +18.4
``u_partition_3`` 175.2 / 203.7 156.0 / 186.8 -19.1 / -17.0 85.1 / 98.2   93.0 / 110.6  +7.8 / +12.4
================= ============= ============= ============= ============= ============= =============

Every instance is within the 40 ps allowance at both corners, the largest
mismatch being +27.5 ps at FF (``u_partition_0``). The east clock gate slows
less than buffers do from SS to FF, so each pair moves by 7 to 29 ps between
the corners.
