Workload throughput, bench-1 to bench-4
=======================================

bench-1 (RTL 83c7e33) measured 666 link cycles per 1,024-byte OUT packet
and 527 per IN packet in the workload run, against 530 for each. The
testbench showed OUT ACKs waiting behind whole 520-word IN data packets,
first in the partition's single response queue and then in tx_builder's
round-robin over the partitions, so the host's window of two packets ran
dry and the bound of four outstanding requests held ``link_rx_ready`` low
for 2,538 of 20,258 cycles.

The partition now has one response queue for OUT contexts and one for IN
contexts, with the OUT queue offered first, and tx_builder sends header
packets ahead of data packets at each packet boundary. Order on each
endpoint is kept.

======= ========= ========== ========== =========== ===========
Run     RTL       OUT cycles IN cycles  Single OUT  Single IN
======= ========= ========== ========== =========== ===========
bench-1 83c7e33   666        527        520         539
bench-2 5939167   544        531        520         539
bench-3 76cde82   526        531        520         539
bench-4 428dc5a   525        528        520         527
======= ========= ========== ========== =========== ===========

bench-2 ran the testbench adapted to 5 contexts, whose mix covers more
endpoints. Both figures of bench-2 are still over 530, and so is the
single IN endpoint. Their causes are not yet read from the traces. The
single IN endpoint's shortfall is explained by the specification's
*Protocol models* section: with two slots and a host that acknowledges 100
cycles after a packet, every second packet ends a burst.

bench-2's OUT shortfall came from an IN data packet waiting at a
partition's port, which blocked the OUT ACKs queued behind it, while
tx_builder's grant one packet ahead left no room: the host's window ran
dry and the bound of four outstanding requests held ``link_rx_ready`` low
for 512 cycles. tx_builder now parks a granted data packet in a register
of its own at once and holds that partition's IN-context answers until it
has gone. bench-3 measures 526 OUT and 531 IN.

In bench-3's IN window ``link_tx`` is never idle. Per IN packet it carries
520 words of data packet, 6.0 to 6.4 words of OUT ACKs and 4.1 to 4.4
words of IN ERDYs: 28 of 32 IN data packets end a burst, because the
next packet is rarely held when a packet is chosen. A trial on a copy of
the RTL that decides ``eob`` when the packet enters the partition's
``rsp`` register saved 4 of those 28 ERDYs and measured exactly 530; it
changes the hardened partition and was not applied.

bench-4 ran after the IN burst rule changed (the burst ends after the
payload, with a closing NRDY when the next packet is late). The single IN
endpoint no longer ends every second burst: its packets run back to back,
and the 7 cycles over 520 are the host's request at the end of each grant
of two. In the workload run 1 of 19 IN packets in the measured window is
followed by an NRDY (``in_nrdys_per_packet`` 0.05), against the
specification's bound of three in ten. Request response stays 8 cycles and
the ERDY loop -6 (the ERDY leaves before the bridge takes the last beat).
