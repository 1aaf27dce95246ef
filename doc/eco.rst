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

The change is a patch to the 1.1 RTL (``eco/``). make applies it to a copy
of ``rtl/`` and ``tb/`` under ``build/eco/``, and the release 1.2 design
description (``designs/cornice_eco.json``) names the patched files.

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
three registers are new. The first patch adds 81 cells (78 gates and the 3
registers), removes 30 and reconnects 5 register inputs.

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
- Timing is repaired on the new nets only. Every 1.1 cell is marked
  don't-touch, so that no 1.1 cell is resized or moved.
- Only the nets whose pins changed lose their wires. Global routing is
  incremental and detailed routing finishes the rest.
- Fill, extraction, the GDS merge and the hand-off views follow as for
  release 1.1.

The partitions, macros, pins, outline, power grid and clock tree are
frozen, and the ECO's sign-off checks them against the 1.1 database
(``[frozen]``). The exceptions are the leaf nets that take the new
registers and the cells that the patch removes.

The rows around the control engine are full. Release 1.1 left about 17 um2
of filler within 10 um of the median of the control engine's registers and
about 31 um2 within 15 um, against about 10 um2 for the new gates, so some
new cells will sit up to about 15 um from the logic that they join. The
three ``link_clk`` leaves that clock the changed registers drive 40 to 45
sinks each, and one more register on a leaf moves its arrival by about a
picosecond.

Scan
----

The new registers do not join a scan chain. They are plain flops
(DFFHQNx1) on ``link_clk``, so the chains, their lengths and the scan ports
stay as in release 1.1, and the scan shift simulation of 1.1 still holds.
The cost is test coverage: the three registers can be neither loaded nor
observed by scan, so the stuck-at faults in their input logic and on their
outputs are not tested by the scan patterns. The figure is given in the run
record of the ECO.

Verification
------------

- The bench runs on the patched copy with new cases for each new request
  in the default, address and configured states, set, clear and read-back
  of each bit, GET_STATUS after a link reset, each new request in the first
  cycle after each reset ends and in mid-traffic, each rejected form, and
  SET_SEL. Gate simulation, coverage and mutants run on the patched copy.
- Sign-off's equivalence proves the ECO netlist equal to the patched RTL's
  synthesis.
- The own checks run on the ECO top as on release 1.1: flat timing across
  both levels at SS and FF in both modes, the port budgets, the clock
  report, the hold-buffer and SLVT shares, the outline and the channels.
- The scan shift and four-state simulations run on the ECO netlist.
