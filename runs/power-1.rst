Release 1.3: power recovery by memory clock gating
==================================================

Release 1.3 gates every memory clock pin by access (specification, *Power*)
and lays both levels out again at 1.2's targets. Power is the sign-off's own
figure: the sustained workload (run ``test=workload``) at the typical corner
in functional mode, with the activity of a zero-delay simulation of the final
netlist over the whole run of 21,470.6 ns. The tables come from
``scripts/power_table.py`` on the sign-off runs named below.

The memories have typical views only, and their power is what their Liberty
states plus the specification's fixed figure (2.0 mW per
``fakeregfile_128x64``, 2.5 mW per ``fakeram_256x64``). Every figure here
is therefore an estimate. Glitch power is left out, because the activity
comes from a run without cell delays.

What the workload exercises
---------------------------

Every OUT endpoint (12, three in each partition) receives four 1,024-byte
packets and every IN endpoint (8) sends four, 48 and 32 packets in all,
both directions at once. The link receive side is busy for about 96% of the
run and the transmit side for about 65%, because the IN packets are done
after two thirds of it. The run has no retry and no control transfer, so
the descriptor memories are never accessed. The figure is the same
workload as 1.2's and takes no window, mode or corner of its own.

Before: release 1.2
-------------------

Release 1.2 (rebuild-9, sign-off runs of ``endpoint_partition`` and
``cornice_eco``) draws 65.155 mW in each partition and 276.177 mW in the
block, whose figure counts the four partitions at 65.155 mW each.

============================== ========= ===========
Part (mW)                      Partition Top's own
============================== ========= ===========
macro pins (Liberty)           40.748    6.513
fixed macro figure             20.000    5.000
macro leakage                  1.289     0.258
clock tree and gates           0.914     0.965
hold, repair and port buffers  0.337     0.546
logic of the units, flat cells 1.867     2.275
total                          65.155    15.557
============================== ========= ===========

Each regfile charges 1.345 pJ on every edge of both clock pins, 4.07 mW at
1.21 GHz and 303 MHz, and each descriptor memory 3.26 mW. The clock pins are
62.5% of a partition and 61.4% of the block, the fixed figure 30.7% and
30.8%, and all standard-cell logic with its clock tree 5%. The estimate that
the goals rest on (about 41 mW of regfile clock power in a partition and
170 mW in the block) is confirmed, so the goals are 40 mW for the partition
and 175 mW for the block.

After: memory clocks gated
--------------------------

The first gated layout of both levels (run pwr-1) met both goals. The
figures below are those of rebuild-10, the clean rebuild that recorded
them. Its partition is pwr-1's and its top pwr-2's.

================ ========= ========= ========== ==========
Component (mW)   Partition Partition Block      Block
                 1.2       1.3       1.2        1.3
================ ========= ========= ========== ==========
internal         42.797    2.713     9.054      2.437
switching        1.062     0.907     1.235      1.187
leakage          1.296     1.292     0.267      0.267
clock            0.914     0.719     0.965      0.867
sequential       1.794     1.807     1.921      1.916
combinational    0.410     0.441     0.900      0.850
macro            62.037    21.945    272.391    104.904
total            65.155    24.912    276.177    108.538
================ ========= ========= ========== ==========

The block's components other than the total and the macro line are those of
the top's own cells. The macro line counts the four partitions.

========================== ========= ========= ======== ========
Unit (mW)                  Partition Partition Top      Top
                           1.2       1.3       1.2      1.3
========================== ========= ========= ======== ========
memories, Liberty          42.037    1.945     6.771    0.258
memories, fixed figure     20.000    20.000    5.000    5.000
clock tree                 0.913     0.710     0.953    0.855
clock gates                0.001     0.009     0.012    0.012
hold buffers               0.072     0.106     0.083    0.057
repair buffers             0.250     0.235     0.429    0.392
port and scan buffers      0.015     0.016     0.034    0.043
``g_context`` 0 to 4       0.288     0.290
``u_engine``               1.345     1.354
top units                                      1.921    1.917
flat cells                 0.234     0.246     0.354    0.359
four partitions                                260.620  99.646
total                      65.155    24.912    276.177  108.538
========================== ========= ========= ======== ========

The gates save 40.1 mW in each partition and 6.5 mW at the top, 167.6 mW
(60.7%) in all. The rest of the change is the layout's: the partition's
clock tree has 22 buffers fewer (0.20 mW), and its hold buffers draw
0.03 mW more.

Every regfile pin now pulses exactly as often as the macro is accessed:
256 write and 256 read pulses for each macro of each partition, 5,120 in a
partition and 20,480 in the block, which is the count that the
specification derives from the workload. At 2.70 pJ a pulse that is
64.5 uW a macro. The descriptor memories, which the workload does not
access, get no pulse at all. A gate that stayed open would show as pulses
beyond the access count, so this table, and not the goals alone, shows
that every gate works.

Layout
------

The gating was judged after the partition's clock tree in pwr-1, before
routing. The tree builder reported ``link_clk`` at 181.8 to 204.2 ps and
``east_clk`` at 183.9 to 212.7 ps, and put the gated regfile pins last, at
up to 223.3 ps (1.2: 167.0 to 186.9 ps and 194.7 to 204.7 ps, with the
regfile pins at up to 215.0 ps). Hold before repair was -80.9 ps (1.2:
-101.4 ps), and repair added 1,197 hold buffers (1.2: 1,175). Every gate
stands in its pair's pin channel. The routed partition's hold buffers take
8.64% of its cell area, as in 1.2.

Flat across both levels (rebuild-10), the regfile pins behind their gates
arrive 22.2 ps after the median partition register at SS and 7.7 ps at FF
on ``link_clk``, and 14.6 and 6.1 ps on ``east_clk``, where 1.2 had them
within 4 ps. The clock report passes with 77.4 ps of ``link_clk`` skew
(1.2: 89.0 ps), and flat hold is +12.5 ps at SS and +10.2 ps at FF (1.2:
+34.9 and +6.8 ps). The top's descriptor memory pins come at 331.3 and
337.1 ps at SS against the registers' median of 340.1 ps.

Further fixes
-------------

After gating, 80% of a partition's power is the fixed macro figure and 5%
the macro leakage, which no design change in this release moves. What the
layout could still recover is small:

- The endpoint engine's registers hold their value on an ungated clock for
  most cycles and draw 1.35 mW a partition. Most of that is the two
  response queues and the payload queue (640 registers, 0.93 mW), which
  take one entry at a time. Gating them by entry needs 32 more gates in
  each partition's engine, each a branch that the tree builder balances
  only coarsely against the free registers, for about 3.6 mW or 3.4% of
  the block. That is left for a later release.
- The clock tree draws 0.71 mW a partition and 0.84 mW at the top. It
  already fell by 0.20 mW with the memory pins behind gates.
- Hold and repair buffers draw 0.34 mW a partition and 0.45 mW at the top,
  and standard-cell leakage at TT is under 0.01 mW at each level, so Vt
  swaps by slack would save almost nothing at the corner of the figure.

Runs
----

========== ========================================================= ==========================
Run        What it did                                               Result
========== ========================================================= ==========================
pwr-1      both levels laid out with the gated RTL, whole sign-off   partition 24.91 mW, block
                                                                     108.51 mW; the top failed
                                                                     ``electrical``
pwr-2      top laid out again with the scan enable repair and the    ``electrical`` and
           descriptor gates sized up                                 ``slack`` pass
rebuild-10 clean ``make signoff`` with ``--record`` of 29096c5,      both PASS, every own
           6 threads, 26 min 35 s                                    check; 24.91 and 108.54 mW
rebuild-11 clean ``make signoff`` of the release commit cb4a0e8,     both PASS with the record
           6 threads, 26 min 26 s                                    check, every own check;
                                                                     layouts as in rebuild-10
rel-1.3    ``signoff run --release`` of both levels on rebuild-11's  both PASS, lock 3 of 3
           build, 8 threads, 14 min 39 s
========== ========================================================= ==========================

pwr-1's top failed the sign-off's slew check on 41 scan enable pins
(0.3385 ns against 0.32 ns at SS, on a branch of 40 loads behind a
``BUFx2``). The functional constraints hold ``scan_en`` at 0, so the flow's
repairs never see those nets. The top's shift-mode step now also repairs
slew on them with a 20% margin. With that alone, the descriptor memories'
``ICGx1`` gates, which no tree buffer drives behind, reached 0.3256 ns at
the memory pin, so those two gates are now ``ICGx3``.

Tests of the gates
------------------

The locked testbench passes on the gated RTL and netlists unchanged, with
the same throughput and latency figures as 1.2. The extra bench
(tests/bench/gating_tb.sv) adds stalls on either side, odd lengths, resets
in mid-traffic and both directions on one partition, and was seen to fail
on three one-line faults in the gates' enables. The memory wrappers assert
that a gated clock pulses only in an access cycle, and that assertion was
seen to fail on a copy whose IN write gate opened on ``filling`` alone.

The sign-off's mutants found four survivors in the partition (27 of 30 and
19 of 20 caught, 1.2: 28 of 30 and 20 of 20) and one at the top (30 of 30,
19 of 20, as in 1.2). Two of the partition's and the top's one are 1.2's.
The two new ones lie in the gates' enables:

- 4 holds ``wen_in`` of one OUT regfile at 1 behind its gate. The gate
  still opens only when the real enable is set, so the macro sees an edge
  only with a real write, and nothing changes at any port.
- 96 opens an IN write gate on ``filling`` alone. The extra pulses come
  with ``wen_in`` low and change no state. The wrappers' assertion catches
  this, but the sign-off simulates mutants without assertions.

Neither can be told apart at the ports, so no test at the ports is left to
write for them, and both stay listed as survivors.

What was not checked
--------------------

- Glitch power and power at the slow and fast corners.
- Control transfers, retries and CONFIG loads are not in the workload, so
  the descriptor memories' pulses in use are not measured.
- The memories' power is their Liberty's and the fixed figure, not a model
  of the macros' real currents.
