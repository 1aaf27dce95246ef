Top whole sign-off with record, signoff-t2, and own checks, own-2
=================================================================

signoff-t2 ran the whole sign-off of route-t3 with the cut of setup from
``scan_in`` in functional mode, the reset crossings, and the partition's
passing run (signoff-p2) in place. It took 11 min 53 s on 8 threads and
added the top's figures to runs/signoff.csv.

::

   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 32 crossings with no [[crossing]] entry:
           scan_in[31] (asynchronous) to u_partition_3.scan_in[7] (link_clk)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.5864 % (at most 2), 46.1 mV at u_partition_0
           fail drop/VSS: 6.1024 % (at most 2), 42.7 mV at u_partition_3
   OPEN  goals        3 of 4 items passed
           fail bench_in_packet_cycles: 531 (at most 530)
   SIGNOFF FAIL cornice (not signed off): 26 passed; failed: crossings, ir;
   open: goals

The cut of setup from ``scan_in`` makes the scan inputs asynchronous in
the crossings check's eyes. They are now listed as static in functional
mode, and the crossings check alone then passed (4 of 4 items).

The static drop is the top's open fault. In run route-t3 the flow's own
analysis had read 0.77%, with the partitions' power not yet counted; with
the partition's own run in place, each instance counts at its workload
power of 65.1 mW, and the M8/M9 mesh, fed from 9 pin shapes on M9, drops
6.6% against the top's share of 2%. The mesh and its feed points must be
designed for that current.

own-2 (``make signoff-own`` on signoff-t2 and signoff-p2, 8 passed, 0
failed) timed both levels flat with extracted parasitics:

============ ====== ============== ============== ===============
Mode         Corner Setup link     Setup east     Hold (worst)
============ ====== ============== ============== ===============
func         SS     +48.1 ps       +148.8 ps      +5.7 ps
func         FF     +215.6 ps      +434.3 ps      +11.9 ps
shift        SS     +783.3 ps      n/a            +5.7 ps
shift        FF     +805.8 ps      n/a            +11.9 ps
============ ====== ============== ============== ===============

Flat insertion delay at SS from the ``link_clk`` port: link 367.4 to
415.2 ps (skew 47.8 ps), east 368.1 to 425.8 ps (skew 57.7 ps), against
595 ps, 714 ps and 100 ps. The forwarded ``east_clk_out`` reaches its port
at 531.1 ps. Hold buffers are 5.97% of the partition's cell area and
6.70% of the top's; SLVT is 5.14% and 6.38% of cells; the partition is
136.94 x 55.62 um (2.46:1) at 57.6% and the channels are 10.04 um.
