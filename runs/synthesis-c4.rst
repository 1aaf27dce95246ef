Synthesis of the four-context derivative
========================================

Run synth-c4-1 synthesized both levels of the four-context derivative,
``endpoint_partition_c4`` and ``cornice_c4``, with the synthesis script,
corner and constraints of the base. The RTL needed no change for 4
contexts, so the generated files are those of commit 7abe89a
(``scripts/derive_c4.py --check`` passes). The base's two levels were
synthesized again in the same build, and both netlists are byte-equal to
those of rebuild-17, so the two columns below come from one script and one
tool version.

Commands
--------

The run was made twice in its own build folder. At 7abe89a the make include
had no targets for the derivative, and the synthesis script treated only a
level named ``cornice`` as a top: it read the partition's timing view and
blackboxed the module ``endpoint_partition`` for that name alone. The
derivative's top was therefore synthesized flat, with its four partitions
inside (35,798 cells, 34 macros), and that netlist is not used below. The
top's own logic was synthesized a second time with the partition's sources
left out and a port-only module of ``endpoint_partition_c4``, marked as a
blackbox, in their place. SYNTH below stands for the synthesis command that
tools/tools.mk names:

.. code-block:: sh

   make synth-endpoint_partition synth-cornice
   SYNTH tools/synth.tcl endpoint_partition_c4 build/synth/endpoint_partition_c4 \
     constraints/endpoint_partition_func.sdc <files of designs/endpoint_partition_c4.json>
   SYNTH tools/synth.tcl cornice_c4 build/synth/cornice_c4_blackbox \
     constraints/cornice_func.sdc <top's files of designs/cornice_c4.json> \
     build/synth/endpoint_partition_c4_blackbox.sv
   PARTITION_LIB=none SYNTH tools/synth.tcl cornice build/synth/cornice_noview \
     constraints/cornice_func.sdc <files of design.json>

From 2f59d11 on, the script names the blackbox after the level and the make
include has targets for both derivative levels. At f16a38b the run was
repeated with them:

.. code-block:: sh

   make synth-endpoint_partition synth-cornice synth-endpoint_partition_c4 synth-cornice_c4

Both base netlists were again byte-equal to rebuild-17's. The derivative's
partition netlist was byte-equal to the first run's, and its top netlist
had the same cells as the blackbox run. With the derivative partition's
slow view from the layout build at f16a38b copied in, ``make
synth-cornice_c4`` gave 10,853 cells, against 11,010 for the base's top with
its own view in rebuild-17.

Results
-------

The top's figures below come from synthesis without a partition view at
both sizes, so that neither side reads timing that the other lacks.

=========== ================ ======== ========== ========
Level       Figure           Base     Derivative Change
=========== ================ ======== ========== ========
partition   cells            6,806    6,304      -502
partition   logic            5,093    4,690      -403
partition   registers        1,685    1,591      -94
partition   clock gates      18       15         -3
partition   macros           10       8          -2
partition   area (um²)       3,736.7  3,105.4    -631.3
partition   worst slack (ps) -9.9     -25.5      -15.6
top         cells            11,011   10,871     -140
top         logic            7,246    7,110      -136
top         registers        3,733    3,729      -4
top         clock gates      26       26         0
top         macros           6        6          0
top         area (um²)       3,105.0  3,092.2    -12.8
top         worst slack (ps) +5.6     -1.4       -7.0
=========== ================ ======== ========== ========

The top's cells and macros count the four partition instances, and its
area leaves them out. Slacks are the script's estimate with ideal clocks,
before any repair.

The netlists are flat, so only registers and clock gates can be told apart
by unit:

================================= ====== ==========
Unit                              Base   Derivative
================================= ====== ==========
partition, ``u_engine``           1,059  1,034
partition, each OUT context       69     69
partition, each IN context        54     54
partition, ports and out arbiter  329    326
top, ``u_control_engine``         591    587
top, ``u_rx_parser``              440    440
top, ``u_tx_builder``             533    533
top, ``u_east_mux``               2,173  2,173
top, ``u_clock_reset``            22     22
================================= ====== ==========

The partition loses one OUT context (69) and 25 registers of the engine's
context tables. The top loses the four halt bits of the missing OUT
endpoints in ``u_control_engine``, and every other top unit keeps its
registers.

Against the estimate
--------------------

The specification's estimate for 4 contexts is 4,907 cells, from synth-1.
The derivative's partition has 6,304, which is 1,397 cells (28%) more. The
base's partition grew in the same way, from synth-1's 5,587 cells at 5
contexts to 6,806 (22%), so the estimate is low at both sizes. The step
from 5 to 4 contexts saves 502 cells (7.4%), against 680 (12.2%) in
synth-1.

Checks and open items
---------------------

- Both derivative netlists were proved equivalent to their RTL by ``make
  equiv-endpoint_partition_c4 equiv-cornice_c4`` at 84847da. Both targets
  came in with acac229. The top's netlist proved was the one synthesized
  with the partition's view.
- The partition's worst slack estimate is -25.5 ps, against -9.9 ps for
  the base, on the IN decision path from ``sequence_number`` to
  ``in_flight`` in ``u_engine``. It is an estimate before repair, and the
  layout closes it (runs c4-part-0 and c4-part-1).
- Commit 2a9f6ef narrowed ``tx_builder``'s hold below 5 contexts after
  this run. The derivative's top then synthesizes to 10,913 cells without a
  partition view, and its estimate on the link clock falls from -1.4 to
  -21.6 ps on the grant path (``last_short``). The routed top closes it
  (+40.5 ps at SS in sign-off's pre-check c4t-6). The base's netlists stay
  byte-equal to rebuild-17's.
