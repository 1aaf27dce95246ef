Clean rebuilds rebuild-2 to rebuild-5 and release 1.0
======================================================

Each rebuild ran ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone
with an empty build folder and an empty HOME, on 6 threads for the layout
and the sign-off command, in 27 to 32 minutes. The sign-off command wrote
the figures of each run into the clone's runs/signoff.csv; the file
committed here is rebuild-5's.

- rebuild-2 (27e4b76): partition PASS; the top missed setup by 16.3 ps at
  ``scan_out[24]``, and east skew read 106.8 ps. Setup to ``scan_out`` is
  now cut in functional mode.
- rebuild-3 (8855c63): both levels PASS; the clock pins of each partition
  were 15.9 to 17.3 ps apart at SS. The allowance became 20 ps, and the
  balance was aimed at the routed layout with a predicted shift.
- rebuild-4 (36ddac2): both levels PASS; the pins were 20.8 to 42.6 ps apart
  with east later, and link skew read 106.5 ps. The predicted shift was
  dropped, and the earlier pin of each pair is now padded.
- rebuild-5 (8a87cb8): both levels PASS, flat timing and budgets pass, the
  clock report misses (below). This is the release build.

rebuild-5
---------

::

   signoff: make signoff-partition
   SIGNOFF PASS endpoint_partition: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record
   signoff: make signoff-top
   SIGNOFF PASS cornice: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
     faults, record
   PASS flat timing of cornice: 0 misses in 4 mode and corner sessions
   PASS port budgets of cornice: 0 misses in 256 group checks
   FAIL clock report func SS: link_clk skew 111.2 ps over 100 ps
   FAIL clock report func FF: u_partition_2 clock pins 30.6 ps apart, over 20 ps
   PASS hold buffers of endpoint_partition: 7.41% ... PASS hold buffers of cornice: 7.85%
   PASS SLVT of endpoint_partition: 2.06% ... PASS SLVT of cornice: 3.24%
   PASS outline aspect: 136.08 x 56.16 um, 2.42:1; partition utilization 57.9%
   PASS partition channels: 9.89, 10.08 and 10.08 um, at most 12 um
   8 passed, 1 failed (own checks); scan shift 8 of 8 and 40 of 40; four-state 1 of 1

"not applicable: record" is the recording run itself. Flat, at SS: link
setup +33.3 ps, east setup +125.0 ps, hold +6.1 ps; at FF hold +13.0 ps. The
top's static drop is 0.54% (3.81 mV) and the partition's 0.33% (2.31 mV),
0.87% together against 3%. Power is 276.2 mW at the top's workload.

The clock report's two misses:

- ``link_clk`` skew 111.2 ps at SS. The latest sink is the clock pin of the
  descriptor memory ``u_ram_0`` at 472.9 ps, 62 ps after the next one,
  because the buffer that hangs the memory on the tree after it is built
  adds that much. Without it the spread is 49 ps. The memory's paths pass
  flat timing.
- ``east_clk`` and ``link_clk`` at the partitions' first clock buffers are
  up to 23.8 ps apart at SS and 30.6 ps at FF, against the 20 ps that the
  partition's constraints allow. The balance is set on the placement
  estimate after the tree is built; routing moved the pairs by -10 ps
  (rebuild-3) to +20 ps (rebuild-4) against that estimate. Flat hold across
  the partition boundary still passes (+6.1 ps at SS, +13.0 ps at FF).

East ports and the forwarded clock
----------------------------------

The forwarding flop of ``east_clk_out`` is fed by its own chain of BUFx16f
from the ``link_clk`` port, one every 60 um, which reached it at 193.1 ps at
SS against about 330 ps from its former leaf. Hold buffers are counted on
the paths of the east ports by ``scripts/port_hold_buffers.py``, which
follows each east port's net through input, output and hold buffers in the
top's DEF; slacks are against ``east_clk_out``, timed on the sign-off's
extracted layout.

========================================= ================= =================
Figure                                    signoff-t2        rebuild-5
========================================= ================= =================
hold buffers on the east outputs          926 (908 data)    123 (122 data)
hold buffers on the east inputs           643               961
top hold-buffer share                     7.98% (rebuild-1) 7.85%
east output hold, SS and FF               +90.3, +52.2 ps   +83.7, +34.4 ps
east input hold, SS and FF                +176.5, +68.8 ps  +71.1, +16.6 ps
east output setup, SS and FF              +987.0, +1,346 ps +1,086, +1,391 ps
east input setup, SS and FF               +1,054, +1,394 ps +1,101, +1,404 ps
========================================= ================= =================

The output buffers moved to the inputs rather than away: most input hold
buffers come from the shift-mode repair, which times the east inputs
against the mean ``link_clk`` arrival and not against ``east_clk_out``, and
the sum of the input and output hold slack before repair is negative at both
corners, so some buffers are needed on one side whatever the forwarded
clock's timing. The chain's spacing was chosen for the least sum of the
deficits.

Release
-------

The release commit adds runs/signoff.csv from rebuild-5, this record and the
documents, and changes no input of the build. ``signoff run --release`` was
run on rebuild-5's build with the release commit checked out, one level
after the other on 8 threads, in 19 min 11 s together:

::

   SIGNOFF PASS endpoint_partition: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults
   SIGNOFF PASS cornice: 29 passed; not applicable: lock, frozen, antenna, rebuilt,
     faults

The record check passed in both, against the figures that rebuild-5 wrote.
``make handoff`` on the same build wrote the 24 views of both levels with
their MANIFEST, after checking each layout, GDS and constraint file against
the hash that the sign-off runs read. ``make ci`` passed (12 of 12 steps) on
a clean clone of the release commit with an empty HOME in 5 min 38 s.

Mutants that survive, with reasons (run rebuild-5):

- Top 29: ``erdy_owed_next`` of ``u_partition_2`` context 1 stuck at 1 where
  it is cleared; not yet reached by a test. The mutant keeps an ERDY owed
  after a data answer, which the reference model would flag as an ERDY that
  is not owed, but no run brings partition 2's first IN context into that
  case.
- Top 98 and 103 (control draw): the east toggle of ``u_partition_1``
  context 4 and the round-robin pointer of ``u_partition_2``. Neither can
  change the ports' behaviour within the specification: the first moves the
  moment a packet may be lost by an east reset inside the window that the
  specification leaves free, the second only changes which of two waiting
  contexts goes first in a cycle that no host order reaches.
- Partition 1 and 3: a descriptor kind that ``east_mux`` never sends to the
  partition, and extra reads of a register file whose data no register
  takes.
