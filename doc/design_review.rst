Design review
=============

The plan of Cornice-SA was reviewed against the requirements before design
work began, and again after the specification added credits, clears and the
request bound. The IN end-of-burst rule was reviewed on its own when the
burst decision moved from the header to the end of the payload. Each row
below is a fault that was shown with a concrete case, and the last column
names the model, test or run that covers it. The specification carries
every fix of the first two reviews.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The parser and the builder shared one CRC-32 unit. With an OUT and an
       IN data packet in flight together, 1,024 payload words needed the unit
       within 530 cycles, and each direction fell to about 1,040 cycles per
       packet.
     - high
     - ``rx_parser`` and ``tx_builder`` each hold their own CRC-32 instance,
       16 bits a cycle with a byte step for odd lengths.
     - ``workload`` run with both directions loaded, ``out_packet_cycles``
       and ``in_packet_cycles`` at most 530
   * - R2
     - Link reset stopped the east clock, so the east domain saw no edge
       while in reset. At the first east edge after release ``east_rx_ready``
       still held its old value and a beat went into logic in reset, and the
       link halves read stale east state for about 12 cycles.
     - high
     - The east gate stays open during link reset, the phase counter waits
       at a fixed phase, the east domain stays in reset for eight east cycles
       after release, and each reset's minimum length covers its
       synchronizer and distribution stages.
     - testbench runs of each reset alone and together, at minimum length,
       mid-traffic and in each cycle of a transfer between the domains;
       four-state simulation after reset
   * - R3
     - An east reset restarted the east half of a context at slot 0 while
       the link half kept its slot state. A waiting IN packet was overwritten,
       so a retry sent new data under an old sequence number, and committed
       OUT slots drained out of order or never.
     - high
     - The link half alone owns slot state and order. On an east reset it
       frees a partly written IN slot, rewinds a draining OUT slot and keeps
       committed and sent slots.
     - message model (east reset at any point); testbench run with
       ``east_rst_n`` during an IN fill, an OUT drain and a pending retry
   * - R4
     - ERDY was owed only after an NRDY. An ACK with no credit and an IN
       data packet that ends a burst also stop the host, and got no ERDY. An
       OUT packet refused after a slot was freed during its payload also
       never got one.
     - high
     - ERDY owed is a level per context, set by every stop and cleared by
       the one ERDY, and tested in every free decision cycle.
     - message model, finding 6 (ERDY raised by a release) and, under the
       later IN burst rule, finding 10 (a closing NRDY without ERDY owed);
       testbench run with a stalled bridge and slots freed during a refused
       packet
   * - R5
     - One ``east_rx`` stream had no per-endpoint flow control. A third
       packet for a full IN endpoint held ``east_rx_ready`` low for every
       other endpoint and for CONFIG packets, and enumeration deadlocked.
     - high
     - The bridge sends IN packets only against credits from the device.
       CONFIG packets need no credit.
     - message model (IN packet with no free slot is an error); testbench
       run with one IN endpoint left unread while others and a CONFIG packet
       flow
   * - R6
     - The two-clock macro was assumed with its pins turned north. The kit's
       ``fakeregfile_128x64`` is 8.36 x 33.6 um with every pin on its west
       edge, and eight rotated macros need 269 um against a 160 um outline.
     - high
     - The macros stand unrotated in one row along the south edge, the two
       of a context mirrored around a shared pin channel of about 10 um.
     - partition floorplan and placement run; floorplan check in CI
   * - R7
     - An IN slot is refilled only after its acknowledgment, so one IN
       endpoint alone reaches 530 cycles per packet only with a prompt host,
       which was not stated.
     - medium
     - The specification states the host acknowledgment delay (100 cycles)
       and the single-endpoint bound (about 150 cycles).
     - ``workload`` run and a single-endpoint run; see also finding 5 of the
       protocol models, which is open
   * - R8
     - In shift mode a clock mux bypassed the divider flop, so east sinks
       came one clock-to-output (55 to 91 ps) earlier than in functional
       mode, and the skew of the single shift clock reached 115 to 190 ps.
     - medium
     - ``east_clk`` comes from a clock gate that ``scan_mode`` holds open,
       so both modes use one tree.
     - clock report in both modes
   * - R9
     - The request-response count omitted the top's boundary register
       behind the partition's response register, so the path is 8 cycles,
       not 7.
     - medium
     - The table was recounted to 8 and the partition port budgets follow
       it.
     - ``latency`` run, ``request_response_cycles`` at most 10

Hold buffers were not shown to fail. At FF every macro input needs a few
hold buffers even with no skew, which brings the estimate to about 8.5% of
the 10% cap. The write mask stays tied and the macro clock pins may be
clocked slightly early. The hold-buffer area is measured from the first
routed run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - OUT data and IN credits share ``east_tx``. A bridge that loops OUT data
       back as IN data fills its buffers, has no IN credit and holds
       ``east_tx_ready`` low. A slot is then freed, but its credit waits
       behind the stalled OUT beat, and the host gets NRDY with no ERDY.
     - high
     - The device sends an OUT packet only against a credit that the bridge
       returns on ``east_rx``, so the bridge always accepts ``east_tx``.
     - message model, finding 6 (deadlock without OUT credits); testbench
       run with a looping bridge and full buffers
   * - S2
     - SET_CONFIGURATION and CLEAR_FEATURE(ENDPOINT_HALT) restart an
       endpoint's sequence at 0 in ``control_engine``, but nothing reached the
       sequence state in the partitions. The next packet was taken as a
       duplicate or refused, and old retry slots and owed ERDYs survived.
     - high
     - ``control_engine`` sends a clear command to the partitions, decided in
       arrival order. It resets the sequence, retry, burst and ERDY state and
       keeps the slot data.
     - message and pipeline models (one clear at any time); testbench run
       that configures, streams, clears and streams again. Finding 1 of the
       protocol models (SETUP ACK ahead of an older ERDY) is fixed: a clear
       gets its own answer behind earlier ones, and the ACK waits for it.
   * - S3
     - East data is launched about 460 ps after the ``link_clk`` port, but the
       bridge captures on ``east_clk_out``, which crosses the die from
       ``clock_reset`` and then the bridge's own tree. With east delays
       referenced to ``east_clk`` and a minimum output delay of 0, STA did not
       see this lag, and the bridge could capture the next beat.
     - high
     - ``east_clk_out`` is a generated clock at its port, and every east
       input and output delay refers to it with propagated latency, closed
       for setup and hold at both corners.
     - early sign-off of the top's constraints, which judges the delays as
       written against the port. Still open: after placement the forwarding
       flop stands in the west strip, far from its port, so the east
       outputs will miss hold once the clock tree is built; the flop must be
       placed in the east strip (runs/, top placement record)
   * - S4
     - An east reset dropped an IN credit in flight while the link half
       counted the slot as free. A bridge that kept its count never refilled
       the slot, and one that restarted with two credits overwrote a slot. A
       partly filled slot stayed filling.
     - high
     - Credits start at zero on both sides after any reset, and when an east
       reset ends the device frees partly filled slots and credits every
       free IN slot.
     - message model, finding 6 (credit count against free slots); testbench
       run with an east reset while a credit is in flight
   * - S5
     - Requests had no ready and responses had no bounded queue. While one
       partition sent a 1,024-byte IN packet, six requests to another in 44
       cycles overflowed its response buffer and a host request got no
       reply.
     - high
     - At most four answer-needing requests are outstanding per partition.
       ``rx_parser`` holds ``link_rx_ready`` low before the last header word
       of a fifth, and the partition's queue is sized for four answers.
     - pipeline model (answers against the outstanding count); testbench run
       with that burst of requests during a long IN packet
   * - S6
     - The host streams A, B and C to one OUT endpoint. A's ACK gave one
       credit, which B used, so C waited for B's ACK and each packet cost at
       least 534 cycles before any host delay.
     - medium
     - The ACK's ``nump`` also counts the oldest committed slot, which drains
       next. A packet that arrives before that slot has drained is answered
       NRDY and owed an ERDY.
     - message model, finding 6 (ACK with no credit deadlocks); single-endpoint
       OUT run of the testbench

Review of the IN end-of-burst rule
----------------------------------

The rule under review sends every IN data packet with ``eob`` 0 and decides
after each payload whether the burst goes on, ends with its grant or ends
with an NRDY (Cornice-SA interface, *IN endpoints* and *ERDY*). Each fix
below is now in the interface, the specification or the RTL, and each
check runs inside an existing testbench run, because the bench holds
twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A host grants 4 packets on one IN endpoint and acknowledges each good
       packet 100 cycles after its last word, as the testbench's host does.
       The partition sees ``req_nump`` 3, because the port carries 3 for 3
       and more. Packet ``k + 2`` is refilled into the slot of ``k`` before
       ``k + 1`` ends, so three packets go in one burst. The partition's
       grant is then used up, and the burst ends with no NRDY. The host has
       three packets with ``eob`` 0, its grant still covers ``k + 3``, and
       it waits for ever. The Throughput section names a larger grant as
       the way to save the request at the end of each grant. The earlier
       rule did not show this, because the third packet carried ``eob`` 1.
     - high
     - Fixed in the RTL: ``req_nump`` carries the header's 5-bit ``nump``,
       and the partition counts the grant in 5 bits.
     - The ``long_grant`` case inside the ``single`` run grants 4 and then
       6 packets on one IN endpoint and checks that every granted packet is
       sent and the burst ends with the grant. It fails on the RTL before
       the fix with "3 of 4 granted packets sent".
   * - T2
     - A host acknowledges packet ``k`` as soon as its CRC words arrive,
       with a request of ``nump`` 2 for ``k + 1``, which the interface
       allows during a burst. Packet ``k + 1`` is not held when the last
       payload word of ``k`` is taken, so the NRDY that ends the burst
       (``rsp_done`` 0) is decided before the request reaches the decision
       stage. If ``k + 1`` is still not held, the request gets a second
       NRDY and one ERDY follows both. If it is held by then, the request
       gets ``k + 1`` and the first NRDY gets no ERDY. An NRDY carries no
       sequence number, so the host cannot tell which NRDY answers its
       request, nor whether an ERDY will follow. The earlier rule ended a
       burst with a data packet, which carries its ``seq``.
     - medium
     - Host rule in the interface (*IN endpoints*): while a burst is being
       sent or is open, the host sends the endpoint acknowledgments with
       ``nump`` 0 only. The device's answer to a request during a burst
       stays defined (it replaces the burst).
     - An assertion in the testbench's host fails if the host requests
       during a burst. It was seen to fail on a copy of the host that
       requests after every packet. The ``burst_replaced`` case still sends
       such a request on purpose, to check the device's answer.
   * - T3
     - A host grants 3 packets while both slots hold ``k`` and ``k + 1``,
       and acknowledges packets only with its next request, which the
       interface allows. Packets ``k`` and ``k + 1`` are sent, ``k + 2``
       cannot be held while both slots hold unacknowledged packets, and the
       burst ends with an NRDY. The ERDY waits for ``k + 2``, which waits
       for a free slot, which waits for the host's next request, which
       waits for the ERDY. The earlier rule deadlocked in the same way,
       with ``eob`` on ``k + 1``.
     - medium
     - Host rule in the interface (*IN endpoints*): the host acknowledges
       every good IN packet without waiting for an ERDY, with ``nump`` 0 if
       it asks for nothing more.
     - An assertion in the testbench's host fails if an acknowledgment is
       held back while the host waits for an ERDY. It was seen to fail on a
       copy of the host that skips acknowledgments while it waits.
   * - T4
     - The Throughput section keeps the workload within 530 cycles while
       fewer than one IN packet in three is followed by an NRDY. With 6.4
       words of OUT ACKs per IN packet, as in bench-3, one NRDY in 3.2
       packets gives 520 + 6.4 + 12 / 3.2 = 530.15 cycles, which the
       workload run prints as 531 because it rounds up. The bound is
       (530 - 520 - 6.4) / 12 = 0.30 NRDYs per IN packet.
     - low
     - The specification's Throughput section now states the bound as
       fewer than three IN packets in ten.
     - The ``workload`` run prints ``in_nrdys_per_packet`` in its window
       beside ``in_packet_cycles`` and fails at 0.3 or more. It was seen to
       fail with a slow bridge (0.79 and 537 cycles).

These cases were also worked through the rule and did not fail:

- the next granted packet held before, in the cycle of and after the moment
  that the current packet's last payload word is taken on ``txd``, and the
  same for zero-length packets
- grants of 1 and 2 packets, which end with the grant and owe no ERDY
- a bad CRC on either packet of a grant of 2, with the retry sent after the
  closing NRDY, and with an ERDY decided before the retry
- a clear while a burst is open, and a clear after its closing NRDY is
  queued
- an east reset and a link reset while a burst is open, and the IN credits
  that follow each of them
- the four-answer bound, because the closing NRDY has ``rsp_done`` 0 and
  takes queue room like an ERDY
- the single IN figure, (1,040 + 13) / 2 = 526.5, which the ``single`` run
  prints as 527, and the request response of 8 cycles and the ERDY loop of
  -6 cycles, which the rule leaves as they are

Release 1.2 ECO review
----------------------

The link power requests of release 1.2 were reviewed before the RTL change,
from the requirements, the Cornice-SA interface and the ECO plan only, by
trying to break them with concrete request sequences and on the layout
side. Each row is a finding with the case that shows it. Findings E10, E16,
E18 and E19 were raised as questions.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan named DFFHQNx1, which has no reset pin, for the feature
       bits, which must be 0 after a link reset. With an asynchronous reset
       in the RTL, synthesis would need DFFASRHQNx1 and the ECO netlist
       would differ from it.
     - high
     - The plan states that the bits take the control engine's synchronous
       link reset in their D logic, as every register does, and that
       ``status_device`` needs none because every request writes it.
     - link power (``+link_power``) cases after each reset (GET_STATUS reads 0); four-state
       simulation of the ECO netlist; sign-off's equivalence
   * - E2
     - SET_FEATURE (U1_ENABLE) right behind a SET_CONFIGURATION whose ACK
       waits behind an IN burst: the interface did not say when the
       configuration is written or whether the answers keep their order.
     - medium
     - The control endpoint section says that endpoint 0 takes one request
       at a time, holding the next at ``link_rx`` until the answer is
       granted ``link_tx``, and a row of *Where requests meet* covers it.
     - link power (``+link_power``) cases in mid-traffic
   * - E3
     - A SETUP answered with STALL (SET_SEL) after a GET_DESCRIPTOR or
       GET_STATUS SETUP: the owed data stage could be read as kept or ended.
     - medium
     - Every SETUP, also one answered with STALL, ends an owed data stage
       (release 1.1 behaves so), and ``status_device`` is written with
       every request.
     - link power (``+link_power``) data-stage cases
   * - E4
     - A SETUP that arrives after the GET_STATUS IN request while the data
       packet waits at ``link_tx``.
     - medium
     - The new SETUP waits at ``link_rx`` until the data packet has been
       granted ``link_tx``, and the status byte is taken when the GET_STATUS
       SETUP is decoded. A row of *Where requests meet* says so.
     - link power (``+link_power``) data-stage cases
   * - E5
     - A data packet on endpoint 0 OUT (a SET_SEL data stage sent anyway)
       had no stated answer.
     - medium
     - It is answered with STALL after its CRC words, as a data packet to an
       endpoint that does not exist, and changes nothing.
     - link power (``+link_power``) SET_SEL case
   * - E6
     - Request codes 48 and 49 equal the U1 and U2 selectors. SET_SEL and
       SET_ISOCH_DELAY with ``wValue`` 48 or 49 must leave the bits alone.
     - medium
     - The bits change only for ``bRequest`` 1 or 3 with ``bmRequestType``
       0x00 in the configured state, as the interface's form table gives.
     - link power (``+link_power``) rejected-form cases with read-back
   * - E7
     - A refused feature request (outside the configured state, or with
       ``wIndex`` 1) must not write the bits.
     - medium
     - The bits' write enable is the same term that selects the ACK.
     - link power (``+link_power``) rejected-form cases with read-back
   * - E8
     - GET_STATUS ``80 00 00 00 01 00 02 00`` (``wIndex`` 1) with U1 set:
       device status or "any other form".
     - low
     - A GET_STATUS is to the device whenever ``bmRequestType`` is 0x80.
     - link power (``+link_power``) GET_STATUS forms
   * - E9
     - "Any request not in the table" could be read as the form table, and
       SET_ISOCH_DELAY was not named by the exact-form rule.
     - low
     - The sentence now names feature requests and SET_ISOCH_DELAY and
       refers to request codes.
     - link power (``+link_power``) SET_ISOCH_DELAY forms
   * - E10
     - SET_CONFIGURATION with ``wValue`` 0x0100: configured or not.
     - low
     - The configuration value is ``wValue`` bits 7:0, so 0x0100 leaves the
       device unconfigured.
     - specification only
   * - E11
     - The plan gave free area but not free runs, and a 20-site flop needs
       a contiguous run.
     - medium
     - The plan gives the filler by cell kind: 173 DECAPx10 (22 sites) and
       136 DECAPx6 (14 sites) within 10 um.
     - eco-1: legalization moved new cells 0.49 um (median) and 1.43 um at
       most from their seeds
   * - E12
     - The nearest leaf could be behind a clock gate.
     - medium
     - Only ungated ``clknet_leaf_*_link_clk`` leaves are candidates.
     - eco-1: new registers on ``clknet_leaf_8`` and ``clknet_leaf_10``;
       clock report
   * - E13
     - A leaf that takes a register is routed again and every sink's
       arrival can move.
     - medium
     - The leaf keeps its routing rule, and the own checks compare every
       sink's arrival before and after.
     - eco-1: largest change of a 1.1 sink 2.1 ps at SS, 1.5 ps at FF
   * - E14
     - 1.1 paths through reused nets can get slower, with no repair
       allowed on 1.1 cells.
     - medium
     - Flat timing of the ECO top judges every path at SS and FF in both
       modes.
     - eco-1: flat link setup +23.4 ps against +22.9 ps in 1.1
   * - E15
     - Fillers could count as cells in the ECO figures and in ``[frozen]``.
     - medium
     - Fillers are removed only within 3 um of a new cell. Sign-off counts
       no filler as a cell.
     - eco-1: goals 81 added, 23 removed, 0 moved
   * - E16
     - The sweep could remove a cell on a scan path.
     - medium
     - The patch removes only cells whose outputs drive nothing.
     - scan shift simulation of the ECO netlist (40 of 40 chains)
   * - E17
     - Cases of the specification that the plan's test list did not name.
     - low
     - Added to the bench's cases.
     - link power (``+link_power``) cases
   * - E18
     - Equivalence against the patched RTL's synthesis would pass a fault
       of synthesis.
     - low
     - Sign-off's register-level check also compares the ECO netlist with
       the patched RTL.
     - sign-off ``rtl`` and ``equiv`` of cornice_eco
   * - E19
     - Setup through the wider decode.
     - low
     - The decode starts at the SETUP registers of ``rx_parser``. New gates
       are LVT.
     - sign-off slack of cornice_eco (+9.5 ps, the 1.1 worst path)

Release 1.3 memory clock gating review
--------------------------------------

The plan to gate every memory clock pin by access (specification, *Power*)
was reviewed before the RTL change, from the requirements, the interface and
the plan alone. Six cases were worked through and held: read data taken in
the cycle after a stopped clock, a regfile written on one clock and read on
the other, the first access after each reset, the enable's setup budget,
scan shift and the four-state simulation, and the clock insertion limits.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The hold-buffer table was sized for 8 macros and 640 inputs, and 6
       buffers of 13 ps fall short of its 80 ps deficit. At 10 macros, 800
       inputs with 7 buffers each come to 10.7% of the planned cell area.
       A gate that slows less than buffers from SS to FF puts the macro pin
       later at FF if the branch is balanced at SS.
     - high
     - The table is measured rather than estimated: the hold-buffer share
       is read from each routed run, and the gated branches are judged at
       FF after the tree.
     - pwr-1: the partition's hold buffers take 113.6 um² (8.6%), as in
       1.2 (113.5 um², 8.6%); flat hold +10.2 ps at FF in rebuild-10
   * - G2
     - The descriptor memories' gates are hung by hand, so the rule that
       the tree starts a gated branch earlier does not reach them, and a
       bare ``ram_enable`` register clocked before the gate has little hold
       at its enable.
     - medium
     - The hanging script scores the memory pin behind the gate, not the
       gate, and the enable's hold is repaired and checked at FF like any
       other path.
     - pwr-2: the memory pins behind the gates at 331.3 and 337.1 ps at SS
       and 173.1 and 171.7 ps at FF, against the registers' median of
       340.1 and 172.8 ps; sign-off ``slack`` (gating checks) at SS and FF
   * - G3
     - An enable written from ``rxd_valid_q``, the counter and the context
       alone misses a short last word (a 1,022-byte packet ends at
       ``rxd_last`` with the counter at 2), and the write is lost.
     - medium
     - Every gate's enable is the same net as its macro's enable pin, and
       the plan says so.
     - bench runs ``short`` and ``crc``; extra bench run ``odd_lengths``
   * - G4
     - Goals of 40 mW and 175 mW pass even with four link-side pins left
       ungated (38.2 mW), or with the descriptor gates not working.
     - medium
     - The power record derives the clock pulses of every macro from its
       Liberty power and compares them with the accesses of the workload.
     - runs/power-1.rst: 256 write and 256 read pulses on every regfile,
       20,480 in the block, the workload's access count, and none on the
       descriptor memories, which it does not access
   * - G5
     - The workload keeps the link receive side 96.5% busy but the transmit
       side only 65%, and it has no retry or control transfer.
     - low
     - The power record states what the workload exercises. The figure is
       the sign-off's own workload, unchanged from 1.2.
     - runs/power-1.rst
   * - G6
     - The early arrival of the macro pins is not given as a number, and a
       clock report that stops at the gates would not show the macro pins.
     - medium
     - The clock report traces through the gates to every macro pin, and
       the arrival of the macro pins against the registers is recorded.
     - rebuild-10: behind their gates the regfile pins arrive 22.2 ps (SS)
       and 7.7 ps (FF) after the median partition register on ``link_clk``,
       and 14.6 and 6.1 ps on ``east_clk`` (1.2: within 4 ps); the clock
       report passes and the hold-buffer share stays at 8.6%
   * - G7
     - One east gate clocks two macros but can stand next to only one.
     - low
     - The two macros of a context face each other across their pin
       channel, and the gate is placed there.
     - pwr-1: each of the partition's 15 gates lies in its pair's pin
       channel
   * - G8
     - ``out_ready`` in the OUT beat read's enable comes from a port, so the
       gate's hold depends on a register outside the partition.
     - low
     - ``out_ready`` comes from a top register next to the partition's pin,
       within the partition's input budget, and flat timing judges the
       path at both corners.
     - flat timing at SS and FF
   * - G9
     - An asynchronous reset clearing a gate's enable while the latch is
       open can cut a clock pulse short.
     - medium
     - Every register in the enables is cleared by a synchronous reset, and
       the plan says so.
     - sign-off ``crossings`` (reset scheme)

Release 1.4 ECO review
----------------------

The plan of the metal-only ECO (doc/eco.rst) was reviewed after a first
trial of the first two fixes (eco-2c) and before the final fix was made,
from the requirements, the interface and the plan with its
inputs alone (the RTL patch, the fix's logic and map, the spares that each
gate was given, the placements and the placement-based timing). The review
drove the top's ports in simulation with a bench of its own, against the
1.3 RTL, the patched RTL and the 46 mapped gates written out as logic, and
estimated setup and hold from the placements with the SS and FF libraries.
These held: every GET_STATUS form (0x80, 0x81 and 0x82 answered, 0x00,
0x83, 0x01, 0x02, 0x84, 0xA0, 0xC0, 0x20, 0xA3 and 0x03 stalled, wLength
0, 1, 2 and 64), CLEAR_FEATURE (ENDPOINT_HALT) with wLength or reserved
wIndex bits on endpoint 0, known and unknown endpoints, the U1_ENABLE,
U2_ENABLE and FUNCTION_SUSPEND requests beside them in both states, a
request in the first cycle after each reset, SETUPs that meet an owed data
stage, the mapped gates against the fix's logic, setup at SS (285 ps
estimated through the fix's 12 gate levels) and hold at FF (63.6 ps).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - GET_STATUS 0x81 with ``wIndex`` 9, and 0x82 to IN 9 or OUT 13, are
       answered with two bytes of 0, where chapter 9 asks for a STALL.
       Before SET_CONFIGURATION, GET_STATUS 0x82 and CLEAR_FEATURE
       (ENDPOINT_HALT) to IN 1 are also answered, and the clear is made.
       The same holds in 1.3.
     - medium
     - None in 1.4. Which interfaces exist is in the descriptor memory,
       which the bridge loads, and an endpoint check would take the
       decode's endpoint match into the fix. Both are listed in the
       interface's *Known limitations*.
     - the testbench patch pins GET_STATUS 0x81 to interface 4 and 0x82 to
       IN 9 as two bytes of 0
   * - S2
     - A class or vendor request is decoded as the standard request of its
       ``bRequest``. In the configured state with U1 set, 0x21/0x09 with
       ``wValue`` 0x0200 (a class SET_REPORT) drops the configuration to
       0, clears U1 and clears every data endpoint. 0x40/0x09 sets
       configuration 3 and 0xC0/0x08 returns the configuration. The same
       holds in 1.3.
     - medium
     - Fixed in 1.4: only requests with ``bmRequestType`` bits 6:5 at 0
       are decoded, and every other one is answered with STALL. The fix's
       logic reads those two bits already.
     - control test and reset tests of the testbench patch; sign-off
       bench and equivalence of cornice_eco
   * - S3
     - The interface still gave two bytes of 0 for GET_STATUS 0x00 and no
       form check for ENDPOINT_HALT, and listed both as limitations, so
       the patched bench no longer followed the interface, and no document
       told the base top's answers from the ECO top's.
     - medium
     - The interface gives the new answers and says which build gives
       which.
     - the testbench patch's reference model, read against the interface
   * - S4
     - The ``nets_rerouted`` bound of 150 was below the sum of its own
       reason (46 + 47 + 8 + 50 = 151).
     - low
     - The bound is set again from the revised fix's size, with the sum
       written out.
     - ``goals`` of cornice_eco
   * - S5
     - The plan said that the fix adds the zero checks and one gate, with
       spares a few microns away. The longest path through the fix has 12
       gate levels, the 1.3 decode path gains two gates, a spare stands up
       to 16 um from its logic and the longest new net is about 28 um. The
       placement-based report named neither corner nor startpoint.
     - low
     - The plan's timing text is corrected, and the ECO stage reports the
       worst path through the fix in full at SS and at FF.
     - ECO stage log; sign-off slack and flat timing of the ECO top
   * - S6
     - A group held 3 NAND2 among 18 gates (17%), and the fix takes 21
       NAND2 among 46 (46%). After it, the five nearest groups had no NAND2
       left, and a second fix of the same mix would find its spares 15.9 um
       away on average and 30.7 um at most.
     - low
     - A group holds 4 NAND2 and 3 NOR2 among 19 gates. The record maps a
       second fix of the same size onto the spares left after 1.4 and
       gives their distances.
     - runs/eco-2.rst, second-fix mapping
   * - S7
     - The new forms were tested in the control test only, not in the
       first cycle after each reset.
     - low
     - The testbench patch adds a malformed form of each fix to the link,
       east and both-reset tests.
     - runs ``reset_link``, ``reset_east`` and ``reset_both``

Release 1.5 second spin review
------------------------------

The plan of the second metal spin was reviewed before the patch was made,
from the requirements, the interface, the specification's *Endpoint rules*
and *Decision pipeline* and the plan alone. The plan then still held a fix
in ``tx_builder`` that left a zero-length data packet at its partition's
port until its grant, beside the control endpoint's checks. The review
worked each case through these documents without a simulator, and the
testbench took the cases that it raised.

These held: the failing case itself under the planned fix, a retry after a
bad CRC on the last packet of a burst and on its zero-length first packet,
an east reset and a link reset in mid-burst, all five contexts of a
partition busy at once, the four-answer bound, GET_STATUS and
CLEAR_FEATURE (ENDPOINT_HALT) to a data endpoint before and after
SET_CONFIGURATION and after SET_CONFIGURATION 0, 1.4's forms and the
U1_ENABLE, U2_ENABLE and FUNCTION_SUSPEND requests beside the new ones, a
request in the first cycle after a link reset, and the partition's own port
rule.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With the planned ``tx_builder`` fix, a zero-length packet waits at
       its partition's port behind the data packets of the other
       partitions, up to about 2,700 link cycles with 1,024-byte packets.
       Every OUT ACK, NRDY, ERDY and clear done of its partition waits
       behind it, and after four unanswered OUT headers ``link_rx`` stops.
       That breaks the interface's order of header packets ahead of data
       packets.
     - high
     - The ``tx_builder`` fix is dropped and the top takes a zero-length
       response as before. The burst rule is restated at the top's take
       (T2), and the reference model is corrected to it. A base-layer fix
       would need a port that tells the partition when a zero-length
       header has left.
     - ``burst_zero_behind_data`` (run ``short``); the IN burst case
       (``make eco2-burst-case``)
   * - T2
     - The interface decided the closing NRDY after the last payload word
       of the latest data packet, read at ``link_tx``. The top takes words
       ahead of ``link_tx`` (its 4-word buffer, its skid register) and a
       zero-length response ahead of its grant, so with ``link_tx_ready``
       held low the host sees DP, NRDY, ERDY where the rule as worded gives
       two data packets.
     - medium
     - The interface decides the NRDY at the take and gives the window in
       which either answer is right. The reference model takes its floor
       from the ``link_tx`` word by which the take must have happened, and
       for a zero-length packet from the decision that sent it.
     - ``burst_tx_held`` (run ``short``, link_tx held from each of 12
       payload words); the corrected check fails on an engine that misses
       a held packet (``make eco2-burst-check-negative``)
   * - T3
     - A packet committed in the very cycle of the closing decision had no
       stated answer.
     - low
     - The interface names it with the ERDY that follows.
     - ``burst_close_tie`` (run ``single``, 25 trials a cycle apart)
   * - T4
     - A request with ``nump`` of 1 or more that meets the closing NRDY
       gives two stops and one ERDY.
     - low
     - The interface states the outcome as free under the host rule that
       forbids such a request.
     - no test: the host cannot tell the two NRDYs apart
   * - T5
     - A refused SET_CONFIGURATION or CLEAR_FEATURE could leave a clear
       counted in ``rx_parser`` or an ACK waiting for a clear done.
     - medium
     - None needed. The clear to the partitions, which ``rx_parser``
       counts, is issued only for a captured action of SET_CONFIGURATION
       or a clear, and a refused request captures the stall.
     - four refused clears in each state, followed by traffic on the same
       endpoints, in the control and link power runs
   * - T6
     - The interface did not give the answers of SET_FEATURE and
       CLEAR_FEATURE with other recipients, nor how ``wIndex`` names
       endpoint 0 for GET_STATUS.
     - low
     - Both are stated: other recipients get STALL, and endpoint 0 is
       ``wIndex`` bits 3:0 at 0.
     - the sweep of every ``bmRequestType`` in the control run
   * - T7
     - Chapter 9 departures beyond the plan: GET_STATUS to an interface
       before SET_CONFIGURATION, GET_INTERFACE, SET_CONFIGURATION with a
       value that no descriptor has, data endpoints served before
       SET_CONFIGURATION, and the PTM status type.
     - low
     - GET_STATUS to an interface outside the configured state gets STALL
       in 1.5. The others are listed in *Known limitations*.
     - the control and link power runs
   * - T8
     - The plan gave no timing for the changed registers and no count of
       free spares.
     - low
     - The record gives both. The fix joins the 1.4 term that clears the
       action ahead of 1.4's own inverter, so the decode path into
       ``action`` keeps its two 1.4 gates, and no spare flip-flop is used.
     - runs/eco-3.rst; sign-off of cornice_eco2
   * - T9
     - The pipeline model has no ``tx_builder``, so the failure lay outside
       it, and a run at grants of three could not find it.
     - low
     - A model variant holds a zero-length packet between the take and
       ``link_tx`` and finds the case. The specification's *Pipeline model*
       says so.
     - ``make model-variants``

Release 2.0 review
------------------

The plan of release 2.0's control endpoint answers was reviewed before its
RTL was written, from the requirements, the interface, the specification's
sections on the endpoint rules, the decision pipeline, the control
endpoint, spare cells and clocking, and the plan alone. The review worked
each case through these documents without a simulator. A first RTL of the
plan had been written alongside; it was brought to the fixes below before
the testbench and the message model judged it.

These held: GET_STATUS to every recipient in each state as far as the plan
gave it, a halt of an OUT endpoint between packets, SET_CONFIGURATION 0
and a link reset while a halt is set, an east reset while a halt is set
(the bits are kept), SET_SEL with a bad CRC, the four-answer bound under a
halt, and the 1.2, 1.4 and 1.5 answers that the plan kept.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A halt of an IN endpoint cleared its context at the SETUP. A host
       acknowledgment that reached the device after the SETUP was then
       refused, and after CLEAR_FEATURE the device sent the packets that
       the host already held again, as new packets 0 and 1.
     - high
     - SET_FEATURE (ENDPOINT_HALT) sends no clear. While halted, a host ACK
       is passed to the partition with ``nump`` 0 and answered with STALL,
       and the top drops the context's responses with ``rsp_done`` 0. The
       clear comes with CLEAR_FEATURE, SET_INTERFACE or SET_CONFIGURATION.
     - message model, IN halt run and the ``halt_ack`` variant; halt
       cases of the control run (open burst, owed ERDY, pending retry)
   * - H2
     - The top's STALL of a halted endpoint could leave ahead of an older
       data packet, ACK or ERDY of the same endpoint.
     - medium
     - SET_FEATURE waits until the partition has answered every request
       passed to it before the SETUP, with ``link_rx`` held, and only then
       sets the halt bit and sends its ACK.
     - message model, both halt runs; a data packet right behind the
       SET_FEATURE SETUP (control run)
   * - H3
     - Halt, configuration and interface bits changed at the SETUP while
       the clear reached the partition later, so a packet right behind the
       SETUP could be decided on the new bits against the old context.
     - medium
     - ``link_rx`` is held after such a SETUP until its answer is granted
       ``link_tx``, and the halt bits that a clear removes change at its
       clear done. A SETUP also waits while a STALL is owed, which the
       message model found ordered behind the ACK of a CLEAR_FEATURE.
     - message model (``halt_stall`` variant); SET_INTERFACE and
       SET_CONFIGURATION cases of the control run
   * - H4
     - CLEAR_FEATURE (ENDPOINT_HALT) and FUNCTION_SUSPEND were not tested
       for existence, so OUT 13 to 15, IN 9 to 15 and interfaces outside
       the configuration were acknowledged.
     - medium
     - One existence test serves every request that names an interface or
       an endpoint, and anything outside the configuration gets STALL.
     - FUNCTION_SUSPEND and CLEAR_FEATURE (ENDPOINT_HALT) to
       interfaces and endpoints outside the configuration, and halts that
       survive refused clears (control run)
   * - H5
     - The plan did not say that SET_CONFIGURATION 0 clears U1 and U2
       enable, nor that a refused SET_CONFIGURATION keeps them.
     - medium
     - Both are stated, as since 1.2.
     - U1 enable across SET_CONFIGURATION 0 and across refused
       values (control run)
   * - H6
     - GET_STATUS to the device with ``wIndex`` 1 contradicted 1.5's
       "whatever ``wIndex`` holds", and reserved ``wIndex`` bits of the
       interface and endpoint forms were left open.
     - medium
     - The device answers only ``wIndex`` 0 (the PTM status type and any
       other get STALL, a change from 1.5). The interface form needs bits
       15:8 at 0, and the endpoint form bits 15:8 and 6:4 at 0, endpoint 0
       included.
     - GET_STATUS of every recipient in each state, the PTM
       status type, and reserved ``wIndex`` bits beside each good form
       (control run)
   * - H7
     - The SET_SEL data packet was not ordered behind the SETUP's ACK, and
       its length, ``seq`` and CRC checks had no order.
     - medium
     - The data packet waits at ``link_rx`` until the SETUP's ACK is
       granted. Length is checked first (STALL), then ``seq`` and the CRC
       (ACK ``seq`` 0, ``retry`` 1).
     - SET_SEL cases of the control run (good, bad CRC, ``seq`` 1, 4 and
       8 bytes, ``wLength`` 0, 5 and 7, a SETUP ending the stage)
   * - H8
     - The SEL beat could change while ``east_tx_valid`` was 1, a value
       stored as the bridge took the previous one could be lost, and the
       packet kind was not defined.
     - medium
     - The beat is a register of the east side, loaded only when empty
       and when the link side's store count differs from the one loaded
       last. It is ``kind`` 4, and an east reset sends an untaken value
       again.
     - two SET_SEL values while the bridge holds
       ``east_tx_ready`` (control run); a check in every run that
       ``east_tx_data`` and ``east_tx_last`` hold while ``valid`` waits
   * - H9
     - The configuration descriptor was checked too little: more than four
       interfaces were cut to four, none was accepted, and a short
       directory entry or a value of 0 went through.
     - medium
     - SET_CONFIGURATION is taken only with an entry of at least 9 bytes,
       descriptor type 2, one to four interfaces and a matching non-zero
       value.
     - descriptors with 6, 0 and 3 interfaces, value 0, a
       short directory entry and a wrong type byte (control run)
   * - H10
     - A CONFIG write between SET_CONFIGURATION's two descriptor reads
       gives a torn check.
     - low
     - The interface asks the bridge not to load descriptors while the
       host configures the device. A reload while configured changes
       nothing stored.
     - descriptors loaded again while configured (control run)
   * - H11
     - The plan named no invariant for the restructured queue count.
     - medium
     - The count's flags are asserted against the count and the queue's
       head in the endpoint engine, and the partition's ports behave the
       same cycle for cycle in both testbenches. A proof against the old
       RTL did not close.
     - answers and ERDYs of one partition piled up behind a
       held ``link_tx`` (control run). No response queue reached five
       entries through the top, so partition mutant 26 survives.
   * - H12
     - The halt rules cited the wrong chapter 9 sections.
     - low
     - The interface cites 9.4.1, 9.4.5 and 9.4.9.
     - doc/interface.rst
   * - H13
     - The interface's register table, request tables and *Where requests
       meet* needed the new state and cases.
     - low
     - All were updated, and *Known limitations* keeps only LTM and remote
       wake.
     - doc/interface.rst
   * - H14
     - The plan was silent on scan and spares for the new top state.
     - low
     - The new registers are on the top's chains like every other, and
       the spare groups are placed again from a 2.0 placement.
     - scan shift of the top (40 chains); doc/specification.rst,
       *Spare cells*

Four-context derivative review
------------------------------

The plan of the four-context derivative was reviewed before its release
layout. The review read the floorplan note of runs c4-part-0 and c4-top-0,
both levels' flow settings and sign-off limits, the partition pin script,
the top pin plan, the interface (*Endpoints*, *Control endpoint*, *Halted
endpoints*, *Descriptors*, *Partition ports*), the specification's sections
on the derivative, the RTL that depends on ``CONTEXTS``, the derivation
script, the bench size files, the reference model and the CI script. Both
tops were linted at their own size, and ``derive_c4.py --check`` was run.

These held. Every place that maps an endpoint to a partition and context
(``rx_parser``, ``control_engine``, ``east_mux`` in both directions,
``tx_builder``, the reference model and the boundary cases) uses the same
division, and gives OUT and IN 1 to 8 at 4 contexts. The halt vectors are
16 bits and the clear, halt and status lookups loop over ``CONTEXTS``. The
existence checks rest on ``partition_open`` alone, as the interface states,
so a base descriptor in the derivative is the bridge's error, which
*Descriptors* covers. With a 2-bit index the engine drops the upper bit,
and every state write still compares the full 3-bit number, so a context
of 4 to 7 is refused without changing state. Both round-robins wrap
correctly at 4, and the tie case of the bench runs the wrap. The lint
warnings are the same two at both sizes, and the generated files match
their base files.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The partition's pins are placed by the pin placer in every run
       (``partition_pin_sides.tcl``), where the base's stand at a fixed plan.
       The release run, and any later ECO run of the partition, can move
       them away from the abstract that c4-top-0 was placed against and its
       spare sites were written from. The floorplan check tests the edge of
       each pin and not its position.
     - medium
     - A plan was written from c4-part-1's DEF. Placing the pins from it
       moved global placement and raised the hold buffers to 10.7%
       (c4-part-2), so the pins stay placed by side and the floorplan check
       now holds every partition pin to its level's plan, at both sizes.
     - floorplan check (``pin plan``), and its negative case with one
       pin moved by 0.192 um
   * - D2
     - CI runs nothing at 4 contexts. ``ci_checks.sh`` has no
       ``derive_c4.py --check``, no bench or mutants of either derivative
       level and no synthesis of them. A fix of the base RTL that is not
       derived again leaves stale generated files, which then lay out
       without a complaint.
     - medium
     - CI runs the derivation check, both derivative levels' benches,
       coverage and mutants, the burst case at 4 contexts, the synthesis
       and equivalence of both levels, the partition's placement with its
       floorplan check, and the four-state check.
     - ``make ci`` (steps ``derivation``, ``function_*_c4``,
       ``burst_case_c4``, ``equivalence_c4``, ``partition_placement_c4``,
       ``four_state_c4``)
   * - D3
     - The derivative's netlists were never checked against the RTL, and
       the make include has equivalence targets for the base's levels
       alone (*Synthesis of the four-context derivative*, open items).
     - medium
     - ``make equiv-endpoint_partition_c4`` and ``make
       equiv-cornice_c4`` prove both synthesized netlists equal to the RTL,
       and sign-off's equivalence check covers the routed netlists.
     - ``make ci`` (``equivalence_c4``), sign-off (``equiv``)
   * - D4
     - The four-state simulation is left out of the derivative's sign-off
       steps, although only the derivative maps contexts with the upper
       index bit dropped and has no padded beat sources.
     - low
     - ``make four-state-c4`` runs the four-state simulation on
       ``cornice_c4``, in CI and in the derivative's sign-off steps.
     - ``make ci`` (``four_state_c4``), ``make signoff``
   * - D5
     - The top's core width of 175.824 um is exactly 407 columns, but the
       outline script's ``ceil`` gives 408 through rounding, so the die is
       178.416 um wide (the base's is one column wider in the same way).
       The floorplan note presents this as a step up to the grid, and the
       commit of the flow gives 177.984 um. The settings match the script,
       so the run does not stop, but a corrected rounding would stop both
       sizes at the die check.
     - low
     - The floorplan note states the rounding. The partition was widened
       later (c4-part-5), and the top's new core width of 177.12 um came
       out at exactly its 410 columns. The rounding stays, because the
       base's die rests on it.
     - *Floorplan of the four-context derivative*
   * - D6
     - Figures disagree. The floorplan note gives 10,853 top cells against
       the base's 11,004, while the synthesis run and the specification give
       10,871 and 11,011. The note's base macro row (x 1.08 to 135.0 um, 8.77
       um channels) is the core and the unsnapped channel, where the macro
       script places the row at x 2.376 to 134.036 um with 8.748 um channels.
       The specification still says that the derivative has not been laid
       out.
     - low
     - The note takes the top's 10,853 and 11,010 cells from the same
       synthesis, each with its own partition view, and gives the base's
       row as the macro script places it. The specification's *Size as
       built* describes the laid-out derivative.
     - *Floorplan of the four-context derivative*, *Synthesis of the
       four-context derivative*

Hold recovery review
--------------------

The plan of the hold recovery was reviewed after the breakdown of
rebuild-21 (*Hold-cell breakdown of rebuild-21* in runs/) and the first
layouts of the fixes, before the release runs. The review read the
breakdown and its scripts, the chain order and the write-clock scripts,
the partition's constraints with their new minimum input delays, the two
tops' tree stage and routing preparation, the scan shift check and CI
script, and the budgets of the last release's flat timing. Every Tcl file
was checked for syntax. Nothing was run.

These held. Each chain keeps its flops, length and clock, so it crosses no
domain, and its inversion count stays the same because every hop still
goes from QN to SI. Excluded synchronizer, phase and forwarding flops stay
off the chains. The scan shift check pairs the routed netlist with the
final order and the placed netlist with the stitch order. The new
minimums parsed as intended, kept the 100 ps maximum and applied in both
modes. The write gate keeps its clock's sense, because it steps over
inverters only in pairs, and the gate enable's setup is part of the bound.
Both sizes take the new settings through their included configurations.
The folded strap trimming matches the old west-edge code test for test.
No repair margin changed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The write gates climb the tree while write hold improves, which it
       always does, so a gate can end on the clock port net, and the macro
       clock pin then comes most of the partition's tree early. Memory pins
       are skew sinks, so the flat skew margin of 85 ps and the limit of
       100 ps break.
     - high
     - A gate stops at the repair margin and 10 ps of hold, and a net is
       taken only while the macro clock pin comes no more than
       ``MEMORY_EARLY_PS`` before its clock's earliest register. The bounds
       come from the late arrivals of rebuild-21. Run pre-8 then showed a
       read clock as the latest sink (link skew 116.3 ps), so read gates are
       hung earlier too, only to come no later than the latest register.
       Run pre-10 showed gates on the root of the base's ``link_clk`` tree
       slowing every register behind it (skew 93.6 ps), so only the
       derivative may use a tree's root net or clock port.
     - flat clock report in ``make signoff``
   * - K2
     - The minimum input delays were taken from flat slack through the
       pins, which holds the partition's own repaired margin of at least
       20 ps as well as what the top delivers. Where the old repair
       overshot, flat hold could fall to about 5 ps.
     - high
     - ``make port-arrival`` measures what the top delivers, the earliest
       arrival at each pin less the clock of the partition's reference
       register, on both sizes. The minimums were set to that less 5 ps:
       10 ps on the link side, 25 ps on the east side and 0 on the scan
       inputs. The clean record run rebuild-23 then failed sign-off's
       constraint check, which wants a block's input minimum at 0 or
       below, so the minimums went back to 0.
     - flat timing and budgets in ``make signoff``, the top's sign-off
       through the partition views
   * - K3
     - The group figures mixed inputs with outputs, so ``out_ready`` and
       ``rsp_ready`` were bounded by output paths.
     - medium
     - The measurement is per input port (K2).
     - *Partition port budgets*, *Delivered input times*
   * - K4
     - The top's side of the budget is written nowhere, the budget tables
       still print 0 ps for every group, and the top's hold share was
       measured against an earlier partition.
     - high
     - The budgets went back to a minimum of 0 (K2), so the top carries no
       new obligation. Both tops were laid out again on the final
       partitions.
     - ``make own-budgets``, the hold-buffer check of each top
   * - K5
     - The chain order script read and rewrote ``scan_chains.txt``, so a
       second run of the tree stage from the same placement starts a chain
       mid-way and closes it on itself, with no error.
     - high
     - The script reads the stitch order from ``scan_chains_placed.txt``,
       traces every chain from its head after stitching, and stops the
       flow on a chain that does not reach its scan-out buffer at its
       length.
     - the trace in every layout, scan shift simulation in
       ``make signoff``
   * - K6
     - No check sees the new order before sign-off, since CI places the
       partition only.
     - medium
     - The in-flow trace (K5). CI keeps the placed check and says so.
     - ``make signoff``
   * - K7
     - The order used the late arrival at SS, and at the top it ran before
       the trunk sizing and pin balancing moved the registers.
     - medium
     - The order uses the early arrival at FF, and at the top it runs after
       the pin balancing. The weight of 2 um a ps is kept and stated as
       chosen, not derived.
     - the breakdown of the release layouts
   * - K8
     - Removing a buffer left without load could cut a port net.
     - low
     - A net with a port is never removed.
     - code
   * - K9
     - The scan-out buffer moves to the chain's last flop, which may lie
       far from the port.
     - low
     - Kept. The net is repaired for slew like any other, and shift runs
       at 100 MHz.
     - sign-off's electrical and shift timing
   * - K10
     - The base's trunk sizing now comes before its pin balancing, with no
       slew check after, and comments and release notes still say the
       settings are off for the base.
     - medium
     - The comments and release notes follow the flow. The base's clock
       slew and skew are read at sign-off.
     - sign-off's clocks, flat clock report
   * - K11
     - A log line said "in front of" for the east straps, a make label
       stood over the wrong target, the mutant targets shared the flow
       commit, and the breakdown record named the wrong timer.
     - low
     - Corrected. The mutant targets have a commit of their own.
     - code

The recovery's flow changes were withdrawn after its clean record run
(rebuild-27) failed setup at the tops (*Hold recovery* in runs/). The
findings stand for a later attempt, and K5, K8 and K9 were fixed in the
withdrawn scripts, which stay in the history (c65c5b5).
