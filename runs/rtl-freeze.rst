RTL freeze
==========

The RTL is frozen as of commit 76cde82 (the last RTL change, the park
register in tx_builder). The runs that called for the last changes:

=============================== ========================================== =============
Change                          Reason                                     Commit
=============================== ========================================== =============
CONTEXTS set to 5               first synthesis, synthesis-contexts        3229fa5
clear answered through the      protocol model finding 1                   b3db9bd
response queues
OUT and IN response queues,     bench-1: 666 link cycles per OUT packet    b3db9bd
header packets first
IN ERDY tied to the next        testbench and interface reading, protocol  f531d04
unsent packet                   model finding 4
park register in tx_builder     bench-2: 544 link cycles per OUT packet    76cde82
=============================== ========================================== =============

At freeze both levels are routed, the partition passes its whole sign-off
(signoff-p2), the top passes every check but static IR drop (signoff-t2),
the testbench covers 99.3% of lines and 99.2% of branches, and the
mutant bars are met at both levels.

Any later RTL change needs a reason from a report, a review or a failing
test.

Changes after the freeze
------------------------

The sign-off goals added two single-endpoint throughput figures, and the IN
figures missed: 531 link cycles per packet for the mixed workload and 539
for a single IN endpoint (bench-3), against 530. Those misses are the
reason for the changes below. The rule went into the interface and the
specification first, then into the protocol models (model-1) and the
testbench, and it had a review of its own (design review, *Review of the IN
end-of-burst rule*).

=============================== ========================================== =============
Change                          Reason                                     Commit
=============================== ========================================== =============
IN burst ends after the         bench-3: 531 mixed, 539 single IN,         4789fb7
payload, with a closing NRDY    limit 530
``rsp_eob`` port dropped        partition sign-off signoff-p3: a constant  a76fc87
                                output flagged by the structure,
                                electrical and equivalence checks
whole 5-bit ``nump`` to the     review finding T1: a grant of four or      428dc5a
partitions                      more IN packets ended after three
=============================== ========================================== =============

After these changes the testbench reads 528 cycles per mixed IN packet, 525
per mixed OUT packet, 527 for a single IN endpoint and 520 for a single
OUT endpoint (bench-4), and both levels were laid out again from the
changed RTL.
