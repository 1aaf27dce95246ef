Using Cornice-SA
================

Cornice-SA holds two designs in one checkout. The 2.0 base places
``endpoint_partition`` four times in ``cornice``, and the four-context
derivative of 2.1 places ``endpoint_partition_c4`` four times in
``cornice_c4``. You build, test and sign off both with the same make
targets. The README gives the short form of this guide. The figures
measured on the layouts are in the README's *Targets and results* table,
and *Cornice-SA targets and results* gives their notes.

Tools
-----

You need these tools on the machine:

=================================== ==========================================
Tool                                Used for
=================================== ==========================================
``signoff``, the sign-off command   the whole sign-off of each level, the
installed on the machine            testbench runs of ``make bench`` and CI
Synthesis, the router, the          the steps that the *Tools* page in
simulator and the equivalence       ``tools/`` lists, with each tool's
checker                             version
OpenROAD-flow-scripts and ASAP7,    the layout flow and the PDK
read where they are installed
(``FLOW_HOME``)
OpenROAD and KLayout                the pictures and the GDS merge
Python 3 with the z3 SAT solver     the ECO stage's netlist difference
Rumur (Murphi) and a C compiler     the protocol models
=================================== ==========================================

A level counts as signed off only when its whole sign-off by the
``signoff`` command ends in SIGNOFF PASS. CI runs the command on only some
of the checks (``--only``), or early on the placed or synthesized netlist
(``--early``). Each of these CI runs also accepts SIGNOFF OPEN or SIGNOFF
PARTIAL as its last line (``scripts/ci_checks.sh``). Such a run therefore
signs nothing off.

Testing
-------

The test command is ``make ci`` (``scripts/ci_checks.sh``), which CI runs.
It contains these steps:

- The testbench, coverage and mutants run through the sign-off command for
  both levels of both designs. The extra benches of the gated memory clocks
  and of the partition's own ports are included.
- The IN burst case runs in the simulator at both sizes, with two cases
  that must fail.
- Five runs of the testbench that do not fit the sign-off bench's twelve
  (SEL values, endpoint 0 order, scan shift and descriptors in the upper
  half of the descriptor memory) run in the simulator at both sizes. The
  first four must each fail on a copy of the RTL before its mend, and the
  descriptor run on a copy whose control engine reads a directory entry's
  first word without its bit 8.
- The generated RTL of the derivative is checked against the base's.
- The queue proofs run, with their broken copies.
- All four levels are synthesized, and the netlists of the derivative are
  proved equal to its RTL.
- The partition of each size is placed through global placement, with its
  own checks and the floorplan check. The floorplan check is shown to fail
  on a rotated macro and on a moved pin.
- The placed base partition is proved equal to the RTL, and early sign-off
  runs on the levels of the base.
- The four-state simulation after reset runs at both sizes, and the scan
  shift simulation runs on the placed partition. Each has a broken copy
  that must fail. CI simulates the placed netlist with the stitched order
  (``SCAN_SHIFT_ARGS=--placed``), and ``make signoff`` the routed
  netlists.

The run ends with a line that counts passed and failed steps. Run ci-32, of
commit 5610e1f (the release 2.2 design with the upper-half descriptor
case), passed 28 of 28 steps in 28 min 9 s on the build machine.

The protocol models (``make model``) and their variants that must fail
(``make model-variants``) run outside CI.

Building
--------

``make signoff`` rebuilds both designs from RTL to GDS, the base and the
four-context derivative side by side. It signs off each level and runs the
own checks and own simulations. Add ``SIGNOFF_FLAGS=--record`` to write the
figures that the record check compares. Results go to ``build/``, which you
can make a link to a cache folder. Every layout, own-check and hand-off
target below takes ``VARIANT=_c4`` for the derivative (for example
``make route-partition VARIANT=_c4``).

Make targets
------------

========================== ===================================================
Target                     What it does
========================== ===================================================
``make ci``                the test command (see *Testing*)
``make signoff``           both designs from RTL to GDS, signed off (see
                           *Building*)
``make bench``             the testbench through the sign-off command
``make model``             the protocol models (Murphi), the message model
                           in three runs, outside CI
``make model-variants``    the model variants that must fail, outside CI
``make place-partition``   the partition from RTL to placement
``make place-top``         the partition's views, then the top to placement
``make route-partition``   the partition to GDS and its views
``make route-top``         the placed top to GDS
``make signoff-partition`` the partition's whole sign-off
``make signoff-top``       the top's whole sign-off
``make signoff-own``       flat timing, clock report, shares, outline
``make own-budgets``       flat slack through each partition port group
``make own-clock-report``  insertion, skew and clock pin mismatch, flat
``make pictures``          pictures of both placed levels
``make readme-picture``    the README's picture, ``runs/cornice_small.png``,
                           scaled down from ``runs/cornice_routed.png``
``make burst-case``        the IN burst case in the simulator
                           (``make burst-case-c4`` at four contexts)
``make extra-cases``       the SEL, endpoint 0 order, shift and upper-half
                           descriptor runs in the simulator
                           (``make extra-cases-c4`` at four contexts,
                           ``make extra-cases-negative`` on the unmended
                           RTL, ``make descriptor-case-negative`` on a
                           shortened first-word field)
``make queue-proof``       the queue flag and 1.5 equivalence proofs
                           (``formal/``)
``make eco-top``           a metal-only ECO on the routed top, to GDS, from
                           the patches and the fix in ``eco/`` (see
                           *Metal-only ECOs*)
``make signoff-eco``       the ECO top's whole sign-off, with its
                           configuration named as ``ECO_CONFIG``
``make signoff-own-eco``   the own checks on the ECO top
``make eco-trial``         maps a trial fix of release 1.2's size twice
                           onto the base top's spares (``tests/eco_trial/``)
``make handoff``           the hand-off views of both levels of each design,
                           from the final databases (after ``make signoff``)
========================== ===================================================

Hand-off
--------

``make handoff`` builds one folder for each design,
``build/handoff/cornice/`` and ``build/handoff/cornice_c4/``. For the
partition and the top, each folder contains the GDS, the LEF abstract,
Liberty at SS, TT and FF, the gate-level netlist, SPEF at each corner and
the SDC of each mode. The port budgets, the clock report and a MANIFEST are
placed beside them. The *Cornice-SA integration notes* list each view and
what it rests on.

Repository contents
-------------------

=================== ============================================================
Folder              Contents
=================== ============================================================
``doc/``            specification, interface, integration notes, port budgets,
                    pin tables, design review, ECO guide, release notes, this
                    guide, and the notes on the targets and results
``rtl/``            SystemVerilog, one module per file, with the derivative's
                    two level modules
``macros/``         behavioural models of the two memories, with their pin names
``tb/``             self-checking testbench and reference model
``eco/``            a metal-only ECO's patches, logic and map, when one is made
                    (none in 2.0)
``model/``          protocol models of the endpoint engine
``formal/``         proofs of the queue count's flags and of the engine against
                    release 1.5's
``constraints/``    SDC of both levels in both modes
``flow/``           floorplan, power grid, scan and placement scripts and settings
``tools/``          synthesis script and tool settings, with the *Tools* page
``signoff/``        sign-off configurations and the specification's limits, of
                    the base and of the derivative
``designs/``        design descriptions of the partition and of the derivative
``runs/``           table and records of the runs, recorded figures, pictures
``scripts/``        CI, the own checks, the drop analysis and the ECO's scripts
``tests/``          the extra benches, the fixtures that the negative cases
                    apply, and the ECO trial's inputs
=================== ============================================================

Documents
---------

These documents are the ones to read first:

================================== ============================================
Document                           What it gives
================================== ============================================
*Cornice-SA specification*         sizes, margins, rules and the protocol
                                   models
*Cornice-SA interface*             ports, packets, endpoint behaviour and the
                                   known limitations
*Cornice-SA integration notes*     outline, pins, power, clocks, scan, bridge
                                   obligations and the hand-off views
*Partition port budgets*           the budgets of the partition's ports and
                                   clock pins
*Metal-only ECOs*                  how to make an ECO on the routed top, and
                                   the spins made so far
*Cornice-SA release notes*         the changes, limitations and open items of
                                   each release, and how to rebuild it
*Cornice-SA targets and results*   where the README's figures come from, the
                                   notes on its limits, and the pictures of
                                   the routed tops
*Runs*                             every run that decided something, with its
                                   record
================================== ============================================
