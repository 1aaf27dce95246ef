Clean rebuild, rebuild-1
========================

``make signoff`` ran on a fresh clone of commit 38b28f4 with an empty
build folder, in 26 min 1 s on 6 threads: synthesis, the partition to
GDS, its whole sign-off, the top to GDS, its whole sign-off, the own
checks and the three simulations.

::

   SIGNOFF PASS endpoint_partition: 27 passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 6.5864 % (at most 2), 46.1 mV at u_partition_0
           fail drop/VSS: 6.1029 % (at most 2), 42.7 mV at u_partition_3
   OPEN  goals        3 of 4 items passed
   FAIL  record       21 of 22 items passed
           fail wire_length_um: 2.0839e+05, recorded as 2.0313e+05
   FAIL flat timing func FF: hold slack of east_clk is -1.5 ps at
           u_partition_2/out_request[4]$_DFF_P_/D
   signoff: failed: signoff-top signoff-own

The partition rebuilt to the same result as signoff-p2. The top did not
rebuild to the layout of route-t3, which had come from several partial
runs: its cell area is 2,593.9 um2 against 2,548.5 and its wire length
2.6% longer. runs/signoff.csv now holds the clean rebuild's area and wire
length, recorded from that clone, since the clean rebuild is the one that
make reproduces.

Flat, the clean top reads:

============ ====== ============== ============== ===============
Mode         Corner Setup link     Setup east     Hold (worst)
============ ====== ============== ============== ===============
func         SS     +43.3 ps       +162.7 ps      +19.5 ps
func         FF     +226.6 ps      +443.4 ps      -1.5 ps
shift        SS     +777.3 ps      n/a            +19.5 ps
shift        FF     +804.0 ps      n/a            -1.5 ps
============ ====== ============== ============== ===============

Insertion at SS: link at most 421.2 ps with 60.4 ps of skew, east at most
452.8 ps with 98.0 ps of skew, against 595 ps, 714 ps and 100 ps. Hold
buffers 7.98% of the top's cell area, SLVT 3.81% of its cells. The
scan-shift, four-state and outline checks passed.

The hold miss lies inside a partition, whose own run reads +9.6 ps at FF:
flat, the top's tree reaches the partitions' clock pins at FF at 95.1
to 102.8 ps (link, early) and 102.6 to 106.3 ps (east, early), so east
arrives up to 7.5 ps later than link, against the partition's view, in
which both pins count from the same 200 ps source latency. The east skew of
98.0 ps leaves no room either. Both are on the pending list as the next
work: a larger hold margin in the partition, and tighter balance of the
top's east branch.
