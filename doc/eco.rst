Release 1.2 functional ECO
==========================

Release 1.2 adds the link power management requests to endpoint 0 as a
functional ECO on the routed top of release 1.1. The control endpoint now
accepts SET_FEATURE and CLEAR_FEATURE of U1_ENABLE and U2_ENABLE, the same
two requests of FUNCTION_SUSPEND to an interface, and SET_ISOCH_DELAY, and
its device GET_STATUS returns the two feature bits. The Cornice-SA interface
gives the requests, their forms and the outcomes (*Control endpoint*,
*Where requests meet*, *Registers seen at the ports*). The partition is not
touched and keeps its 1.1 sign-off.

RTL change
----------

The change is confined to ``control_engine`` and kept small in the netlist:

- Every new acknowledgement uses the existing ``ACTION_ACK``, the action
  that already answers CLEAR_FEATURE (ENDPOINT_HALT) of endpoint 0 with an
  ACK and no state. The three-bit action register and the state machine keep
  their encoding, so only the decode in front of ``action`` changes.
- The two feature bits (``u1_enable``, ``u2_enable``) are written in the
  cycle in which the request is taken, from the same decode, so that no
  register has to carry the feature selector to the decode state.
- One more register (``status_device``) records with the request whether a
  GET_STATUS is addressed to the device, and only bits 2 and 3 of
  ``data_byte`` take the feature bits.
- The configured state is ``configuration != 0``. The device address is not
  used, because no new request tells the default state from the address
  state.
- The feature bits take the control engine's synchronous link reset, like
  every other register, so they are plain flops with the reset in their D
  logic. ``status_device`` has no reset, because every request writes it
  before any data stage can read it.
- The decode starts from the SETUP bytes that ``rx_parser`` holds in
  registers, the same start as the 1.1 decode, and ends at ``action`` and
  the two feature bits.

In release 1.2 the change was a patch to the 1.1 RTL (``eco/``), which make
applied to a copy of ``rtl/`` and ``tb/`` under ``build/eco/``, and a design
description of its own (``designs/cornice_eco.json``) named the patched
files. Release 1.3 takes the patch into ``rtl/`` and the patched testbench
into ``tb/``, and retires the patches, that design description and the
``cornice_eco`` sign-off configuration. To rebuild release 1.2 as it was
signed off, check out its release commit (d4e0d29) and run
``make signoff`` there. The ECO stage itself (``flow/eco.mk``,
``scripts/eco_patch.py``, ``flow/scripts/top_eco.tcl``) stays for the next
change to a routed top: it now takes the patches as ``ECO_PATCHES`` and the
sign-off configuration as ``ECO_CONFIG``. With no patches, ``make eco-top``
is a null ECO. On the routed top of rebuild-10 it found no sink that
differs, added and removed no cell and routed no net, and its final DEF
has the same components and nets as the routed top (run eco-null-1).

Synthesized size
----------------

The patched copy synthesizes, with the 1.1 script and the routed
partition's view, to 6,349 logic cells and 3,474 registers, against 6,289
and 3,471 for release 1.1: 60 logic cells and 3 registers more. The netlist
difference at register boundaries is computed from the two synthesized
netlists and the routed 1.1 netlist by ``scripts/eco_patch.py``:

1. Every register, macro, partition and clock gate input and every output
   port of the new netlist is compared with the same pin of the 1.1
   netlist. Pins whose logic differs on random vectors are changed. The rest
   are equal in structure or proved equal by a SAT solver, and pins that it
   can't decide count as changed.
2. The new logic of each changed pin is copied from the new netlist, except
   for every net that the routed design already carries, which the solver
   proves net by net (a net carried in inverted form gets an inverter).
3. The routed gates that no longer drive anything are removed.

Five register inputs change (``action[2:0]`` and ``data_byte[3:2]``), and
three registers are new. The first patch added 81 cells (78 gates and the 3
registers), removed 30 and reconnected 5 register inputs. Seven of the 30
still fed the new gates, which sign-off's equivalence caught, and the
mended patch removes 23. The new gates are built in LVT, because their
sizes come from synthesis and no repair follows. In RVT the action decode
missed setup by 16.8 ps at SS.

ECO targets
-----------

These targets are set from that size before the first ECO run and are the
goals of the ECO's sign-off.

================ ====== =========================================================
Figure           Bound  Reason
================ ====== =========================================================
cells_added      120    the patch's 81, and up to 39 cells of timing repair on
                        the new nets (hold buffers into the new registers above
                        all)
cells_removed    40     the patch's 30, with room for a different decode
cells_moved      0      no 1.1 cell moves
nets_rerouted    400    about 80 new nets, about 100 routed nets that gain or
                        lose a pin, the three clock leaves, and as many again
                        for neighbours that the router moves
================ ====== =========================================================

Layout
------

The ECO is a scripted stage (``make eco-top``) that starts from the routed
1.1 top database and changes it as follows:

- The patch is applied in the database. Each new cell is put at the centre
  of the pins that it connects, and the placer legalizes only the new
  cells, with every 1.1 cell locked. The filler cells in the way are
  removed first and the gaps are filled again afterwards.
- Each new register is hung on the ``link_clk`` leaf whose buffer is
  nearest. No other clock net changes.
- Timing is judged on the patched layout by flat timing. A new hold or
  setup miss is repaired by cells on the new nets only, with no 1.1 cell
  resized or moved.
- Only the nets whose pins changed lose their wires. Global routing is
  incremental and detailed routing finishes the rest.
- Fill, extraction, the GDS merge and the hand-off views follow as for
  release 1.1.

The partitions, macros, pins, outline, power grid and clock tree are
frozen, and the ECO's sign-off checks them against the 1.1 database
(``[frozen]``). The exceptions are the leaf nets that take the new
registers and the cells that the patch removes.

Release 1.1 left filler and decap cells of about 140 um2 within 10 um of
the median of the control engine's registers and about 300 um2 within
15 um, against about 12 um2 for the new cells. Within 10 um, 173 DECAPx10
cells (22 sites each) and 136 DECAPx6 cells (14 sites) hold about 60% of
that area, so runs wide enough for a flop of 20 sites are there. The placer is given only the
new cells, and the run record gives how far each one landed from its seed.
Only the ungated ``link_clk`` leaves (``clknet_leaf_*_link_clk``) are
candidates for the new registers, so no new register sits behind a clock
gate. Those leaves drive 40 to 45 sinks each, and one more register adds
about 0.5 fF to a leaf. A leaf that takes a register loses its wires and is
routed again with its own routing rule, so the clock report compares every
sink's arrival on those leaves before and after.

Scan
----

The new registers do not join a scan chain. They are plain flops
(DFFHQNx1) on ``link_clk``, so the chains, their lengths and the scan ports
stay as in release 1.1. The cost is test coverage. The three registers can
be neither loaded nor observed by scan, so the stuck-at faults on their
pins and on the 14 new gates that feed only them are not tested by scan
patterns. Counted by structure on the ECO netlist, that is 130 of the
top's 115,068 stuck-at fault sites (0.11%). No ATPG was run to confirm the
figure.

Verification
------------

- The bench runs on the patched copy with new cases for each new request
  in the default, address and configured states, set, clear and read-back
  of each bit, GET_STATUS after a link reset, each new request in the first
  cycle after each reset ends and in mid-traffic, each rejected form, and
  SET_SEL. Gate simulation, coverage and mutants run on the patched copy.
- Sign-off's equivalence proves the ECO netlist equal to the patched RTL's
  synthesis, and its register-level check compares the ECO netlist with the
  patched RTL itself, so a fault of synthesis is not carried into the
  proof.
- The patch removes only cells whose outputs drive nothing once the changed
  pins are moved, so no cell on a scan path is removed. The scan shift
  simulation on the ECO netlist confirms that every chain still flushes.
- The own checks run on the ECO top as on release 1.1: flat timing across
  both levels at SS and FF in both modes, the port budgets, the clock
  report, the hold-buffer and SLVT shares, the outline and the channels.
- The scan shift and four-state simulations run on the ECO netlist.
