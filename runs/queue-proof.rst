Queue proofs
============

Release 2.0 restructured the response queue count of ``endpoint_engine``
(9011b2c). Its registered flags and front-entry kinds were asserted against
the count only in the testbenches, and a proof of the restructured engine
against release 1.5's engine had not closed: the equivalence checker gave a
counterexample at frame 36 through an overflowing queue, which the RTL
asserts away, and then no answer once that was guarded. The runs below prove
both by k-induction under SymbiYosys (sby), with the properties, assumptions
and tasks described in *Formal proofs*. Every run used
``rtl/endpoint_engine.sv`` as last changed in 9011b2c, in a working copy on
top of 7abe89a (runs 1 and 2) and 84847da (runs 3 to 5), and release 1.5's
engine from f76bb1c.

Each run was started with ``formal/formal.mk`` given to make beside the
Makefile and a build folder outside the working copy::

  make -f Makefile -f formal/formal.mk BUILD=<build folder> queue-proof
  make -f Makefile -f formal/formal.mk BUILD=<build folder> queue-proof-negative

Assumptions
-----------

The invariant assumes only that no queue overflows outside reset (A1), which
is the engine's own assertion. The equivalence assumes A1 for both engines,
a reset in the first cycle (A2), and equal power-up values in every register
and memory entry that both engines hold (A3). The engine's other assertions
are removed for these proofs and stay unproved.

A vacuous pass
--------------

The first scratch run, before the make targets existed, passed in under a
second. Its model held no assertion at all: the frontend elaborates a bound
checker inside the module it is bound to, so ``chformal -remove`` on
``endpoint_engine`` removed the checker's properties with the engine's own.
The script now removes only properties whose source is the engine's file,
and it stops unless exactly 13 assertions, 2 assumptions and 2 covers of the
checker remain. The negative cases below would also have caught it.

Runs
----

queue-proof-1 ran the four prove tasks with ``sby -j 2`` and passed in
245 s. Its base cases were 10 steps for the invariant and 8 for the
equivalence, and the base case of ``equivalence_c4`` alone took 3 min 54 s.
The miter then assumed equal outputs in the first cycle and compared them
from the second. It now assumes equal registers only and compares the
outputs from the first cycle.

queue-proof-negative-1 also ran with ``-j 2``. Both invariant tasks failed
as they must, at step 5. sby then never started the two equivalence tasks
and left a defunct solver process, and the run was stopped after about
35 minutes, so the target failed. The tasks now run one after another
(``--sequential``), and each task still runs its base case and its induction
side by side, which stays within two threads.

queue-proof-2 passed in 360 s, 293 s of them in ``equivalence_c4``, whose
induction took 4 min 51 s in yices. A repeat of that task alone took 296 s.
queue-proof-negative-2 passed in 175 s. With smtbmc's ``--stbv`` encoding
the same task took 12 s, so every task now uses it. Two cover tasks
(``fill_c5``, ``fill_c4``) were added in queue-proof-3 to show that
assumption A1 still lets each queue fill to 8 entries.

queue-proof-4 passed in 43 s and queue-proof-negative-4 in 39 s, after a
change to the script's progress lines. queue-proof-5 is the record run,
after a usage check and comments in the script and the checker. Its tasks
reported::

  queue-proof: invariant_c5: successful proof by k-induction.
  queue-proof: invariant_c4: successful proof by k-induction.
  queue-proof: fill_c5: reached cover statement endpoint_engine._witness_.check_1260 at queue_invariant.sv:71.9-71.54 step 11
  queue-proof: fill_c5: reached cover statement endpoint_engine._witness_.check_1263 at queue_invariant.sv:71.9-71.54 step 11
  queue-proof: equivalence_c5: successful proof by k-induction.
  queue-proof: equivalence_c4: successful proof by k-induction.
  queue-proof: passed (proof)

The induction of every prove task closed after one step (k = 1), so each
pass is a complete proof. queue-proof-negative-5 failed every task, as it
must, and passed in 39 s::

  queue-proof: invariant_c5: failed assertion endpoint_engine._witness_.check_1227 at queue_invariant.sv:60.9-60.79 step 5
  queue-proof: equivalence_c4: failed assertion engine_miter._witness_.check_1143 at queue_invariant.sv:60.9-60.79 step 5
  queue-proof: equivalence_c5: failed assertion engine_miter._witness_.check_2929 at engine_miter.sv:247.7-247.32 step 3
  queue-proof: passed (negative)

Line 60 of the checker is the ``room_staged`` property, which the inverted
flag breaks at step 5 from reset. Line 247 of the miter is the equality of
the registers that both engines hold, which the broken 1.5 marker breaks at
step 3, before any output differs. In the induction trace of the same task
the output comparison (line 240) fails as well.

Before and after
----------------

====================================== ============================== ==================================
Check                                  Before                         queue-proof-5
====================================== ============================== ==================================
Flags against the count                testbench assertions only      proved, CONTEXTS 5 and 4
Engine against release 1.5             counterexample at frame 36,    proved, CONTEXTS 5 and 4, with A1
                                       then no answer                 to A3
Queue filled to 8 under A1             never in a test (no response   reached at step 11, both queues
                                       queue reached five entries)
Time of ``make queue-proof``           none                           38 s
Time of ``make queue-proof-negative``  none                           39 s
====================================== ============================== ==================================

Not checked
-----------

Assumption A1 is not proved here. It rests on the top's bound of four
outstanding answers for each partition, which the testbenches cover. The
engine's other assertions, the gating of the two word registers (both
releases gate them alike, and the proofs pass the clock through) and the
behaviour before the first reset are outside these proofs. The synthesized
netlist is not involved, since the netlist proof against the RTL covers it.
