Partition whole sign-off, rebuild-17 and signoff-p2
===================================================

Release 2.0, rebuild-17
-----------------------

rebuild-17 (commit 59ad774) signed off the routed partition of release 2.0
beside the locked limits. The excerpts below are from the sign-off's timing
reports of that run, ``signoff/endpoint_partition/timing/func/SS/setup.rpt``
and ``.../func/FF/hold.rpt`` in its build folder. rebuild-18 gave the same
figures on byte-equal layouts.

::

   PASS  slack        36 of 36 items passed, 49 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS endpoint_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is the answer to a request on an IN context. It
starts at ``req_seq_q[0]``, the request's sequence number as registered at
the port, and ends at bit 4 of context 1's burst limit
(``u_engine.burst_limit[9]`` in the netlist)::

   Startpoint: req_seq_q[0]$_DFF_P_
   Endpoint: u_engine.burst_limit[9]$_DFFE_PP_
        36   21.9088    0.0521    0.0771    0.3891 ^ clkbuf_leaf_24_link_clk/Y (BUFx8_ASAP7_75t_R)
         8    7.0405    0.0337    0.0738    0.4643 v req_seq_q[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
         1    1.4557    0.0604    0.0292    0.5408 ^ _08684_/CON (FAx1_ASAP7_75t_SL)
         5    2.9373    0.0253    0.0387    0.7345 ^ _08925_/Y (MAJx2_ASAP7_75t_L)
         2    1.6035    0.0785    0.0457    0.9280 ^ _09691_/CON (FAx1_ASAP7_75t_R)
         1    0.5499    0.0213    0.0392    1.0332 v _09726_/Y (XOR2x1_ASAP7_75t_R)
                          0.0281    0.0000    1.0922 ^ u_engine.burst_limit[9]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_R)
        27   11.7747    0.0437    0.0615    1.1829 ^ clkbuf_leaf_25_link_clk/Y (BUFx5_ASAP7_75t_R)
                                   -0.0285    1.1460   library setup time
                                              0.0538   slack (MET)

The path is 21 cells deep. The engine subtracts the context's sequence
number from the request's, limits the freed slots to the packets held,
picks the target packet and the packets skipped, and stores the burst
limit as ``nump`` less one less the skipped packets. Its capture register
is clocked 31.6 ps before its launch register, from a neighbouring leaf.
The queue count, which limited release 1.5, is no longer among the worst
paths. The next two are ``u_engine.queue_filled[1]`` to
``u_engine.room_staged[1]`` (+55.6 ps), through the registered queue
flags, and ``req_seq_q[0]`` to ``u_engine.in_flight[6]`` (+58.3 ps).

The worst hold path at FF is a request input. ``req_retry`` arrives at 0 ps
after the mean clock arrival of the port budget (the clock pin of
``u_engine.pending_length[9]``, 286.2 ps with the 200 ps source latency),
and its register ``req_retry_q`` is clocked 13.7 ps later. Hold repair put
two buffers on the input::

   Startpoint: req_retry (input port clocked by link_clk)
   Endpoint: req_retry_q$_DFF_P_
                          0.0253    0.0009    0.2862 ^ u_engine.pending_length[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                    0.0000    0.2862 v input external delay
         1    0.6482    0.0055    0.0164    0.3113 v input803/Y (BUFx2_ASAP7_75t_R)
         1    0.5568    0.0048    0.0116    0.3230 v hold2792/Y (BUFx2_ASAP7_75t_R)
         1    0.5577    0.0048    0.0114    0.3344 v hold2793/Y (BUFx2_ASAP7_75t_R)
                          0.0343    0.0028    0.2999 ^ req_retry_q$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                                    0.0088    0.3186   library hold time
                                              0.0158   slack (MET)

The next hold paths are also inputs, ``scan_in[0]`` to
``u_engine.queue[0][3]`` (+17.2 ps) and ``in_data[29]`` to
``in_data_q[29]`` on ``east_clk`` (+17.5 ps).

==================================== ============================== ==============================
Figure                               1.5 (rebuild-14)               2.0 (rebuild-17)
==================================== ============================== ==============================
Partition's own setup, SS            +22.7 ps, queue count, 16      +53.8 ps, burst limit of an IN
                                     levels from ``queue_read``     context, 21 cells
Partition's own hold, FF             +16.1 ps                       +15.8 ps, ``req_retry`` input
==================================== ============================== ==============================

The records of 1.5 do not name its worst hold path. The reports list only
the worst path to each endpoint, so the queue count's own slack in 2.0 was
not read beyond the fact that it is not among the listed paths.

Earlier run, signoff-p2
-----------------------

signoff-p2 ran the whole sign-off of the routed partition of route-1 (RTL
f531d04) with the configuration that lists the scan that layout adds and
relates ``east_clk`` to ``link_clk``, and with the testbench that runs all
twelve runs at the partition. It took 5 min 30 s on 6 threads and wrote the
recorded figures.

::

   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS endpoint_partition: 27 passed; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults, record

Figures: setup +101.5 ps at SS, hold +9.6 ps at FF, power on the workload
65.1 mW, 1,271.9 um2 of cells in a 7,205.6 um2 core. The flat timing of
that design, where the partition's hold could read a few picoseconds worse,
is in the top's record.
