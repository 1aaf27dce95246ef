Cornice-SA interface
====================

Cornice-SA sits between the chip's USB 3.2 Gen 2x2 link layer on its west
edge and the emulator bridge on its east edge. This page gives every port,
every packet format and every register that you can see from the ports, and
the outcome wherever two requests can meet on one resource. The
Cornice-SA specification gives the clocks, resets, budgets and floorplan.

Top-level ports
---------------

West edge, timed on ``link_clk``:

===================== ===== ===== ===============================================
Port                  Dir   Width Use
===================== ===== ===== ===============================================
``link_clk``          in    1     link clock, 825 ps (10 ns in scan shift)
``link_rst_n``        in    1     whole-block reset, asynchronous, active low
``east_rst_n``        in    1     east-domain reset, asynchronous, active low
``link_rx_valid``     in    1     host-to-device word valid
``link_rx_last``      in    1     last word of a packet
``link_rx_data``      in    16    host-to-device word
``link_rx_ready``     out   1     device accepts the word
``link_tx_valid``     out   1     device-to-host word valid
``link_tx_last``      out   1     last word of a packet
``link_tx_data``      out   16    device-to-host word
``link_tx_ready``     in    1     link layer accepts the word
===================== ===== ===== ===============================================

East edge, timed on the east clock:

===================== ===== ===== ===============================================
Port                  Dir   Width Use
===================== ===== ===== ===============================================
``east_clk_out``      out   1     forwarded east clock, 3,300 ps, 50% duty
``east_rx_valid``     in    1     bridge-to-device beat valid
``east_rx_last``      in    1     last beat of a packet
``east_rx_data``      in    128   bridge-to-device beat
``east_rx_ready``     out   1     device accepts the beat
``east_tx_valid``     out   1     device-to-bridge beat valid
``east_tx_last``      out   1     last beat of a packet
``east_tx_data``      out   128   device-to-bridge beat
``east_tx_ready``     in    1     bridge accepts the beat
===================== ===== ===== ===============================================

Test, on the north edge at its west end:

===================== ===== ===== ===============================================
Port                  Dir   Width Use
===================== ===== ===== ===============================================
``scan_mode``         in    1     test mode; 0 in functional operation
``scan_en``           in    1     scan shift enable; 0 in functional operation
``scan_in``           in    40    chain inputs (8 for each partition, 8 top)
``scan_out``          out   40    chain outputs
===================== ===== ===== ===============================================

A transfer takes place on a rising clock edge where both ``valid`` and
``ready`` are 1. Once ``valid`` is 1, the sender holds the word and its
``last`` until the transfer. ``ready`` may change at any time. Every stream
is in whole packets: ``last`` marks the final word or beat.

The top of the four-context derivative, ``cornice_c4``, has the same ports,
widths and timing (*Endpoints*).

Link packets
------------

Every link packet starts with a 12-byte header of six 16-bit words, word 0
first. Bytes go little-endian into words (byte ``2k`` in bits 7:0 and byte
``2k+1`` in bits 15:8 of word ``k``).

================ ======== ====================================================
Word             Bits     Field
================ ======== ====================================================
0                15:12    ``type``
0                11:8     ``endpoint`` (0 is the control endpoint)
0                7        ``dir``: 1 for IN (device to host), 0 for OUT
0                6        ``retry``
0                5        ``eob``: end of burst, sent as 0 by the device
0                4:0      ``seq``: sequence number, modulo 32
1                15:11    ``nump``: packets granted
1                10:0     ``length``: payload bytes, 0 to 1,024
2 to 5           all      SETUP: the 8-byte standard request; else 0
================ ======== ====================================================

======== =========== ===================================================
``type`` Name        Sent by
======== =========== ===================================================
1        DP          both: a data packet header
2        ACK         both: acknowledgment, and on IN a request for data
3        NRDY        device: not ready, an ERDY follows
4        ERDY        device: ready again
5        SETUP       host: a standard request on endpoint 0
6        STALL       device: the request is refused
======== =========== ===================================================

The device ignores every other ``type``, and every field that the table
does not give for a ``type``. Fields that the device does not use in a
packet that it sends are 0. Data packets of the device carry ``retry`` 0.

A data packet is the DP header, then ``ceil(length/2)`` payload words,
then two CRC words, with ``last`` on the second CRC word. With an odd
``length`` the upper byte of the last payload word is 0 and is not covered
by the CRC. The CRC is the CRC-32 of IEEE 802.3 over the payload bytes
(polynomial 0x04C11DB7, reflected, start value 0xFFFFFFFF, result
inverted). CRC word 0 holds bits 15:0 and word 1 bits 31:16. A zero-length
data packet carries the CRC of no bytes, 0x00000000. Every other packet
type is the header alone, with ``last`` on word 5.

Endpoints
~~~~~~~~~

Each partition holds ``CONTEXTS`` endpoint contexts. Context ``c`` is an
OUT endpoint when ``c`` is even and an IN endpoint when ``c`` is odd. With
``P`` = ``(CONTEXTS+1)/2`` OUT contexts and ``Q`` = ``CONTEXTS/2`` IN
contexts in a partition (integer division), context ``c`` of partition
``p`` is

- OUT endpoint ``p*P + c/2 + 1`` when ``c`` is even,
- IN endpoint ``p*Q + (c-1)/2 + 1`` when ``c`` is odd.

At ``CONTEXTS`` = 5, as built, the device has OUT endpoints 1 to 12 and IN
endpoints 1 to 8. The endpoints of partition ``p`` form interface ``p``.

The four-context derivative (``cornice_c4`` with ``endpoint_partition_c4``)
is built at ``CONTEXTS`` = 4, so each partition has two OUT and two IN
contexts, and the device has OUT endpoints 1 to 8 and IN endpoints 1 to 8.
Its ports, packet formats and rules are those of the base, except where
this page names the derivative.

========= ============= ============= ============= =============
Partition Context 0     Context 1     Context 2     Context 3
========= ============= ============= ============= =============
0         OUT 1         IN 1          OUT 2         IN 2
1         OUT 3         IN 3          OUT 4         IN 4
2         OUT 5         IN 5          OUT 6         IN 6
3         OUT 7         IN 7          OUT 8         IN 8
========= ============= ============= ============= =============

In the base, context 4 of partition ``p`` adds OUT ``3p + 3``, and OUT
``3p + 1`` and ``3p + 2`` stand in contexts 0 and 2. The IN endpoints are
the same in both.

The derivative lacks OUT 9 to 15 and IN 9 to 15, and the base lacks OUT 13
to 15 and IN 9 to 15. A number that the device lacks is answered as a data
endpoint that does not exist in the current state (below and *Control
endpoint*). On ``east_rx``, a DATA packet with ``dir`` 1 or a CREDIT
packet with ``dir`` 0 that names such a number is taken and dropped with
its data beats, and nothing else changes. The device sends no CREDIT
and no OUT DATA packet for a number that it lacks.

A data endpoint exists only while the device is in the configured state and
its interface is in the configuration (*Control endpoint*). A data packet or
a host ACK, of any ``nump``, to a data endpoint that does not exist in the
current state, or to a number that the device lacks, is answered with STALL
(USB 3.2, 9.1.1.4 Address, and 9.1.1.5 Configured). A data packet gets its
STALL after its CRC words, and its body is dropped. Nothing reaches the
partition, and no sequence number, slot or owed ERDY changes. A data packet
to a halted endpoint is answered in the same way, and so is a host ACK to a
halted IN endpoint, whose acknowledgment still reaches the partition
(*Halted endpoints*).

OUT endpoints
~~~~~~~~~~~~~

An OUT endpoint keeps ``expected``, the sequence number of the next packet
that it will accept. It starts at 0. The host may send packet ``j`` when
``j`` lies in the window that the latest ACK or ERDY for this endpoint
granted (``seq`` to ``seq + nump - 1``); after a reset or a clear the
window is ``expected`` to ``expected + 1``.

The device decides at the data packet's header whether it can store the
payload, and answers once the CRC words have been checked:

==================================== ========================================
Case                                 Answer
==================================== ========================================
``seq`` = ``expected``, a slot free, ACK ``seq`` = ``expected + 1``, and
CRC good                             ``expected`` advances
``seq`` = ``expected``, a slot free, ACK ``seq`` = ``expected``, ``retry`` 1;
CRC bad                              the slot is freed again
``seq`` = ``expected``, no slot free NRDY; ERDY is owed
``seq`` other than ``expected``      ACK ``seq`` = ``expected``, ``retry`` 1
==================================== ========================================

The ``nump`` of an OUT endpoint's ACK or ERDY counts the slots that are
free or filling, plus the oldest slot that is committed or draining. With
two slots it is therefore 1 or 2. A packet that the host sends on the
credit of a slot that has not been drained in time is answered NRDY, and
an ERDY follows once a slot is free.

IN endpoints
~~~~~~~~~~~~

An IN endpoint holds up to two packets from the bridge, numbered in the
order that they arrived. ``base`` is the sequence number of the oldest
packet that the host has not acknowledged. It starts at 0.

A host ACK with ``seq`` = ``s`` and ``nump`` = ``n`` acknowledges every
packet before ``s`` and grants packets ``s`` to ``s + n - 1``. With
``retry`` 1 it asks for packet ``s`` again. ``n`` = 0 acknowledges only
and gets no answer. A host ACK with ``n`` of 1 or more is a request:

- The slots of acknowledged packets are freed, and each freed slot
  returns one credit to the bridge.
- The packet to send is ``s`` when ``retry`` is 1, and otherwise the first
  packet from ``s`` on that has not been sent. If that packet is held and
  lies within the grant, the answer is its data packet, and the device goes
  on sending the granted packets in order. These data packets form the
  burst.
- Otherwise the answer is NRDY, and an ERDY is owed.

An ``s`` outside ``base`` to ``base + 2`` is answered with STALL.

Every data packet carries ``eob`` 0, because the device does not decide at
a packet's header whether the burst goes on. After each data packet of a
burst the device does this:

===================== =========================================================
Next granted packet   Action
===================== =========================================================
none                  The grant is used up and the burst ends. No ERDY is
                      owed, and the host sends its next request when it is
                      ready.
held                  It is sent next.
not held              The burst stays open, and the packet is sent as soon as
                      it is held. If it is still not held when every data
                      packet of the endpoint has been sent, an NRDY ends the
                      burst, and an ERDY is owed.
===================== =========================================================

A packet that arrives while the previous data packet is being sent
therefore continues the burst without a gap. The NRDY that ends an open
burst is decided when the top takes the last payload word of the
endpoint's latest data packet from the partition, or the packet's response
itself for a zero-length packet (*Partition ports*). A packet that is held
by then is sent instead of the NRDY. One that arrives later is named by the
ERDY, which can then follow the NRDY directly.

The take comes ahead of ``link_tx``, so the host can see an NRDY for a
packet that became held before the word or header that preceded the NRDY
left the device:

- The top takes a payload word only while at most three older payload
  words wait in its 4-word buffer. With ``link_tx_ready`` held low, the
  last payload word can be taken as soon as the ``link_tx`` word two ahead
  of the fourth older payload word has left.
- The top takes a zero-length data packet's response as soon as the
  partition offers it, and holds it while the data packets of other
  partitions go ahead on ``link_tx``. The closing NRDY can then be decided
  before the packet's header leaves, at the earliest in the cycle after
  the decision that chose the packet. Taking the response at once keeps
  the partition's other answers, such as OUT ACKs, from waiting behind
  those data packets. The partition's IN answers still wait while one of
  its data packets waits in the top for ``link_tx``. In the derivative only
  the answers of that packet's own endpoint wait, because order between
  endpoints is free on the link. The base keeps the partition-wide wait to
  leave its released netlists unchanged.

A packet that becomes held between the take and the departure of that last
word or header may be answered either way, as the next data packet of the
burst or as the NRDY and the ERDY that follows it.

A request with ``nump`` of 1 or more replaces a burst of its endpoint that
is still being sent or is open. An acknowledgment with ``nump`` 0 leaves
the burst as it is. An east reset leaves an open burst open, but frees a
slot that the bridge was writing, so the burst usually ends with the NRDY.

The host must keep three rules on an IN endpoint, and the device relies on
them:

- It acknowledges every good data packet without waiting for an ERDY, with
  ``nump`` 0 if it asks for nothing more. At a grant of three, an ERDY can
  need the slot that only the acknowledgment frees, so a host that held the
  acknowledgment back until the ERDY would wait for ever.
- While a burst of the endpoint is being sent or is open, it sends the
  endpoint acknowledgments with ``nump`` 0 only, and requests again after
  the burst has ended, with its last granted packet or its NRDY. A request
  during a burst can meet the NRDY that closes it in the decision stage,
  and because an NRDY carries no sequence number, the host could not tell
  which request it answers.
- It sends the acknowledgments that it owes before the SETUP of a request
  that clears the endpoint (CLEAR_FEATURE (ENDPOINT_HALT), SET_INTERFACE,
  SET_CONFIGURATION), and none between that SETUP and its ACK. A packet
  behind the SETUP is decoded after the clear, so an acknowledgment that
  still counts in the old numbering frees a packet that the host has not
  received.

ERDY
~~~~

An endpoint owes an ERDY from the NRDY that told the host to stop, whether
the NRDY answered a request or ended an open burst. The owed ERDY is sent
as soon as the endpoint can serve: an OUT endpoint has a free slot, an IN
endpoint holds the next unsent packet, which the ERDY names. The test is
made in the same decision that sends the NRDY, so a slot freed while an
NRDY'd packet was arriving gives its ERDY right behind the NRDY. An ERDY
carries the endpoint, ``dir``, and for OUT the ``seq`` = ``expected`` and
``nump`` as for an ACK; for IN, ``seq`` = the next packet to send. Exactly
one ERDY follows each stop, unless a request of the endpoint that is
answered with data, a clear or a link reset comes first. Each of these
drops the owed ERDY.

A host that receives an IN data packet with a bad CRC asks for it again,
with ``retry`` 1, as soon as the burst has ended, also when it ended with
an NRDY. It does not wait for the ERDY. The retry is served from the slot,
which still holds the packet. An ERDY that was decided before the retry can
still reach the host after the retry was sent, and the host ignores it. A
host that waited for an ERDY instead could wait for ever, because both
slots may hold packets that it has not acknowledged.

Control endpoint
~~~~~~~~~~~~~~~~

A SETUP carries the eight bytes of a standard request in header words 2
to 5 (``bmRequestType`` and ``bRequest`` in word 2, then ``wValue``,
``wIndex`` and ``wLength``). The device answers each SETUP with ACK on
endpoint 0 OUT (``seq`` one above the SETUP's ``seq``, ``nump`` 1), or with
STALL for a request that it does not support. Requests with an IN data
stage then get their data on endpoint 0 IN: the host sends ACK ``seq`` = 0,
``nump`` = 1 on endpoint 0 IN, and the device sends one data packet, with
the request's ``seq``, of ``min(wLength, descriptor length, 1024)`` bytes.
Any later request on endpoint 0 IN before the next SETUP gets a
zero-length data packet. SET_SEL is the only request with an OUT data
stage (*SET_SEL*).

The device has one configuration, configuration descriptor index 0 in the
descriptor memory. It is in the configured state while its configuration
value (``wValue`` bits 7:0 of the last SET_CONFIGURATION that was taken) is
not 0, so SET_CONFIGURATION with ``wValue`` 0x0100 leaves it unconfigured.
It does not tell the default state from the address state, because no
request that it accepts is answered differently in the two.

SET_CONFIGURATION with a value ``v`` other than 0 reads directory entry 8
and then the first word of the configuration descriptor (USB 3.2, 9.4.7 Set
Configuration, and 9.6.3 Configuration). The request is taken only when all
of these hold:

- the directory entry gives a length of 9 or more,
- byte 1 (``bDescriptorType``) is 2,
- byte 4 (``bNumInterfaces``) is 1 to 4,
- byte 5 (``bConfigurationValue``) equals ``v``.

The device then stores ``v`` and the interface count ``n`` =
``bNumInterfaces``, clears U1 enable and U2 enable, and clears every data
endpoint. Every halt bit is cleared when the clear done returns, and the ACK
is sent after that. Otherwise the answer is STALL, no clear is sent and no
register changes. SET_CONFIGURATION 0 is always taken. It sets ``n`` to 0,
clears U1 enable, U2 enable, every data endpoint and every halt bit in the
same way, and leaves the device unconfigured.

Interface ``i`` (0 to 3) is partition ``i``. It exists while the device is
configured and ``i`` < ``n``. A data endpoint exists while its interface
exists. Endpoint 0 and the device exist in every state.

Endpoint 0 takes one request at a time. While a request is being answered,
the next SETUP, endpoint 0 IN request or endpoint 0 data packet waits at
``link_rx`` (``link_rx_ready`` is held low) until the answer has been
granted ``link_tx``, so answers leave in request order and each request
sees every register as the requests before it left it. An endpoint 0 data
packet that no data stage is owed for, which gets STALL, waits in the same
way, and an endpoint 0 request waits while such a STALL has not yet been
granted ``link_tx``. An answer has been
granted ``link_tx`` once it is chosen to follow the packet in the
``link_tx`` port register, which can be as soon as that packet's first word
is there. For a data packet with payload the wait lasts until its last
payload word is in the top's 4-word buffer.

Some requests change how later packets are decoded. After a SETUP of one
of these, every packet waits in the same way, whatever its endpoint, until
the SETUP's ACK or STALL has been granted ``link_tx``:

- SET_CONFIGURATION (9),
- SET_INTERFACE (11),
- SET_SEL (48),
- SET_FEATURE (3) and CLEAR_FEATURE (1) with ``bmRequestType`` 0x02,
  which covers ENDPOINT_HALT.

A packet that follows such a SETUP on the link is therefore decoded against
the halt bits, configuration and interface count that the request left,
after any clear that the request sent has been answered by its partition.
A SET_SEL data packet follows the ACK that opened its data stage. The hold
is chosen by ``bRequest`` and ``bmRequestType`` alone, so a request of
these codes that is answered with STALL holds the link too. After every
other SETUP only the next SETUP and endpoint 0 IN request wait, and data
packets and host ACKs of the data endpoints are decoded at once. These
requests change nothing that such a packet is decoded against.

================================== ================ ============================================
Request                            Accepted when    Action
================================== ================ ============================================
GET_DESCRIPTOR (6)                 always           data from the descriptor memory
GET_STATUS (0) to the device       always           two bytes, the device status below
GET_STATUS (0) to endpoint 0       always           two bytes of 0
GET_STATUS (0) to an interface     it exists        two bytes of 0
GET_STATUS (0) to a data endpoint  it exists        two bytes, the endpoint status below
GET_CONFIGURATION (8)              always           one byte, the configuration value
GET_INTERFACE (10)                 it exists        one byte, the alternate setting (0)
SET_ADDRESS (5)                    always           stores the address
SET_CONFIGURATION (9)              ``v`` is 0, or   stores ``v`` and ``n``, clears U1 and U2
                                   the descriptor   enable, every data endpoint and every halt
                                   checks pass      bit, as above
SET_INTERFACE (11), setting 0      it exists        clears the halt bits of the interface's
                                                    endpoints and every context of its
                                                    partition
CLEAR_FEATURE (1), ENDPOINT_HALT,  always           acknowledged, nothing cleared
of endpoint 0
CLEAR_FEATURE (1), ENDPOINT_HALT,  it exists        clears its halt bit and clears the endpoint,
of a data endpoint                                  also when it is not halted
SET_FEATURE (3), ENDPOINT_HALT,    it exists        waits until its partition has answered
of a data endpoint                                  every earlier request, then sets its halt
                                                    bit. Nothing is cleared.
SET_FEATURE (3) or CLEAR_FEATURE   configured       sets or clears U1 enable (48) or U2
(1), U1_ENABLE (48) or U2_ENABLE                    enable (49)
(49), to the device
SET_FEATURE (3) or CLEAR_FEATURE   it exists        acknowledged, nothing stored
(1), FUNCTION_SUSPEND (0), to an
interface
SET_ISOCH_DELAY (49)               always           acknowledged, ``wValue`` not used
SET_SEL (48)                       always           acknowledged, then the OUT data stage
================================== ================ ============================================

Only GET_DESCRIPTOR, GET_STATUS, GET_CONFIGURATION and GET_INTERFACE have an
IN data stage. Each request is accepted only in exactly the form below, and
each clear of an endpoint or a partition is the partition's clear
(*Partition ports*).

=================== ================= ========== ======================= =========
Request             ``bmRequestType`` ``wValue`` ``wIndex``              ``wLength``
=================== ================= ========== ======================= =========
GET_DESCRIPTOR      0x80              type and   any                     any
                                      index
GET_STATUS, device  0x80              any        0                       any
GET_STATUS,         0x81              any        interface, bits 15:8 0  any
interface
GET_STATUS,         0x82              any        endpoint in bits 3:0,   any
endpoint                                         ``dir`` in bit 7, other
                                                 bits 0
GET_CONFIGURATION   0x80              any        any                     any
GET_INTERFACE       0x81              0          interface, bits 15:8 0  1
SET_ADDRESS         0x00              address    any                     any
SET_CONFIGURATION   0x00              value in   any                     any
                                      bits 7:0
SET_INTERFACE       0x01              0          interface, bits 15:8 0  0
ENDPOINT_HALT       0x02              0          endpoint in bits 3:0,   0
                                                 ``dir`` in bit 7, other
                                                 bits 0
U1_ENABLE,          0x00              48, 49     0                       0
U2_ENABLE
FUNCTION_SUSPEND    0x01              0          interface in bits 7:0,  0
                                                 suspend options in
                                                 bits 15:8 (not used)
SET_ISOCH_DELAY     0x00              any        0                       0
SET_SEL             0x00              0          0                       6
=================== ================= ========== ======================= =========

These requests are answered with STALL, and change no register of
*Registers seen at the ports*:

- Every request whose ``bmRequestType`` is of the class, vendor or
  reserved type (bits 6:5 other than 0), whatever its ``bRequest``.
- Every request code that the table does not list, and every listed
  request in another form than the one above. This covers GET_STATUS with
  a ``bmRequestType`` other than 0x80, 0x81 and 0x82, GET_STATUS to an
  interface with a ``wIndex`` bit set in bits 15:8, and GET_STATUS and
  ENDPOINT_HALT to an endpoint with a ``wIndex`` bit set outside bit 7 and
  bits 3:0, also on endpoint 0. ENDPOINT_HALT also needs ``wLength`` 0.
- GET_STATUS to the device with ``wIndex`` other than 0. ``wIndex`` 1 asks
  for the PTM status, and the device has no PTM (USB 3.2, 9.4.5 Get
  Status).
- GET_STATUS, GET_INTERFACE, SET_INTERFACE, SET_FEATURE (FUNCTION_SUSPEND)
  and CLEAR_FEATURE (FUNCTION_SUSPEND) to an interface that does not exist,
  and GET_STATUS, SET_FEATURE (ENDPOINT_HALT) and CLEAR_FEATURE
  (ENDPOINT_HALT) to a data endpoint that does not exist, OUT 13 to 15 and
  IN 9 to 15 included (OUT 9 to 15 and IN 9 to 15 in the derivative).
  Outside the configured state, that is before the first
  SET_CONFIGURATION that is taken with a value other than 0, after
  SET_CONFIGURATION 0 and after a link reset, no interface or data endpoint
  exists (USB 3.2, 9.4.1 Clear Feature, 9.4.4 Get Interface, 9.4.9 Set
  Feature and 9.4.10 Set Interface).
- SET_INTERFACE with an alternate setting other than 0, because every
  interface has setting 0 alone.
- SET_CONFIGURATION with a value other than 0 when a check of
  configuration descriptor index 0 fails (*Control endpoint*). Only index
  0 is read.
- SET_FEATURE (ENDPOINT_HALT) of endpoint 0. Chapter 9 neither requires
  nor recommends a halt of the default control pipe (USB 3.2, 9.4.5 Get
  Status).
- SET_FEATURE (3) or CLEAR_FEATURE (1) of U1_ENABLE or U2_ENABLE outside
  the configured state.
- SET_FEATURE (3) or CLEAR_FEATURE (1) of LTM_ENABLE (50), because the
  device sends no latency tolerance messages.

A GET_STATUS is addressed by ``bmRequestType``, 0x80 to the device, 0x81
to an interface and 0x82 to an endpoint. ``wIndex`` 0x0000 and 0x0080 both
name endpoint 0. No function remote wake is offered, so an interface's
status stays 0 and the suspend options of FUNCTION_SUSPEND are ignored.

The first byte of the device's GET_STATUS is laid out as below, and the
second byte is 0. The device reports itself bus-powered.

===== ==================== ==========================================
Bit   Field                Value
===== ==================== ==========================================
0     self-powered         0
1     reserved             0
2     U1 enable            set by SET_FEATURE (U1_ENABLE)
3     U2 enable            set by SET_FEATURE (U2_ENABLE)
4     LTM enable           0
7:5   reserved             0
===== ==================== ==========================================

The first byte of a data endpoint's GET_STATUS holds its halt bit in bit 0,
and every other bit of both bytes is 0 (USB 3.2, 9.4.5 Get Status).

A feature bit changes in the cycle in which the control engine takes the
SETUP. A halt bit is set in the cycle in which the ACK of SET_FEATURE is
offered, and cleared in the cycle in which the clear done of the request
that clears it has returned, also before the ACK. Every later GET_STATUS
therefore reads the new value. U1 enable and U2 enable are 0 after a link
reset and after every SET_CONFIGURATION that is taken, also one that keeps
the same value or selects configuration 0, and a refused one leaves them
as they were. SET_ADDRESS leaves them as they are. An east reset touches
none of the registers of this section.

CLEAR_FEATURE (ENDPOINT_HALT), SET_INTERFACE and SET_CONFIGURATION send a
clear. A clear sets the endpoint's sequence number to 0, drops an owed ERDY
and the retry state, ends a burst (an open one without an NRDY), and leaves
the slots' data in place. An IN endpoint then sends the packets that it
holds again from sequence 0, and an OUT endpoint still delivers what it has
acknowledged. The ACK of the SETUP is sent only after every response that
the cleared endpoints issued before the clear has been sent or dropped, so
that no ERDY of a cleared endpoint can follow the ACK.

Halted endpoints
~~~~~~~~~~~~~~~~

Each data endpoint has a halt bit in the top, one for each of the 12 OUT
and 8 IN endpoints (8 OUT and 8 IN in the derivative). Chapter 9 requires
the Halt feature of bulk and interrupt endpoints, and resets it and the
endpoint's sequence number at every ClearFeature (ENDPOINT_HALT),
SetConfiguration and SetInterface (USB 3.2, 9.4.5 Get Status, on the Halt
feature). The requests themselves are those of 9.4.1 Clear Feature and
9.4.9 Set Feature.

SET_FEATURE (ENDPOINT_HALT) sends no clear. Once the control engine has
taken the SETUP, ``link_rx`` is held (*Control endpoint*), and the request
waits until the endpoint's partition has answered every request that was
passed to it before the take. That is the case when ``rx_parser`` counts no
outstanding request at the partition and no data packet parked in
``tx_builder`` answers one. With ``link_rx`` held the count only falls, so
the wait is bounded by four answers. The halt bit is then set and the ACK
is offered. Every answer of the endpoint to an earlier request leaves ahead
of the ACK, and every STALL of the endpoint leaves behind it.

While the bit is set:

- A data packet to the endpoint gets STALL after its CRC words. Its body is
  dropped and nothing reaches the partition.
- A host ACK to a halted IN endpoint gets STALL from the top. It is also
  passed to the partition with ``nump`` forced to 0, as an acknowledgment
  alone, so the slots of packets that the host holds are freed and credited
  to the bridge.
- Every response of the endpoint with ``rsp_done`` 0 is taken from the
  partition and not sent. These are a further data packet of a burst, with
  its ``txd`` words, the NRDY that ends an open burst, and an ERDY.

CLEAR_FEATURE (ENDPOINT_HALT) of the endpoint, SET_INTERFACE of its
interface and every SET_CONFIGURATION that is taken clear the endpoint in
its partition, and clear the bit when the clear done has returned, before
their ACK. The clear turns every packet that was dropped while the endpoint
was halted back into an unsent one, numbered from sequence 0.
CLEAR_FEATURE (ENDPOINT_HALT) also clears an endpoint that is not halted. A
link reset clears every halt bit, and an east reset clears none.

From the halt to the clear, each direction behaves as below.

==================== ========================================== ==========================================
State                IN endpoint                                OUT endpoint
==================== ========================================== ==========================================
open burst           ends silently. A data packet or NRDY not   no burst on OUT
                     granted ``link_tx`` before the halt is
                     dropped
owed ERDY            not sent. An ERDY decided while halted is  not sent, as on IN
                     dropped, and the clear drops the owed bit
pending retry        served only after the clear, from          none on OUT
                     sequence 0
sequence number      ``base`` follows the host's                ``expected`` is kept until the clear
                     acknowledgments until the clear sets it    sets it to 0
                     to 0
held packets         stay in their slots. Those that the host   packets acknowledged before the halt are
                     acknowledges are freed, and the rest are   still delivered to the bridge, and
                     sent from sequence 0 after the clear       draining goes on
bridge's credits     a credit returns for each packet that the  unchanged, and used by the draining
                     host acknowledges, also while halted
data packet on the   none                                       never cut. The SETUP is a whole packet
link                                                            of the same link stream, so it comes
                                                                before or after the data packet
==================== ========================================== ==========================================

SET_SEL
~~~~~~~

SET_SEL is accepted in every state (USB 3.2, 9.4.12 Set SEL). The SETUP is
acknowledged, and the device then owes a data stage: one data packet on
endpoint 0 OUT with ``seq`` 0 and ``length`` 6. The device answers the
data packet after its CRC words:

===================================== ===========================================================
Data packet                           Answer
===================================== ===========================================================
``length`` other than 6               STALL. Nothing is stored or sent, and the data stage is no
                                      longer owed.
``seq`` other than 0                  ACK ``seq`` 0, ``nump`` 1, ``retry`` 1. The stage is still
                                      owed.
``seq`` 0, CRC bad                    ACK ``seq`` 0, ``nump`` 1, ``retry`` 1, and the host sends the
                                      packet again.
``seq`` 0, CRC good                   ACK ``seq`` 1, ``nump`` 0. The six bytes are stored and sent
                                      to the bridge as a SEL packet (*East packets*), and the data
                                      stage ends.
===================================== ===========================================================

The checks are made in the order of the table, so a short packet gets
STALL whatever its ``seq`` and CRC. The data packet, like every packet
behind a SET_SEL SETUP, is decoded only after the SETUP's ACK has been
granted ``link_tx`` (*Control endpoint*). The six bytes are U1SEL, U1PEL,
U2SEL (two bytes) and U2PEL (two bytes), in the order of the payload. The device uses none of them
itself. Every SETUP ends an owed data stage. A request on endpoint 0 IN
while the stage is owed gets a zero-length data packet, and the stage stays
owed. A data packet on endpoint 0 OUT while no data stage is owed is
answered with STALL after its CRC words, as a data packet to an endpoint
that does not exist, and changes nothing.

Descriptors
~~~~~~~~~~~

The descriptor memory is 512 words of 64 bits. Word ``k`` holds bytes
``8k`` to ``8k+7``, little-endian. Words 0 to 15 form a directory: entry
``4*t + i`` is the descriptor of type code ``t`` (0 BOS, 1 device,
2 configuration, 3 string) and index ``i`` (0 to 3), with its byte length
in bits 15:0 and its first word in bits 24:16. A length of 0 means that the
descriptor is missing, and GET_DESCRIPTOR for it is answered with STALL. So
is GET_DESCRIPTOR of any other descriptor type or of an index above 3. Bits
63:25 of a directory entry are not used.

The device answers from what the bridge loads, so the bridge must load
these descriptors:

- a device descriptor with ``bNumConfigurations`` 1, because only
  configuration descriptor index 0 is read,
- configuration descriptor index 0, whose interface ``i`` is partition
  ``i`` and holds exactly its endpoints (*Endpoints*), with interface
  numbers 0 to ``n-1``, alternate setting 0 alone, and no remote wakeup in
  ``bmAttributes`` or in any interface,
- a BOS descriptor whose SuperSpeed USB device capability has the LTM
  capable bit 0.

``bNumInterfaces`` is 1 to 4 in both builds, and each interface holds the
endpoints of its partition:

============ ================= =========================================
Build        ``bNumEndpoints`` Endpoints of interface ``i``
============ ================= =========================================
base         5                 OUT ``3i+1`` to ``3i+3``, IN ``2i+1`` and
                               ``2i+2``
derivative   4                 OUT ``2i+1`` and ``2i+2``, IN ``2i+1``
                               and ``2i+2``
============ ================= =========================================

The device reads only the first word of the configuration descriptor, so
it does not check the endpoint descriptors. A descriptor written for the
base and loaded into the derivative passes the SET_CONFIGURATION checks,
and the host then gets STALL from OUT 9 to 12 and finds OUT 3 to 8 in the
wrong interfaces. You must therefore load the descriptors that match the
build.

Load the descriptors before the host enumerates. SET_CONFIGURATION reads
directory entry 8 and the descriptor's first word in two reads a few
cycles apart, so a CONFIG write to either between them gives a check made
on a torn descriptor. The bridge must therefore not write them while the
host may send SET_CONFIGURATION. Loading the descriptors again while the
device is configured changes nothing that is stored. The configuration
value and the interface count stay until the next SET_CONFIGURATION or link
reset, and GET_DESCRIPTOR returns the new bytes.

East packets
------------

Every east packet starts with one 128-bit descriptor beat:

============ ==================================================
Bits         Field
============ ==================================================
3:0          ``kind``
7:4          ``endpoint``
8            ``dir``: 1 for IN
26:16        ``count``: bytes that follow, 0 to 1,024
40:32        ``address``: first descriptor word (CONFIG only)
============ ==================================================

========= =========== ======================================================
``kind``  Name        Use
========= =========== ======================================================
1         DATA        a packet of an endpoint, ``ceil(count/16)`` data beats
2         CONFIG      descriptor memory words, ``count`` a multiple of 16
3         CREDIT      ``count`` more packets may be sent on the endpoint
4         SEL         the exit latencies of the last SET_SEL, device to
                      bridge, in the descriptor beat alone
========= =========== ======================================================

Byte ``b`` of the payload lies in bits ``8*(b mod 16) + 7`` to
``8*(b mod 16)`` of data beat ``b/16``. ``last`` is on the last data beat,
or on the descriptor when nothing follows.

The bridge sends IN DATA packets only against IN credits, which the device
returns on ``east_tx`` as CREDIT beats with ``dir`` 1. The device sends
OUT DATA packets only against OUT credits, which the bridge sends on
``east_rx`` as CREDIT beats with ``dir`` 0. Both sides start with no
credit after any reset. Once a reset has ended, the device sends one IN
credit for every free IN slot, and the bridge sends its OUT credits. So
the bridge must accept every beat on ``east_tx`` within a bounded time,
and the device holds ``east_rx_ready`` low only while the east domain is
in reset or for a few cycles while a beat is passed on. CONFIG packets need
no credit. Each CONFIG beat writes two words, from ``address`` upwards,
even-numbered bits 63:0 first.

A SEL packet is one beat with ``last``, ``kind`` 4, ``count`` 6,
``endpoint`` 0 and ``dir`` 0, and needs no credit. It carries the six bytes
of the SET_SEL data stage in bits 111:64, byte ``b`` of the payload in bits
``64 + 8*b + 7`` to ``64 + 8*b`` (U1SEL in 71:64, U1PEL in 79:72, U2SEL in
95:80 and U2PEL in 111:96). Every other bit is 0. The bridge must accept
this ``kind``. A bridge built for an earlier release, which knows kinds 1
and 3 alone on ``east_tx``, must be updated.

The link side keeps the value of the last good data stage and marks it
new until the east side has loaded it. The east side holds the SEL beat in
a register of its own and loads a new value when the register is empty. The
beat is placed on ``east_tx`` only between packets, ahead of the
partitions' next packet, and the beat on ``east_tx`` holds still while
``east_tx_valid`` is 1. A value stored in the cycle of a load is marked new
again and loaded next, so the bridge ends with the latest value, however
many values are stored between two loads. It may receive an older value
first. The latest loaded value stays owed until the bridge takes its beat.
While the east domain is in reset the beat register takes the latest value
whenever one is owed or new, and sends it once the reset has ended. A link
reset clears the value and what is owed, and nothing is sent until the next
SET_SEL.

Where requests meet
-------------------

===================================================== ==========================================
Case                                                  Outcome
===================================================== ==========================================
A request and a slot release on one context in one    The release is applied first; the request
cycle                                                 sees the freed slot.
A CONFIG write and a descriptor read of one word      Free: the read returns the old or the new
                                                      word. Load the descriptors before the host
                                                      enumerates.
Responses from two partitions in one cycle            Header packets go ahead of data packets at
                                                      each packet boundary, round-robin between
                                                      the partitions and the control endpoint
                                                      within each kind. Once a data packet is
                                                      ready, at most four header packets are
                                                      chosen before the next data packet,
                                                      besides one that may already have been
                                                      chosen to follow the packet being sent.
                                                      Order between endpoints is free; order on
                                                      one endpoint is kept.
A retry against a new request on one IN endpoint      Handled in arrival order in one decision
                                                      stage; the later request sees the earlier
                                                      one's effect.
A credit in flight against an east reset              The credit is dropped. At the end of the
                                                      reset every free IN slot is credited
                                                      again.
A clear against a request on the same endpoint        Handled in arrival order in the decision
                                                      stage.
A packet arriving against an open burst's NRDY        Handled in order in the decision stage. A
                                                      packet held before the decision is sent in
                                                      place of the NRDY. One held after it, and
                                                      one committed in the cycle of the
                                                      decision, is named by the ERDY that
                                                      follows. *IN endpoints* gives when the
                                                      decision is made.
A request with ``nump`` of 1 or more against the NRDY Free. The host rule of *IN endpoints*
that closes an open burst of its endpoint             forbids such a request, because the host
                                                      could not tell which of the two it is
                                                      answered by.
A clear against an open burst                         The clear ends the burst, and no NRDY
                                                      follows. Data packets issued before the
                                                      clear are still sent, ahead of the clear
                                                      done, unless the endpoint is halted.
SET_FEATURE (ENDPOINT_HALT) against an open burst of  The ACK waits until the partition has
its IN endpoint                                       answered every earlier request. A data
                                                      packet that answers one is sent ahead of
                                                      the ACK. A further data packet of the
                                                      burst, or its closing NRDY, is sent ahead
                                                      of the ACK if it was granted ``link_tx``
                                                      before the halt bit was set, and dropped
                                                      otherwise. The host sees the burst end
                                                      silently.
A data packet or host ACK that follows a SET_FEATURE  It waits at ``link_rx`` until the SETUP's
(ENDPOINT_HALT) SETUP of its endpoint on the link     ACK has been granted ``link_tx``, and is
                                                      then answered with STALL, behind the ACK.
A data packet or host ACK that follows a              It waits at ``link_rx`` until the SETUP's
SET_CONFIGURATION, SET_INTERFACE or CLEAR_FEATURE     answer has been granted ``link_tx``. The
(ENDPOINT_HALT) SETUP on the link                     clear has then been answered, and the
                                                      packet is decoded against the new
                                                      configuration, interface count and halt
                                                      bits.
A data packet or host ACK of a data endpoint that     It is decoded at once and can be answered
follows any other SETUP on the link, such as          ahead of the SETUP. Only the next SETUP
GET_DESCRIPTOR                                        and endpoint 0 IN request wait until the
                                                      SETUP's answer has been granted
                                                      ``link_tx``.
CLEAR_FEATURE (ENDPOINT_HALT) of an IN endpoint in    Free. The clear keeps slot data, so the
the same cycle as a bridge packet to it               held set is the same in either order, and
                                                      no credit changes.
Any SETUP, also one answered with STALL, while a data The new SETUP ends the owed data stage. It
stage of GET_DESCRIPTOR, GET_STATUS,                  is answered by itself, and a later request
GET_CONFIGURATION, GET_INTERFACE or SET_SEL is still  on endpoint 0 IN gets a zero-length data
owed                                                  packet, a later data packet on endpoint 0
                                                      OUT a STALL.
A SET_SEL data packet that follows its SETUP before   The data packet waits at ``link_rx`` until
the SETUP's ACK has been sent                         the ACK has been granted ``link_tx``, as
                                                      every packet behind a SET_SEL SETUP does.
A second good SET_SEL data stage before the SEL       The bridge ends with the second value. It
packet of the first has been taken                    receives the first before it if the east
                                                      side had loaded its beat already.
A CONFIG packet while the device is configured        Nothing stored changes. The bridge must
                                                      not write directory entry 8 or the
                                                      configuration descriptor while the host
                                                      may send SET_CONFIGURATION
                                                      (*Descriptors*).
A SETUP that follows a SETUP whose answer has not     The second SETUP waits at ``link_rx``
been sent (an ACK queued behind partition headers)    until the first answer has been granted
                                                      ``link_tx``. It is then decoded against
                                                      the registers as the first left them, for
                                                      example the configuration that a
                                                      SET_CONFIGURATION stored.
A GET_STATUS data stage whose data packet is still    The status byte was taken when the SETUP
waiting at ``link_tx``                                was decoded. The next SETUP waits until
                                                      the data packet has been sent.
A GET_STATUS whose SETUP follows a feature request    The status reads the bits as the feature
                                                      request left them, because both are
                                                      handled one at a time in arrival order.
A request in the first cycle after a link reset ends  Answered as in the default state. The
                                                      device is not configured, so no interface
                                                      or data endpoint exists. Every request to
                                                      one, data packets and host ACKs included,
                                                      gets STALL, SET_SEL and SET_ISOCH_DELAY
                                                      get ACK, and no halt bit or SEL value
                                                      survives.
A request in the first cycle after an east reset      Handled as in any other cycle. An east
ends, or while the east domain is in reset            reset changes neither the configuration,
                                                      the interface count, the feature bits, the
                                                      halt bits nor the SEL value, and a clear
                                                      still reaches the partition's link side.
                                                      The latest SEL value is sent once the
                                                      reset has ended, unless the bridge had
                                                      taken it.
A link reset while a request is in flight             The request is lost with the rest of the
                                                      link domain. Every feature and halt bit is
                                                      0 afterwards and no response is sent.
A feature request while data endpoints are busy       The control endpoint's response takes its
                                                      turn in the round-robin with the
                                                      partitions' header packets. U1_ENABLE,
                                                      U2_ENABLE and FUNCTION_SUSPEND touch no
                                                      data endpoint.
SET_CONFIGURATION after SET_FEATURE (U1_ENABLE,       U1 and U2 enable are cleared when the
U2_ENABLE or ENDPOINT_HALT)                           SET_CONFIGURATION is taken, and the halt
                                                      bits when its clear done returns, before
                                                      the ACK. A refused SET_CONFIGURATION keeps
                                                      them. A host that wants them must set them
                                                      again.
===================================================== ==========================================

Registers seen at the ports
---------------------------

================== =========== ================================================
Register           Reset value Meaning
================== =========== ================================================
OUT ``expected``   0           next sequence number accepted, per OUT endpoint
IN ``base``        0           oldest unacknowledged sequence number, per IN
                               endpoint
ERDY owed          0           one bit per endpoint
slot state         free        per slot: free, filling, committed, sent
                               (IN), draining (OUT)
device address     0           set by SET_ADDRESS
configuration      0           set by SET_CONFIGURATION when it is taken
interface count    0           ``n``, 0 to 4, set by SET_CONFIGURATION when
                               it is taken
U1 enable          0           set by SET_FEATURE (U1_ENABLE), cleared by
                               CLEAR_FEATURE (U1_ENABLE) and SET_CONFIGURATION
U2 enable          0           set by SET_FEATURE (U2_ENABLE), cleared by
                               CLEAR_FEATURE (U2_ENABLE) and SET_CONFIGURATION
halt               0           one bit per data endpoint, 12 OUT and 8 IN
                               (8 and 8 in the derivative), set by
                               SET_FEATURE (ENDPOINT_HALT), cleared by
                               CLEAR_FEATURE (ENDPOINT_HALT), SET_INTERFACE
                               and SET_CONFIGURATION (*Halted endpoints*)
SEL data stage     0           set by SET_SEL, cleared by any SETUP and by a
owed                           data packet that ends the stage
SEL value          0           six bytes of the last good SET_SEL data stage
SEL new            0           set by a good SET_SEL data stage, cleared when
                               the east side loads the value
SEL beat           empty       east side, the value loaded for the bridge, and
                               whether the bridge has yet to take it
descriptor memory  not reset   512 words, loaded by CONFIG packets
================== =========== ================================================

A link reset sets every register of the table to its reset value. An east
reset frees a slot that the bridge was writing, and leaves the rest of the
table as it is.

Known limitations
-----------------

The block departs from chapter 9 of the USB 3.2 specification in these
points. Each is the behaviour that the sections above give.

- SET_FEATURE (3) and CLEAR_FEATURE (1) of LTM_ENABLE are answered with
  STALL, because the device sends no latency tolerance messages. The
  bridge must load a BOS descriptor whose SuperSpeed USB device capability
  has the LTM capable bit 0, so that a host does not ask for LTM.
- No function remote wake is offered and the suspend options of
  FUNCTION_SUSPEND are not used, because the device has no wake event to
  signal. The bridge must load interface descriptors and a configuration
  ``bmAttributes`` without remote wakeup, so that the two bytes of 0 that
  GET_STATUS to an interface answers are right.

The sections above give the answers of the RTL in ``rtl/`` (release 2.0).
Release 1.5, whose top is the base top changed twice in metal alone
(``eco/`` and ``eco/spin2/``), has no halt bits and answers SET_FEATURE
(ENDPOINT_HALT), GET_INTERFACE, SET_INTERFACE and SET_SEL with STALL. It
stores any SET_CONFIGURATION value, answers GET_STATUS in the configured
state with two bytes of 0 to any interface and endpoint, and to the device
whatever ``wIndex`` holds, and lets the data endpoints take and send packets
in every state. A testbench or bridge test that sends data before
SET_CONFIGURATION therefore gets STALL from release 2.0 on, and a bridge
must accept the SEL packet on ``east_tx``. Release 1.4 also answers a standard request of the wrong
direction or recipient as the request of its ``bRequest``, answers
GET_STATUS to an interface or a data endpoint in every state, and
acknowledges CLEAR_FEATURE (ENDPOINT_HALT) of a data endpoint in every
state, clearing it. The base top, like release 1.3, also decodes class,
vendor and reserved-type requests as the standard request of their
``bRequest``, answers GET_STATUS of any ``bmRequestType`` but 0x80 with two
bytes of 0, and acknowledges CLEAR_FEATURE (ENDPOINT_HALT) whatever its
``wLength`` and reserved ``wIndex`` bits, clearing the endpoint that bits 7
and 3:0 name.

Partition ports
---------------

``endpoint_partition`` is hardened once and placed four times. Its only
parameter is ``CONTEXTS`` (3 to 5, 5 as built). Contexts are numbered
0 to ``CONTEXTS-1`` inside the partition, and the top translates them to
endpoint numbers. Every port is registered next to its pin, on both sides
of the boundary, so each crossing of the boundary costs one cycle.

The derivative's partition, ``endpoint_partition_c4``, is the same RTL
with ``CONTEXTS`` 4 by default, and has the same ports and widths.
``req_context`` and ``rsp_context`` stay 3 bits wide and carry contexts
0 to 3. The top never sends a context number of ``CONTEXTS`` or more. If
one arrives, a data header is answered with STALL at its ``rxd_end``, an
IN request with ``nump`` 1 or more with STALL, and a clear of one context
with a clear done alone, and no context changes. These responses, like
every clear done, carry the request's ``req_context``.

Clocks, resets and test, on the west edge:

===================== ===== ===== ===============================================
Port                  Dir   Width Use
===================== ===== ===== ===============================================
``link_clk``          in    1     link clock
``east_clk``          in    1     east clock
``link_rst_n``        in    1     link-domain reset, synchronous, active low
``east_rst_n``        in    1     east-domain reset, synchronous to
                                  ``east_clk``, active low
``scan_en``           in    1     scan shift enable
``scan_in``           in    8     chain inputs
``scan_out``          out   8     chain outputs
===================== ===== ===== ===============================================

Link side, on the west edge, timed on ``link_clk``:

===================== ===== ===== ===============================================
Port                  Dir   Width Use
===================== ===== ===== ===============================================
``req_valid``         in    1     one request, for one cycle
``req_kind``          in    2     0 OUT data header, 1 IN request (host ACK),
                                  2 clear one context, 3 clear every context
``req_context``       in    3     context
``req_seq``           in    5     ``seq`` of the header
``req_nump``          in    5     ``nump`` of the header
``req_retry``         in    1     ``retry`` of the header
``req_length``        in    11    ``length`` of the header
``rxd_valid``         in    1     one OUT payload word, for one cycle
``rxd_data``          in    16    OUT payload word
``rxd_last``          in    1     last payload word
``rxd_end``           in    1     CRC words checked, for one cycle
``rxd_good``          in    1     with ``rxd_end``: the CRC-32 matched
``rsp_valid``         out   1     a response to send
``rsp_ready``         in    1     the response is taken
``rsp_type``          out   3     link ``type``: DP, ACK, NRDY, ERDY or STALL,
                                  or 0 for a clear done, which is not sent
``rsp_context``       out   3     context
``rsp_seq``           out   5     ``seq``
``rsp_nump``          out   2     ``nump``
``rsp_retry``         out   1     ``retry``
``rsp_length``        out   11    ``length`` (DP)
``rsp_done``          out   1     the response answers a request or a clear
``txd_valid``         out   1     IN payload word valid
``txd_ready``         in    1     the word is taken
``txd_data``          out   16    IN payload word
``txd_last``          out   1     last payload word
===================== ===== ===== ===============================================

East side, on the east edge, timed on ``east_clk``:

===================== ===== ===== ===============================================
Port                  Dir   Width Use
===================== ===== ===== ===============================================
``in_valid``          in    1     beat valid
``in_ready``          out   1     beat taken
``in_data``           in    128   IN DATA and OUT CREDIT packets
``in_last``           in    1     last beat
``out_valid``         out   1     beat valid
``out_ready``         in    1     beat taken
``out_data``          out   128   OUT DATA and IN CREDIT packets
``out_last``          out   1     last beat
===================== ===== ===== ===============================================

Requests and payload words arrive in the order of the link stream. A data
header (kind 0) is followed by exactly ``ceil(length/2)`` ``rxd`` words for
its context and then one ``rxd_end``, before the next data header for the
partition. IN requests may come in between, but no clear. An IN request with
``nump`` 0 only acknowledges. The top keeps at most four requests that need
an answer outstanding at each partition: it counts one up at each data
header, each IN request with ``nump`` 1 or more and each clear
(``req_kind`` 2 or 3), and one down at each response taken with
``rsp_done`` 1. Each such request gets exactly one response with
``rsp_done`` 1 (its first response). ERDYs, further data packets of a burst
and the NRDY that ends an open burst have ``rsp_done`` 0. The answer to a
clear is a clear done (``rsp_type`` 0), which the partition offers behind
every response that it issued before the clear. The top takes it without
sending anything on the link. A host ACK to a halted IN endpoint is passed
on with ``nump`` 0, and the top takes every response of a halted context
with ``rsp_done`` 0 without sending it, draining the ``txd`` words of a data
packet (*Halted endpoints*).

After a DP response is taken, ``txd`` carries exactly ``ceil(length/2)``
words of that packet, the last with ``txd_last``, before the next DP
response is offered. The top adds the CRC words. The NRDY that ends an
open burst of a context is offered only after the last ``txd`` word of
that context's latest data packet has been taken, or after the DP response
itself for a zero-length packet.

On ``in`` and ``out`` the descriptor's ``endpoint`` field holds the
context number; the top translates it in both directions.
