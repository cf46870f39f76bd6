===================
ACK and NAK builder
===================

The ACK and NAK builder (module ``ack_builder``) turns the lanes' ACK and NAK
requests and the calibration engine's training requests into frames and sends
them on the ports' RGMII transmitters. The coalescer in core90 keeps a table of
the connections that have unanswered ACK requests, decides when each ACK
leaves and chooses its port. NAKs pass the coalescer without touching the
table. Every port has its own frame crossing to sys125 and its own transmitter,
which builds the frame on the fly from the description and its copy of the
port registers, adds preamble, SFD and FCS, and drives the port's
``rgmii_tx_io``.

The frame formats, ACK_COUNT and ACK_TIME are those of the transport
definition, and the training frame is that of the host and port interface.
This document describes how the builder meets them and what it does when it
cannot.


NAK rate
========

Each port sends at least 1.375 million NAK frames per second while refused
packets keep arriving on it, 5.5 million per second over the four ports. Its
transmitter alone limits the rate, because a NAK frame takes 90 byte times on
the wire (70 bytes, 8 of preamble and SFD and a 12-byte gap), 720 ns or
1.389 million per second.

A minimum DATA frame takes 84 byte times, so a port can receive 1.488 million
packets per second, and a NAK frame is 6 bytes longer than the packet it
answers. When every minimum-size frame on a port is refused, at most 93.3 % of
them can be answered on that port, and the builder answers at least 92.4 %.
The rest are dropped and counted in NAK_DROPPED (``nak_dropped``). Refused
packets of 70 bytes or more on the wire arrive at most once per 90 byte times,
no faster than the port can answer them.

The rate was measured in ``tests/ack`` with minimum frames at line rate on all
four ports, for one closed connection (every NAK from one lane) and for 37
connections with a full completion ring (NAKs from both lanes). Every port sent
1.383 to 1.389 million NAKs per second. The rate falls short of 1.389 because a
NAK waits at the head of its lane queue for its own port, so another port can
stay idle for a frame time while its next NAK is queued behind.

One transmitter for all four ports, as in the first version of the builder,
sent 1.56 million frames per second in total, about a quarter of the NAKs of
these loads. Coalescing NAKs instead would not have been enough, because each
NAK of WINDOW, SET_FULL, NO_BUFFER or RING_FULL names one packet that the
sender must send again.


Coalescing
==========

Table
-----

The table has 512 slots in four block RAMs of 512 x 36 bits. Connection c
uses slot c[8:0], so bit 0 of the slot is the lane and the two lanes never
share a slot. A slot holds the connection, the newest base and bitmap, the
number of unanswered requests (0 to 63, 0 for a free slot) and the time of the
first unanswered request in microseconds (10 bits, counted from core90 cycles
by ``CYCLES_PER_US``, 90).

Every lane event enters a 16-entry queue of its lane. The coalescer takes one
operation per cycle into a pipeline of stages A (read address), B (read data),
C (decision) and D (write back). An operation waits at issue while an older
one of the same slot is in stages A to D, because the table has no bypass.
A lane has one operation in flight at a time, so each lane can take an event
every 6 core90 cycles (15 million per second).

Requests
--------

For an ACK request of connection c the decision in stage C is:

#. If the slot holds unanswered requests of another connection, that
   connection's ACK is sent with the slot's content and the slot is freed.
   The request stays at the head of its queue and is taken again.
#. Otherwise the newest base and bitmap are written to the slot and the
   count grows by one. The ACK is due when the request carries ACK_REQUEST,
   when the count reaches ACK_COUNT, or when the slot's first request is
   already ACK_TIME old.
#. A due ACK leaves at once with the content of this request, and the count
   returns to 0.
#. The first request of a slot is stamped with the current microsecond and
   its slot joins the timer queue.

Every ACK therefore carries the connection's newest base and bitmap known to
the builder when the frame is chosen.

Timer
-----

The timer queue holds up to 16 slots in the order of their first request. When
the head is ACK_TIME old and an open port can take a frame, or no port is
open, a timer operation reads the slot. If the slot still holds the same
unanswered requests (same stamp), the ACK leaves with the slot's content. An ACK that is due by
time leaves between ACK_TIME minus 1 us and ACK_TIME after its first request,
plus about 0.1 us to the first preamble byte.

An entry leaves the timer queue only when it reaches the head and its time is
up, whether or not its requests were answered by count in the meantime. The
queue therefore holds every episode opened in the last ACK_TIME. A slot whose
episode finds the queue full is found by the scan instead.

A scan reads one slot in every cycle that no other operation uses and sends
any ACK that is older than ACK_TIME. It visits every slot within 5.7 us when
the lanes are quiet and within about 17 us at full load, because in every 6
cycles the two lanes, the timer and the retry queue issue at most four
operations. An ACK found by the scan leaves up to that much after ACK_TIME.

Transmitter busy
----------------

A port's crossing holds one frame while its transmitter sends another, so a
decision can find no room for its frame.

* A due ACK that finds no room is written with its count and with a stamp
  512 us old, and its slot joins a retry queue of 16. Retry operations send
  the slot's newest content as soon as a frame can leave. A slot that found
  the retry queue full is sent by the scan, because its stamp is already old.
* An eviction, a timer operation and a NAK that find no room are taken again.
* A NAK at the head of its queue waits for its port while the queue holds
  fewer than 7 events. Beyond that it is dropped and ``nak_dropped`` pulses,
  so a busy port never stops a lane. The transport lets the message time out
  at the receiver, as for a lost frame.

NAKs and timed or retried ACKs take turns when both wait for a port.

Lane back-pressure
------------------

``laneN_space`` is a register that is 1 while the lane's queue held at most 5
events in the cycle before, so at least 10 entries are free whenever a lane
sees it. A lane samples ``out_space`` when it issues an operation and emits
its outputs up to 8 cycles later, so these entries cover every event on its
way. ``laneN_space`` is 0 while the table is cleared after reset. AND it
into the lane's ``out_space`` with the other units' space signals.


Frames
======

Each frame is laid out as the transport definition gives. The fields that the
builder fills are:

.. list-table:: Frame fields
   :header-rows: 1
   :widths: 35 65

   * - Field
     - Value
   * - destination MAC, source MAC
     - PEER_MAC and MAC of the port that sends
   * - IPv4 header
     - 0x45, DSCP 0, total length 52, identification 0, DF, TTL 64, protocol
       17, header checksum, IPV4_ADDR and PEER_IPV4 of the port
   * - UDP header
     - UDP_PORT of the port as source and destination, length 32, checksum 0
   * - transport header
     - version 1, opcode 1 (ACK) or 2 (NAK), flags 0, connection, MSN,
       offset and length (0 for an ACK)
   * - payload
     - ACK: bitmap. NAK: reason, 0, payload length, base
   * - FCS
     - CRC-32 with polynomial 0x04C11DB7, computed bit by bit from its
       reflected form 0xEDB88320

A transmitter sends an ACK or NAK frame in 78 sys125 cycles: seven bytes
0x55, the SFD 0xD5, 66 frame bytes and the FCS. It reads the two IPv4
addresses in the first four cycles and sums the header checksum while the
preamble goes out. It takes the next frame from its crossing as it starts a
frame, so the next frame can cross while this one is sent, and starts it
exactly 12 idle cycles after the last FCS byte. Back-to-back frames on one
port therefore start 90 cycles (720 ns) apart, and the four ports send
independently.

Port choice
-----------

A port is open while ``port_up[n]`` is 1 and ``port_calibrating[n]`` is 0,
both sampled into a core90 register at the builder's boundary. Drive
``port_up[n]`` from a core90 register that is 1 only while the port is out of
reset and its receive clock is active.

A NAK leaves on the port its packet arrived on. An ACK leaves on the first
open port whose crossing is free, taken in order from the port after the one
that carried the previous ACK. While every open port is busy the ACK waits as
described under transmitter busy.

A NAK for a port that is not open is dropped in core90 and counted in
FRAME_DROPPED, and so is an ACK that leaves while no port is open, whether
it is due by count, time or scan or evicted from its slot. The port choice
is made when the frame is handed to the port's crossing, so a frame handed
over before the port closed is still sent. That is at most two frames (one being sent and one
in the crossing), which end within 1.5 us of the close.

Training frames
---------------

A training request (``training_valid`` with ``training_port``) is taken when
``training_ready`` is 1, and ``training_ready`` stays 0 until the frame has
been handed to the port's crossing, so one request is held at a time. From
the cycle the request is taken, the coalescer sees the port as busy, so the
training frame takes the crossing as soon as it is free, ahead of any ACK or
NAK. A training frame is sent whether or not the port is open.

The transmitter sends a training frame in 72 cycles: preamble and SFD, 60
frame bytes and the FCS. Back-to-back training frames on one port start 84
cycles (672 ns) apart. The frame is the one that the host and port interface
fixes, from the port's MAC address (MAC_LOW and MAC_HIGH) to itself.


Counters
========

The builder counts its events in core90. The counters are 32 bits wide, wrap
at 2^32, and are cleared by ``counter_reset`` alone, which you must drive
from the device reset synchronized to core90. A data-path reset leaves them.
They are read through the core register window at 0x0B0 to 0x0CC (see
doc/registers.rst) and show an event within 4 core90 cycles.

.. list-table:: Counters
   :header-rows: 1
   :widths: 12 22 66

   * - Offset
     - Name
     - Counts
   * - 0x0B0
     - ACK_REQUESTS
     - ACK requests taken from both lanes
   * - 0x0B4
     - ACK_FRAMES
     - ACK frames handed to a port's transmitter
   * - 0x0B8
     - NAK_DROPPED
     - NAKs dropped because their port stayed busy (``nak_dropped``)
   * - 0x0BC
     - FRAME_DROPPED
     - NAKs for a port that is not open, and ACKs that leave while no port is
       open
   * - 0x0C0
     - ACK_EVICTED
     - ACKs sent early because another connection took their table slot
   * - 0x0C4
     - TRAINING_FRAMES
     - training frames handed to a port's transmitter
   * - 0x0C8, 0x0CC
     - reserved
     - read 0

The slave answers every access one cycle after ``register_valid`` rises, with
``register_done`` for one cycle and the value in ``register_read_data``.
Writes are answered and dropped. ``register_offset`` is bits [6:2] of the
register offset, as the global slave of the core register window gives it, so
0x0B0 is 12.


Port registers
==============

Each transmitter keeps its own copy of its port's address registers. Forward
every write of MAC_LOW, MAC_HIGH, IPV4_ADDR, UDP_PORT, PEER_MAC_LOW,
PEER_MAC_HIGH and PEER_IPV4 to the ``setting_*`` inputs in host100, with
``setting_register`` set to the register offset bits [4:2] (0 to 6) and at
most one register per cycle. A bus beat that writes two registers is
forwarded over two cycles. The copy starts at 0 after configuration like the
registers, and no reset clears it or its crossing, so writes made while the
data path is in reset take effect. The copy follows a write within 1 us.

The crossing holds 16 writes and sys125 takes one per cycle into all four
copies. If sys125 stops
(PLL sys loses lock), writes beyond the 16th are lost, so write the port
registers again after the data path leaves reset in that case.


Ports
=====

.. list-table:: Ports of ack_builder
   :header-rows: 1
   :widths: 34 6 9 9 42

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clock, core_reset
     - in
     - 1, 1
     - core90
     - core90 and the data-path reset, active high
   * - counter_reset
     - in
     - 1
     - core90
     - the device reset, active high, clears the counters only
   * - ack_count, ack_time
     - in
     - 6, 8
     - core90
     - ACK_COUNT and ACK_TIME, quasi-static. 0 acts as 1 for ACK_COUNT and
       sends every ACK at once for ACK_TIME
   * - port_up
     - in
     - 4
     - core90
     - bit n is 1 while port n may send, from a register
   * - port_calibrating
     - in
     - 4
     - core90
     - bit n is 1 while port n calibrates, level. No ACK or NAK leaves on it
   * - training_valid, training_port
     - in
     - 1, 2
     - core90
     - a request for one training frame on the port
   * - training_ready
     - out
     - 1
     - core90
     - the request is taken in a cycle with both valid and ready. A register,
       0 in the data-path reset and until the held request is handed over
   * - laneN_ack_valid, _connection, _base, _bitmap, _request
     - in
     - 1, 12, 32, 64, 1
     - core90
     - the lane's ACK outputs (N is 0 or 1)
   * - laneN_nak_valid, _reason, _port, _connection, _msn, _offset,
       _length, _payload_length, _base
     - in
     - 1, 3, 2, 12, 32, 16, 17, 11, 32
     - core90
     - the lane's NAK outputs
   * - laneN_space
     - out
     - 1
     - core90
     - the lane's queue can take 8 more events, from a register
   * - nak_dropped
     - out
     - 1
     - core90
     - a NAK was dropped because its port was busy, from a register
   * - register_valid, register_offset
     - in
     - 1, 5
     - core90
     - a read or write of a counter, held until done, offset bits [6:2]
   * - register_done, register_read_data
     - out
     - 1, 32
     - core90
     - the answer, one cycle, from registers
   * - host_clock
     - in
     - 1
     - host100
     - clock of the port register writes
   * - setting_valid, setting_port, setting_register, setting_data
     - in
     - 1, 2, 3, 32
     - host100
     - one port register write
   * - sys_clock, sys_reset
     - in
     - 1, 1
     - sys125
     - sys125 and the data-path reset, active high
   * - tx_valid, tx_data
     - out
     - 4, 32
     - sys125
     - ``tx_valid`` and ``tx_data`` of port n's ``rgmii_tx_io`` at bit n and
       [8n+7:8n]. Tie ``tx_error`` to 0. An idle port sends data 0
   * - sent_ack, sent_nak
     - out
     - 4, 4
     - sys125
     - bit n pulses once per ACK or NAK frame sent on port n (TX_ACK and
       TX_NAK count these)
   * - frame_dropped
     - out
     - 1
     - sys125
     - a frame was dropped because its port, or every port, was not open.
       One pulse per drop, up to 4 sys125 cycles after the drop in core90

The lane's ``ack_valid`` and ``nak_valid`` must not both be 1 in one cycle.
The simulation model reports it as an error.


Sizes
=====

===============================  ============  ============================================
Storage                          Size          Reason
===============================  ============  ============================================
Table                            512 x 144     One slot per connection for 512 connections,
                                               4 EBRs. Content 96 bits, connection 12,
                                               count 6, stamp 10, 20 spare.
Lane queues                      2 x 16 x 126  A NAK is 126 bits with its kind bit. 10 free
                                               entries cover the 8 events in flight and the
                                               two-edge lag of ``laneN_space``.
Timer queue                      16 x 19       Slot and stamp. At the headline load with
                                               the default ACK_COUNT one connection opens
                                               an episode every 2.7 us, so 16 entries
                                               cover ACK_TIME up to 43 us.
Retry queue                      16 x 9        Slot only, the table holds the rest.
Frame crossings                  4 x 127       One per port. A held frame and the frame
                                               being sent keep the transmitter busy.
Port register copies             4 x 4 x 48    Four words of 48 bits in each transmitter.
Register write crossing          16 x 37       sys125 takes a write in every cycle, faster
                                               than host100 gives them, so the queue fills
                                               only while sys125 is stopped.
===============================  ============  ============================================

The stamp has 10 bits, so an age is measured modulo 1,024 us. Every slot is
visited within 17 us, far inside the 1,024 us minus the largest ACK_TIME of
255 us.

Each transmitter sends up to 1.389 million ACK or NAK frames per second, 5.56
million on all ports together. At the headline load the default ACK_COUNT of
16 gives one ACK every 2.7 us, under 7 % of one port's rate.

The four transmitters cost LUTs that the specification's estimate of 2,500
LUTs for the builder did not foresee. Run 22 of runs/ooc_ack.md takes 4,722
LUTs, of which the transmitters are about 2,300, and 4 EBRs.


Special cases
=============

Two connections of one slot
    Connections whose numbers differ by a multiple of 512 share a slot. When
    both have unanswered requests, the older one's ACK leaves early, as
    described under requests. That ACK comes before ACK_COUNT or ACK_TIME
    would send it, with correct content, so it costs one frame.

Reset
    The data-path reset clears the queues, the table (512 core90 cycles after
    the release, with ``laneN_space`` at 0), a waiting training request and
    the crossings, and cuts the frames that are being sent. Unanswered
    requests are lost. The port register copies and the counters are kept.

Connection closed
    The table does not see CLOSE, FORCE_CLOSE or OPEN. An ACK that is pending
    when the connection closes still leaves, up to ACK_TIME plus 17 us later,
    with the base of the closed connection.


Clock crossings
===============

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 10 16

   * - From, to
     - Signals
     - Synchronizer
     - Bound (ns)
     - Checked by
   * - core90 to sys125
     - Frame description (127 bits), one crossing per port
     - Held value with a toggle request and acknowledge (``ack_frame_crossing``)
     - 8.0
     - Smoke test, crossing check of the netlist
   * - core90 to sys125
     - Dropped frames, a 2-bit Gray count
     - Two-flop, one per bit
     - 8.0
     - Smoke test, crossing check of the netlist
   * - host100 to sys125
     - Port register writes
     - FIFO, Gray (``async_fifo``)
     - 8.0
     - Smoke test, crossing check of the netlist

The Gray count of dropped frames steps at most once per core90 cycle, which is
longer than a sys125 cycle, so sys125 sees every step and pulses
``frame_dropped`` once for each. The frame description is held in core90 from
the request toggle until the acknowledge returns, and sys125 takes it one cycle after the synchronized
request, so its path into sys125 must be shorter than one sys125 period. Both
ends of the handshake are cleared by the data-path reset, which lasts more than
16 cycles of each clock, so the synchronizers settle before either end leaves
it.


Verification
============

``tests/ack/run.sh`` builds the builder with four ``rgmii_tx_io`` cells in
Icarus and runs eleven cocotb tests. Each lane is modelled with the lane's
issue rule (an event issues while ``laneN_space`` is 1 and appears 8 cycles
later). The bench samples TXD and TX_CTL at both edges of the shifted TXC,
rebuilds every frame, checks the preamble, the SFD, the 12-byte gap and TX_ER,
and passes the frame to the reference model's frame parser
(``formats.parse_frame``) with the port's peer addresses. The parser checks the
FCS, sizes, addresses, IPv4 header and checksum and UDP fields and stops at the
opcode, because it takes only DATA. The bench then checks the source fields,
the transport header and the payload with ``parse_ack`` and ``parse_nak``.
Training frames are checked byte by byte against the fixed format, with the
reference model's CRC.

.. list-table:: Smoke tests
   :header-rows: 1
   :widths: 26 74

   * - Test
     - Checks
   * - test_nak_frames
     - 24 NAKs of random fields on random ports each leave once on their port
       with every field intact
   * - test_ack_count
     - ACK_COUNT 4: for three connections every fourth request is answered
       with its content, and ACKs rotate over the ports
   * - test_ack_request
     - a request with ACK_REQUEST is answered at once with its own content
   * - test_ack_time
     - ACK_TIME 10 us: the ACK leaves 9 to 11 us after the first request with
       the newest content
   * - test_evict
     - connections 6 and 518: the holder is answered at once, the newcomer
       after ACK_TIME
   * - test_ports_and_settings
     - a NAK for a port that is down is dropped, ACKs avoid that port, and
       new peer addresses are used
   * - test_burst
     - 400 events at full rate on both lanes with ACK_COUNT 1: every NAK is
       sent or counted as dropped, and every connection's ACKs come in order
       and end with its newest content
   * - test_nak_rate_closed
     - 1,200 NAKs of one connection, one per minimum frame at line rate on
       the four ports in turn: every NAK is sent or counted, no lane waits
       for space more than 2 events, and every port sends at least 1.375
       million NAKs per second
   * - test_nak_rate_full_ring
     - as above for 37 connections on both lanes
   * - test_training
     - four training frames on a calibrating port, exact in every byte and
       672 ns apart, while its NAK is dropped and counted and ACKs use the
       other ports, then the port sends a NAK again
   * - test_counters
     - the six counters after known events, the reserved offsets read 0, a
       data-path reset keeps the counters and ``counter_reset`` clears them

``ACK_NAK_LOAD`` sets the length of the two rate tests. With 4,000 NAKs
each, every port sent 1.386 to 1.389 million NAKs per second.

The bench fails on any RTL error report (a full queue, a table collision, an
ACK and a NAK in one cycle, a lost register write), because ``run.sh`` fails
when the log contains ERROR. The lane model is not the placement lane. The
top-level testbench runs the builder with the real lanes, and no calibration
engine sends training requests in the top level yet.
