Transport
=========

The transport carries messages from the sender library to a connection on the
NIC. A message is 1 to 65,536 bytes and has a message sequence number (MSN)
within its connection. The sender cuts it into packets of at most 1,456
payload bytes and sprays the packets over all four links, so they arrive in
any order. Every packet carries the connection, the MSN, its byte offset in
the message and the message length, so the receiver can place any packet as
soon as it arrives. The receiver counts the bytes of each message, posts one
completion record per message and reports progress to the sender in
cumulative ACKs. A packet that the receiver cannot take is either NAKed, in
which case the sender sends exactly that packet again, or dropped silently,
in which case the message times out at the receiver. The receiver never
counts a packet twice, because the sender repeats only what was NAKed and a
NAK changes nothing that the receiver has counted.

Connections are numbered 0 to 4,095. Connection c belongs to placement lane
c[0]. Each lane handles the operations of its connections one at a time in a
fixed order (its commit order), and every rule below describes the effect of
one operation.

Frames
------

Every packet is one Ethernet II frame without a VLAN tag. It holds an IPv4
header without options, a UDP header, the 16-byte transport header and the
payload. All fields are big-endian. Each port has its own MAC and IPv4
address and its own UDP port number (see the host
interface for the registers).

.. list-table:: Frame layout (P = payload bytes)
   :header-rows: 1
   :widths: 8 6 26 30 30

   * - Offset
     - Bytes
     - Field
     - Sent by the sender
     - Receiver check
   * - 0
     - 6
     - destination MAC
     - the port's MAC address
     - equal, else filtered
   * - 6
     - 6
     - source MAC
     - the sending link's MAC address
     - none
   * - 12
     - 2
     - EtherType
     - 0x0800
     - equal, else filtered
   * - 14
     - 1
     - IPv4 version and IHL
     - 0x45
     - equal, else malformed
   * - 15
     - 1
     - DSCP and ECN
     - 0
     - none
   * - 16
     - 2
     - total length
     - 44 + P
     - at most the frame length minus 18, else malformed
   * - 18
     - 2
     - identification
     - 0
     - none
   * - 20
     - 2
     - flags and fragment offset
     - 0x4000 (DF)
     - MF and fragment offset 0, else malformed
   * - 22
     - 1
     - TTL
     - 64
     - none
   * - 23
     - 1
     - protocol
     - 17
     - equal, else filtered
   * - 24
     - 2
     - header checksum
     - RFC 791 checksum
     - correct, else malformed
   * - 26
     - 4
     - source address
     - the sending link's IPv4 address
     - none
   * - 30
     - 4
     - destination address
     - the port's IPv4 address
     - equal, else filtered
   * - 34
     - 2
     - UDP source port
     - the UDP port number
     - none
   * - 36
     - 2
     - UDP destination port
     - the UDP port number
     - equal, else filtered
   * - 38
     - 2
     - UDP length
     - 24 + P
     - total length minus 20, else malformed
   * - 40
     - 2
     - UDP checksum
     - 0
     - 0, or correct over the pseudo-header, else malformed
   * - 42
     - 16
     - transport header
     - see below
     - see below
   * - 58
     - P
     - payload
     -
     -
   * - 58 + P
     - 0 or 1
     - padding to the 60-byte minimum (P = 1 only)
     - 0
     - ignored
   * - end
     - 4
     - FCS (CRC-32 of IEEE 802.3)
     -
     - correct, else FCS error

The fields are read at the fixed offsets of this table. Bytes between the end
of the IPv4 packet and the FCS are padding. A frame shorter than 64 or longer
than 1,518 bytes (FCS included) is malformed. The frame overhead is 62 bytes,
so a 64-byte frame carries 2 payload bytes and a 1,518-byte frame carries
1,456.

A filtered frame is not for this receiver. The port stores none of its bytes
and passes on only its header descriptor, with a payload length of 0 and one
of the drop reasons below, so that the arbiter can free its place in order.
When several filter fields differ, the first of them in the frame layout
gives the code, so a broadcast ARP frame has drop reason 5.

.. list-table:: Drop reasons of filtered frames
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Field that differs
   * - 1
     - EtherType
   * - 2
     - IP protocol
   * - 3
     - IPv4 destination address
   * - 4
     - UDP destination port
   * - 5
     - destination MAC

Transport header
----------------

.. list-table:: Transport header (offset from the start of the header)
   :header-rows: 1
   :widths: 10 20 70

   * - Bytes
     - Field
     - Meaning
   * - 0
     - version, opcode
     - version in bits 7..4 (always 1), opcode in bits 3..0 (0 DATA, 1 ACK,
       2 NAK)
   * - 1
     - flags
     - bit 0 RETRANSMIT, bit 1 ACK_REQUEST, bits 7..2 are 0
   * - 2..3
     - connection
     - 0 to 4,095, bits 15..12 are 0
   * - 4..7
     - MSN
     - message sequence number, compared modulo 2^32
   * - 8..11
     - offset
     - byte offset of the payload within the message
   * - 12..15
     - length
     - message length in bytes, 1 to 65,536

The receiver takes only DATA packets. A DATA packet whose payload length P
(UDP length minus 24) breaks any of these rules is malformed:

* version is 1, opcode is DATA and flag bits 7..2 are 0
* connection is below 4,096
* length is 1 to 65,536
* P is 1 to 1,456
* offset + P is at most length

The RETRANSMIT flag is informational and changes nothing at the receiver.
ACK_REQUEST asks for an ACK without coalescing.

ACK and NAK frames
------------------

The NIC sends ACK and NAK frames with the frame layout above, from the port's
own addresses to the peer addresses of the port that sends them (registers),
with IPv4 identification 0, DF set, TTL 64 and UDP checksum 0. The payload of
both is 8 bytes, so both are 70-byte frames. A NAK leaves on the port on
which the dropped packet arrived. An ACK can leave on any port, and the
sender must accept both on every link.

.. list-table:: ACK frame
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - opcode, flags
     - ACK, 0
   * - connection
     - the connection
   * - MSN
     - the current base
   * - offset, length
     - 0, 0
   * - payload bytes 0..7
     - completion bitmap as a 64-bit big-endian number, bit i set when MSN
       base + i is complete (bit 0 is always 0)

.. list-table:: NAK frame
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - opcode, flags
     - NAK, 0
   * - connection, MSN, offset, length
     - copied from the dropped packet
   * - payload byte 0
     - reason code (table below)
   * - payload byte 1
     - 0
   * - payload bytes 2..3
     - payload length P of the dropped packet
   * - payload bytes 4..7
     - the current base, or 0 when the reason is CLOSED or ECC

Window and completion bitmap
----------------------------

Each open connection has a window base, the oldest MSN that is not yet
complete, and a 64-bit completion bitmap. The receiver takes MSNs in
[base, base + 64). For a packet with MSN m the distance is
d = (m - base) mod 2^32, and bitmap bit d is set once MSN base + d has
completed. Bit 0 is always 0 between operations.

.. list-table:: Window check
   :header-rows: 1
   :widths: 35 65

   * - Distance d
     - Result
   * - d >= 2^31
     - stale, dropped silently; an ACK is sent at once if the packet carries
       ACK_REQUEST (a probe)
   * - 64 <= d < 2^31
     - NAK WINDOW
   * - d < 64 and bit d set
     - duplicate of a completed message, dropped silently, an ACK is
       requested
   * - d < 64 and bit d clear
     - passes to the in-flight lookup

When a message at distance d completes, bit d is set. If d is 0 the base
advances: while bit 0 is set, base is incremented and the bitmap shifted
right by one, so the new top bits are 0.

The context also keeps ``ahead``, the distance from base to the highest MSN
accepted so far (0 when no later MSN has been accepted). A packet is accepted
when it is placed, or when its message completes on it (including a length
error). On acceptance at distance d, ahead becomes the larger of ahead and d.
When base advances by k, ahead becomes the larger of ahead - k and 0.

Packet processing
-----------------

A lane decides a DATA packet in this order. The first step that fails decides
the outcome, and a NAK or a silent drop leaves the context and both in-flight
tables unchanged. The exceptions are the error handling of step 1 and the
buffer close of step 6.

1. Context ECC. A double-bit error in the connection's context gives NAK ECC
   and the error handling described under errors below.
2. State. A connection that is not OPEN gives NAK CLOSED (ERROR gives NAK ECC).
3. Window, as in the table above.
4. Lookup. The home entry of the connection, then the four ways of the
   overflow set of (connection, MSN), are compared with (connection, MSN).
   On a hit, the packet's length must equal the entry's length and P must be
   at most the entry's remaining bytes, or the packet is dropped silently as
   inconsistent. Otherwise steps 5 to 7 are skipped, and at commit the
   packet is placed and the remaining count drops by P. At zero the message
   completes with status OK and the entry is freed.
5. Length check on a miss. A length above the queue's buffer size completes
   the message at once with status LENGTH, zero strides and no buffer, and the
   payload is discarded. Steps 6 and 7 are skipped.
6. Strides. The message needs ceil(length / stride) strides. If the
   connection has a current buffer and the strides fit behind its fill, they
   are taken there. Otherwise the current buffer (if any) is closed and a
   fresh buffer is popped from the queue's descriptor FIFO, and the strides
   start at offset 0 of it. When the FIFO is empty the packet gets NAK
   NO_BUFFER, and the current buffer is still closed if a completion-ring slot
   is free for its CLOSE record. This close keeps a partly filled buffer from
   being held while the pool is empty, which would deadlock the queue.
7. Entry. A single-packet message (offset 0 and P equal to length) completes
   with status OK at once and takes no entry. Any other message takes its home
   entry if that is free, else the lowest-numbered free way of its overflow
   set, else the packet gets NAK SET_FULL.
8. Ring slots. Every record that the operation creates needs a free slot in
   the queue's completion ring. If there are not enough, the packet gets NAK
   RING_FULL.
9. Commit. The payload is written at buffer + start + offset, where start is
   the message's first stride in the buffer, and the context and table
   changes are written.

A new message takes the fill of the current buffer as its start, and the fill
grows by its strides. A buffer whose fill reaches exactly the buffer size is
closed in the same operation. Messages are therefore packed in the order in
which the lane allocates them, which is the order of their first accepted
packets, whatever their offsets.

Every packet produces exactly one payload move or one discard, so the port
buffers are freed in arrival order. Duplicates, stale and inconsistent
packets, packets of a LENGTH message and every NAK produce a discard.

Buffers and strides
-------------------

Each of the 16 receive queues has a buffer size of 2^k bytes (k = 12 to 20)
and a stride of 2^s bytes (s = 6 to 11). Buffers are aligned to their size,
and the host posts them through the queue's descriptor ring. A connection
holds at most one current buffer and its fill, counted in 64-byte units.

A buffer is closed, and a CLOSE record posted with its final fill, in these
cases:

* a new message does not fit behind the fill (the close precedes the pop)
* the fill reaches exactly the buffer size
* the descriptor FIFO is empty when a fresh buffer is needed
* the buffer has had no allocation for the idle timeout
* the connection is closed or force-closed

You may reuse a closed buffer once you hold its CLOSE record and MESSAGE
records of that buffer whose strides add up to the final fill. The payload
writes of a message are committed before its MESSAGE record, and every
message that was allocated in the buffer eventually gets exactly one MESSAGE
record (OK or TIMEOUT), so this rule never frees a buffer that can still be
written. The final fill field is 14 bits wide and holds the fill modulo
2^14, so a full 1 MB buffer reports 0. A closed buffer never has a fill of 0,
so the value is unambiguous.

Completion records
------------------

Every record is 16 bytes, four little-endian 32-bit words. The NIC writes the
phase bit, which is 1 on the first lap of the ring and flips on each wrap.
Fields are listed from bit 0 upward and unlisted bits are 0.

.. list-table:: Record words
   :header-rows: 1
   :widths: 10 30 30 30

   * - Word
     - MESSAGE
     - CLOSE
     - CONN_LOST
   * - 0
     - [0] phase, [2:1] type 0, [6:3] status, [10:7] queue, [22:11]
       connection
     - same, type 1
     - same, type 2, status ECC
   * - 1
     - MSN
     - 0
     - [16:0] second-class buffer address [28:12], [31] valid (0 in this
       release)
   * - 2
     - [16:0] buffer address [28:12], [30:17] start in 64-byte units, [31]
       buffer valid
     - [16:0] buffer address [28:12], [30:17] final fill in 64-byte units,
       [31] 1
     - [16:0] current buffer address [28:12], [30:17] 0, [31] valid
   * - 3
     - [16:0] message length, [27:17] strides
     - 0
     - 0

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 15 75

   * - Code
     - Name
     - Used for
   * - 0
     - OK
     - every byte of the message placed, and every CLOSE after a message, an
       idle close, a pop failure or a CLOSE command
   * - 1
     - TIMEOUT
     - message partly received when its entry expired, strides allocated
   * - 2
     - LOST
     - base expired with no packet ever accepted, zero strides, buffer fields
       and length 0
   * - 3
     - LENGTH
     - message longer than the queue's buffer size, zero strides, buffer
       fields 0, length given
   * - 4
     - ECC
     - CONN_LOST after a double-bit error in the context
   * - 5
     - FORCED
     - CLOSE record of a FORCE_CLOSE command

Ageing
------

A core90 tick counter of 16 bits advances every TICK_DIV cycles (9,000 by
default, so one tick is 100 us). Entry, base and high stamps hold tick[7:0]
and the idle stamp holds tick[11:8]. The age of a stamp is (now - stamp)
modulo 256 in the same bits (modulo 16 for the idle stamp), and a stamp has
expired when its age is at least its limit:
MSG_TIMEOUT ticks for entries and base, IDLE_TIMEOUT units of 256 ticks for
the buffer. A message timeout therefore fires between MSG_TIMEOUT - 1 and
MSG_TIMEOUT ticks after the stamp, plus the time until the sweep reaches it.

The sweep revisits every connection (SWEEP_CONN) and every overflow set of a
lane within 150,000 core90 cycles, which is at most 150 ticks, so that no
stamp reaches an age of 256 unseen. doc/architecture.rst derives this bound.
An expired overflow way is queued as EXPIRE(connection, MSN), which
runs later as an operation of its connection and does nothing if the entry
has gone or has not expired.

An entry is stamped when it is allocated and expires MSG_TIMEOUT ticks later.
Its message then completes with status TIMEOUT, its start, length and
strides. The payload already placed stays in the buffer.

The base timer runs only while ahead is not 0. Its stamp is set when ahead
changes from 0 to a larger value (a later MSN is first accepted while base is
incomplete). The high stamp is set whenever ahead grows, so it holds the time
at which the newest accepted MSN was first accepted. When base advances and
ahead is still not 0, the base stamp takes the value of the high stamp. The
new base is therefore timed from an MSN that was sent after it, never from
the moment of the advance. The one exception is a base completed as LOST
whose advance is exactly one MSN (the next MSN is not complete). The next
base then keeps the base stamp, because the MSN that set it was accepted
and therefore lies beyond the next base. A run of k lost messages then costs
one timeout and k sweep visits rather than k timeouts, because once the
window is full no newer MSN is accepted and every later base is already
overdue.
When the base timer expires, base is completed with status LOST if it has no
in-flight entry. If base has an entry, that entry's own timeout completes it
with status TIMEOUT, and the base timer has no effect. This keeps a message
whose every packet was lost from blocking its connection, while a message
that is still arriving is given its full timeout.

The idle stamp is set when the connection is opened, at every stride
allocation, and whenever the connection leaves OPEN or enters ERROR. A current
buffer whose idle stamp has expired is closed by the sweep.

A SWEEP_CONN operation of an OPEN connection takes each of these actions that
applies, in the same visit:

1. If the home entry has expired, it queues EXPIRE(connection, MSN), which
   completes the message with status TIMEOUT. Otherwise, if the base timer
   has expired and base has no home entry, it queues EXPIRE(connection,
   base), which completes base with status LOST unless base has an entry in
   its overflow set.
2. If the idle stamp of the current buffer has expired, it closes the buffer.

The EXPIRE runs later, so the CLOSE record of the idle buffer can come before
the TIMEOUT or LOST record. The host and port interface leaves the order of
two records of one connection free (Ordering and collisions).

When the visit queues no EXPIRE, the idle stamp has not expired and ahead is
not 0, the operation holds the base and high stamps at an age of at most
MSG_TIMEOUT: a stamp that is older is written back as exactly MSG_TIMEOUT
ticks old. A stamp can otherwise grow
past 255 ticks while base waits for its own entry, wrap, and delay the next
base by up to one more timeout. In the same way a SWEEP_CONN of a DRAINING
or ERROR connection holds its idle stamp at an age of at most two units, so
the drain wait of OPEN never starts again.

Entry stamps are held as well. Every SWEEP_CONN holds the stamp of its live
home entry at an age of at most MSG_TIMEOUT, and so does every EXPIRE that
finds its entry expired but no ring slot for the record. An entry whose
EXPIRE keeps finding the ring full therefore stays expired.

A completion by timeout sets the bitmap bit and advances base like any
other. If the ring lacks a slot for the record, a SWEEP_CONN or EXPIRE
leaves the state unchanged and the sweep tries again on a later visit. The
one exception is an EXPIRE of a DRAINING connection, which sets the idle
stamp to the current tick[11:8], so that OPEN waits again.

Connection states and host commands
-----------------------------------

.. list-table:: States
   :header-rows: 1
   :widths: 10 15 75

   * - Code
     - State
     - Meaning
   * - 0
     - CLOSED
     - no entries, no buffer, packets get NAK CLOSED
   * - 1
     - OPEN
     - packets are placed
   * - 2
     - ERROR
     - context lost to a double-bit error, packets get NAK ECC
   * - 3
     - DRAINING
     - force-closed, entries may remain until they expire, packets get NAK
       CLOSED

Host commands run through the lane like any other operation of the
connection. They read the context and the home entry. A CLOSE that finds
ahead 0 and no home entry at base passes the lane a second time, which also
reads the overflow set of (connection, base), and starts again from the new
base when base has moved (doc/architecture.rst). A CLOSE whose base has
moved at two passes answers retry later. Each command answers done, retry
later or refused.

.. list-table:: Host commands
   :header-rows: 1
   :widths: 15 85

   * - Command
     - Effect
   * - OPEN c q
     - From CLOSED, or from DRAINING once the idle stamp has an age of at
       least 2: the context is cleared with base 0, queue q, state OPEN and
       all three stamps set (done). From DRAINING earlier: retry later. From OPEN
       or ERROR: refused.
   * - CLOSE c
     - From OPEN with no in-flight message (ahead 0 and base without an
       entry): the current buffer is closed with status OK, state CLOSED
       (done). From OPEN with a message in flight: retry later. Otherwise
       refused.
   * - FORCE_CLOSE c
     - From OPEN: the current buffer is closed with status FORCED, state
       DRAINING (done). From ERROR once the idle stamp has an age of at least
       2: state CLOSED (done), earlier retry later. Otherwise refused.
   * - READ c
     - Returns the corrected context (done).

A closed, draining or error context is all zero except queue, state and idle
stamp. The sender starts every connection at MSN 0 after it is opened.

An age of 2 units means at least 257 ticks, which is longer than MSG_TIMEOUT
plus the sweep bound (at most 250 ticks), so every entry of a force-closed
connection has expired and been offered to an EXPIRE before the connection
can be opened again. An entry whose TIMEOUT record found no ring slot set
the idle stamp again, so OPEN answers retry later for as long as such an
entry lives. An entry that expires
while its connection is CLOSED or DRAINING completes with status TIMEOUT and
changes nothing in the context. One that expires while its connection is in
ERROR is freed without a record. IDLE_TIMEOUT is limited to 1 to 14 units
so that an idle buffer is always seen before its 4-bit stamp wraps.

In-flight table
---------------

Each lane has a HOME table with one entry per connection (index c[11:1],
2,048 entries) and an OVERFLOW table of 256 sets of four ways (1,024
entries). The overflow set of (c, m) is m[7:0] rotated left by c[3:1] bits,
XOR c[11:4]. Within a lane every connection has its own pair of rotation and
XOR value. Two connections at equal MSNs share at most 16 of the 256 sets,
where a plain XOR hash would make connections that advance in step collide at
every MSN. Connections with equal c[3:1] whose MSNs differ by a fixed offset
can still share up to half of the sets. A message takes its connection's
home entry if that is free, otherwise the lowest-numbered free way of its
overflow set, otherwise the packet gets NAK SET_FULL. The home entry makes
sure that a connection with one message in flight is never refused, and the
overflow table absorbs the reordering of sprayed links.

Ring slot reservation
---------------------

An operation reserves one completion-ring slot for every record it creates
(at most two: a CLOSE before a MESSAGE, or two CLOSEs when a message leaves
one buffer and fills the next exactly). The credits of a queue are its ring
entries minus the records reserved and not yet consumed by the host. A packet
that lacks slots gets NAK RING_FULL with no state change. A sweep or host
command leaves the state unchanged and is repeated (a host command answers
retry later).

Errors
------

A single-bit error in the context is corrected, the operation goes on and
the corrected word is written back. An operation that reads a double-bit
error does only this: the context is rewritten in state ERROR, and a
CONN_LOST record is posted to the connection's queue. The record names the
current buffer from the pool's copy of the connection's buffer handles,
because the fill is lost with the context. A packet gets NAK ECC and a host
command answers retry later. Without a free ring slot the state is left as it
was, a packet still gets NAK ECC, and the error is seen again on the next
read.

After a CONN_LOST record you own every buffer of the connection that has not
yet been handed back: the one named in the record and every closed buffer
still waiting for MESSAGE records. The connection's entries are freed without
records, and every payload write issued before the record has committed by
the time it is visible. Records of the connection created before the error
can still arrive and are stale. Recover the connection with FORCE_CLOSE and
OPEN.

NAK reasons
-----------

A NAK is raised only for a packet that was dropped whole, and it changes no
window, bitmap or in-flight state, so the packet is processed afresh when it
is sent again. The buffer close of NO_BUFFER touches only the buffer handle,
and after NAK ECC the connection takes no more packets.

.. list-table:: NAK reasons
   :header-rows: 1
   :widths: 8 15 77

   * - Code
     - Reason
     - Raised when
   * - 1
     - WINDOW
     - 64 <= d < 2^31
   * - 2
     - SET_FULL
     - a new message finds its home entry and all four overflow ways taken
   * - 3
     - NO_BUFFER
     - a new message needs a fresh buffer and the descriptor FIFO is empty
   * - 4
     - RING_FULL
     - the queue's completion ring lacks slots for the operation's records
   * - 5
     - CLOSED
     - the connection is CLOSED or DRAINING
   * - 6
     - ECC
     - the connection is in ERROR, or this packet met a double-bit error

The receiver sends at least 1.375 million NAKs per second on each port while
refused packets keep arriving on it. A NAK frame takes 90 byte times on the
wire and a minimum DATA frame 84, so a port cannot answer every refused
minimum-size frame. When every such frame is refused at line rate, at least
92.4 % of them are answered. A NAK that is not sent is counted in NAK_DROPPED,
and its packet ends as one lost on the wire, with its message completing as
TIMEOUT or LOST.

Silent drops and counting
-------------------------

A silent drop is not answered. Frames whose header cannot be trusted or that
are not meant for the transport are counted per port, because their
connection number is not known. Packets that reach a lane are counted per
connection. A message that loses a packet to a silent drop completes by
timeout, with status TIMEOUT or LOST.

.. list-table:: Silent drops
   :header-rows: 1
   :widths: 18 52 30

   * - Kind
     - Cause
     - Counted
   * - FCS
     - bad FCS
     - per port
   * - OVERFLOW
     - the store-and-forward buffer or header queue of the port is full, or
       the frame was received during a data-path reset
     - per port
   * - FILTERED
     - another destination MAC, IPv4 address or UDP port, another EtherType
       or IP protocol
     - per port
   * - MALFORMED
     - any header rule of the frame or transport header broken
     - per port
   * - STALE
     - d >= 2^31
     - per connection
   * - DUPLICATE
     - bitmap bit d set (an ACK is requested)
     - per connection
   * - INCONSISTENT
     - length differs from the in-flight entry's, or P exceeds its remaining
       bytes
     - per connection

A port checks a frame in this order: FCS, frame size, the filter fields, and
then the header rules in the order of the frame layout. The frame is counted
once, under the first check that fails. A frame that passes them all can
still be lost to OVERFLOW. A frame counts as OVERFLOW when any part of it,
from its first byte to the store of its verdict, falls in a data-path reset.

The lane reports one statistics event for every packet and for every
completion by timeout, and at most one per operation. The codes below are
those of the lane's stat_event output.

.. list-table:: Statistics events
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Event
     - When
   * - 0
     - ACCEPTED
     - a packet placed, or completing its message with status OK
   * - 1
     - STALE
     - stale packet dropped
   * - 2
     - DUPLICATE
     - duplicate dropped
   * - 3
     - INCONSISTENT
     - inconsistent packet dropped
   * - 4 to 9
     - NAK 1 to 6
     - NAK sent, code 3 + reason
   * - 10
     - TIMEOUT
     - a message completed with status TIMEOUT
   * - 11
     - LOST
     - base completed with status LOST
   * - 12
     - LENGTH
     - a packet whose message completed with status LENGTH

Acknowledgments
---------------

The lane requests an ACK after every completion of an open connection (of
any status, by packet or by sweep), after every duplicate, and after every
accepted packet that carries ACK_REQUEST. The ACK builder coalesces requests per connection: it
sends an ACK with the connection's latest base and bitmap after ACK_COUNT
requests or ACK_TIME after the first unanswered request, whichever comes
first. A request from a packet with ACK_REQUEST sends the ACK at once. The
defaults are ACK_COUNT 16 (range 1 to 63) and ACK_TIME 8 us (range 1 to
255 us). At the headline load one connection completes a message every
0.17 us, so the default count answers every 2.7 us and keeps the sender well
inside its window of 64.

Sender rules
------------

The sender library must follow these rules, which the receiver relies on:

* MSNs of a connection start at 0 after OPEN and increase by 1 per message.
* A message is cut into packets of 1,456 payload bytes, the last one shorter,
  at offsets that are multiples of 1,456.
* Packets of a connection are sprayed over the four links, round-robin or at
  random, and packets of several messages may interleave.
* A message is sent only while its MSN is below the latest base + 64.
* After a NAK with reason WINDOW, SET_FULL, NO_BUFFER or RING_FULL, exactly
  the NAKed packet is sent again with RETRANSMIT set, after a back-off. After
  CLOSED or ECC, nothing more is sent on the connection.
* Nothing else is ever sent twice, with one exception. When the sender has
  waited its ACK timeout for a message that it has sent in full, it sends a
  probe: one packet of message base - 1 (the newest acknowledged MSN), with
  ACK_REQUEST set. The probe is stale at the receiver, so it is never
  counted, and it is answered with an ACK. Without the probe a lost final
  ACK would leave the sender waiting for ever.
* A packet that was lost or damaged on the wire is not repeated, and the
  receiver reports its message with status TIMEOUT or LOST.
* Every packet of a message must leave the sender within MSG_TIMEOUT, less
  one tick, 131 us of port buffer wait and the link skew, of the first
  packet of that message or of any later message, whichever was sent first.
  Otherwise the entry timer or the base timer can complete the message while
  its packets are still arriving.
* A message is finished for the sender when an ACK shows it complete (MSN
  below base, or its bitmap bit set). The ACK does not say whether it
  completed with an error. The receiving host learns that from the record.

Limits
------

.. list-table:: Limits
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Range
     - Default
   * - connections
     - 0 to 4,095
     -
   * - message length
     - 1 to 65,536 bytes
     -
   * - payload per packet
     - 1 to 1,456 bytes
     -
   * - window
     - 64 MSNs
     -
   * - in-flight entries per lane
     - 2,048 home and 1,024 overflow (256 sets of 4)
     -
   * - receive queues
     - 16
     -
   * - buffer size
     - 4 KB to 1 MB, powers of 2, aligned to the size
     -
   * - stride
     - 64 B to 2 KB, powers of 2
     -
   * - descriptor and completion rings
     - 16 to 4,096 entries
     -
   * - TICK_DIV
     - core90 cycles per tick
     - 9,000 (100 us)
   * - MSG_TIMEOUT
     - 1 to 100 ticks
     - 100 (10 ms)
   * - IDLE_TIMEOUT
     - 1 to 14 units of 256 ticks
     - 4 (102.4 ms)
   * - ACK_COUNT
     - 1 to 63 requests
     - 16
   * - ACK_TIME
     - 1 to 255 us
     - 8 us

Receiver state
--------------

The context word of a connection and its in-flight entries have these
layouts. Fields are packed from bit 0 upward in the order listed. The
context holds 192 data bits in three (72,64) SECDED codewords, codeword n
holding data bits [64n+63:64n]. An entry holds 128 data bits in two
codewords. Buffer handles hold a valid bit, the buffer address [28:12] and
the fill in 64-byte units.

.. list-table:: Context word
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - base
     - window base
   * - [95:32]
     - bitmap
     - completion bitmap
   * - [96]
     - class0 valid
     - a current buffer is held. While it is 0, class0 buffer and class0
       fill read 0.
   * - [113:97]
     - class0 buffer
     - buffer address [28:12]
   * - [127:114]
     - class0 fill
     - fill in 64-byte units
   * - [159:128]
     - class1
     - same layout, reserved for the second stride class, 0
   * - [163:160]
     - queue
     - receive queue
   * - [165:164]
     - state
     - connection state
   * - [171:166]
     - ahead
     - highest accepted MSN minus base
   * - [179:172]
     - base_stamp
     - tick[7:0]
   * - [187:180]
     - high_stamp
     - tick[7:0] when ahead last grew
   * - [191:188]
     - idle_stamp
     - tick[11:8]

.. list-table:: In-flight entry
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - [0]
     - valid
     -
   * - [12:1]
     - connection
     -
   * - [44:13]
     - msn
     -
   * - [45]
     - class
     - stride class, 0
   * - [62:46]
     - buffer
     - buffer address [28:12]
   * - [76:63]
     - start
     - first stride, 64-byte units
   * - [93:77]
     - length
     - message length
   * - [110:94]
     - remaining
     - bytes not yet placed
   * - [118:111]
     - alloc_stamp
     - tick[7:0] at allocation
   * - [127:119]
     - spare
     - 0

A descriptor is 8 bytes, little-endian, with the buffer address [28:12] in
bits [28:12] and every other bit ignored.

Worked example
--------------

Connection 5 (lane 1) is open on queue 2, which has 64 KB buffers and a
stride of 256 bytes. Its base is 7, its bitmap is 0 and its current buffer is
0x0400_0000 with a fill of 40 units (2,560 bytes). The sender sends MSN 7, a
3,000-byte message, as three packets, one on each of links 0, 1 and 2.

.. list-table:: Packets of MSN 7
   :header-rows: 1
   :widths: 10 15 15 20 40

   * - Link
     - Offset
     - P
     - Frame bytes
     - Wire time at 1 Gb/s (with preamble and gap)
   * - 0
     - 0
     - 1,456
     - 1,518
     - 12.304 us
   * - 1
     - 1,456
     - 1,456
     - 1,518
     - 12.304 us
   * - 2
     - 2,912
     - 88
     - 150
     - 1.360 us

The short frame arrives first, then the other two in either order (say link 0
first). The lane handles them as follows.

.. list-table:: Operations
   :header-rows: 1
   :widths: 14 40 46

   * - Packet
     - Decision
     - Effect
   * - offset 2,912
     - d = 0, miss, 12 strides fit (2,560 + 3,072 <= 65,536), home entry
       free
     - entry: start 40, remaining 2,912. Fill 88 units. Payload to
       0x0400_1560.
   * - offset 0
     - d = 0, home hit
     - remaining 1,456. Payload to 0x0400_0A00.
   * - offset 1,456
     - d = 0, home hit
     - remaining 0, MESSAGE OK, entry freed, base 8, ACK requested.
       Payload to 0x0400_0FB0.

The MESSAGE record words are 0x0000_2900 (queue 2, connection 5),
0x0000_0007 (MSN), 0x8050_4000 (buffer 0x4000, start 40, valid) and
0x0018_0BB8 (length 3,000, 12 strides), with the phase bit still to be set by
the completion writer. Had the 88-byte frame failed its FCS, the other two
packets would sit in the entry until it expired and MSN 7 would complete
with status TIMEOUT and the same strides. Had all three been lost, base 7
would complete with status LOST once a later MSN had been accepted and the
base timer had expired.
