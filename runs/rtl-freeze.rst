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
test. One candidate is known: the IN throughput of 531 link cycles per
packet (bench-3) against 530. Deciding ``eob`` when the data packet enters
the partition's ``rsp`` register measured exactly 530 on a copy of the
RTL; it changes the hardened partition and the interface's wording of the
``eob`` rule, so it waits for its own review and re-hardening.
