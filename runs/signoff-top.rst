Top whole sign-off and flat timing, rebuild-17, signoff-t2 and own-2
====================================================================

Release 2.0, rebuild-17
-----------------------

rebuild-17 (commit 59ad774) signed off the routed top of release 2.0 beside
the locked limits, and ``make signoff-own`` timed both levels flat with
extracted parasitics in the same run. The excerpts below are from that
run's build folder, the top's own sign-off in
``signoff/cornice/timing/func/SS/setup.rpt`` and ``.../func/FF/hold.rpt``,
and the flat timing in ``own/flat/cornice/func_SS/setup.rpt`` and
``own/flat/cornice/func_FF/hold.rpt``. rebuild-18 gave the same figures on
byte-equal layouts.

::

   PASS  slack        36 of 36 items passed, 131 s
   SIGNOFF PASS cornice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   func_SS setup  link_clk            43.5 ps  u_partition_0/u_engine.room_staged[1]$_DFFE_PP_/D
   func_FF hold   link_clk            16.3 ps  u_tx_builder.rsp_taken_d1[2]$_DFF_P_/D

Top's own setup at SS
~~~~~~~~~~~~~~~~~~~~~

The worst path still ends at ``u_partition_0/rsp_ready``, but it starts at
the synchronized link reset ``u_clock_reset.link_reset_n``, not at
``u_tx_builder.rsp_ready_q[0]``. The top gates each partition's
``rsp_ready`` with that reset, so the reset drives an inverter pair and a
slew buffer to all four partitions before the gate::

   Startpoint: u_clock_reset.link_reset_n$_SDFF_PP1_
   Endpoint: u_partition_0 (rising edge-triggered flip-flop clocked by link_clk)
       25   15.5970    0.0550    0.0701    0.3574 ^ clkbuf_leaf_41_link_clk/Y (BUFx5_ASAP7_75t_R)
        2    3.6673    0.0224    0.0522    0.4106 v u_clock_reset.link_reset_n$_SDFF_PP1_/QN (SDFHx4_ASAP7_75t_SL)
        3   11.6349    0.0157    0.0232    0.4582 v load_slew11255/Y (BUFx12f_ASAP7_75t_SL)
        1    2.5001    0.0209    0.0190    0.4772 ^ remap6877/Y (NOR2x2_ASAP7_75t_SL)
                       0.0154    0.0032    0.4989 ^ u_partition_0/rsp_ready (endpoint_partition)
                       0.0373    0.0014    0.9918 ^ u_partition_0/link_clk (endpoint_partition)
                                -0.4414    0.5393   library setup time
                                           0.0404   slack (MET)

Two things limit it. The reset register sits behind two leaf buffers and is
clocked at 358.4 ps, where the partition's clock pin sees 166.8 ps. The
partition's slow timing view then asks 441.4 ps of setup at ``rsp_ready``,
which is the partition's own path from that pin to its engine's registered
queue flags (shown flat below). The same reset reaches the other three
partitions at +42.9, +43.9 and +57.3 ps, and the first path of another kind
is ``link_tx_ready`` to ``u_tx_builder.link_tx_data[3]`` at +61.8 ps.

Top's own hold at FF
~~~~~~~~~~~~~~~~~~~~

The worst hold path is the scan input ``scan_in[33]`` into the scan input
of ``u_rx_parser.u_crc32.crc[21]``, the first register of its chain. The
functional constraints cut only setup from ``scan_in``, so its hold is
timed against the link port budget, at 0 ps after the clock pin of
``u_control_engine.sel_shift[45]``. The capture register is clocked behind
the CRC's clock gate 32.8 ps later, and three buffers that the flow placed
for wire length make up the difference::

   Startpoint: scan_in[33] (input port clocked by link_clk)
   Endpoint: u_rx_parser.u_crc32.crc[21]$_DFF_P_
                       0.0294    0.0029    0.1471 ^ u_control_engine.sel_shift[45]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        1    2.4557    0.0101    0.0166    0.1690 v max_length6050/Y (BUFx2_ASAP7_75t_R)
        1    5.4184    0.0142    0.0162    0.1852 v max_length6051/Y (BUFx3_ASAP7_75t_R)
        1    4.0154    0.0146    0.0225    0.2077 v max_length6052/Y (BUFx2_ASAP7_75t_R)
                       0.0153    0.0017    0.2094 v u_rx_parser.u_crc32.crc[21]$_DFF_P_/SI (SDFHx2_ASAP7_75t_R)
        1    1.4394    0.0103    0.0140    0.1548 ^ u_rx_parser.u_crc32.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
                       0.0210    0.0024    0.1799 ^ u_rx_parser.u_crc32.crc[21]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                                           0.0143   slack (MET)

The second worst is ``u_tx_builder.rsp_ready_q[2]`` to
``u_tx_builder.rsp_taken_d1[2]`` at +16.4 ps, the path that is worst flat.

Flat setup at SS
~~~~~~~~~~~~~~~~

Flat, the top's worst path continues inside the partition. From
``rsp_ready`` it passes 13 more cells to the registered room flag
``u_engine.room_staged[1]`` (room in the engine's queue 1 while an entry is
staged), whose next state depends on whether the top takes a response. The partition's clock
reaches that register at 305.6 ps in the cycle, 52.8 ps before the reset
register's 358.4 ps::

   Startpoint: u_clock_reset.link_reset_n$_SDFF_PP1_
   Endpoint: u_partition_0/u_engine.room_staged[1]$_DFFE_PP_
      0.9  358.4 ^ u_clock_reset.link_reset_n$_SDFF_PP1_/CLK (SDFHx4_ASAP7_75t_SL)
     18.5  495.7 ^ rebuffer2606/Y (BUFx12f_ASAP7_75t_SL)
     36.3  532.0 ^ u_partition_0/input810/Y (BUFx3_ASAP7_75t_R)
     67.5 1024.0 v u_partition_0/_12286_/Y (AO332x1_ASAP7_75t_R)
     37.1 1061.1 v u_partition_0/_12287_/Y (OR2x2_ASAP7_75t_R)
      0.0 1061.1 v u_partition_0/u_engine.room_staged[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
      0.9 1130.6 ^ u_partition_0/u_engine.room_staged[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
               43.5   slack (MET)

The flat slack is 3.1 ps better than the top's own, which reads the
partition through its slow timing view. The next flat
paths are ``link_tx_ready`` to ``u_tx_builder.link_tx_data[3]`` (+45.2 ps)
and the reset again into partition 1 (+46.1 ps).

Flat hold at FF
~~~~~~~~~~~~~~~

The worst flat hold path lies in the top. ``u_tx_builder.rsp_ready_q[2]``
feeds the reset gate of partition 2's ``rsp_ready``, which synthesis shares
with the next state of ``rsp_taken_d1[2]``. The launch register is clocked
from a leaf one level below the trunk (151.0 ps), and the capture register
from a leaf two levels below (174.8 ps). The clock-to-output delay, the
gate and one hold buffer (17.6 ps) cover the 23.8 ps between them::

   Startpoint: u_tx_builder.rsp_ready_q[2]$_DFF_P_
   Endpoint: u_tx_builder.rsp_taken_d1[2]$_DFF_P_
     40.4  150.3 ^ clkbuf_leaf_21_link_clk/Y (BUFx3_ASAP7_75t_R)
     26.6  177.6 ^ u_tx_builder.rsp_ready_q[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
      6.7  184.3 v _12307_/Y (NOR2x2_ASAP7_75t_SL)
     17.6  201.9 v hold7871/Y (BUFx4_ASAP7_75t_R)
     30.6  173.5 ^ clkbuf_leaf_39_link_clk/Y (BUFx5_ASAP7_75t_R)
      1.3  174.8 ^ u_tx_builder.rsp_taken_d1[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
               16.3   slack (MET)

The same path is the worst flat hold at SS (+21.4 ps). The next paths at FF
are on ``east_clk``, ``u_east_mux.cfg_data[115]`` to the scan input of
``u_east_mux.packet_route[0]`` (+16.8 ps), and on ``east_clk_out`` at the
output ``east_tx_data[127]`` (+19.2 ps).

Against release 1.5
~~~~~~~~~~~~~~~~~~~

==================================== ============================== ==================================
Figure                               1.5 (rebuild-14)               2.0 (rebuild-17)
==================================== ============================== ==================================
Top's own setup, SS                  +36.1 ps                       +40.4 ps, link reset into
                                                                    ``u_partition_0/rsp_ready``
Top's own hold, FF                   +2.1 ps, ``u_east_mux.``       +14.3 ps, ``scan_in[33]`` into a
                                     ``u_rx_buffer.in_ready``       chain's first register
Flat setup, ``link_clk``, SS         +22.7 ps                       +43.5 ps, link reset into
                                                                    ``u_engine.room_staged[1]``
Flat hold, FF                        +2.1 ps                        +16.3 ps, ``rsp_ready_q[2]`` to
                                                                    ``rsp_taken_d1[2]``
==================================== ============================== ==================================

What was not read
~~~~~~~~~~~~~~~~~

The reports list only the worst path to each endpoint. The slack of
``u_tx_builder.rsp_ready_q[0]`` at ``u_partition_0/rsp_ready``, which
limited the top on base-8, is hidden behind the reset's path to the same
pin and was not read. The flat reports do not list the ``scan_in[33]``
hold path among their worst, and its flat slack was not looked up. Each
flat timing run reports 1,773 unannotated drivers, all open outputs with no
load.

Earlier runs, signoff-t2 and own-2
----------------------------------

signoff-t2 ran the whole sign-off of route-t3 with the cut of setup from
``scan_in`` in functional mode, the reset crossings, and the partition's
passing run (signoff-p2) in place. It took 11 min 53 s on 8 threads and
added the top's figures to the record.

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

The cut of setup from ``scan_in`` made the scan inputs asynchronous in the
crossings check's eyes. They were then listed as static in functional
mode, and the crossings check alone passed (4 of 4 items).

The static drop was the top's open fault. In run route-t3 the flow's own
analysis had read 0.77%, with the partitions' power not yet counted. With
the partition's own run in place, each instance counted at its workload
power of 65.1 mW, and the M8/M9 mesh, fed from 9 pin shapes on M9, dropped
6.6% against the top's share of 2%.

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

Flat insertion delay at SS from the ``link_clk`` port was 367.4 to
415.2 ps for link (skew 47.8 ps) and 368.1 to 425.8 ps for east (skew
57.7 ps), against 595 ps, 714 ps and 100 ps. The forwarded
``east_clk_out`` reached its port at 531.1 ps. Hold buffers were 5.97% of
the partition's cell area and 6.70% of the top's, SLVT was 5.14% and 6.38%
of cells, the partition was 136.94 x 55.62 um (2.46:1) at 57.6%, and the
channels were 10.04 um.
