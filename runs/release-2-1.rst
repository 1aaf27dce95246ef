Release 2.1: the four-context derivative beside the 2.0 base
============================================================

Release 2.1 builds, tests and signs off two designs from one checkout: the
2.0 base, unchanged, and the four-context derivative that the statement of
work planned, ``endpoint_partition_c4`` placed four times in
``cornice_c4``. The recorded figures are those of rebuild-21 (see *Base
against derivative*).

The derivative
--------------

The derivative's two hardened-level modules are written from the base's by
``scripts/derive_c4.py``, which changes the module names, the default of
``CONTEXTS`` and the partition module that the top instantiates, and CI
fails when the generated files no longer match their base files. A read
of every line that depends on ``CONTEXTS`` found nothing that breaks at
four (*Four-context derivative review* in the design review, and synth-c4-1).
One rule was changed for the size. With the base's rule, a parked data
packet holds back every IN answer of its partition, and at four contexts
three OUT ACKs waited behind held answers and fell into the window of the
mixed IN figure, which read 531 link cycles against 530. Below five
contexts ``tx_builder`` now holds back only the packet's own endpoint, since
order between endpoints is free on the link, and the figure reads 529. The
base keeps its rule, because its netlists are released.

The testbench runs at both sizes from one set of files. A size file listed
first gives the number of contexts and the names of the design, and every
endpoint list follows it. New cases drive each endpoint at a partition
boundary and every number that a size lacks, build a five-entry OUT queue
at the partition's own ports (kills partition survivor 26 at both sizes)
and park an answer at a halt (kills top survivor 6). The base's bench
figures and workload run are unchanged.

The floorplan follows the base's rules (*Floorplan of the four-context
derivative*). The partition's outline at 54% and 2.5:1 routed at 59.1% of
its core, over the outline check's 59%, and was widened by three columns.
The layout runs, with the two causes found on the way and their fixes, are
in *Layout of the four-context derivative*: the link inputs' hold buffers
are held from the tree stage on, and the partition clock pins are balanced
after the trunk sizing. Both are settings of the derivative alone.

The base stays as released
--------------------------

The base's synthesized netlists were compared with rebuild-17's after every
RTL change (byte-equal at 7abe89a, f16a38b and 2a9f6ef), and its layouts
were run again after each change to a shared flow file (basecheck-1 and
basecheck-2, both final DEFs and the partition's LEF byte-equal). rebuild-20 and rebuild-21 built the base from clean clones, and its
synthesized netlists, both final DEFs and the partition's LEF abstract are
byte-equal to rebuild-17's. Its record check passed on the 2.0 rows, which
``--record`` left as they were.

Base against derivative
-----------------------

Every target of the statement of work is in the README's targets table at
both sizes. The figures that set the derivative apart, from rebuild-21:

=============================== ================= =================
Figure                          2.0 base          Derivative
=============================== ================= =================
Partition die                   136.080 x 56.160  126.576 x 51.300
                                um, 7,642 um²     um, 6,493 um²
                                (goal 7,800)      (goal 6,500)
Top die                         48,636 um²        42,597 um²
                                (goal 49,500)     (goal 43,500)
Partition, routed utilization   58.8%             58.5%
Partition's own setup, SS       +53.8 ps          +80.0 ps
Top's own setup / hold          +40.4 / +14.3 ps  +35.3 / +13.4 ps
Flat link setup, SS             +43.5 ps          +41.0 ps
Flat hold, FF                   +16.3 ps          +13.4 ps
Flat skew, link / east, SS      82.4 / 54.3 ps    78.9 / 35.0 ps
Flat skew, link / east, FF      59.9 / 48.0 ps    42.0 / 26.2 ps
Clock pins of a partition       20.3 ps           14.4 ps
Hold buffers, partition / top   9.21% / 7.20%     8.87% / 6.71%
Power, partition / block, TT    24.861 / 108.989  20.418 / 91.298
                                mW (22.4 us)      mW (15.7 us)
Static drop, sum                0.47%             0.45%
Throughput OUT / IN, mixed      526 / 530         528 / 529
Mutants, top / partition        30 and 19, 28     30 and 20, 28
(all of 30, control of 20)      and 19            and 19
Cells placed, partition / top   10,038 / 21,499   9,170 / 21,547
=============================== ================= =================

The derivative's hold buffers are 8.87% of the partition's cell area. Of
its 1,307 hold cells, about half sit on the input ports' paths, most on the
east stream (``in_data``, whose registers take the bridge's data on
``east_clk`` against a 100 ps budget), then ``rxd_data``, ``scan_in`` and
the request fields. The rest sit inside, most at the register files' write
inputs and on the drain length registers. The base's partition stands at
9.21% with the same inputs.

Runs
----

=============== ======= ============================================================
Run             Commit  Result
=============== ======= ============================================================
synth-c4-1      7abe89a the derivative's first synthesis, both base netlists
                        byte-equal to rebuild-17's
c4-part-0 to    7abe89a the derivative's floorplan and layouts, with the causes and
c4-top-7        to      fixes in *Layout of the four-context derivative*
                17cc563
ci-24           f6eec03 ``make ci``: 24 of 24 in 16 min 11 s, beside rebuild-19
rebuild-19      7f23c3c clean ``make signoff SIGNOFF_FLAGS=--record``:
                        ``endpoint_partition_c4``, ``endpoint_partition`` and
                        ``cornice_c4`` PASS, then the outline check failed the
                        derivative's partition (59.1%) and the run was stopped
rebuild-20      17cc563 clean, with ``--record``: the base's two levels and the
                        derivative's partition PASS, every base step passed and
                        the base's synthesized netlists, final DEFs and partition
                        LEF are byte-equal to rebuild-17's; the derivative's top
                        failed routing (15 M6 spacing markers and a short at the
                        partitions' east pins)
c4t-8           7ccd3e4 routing and slack pre-check of the top with the east
                        straps cut back: PASS, +35.3 / +13.4 ps
rebuild-21      7ccd3e4 clean ``make signoff SIGNOFF_FLAGS=--record`` beside the locked limits,
                        6 threads, 62 min 27 s: SIGNOFF PASS for
                        ``endpoint_partition`` (28 checks), ``cornice`` (29),
                        ``endpoint_partition_c4`` (28) and ``cornice_c4``
                        (29); own checks 9 of 9, scan shift 8 of 8 and 40 of
                        40, four-state passed at both sizes; the base's
                        layouts byte-equal to rebuild-17's
ci-25           4e43537 ``make ci`` on the release commit: 24 of 24 in 16 min 40 s,
                        beside the release run
rel-2.1         4e43537 ``signoff run --release`` of the four configurations on
                        rebuild-21's build, 8 threads, lock check applied:
                        SIGNOFF PASS for ``endpoint_partition`` (29
                        checks), ``endpoint_partition_c4`` (29), ``cornice``
                        (30) and ``cornice_c4`` (30), with the record check
                        passed at each, 45 min 2 s
handoff-2.1     4e43537 ``make handoff`` on rebuild-21's build: 24 files in
                        ``build/handoff/cornice`` and 24 in
                        ``build/handoff/cornice_c4``, all levels PASS in each
                        MANIFEST
=============== ======= ============================================================


Findings from the 2.0 records
-----------------------------

=== ======================================================================
#   Where it is answered
=== ======================================================================
1   The README names rebuild-17 and rebuild-18.
2   Survivors 26 and 6 are killed at both sizes (tests/README.rst,
    *Mutant survivors*).
3   runs/signoff-top.rst, runs/signoff-partition.rst and
    runs/clock-report.rst hold excerpts of rebuild-17's reports and what
    limits each path now.
4   The ECO configurations' rows left runs/signoff.csv. The record check
    reads the rows of its own configuration alone (runs/runs.rst).
5   The queue count is proved by k-induction, its flags against their
    definitions and the engine against 1.5's at its ports, with the
    overflow assumed away (*Queue proofs*, queue-proof-5).
6   The IN NRDYs and the margin of 530 are traced in *IN throughput at its
    limit*. The derivative's own case is above.
7   The top's growth from 1.5 to 2.0 is broken down in *Growth of the top
    from 1.5 to 2.0*. A reference picked for each corner would not replace
    the 30 ps margin.
8   The README is cut to the design, the targets, use and contents, and
    the release notes have a document of their own.
=== ======================================================================

The base's hand-off is 2.0's: its LEF abstracts, Liberty views, netlists
and constraint files are byte-equal to rebuild-18's hand-off, the clock
report too, and its GDS and SPEF files differ only in their dates. The
derivative's pin tables (``doc/pins_c4.rst``) are written from its
hand-off of rebuild-21.

What failed or went unchecked
-----------------------------

- The clean rebuild of the release commit (rebuild-22) was not run, so no
  second clean run has reproduced the derivative's final DEFs byte for
  byte. The release run on rebuild-21's build read the release commit's
  files, whose only change against rebuild-21's commit is the recorded
  figures and the documents. The base's layouts were reproduced by
  rebuild-20 and rebuild-21.

- rebuild-19 was stopped once its own outline check had failed, before the
  base's top had finished its sign-off, and rebuild-20 failed the
  derivative's top in routing. Both causes were mended before the record
  run (see *Runs*).
- The derivative's margins are thin in two places: its partition fills
  58.5% of its core against 59%, and its die is 6,493 um² against 6,500 um².
  Its hold buffers moved from 8.7% to 10.7% between placements of one
  outline (c4-part-1 and c4-part-2), so a new netlist or outline must be
  checked against the 10% again.
- The derivative's three own settings (held link input hold buffers, clock
  pins balanced after the trunk sizing, east straps cut back) were not
  tried on the base, whose layouts must stay as released.
- ``tx_builder``'s narrower hold is in the derivative alone. At five
  contexts it gave 529 in a trial, but the base's netlists would change, so
  it waits for a new base.
- The review of the derivative's plan ran after its first placements
  (c4-part-0 to c4-top-0) and before the release runs. Its six findings
  are closed (*Four-context derivative review* in the design review).
- The queue proofs assume no overflow and leave out the word registers'
  clock gating and the engine's other assertions.
- Carried over from 2.0: typical-only memory views, the sampled DRC deck,
  untestable spare pins, and the chapter 9 citations unchecked against the
  USB 3.2 text.
