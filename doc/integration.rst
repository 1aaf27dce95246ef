Cornice-SA integration notes
============================

Cornice-SA is delivered as one hard block, ``cornice``, in ASAP7. It
contains four placements of the hardened ``endpoint_partition``, which you
do not need to handle separately. The link layer abuts the block's west
edge, and the emulator bridge sits across a channel on its east edge. The
ports and packet formats are given in the Cornice-SA interface, and the
behaviour in the Cornice-SA specification.

Release 2.0 lays both levels out again from RTL. Its RTL carries the two
metal spins of 1.4 and 1.5 and the chapter 9 answers that 1.5 listed as
departures, and its spare cells are placed in the floorplan. Every view of
both levels is new. The pins, pin order, outline, die, channels and power
grid of both levels are those of 1.5, so the block drops into the same chip
floorplan. The bridge sees one change: a SEL packet (``kind`` 4) on
``east_tx``, and new rules for the descriptors that it loads (see *Bridge
obligations*). Both levels pass their whole sign-off and flat timing
across both levels passes at SS and FF in both modes (run rebuild-17,
repeated by rebuild-18). The own checks pass too, the clock report
included. Release 1.1 fixed every top
pin at a designed position, which moved the pins of release 1.0 (see the
pin table), and moved ``east_clk_out`` into the middle of the east group.

Release 2.1 added a second block beside ``cornice``: the four-context
derivative ``cornice_c4``, with four placements of ``endpoint_partition_c4``
(see *Four-context derivative*).

Release 2.2 mends three faults of the tops' RTL in both blocks: the SEL
value that the bridge could miss after 16 stores, the order of an endpoint
0 STALL behind earlier endpoint 0 answers, and an assertion (*Cornice-SA
release notes*, *Release 2.2*). Both tops were laid out again (run
rebuild-31, repeated byte for byte by rebuild-32), so the tops' views are
new. The partitions' views are 2.1's. Ports, pins, outline, die,
channels, power grid, clocks, modes and port budgets are unchanged.

Four-context derivative
-----------------------

``cornice_c4`` has the same ports, clocks, modes, constraints, port
budgets, packet formats and scan ports as ``cornice``, and the same
arrangement: four partitions stacked north to south between a west strip
of 30.24 um and an east strip of 20.304 um, with 10.08 um channels. Each
partition holds two OUT and two IN contexts, so the device has OUT and IN
endpoints 1 to 8. What differs for you:

=============================== ============================ ============================
Item                            ``cornice``                  ``cornice_c4``
=============================== ============================ ============================
die                             189.216 x 257.040 um         179.280 x 237.600 um
partition die                   136.080 x 56.160 um          126.576 x 51.300 um
memories in the block           42                           34
endpoints                       OUT 1 to 12, IN 1 to 8       OUT 1 to 8, IN 1 to 8
endpoints in interface ``p``    OUT ``3p+1`` to ``3p+3``,    OUT ``2p+1``, ``2p+2``,
                                IN ``2p+1``, ``2p+2``        IN ``2p+1``, ``2p+2``
power, sustained workload, TT   108.853 mW                   91.262 mW
hand-off folder                 ``build/handoff/cornice``    ``build/handoff/cornice_c4``
=============================== ============================ ============================

The bridge must load the derivative's descriptors: four endpoint
descriptors per interface (*Cornice-SA interface*, *Endpoints*). A number
that the derivative lacks (OUT or IN 9 to 15) gets STALL on the link, and
the bridge's packets to it are dropped. The pins stand on the same edges
and in the same order as ``cornice``'s, from the same plan on the smaller
die, so their positions differ. The pin tables of the derivative follow.

.. include:: pins_c4.rst

Outline and pins
----------------

The tables below are generated from the LEF abstracts in the hand-off and
name the run that built them. The abstract of ``cornice`` obstructs its
whole outline on the layers in the Obstructions column, so you cannot route
across the block. Inside it, the four partitions are placed unrotated in one
column with ``u_partition_0`` at the north, and the two descriptor memories
stand in the west strip.

Every signal pin is a shape of less than 0.1 um on the die edge, and the
abstract gives its exact rectangle.

.. include:: pins.rst

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. At the top each
is a set of vertical M9 straps, 1.6 um wide, 10.8 um apart per net and
254.9 um long (17 for ``VDD``, 18 for ``VSS``), over an M8 mesh at the same
pitch and M7 straps every 5.4 um per net. Each partition takes its supply on
ten horizontal M6 straps per net, 0.288 um wide, which the top's M7 straps
cross every 5.4 um. The partition's LEF abstract lists each M6 strap as 50
pieces centred on its own M5 straps, where its cells' current enters; the
metal is one strap. You feed the block along its M9 straps.

The sign-off command computes power on the sustained workload (every OUT
endpoint takes four 1,024-byte packets and every IN endpoint sends four,
both directions at once, 21.5 us) at the typical corner in functional
mode, from a zero-delay simulation of the final netlist. Each memory
counts with its Liberty power and the specification's fixed figure (2.0 mW
a regfile, 2.5 mW a descriptor memory), so the figures are estimates.

================ =========== =========== =========================
Component (mW)   Partition   Block       Run
================ =========== =========== =========================
internal         2.680       2.821       rebuild-31
switching        0.887       1.319
leakage          1.294       0.270
clock            0.703       1.031
sequential       1.812       2.143
combinational    0.427       0.952
macro            21.919      104.728
total            24.861      108.853
================ =========== =========== =========================

The block's lines other than macro and total are the top's own cells. Its
macro line counts the four partitions at their own figure, so the block's
total is the whole block. A partition's total is 20.0 mW of fixed regfile
power, 1.9 mW of regfile Liberty power (mostly leakage and the clock pulses
of real accesses), and 3.0 mW of logic and clock tree. runs/power-1.rst
breaks release 1.3's figures down by unit and compares them with release
1.2 (65.2 mW and 276.2 mW). The spares add 0.04 mW to a partition and
0.22 mW to the block, most of it the clock of their flip-flops. In 2.0
the workload also reads the configuration descriptor every 5.0 us, so the
descriptor memories are part of the figure (specification, *Power*).

The derivative runs the same workload at its size, four packets for each
of its 16 endpoint directions (32 OUT and 32 IN, 15.7 us, three
descriptor reads), so its figures are of a shorter run.

================ =========== =========== =========================
Derivative (mW)  Partition   Block       Run
================ =========== =========== =========================
internal         2.638       2.938       rebuild-31
switching        0.744       1.386
leakage          1.035       0.267
clock            0.669       1.002
sequential       1.710       2.272
combinational    0.295       1.022
macro            17.744      86.966
total            20.418      91.262
================ =========== =========== =========================

The static drop is analysed at that power with ideal supplies on every M9
strap. Percentages are of the 0.7 V typical supply. The drops of the two
levels add, and the specification gives the top 2% and each partition 1%
of a 3% total. The grid is sized for release 1.2's current, so it has
room to spare at 2.0's.

=================== ============ ================ ==============
Level               Limit        Worst rail       Run
=================== ============ ================ ==============
partition           1%           0.22% (1.54 mV)  rebuild-31
top                 2%           0.25% (1.72 mV)  rebuild-31
sum                 3%           0.47% (3.26 mV)  rebuild-31
partition, c4       1%           0.19% (1.35 mV)  rebuild-31
top, c4             2%           0.31% (2.15 mV)  rebuild-31
sum, c4             3%           0.50% (3.50 mV)  rebuild-31
=================== ============ ================ ==============

The derivation of the grid is in the specification's power section.

Clocks
------

You supply ``link_clk`` at the west edge. The block gates the east clock
from it and forwards a copy on ``east_clk_out``.

================ ========= ========================================= =======================
Clock            Period    Source                                    Edges of ``link_clk``
================ ========= ========================================= =======================
``link_clk``     825 ps    input port (10 ns in scan shift)          n/a
``east_clk``     3,300 ps  east clock gate in ``clock_reset``,       1, 2 and 9
                           internal
``east_clk_out`` 3,300 ps  output port, driven by a ``link_clk``     1, 5 and 9
                           flop beside it
================ ========= ========================================= =======================

``east_clk_out`` is a generated clock of ``link_clk`` at its port. It rises
with every fourth link edge, on the same edge as the internal ``east_clk``,
and falls two link periods later, so its duty cycle is 50%. The bridge must
launch and capture every east port on ``east_clk_out``. Its latency at the
port is part of the east port timing, because the east delays are counted
from ``east_clk_out`` at its port with its propagated latency. The flop
that drives it stands beside the port and is clocked from its own chain of
buffers off the ``link_clk`` port, so the forwarded edge reaches the port
408.6 to 473.6 ps after the ``link_clk`` port at SS and 211.0 to 244.2 ps
at FF in ``cornice``, and 393.6 to 454.7 ps and 202.5 to 233.9 ps in
``cornice_c4`` (run rebuild-31), between the east inputs' hold and the
east outputs' clock-to-output. In scan mode ``east_clk_out`` is held low.

The flat clock figures of run rebuild-31 at SS, from the ``link_clk``
port, are below. The ``link_clk`` skew counts the flop that drives
``east_clk_out``.

============ ================ ======== =============== ======
Clock        Insertion, worst Limit    Skew            Limit
============ ================ ======== =============== ======
``link_clk`` 411 ps           595 ps   93.9 ps         100 ps
``east_clk`` 381 ps           714 ps   48.6 ps         100 ps
============ ================ ======== =============== ======

In ``cornice_c4`` the same figures are 405 ps and 93.7 ps for
``link_clk`` and 408 ps and 88.8 ps for ``east_clk``. In ``cornice`` the
top delivers both clocks to each partition's pins about 160 to 211 ps
after the port at SS, and ``east_clk`` within 12.6 ps of ``link_clk`` at
SS and 12.7 ps at FF. The top's tree is balanced against the partitions'
own trees, and its slow trunk buffers are sized up. The flop that drives
``east_clk_out`` is fed ahead of the tree, and the tree stage delays it,
the descriptor memories and any early top flop to within 84 ps of the
latest sink of their clock at SS, which leaves the rest of the 100 ps
limit for routing. Behind a partition's pins, its memory clock pins are
reached through their gates. The partition's constraints allow 40 ps
between its two clock pins (see the port budgets).

The clock report of the hand-off gives the insertion delay and skew of each
clock at SS and FF for the top and for every partition instance, and the
clock tree arcs of the Liberty views give the block's insertion delay at
each corner.

The port budgets are:

============================== ================= ========== ========== =========================
Ports                          Reference         Max delay  Min delay  Uncertainty, setup/hold
============================== ================= ========== ========== =========================
``link_rx_*``, ``link_tx_*``   ``link_clk``      330 ps     0          25 ps / 10 ps
``east_rx_*``, ``east_tx_*``   ``east_clk_out``  1,500 ps   0          100 ps / 10 ps
``scan_in``, ``scan_out``      ``link_clk``      330 ps     0          25 ps / 10 ps
============================== ================= ========== ========== =========================

The delays hold for inputs and outputs alike. Each input is driven by a
BUFx4_ASAP7_75t_R and each output carries 4 fF. The link and scan delays
count from the mean arrival of ``link_clk`` at the block's own registers,
not from the port, so you must clock the link layer's registers at that
arrival.

Resets
------

Both resets are asynchronous and active low. Each is synchronized on
``link_clk`` by two stages in ``clock_reset`` and then distributed as a
registered synchronous reset, so you can drive them from any clock.

=============== ============================= ==================================================
Reset           Minimum length                Effect
=============== ============================= ==================================================
``link_rst_n``  16 link cycles                Resets the whole block. The east domain leaves
                                              reset eight east cycles after the release.
``east_rst_n``  32 link cycles                Resets the east domain only. The link side keeps
                (eight east cycles)           serving the host.
both            16 link cycles for            As ``link_rst_n``. The eight east cycles count
                ``link_rst_n`` and 32 for     from the later of the two releases.
                ``east_rst_n``
=============== ============================= ==================================================

While ``link_rst_n`` is low the east gate passes every link edge, so that
the east domain sees its synchronous reset, and the phase counter waits.
After the release the gate returns to one pulse in four. A reset takes
effect at the ports only after its synchronizer and distribution stages.
``link_rx_ready`` falls at most 4 link cycles after ``link_rst_n`` falls,
and ``east_rx_ready`` at most 16 link cycles after ``east_rst_n`` or
``link_rst_n`` falls. A transfer in that window may be lost, and
``link_tx_valid`` and ``east_tx_valid`` may still deliver in it, so the
link layer and the bridge must treat a packet cut by a reset as lost.

After the release ``link_rx_ready`` rises about four link cycles later, and
``east_rx_ready`` about eight east cycles after that. The block then sends
an IN credit for every free IN slot (two for each IN endpoint after a link
reset). An east reset also discards the OUT packets whose last beat is
between the block's buffers and ``east_tx``. Reset the bridge together with
``east_rst_n`` so that it drops every packet whose last beat it had not
taken. The descriptor memory is cleared by neither reset.

Scan
----

Scan uses ``scan_mode``, ``scan_en``, ``scan_in[39:0]`` and
``scan_out[39:0]`` on the north edge. In functional operation you hold
``scan_mode`` and ``scan_en`` at 0. To shift, set both to 1 and run
``link_clk`` at 10 ns. ``scan_mode`` holds the east gate open, so every
flop of both domains shifts on ``link_clk`` through the same tree, the
internal resets are held inactive and ``east_clk_out`` is held low. The
phase counter, the forwarding flop and the first stage of each reset
synchronizer are not on a chain.

The chains of ``cornice`` in run rebuild-31 are:

========================= ================= ==========
Scan bits                 Level             Flops
========================= ================= ==========
8p to 8p + 7              ``u_partition_p`` 210 to 211
32 to 39                  top               460 to 468
========================= ================= ==========

Here p is the partition's number, 0 to 3.

Each chain stays within one clock domain and one level. A scan flop has
only an inverting output, so a chain of odd length returns its pattern
inverted. You must shift at least 468 cycles to flush the longest chain
of ``cornice`` (466 in ``cornice_c4``). The scan shift simulation
flushes all 40 chains of each block in run rebuild-31, with
random values on every functional input while it shifts, so you need not
hold them. No test patterns are delivered.

Bridge obligations
------------------

The block relies on the bridge to do the following:

- Send IN DATA packets only against IN credits, which the block returns on
  ``east_tx``. After any reset the bridge holds no IN credit.
- Send OUT credits on ``east_rx``, one count for each free packet buffer,
  after every reset. The block sends an OUT DATA packet only against such a
  credit, and counts at most 2,047 outstanding credits per endpoint.
- Accept every beat on ``east_tx`` within a bounded time. The bridge must
  never hold ``east_tx_ready`` low while it waits for an IN credit, because
  the credit may be queued behind that beat.
- Load the descriptors with CONFIG packets before the host enumerates the
  device, and not again while the host may send SET_CONFIGURATION. A
  descriptor read that meets a CONFIG write of the same word returns the
  old or the new word.
- Load a device descriptor with ``bNumConfigurations`` 1, and
  configuration descriptor index 0 with interface ``i`` holding exactly the
  endpoints of partition ``i``, alternate setting 0 alone and no remote
  wakeup, because the block answers SET_CONFIGURATION, GET_STATUS,
  GET_INTERFACE and SET_INTERFACE from that descriptor (interface,
  *Descriptors*). The BOS descriptor must not offer LTM.
- Accept the SEL packet (``kind`` 4) on ``east_tx``, new in 2.0, which
  carries the exit latencies of the host's last SET_SEL (interface, *East
  packets*). A bridge of 1.5 must at least take and drop it.
- Start an IN packet within about 20 east cycles of a credit, to keep a
  single IN endpoint at full rate.

Spare cells
-----------

Both levels carry spare cells for fixes in metal alone. Each group holds
two INVx1, a BUFx2, four NAND2x1, three NOR2x1, one each of AND2x2, OR2x2,
NAND3x1, NOR3x1, AOI21x1, OAI21x1, AOI22x1, AO22x1 and XOR2x2, all LVT, a
DFFHQNx1 and a TIELO that ties every input low. Outputs are open and every
gate is dont_touch. Each spare flip-flop is clocked from the tree like the
register nearest it, and none is on a scan chain. In 2.0 the groups are
fixed in the floorplan of each level, at the sites of a table written from
a global placement, before the cells are placed (doc/specification.rst,
*Spare cells*).

=============== ====== ===== ============================================ ==========
Level           Groups Cells Where                                        Run
=============== ====== ===== ============================================ ==========
``cornice``     36     756   12 over ``u_control_engine``, 8 each over    rebuild-16
                             ``u_rx_parser``, ``u_tx_builder`` and
                             ``u_east_mux``
each partition  11     231   6 over ``u_engine``, one over each context's rebuild-16
                             buffer
``cornice_c4``  36     756   as ``cornice``                               rebuild-21
each            10     210   6 over ``u_engine``, one over each of the    rebuild-21
derivative                   four contexts' buffers
partition
=============== ====== ===== ============================================ ==========

Spare cell instances are named ``spare_UNIT_N_CELL_M``, and each group's
tie is ``spare_UNIT_N_tie`` on the net ``spare_UNIT_N_tie_lo``. The
specification's *Spare cells* section gives the mix's reason and the fault
sites that scan can't reach. Every spare of 2.0 is free. doc/eco.rst says
how a fix is made on them, and what a fix of release 1.2's size finds.

The two metal spins of 1.4 and 1.5 are part of the 2.0 RTL, and their
changes to the answers of endpoint 0 are in the interface. Against 1.5,
every view of both levels differs, because both were laid out again, apart
from the LEF abstracts of both levels, which are byte-equal to 1.5's (the
hand-off of rebuild-18 against rebuild-15's).

Hand-off views
--------------

``make handoff`` writes the hand-off of each design from the final
databases of both its levels, ``cornice`` into ``build/handoff/cornice/``
and the derivative into ``build/handoff/cornice_c4/``.
It fails if any file is missing or empty, if either sign-off run read
another layout or other constraints than the ones handed off, or if the
clock report is older than the top's sign-off. Each level has its own
folder, and the ``MANIFEST`` lists every file with its size and how it was
made, with the commit and the verdict of each level's sign-off.

======================= ======================================= =========================================
File                    How it was made                         What it rests on
======================= ======================================= =========================================
``LEVEL.gds``           the flow's GDS of the final database,   the kit's cell layouts, and the
                        merged with the cells (the top also     memories' LEF outlines in place of their
                        with the partition's GDS)               layouts
``LEVEL.lef``           abstract of the final database, with    the routed outline and pins
                        every used layer obstructed
``LEVEL_CORNER.lib``    timing model of the final database,     the flow's extraction, functional mode
                        one corner a session                    only, typical-only memory timing
``LEVEL.v``             routed netlist of the final database    no physical-only cells
``LEVEL_CORNER.spef``   the sign-off command's extraction of    one RC corner, so the three files are
                        the final layout                        the same
``LEVEL_MODE.sdc``      the project's constraints, ``func``     the sign-off command's SDC helper
                        and ``shift``
``budgets.rst``         the Partition port budgets              the flat timing of the sign-off layouts
``clock_report.txt``    the flat clock report                   the sign-off layouts and their
                                                                parasitics
======================= ======================================= =========================================

CORNER is ``slow``, ``typical`` or ``fast`` (SS, TT and FF), and LEVEL is
``cornice`` or ``endpoint_partition`` in the base's folder and
``cornice_c4`` or ``endpoint_partition_c4`` in the derivative's. Both
designs take the same constraint files, delivered under each level's
name.

Each Liberty view is written in a session with one corner loaded, because
with several corners every view got the slow clock-to-output. The views
are of functional mode alone. The timing model cannot carry the exceptions
that end inside the block, so the top's view gives ``link_rst_n`` and
``east_rst_n`` setup and hold arcs against ``link_clk``. Both are
asynchronous and synchronized inside, so you can set them false at the
chip.

The top's SPEF covers the top's own nets, with the partitions as blocks.
For flat timing, read the partition's SPEF onto each of the four instances
(``read_spef -path u_partition_N``) with the partition's netlist.

The SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``
on the build machine), which sets each port delay's reference pin at the
mean clock arrival of the block's registers. Without it you must replace
``at_mean_arrival`` with a reference of your own.

You must allow for three limits of the hand-off:

- The memories (``fakeregfile_128x64`` in the partitions and
  ``fakeram_256x64`` at the top) have typical timing alone. The same view
  is read at every corner, derated by 10% each way. Every figure that
  depends on a memory's timing or power, including the slow and fast
  Liberty views, the memory paths and the IR drop, is an estimate.
- The kit has no layout of either memory. The merged GDS holds only their
  LEF outline, and you must merge the real memory layouts before tape-out.
  The sign-off command's DRC takes the memories as black boxes with their
  LEF pins.
- On a die of this size the sign-off command's DRC deck samples windows of
  the die. The top's sign-off (run rebuild-17) checked 99 of 494
  windows, and the partition's 36 of 84. The rest of each die is not
  checked by the deck, and 81,766 markers at the top lie in rules that
  the kit's stock blocks break too and are not judged.
