IN throughput at its limit
==========================

The testbench's workload run measures the mixed IN throughput between the
ninth and the 28th of its 32 good IN data packets, so that the ramp at the
start and the drain at the end stay outside. ``link_tx`` is never idle in
that window, and the figure ``in_packet_cycles`` is the window's length in
link cycles divided by its 19 packets, rounded up. ``in_nrdys_per_packet``
counts the IN NRDYs that arrive inside the same window. rebuild-17 signed
off 2.0 at 530 against a limit of 530 and 0.16 NRDYs per packet (3 of 19),
where 1.5 read 528 and 0.05 (1 of 19).

Both releases send the same NRDYs. The runs below trace every NRDY in the
simulator on copies of both RTLs, and 2.0 does not send more of them than
1.5. Two of its ramp NRDYs leave later and fall inside the window.

NRDYs per endpoint
------------------

Each run sends 18 IN NRDYs. Eight answer the first request to each
endpoint, before the bridge has delivered any packet (start). Six close a
burst while the bridge is still filling the endpoints' second slots (ramp).
Four close the burst after an endpoint's fourth and last packet (end).

======== ========= ========= ================ ========= ================
Endpoint Partition 1.5, sent 1.5, in window   2.0, sent 2.0, in window
======== ========= ========= ================ ========= ================
IN 1     0         3         0                3         1 (ramp, 7,005)
IN 2     0         3         1 (end, 14,890)  3         1 (end, 15,477)
IN 3     1         3         0                3         0
IN 4     1         1         0                1         0
IN 5     2         3         0                3         0
IN 6     2         1         0                1         0
IN 7     3         3         0                3         1 (ramp, 6,461)
IN 8     3         1         0                1         0
All                18        1                18        3
======== ========= ========= ================ ========= ================

Cycles are those of the NRDY's first word on ``link_tx``. The window runs
from 5,923 to 15,941 in 1.5 (in-nrdy-1) and from 6,460 to 16,528 in 2.0
(in-nrdy-2).

Cause
-----

An open burst's closing NRDY is decided when the last payload word of the
endpoint's packet leaves the partition's port, and each partition sends its
IN responses in decision order. In 2.0's workload the host's requests reach
the two IN endpoints of one partition together (IN 1 and 2 at cycles 1,641
and 1,647, IN 3 and 4 at 2,693 and 2,699, and so on). The second
endpoint's data packet is decided at its request and waits in the IN queue
ahead of the first endpoint's NRDY, so the NRDY follows that whole packet
on ``link_tx``. That packet can itself wait, because ``tx_builder`` grants
one data packet at a time, round-robin over the partitions. IN 2's NRDY
waited instead behind two OUT ACKs of its own partition, whose OUT queue is
offered first, until IN 3's data packet had let four header packets pass
(the interface, *Where requests meet*).

============== ================ ================ ================ ================
Ramp NRDY      1.5, decided     1.5, sent        2.0, decided     2.0, sent
============== ================ ================ ================ ================
IN 1           1,126            1,148            2,170            2,707
IN 2           2,171            2,182            2,702            3,257
IN 3           2,703            4,836            3,252            5,373
IN 5           3,235            3,246            3,796            5,917
IN 7           3,767            3,778            4,328            6,461
IN 1, again    4,299            4,310            4,848            7,005
============== ================ ================ ================ ================

In 1.5 only IN 3's NRDY met a data packet of its partner in this way. In
2.0 all six leave between 537 and 2,157 cycles after their decision, and
the last two arrive just after the ninth good packet opens the window, IN
7's one cycle after it.

The pairing comes from the workload, not from the RTL. The host sends its
requests only between OUT data packets on ``link_rx``, and 2.0's workload
loads the descriptors and selects the configuration before any data, so its
first IN request leaves at cycle 1,067 instead of 13. That moves the host's
gaps against the bridge's IN deliveries (one packet about every 260 cycles,
IN 1 to IN 8 in turn), so that two endpoints of one partition become due in
the same gap. 1.5's RTL under 2.0's testbench (in-nrdy-3) sends the same
``link_tx`` sequence, 121 of its 123 packets exactly 6 cycles earlier, and
reads 530 and 0.16. The 6 cycles are the ACK of SET_CONFIGURATION, which
2.0 checks against the loaded configuration descriptor. The ENDPOINT_HALT
answer path in ``tx_builder`` therefore adds no NRDY and no delay in this
run.

Words in the window
-------------------

Because ``link_tx`` is busy throughout the window, every word sent in it
counts. The control reads that 2.0 added to the workload cost 38 words (two
reads, each a 6-word ACK of the SETUP and a 13-word data packet of 9
bytes). The two ramp NRDYs and one ERDY that moved into the window cost 18
words, and one OUT ACK fewer falls inside it.

================================= =============== =================== ===============
Words on ``link_tx`` in the       1.5             2.0 without control 2.0
window (packets)                  (in-nrdy-1)     reads (in-nrdy-5)   (in-nrdy-2)
================================= =============== =================== ===============
IN data packets                   9,880 (19)      9,880 (19)          9,880 (19)
OUT ACKs                          120 (20)        114 (19)            114 (19)
IN ERDYs                          12 (2)          18 (3)              18 (3)
IN NRDYs                          6 (1)           18 (3)              18 (3)
Control reads                     0               0                   38 (2)
Window, link cycles               10,018          10,030              10,068
``in_packet_cycles``              528             528                 530
``in_nrdys_per_packet``           0.05            0.16                0.16
================================= =============== =================== ===============

Margin
------

Since the figure is rounded up, 530 holds for a window of up to 19 x 530 =
10,070 cycles. 2.0's window is 10,068 cycles, which leaves 2 link cycles in
the whole window, or 0.1 cycle per packet. One more header packet inside
the window (6 words, an NRDY, an ERDY or an OUT ACK) makes the figure 531.
The control reads come every 6,061 cycles, so the window holds one or two
of them depending on their phase, and it holds two. A third inside it would
also fail the limit. The figure therefore moves with the workload's timing
(the length of the enumeration, the reads' period and phase, the host's
request gaps), while the RTL sets only how long a closing NRDY can wait
behind another endpoint's data packet. The testbench's own bound of three
NRDYs in ten packets fails at 6 of 19, so the NRDY figure has 2 NRDYs in
hand.

Order between endpoints is free at the link, so a partition that let a
closing NRDY pass another endpoint's queued data packet would send these
NRDYs about one packet earlier. That changes the hardened partition and was
not tried.

Runs
----

Each run is the testbench's ``+test=workload`` in the simulator
(``tools/bench_case.sh``, seed 1), on a scratch clone with ``$display``
lines added in the testbench for every IN reply, request, bridge delivery
and link_tx packet. In in-nrdy-1 to in-nrdy-3 ``endpoint_engine`` and
``tx_builder`` also print each NRDY decision, port take and grant. Untraced runs of the 1.5 and 2.0 clones
gave the same figures, which are also those of the sign-off in rebuild-15
and rebuild-17.

=========== =========================================== ==================================
Run         RTL and testbench                           Result
=========== =========================================== ==================================
in-nrdy-1   1.5 (f76bb1c), its own testbench            528, 0.05, BENCH PASS
in-nrdy-2   2.0 (0cc1375), its own testbench            530, 0.16, BENCH PASS
in-nrdy-3   1.5's RTL under 2.0's testbench             530, 0.16, BENCH PASS
in-nrdy-4   2.0's RTL under 1.5's testbench             fails at the first requests
in-nrdy-5   2.0, with the control reads left out        528, 0.16, fails its read check
=========== =========================================== ==================================

in-nrdy-4 fails by design. 1.5's testbench sends data before any
SET_CONFIGURATION, and 2.0 answers the first eight requests with a STALL.
in-nrdy-5 fails the testbench's check that the configuration descriptor was
read during the workload, which the edit removes, and its figures were read
all the same. The traced edits stayed in the clones. Only seed 1 was run,
and the sign-off's own simulator was not traced.
