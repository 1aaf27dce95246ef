Metal-only ECOs
===============

Release 2.0 took the two metal spins of releases 1.4 and 1.5 into the RTL
and laid both levels out again, so its top carries no spin. Its spare cells
are placed in the floorplan of each level, before global placement
(doc/specification.rst, *Spare cells*), and a change to the routed 2.0 top
is made the way the two spins below were made.

Making an ECO on release 2.0
----------------------------

You make a metal-only ECO of the routed top in five steps:

1. Write the change as patches of ``rtl/`` and ``tb/`` (for ``patch -p1``
   from the project's root) in ``eco/``. ``make eco-sources`` applies them
   to a copy in ``build/eco`` and lists the copy's RTL, and the copy's
   testbench must pass through the sign-off command.
2. Write the change's own logic as ``eco/NAME.sv``, with its SDC
   (``eco/NAME.sdc``) and a map of its ports to pins of the routed netlist
   (``eco/NAME.json``). The logic reads the routed registers and nets that
   the change needs and drives the pins whose function changes. Keep it
   small: synthesis maps it onto the spares' masters only, without AND2 and
   OR2.
3. ``make eco-patch`` synthesizes the patched copy and the change's logic,
   proves that the routed netlist with the logic wired in is equal to the
   patched RTL's synthesis, and maps each gate onto the nearest free spare
   of its master (``scripts/eco_patch.py``). Read its log: the spares used,
   their distance from the logic, and any input taken from a buffered copy
   of a net.
4. ``make eco-top`` rewires the routed top on M1 to ``ECO_TOP_LAYER`` (M5
   unless you set it), routes the changed nets and writes the GDS. It adds,
   removes, moves and resizes no cell.
5. Copy ``signoff/cornice.toml`` to a configuration of the ECO (for example
   ``signoff/cornice_eco.toml``) that reads ``build/eco``'s files, holds M6
   to M9, V5 to V8, the base layers, ports, pins, outline and clock tree in
   ``[frozen]`` against the routed 2.0 top, and bounds ``nets_rerouted``
   from the fix's size (new nets, nets that gain or lose a pin, the groups'
   tie nets, and about 50 for neighbours that the router moves). Then run
   ``make signoff-eco ECO_CONFIG=signoff/cornice_eco.toml`` and
   ``make signoff-own-eco``.

``make eco-second-fix`` maps the same change again onto the spares that the
first mapping leaves, to show what a second change of its size would find.
With no patch and no logic in ``eco/``, as in 2.0 itself, ``make eco-top``
makes a null ECO of the routed top, which checks the stage.

The two spins below are the history of 2.0's RTL. Their patches, logic and
configurations are in the release commits of 1.4 and 1.5, from which each
release can be rebuilt (*Cornice-SA release notes*, *Rebuilding a release*).

Release 1.5 second spin
-----------------------

The second spin changes the routed 1.4 ECO top, with the 57 spares that
1.4 used left where they are. It refuses the standard requests whose
direction or recipient chapter 9 does not allow, and the requests to an
interface or a data endpoint outside the configured state:

=========================================== ================= ==================
Request                                     1.4               1.5
=========================================== ================= ==================
SET_ADDRESS, ``bmRequestType`` other than   address stored    STALL, nothing
0x00                                                          stored
SET_CONFIGURATION, other than 0x00          configuration     STALL, nothing
                                            stored, U1 and U2 stored or cleared
                                            cleared
GET_CONFIGURATION, other than 0x80          one byte          STALL
GET_DESCRIPTOR, other than 0x80             descriptor data   STALL
GET_STATUS to an interface (0x81), not      two bytes of 0    STALL
configured
GET_STATUS to a data endpoint (0x82,        two bytes of 0    STALL
``wIndex`` bits 3:0 not 0), not configured
CLEAR_FEATURE (ENDPOINT_HALT) of a data     ACK, endpoint     STALL, nothing
endpoint, not configured                    cleared           cleared
=========================================== ================= ==================

The RTL change is ``eco/spin2/control_engine.patch``, applied after the 1.4
patch. A refused request captures ``ACTION_STALL``, so it stores no address
or configuration, sends no clear to the partitions and opens no data stage.
The SET_CONFIGURATION code clears U1 and U2 enable only with
``bmRequestType`` 0x00.

The IN burst failure
~~~~~~~~~~~~~~~~~~~~

The spin was also to mend an IN burst that ended with an NRDY although its
next packet was held (runs/eco-3.rst). The cause lies in the top: the
partition decides the NRDY once ``tx_builder`` has taken the packet's
response, and ``tx_builder`` takes a zero-length packet's response at once
and holds it while other partitions' data packets go ahead on ``link_tx``.
A fix that left the response at the partition's port until its grant was
planned, and the review found that it makes every other answer of that
partition wait behind those data packets (doc/design_review.rst, T1). It was
dropped. The interface now gives the rule at the top's take, with the
window in which either answer is right, and the testbench's reference model
was corrected to it. The RTL of ``tx_builder`` and of the partition is
unchanged.

The fix's logic
~~~~~~~~~~~~~~~

``eco/spin2/spin_fix.sv`` reads the parser's SETUP registers, the
configuration register, the request strobe and a copy of the link reset,
and it has two outputs:

- ``clear_out`` joins the new request errors to the 1.4 term that clears
  the three ``action`` bits. It drives the input of 1.4's inverter ahead of
  the three NAND2 gates, so the 1.3 decode path into ``action`` keeps the
  two 1.4 gates that it had, and its setup slack with them.
- ``feature_out`` is the new ``D`` of U1 enable and U2 enable, which keep
  their value through a SET_CONFIGURATION of another type.

``eco/spin2/spin_fix.json`` names the routed pins. The link reset is taken
from ``rebuffer9747``, pinned in the map, because the copy nearest the fix
(``hold7302``) lies on the link reset's path into ``u_partition_3``, which
the extra load slowed by 15 ps. ``scripts/eco_patch.py`` proves the two
feature outputs equal to the patched RTL's synthesis, and the three
``action`` inputs behind the inverter through the routed gates as patched,
before any layout.

Layers and targets
~~~~~~~~~~~~~~~~~~

The spin's new wires are routed on M2 to M4 (``ECO2_TOP_LAYER``), one
layer below the first spin's, with their pins reached through V1. A branch
can still join a tapped net's own wires on M5, so the spin may change M1 to
M5 and V1 to V4, and ``signoff/cornice_eco2.toml`` holds M6 to M9 and V5 to
V8 in ``[frozen] layers``. The first runs routed up to M5 as in 1.4, and
the router then moved a VIA56 of the clock root ``clknet_0_link_clk`` and
the end of its M6 wire beside a new M5 branch of a SETUP bit, which
``[frozen]`` refused
(runs/eco-3.rst). ``[frozen]`` starts at the routed 1.4 ECO top, so the
figures below count this spin alone, and keeps ``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree``.

================ ===== =========================================================
Figure           Bound Reason
================ ===== =========================================================
cells_added      0     a metal-only change
cells_removed    0     the 1.4 gates stay, and every unused spare stays tied
cells_moved      0     no cell moves
cells_resized    0     no cell changes master
nets_rerouted    144   47 new nets, 35 routed nets that gain or lose a pin,
                       12 tie nets of the groups used (94 in all), and 50 for
                       neighbours that the router moves
================ ===== =========================================================

The first layout of the spin (eco-3b) had a bound of 143 from a fix of 44
gates in 7 groups. The bound above is set again from the final fix's size.

Spares, timing and checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The fix takes 47 spares from 12 groups: 10 NAND2, 10 NOR2, 9 INV, 5 AO22,
5 NAND3, 3 NOR3, 3 OAI21 and 2 AOI21. They stand 7.2 um (median) and 20.7
um at most from the logic that each serves. 30 come from the groups over
the control engine, 12 from those over the transmit builder and 5 from
those over the receive parser. No spare flip-flop is used.

In rebuild-14 the spin's sign-off measured 0 cells added, removed, moved or
resized and 116 nets rerouted, against the bound of 144. Timing moved by
0.3 ps at most, because the action path keeps its gates and the fix takes
the link reset from a copy off the critical reset branch:

============================== ================= =================
Figure                         1.4 ECO top       1.5
============================== ================= =================
Top's own sign-off, setup SS   +36.4 ps          +36.1 ps
Top's own sign-off, hold FF    +2.0 ps           +2.1 ps
Flat setup, link and east      +22.7, +88.8 ps   +22.7, +88.8 ps
Flat hold, SS and FF           +19.1, +2.0 ps    +19.2, +2.1 ps
``link_clk`` skew, flat        98.5 ps           98.5 ps
Partition's own setup          +22.7 ps          +22.7 ps (unchanged)
============================== ================= =================

The router moved a short piece of one clock net, the root
``clknet_0_link_clk``, below M6 while it cleared the new branches, and the flat sink arrivals moved by 0.8 ps at
most (SS). The changed registers, their chains and the scan flush are those
of 1.4, and the spin's gates, like the first spin's, are tested through the
chains beside the decode. The spin's sign-off runs every check of the top,
and its flat timing, budgets, clock report, shares, scan shift and
four-state simulation run on the spun top (``make signoff-own-eco2``,
``make scan-shift-eco2``, ``make four-state-eco2``).

Release 1.4 first spin
----------------------

Release 1.4 mends three departures of endpoint 0 from chapter 9 of the
USB 3.2 specification, and it does so the way a fix is made after the masks
exist.
The 1.4 base is release 1.3's RTL laid out again at both levels with spare
cells in its base layers (see *Spare cells* in the specification). The fix is
then wired onto the base top's own spares. No cell is added, removed, moved
or resized, and only metal and via layers change. The partition is not
touched by the ECO.

The change
~~~~~~~~~~

=========================================== ================== ==================
Request                                     1.3 and base       1.4 ECO top
=========================================== ================== ==================
A class, vendor or reserved request         decoded as the     STALL, nothing
(``bmRequestType`` bits 6:5 not 0)          standard request   changed
                                            of its
                                            ``bRequest``
GET_STATUS, ``bmRequestType`` 0x80, 0x81 or two bytes          two bytes
0x82
GET_STATUS, any other ``bmRequestType``     two bytes of 0     STALL
(0x00, 0x83, 0xA0 and so on)
CLEAR_FEATURE (ENDPOINT_HALT) with          ACK, and the clear STALL, nothing
``wLength`` != 0, or a bit of ``wIndex``    of the endpoint    cleared
15:8 or 6:4 set                             in bits 7 and 3:0
=========================================== ================== ==================

Every other request keeps its 1.3 answer. The first row was found by the
review of this plan (doc/design_review.rst, S2): a class SET_REPORT
(0x21/0x09) dropped the configuration. The RTL change is
``eco/control_engine.patch``. It adds three terms to the decode in front of
the ``action`` register:

- ``standard_type`` is true when bits 6:5 of ``bmRequestType`` are 0, and
  every request without it decodes to ``ACTION_STALL``.
- ``status_form`` is true for ``bmRequestType`` 0x80, 0x81 and 0x82, and a
  GET_STATUS without it decodes to ``ACTION_STALL``.
- ``halt_form`` is true when ``wLength`` is 0 and ``wIndex`` has no bit set
  outside bit 7 and bits 3:0. A CLEAR_FEATURE of ENDPOINT_HALT without it
  decodes to ``ACTION_STALL``.

``ACTION_STALL`` is encoded as 0, so in the netlist the fix only has to
clear the three bits that the 1.3 decode gives. The U1 and U2 enable bits
are cleared by the SET_CONFIGURATION code itself, not by the action, so
that clear also takes ``standard_type``. The testbench patch found this
(runs/eco-2.rst). No register, state or encoding changes. make applies the patches in ``eco/`` to a copy of
``rtl/`` and ``tb/`` under ``build/eco/``, and the copy's design
description is written there too.

The fix's logic
~~~~~~~~~~~~~~~

The ECO does not copy the changed decode out of a fresh synthesis of the
whole top, because that rebuilds the decode in other gates (78 spare gates
in a first trial of the first two fixes). The change has its own small
module instead, ``eco/action_fix.sv``, which reads pins that the routed top
already has:

=================== ============================================ ============================
Port                Routed pin                                   Use
=================== ============================================ ============================
``setup_n[63:0]``   ``QN`` of ``u_rx_parser.setup_q[*]``         the SETUP bytes, inverted
``valid_n``         ``QN`` of ``u_rx_parser.ctrl_req_valid``     the request strobe, inverted
``link_reset``      ``QN`` of ``u_clock_reset.link_reset_n``     the link reset, asserted
                                                                 high
``action_in[2:0]``  the net on ``D`` of ``u_control_engine.      the 1.3 decode, with the
                    action[*]``                                  register's enable
``feature_n[1:0]``  ``QN`` of ``u_control_engine.u1_enable``     U1 and U2 enable, inverted
                    and ``u2_enable``
``feature_in[1:0]`` the net on ``D`` of ``u1_enable`` and        their 1.3 next state
                    ``u2_enable``
``action_out[2:0]`` drives ``D`` of ``u_control_engine.          the fixed decode
                    action[*]``
``feature_out``     drives ``D`` of ``u1_enable`` and            their fixed next state
                    ``u2_enable``                                (two bits)
=================== ============================================ ============================

``eco/action_fix.json`` gives that map. Synthesis maps the module onto the
spares' masters alone, with AND2 and OR2 left out, because it otherwise
builds the wide zero checks as trees of AND2, of which each group has one.
The module takes 57 gates: 19 NAND2, 13 NOR2, 11 INV, 6 NAND3, 2 NOR3, 2
AOI21, 2 OAI21 and 2 AO22.
``scripts/eco_patch.py`` then proves, with random vectors and a SAT solver,
that each output bit on the routed nets equals the ``D`` input of the
same register in the synthesized patched RTL. Only then does it write
the patch. It stops on a pin that changes but that the fix does not drive.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

The script gives each gate of the fix a free spare of its own master,
working back from the five registers that it drives. A gate's place is the mean of
the placed cells that it connects (the registers it reads, and the spare
already chosen for the gate that it drives), and it takes the nearest free
spare by Manhattan distance. The patch then, for each spare used:

1. cuts each input from its group's tie net and connects it to its net;
2. connects the open output to a new net;
3. moves ``D`` of each of the five registers to the fix's output.

The 1.3 decode stays in use, because it drives ``action_in`` and
``feature_in``.

Layers
~~~~~~

The fix's nets are short and lie in the west strip between the parser's
SETUP registers and the ``action`` registers, so they are routed on M2 to
M5 (global routing up to M5, ``ECO_TOP_LAYER``). Their pins are reached
from M1 through V1. The ECO may therefore change M1 to M5 and V1 to V4, and
the sign-off holds M6, M7, M8 and M9 with V5 to V8 in ``[frozen] layers``.
M8 and M9 carry the power grid, and M6 and M7 the long routes across the
die.

The stage starts from the base top's ``6_final.odb``, with its fill, and
writes its result as ``6_1_fill.odb`` of the ``eco`` flow variant, so that
no fill is placed again. Only the nets whose pins changed lose their wires.
Global routing is incremental, detailed routing finishes the rest, and the
flow's final report and GDS merge follow.

Targets
~~~~~~~

The ECO's sign-off (``signoff/cornice_eco.toml``) includes the top's locked
limits. These targets were set from the fix's size before the first ECO
run:

================ ===== =========================================================
Figure           Bound Reason
================ ===== =========================================================
cells_added      0     a metal-only change
cells_removed    0     the 1.3 decode stays, and every unused spare stays tied
cells_moved      0     no cell moves
cells_resized    0     no cell changes master
nets_rerouted    169   57 new nets, 52 routed nets that gain a load (43 SETUP
                       bits, the strobe, the link reset, the two feature
                       bits' outputs and the five ``D`` nets), 10 tie nets of
                       the groups used (119 in all), and 50 for neighbours
                       that the router moves
================ ===== =========================================================

The first ECO runs, of the first two fixes alone (46 and 47 gates), had a
bound of 150 whose reason added up to 151 (S4). The bound above is set from
the three fixes' size before their first run.

``[frozen]`` starts at the routed base top and keeps ``base_layers``
(every cell, fill included, in its place and master), ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree``, with no exception.

Timing
~~~~~~

Only the link clock is involved. The longest path through the fix's own
gates runs from a SETUP register through the zero check of ``wIndex`` and
``wLength`` and the gates that clear the action to ``action`` (12 levels
in the review's count of the first two fixes).
The 1.3 decode path, which was the latest into ``action`` before the ECO,
gains two gates (an inverter and a NOR2, where the fix clears the bit). The
ECO stage reports the worst path through the fix in full at SS and at FF
from the placement, before routing, and flat timing reports it from the
sign-off's extraction (``spares.rpt`` of each flat session).

In rebuild-12 the fix's 57 spares stand 4.6 um (median) from the mean of
the cells that each connects, and 36.7 um at most: the mapping takes the
nearest free spare gate by gate, and a NOR2 late in the order found the
near ones taken. The worst setup into the five registers at SS fell from
+104.1 to +40.2 ps (``action[0]``, from ``setup_q[50]``), and the worst hold
at FF rose from +43.1 to +47.2 ps (``u2_enable``). A path that spares and
metal can't close would stay in ``signoff/pending``, with what a
base-layer fix would cost. None did.

Scan
~~~~

The ``action`` registers stay on their chains, and the chains are not
touched. The spare gates that the fix uses are tested through the chains
like the decode beside them. The spares that stay unused, and every spare
flip-flop, are on no chain and can be neither controlled nor observed, so
the stuck-at faults on their pins are untestable. *Spare cells* in the
specification gives their number.

Verification
~~~~~~~~~~~~

- The testbench patch (``eco/testbench.patch``) adds a case for each form
  above to the control test, driven and checked at the ports, and its
  reference model expects the STALL. It fails on the 1.4 base and passes on
  the ECO top.
- Sign-off's equivalence proves the ECO netlist equal to the patched RTL's
  synthesis, and its register-level check compares it with the patched RTL.
- The ECO's sign-off runs every check of the top. Flat timing, the port
  budgets, the clock report, the shares, the scan shift and the four-state
  simulation run on the ECO top too (``make signoff-own-eco``,
  ``make scan-shift-eco``, ``make four-state-eco``).

Trial of a fix of release 1.2's size
------------------------------------

Release 2.0 fixes the spare groups in the floorplan, before global
placement (see *Spare cells* in the specification). A trial change of
release 1.2's size, kept in ``tests/eco_trial/``, shows that such a fix
still finds spares near its logic on the routed 2.0 base top, and that a
second fix of the same size still fits on what the first leaves. You run
it with ``make eco-trial``, which is
``make eco-second-fix ECO_SOURCE=tests/eco_trial``. ``ECO_SOURCE`` names
the folder from which the ECO targets take their patches, fix module, SDC
and map. It is ``eco`` by default, and ``eco/`` stays empty in 2.0, so the
ECO stage makes a null ECO. The patched copy under ``build/eco/`` is made
again whenever another folder is named. The trial is never laid out or
signed off, and no port changes.

The change
~~~~~~~~~~

=========================================== ================= ==================
Request                                     2.0               Trial
=========================================== ================= ==================
SET_FEATURE or CLEAR_FEATURE (LTM_ENABLE,   STALL             ACK, LTM enable
50), ``bmRequestType`` 0x00, ``wIndex`` and                   set or cleared
``wLength`` 0, configured
GET_STATUS to the device (0x80)             U1 and U2 enable  also LTM enable in
                                            in bits 2 and 3   bit 4
SET_FEATURE (FUNCTION_SUSPEND) to open      ACK               ACK, function
interface 0                                                   remote wake enable
                                                              from ``wIndex``
                                                              bit 9
GET_STATUS to interface 0 (0x81,            two bytes of 0    function remote
``wIndex`` 0)                                                 wake enable in
                                                              bit 1
=========================================== ================= ==================

Interface 0 is taken as the first interface of the device's one function,
so the trial holds one remote wake bit, not one per interface. LTM enable
is cleared by the link reset and whenever the device is not configured,
and the remote wake enable by the link reset and whenever interface 0 is
not open. The change adds three registers, as 1.2's did: ``ltm_enable``,
``function_wake`` and ``status_interface``, which is captured with the
request like ``status_device``. The RTL change is
``tests/eco_trial/control_engine.patch``. The testbench needs no patch,
because no port changes.

The fix's logic
~~~~~~~~~~~~~~~

``tests/eco_trial/ltm_wake_fix.sv`` is built like 1.4's ``action_fix``. It
reads the parser's SETUP registers, the request strobe and SETUP flag, the
link reset and the engine's ``action``, ``status_device`` and
``partition_open[0]`` registers, and it drives ``D`` of ``action[2:0]``,
``data_byte[1]`` and ``data_byte[4]``. Four more inputs are terms that the
routed decode already has (``wIndex`` zero, ``wLength`` zero, configured,
and the DECODE state with the SETUP flag set). Built from the register
outputs alone, the module took 102 gates. The map names these terms by the
output pin of the routed gate that drives them, so you must write those
four entries again after any new layout of the top.

The module holds the three registers too. The map pairs each with the new
register of the patched RTL's synthesis (``registers``) and names the
module's clock port (``clock``). ``scripts/eco_patch.py`` proves each
register's ``D`` equal to the patched RTL's, like the other outputs, and
maps the register onto a free spare flip-flop whose clock pin is on a leaf
of ``link_clk``. The flip-flop keeps the leaf that the floorplan gave it.

Results
~~~~~~~

In run ecotrial-1, synthesis mapped the module onto 68 gates and 3
registers: 20 NAND2, 13 NOR2, 12 INV, 9 NAND3, 7 NOR3, 4 AOI21, 2 OAI21,
1 AOI22 and 3 DFFHQN. Eleven sink pins of the patched RTL change: ``D``
of ``action[2:0]``, ``data_byte[1]`` and ``data_byte[4]``, and ``D`` and
``CLK`` of the three new registers. The solver proved the fix's five
outputs and its registers' inputs equal to the patched RTL's synthesis.

============================ ============================ ============================
Figure                       First mapping                Second mapping, on what the
                                                          first leaves
============================ ============================ ============================
Spares                       71 (68 gates, 3 flip-flops)  71 (the same masters)
Groups                       10: 6 over the control       16: 6 over the control
                             engine (48 spares), 1 over   engine (25), 4 over the
                             the receive parser (11), 3   receive parser (9), 6 over
                             over the transmit builder    the transmit builder (37)
                             (12)
Distance from the logic,     5.2 um                       11.1 um
median
Distance, most               16.5 um (a NAND3)            39.9 um (a NAND3)
Flip-flops                   0.7 to 6.7 um, groups 2 and  0.5 to 11.4 um, group 1 of
                             3 of the control engine and  the control engine and
                             group 2 of the receive       groups 1 and 2 of the
                             parser                       transmit builder
============================ ============================ ============================

Both mappings found a free spare of every master, so a second fix of this
size fits. Its spares stand about twice as far from the logic as the
first's, and 37 of them come from the groups over the transmit builder.
After both, 548 of the top's 684 spare gates and 30 of its 36 spare
flip-flops are free. On
the 1.4 base, whose groups were seeded after global placement, 1.4's fix
of 57 gates and no registers stood 4.6 um (median) and 36.7 um at most
from its logic, and its second mapping 6.3 and 20.8 um.

``scripts/spare_report.py`` counts the spares but not their positions. On
the routed 2.0 base it reports 756 spare cells in 36 groups (81.9 um²,
2.80% of the standard-cell area), and with the first mapping in use
4,302 stuck-at fault sites on the other spares (3.15% of 136,698). Every
spare is FIXED in the routed DEF.

What the trial does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The patch was not applied to the layout, so the routing, the layers it
  changes, the timing of the fix's paths and the hold of the spare
  flip-flops are unchecked. No layout has yet wired a spare flip-flop.
- The testbench was not run on the patched copy, and has no case for the
  new requests.
- The mapping is greedy, as in 1.4, and no better assignment was tried.

Release 1.2
-----------

Release 1.2's ECO added placed cells to the routed 1.1 top. Release 1.3
took that change into ``rtl/`` and ``tb/``. ``ECO_METAL_ONLY = 0`` still
runs the stage in that form, and with no patches it is a null ECO. To
rebuild release 1.2 as it was signed off, check out its release commit
(d4e0d29) and run ``make signoff`` there.
