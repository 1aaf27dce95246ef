Hold recovery
=============

The recovery described here was withdrawn after its last clean run, and
main's flow is release 2.1's (*Outcome*). The hold cells of release 2.1 were split by cause in *Hold-cell breakdown
of rebuild-21*. Each fix was then judged on both design sizes with the
flow's own route report, whose hold share is computed from the final DEF
the same way as the own hold-buffer check, and the candidates that held
were signed off in a partial run of both levels before the release runs.
Figures below are the flow's, from layouts of one checkout each, six or
seven threads.

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Run
     - Change
     - Hold cells, % of cell area (partition / top)
     - Outcome
   * - rebuild-21
     - release 2.1
     - 9.21 / 7.20 base, 8.87 / 6.71 derivative
     - the starting point
   * - p1, t1
     - chains ordered again after the tree; partition input minimums 15 / 25 ps
     - 7.3 / 4.0 base
     - scan-input cells at the top fell from 1,710 to about 300; kept
   * - expA, expB
     - each of the two alone, derivative
     - 8.4 and 8.4
     - neither alone explains the gain. p1's derivative partition failed detailed routing once (440 markers at a macro edge), which neither change reproduced
   * - p2, p3
     - write gates hung higher up the tree, unbounded
     - 6.9 / 7.1, then 3.5 / 6.6 (partitions, base / derivative)
     - large gains, but a gate could climb to the clock port. The first form took CKINVDC clock inverters for buffers, and the hold check rejected every such move. The review found the skew and budget risks (K1, K2)
   * - p4 to p7
     - write-gate moves bounded by the earliest register; minimums measured (10 / 25 / 0 ps)
     - 7.5 to 5.8 / 7.2 to 6.5 (partitions)
     - the early bound alone leaves most write gates in place
   * - p8, t8
     - chains finish a clock net before leaving it; crossing hold uncertainty 40 ps
     - 4.4 / 3.8 base, 4.3 / 4.2 derivative
     - all four levels under 5% in the flow
   * - pre-8
     - partial sign-off and own checks of p8 and t8
     - partitions and tops passed their own slack and clocks
     - flat link_clk skew 116.3 ps (base), a read clock the latest sink and moved write clocks the earliest. Flat setup -24.1 ps on ``link_tx_ready`` (base), through its held hold cells. Dangling inverters and tree buffers
   * - p9, t9
     - read gates hung earlier to the latest register; link-input cells held in the derivative only
     - 4.7 / 3.2 base, 4.3 / 5.8 derivative
     - base fixed. The derivative's top rose to 5.8%, behind the partitions' ``out_data`` pins
   * - p10, t10
     - read gates moved only where late
     - 4.7 / 3.2, 4.3 / 5.2
     - the derivative's top still over 5%. Its repair at global route chased one scan input it could not mend (``sel_value[36]``, 7.9 ps for 14 passes) and added about 600 cells, 632 of the top's cells sitting on paths that the final layout reads 32 ps over the margin without them
   * - t12
     - stock repair at global route replaced by slew and hold repair
     - - / 3.2, - / 5.2
     - no better, since the same endpoint stuck; dropped
   * - pre-10
     - partial sign-off and own checks of p10 and t10
     - every check passed
     - base flat skew 93.6 ps (link) and 87.5 ps (east) against the 85 ps margin. Five write gates on the root of the base's ``link_clk`` tree slowed every register behind it by about 30 ps
   * - pt14, pt15
     - moves bounded by the registers' mean arrival, then the root and port left out
     - 5.9 / 2.7 base, 5.7 / 5.8 derivative
     - no gate moved in either size. Every move that gained hold was to a tree's root or clock port
   * - pt16, pre-16
     - root and port for the derivative only
     - 5.95 / 2.69 base, 4.29 / 5.21 derivative
     - every check of the partial runs passed. Flat skew 57.0 / 40.5 ps (base) and 67.9 / 81.6 ps (derivative) at SS
   * - rebuild-23
     - clean ``make signoff SIGNOFF_FLAGS=--record`` of e6391eb
     - as pt16
     - both partitions failed sign-off's constraint check: an input minimum above 0. Stopped, and the minimums went back to 0
   * - rebuild-24
     - the same with minimums of 0 (5517154)
     - 7.1 base partition
     - the derivative's partition failed detailed routing: 462 markers at the east pin column of a mirrored register file, which an M5 track crossed. Stopped
   * - p17
     - mirrored register files moved off the M5 tracks as unmirrored ones are
     - 7.0 / 7.5 (partitions)
     - both partitions routed clean
   * - rebuild-25
     - clean record run of 879b727
     - 7.0 / 3.3 base, 7.5 / 6.0 derivative
     - both partitions signed off, but both tops failed equivalence and gate-level simulation: the chain order had moved a stitched scan-out buffer to which repair had given a partition input pin. Stopped
   * - rebuild-26
     - each reordered chain gets a scan-out buffer of its own (656243c)
     - 7.4 / 4.5 derivative
     - the derivative's partition signed off, the base partition's repair stage left 26 routing markers. Stopped
   * - rebuild-27
     - the repair stage runs up to three rounds (c65c5b5)
     - 7.7 / 2.8 base, 7.4 / 4.5 derivative
     - both partitions and the base's top signed off. The derivative's top failed setup, and both tops failed own flat checks (see *Outcome*)
   * - expK
     - the derivative's top of rebuild-27 without held link-input hold cells
     - - / 4.5
     - setup still -14.7 ps at SS on the same paths, so the held cells are not the cause

Causes and fixes
----------------

Scan chains
  Stitched before the tree, a chain changed clock leaf at more than half
  of its hops. Ordered again after the tree, each chain keeps its flops,
  ports and length, finishes a clock net before it leaves it, and leaves
  for the nearest flop, a ps of later clock at FF counting as 2 um. The
  top's scan-input cells fell from 1,710 to about 300, and the flow
  traces every chain after stitching.

Partition inputs
  Minimum input delays of what the top was measured to deliver less 5 ps
  (10 ps link side, 25 ps east, 0 scan) held in every layout and in the
  partial sign-off runs, which leave out the constraint check. The clean
  record run rebuild-23 then failed that check on both partitions: sign-off
  wants a block's input minimum at 0 or below. The minimums went back to 0,
  and the partition's input hold cells stay. A first set taken from flat
  slack through the pins had been too high as well, because flat slack
  holds the partition's own repaired margin too (review K2).

Register-file clocks
  The register file wants 50 ps of hold at every input. Its write gate is
  hung on the tree net that gives the write inputs the most hold slack up
  to the margin and 10 ps, bounded by the setup at those inputs and by how
  early the macro clock pin may come against the clock's earliest
  register (12 ps at FF in the base, 0 / 24 ps in the derivative). The
  bounds come from the skew margin of 85 ps and rebuild-21's late
  arrivals. The base also hangs a read gate earlier where the tree left
  its read clock after the latest register (pre-8).

Clock crossings
  The partition's hold uncertainty between its two clocks falls from 50
  to 40 ps, with the clock pin allowance from 40 to 30 ps, because the
  tops of releases 2.0 and 2.1 kept the pins within 20.3 ps.

Settings by size
  The derivative's three settings were tried on the base. Balancing the
  partition clock pins after the trunk sizing, and trimming the straps at
  the partitions' east edges, now run for both sizes (the east trimming
  finds nothing to cut in the base). Holding the link inputs' hold cells
  stays with the derivative, because in the base the held cells cost
  ``link_tx_ready`` 58 ps of setup and flat timing read it 24.1 ps short
  (pre-8).

Left as they were
  The scan-input margin stays at 20 ps, because rebuild-21's sign-off read
  scan-input paths up to 17.5 ps below the placement estimate. The link
  inputs keep the flow's 30 ps earlier input. The top's own port budgets,
  which set the ``east_rx_data`` and link input cells, are the
  specification's.

Outcome
-------

The clean record run rebuild-27 (c65c5b5, six threads, beside the locked
limits) gave:

======================== ============ ============ ============ ============
Figure                   base         base top     derivative   derivative
                         partition                 partition    top
======================== ============ ============ ============ ============
hold cells, 2.1          9.21%        7.20%        8.87%        6.71%
hold cells, rebuild-27   7.70%        2.77%        7.36%        4.47%
cell area, 2.1 (um2)     1,345.2      2,941.3      1,236.6      2,915.3
cell area, rebuild-27    1,326.4      2,750.4      1,217.7      2,766.0
power at TT, 2.1 (mW)    24.861       108.989      20.418       91.298
power, rebuild-27        24.866       not read     20.449       91.293
sign-off, rebuild-27     PASS         PASS         PASS         FAIL, setup
                                                                -17.2 ps SS
own checks, rebuild-27   PASS         flat setup   PASS         flat setup
                                      -15.2 ps,                 -35.9 ps
                                      skew 101.2
======================== ============ ============ ============ ============

The failing paths at both tops run from ``link_tx_ready`` to
``link_tx_data`` in ``tx_builder``, whose input budget counts from the mean
arrival of ``link_clk``. Flat timing counts it from a partition register,
whose tree came later in these layouts. The base's flat skew rose to 101.2 ps
after the partition was routed again with a second repair round. The
power of both partitions rose by up to 0.15% despite the smaller cell
area. None of these was judged before the session's time for the
release runs ran out, so the flow changes were withdrawn and main is
back on 2.1's flow. The withdrawn scripts stay in the history for a
later attempt.

The breakdown of rebuild-27 (``make hold-breakdown``) shows where the
cells went. Scan-input cells fell from 393, 335 and 1,583 (base partition,
derivative partition, derivative top) to 122, 112 and 474, and 3,530 of the
derivative top's 3,716 scan hops now join flops on one clock net. Input-port
cells rose with the minimums back at 0 (519 and 612 in the partitions),
register-file input cells stayed at 476 in the base and fell to 229 in the
derivative, and the partitions' internal cells fell from 174 and 143 to 110
and 100 with the 40 ps crossing uncertainty.

Pictures of the four routed levels of rebuild-27 were committed in
``runs/pictures/`` at half size (``make layout-pictures``, commit 9f014b9).
Those of rebuild-30 have replaced them.

Not done
  The base top's power and its hold breakdown of rebuild-27 were not
  read. No release run, hand-off or LEF comparison was made, since there
  was no release. The targets stay open with the figures above.
