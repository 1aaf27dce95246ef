Cornice-SA release notes
========================

Cornice-SA is released as one block, with both levels signed off together.
Each release below was signed off by a clean ``make signoff
SIGNOFF_FLAGS=--record`` beside the locked limits, which recorded its
figures, and then by a clean ``make signoff`` of its release commit, which
had to reproduce every recorded figure, and by the sign-off command's
release run on that build with the lock check applied.

Rebuilding a release
--------------------

To rebuild a release as it was signed off, check out its release commit and
run ``make signoff`` there. From 2.1 on it builds both designs.

======= ============== ============= ============= ===========
Release Release commit Record run    Clean rebuild Release run
======= ============== ============= ============= ===========
2.2     e4180d0        rebuild-31    rebuild-32    rel-2.2
2.1     4e43537        rebuild-21    rebuild-22    rel-2.1
2.0     6dfd00f        rebuild-17    rebuild-18    rel-2.0
1.5     f76bb1c        rebuild-14    rebuild-15    rel-1.5
1.4     bbf9bda        rebuild-12    rebuild-13    rel-1.4
1.3     cb4a0e8        rebuild-10    rebuild-11    rel-1.3
1.2     d4e0d29        rebuild-8     rebuild-9     rel-1.2
1.1     b533dc2        rebuild-6     rebuild-7     rel-1.1
1.0     99851e1        rebuild-5     none          on rebuild-5
======= ============== ============= ============= ===========

Release 2.2
-----------

Release 2.2 mends three faults of 2.1's RTL at both sizes, in the tops'
units alone, and lays both tops out again (run record *Mends for release
2.2*):

- The bridge could keep an old SEL value for good after 16 SET_SEL stores
  between two loads, during an east reset or while it held a SEL beat,
  because the east side compared a 4-bit count of stores. A stored value
  is now flagged until the east side loads it, and the latest loaded value
  stays owed until the bridge takes it.
- The STALL of an endpoint 0 data packet with no data stage owed could
  leave ahead of an earlier endpoint 0 answer while ``link_tx_ready`` was
  low. It now waits for that answer, and an endpoint 0 request waits for
  an owed endpoint 0 STALL.
- The register files' clock-pulse assertion fired in scan shift, where the
  test enable holds their gates open. It now allows the test enable.
  Synthesis does not see it, and both partitions' netlists, final DEFs and
  LEF abstracts are byte-equal to 2.1's.

The clock report now counts the register that drives ``east_clk_out`` as a
``link_clk`` sink. Counted, 2.1's layouts read 122.3 ps (base) and
123.3 ps (derivative) at SS against the 100 ps limit (rebuild-28). The
tops' tree stage now delays every top sink that comes more than 84 ps
before its clock's latest sink at SS: the forwarding register, the
descriptor memories and any top flop of ``link_clk`` or ``east_clk``. The
flow repairs the link inputs' setup against a budget 45 ps later than the
constraints give, since the flat analysis counts their budget from a mean
arrival that includes the partitions' registers.

rebuild-31 (commit ce83699, 6 threads), a clean ``make signoff
SIGNOFF_FLAGS=--record``, signed off all four levels: ``endpoint_partition``
and ``endpoint_partition_c4`` with 28 checks, ``cornice`` and
``cornice_c4`` with 29. Every own check, scan shift and four-state
simulation passed at both sizes. Its tops are byte-equal to exp-47's, the
trial that measured the new tree stage (run record, *Closing the three
misses*). The release commit is e4180d0. rebuild-32 laid it out again from
a clean clone at six threads, and all four final DEFs and both partition
LEFs matched rebuild-31's byte for byte. rel-2.2, the release run of all
four configurations on rebuild-31's build with the release commit's files,
signed off all four (``endpoint_partition`` and ``endpoint_partition_c4``
with 29 checks, ``cornice`` and ``cornice_c4`` with 30), with the record
check passed at each, in 76 min 5 s. ``make handoff`` delivered 24 files
for each design, and the pin tables read from its LEF abstracts are those
of 2.1.

====================================== =================== ================ ================
Figure                                 2.1 (base / deriv.) Base, 2.2        Derivative, 2.2
====================================== =================== ================ ================
Top's own setup / hold, sign-off       +40.4 / +14.3,      +56.1 / +16.9 ps +64.5 / +15.9 ps
                                       +35.3 / +13.4 ps
Flat ``link_clk`` setup, SS            +43.5 / +41.0 ps    +22.4 ps         +68.3 ps
Flat hold, FF                          +16.3 / +13.4 ps    +16.9 ps         +13.5 ps
Flat ``link_clk`` skew, SS             122.3 / 123.3 ps    93.9 ps          93.7 ps
Flat ``east_clk`` skew, SS             54.3 / 35.0 ps      48.6 ps          88.8 ps
Hold buffers, top                      7.20% / 6.71%       6.38%            5.61%
Power, block, TT                       108.989 / 91.298 mW 108.853 mW       91.262 mW
Static drop, top                       0.25% / 0.25%       0.25%            0.31%
====================================== =================== ================ ================

Changes for the chip team in 2.2:

- The SEL value and endpoint 0 order follow the interface as written
  (*Cornice-SA interface*, *East packets*, *Control endpoint*). No port,
  pin, clock or budget changes.
- The tops' LEF abstracts, Liberty views, netlists and GDS are new. The
  partitions' are 2.1's.
- ``east_clk_out`` reaches its port 408.6 to 473.6 ps after the
  ``link_clk`` port at SS in the base and 393.6 to 454.7 ps in the
  derivative (211.0 to 244.2 and 202.5 to 233.9 ps at FF).

Verification limits of 2.2, beside those of 2.1 that still hold:

- The four runs of the project's testbench that show the three faults
  (``make extra-cases``) are not in the sign-off bench, which allows 12
  runs and has 12. They count neither for its coverage and mutants nor for
  its gate-level runs, and the shift case does not run at gate level,
  because the top units' protocol assertions have no scan-mode exception
  (tests/README.rst, *Extra cases*).
- The project's simulator fails the derivative's ``control`` run, on 2.1's
  RTL too, where the sign-off's simulator passes it (tests/README.rst,
  *Known misses*).
- The hold cells' goal of 5% is missed at every level (*The hold recovery
  after 2.1*). The limit of 10% is met.
- The flat ``link_clk`` skew is 93.9 and 93.7 ps against 100 ps, and the
  derivative's ``east_clk`` skew 88.8 ps. Flat timing read the delayed
  sinks up to 10 ps further from the latest sink than the tree stage did.

The hold recovery after 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hold recovery was tried for 2.2 before these mends and withdrawn, and
its flow changes did not reach 2.2. What stayed from the work is the breakdown of 2.1's
hold cells (``make hold-breakdown``), the measurement of what the top
delivers at the partition's inputs (``make port-arrival``), the proofs of
the surviving mutants (``make mutant-equiv``), the scan shift check on
routed netlists, the folded strap trimming of the tops, and the clean
layouts of 2.1's release commit (rebuild-22).

The recovery's clean record run, rebuild-27 (c65c5b5), signed off both
partitions and the base's top. It failed sign-off setup at the
derivative's top, -17.2 ps at SS on 18 endpoints from ``link_tx_ready``
to ``link_tx_data``, and the own checks at both tops: flat setup -15.2 ps
(base) and -35.9 ps (derivative) on the same paths, and flat ``link_clk``
skew 101.2 ps at the base's top. Its hold cells against 2.1:

============================== =============== ============== =====================================
Level                          2.1, rebuild-21 rebuild-27     Goal of 2.2
============================== =============== ============== =====================================
``endpoint_partition``         9.21%           7.7%           5%, missed
``cornice``                    7.20%           2.8%           5%, met
``endpoint_partition_c4``      8.87%           7.4%           5%, missed
``cornice_c4``                 6.71%           4.5%           5%, met
============================== =============== ============== =====================================

The partitions missed because their input hold cells stay (sign-off wants
a block's input minimum at 0 or below) and the register files' 50 ps
write hold could be met by clocking them earlier only where the skew
margin allowed. *Hold recovery* in runs/ gives every run and cause, and
the review findings are K1 to K11 in the design review.

Release 2.2 keeps 2.1's partitions (9.21% and 8.87%), and its tops come
to 6.38% and 5.61%, so the 5% goal stays missed at every level.

Release 2.1
-----------

Release 2.1 adds the four-context derivative beside the unchanged 2.0 base.
The derivative, ``endpoint_partition_c4`` placed four times in
``cornice_c4``, is the statement of work's planned point: two OUT and two IN
contexts per partition, OUT and IN endpoints 1 to 8, eight register files
per partition and 34 memories in the block, in a die of 179.280 x 237.600
um (42,597 um², against the base's 48,636 um²). Both designs are built,
tested and signed off from one checkout, and ``make signoff`` lays out both
sizes side by side.

rebuild-21 (commit 7ccd3e4, 6 threads, 62 min 27 s), a clean ``make signoff
SIGNOFF_FLAGS=--record`` beside the locked limits, signed off all four
levels: ``endpoint_partition`` (28 checks), ``cornice`` (29),
``endpoint_partition_c4`` (28) and ``cornice_c4`` (29). Every own check,
scan shift and four-state simulation passed at both sizes. Two clean runs
before it failed the derivative and were mended: rebuild-19 at the outline
check (59.1% against 59%), and rebuild-20 in the top's routing at the
partitions' east pins (release record *Release 2.1: the four-context
derivative beside the 2.0 base*). The release commit is 4e43537. rel-2.1,
the release run of all four configurations on rebuild-21's build, signed off
all four (``endpoint_partition`` and ``endpoint_partition_c4`` with 29 checks,
``cornice`` and ``cornice_c4`` with 30), with the record check passed at
each, in 45 min 2 s.
``make handoff`` delivered 24 files for each design. The clean rebuild of
the release commit was not run before the release. It was run afterwards
as rebuild-22, which laid out the release commit again and matched all
four final DEFs and both partition LEFs byte for byte, without repeating
the sign-off runs (*Clean layouts of release 2.1's commit*).

The base is 2.0 as released. Its synthesized netlists, both final DEFs and
both LEF abstracts are byte-equal to rebuild-17's, and its record check
passes on the 2.0 rows. The derivative's RTL is the base's, written by
``scripts/derive_c4.py`` with new module names and ``CONTEXTS`` = 4, apart
from one rule of ``tx_builder`` that follows the size: below five contexts
a parked data packet holds back only its own endpoint's IN answers. With the
base's rule the derivative's mixed IN figure read 531 link cycles against
530, because OUT ACKs waited behind the held answers and fell in the
measured window. The narrower rule gives 529.

Changes for the chip team in 2.1:

- A second hard block, ``cornice_c4``, with the same ports, pins per edge,
  clocks, constraints, budgets and packet formats as ``cornice``, in its
  own outline (*Cornice-SA integration notes*, *Four-context derivative*).
- Its bridge must load descriptors for four endpoints per interface, OUT
  and IN endpoints ``2p+1`` and ``2p+2`` in interface ``p`` (*Cornice-SA
  interface*, *Endpoints*). Numbers 9 to 15 get STALL on the link and are
  dropped from the bridge.
- The hand-off has a folder for each design.

Verification limits of 2.1, beside those of 2.0 that still hold:

- The clean rebuild of 2.1's release commit was run only after the
  release, as layouts (rebuild-22). They matched rebuild-21 byte for
  byte, and the sign-off runs were not repeated on them.
- The derivative's IN figure meets its limit only through ``tx_builder``'s
  narrower hold, which the base does not have. The base stays at 530, its
  limit, with 2 link cycles to spare (*IN throughput at its limit*).
- The derivative's routed partition fills 58.5% of its core and its die is
  6,493 um² against a goal of 6,500 um², so a netlist that grows by about
  1% would take either past its limit.
- The derivative's hold buffers stand at 8.87% in the partition, and one
  other placement of the same outline gave 9.8% (c4-part-4), so the share
  moves by about a point between layouts.
- The derivative's settings ``LINK_INPUT_HOLD_KEEP``,
  ``CLOCK_PINS_AFTER_TRUNK`` and ``TRIM_EAST_STRAPS`` are off for the base.
  Each mends a cause found in the derivative's layout (*Layout of the
  four-context derivative*). They were not tried on the base, because its
  layouts must stay byte-equal to 2.0's.
- The queue proofs assume that the response queues never overflow, as the
  RTL asserts, and leave the word registers' clock gating and the engine's
  other assertions out (*Queue proofs*).
- The partition mutants leave survivors 3, 4 and 99 in the base and 4, 11
  and 98 in the derivative (11 and 98 are the base's 3 and 99), and the
  control survivor 98 at the base's top. None of them changes anything at
  the ports (tests/README.rst, *Mutant survivors*).
- The USB 3.2 text is still not on the build machine, so the chapter 9
  citations were not checked against it.

Release 2.0
-----------

Release 2.0 is a new base for both levels, laid out again from RTL in the
chip floorplan of 1.5. Its RTL takes in the two metal spins of 1.4 and 1.5
and answers the chapter 9 requests that 1.5 listed as departures. These are
ENDPOINT_HALT with a halt state for each data endpoint, SET_SEL with its
data stage and a new SEL packet to the bridge, GET_INTERFACE and
SET_INTERFACE, STALL for interfaces and endpoints that the configuration
lacks and for the PTM status type, SET_CONFIGURATION checked against the
loaded configuration descriptor, and data endpoints that answer only in the
configured state (*Cornice-SA interface*). The spare cells are placed in
the floorplan, and the three thin figures of 1.5 are won back at their
causes (run record *Release 2.0: a new base for both levels*).

rebuild-17 (commit 59ad774, 6 threads, 34 min 42 s) signed off
``endpoint_partition`` (28 checks) and ``cornice`` (29), and every own
check, scan shift and four-state simulation passed. At 2.0 the lock held
the two levels' limits alone, and the configurations of the 1.4 and 1.5
spins left main. rebuild-16, the clean rebuild before it, signed off both
levels but failed the flat clock report (``link_clk`` skew 111.4 ps), which
the sized trunk of the top's tree mended. rebuild-18 (6 threads, 35 min
36 s) passed every step, with the record check passed at both levels, and
reproduced both final layouts byte for byte. rel-2.0 passed at both levels
(8 threads, 22 min 15 s).

The release's own margins were set before the layouts and all were met on
the routed layouts of rebuild-17. The partition's own setup at SS is
+53.8 ps (at least +50 ps). The flat skew of ``link_clk`` and ``east_clk``
is at most 82.4 ps at SS and FF (at most 85 ps). Hold at FF is +14.3 ps in
the top's own sign-off and +16.3 ps flat (at least +10 ps). Each was won
back at its cause. The partition's setup came from the spares placed before
global placement and from the queue count's registered flags. The skew came
from the descriptor memories' clock buffers and the sized trunk of the
top's tree. The hold came from holding the forwarding flop's branch from
the clock tree on, and from repairing the link inputs against an earlier
input.

Changes for the chip team in 2.0:

- Every view of both levels is new, apart from the LEF abstracts. Pins,
  pin order, outline, die, channels and the power grid are those of 1.5,
  and both levels' LEF abstracts are byte-equal to 1.5's (the hand-off of
  rebuild-18 against rebuild-15's, see *Cornice-SA integration notes*).
- Data endpoints answer only in the configured state. A packet or host ACK
  to a data endpoint before SET_CONFIGURATION, after SET_CONFIGURATION 0
  or after a link reset, or to an interface that the configuration lacks,
  gets STALL.
- SET_CONFIGURATION is checked against configuration descriptor index 0,
  which the bridge loads. A value that the descriptor does not hold, or a
  descriptor that is missing, short or holds 0 or more than four
  interfaces, gets STALL and changes nothing. The bridge must load
  ``bNumConfigurations`` 1, interface ``i`` with exactly partition ``i``'s
  endpoints, alternate setting 0 alone and no remote wakeup, and must not
  load descriptors while the host configures the device.
- SET_FEATURE (ENDPOINT_HALT) halts a data endpoint. Its packets get STALL
  until CLEAR_FEATURE (ENDPOINT_HALT), SET_INTERFACE, SET_CONFIGURATION or
  a link reset, and GET_STATUS reports the halt. The partition's ports are
  unchanged. The host must send the acknowledgments that it owes before a
  SETUP that clears an endpoint (*Cornice-SA interface*, *IN endpoints*).
- SET_SEL is taken with its six-byte data stage, and the bridge receives
  the values as a SEL packet (``kind`` 4) on ``east_tx``, which it must
  accept.
- GET_INTERFACE answers alternate setting 0, and SET_INTERFACE to setting 0
  is acknowledged and clears the interface's endpoints. GET_STATUS with the
  PTM status type, or with reserved ``wIndex`` bits, gets STALL.
- After SET_CONFIGURATION, SET_INTERFACE, SET_SEL or an ENDPOINT_HALT
  request, ``link_rx_ready`` stays low until the SETUP's answer has left.
- Spare cells stand in both levels in the groups and mix of 1.4, now
  placed in the floorplan, and all are free.

Known limitations. LTM_ENABLE is refused, and no function remote wake is
offered (*Cornice-SA interface*, *Known limitations*).

Verification limits:

- The memories have typical views only, so paths to them and their power
  are estimates.
- The spares are on no scan chain (structural fault counts in the
  specification's *Spare cells*).
- The mutants leave survivors 3, 4 and 26 (``all``) and 99 (``control``) in
  the partition, and 6 (``all``) and 98 (``control``) at the top. Survivor
  26 is the queue count's room flag, which needs a response queue of five
  entries that the top never builds. Survivor 6 is the top's wait for a
  parked answer before a halt, which no test parks.
- The restructured queue count is proved equal to its own synthesis but
  not to the 1.5 engine. The proof against 1.5 found a counterexample
  through a queue overflow that the RTL asserts away, and then gave no
  answer, so that equality rests on the testbenches, which give the same
  cycle counts.
- The flow repairs the link inputs' hold against an input 30 ps before its
  budget. Sign-off times the budget as the constraints give it.
- The DRC deck ran on 36 of the partition's 84 windows and 99 of the top's
  494.
- The testbench can't see the stored device address, which has no port.
- The chapter 9 sections that the interface cites, and the answers for
  data endpoints outside the configured state and for the PTM status type,
  were taken from the specification's structure as known. Its text is not
  on the build machine and was not checked.
- The design review of the 2.0 plan ran after a first RTL of the plan had
  been written. The RTL was brought to the review's fixes before the
  testbench and the message model judged it.
- The trial ECO of 1.2's size was mapped onto the spares twice, not laid
  out, timed or simulated (*Metal-only ECOs*).

Release 1.5
-----------

Version 1.5 is a second metal-only spin of the 1.4 ECO top, with the 1.4
partition. rebuild-14 (commit d5c4088, 6 threads, 63 min 41 s) signed off
``endpoint_partition`` (28 checks), the base top ``cornice`` (29), the 1.4
ECO top ``cornice_eco`` (30) and the spun top ``cornice_eco2`` (30), and
every own check, scan shift and four-state simulation passed on every top.
rebuild-15 (6 threads, 68 min 48 s) passed every step, with the record
check passed at each level, and reproduced all four final layouts byte for
byte. rel-1.5 passed for all four configurations (8 threads, 41 min 42 s).
Nothing was pending.

Changes for the chip team in 1.5:

- SET_ADDRESS and SET_CONFIGURATION are taken only with ``bmRequestType``
  0x00, and GET_CONFIGURATION and GET_DESCRIPTOR only with 0x80. Any other
  form gets STALL and changes nothing, so SET_CONFIGURATION with 0x80 no
  longer drops the configuration or U1 and U2 enable.
- GET_STATUS to an interface (0x81) or to a data endpoint (0x82), and
  CLEAR_FEATURE (ENDPOINT_HALT) of a data endpoint, get STALL outside the
  configured state. That is before the first SET_CONFIGURATION with a value
  other than 0, after SET_CONFIGURATION 0 and after a link reset. Endpoint 0
  is answered in every state.
- The closing NRDY of an IN burst is decided when the top takes the last
  payload word of the latest data packet, or a zero-length packet's
  response, from the partition (*Cornice-SA interface*, *IN endpoints*). A
  packet that becomes held between that take and the departure of the word
  or header from ``link_tx`` may be answered with the NRDY and an ERDY. 1.4
  behaves the same way, although its interface placed the decision at
  ``link_tx``.
- The partition's views are those of 1.4. The files are byte-equal, apart
  from the dates in its GDS and SPEF. The top's LEF abstract and SDC are
  those of 1.4, and its GDS, netlist, SPEF and Liberty are new. The spin
  used 47 more spares, so 580 gates and all 36 flip-flops remain at the
  top, and all 231 cells in each partition.

Known limitations (as listed in the *Cornice-SA interface*). In the
configured state GET_STATUS to an interface above 3 or to an endpoint that does not exist
answers two bytes of 0, and SET_CONFIGURATION stores a value that no
descriptor has. GET_INTERFACE and SET_INTERFACE get STALL, and the data
endpoints carry packets before SET_CONFIGURATION. SET_SEL and SET_FEATURE
(ENDPOINT_HALT) get STALL, LTM_ENABLE is refused, no function remote wake
is offered, and GET_STATUS with the PTM status type was not checked against
chapter 9.

Verification limits. The memories have typical views only, so paths to
them and their power are estimates. The spares are on no scan chain (fault
counts in the specification's *Spare cells*, structural). The mutant
survivors are those of 1.4. The DRC deck ran on 36 of the partition's 84
windows and 99 of each top's 494. The testbench can't see the stored device
address, which has no port. The make rules now rebuild the top's synthesis
on a new partition view (run views-1, in the run record *Release 1.5: the
IN burst case and the second metal spin*).

Figures of the handed-off 1.5 top (rebuild-14), against the limits of the
targets table:

============================== ======================================
Target                         1.5
============================== ======================================
Power, sustained workload, TT  25.0 mW partition, 108.8 mW block
Link clock, setup, flat        +22.7 ps
East clock, setup, flat        +88.8 ps
Hold, flat                     +19.2 ps (SS), +2.1 ps (FF)
Top's own sign-off slack       +36.1 ps setup, +2.1 ps hold
Partition's own sign-off slack +22.7 ps setup
Scan shift, 100 MHz            setup +781.0 ps, every chain flushes
                               (8 of 8, 40 of 40)
Insertion delay, flat          439.0 ps link, 416.7 ps east
Skew per clock, flat           98.5 ps link, 48.1 ps east
Clock pins of a partition      up to 22.7 ps at FF, 17.6 ps at SS
Hold buffers                   8.02% partition, 4.40% top
SLVT share                     1.92% partition, 1.80% top
Request response, ERDY loop    8, -6
Throughput, mixed              525 OUT, 528 IN
Throughput, one endpoint       520 OUT, 527 IN
Partition outline, die area,   the same as 2.0's
channels
Static IR drop                 0.23% partition, 0.24% top, 0.47% sum
Mutants caught                 30 of 30 and 19 of 20 at the top, 27 of 30
                               and 19 of 20 in the partition
Coverage                       99.8%, 99.7% top
Spare cells left               580 gates and 36 flops at the top, all
                               231 in each partition
============================== ======================================

Release 1.4
-----------

Version 1.4 puts spare cells into the base layers of both levels and makes
three chapter 9 fixes of endpoint 0 as a metal-only ECO on the routed base
top. rebuild-12 (commit bacd114, 6 threads, 45 min 33 s) signed off
``endpoint_partition`` (28 checks), the base top ``cornice`` (29) and the
ECO top ``cornice_eco`` (30), and every own check, scan shift and
four-state simulation passed on both tops. rebuild-13 (6 threads, 44 min
55 s) reproduced every recorded figure and all three layouts byte for byte.
rel-1.4 passed for all three configurations (8 threads, 25 min 0 s).

Changes for the chip team in 1.4:

- A class, vendor or reserved request (``bmRequestType`` bits 6:5 not 0)
  is answered with STALL and changes nothing. 1.3 decoded it as the
  standard request of its ``bRequest``, so a class SET_REPORT (0x21/0x09)
  dropped the configuration and cleared every data endpoint.
- GET_STATUS is answered only for ``bmRequestType`` 0x80, 0x81 and 0x82,
  and with STALL otherwise (1.3 answered two bytes of 0).
- CLEAR_FEATURE (ENDPOINT_HALT) with ``wLength`` other than 0, or with a
  bit of ``wIndex`` set outside bit 7 and bits 3:0, is answered with STALL
  and clears nothing (1.3 acknowledged it and cleared the endpoint).
- Spare cells stand in both levels, 756 in 36 groups at the top and 231 in
  11 groups in each partition (*Cornice-SA integration notes*). The ECO
  used 57 of the top's, so 699 remain there and every partition spare is
  free.
- Every view is new, because both levels were laid out again. Pins, pin
  order, outline, die, channels and the power grid are those of 1.3, so the
  block drops into the same chip floorplan. Against the 1.4 base top, the
  ECO changed only M1 to M5 and V1 to V4, and the LEF abstract is the same.

Known limitations (as listed in the *Cornice-SA interface*). GET_STATUS
to an interface above 3 or to an endpoint that does not exist answers two bytes of 0, and
requests to a data endpoint are not refused before SET_CONFIGURATION.
SET_ADDRESS, SET_CONFIGURATION, GET_CONFIGURATION and GET_DESCRIPTOR are
taken with any direction and recipient. SET_SEL and SET_FEATURE
(ENDPOINT_HALT) are answered with STALL, LTM_ENABLE is refused, and no
function remote wake is offered.

Verification limits. The memories have typical views only, so paths to
them and their power are estimates. The spares are on no scan chain, so
4,400 of the ECO top's 119,642 stuck-at fault sites (3.7%) and 1,452 of
each partition's 72,834 (2.0%) can't be tested by scan (a structural
count). The mutant survivors are those of 1.3, four in the partition and
one at the top. The DRC deck ran on 36 of the partition's 84 windows and
99 of each top's 494.

Release 1.3
-----------

Version 1.3 gates every memory clock pin by access and takes release 1.2's
control endpoint change into the RTL. Both levels are laid out again from
RTL at 1.2's targets, with the same outline, die, channels, pins and power
grid. rebuild-10 (commit 29096c5, 6 threads, 26 min 35 s) signed off
``endpoint_partition`` (28 checks) and ``cornice`` (29), and every own
check passed. rebuild-11 (6 threads, 26 min 26 s) reproduced every recorded
figure and both layouts byte for byte. rel-1.3 passed at both levels (8
threads, 14 min 39 s).

Power on the sustained workload at the typical corner (run record *Release
1.3: power recovery by memory clock gating*, and *Cornice-SA integration
notes*):

================ ========= ========= ========== ==========
Component (mW)   Partition Partition Block      Block
                 1.3       1.2       1.3        1.2
================ ========= ========= ========== ==========
internal         2.713     42.797    2.437      9.054
switching        0.907     1.062     1.187      1.235
leakage          1.292     1.296     0.267      0.267
clock            0.719     0.914     0.867      0.965
sequential       1.807     1.794     1.916      1.921
combinational    0.441     0.410     0.850      0.900
macro            21.945    62.037    104.904    272.391
total            24.912    65.155    108.538    276.177
================ ========= ========= ========== ==========

The block's lines other than macro and total are the top's own cells, and
its macro line counts the four partitions. Of a partition's 24.9 mW,
20.0 mW is the specification's fixed figure for its ten regfiles.

Changes for the chip team in 1.3:

- Every regfile clock pin and each descriptor memory's clock pin is driven
  through a clock gate that opens only in cycles that access that memory.
  There are 15 gates in each partition and 2 at the top. Nothing changes at
  the ports. In scan shift ``scan_en`` opens every gate.
- The three control endpoint registers that release 1.2 added by ECO are
  now on the scan chains like every other register.
- The layouts are new, so take every view of 1.3. Pins, outline, die,
  channels and the power grid are those of 1.2, so the block drops into
  the same chip floorplan. The ``link_clk`` insertion fell to 398.6 ps and
  its skew to 77.4 ps.

Known limitations (as listed in the *Cornice-SA interface*). GET_STATUS
with ``bmRequestType`` 0x00 or 0x83 answers two bytes of 0 where chapter 9
of the USB 3.2 specification calls for a STALL, and CLEAR_FEATURE
(ENDPOINT_HALT) ignores ``wLength`` and bits 15:8 and 6:4 of ``wIndex``.
Their fix changes the ports' behaviour and was left for a functional
release. SET_SEL and SET_FEATURE (ENDPOINT_HALT) are answered with STALL,
LTM_ENABLE is refused, and no function remote wake is offered.

Verification limits. The memories have typical views only, so paths to
them and their power are estimates. The power workload has no control
transfer, so the descriptor memories are not accessed in it. The sign-off's
mutants leave four survivors in the partition and one at the top. Two in
the partition and the top's one are those of 1.2. The other two are in the
new gate enables, which no run at the ports can tell apart, because a gate
passes a pulse only where an access would have made one. The DRC deck ran
on 99 of the top's 494 windows.

Release 1.2
-----------

Version 1.2 adds the link power management requests to endpoint 0 as a
functional ECO on the routed top of 1.1 (*Metal-only ECOs*, and the run
record *Release 1.2: functional ECO for the link power requests*). The
partition is that of 1.1 and keeps its sign-off. rebuild-8 (commit
1fb7d19, 6 threads, 44 min 36 s) rebuilt the partition and the 1.1 top to
their recorded figures and built the ECO top. Sign-off passed for
``endpoint_partition`` (28 checks), ``cornice`` (29) and ``cornice_eco``
(30), and every own check passed on both tops. rebuild-9 (40 min 43 s)
reproduced every recorded figure, and rel-1.2 passed for all three
configurations.

Changes for the chip team in 1.2:

- Endpoint 0 answers SET_FEATURE and CLEAR_FEATURE of U1_ENABLE (48) and
  U2_ENABLE (49) in the configured state, and its device GET_STATUS returns
  both bits (bits 2 and 3). Both are 0 after a link reset and after every
  SET_CONFIGURATION.
- SET_FEATURE and CLEAR_FEATURE of FUNCTION_SUSPEND to interfaces 0 to 3
  are acknowledged in the configured state and store nothing. The
  configuration descriptor that the bridge loads must number its interfaces
  within 0 to 3.
- SET_ISOCH_DELAY is acknowledged in every state, and its value is not used.
- Pins, outline, power grid, partitions, macros and the clock tree are those
  of 1.1, which the ECO's sign-off checks against the 1.1 database. Timing
  views and abstract are written again from the ECO top. Every 1.1 sink's
  clock arrival moved by 2.1 ps at most.

Limitations. SET_SEL stays STALL, because endpoint 0 takes no OUT data
stage, and SET_FEATURE (ENDPOINT_HALT) stays STALL, because halting an
endpoint needs state in every partition. LTM_ENABLE is refused, because
the device sends no latency tolerance messages. The three new registers
are not on a scan chain, so scan can't test 130 of the top's 115,068
stuck-at fault sites (0.11%, a structural count).

Figures of the ECO top, from the sign-off of ``cornice_eco`` and its own
checks in rebuild-8:

============================== ==================== =======================
Target                         Limit                Measured
============================== ==================== =======================
Link clock, setup, flat        825 ps               +23.4 ps
East clock, setup, flat        3,300 ps             +27.5 ps
Hold, flat                     0 ps                 +34.9 ps (SS),
                                                    +6.8 ps (FF)
Top's own sign-off slack       0 ps                 +9.5 ps setup,
                                                    +6.8 ps hold
Insertion delay, flat          595 ps link,         417.1 ps link,
                               714 ps east          396.3 ps east
Skew per clock, flat           100 ps               89.0 ps link,
                                                    57.9 ps east
Clock pins of a partition      40 ps apart          up to 27.5 ps at FF
Hold buffers, top              under 10%            4.72%
SLVT share, top                25%                  2.56%
Static IR drop, top            2%                   0.54%
Request response, ERDY loop    10 link cycles       8, -6
Throughput, mixed and single   530 link cycles      525, 528, 520, 527
Die area                       49,500 um2           48,636 um2
Coverage                       90% lines, branches  99.6%, 99.5%
Mutants caught                 85% of 30, 70% of 20 30 of 30, 19 of 20
============================== ==================== =======================

The ECO's own bounds were set in the plan from the patched RTL's
synthesized size, before the first ECO run:

=============== ====== ========
Figure          Bound  Measured
=============== ====== ========
cells_added     120    81
cells_removed   40     23
cells_moved     0      0
nets_rerouted   400    222
=============== ====== ========

Release 1.1
-----------

Version 1.1 is the design of commit eaf5cac, which rebuild-6 built and
signed off from a clean clone beside the locked limits. The release commit
after it (b533dc2) adds the recorded figures, records and documents, and
rewords one comment in the shift constraints. rebuild-7, a clean ``make
signoff`` of the release commit, reproduced every recorded figure, and
rel-1.1 passed at both levels on that build with the lock check applied
(run record *Release 1.1: clock report, fixed pins and shift
constraints*).

Changes for the chip team in 1.1:

- Every top pin stands at a fixed, designed position, the same in every
  build (see the pin table, generated from the hand-off LEF). The pins of
  1.0 had been placed anywhere on their edges. The link group is centred on
  the west edge with ``link_clk`` in its middle, and the east group on the
  east edge with ``east_clk_out`` in its middle, where 1.0 had it at the
  north-east corner. The die is 189.216 x 257.04 um, as in 1.0.
- The forwarded ``east_clk_out`` now reaches its port 327.8 to 383.7 ps
  after the ``link_clk`` port at SS and 169.4 to 197.5 ps at FF.
- The clock report passes. The ``link_clk`` skew is 89.0 ps (111.2 ps in
  1.0), and the descriptor memories are clocked inside the registers'
  spread. The partitions allow 40 ps between their two clock pins and the
  top delivers at most 27.5 ps.
- Shift mode cuts the paths from the functional inputs to scan flops' D
  pins and clock gates' enables, which capture nothing while shifting. The
  top's hold-buffer share fell from 7.85% to 4.73%.

Release 1.0
-----------

Version 1.0 was the design of commit 8a87cb8, built and signed off by
rebuild-5, and its release run was made on rebuild-5's build (run record
*Clean rebuilds rebuild-2 to rebuild-5 and release 1.0*). Its one open
item, the clock report, is closed in 1.1.
