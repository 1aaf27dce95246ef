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

Delivered input times
~~~~~~~~~~~~~~~~~~~~~

Every input keeps its minimum of 0 ps. Sign-off wants the minimum of a
block's inputs at 0 or below, and a try with the times below less 5 ps
(10 ps link side, 25 ps east side) failed its constraint check
(rebuild-23, *Hold recovery*). The times that the top delivers are kept
here because they show how much of the partition's input hold repair the
top already covers.

======================================== ===========================
Inputs                                   Delivered in rebuild-21,
                                         base / derivative
======================================== ===========================
link side (``req_*``, ``rxd_*``,         15.1 / 22.1 ps
``rsp_ready``, ``txd_ready``,
``link_rst_n``)
east side (``in_*``, ``out_ready``,      34.3 / 29.9 ps
``east_rst_n``)
``scan_in``                              18.9 / 5.2 ps
======================================== ===========================

The delivered time is the earliest arrival at the partition pin at FF, less
the clock arrival at the partition's clock pin and the latency of the
partition's reference register (the register nearest the mean clock
arrival) inside the partition. ``make port-arrival`` measures it on the
sign-off runs of both levels.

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

The figures below are from the layouts of run rebuild-17, both levels built
and signed off from one clean clone.

Slack through the partition pins in func mode (ps)

========= ================= ======= ========== ======== ======= ======== =======
Group     Instance          Budget  Outside SS Setup SS Hold SS Setup FF Hold FF
========= ================= ======= ========== ======== ======= ======== =======
``req_*`` ``u_partition_0`` 100 / 0 287.9      +300.6   +171.0  +574.8   +62.6
``req_*`` ``u_partition_1`` 100 / 0 171.6      +404.4   +167.5  +629.8   +64.2
``req_*`` ``u_partition_2`` 100 / 0 166.1      +467.8   +109.0  +658.1   +38.4
``req_*`` ``u_partition_3`` 100 / 0 294.1      +361.7   +157.2  +602.5   +50.8
``rxd_*`` ``u_partition_0`` 100 / 0 304.6      +299.1   +180.5  +575.4   +62.3
``rxd_*`` ``u_partition_1`` 100 / 0 233.1      +368.7   +170.2  +610.9   +60.4
``rxd_*`` ``u_partition_2`` 100 / 0 193.4      +399.6   +130.2  +618.1   +41.3
``rxd_*`` ``u_partition_3`` 100 / 0 318.8      +274.0   +150.0  +559.6   +47.5
``rsp_*`` ``u_partition_0`` 100 / 0 140.6      +43.5    +138.9  +417.1   +57.7
``rsp_*`` ``u_partition_1`` 100 / 0 137.7      +46.1    +93.6   +421.3   +48.8
``rsp_*`` ``u_partition_2`` 100 / 0 116.2      +60.4    +88.0   +426.9   +42.1
``rsp_*`` ``u_partition_3`` 100 / 0 125.0      +46.9    +129.6  +419.7   +50.2
``txd_*`` ``u_partition_0`` 100 / 0 199.9      +107.2   +201.3  +425.4   +90.2
``txd_*`` ``u_partition_1`` 100 / 0 205.5      +97.4    +123.4  +441.8   +65.1
``txd_*`` ``u_partition_2`` 100 / 0 169.8      +125.8   +116.0  +441.7   +53.5
``txd_*`` ``u_partition_3`` 100 / 0 179.6      +117.5   +171.2  +431.0   +79.7
``out_*`` ``u_partition_0`` 100 / 0 314.1      +1790.2  +124.7  +2530.0  +60.5
``out_*`` ``u_partition_1`` 100 / 0 214.5      +1890.6  +93.8   +2580.2  +50.7
``out_*`` ``u_partition_2`` 100 / 0 162.0      +1938.2  +93.2   +2594.9  +44.1
``out_*`` ``u_partition_3`` 100 / 0 305.4      +1790.4  +110.3  +2524.7  +53.4
``in_*``  ``u_partition_0`` 100 / 0 416.4      +2429.7  +245.8  +2802.1  +96.5
``in_*``  ``u_partition_1`` 100 / 0 298.5      +2511.7  +163.9  +2843.2  +53.7
``in_*``  ``u_partition_2`` 100 / 0 385.0      +2479.6  +171.2  +2832.0  +60.0
``in_*``  ``u_partition_3`` 100 / 0 519.8      +2349.1  +236.2  +2768.4  +87.5
resets    ``u_partition_0`` 100 / 0 132.8      +407.4   +196.3  +629.4   +76.3
resets    ``u_partition_1`` 100 / 0 130.7      +412.3   +163.2  +632.4   +60.2
resets    ``u_partition_2`` 100 / 0 127.6      +475.8   +166.7  +658.9   +55.7
resets    ``u_partition_3`` 100 / 0 181.0      +405.5   +206.2  +628.3   +82.6
scan      ``u_partition_0`` 100 / 0 cut        cut      +108.6  cut      +40.0
scan      ``u_partition_1`` 100 / 0 cut        cut      +161.9  cut      +71.8
scan      ``u_partition_2`` 100 / 0 cut        cut      +292.5  cut      +138.1
scan      ``u_partition_3`` 100 / 0 cut        cut      +386.2  cut      +181.9
========= ================= ======= ========== ======== ======= ======== =======

Slack through the partition pins in shift mode (ps)

========= ================= ======= ========== ======== ======= ======== =======
Group     Instance          Budget  Outside SS Setup SS Hold SS Setup FF Hold FF
========= ================= ======= ========== ======== ======= ======== =======
``req_*`` ``u_partition_0`` 100 / 0 287.9      +9475.6  +171.0  +9749.8  +62.6
``req_*`` ``u_partition_1`` 100 / 0 171.6      +9579.4  +167.5  +9804.8  +64.2
``req_*`` ``u_partition_2`` 100 / 0 166.1      +9642.8  +109.0  +9833.1  +38.4
``req_*`` ``u_partition_3`` 100 / 0 294.1      +9536.7  +157.2  +9777.5  +50.8
``rxd_*`` ``u_partition_0`` 100 / 0 304.6      +9474.1  +180.5  +9750.4  +62.3
``rxd_*`` ``u_partition_1`` 100 / 0 233.1      +9543.7  +170.2  +9785.9  +60.4
``rxd_*`` ``u_partition_2`` 100 / 0 193.4      +9574.6  +130.2  +9793.1  +41.3
``rxd_*`` ``u_partition_3`` 100 / 0 318.8      +9449.0  +150.0  +9734.6  +47.5
``rsp_*`` ``u_partition_0`` 100 / 0 140.6      +9218.5  +138.9  +9592.1  +57.7
``rsp_*`` ``u_partition_1`` 100 / 0 137.7      +9221.1  +93.6   +9596.3  +48.8
``rsp_*`` ``u_partition_2`` 100 / 0 116.2      +9235.4  +88.0   +9601.9  +42.1
``rsp_*`` ``u_partition_3`` 100 / 0 125.0      +9221.9  +129.6  +9594.7  +50.2
``txd_*`` ``u_partition_0`` 100 / 0 199.9      +9282.2  +201.3  +9600.4  +90.2
``txd_*`` ``u_partition_1`` 100 / 0 205.5      +9272.4  +123.4  +9616.8  +65.1
``txd_*`` ``u_partition_2`` 100 / 0 169.8      +9300.8  +116.0  +9616.7  +53.5
``txd_*`` ``u_partition_3`` 100 / 0 179.6      +9292.5  +171.2  +9606.0  +79.7
``out_*`` ``u_partition_0`` 100 / 0 314.1      +8565.2  +124.7  +9305.0  +60.5
``out_*`` ``u_partition_1`` 100 / 0 214.5      +8665.6  +93.8   +9355.2  +50.7
``out_*`` ``u_partition_2`` 100 / 0 162.0      +8713.1  +93.2   +9369.9  +44.1
``out_*`` ``u_partition_3`` 100 / 0 305.4      +8565.4  +110.3  +9299.7  +53.4
``in_*``  ``u_partition_0`` 100 / 0 416.4      +9204.7  +245.8  +9577.0  +96.5
``in_*``  ``u_partition_1`` 100 / 0 298.5      +9286.7  +163.9  +9618.2  +53.7
``in_*``  ``u_partition_2`` 100 / 0 385.0      +9254.6  +171.2  +9607.0  +60.0
``in_*``  ``u_partition_3`` 100 / 0 519.8      +9124.1  +236.2  +9543.4  +87.5
resets    ``u_partition_0`` 100 / 0 132.8      +9582.4  +196.3  +9804.4  +76.3
resets    ``u_partition_1`` 100 / 0 130.7      +9587.3  +163.2  +9807.4  +60.2
resets    ``u_partition_2`` 100 / 0 189.4      +9639.4  +166.7  +9810.8  +55.7
resets    ``u_partition_3`` 100 / 0 181.0      +9580.5  +206.2  +9803.3  +82.6
scan      ``u_partition_0`` 100 / 0 114.9      +9161.3  +109.4  +9431.3  +44.3
scan      ``u_partition_1`` 100 / 0 173.0      +9101.6  +162.6  +9370.8  +76.2
scan      ``u_partition_2`` 100 / 0 307.0      +8961.5  +293.2  +9319.5  +142.4
scan      ``u_partition_3`` 100 / 0 411.0      +8853.1  +386.9  +9253.4  +186.3
========= ================= ======= ========== ======== ======= ======== =======

No port group has negative slack in any session.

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
figures are from run rebuild-17 in ``func``. They are the same in ``shift``.

================= ============= ============= ============= ============= ============= =============
Instance          ``link_clk``  ``east_clk``  Mismatch      ``link_clk``  ``east_clk``  Mismatch
                  SS, early /   SS, early /   SS, early /   FF, early /   FF, early /   FF, early /
                  late          late          late          late          late          late
================= ============= ============= ============= ============= ============= =============
``u_partition_0`` 169.7 / 196.9 170.2 / 201.6 +0.5 / +4.7   89.7 / 103.6  105.6 / 123.7 +15.9 / +20.2
``u_partition_1`` 169.3 / 196.5 169.9 / 201.3 +0.6 / +4.8   89.3 / 103.1  105.4 / 123.5 +16.0 / +20.3
``u_partition_2`` 163.4 / 189.7 161.5 / 191.3 -1.9 / +1.6   81.8 / 94.4   95.6 / 112.1  +13.8 / +17.7
``u_partition_3`` 161.8 / 188.0 156.1 / 185.3 -5.7 / -2.7   84.1 / 97.2   93.0 / 109.2  +8.9 / +12.0
================= ============= ============= ============= ============= ============= =============

Every instance is within the 40 ps allowance at both corners, the largest
mismatch being +20.3 ps at FF (``u_partition_1``). The east clock gate slows
less than buffers do from SS to FF, so each pair moves by 14 to 17 ps between
the corners.

Four-context derivative
-----------------------

``cornice_c4`` places four copies of ``endpoint_partition_c4`` under the
same constraints, so every budget and allowance above holds for it
unchanged. In rebuild-21 its flat timing passed all 256 group checks of
the port budgets, and the clock pins of each instance were at most 14.4 ps
apart:

================= ============= ============= ============= =============
Instance          Mismatch SS,  Mismatch FF,  Worst, SS     Worst, FF
                  early / late  early / late
================= ============= ============= ============= =============
``u_partition_0`` -0.1 / +5.1   +5.9 / +9.6   +5.1          +9.6
``u_partition_1`` +0.4 / +5.7   +6.5 / +10.2  +5.7          +10.2
``u_partition_2`` +3.9 / +9.7   +10.2 / +14.4 +9.7          +14.4
``u_partition_3`` +2.8 / +8.4   +9.0 / +13.0  +8.4          +13.0
================= ============= ============= ============= =============

The derivative balances the two clock pins of each instance after its
tree's trunk buffers are sized, where the base balances them before, because
the sizing moved them up to 45 ps apart in the derivative's first layouts
(*Layout of the four-context derivative*).
