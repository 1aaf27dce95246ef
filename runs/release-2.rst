Release 2.0: a new base for both levels
=======================================

Release 2.0 lays both levels out again from RTL, in the chip floorplan of
1.3 to 1.5. The RTL carries the two metal spins of 1.4 and 1.5, the
chapter 9 answers that 1.5 listed as departures (doc/interface.rst), and a
restructured queue count in the endpoint engine. The spare cells are
placed in the floorplan of each level before global placement. The three
figures that 1.5 left within a few picoseconds of their limits were traced
to their causes and won back there. The recorded figures are those of
rebuild-17 (see *Before and after*).

The partition's own setup
-------------------------

In 1.5 the partition's worst path at SS was the endpoint engine's queue
count, 16 levels from ``queue_read``, at +22.7 ps. Laid out again with the
1.5 flow (run part2-0) it read +15.3 ps, and the engine's second spare
group had been seeded inside that path's cone::

  worst link path (SS): u_engine.queue_read[4] (30.2,45.9) -> u_engine.queue_count[7] (37.7,42.4), +15.3 ps,
    its cone at x 29..38 um, y 42..47 um; spare_engine_1 seeded at (32.66, 46.07) um, inside it

Two fixes took it to +53.8 ps in sign-off (rebuild-17):

- The spares are fixed at floorplan time at the sites of a committed table
  (``flow/*/spare_sites.tsv``), each a unit's k-means centre moved off the
  cells of the 30 worst setup paths of each clock. The table is written by
  ``make spare-sites-partition`` and ``make spare-sites-top`` from a global
  placement, and names the run it came from. With the spares placed first,
  the same path read +108.6 ps (part2-3), and setup is repaired to a margin
  of 30 ps in the partition.
- The queue count has registered flags beside it (filled, room with and
  without a staged entry, the kind of the oldest entry), so the take no
  longer waits on the 8:1 read mux and the count compare. At placement the
  queue cone went from +106 ps to +161 ps or more, and its worst path from
  16 to 11 levels.

The partition's core is now held at 1.5's size, because the first layout of
the new engine sized it from the netlist's area, widened the die by one
column and left shorts at a macro's pin column (part2-4). Its pins are
placed from a plan of 1.5's DEF, because the flow had placed them with the
cells, and 368 of the 378 differed from 1.5's. The partition's LEF is
byte-equal to 1.5's.

The flat skew of ``link_clk``
-----------------------------

In 1.5 the partition's tree reached its registers 26 ps later than in 1.3
(401.0 against 374.8 ps at SS), while the top's earliest sink, a descriptor
memory's clock pin behind its gate, stayed at 340.4 ps, which set the flat
skew at 98.5 ps. Moving the spares made the partition's latest register
about 17 ps earlier. A descriptor memory was then again the earliest sink,
56 ps ahead of the top registers' median, because only early tree nets
were in its reach::

  Clock: u_control_engine.u_descriptor_ram.u_ram_0/clk on clknet_leaf_1_link_clk through BUFx4_ASAP7_75t_R,
    317.8 ps at SS and 166.8 ps at FF (median 373.8 and 181.8)

Each memory's clock gate now gets sized delay buffers against the
registers' median after the tree, and they are tuned again after repair,
which had moved the median by up to 49 ps. On the 1.5 top RTL that gave a
flat skew of 60.8 ps (own2-1).

The 2.0 top showed a second cause. rebuild-16 signed off both levels but
failed the flat clock report at 111.4 ps: the receive parser's registers at
the partitions' request ports arrived 461 ps late, behind two third-level
trunk buffers (a BUFx2 and a BUFx3) that drove long branches at 124 and
141 ps of slew once the memories, the forwarded clock and the partition
pins had taken their loads::

  link_clk      cornice                1439        303.5      461.1    111.4
  link_clk      u_partition_0          1282        312.2      406.7     40.2

Every trunk buffer whose output slew passes 45 ps after those steps is now
sized up (13 in rebuild-17), which brought the top's latest sink to
396.3 ps. In rebuild-17 the flat skew is 82.4 ps (SS) and 59.9 ps (FF) for
``link_clk``, and 54.3 and 48.0 ps for ``east_clk``. At a threshold of
70 ps, three buffers were sized and the skew read 89.1 ps (base-11).

Hold at FF
----------

The top's hold at FF was +2.1 ps in 1.5, at ``u_east_mux.u_rx_buffer.in_ready``.
The path read +17.9 ps after the tree and +4.5 ps after global routing on
the same placement estimate (run top2-2)::

  in_ready at FF, one corner a session, by stage (east_clk_out launch, capture, slack):
    4_cts   207.0, 227.9, +17.9
    5_1_grt 193.6, 227.9, +4.5

Between the two, ``repair_design`` replaced the long branch on the
forwarding flop's output by a buffer beside the flop, which made
``east_clk_out`` 13.4 ps earlier after the east inputs' hold had been
repaired. That branch is now buffered and held from the tree on, and the
path reads +23.7, +23.2 and +33.9 ps at the three stages (top2-10).

The 2.0 top showed a second cause at the link inputs. The port budgets
count from the register at the mean clock arrival, which the flow picks
once for both corners at the tree and sign-off picks at each corner on the
routed layout. Sign-off read ``link_tx_ready`` to ``skid_valid`` at -6.1 ps
(SS) and ``link_rx_data[3]`` to ``word_q[3]`` at -2.6 ps (FF) on a layout
that the flow had repaired to 20 ps (run base-4). A hold margin of 30 ps on
every path took the hold buffers to 14% of the top's area (base-7). The
flow now repairs those inputs alone against a minimum input delay 30 ps
before their budget, in its own session of the constraints (base-8: +16.6
ps at FF and +18.4 ps at SS in sign-off). In rebuild-17 the top's own hold
at FF is +14.3 ps and the flat hold +16.3 ps.

Other findings on the way
-------------------------

- With the 2.0 top the stitch by location put the forwarding flop ahead of
  ``u_control_engine.sel_value[3]``, whose scan input missed hold by 48 ps
  at FF (base-1): the flop's output is the source of ``east_clk_out``,
  which hold repair does not buffer. The flop stays off the chains like the
  phase flops (base-2).
- The partition's ``scan_en`` tree lost its drive to later repairs in
  functional mode, where ``scan_en`` is constant, and 11 pins went over
  the slew limit (so2-part-1). Its slew is now repaired after the
  tree, and the top's tree is held after the shift-mode repair.
- The top's own setup at SS read +6.7 ps on base-8, from
  ``u_tx_builder.rsp_ready_q[0]``, clocked 108 ps after the tree's median,
  into ``u_partition_0/rsp_ready``. The sized trunk took that register
  earlier, and rebuild-17 reads +40.4 ps.

Runs
----

The runs table (runs/runs.rst) lists the runs of this release. The
partition's layouts on the way are named part2-0 to part2-9 and the top's
on the 1.5 top RTL top2-0 to top2-10, with their sign-offs so2-part-N and
so2-top-N and the own checks own2-1. The top's layouts on the 2.0 RTL are
base-1 to base-12. Figures in the text come from the flow's route reports
unless a line names sign-off or the own checks.

Before and after
----------------

========================================= ============== ============== ==============
Figure                                    1.3            1.5            2.0
                                          (rebuild-10)   (rebuild-14)   (rebuild-17)
========================================= ============== ============== ==============
Partition's own setup / hold, SS / FF     +59.5 / +13.6  +22.7 / +16.1  +53.8 / +15.8
(ps)
Top's own setup / hold (ps)               +27.8 / +9.7   +36.1 / +2.1   +40.4 / +14.3
Flat setup link / east, SS (ps)           +27.8 / +83.2  +22.7 / +88.8  +43.5 / +88.0
Flat hold SS / FF (ps)                    +12.5 / +10.2  +19.2 / +2.1   +21.4 / +16.3
Insertion link / east, SS (ps)            398.6 / 378.6  439.0 / 416.7  396.3 / 380.5
Skew link / east, SS (ps)                 77.4 / 40.3    98.5 / 48.1    82.4 / 54.3
Skew link / east, FF (ps)                 n/a            n/a            59.9 / 48.0
Partition clock pins apart, FF (ps)       n/a            22.7           20.3
Hold buffers partition / top              8.64% / 3.82%  8.02% / 4.40%  9.21% / 7.20%
SLVT partition / top                      1.16% / 2.44%  1.92% / 1.80%  2.45% / 4.03%
Power partition / block (mW)              24.912 /       25.0 / 108.8   24.861 /
                                          108.538                       108.989
Static drop partition / top               0.20% / 0.34%  0.23% / 0.24%  0.22% / 0.25%
Partition utilization (routed)            58.3%          58.5%          58.5%
Top cells (placed)                        17,483         18,446         21,499
Throughput OUT / IN, mixed (link cycles)  525 / 528      525 / 528      526 / 530
Mutants caught, top / partition (all)     30 / 27 of 30  30 / 27 of 30  29 / 27 of 30
Coverage lines / branches, top            n/a            99.8% / 99.7%  99.8% / 99.6%
========================================= ============== ============== ==============

Power on 1.5's workload stays within 5% of 1.5's figures (0.4% and 0.2%,
runs/power-2.rst gives the breakdown by unit),
although the 2.0 workload also reads the configuration descriptor every
5.0 us. The top grows by 3,000 cells with the chapter 9 answers and the
hold buffers of its longer clock latency at the link inputs, and the
IN throughput now stands at its limit of 530 cycles with the control
reads in the workload.

Release
-------

The release commit is 6dfd00f. rebuild-18, a clean ``make signoff`` of it
in a clone beside the locked limits on 6 threads (35 min 36 s), passed
every step, with the record check applied at each level::

  SIGNOFF PASS endpoint_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cornice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: every step passed

Its final DEFs of both levels are byte for byte those of rebuild-17, and
its clock report is the same file. rel-2.0 is ``signoff run --release`` of
both configurations on that build, on 8 threads (22 min 15 s), and passed at
both levels with the lock check applied. ``make handoff`` on that build
delivered the views of both levels.

What failed or was not checked
------------------------------

- rebuild-16 failed the flat clock report (``link_clk`` skew 111.4 ps),
  which rebuild-17 mends.
- The mutants leave survivors 3, 4, 26 and 99 in the partition and 6 and
  98 at the top. Survivor 26 (the room flag's constant) needs a response
  queue of five entries, which no test through the top builds, and
  survivor 6 (the halt's wait for a parked answer) has no test that parks
  an answer at the halt. Both want a better test, which this release did
  not add. Survivor 2 of 1.5 is killed by the partition's own bench.
- The restructured queue count is proved equal to its own synthesis. A
  proof against the 1.5 engine found a counterexample through a queue
  overflow that the RTL asserts away, and with that overflow excluded gave
  no answer, so the equality rests on the testbenches, which give the same
  cycle counts.
- The flow repairs the link inputs' hold against an input 30 ps before its
  budget. Sign-off times the budget as the constraints give it.
- The memories have typical views only. The DRC deck ran on 36 of the
  partition's 84 windows and 99 of the top's 494.
- The chapter 9 sections that the interface cites, and the answers for
  data endpoints outside the configured state and for the PTM status type,
  come from the specification's structure as known. Its text is not on the
  build machine and was not checked.
- The design review of the 2.0 plan ran after a first RTL of the plan had
  been written. The RTL was brought to the review's fixes before the
  testbench and the message model judged it.
- The trial fix of release 1.2's size was mapped onto the spares twice,
  not laid out, timed or simulated (doc/eco.rst).
