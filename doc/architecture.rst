=========================
alder-rnic architecture
=========================

alder-rnic receives the project's own UDP transport on four gigabit RGMII
ports and places every message into a host buffer in on-board SDRAM. Each
port checks its frames and holds every frame whole in a store-and-forward
buffer. Once a frame has passed its checks, its parsed header crosses into the
90 MHz core, where the connection check and a four-port arbiter hand it to one
of two placement lanes. The lane reads the connection's context and in-flight
entries, decides where the payload goes, writes its state back and issues a
move command. The payload mover in the 125 MHz memory domain copies the
payload from the port buffer into SDRAM. The completion record of a message
travels with the message's last move and is written to the queue's
completion ring once every earlier move has committed. The host reads buffers,
rings and registers through its 64-bit local bus, and acknowledgments and
NAKs leave on the ports' transmit side.

The device is the LFE5U-85F in the CABGA756 package, speed grade 8, with
83,640 LUT4s, 208 EBRs of 18 Kbit, four PLLs and 365 user I/O.

The review findings R1 to R12 and N1 to N6 listed in doc/design_review.rst are
part of the design described here.


Data path
=========

A frame passes these units in order:

#. The port's MAC takes RGMII data on its own receive clock, checks the FCS,
   the IPv4 header and the UDP header, parses the transport header and writes
   the frame into the port's 16 KB buffer. A frame that fails a check is
   dropped and counted. A good frame is committed and its header descriptor
   enters the port's header FIFO.
#. The connection check and arbiter take one header per core90 cycle from
   the four header FIFOs and pass it to lane ``c[0]`` of its connection ``c``.
#. The lane runs the packet through its pipeline. Every packet ends in
   exactly one move or one discard, so each port buffer is freed in order.
   The lane also emits records, NAK and ACK requests and statistics events.
#. The completion writer attaches a ring address and phase to each record
   and sends it to sys125 in a record FIFO of its own, with the count of
   moves issued on each of the four port streams before it.
#. The payload mover reads the frame from the port buffer and writes the
   payload through the write queue of each SDRAM channel. When every move
   issued before a record has committed, the record is released and written.
#. The host reads payload and records through the read-ahead of the host bus
   target and returns buffers and ring slots by doorbell.

The ACK and NAK builder turns the lanes' requests into frames, which leave on
the ports' transmit side as doc/interface.rst describes. The clock domains and
every crossing between them are given in doc/clocking.rst.


Units and resources
===================

.. list-table::
   :header-rows: 1
   :widths: 46 8 14 10 22

   * - Unit
     - Count
     - LUTs (estimate)
     - EBRs
     - Clock
   * - RGMII MAC, IPv4/UDP and transport parser, CRC check,
       store-and-forward buffer
     - 4
     - 16,800
     - 36
     - rxc[n], sys125 read side
   * - ACK and selective-NAK builder
     - 1
     - 2,500
     - 4
     - core90
   * - Connection check and four-port arbiter
     - 1
     - 2,000
     - 8
     - core90
   * - Placement lane with ECC context, home and overflow in-flight tables,
       stride allocator
     - 2
     - 11,000
     - 98
     - core90
   * - Descriptor prefetch and buffer pool manager
     - 1
     - 2,500
     - 14
     - core90
   * - Completion writer and interrupt moderation
     - 1
     - 2,000
     - 4
     - core90, release in sys125
   * - 64-bit SDR SDRAM controller with write queue, and the payload mover
     - 2
     - 4,400
     - 12
     - sys125
   * - Host bus target, registers, per-connection statistics, error log,
       read-ahead
     - 1
     - 3,500
     - 22
     - host100
   * - Total
     -
     - 44,700 (53 %)
     - 198 (95 %)
     -

The EBR total is 36 + 4 + 8 + 98 + 14 + 4 + 12 + 22 = 198 of 208, which leaves
10 EBRs free. It is 56 more than the specification's estimate of 142 for four
reasons. The lanes hold their in-flight tables beside the context (32 more).
Each lane keeps the queue of its connections in a queue table outside the
context codewords (2 more), because a double-bit error can destroy the
codeword that holds the queue, and the connection-lost record must still
reserve a slot in the ring of that queue. The pool keeps a copy of each
connection's current buffer handles, 18 bits for each of two stride classes,
and its 4-bit queue number, for 4,096 connections (40 bits in 2,048 x 9 mode,
10 more), so that the connection-lost record can name the buffers. Two 32-bit
statistics counters per connection take 16 EBRs and the host read-ahead takes
2, against 10 for the whole host unit in the estimate (12 more). No unit uses
a multiplier.

Each lane uses 49 EBRs, the context, home table and queue table in 2,048 x 9
mode and the overflow table in 512 x 36 mode.

==============  =====================  =====================  ====
Memory          Entries                Bits per entry         EBRs
==============  =====================  =====================  ====
Context         2,048                  216 (three codewords)  24
Home table      2,048                  144 (two codewords)    16
Overflow table  1,024 (256 sets x 4)   144 (two codewords)    8
Queue table     2,048                  4 (no code)            1
Lane                                                          49
==============  =====================  =====================  ====

The LUT figures are the specification's estimates. The home and overflow
tables need one more tag comparator per lane than a four-way table alone,
but the overflow set is decoded in two halves with four SECDED decoders
instead of eight, so the lane estimate is kept.


Pins and clocks
===============

The PHYs sit in bank 6 on the left edge, and the host bus in bank 3 on the
right edge and bank 4 in the bottom right corner. SDRAM channel A takes banks
7 and 0, channel B banks 1 and 2, and bank 8 carries only the configuration
flash. The specification asks for one
voltage per side, which this package cannot give, because the bottom side has
only banks 4 and 8 with 24 + 13 = 37 pins, fewer than the 55 pins of the
smallest group (the PHYs). The top side carries 3.3 V and the bottom 1.8 V,
while the left and right sides each carry two voltages. doc/pins.rst gives
the bank counts and the frozen pin plan.

Three PLLs make sys125, txc90 and the two capture clocks (PLL sys), core90
(PLL core) and host100 (PLL host). Each PHY supplies its own receive clock.
doc/clocking.rst lists every clock, crossing and reset.


Transport
=========

Each data packet is an Ethernet II frame with an IPv4 header without options,
a UDP header and a 16-byte transport header that carries the opcode, flags,
connection number, message sequence number (MSN), packet offset and message
length. The frame overhead is 62 bytes, so a 64-byte frame carries 2 bytes of
payload and a 1,518-byte frame carries 1,456.

For each connection the receiver keeps a window base, the oldest MSN not yet
complete, and a 64-bit bitmap of the completed MSNs in [base, base + 64).
Base advances over completed MSNs, so a packet of a completed message is a
stale duplicate and is dropped. A packet that cannot be placed is NAKed with
one of six reasons (window, set full, no buffer, ring full, closed, ECC), and
the sender retransmits only NAKed packets, so no packet is counted twice.
Frames with a bad FCS or lost to buffer overflow are dropped silently, and the
message timeout recovers them. Cumulative ACKs carry base and the bitmap and
are coalesced per connection by count and by time. A sender whose final ACK
was lost probes with one packet of its newest acknowledged message and the
ACK_REQUEST flag; the packet is stale, so it is never counted, and the
receiver answers it with an ACK. Every packet of a message must leave the
sender within MSG_TIMEOUT, less one tick, the port buffer wait and the link
skew, of the first packet of that message or of any later one.

doc/transport.rst is the definition of the frame, the header fields, the
window rules and the ACK and NAK frames.


Placement lane
==============

Connection ``c`` belongs to lane ``c[0]``. Each lane keeps, for its 2,048
connections, a context word protected by three (72,64) SECDED codewords. The
context holds the window base and bitmap, the buffer handle and fill of each
stride class (the second class is reserved for the second release), the
queue, the state (CLOSED, OPEN or ERROR), ``ahead`` (the highest accepted MSN
minus base) and the base and idle stamps. The queue is also held in a queue
table that OPEN writes and that is read beside the context. Every operation
takes its queue from this table, so a double-bit error in the context never
changes the ring that its records go to.

In-flight tables
----------------

A message that is partly received holds one in-flight entry. The entry
carries the connection, MSN, stride class, buffer, start offset, length,
bytes remaining and allocation stamp, in two codewords. A message takes the
home entry of its connection if that entry is free, otherwise a free way of
its overflow set, otherwise it is NAKed SET_FULL.

* The home table has one entry per connection, indexed by ``c[11:1]``.
* The overflow table has 256 sets of four ways, indexed by ``msn[7:0]``
  rotated left by ``c[3:1]`` bits, XOR ``c[11:4]``, and tagged with connection
  and MSN. Every connection of a lane has its own rotation and XOR value, so
  two connections at equal MSNs share at most 16 of the 256 sets. Two
  connections with the same rotation (equal ``c[3:1]``) whose MSNs differ by
  a fixed offset k can still meet in up to half of their MSNs, because
  their set indices differ by the rotated value of m XOR (m + k), which for
  k = 1 is 1 at every even m.

A single-packet message (offset 0, payload equal to the length) completes at
once and takes no entry. The home entry gives every connection one message in
flight that no other connection can take from it. The overflow table absorbs
the reordering of the four links, where several messages of one connection
are partly received at the same time.

An overflow set is 576 bits wide, twice the 288 bits that its 8 EBRs deliver
in one read. The lane therefore reads a set in two consecutive cycles, first
codeword 0 of the four ways and then codeword 1, and two operations that read
an overflow set issue at least two cycles apart. The second codewords reach
stage C one cycle after the first, which is one reason why stage C takes two
cycles. The overflow table has one write port, so W writes the two codewords
of a changed way in consecutive cycles. The two-cycle spacing of set
operations keeps the second write clear of the next operation's read.

Pipeline
--------

==========  ==================================================================
Stage       Work
==========  ==================================================================
I           Issue a packet, host command or sweep operation, if no older
            operation of the same connection or the same overflow set is in
            stages A to W
A           Register the addresses near each EBR column
R1, R2      Read the context word, the home entry and the two codewords of
            the overflow ways (the second one cycle later), with output
            registers, and collect the data
E           SECDED check and correction of the context, the home entry and
            the first codewords of the set (the second ones in C1)
C1, C2      Window check, lookup, allocation, pop, ring-slot reservation and
            completion decision
W           SECDED encode and write of the context word and the changed
            entries
==========  ==================================================================

The lane has no bypass. An operation waits at stage I while an older
operation of its connection or overflow set is in A to W, so every operation
reads state that has already been written. The loop from I to the end of W is
8 cycles. The interlock compares the connection of every older operation and,
for operations that read an overflow set, the set index.

Stage E also forms the operation's claim of ring slots, and for a packet of a
descriptor, from the corrected context and the queue table. The lane announces the claim to the
descriptor pool and the completion writer during C1, both answer from
registers during C2, and the pop and the reservation take effect at the end
of W. Every signal of this exchange starts at a register, and lane 1
selects its own slot answer in C2 from three registered answers of the
writer by lane 0's restated claim. The answers are net of what the
operations ahead take, as doc/pool_completion.rst gives in full. An
operation that can make no record does not claim, and in C2 the lane
restates the claim as the records and the pop that the operation takes when
both answers cover it, with a separate flag for a packet that the window,
duplicate or overrun test stops. An operation therefore holds back from
later claims only what it takes, apart from the pool's lane rule and a slot
returned in the claim's own E or C1 cycle.

=============  ================================================================
Operation      Purpose
=============  ================================================================
PACKET         Place one packet (from the arbiter)
HOST           OPEN, CLOSE, READ or FORCE_CLOSE of one connection, and the
               second pass of a CLOSE, which also reads the overflow set of
               (c, base)
SWEEP_CONN c   Read the context and home entry of c, age base, the home entry
               and the idle buffer, and queue an EXPIRE for an expired home
               entry or base
SWEEP_SET s    Read overflow set s, queue an EXPIRE for one expired way, and
               rewrite one damaged way
EXPIRE c, msn  Complete an expired entry of (c, msn), or base of c as LOST
=============  ================================================================

Host commands, the sweep and EXPIREs use the same pipeline and interlock as
packets, so none of them can race a packet. PACKET and EXPIRE are interlocked
on both the connection and the overflow set of (c, msn), because both can
write a way of that set. The second pass of a CLOSE is interlocked on the
connection and the overflow set of (c, base). The other host commands, the
first pass of a CLOSE and SWEEP_CONN read no overflow set and are
interlocked on the connection only, and SWEEP_SET on its set only. A
SWEEP_CONN that finds base overdue without a home entry queues
EXPIRE(c, base), which looks for the entry in the overflow set.

A CLOSE must see whether base has an entry in an overflow way, and the set
to read follows from base, which only the context holds. The first pass
reads the context and the home entry. It answers at once when the command
is refused, when ahead is not 0 or when the home entry holds base, and
otherwise puts the command back into the host command register with base
and its set. The second pass then reads the context, the home entry and that
set and decides as the transport definition gives. If base has moved
between the passes, the second pass acts as a first pass for the new base,
so the answer always belongs to the state read by the pass that gives it.
A third pass that again finds base moved answers RETRY. Packets of the
connection can move base between any two passes for as long as they keep
arriving, so the count of passes must be bounded. A pass waits at most 24
cycles at I under the issue rules below and then takes the 8-cycle loop, so
a CLOSE answers within 3 x 32 = 96 cycles (1.1 us) while out_space is 1, and
it costs the connection's packets at most three loops. This bound is derived
from the RTL and has not been measured. The lane takes no other host command
until the CLOSE has answered, and only the pass that can close the buffer
claims a ring slot.

Issue priority
--------------

Stage I loads, whenever it is free, the first waiting operation in this order:
a host command, a packet, an EXPIRE, a sweep operation. The sweep and the
EXPIREs are the background operations, and two rules bound their effect.

* After 16 cycles without a background grant, packets and host commands are
  held back until one background operation has been granted. That is the
  EXPIRE at the head of the queue while the queue holds more than three
  requests, and otherwise the sweep. The operation already in I waits at
  most 7 cycles for its interlock, so a background operation is granted at
  least once every 24 cycles while out_space is 1.
* Two EXPIREs are granted at least 48 cycles apart. This bounds the TIMEOUT
  and LOST records that can come between a frame's end and the record of
  the message it completes (see Completion latency).

The EXPIRE operations that the sweep creates wait in a queue (a head
register and 16 entries of distributed RAM). A sweep operation is granted only
while that queue holds at most three requests, because the eight operations
in stages I to W and the sweep operation entering stage I can each still add
one. The queue therefore never holds more than 12 requests, and no request is
lost for want of space.

The sweep visits eight connections and then one overflow set, in index
order. A SWEEP_SET queues the lowest expired way that its way mask allows,
and the first read of a set allows all four. When more ways are expired, W
keeps the set index and the mask of the other expired ways in one register
pair, and the next set turn reads that set again with that mask instead of
moving on. A set turn waits while a SWEEP_SET is in stages I to W, so exactly
one set read is in flight and its revisit is never replaced by a later one.
A set with four expired ways is read four times, at four consecutive set
turns. Every expired way is therefore queued once per pass, even when its
EXPIRE finds no ring slot. A way that expires between two reads of its set
is left for the next pass.

A SWEEP_SET also rewrites the lowest way with a corrected or uncorrectable
error, written back corrected or cleared.

Stage C decides a packet in a fixed order: context ECC, state, window,
lookup in the home entry and then the overflow ways, length check, strides
with close and pop, entry allocation, ring-slot reservation and commit.
doc/transport.rst gives the order with every outcome. A NAK or a silent drop
leaves the context and the tables unchanged, with two exceptions. A
double-bit error puts the connection into the ERROR state, and an empty
descriptor FIFO still closes the current buffer if a ring slot can be
reserved for the CLOSE record, so that a partly filled buffer is not held
while the pool is empty. A host command that lacks ring slots leaves the state
unchanged and answers retry. A SWEEP_CONN makes at most one record itself,
an idle CLOSE or a CONN_LOST, and claims one slot when it can make one. The
TIMEOUT of its home entry and the LOST of its base are made by the EXPIRE it
queues, which claims its own slot, so neither needs a current buffer. A
SWEEP_CONN that lacks its slot leaves the buffer, the state and the stamps
unchanged and the sweep moves on, so the next pass tries again. An EXPIRE
that lacks a slot is dropped from its queue and found again in the next
pass, so a full ring of one queue never holds up the ageing of another. It
changes only the entry's stamp and, for a DRAINING connection, the idle
stamp (see below).

Buffers, timeouts and errors
----------------------------

Messages are packed into the connection's current buffer in the order the lane
allocates them, which is the serialization point of the design.
doc/transport.rst gives the exact rules that this section summarizes. A buffer
is closed when a message does not fit, when its fill reaches exactly the
buffer size, when it has been idle for IDLE_TIMEOUT, on an empty-FIFO pop and
when its connection closes. Every close posts a record with the final fill, so
the host can account for every stride of every buffer.

Time is kept in core90 ticks of 100 µs (the default). The sweep ages three
things:

* An in-flight entry that reaches MSG_TIMEOUT completes its message with
  status TIMEOUT and the strides it was given.
* The base timer starts when a later MSN is first accepted while base is
  incomplete. When base advances with a later MSN still accepted, the new
  base is timed from the first acceptance of the newest accepted MSN (the
  high stamp), which was sent after it, so a run of lost messages costs one
  timeout rather than one each. If base has an in-flight entry, only that
  entry's own timeout completes it. A base without an entry that reaches
  MSG_TIMEOUT completes with status LOST and zero strides, and the window
  moves on. A message whose every packet was lost therefore cannot hold its
  connection.
* A buffer with no allocation for IDLE_TIMEOUT is closed, so idle connections
  do not hold buffers.

A base that completes as LOST and moves base by exactly one MSN is an
exception to the high stamp. The next base then keeps the base stamp. That
stamp was set by an accepted MSN, which lies beyond the lost base and, because
the next MSN is not complete, beyond the next base as well, so the next base
was sent before it. When base moves further, the MSN that set the stamp may
have been passed, and the high stamp is taken. With MSNs 10 and 11 lost and
MSN 12 accepted first, MSN 11 therefore completes as LOST at the first sweep
visit after MSN 10, instead of waiting for a timeout from the newest MSN.

Stamps are 8-bit tick values (4-bit for the idle stamp, in units of 256
ticks) compared modulo their width. A sweep visit that takes no action
writes a base or high stamp older than MSG_TIMEOUT back as exactly
MSG_TIMEOUT old, and holds the idle stamp of a draining or failed connection
at two units. Entry stamps are held at MSG_TIMEOUT in the same way, that of
the home entry by every SWEEP_CONN, and that of any entry by an EXPIRE that
finds no ring slot for its record. An expired entry gets such an EXPIRE once
per pass. Every entry and connection is visited within the sweep bound (see
Sweep bound), at most 150 ticks, and MSG_TIMEOUT is at most 100 ticks, so no
stamp reaches an age of 256 and wraps while it waits, even when the ring
stays full.

A graceful CLOSE waits until the connection has no message in flight (ahead
is 0 and base has no entry in the home table or in its overflow set), so no
entry outlives it and a reopened connection starts with no entry. FORCE_CLOSE
and a double-bit error leave the connection DRAINING or in ERROR, and OPEN is
refused with retry until the idle stamp is two units (at least 257 ticks) old. An
entry of a connection in ERROR is freed by its EXPIRE without a record, so it
is gone within MSG_TIMEOUT plus the sweep bound, at most 250 ticks. An
EXPIRE of a DRAINING connection that finds no ring slot for its TIMEOUT
record writes the current tick to the idle stamp, which starts the wait
again. The entry is offered again within the sweep bound, which is shorter
than the wait, so OPEN stays refused for as long as any entry of the old
connection lives, and a reopened connection never matches an old tag. You
end the wait by consuming records of the connection's queue.

The sweep writes back every word in which it corrected a single-bit error. A
double-bit error puts the connection into the ERROR state. Once the moves
issued before it have committed, a connection-lost record names the
connection and the buffers that the pool's copy of its handles lists, so the
host can release them whole. The record is claimed, reserved and written on
the queue of the queue table, never on the queue field of the damaged word.
If that ring has no slot, nothing is posted or changed, and the next
operation of the connection that reads the word tries again.

A double-bit error in an overflow way is not recovered, and it costs exactly
one buffer. The way reads as free, ECC_UNCORRECTED counts it, and the next
SWEEP_SET of the set clears it, unless a packet allocates the way first. The
strides given to the message before the error stay allocated in their buffer,
and no record ever names them. A later packet of that message finds no entry
and starts the message again with a fresh allocation, which completes with
status TIMEOUT because the packets received before the error are not sent
again. If no later packet comes, the MSN completes as LOST when the base
timer expires. In both cases the CLOSE fill of the first buffer exceeds the
strides of its MESSAGE records, so the rule of doc/interface.rst never
releases that buffer, and only a data-path reset returns it.

No design was found that avoids the loss in every case. Codeword 0 of a way
holds its connection, MSN, stride class, buffer handle and the lowest bit of
the start, and codeword 1 the rest of the start, the length, the bytes
remaining and the stamp. When codeword 0 is
uncorrectable, neither the owner nor the buffer is known, so no record can be
formed. When only codeword 1 is uncorrectable, a record could name the
buffer, but not how many strides it holds. You could then release the buffer
whole only by a timing rule (after its CLOSE record and MSG_TIMEOUT plus the
sweep bound without a further record), which fails while a ring stays full,
so it is not adopted.

Descriptor pool
---------------

Each receive queue has one prefetch FIFO of descriptors, shared by both
lanes. Its two head entries sit in registers, so a pop never waits inside the
loop. A packet that may need a fresh buffer claims one in C1, and the pool
offers it a head in C2 if the heads left after the current pops exceed the
heads that operations in C2 will pop, which are those offered a head that
pass their window tests and are offered the slots of their records.
When both lanes claim the same queue in one cycle, only lane 0 can be
offered a head, so the two lanes never pop one queue at the same edge and
the pool registers each lane's buffer before its pop. Lane 1 then gets NAK
NO_BUFFER if it needs a fresh buffer. The pool
refills a FIFO from the descriptor ring in SDRAM after the host's doorbell has
arrived, and it pops descriptors in ring order, each exactly once.

The messages of one connection complete in whatever order their packets
arrive, so their records reach the ring in any MSN order. Pops from one queue
and the packing of one connection's buffer follow the lane order exactly.

The message protocol and the lane pipeline each have a Murphi model, described
in doc/models.rst. The lane model lets any source fill stage I, so it covers
the issue priority above. Neither model holds stamps, revisits a set or runs
host commands, so the stamp holding, the set revisit, the drain rule of
OPEN and the two passes of CLOSE are checked by no model.


Memory system
=============

Each SDRAM channel is four 512 Mb x16 parts in parallel, 64 bits and 256 MB,
at 125 MHz with CAS latency 3 and bursts of eight beats (64 bytes). The host
sees one 512 MB space, byte address A[28:0]. Each 64-byte block goes to the
channel given by the parity of its address bits 6 to 12.

======================  =====================================================
Field                   Bits
======================  =====================================================
Channel                 XOR of A[12:6] (0 is channel A, 1 is channel B)
Channel-local address   {A[28:7], A[5:0]}, 28 bits
Byte in beat            local[2:0]
Column                  local[12:3]
Bank                    local[14:13]
Row                     local[27:15] (one row is 8 KB of one channel)
======================  =====================================================

A 16 KB aligned region of host space maps into one row of each channel. The
parity map spreads the blocks of any buffer over both channels, whatever its
stride, so small messages do not all land on one channel.

Writes
------

Payload and completion writes take strict priority over host reads. A host
read whose READ command has been issued finishes its eight beats, and no new
one starts while a write line is waiting.

Each SDRAM controller collects write beats into eight line slots and writes
each line as one burst, cut to the beats that carry data, in the order in
which it accepted them. A partial burst is interrupted by the next command,
and DQM masks the unused bytes. While a burst moves its data, the controller
opens the row of the next burst if that burst is in another bank. The
scheduling is bank-aware in this way, so a row change between banks costs
nothing. doc/sdram.rst specifies the controller.

The mover feeds each channel from one port buffer at a time, reading only the
blocks that map to that channel, one 64-bit word per cycle. That is exactly
the write rate of a channel, so the channel never waits for data. Such a pass
covers the blocks of one move on one channel, and they lie in one row
whenever the payload stays within a 16 KB aligned region, so every pass is a
single row run. A port buffer is read for one channel at a time. When a
channel has finished a pass, it takes the oldest move whose port buffer the
other channel is not reading and which the other channel has not served yet.
If there is none, it takes the oldest move whose port buffer is free. The
moves wait in their port buffers, so the controllers need no deeper queue.

A pass delivers one beat per cycle when the payload and its destination have
the same byte alignment within a word. A packet whose offset is not a
multiple of 8 needs up to one more word read per block. Every offset of a
message sent in full-size packets is a multiple of 1,456 and therefore of 8. The
receive port stores every payload from a word boundary of its buffer, and a
message starts on a stride boundary of at least 64 bytes, so such a payload
and its destination are both 8-byte aligned.

A released record is handed to its channel at the end of the pass in
progress, so it never splits a row run.

Completion records
------------------

The completion writer reserves ring slots for every record an operation
creates, which the lane claims in C1 and reserves at the end of W. The
credits of a queue are its ring entries minus the records reserved and not
yet consumed by the host. The writer's answer in C2 is net of the
reservations in W, the moved records about to be charged, the slots
taken by the operations in C2, and, for lane 1, what lane 0 takes from the
same queue in the same cycle. The writer registers lane 1's answer for a
take of 0, 1 and 2 slots, and lane 1 selects one in C2 with lane 0's
``claim_records``, ``claim_pop``, ``claim_close``, ``claim_void`` and
descriptor answer.
The writer sets the phase bit, which is 1 on the first lap and flips on each
wrap.

A record crosses to sys125 in the completion writer's own FIFO together with
the number of moves that the lanes had issued on each of the four port
streams before it, so it stays tied to its message's last move whether or
not a move goes with it (a timeout, a close or a lost connection has none).
It is released in sys125 when each stream's commit count has reached those
numbers. The mover retires the moves of a port in issue order, so a count
passes a move only when that move and every earlier move of the port have
committed, even when a later move finished first on the other channel. A
move counts only after the invalidations of its payload writes have been
queued to the host side. It is written as one aligned 16-byte write, and its phase bit tells the
host that it is valid. Interrupt moderation raises INT_N per completion ring
by count or by age.

Host path
---------

The host bus target has a multiplexed 64-bit address and data bus. Reads of up
to 32 beats are served from a read-ahead of 2 KB for each of two sequential
streams, which is filled outside write runs with up to eight line reads
outstanding, four per SDRAM channel.

Writes remove what the read-ahead holds of their addresses, so that no stale
line is served:

* A host write is checked against the held lines and the outstanding fills.
* A payload or record write sends an invalidation from sys125 to host100 in
  the same FIFO as the read data. The invalidation enters the FIFO in the
  cycle of its handshake, ahead of every beat still waiting, so the mover
  never waits for a line read in flight, and every beat of a later read
  follows it. sys125 marks the remaining beats of its own reads of that line
  still in flight as stale, and the read-ahead drops them and clears the
  line in each stream whose window holds it. doc/host_target.rst works the
  rule through in five steps.

A host write to SDRAM is ordered ahead of any later doorbell, and a doorbell
reaches the pool only after the writes before it are visible to SDRAM reads.
A descriptor fetch therefore never reads a stale ring entry.

Registers live in host100 and answer at once, with two exceptions. Registers
whose logic lives in core90 (the MDIO master, the calibration engine and the
counters of the arbiter and the ACK builder) are reached through a core
register window. The host target forwards one 32-bit access at a time to a
decoder in core90 and holds READY_N until the answer returns, at most 50
core90 cycles later, so these counters never cross the clock boundary as wide
buses. While the data path is in reset the window answers at once, reads
with 0 and drops writes.

SDRAM holds every connection's open buffers, the closed buffers that the host
has not yet released, and the 32 rings. With 4,096 connections holding one
64 KB buffer each, open buffers take 256 MB of the 512 MB, and the idle close
keeps the number of open buffers near the number of active connections.


Budgets
=======

The figures in this section are hand arithmetic from the frozen parameters.
No full-length run has been made yet, and each figure names the run that must
confirm it. If you change a parameter that appears here, redo the arithmetic
of its section.

=====================================  ============  ===============  =======
Figure                                 Need          Capacity         Margin
=====================================  ============  ===============  =======
Packets of one connection into a lane  5.95 M/s      7.5 M/s          1.26
SDRAM traffic                          0.97 GB/s     1.4 GB/s         1.44
Host reads, with the write runs        478 MB/s      509 MB/s         1.06
Store-and-forward buffer per port      3.5 KB        16 KB            4.6
Completion visible after frame end     4.09 µs       4 µs (limit)     0.98
=====================================  ============  ===============  =======

Lane rate
---------

A minimum-size frame takes 64 + 20 = 84 byte times, so one port delivers 125
MB/s / 84 B = 1.488 M frames/s and four ports 5.95 M/s. In the headline test
all of them belong to one connection, which the interlock serializes at one
packet per 8-cycle loop, 90 MHz / 8 = 11.25 M/s. That is one packet every 15.1
cycles against 8. A background operation of the same connection can take
one 8-cycle loop in every 24 cycles, which leaves 2 packets per 24 cycles, or
7.5 M/s, a margin of 1.26 in that worst case. The headline run in Verilator
must confirm the rate.

Sweep bound
-----------

A pass of the sweep contains at most 6,144 background operations: 2,048
SWEEP_CONN, 1,024 SWEEP_SET (four reads of each of the 256 sets) and 3,072
EXPIREs (one for the home entry or base of each connection and one for each
of the 1,024 ways). Between two visits of one connection or set there are
therefore at most 3,084 EXPIREs, counting the 12 that can still be queued,
and 3,072 other background operations. While out_space is 1 the two issue
rules give:

* EXPIREs at most every 48 cycles, 3,084 x 48 = 148,032 cycles
* background grants at most every 24 cycles, 6,156 x 24 = 147,744 cycles

The longer of the two, plus the 7 cycles to W, stays below 150,000 cycles.
**A due action is taken within 150,000 core90 cycles after it falls due**,
provided out_space stays 1 and the operation is offered a ring slot when
it needs one. An operation refused a slot while the ring has one, in the
cases that doc/pool_completion.rst lists, is taken again on a later pass. A due
action is an expired home entry, overflow way or base, or an idle buffer,
and it falls due in the cycle in which the tick input makes its stamp reach
its limit. The bound is 16.7 ticks at the default TICK_DIV of 9,000 and 150
ticks at the smallest, 1,000. A pass with nothing to do takes 2,304 grants,
one per cycle with no traffic, because a set turn comes 9 grants after the
previous one, when that set read has just left W. These figures are derived from the RTL and no
run has measured the bound.

SDRAM bandwidth
---------------

A full-size frame takes 1,538 byte times, so four ports deliver
4 x 125 MB/s x 1,456 / 1,538 = 473 MB/s of payload in 325 k frames/s.

=================================================  ==========
Traffic                                            MB/s
=================================================  ==========
Payload writes                                     473
Host reads of the payload                          473
Completion records, 16 bytes per frame             5
Ring lines read again by the host, 64 bytes each   21
Descriptor fetches and doorbells                   below 1
Total                                              973
=================================================  ==========

Two channels give 2 GB/s peak, or 1.4 GB/s at the specification's 70 %
efficiency, a margin of 1.44. The full-length run must report the channel
efficiency that it reaches.

Host read bandwidth
-------------------

Back-to-back 32-beat reads that hit the read-ahead move 256 bytes every 37
host100 cycles (the bus cycles of doc/interface.rst), or 692 MB/s, against
the 478 MB/s of payload and records that the host reads.

Strict write priority holds host reads off for up to 3.61 µs (the channel
time of the latency case below) in every 12.3 µs frame time, so line reads
reach the SDRAM only in the other 8.69 µs. In that time the read-ahead must
fetch what the host reads in the whole frame time, 478 MB/s x 12.3 µs =
5.88 KB, which is 677 MB/s while reads are served. Three limits apply then.

* The return crossing passes one entry per host100 cycle, 800 MB/s. The
  invalidations share it, one per written line, but they come during the
  write runs.
* The fill path delivers N x 64 bytes per round trip T when N line reads are
  outstanding. Under full load a fill took 71 host100 cycles (T = 0.71 µs)
  on average in the host read rate test of the short set
  (runs/host_rate_latency.md), because reads wait in the SDRAM controller
  behind write lines. 677 MB/s then needs N >= 677 MB/s x 0.71 µs / 64 B =
  7.5, so the read-ahead keeps up to 8 line reads outstanding, 721 MB/s. The
  parity map puts half of any run of lines on each channel, so each channel
  takes up to 4 reads in flight. With the 4 outstanding reads of the first
  design the same T gives 361 MB/s.
* The bus moves 692 MB/s.

The fill path is the lowest, 721 MB/s x 8.69 / 12.3 = 509 MB/s over the
frame time, a margin of 1.06.

The read-ahead depth covers the write run for the bus. A 2 KB stream keeps
the bus streaming for 2 KB / 692 MB/s = 2.96 µs of the 3.61 µs, so the bus
loses at most 0.65 µs in 12.3 µs and can carry 692 x (12.3 - 0.65) / 12.3 =
655 MB/s, more than the fill path. A deeper window would not raise the rate,
because every byte still has to pass the fill path outside the write runs.
Refilling 2 KB after a run takes 2 KB / 721 MB/s = 2.8 µs of the 8.69 µs.
The full-length run reports the host read rate together with the worst
completion latency.

Store-and-forward depth
-----------------------

A port buffer must hold the frame being received (1,518 bytes), one full frame
waiting for its move (1,518 bytes) and the bytes that arrive while that move
and its completion finish, 3.89 µs x 125 MB/s = 486 bytes. That is about
3.5 KB against 16 KB, a margin of 4.6. The 16 KB hold 131 µs of line rate,
which also covers a stall of the lane or of the move FIFO of that length. The
full-length run must report the peak fill of each port buffer.

Completion latency
------------------

The specification requires a completion to be visible to the host within
4 µs of the end of the frame that completes its message. The worst case is
four messages that end together, one per port, whose last packets carry
1,456 bytes each. Each payload starts 48 bytes into block 17 of an 8 KB
aligned region, so it covers blocks 17 to 40.

The four buffers are in different rows of the same bank on both channels,
which is the worst case for row changes. The per-block split is:

==========================  ======================  ========================
Blocks                      Channel A (parity 0)    Channel B (parity 1)
==========================  ======================  ========================
Block numbers               17, 18, 20, 23, 24,     19, 21, 22, 25, 26, 28,
                            27, 29, 30, 33, 34,     31, 32, 35, 37, 38
                            36, 39, 40
Count                       13                      11
Beats                       2 + 11 x 8 + 4 = 94     11 x 8 = 88
==========================  ======================  ========================

Block 17 carries 16 bytes (2 beats) and block 40 carries 32 bytes (4 beats),
because partial blocks are cut to the beats that carry payload. Channel A is
the busier one with 94 beats per message, 376 for the four.

At 125 MHz one cycle is 8 ns. With the assumed SDRAM figures (tRCD 15 ns,
tRP 15 ns, tRAS 42 ns, tRC 60 ns, tWR 2 cycles, tRFC 66 ns) the controller
uses tRCD = tRP = 2, tRAS = 6, tRC = 8, tWR = 2 and tRFC = 9 cycles.

* A row change after a write has its last beat at t, PRECHARGE at t + 2,
  ACTIVE at t + 4 and the next beat at t + 6, so it costs 5 idle cycles.
* The started host read has READ at 0 and data on cycles 3 to 10.
  PRECHARGE may come at 8, two cycles before the last data, ACTIVE at 10 and
  the first write beat at 12, which leaves the one idle cycle the bus needs to
  turn around.
* A refresh has PRECHARGE ALL at t + 2, AUTO REFRESH at t + 4, ACTIVE at
  t + 13 and the next beat at t + 15, so it costs 14 idle cycles.
* A record in its own row of the same bank, written between two passes,
  has ACTIVE at t + 4, its beats at t + 6 and t + 7, PRECHARGE at t + 10
  (tRAS) and the next ACTIVE at t + 12 (tRC). The next pass starts at
  t + 14 instead of t + 6, so each record costs 8 cycles, and no more when
  it comes after the last pass.

With every move waiting at the start, the mover's rule gives this schedule,
in cycles from the first move's arrival in sys125, before the refresh and the
records are added:

======  ========================  ========================
Pass    Channel A                 Channel B
======  ========================  ========================
1       port 0, cycles 12 to 106  port 1, cycles 12 to 100
2       port 3, 111 to 205        port 2, 105 to 193
3       port 1, 210 to 304        port 0, 198 to 286
4       port 2, 309 to 403        port 3, 291 to 379
======  ========================  ========================

No port buffer is read for both channels at once, and channel A never waits
for data. The sum, from the end of the frame on the wire:

=======================================================  ===============  ======
Step                                                     Cycles           ns
=======================================================  ===============  ======
Frame end to frame committed (FCS check, commit)         4 rxc            32
Header FIFO to core90                                    1 rxc, 3 core90  41
Connection check and arbiter                             2 core90         22
Issue slot and lane pass, I to W                         9 core90         100
Completion writer attaches the ring slot                 1 core90         11
Move FIFO to sys125                                      1 core90,        35
                                                         3 sys125
Started host read burst and first row opened             12 sys125        96
Allowance for the first line through the controller      2 sys125         16
Payload beats, 4 x 94                                    376 sys125       3,008
Three more row changes, 3 x 5                            15 sys125        120
One refresh                                              14 sys125        112
Four record writes, 4 x 8                                32 sys125        256
Invalidation of the ring line reaches host100            1 sys125,        38
                                                         3 host100
Total                                                                     3,888
=======================================================  ===============  ======

The rows are rounded to the nanosecond, and the total is taken from the exact
values. The worst case is 3.89 µs, which meets the 4 µs limit by 0.11 µs
(3 %). The channel time is 451 cycles, or 3.61 µs.

The refresh is counted once, because at most one falls due in 3.61 µs
(tREFI is 7.8 µs). The controller postpones an owed refresh while write lines
wait, unless eight are owed, so in practice a refresh lands in such a write
run only after the channel has been busy for several refresh intervals. The
other three moves do not add to the front part, because they are issued at
most 24 core90 cycles (33 sys125 cycles) after the first, long before the
channels reach them.

The result depends on the SDRAM parts. With tRP and tRCD of 3 cycles each
(up to 24 ns) the same steps give 14 more cycles, 4.00 µs, which is exactly
the limit with no margin. With 4 + 4 cycles for each row change (tRP and tRCD
up to 32 ns) they give 32 more cycles, 4.14 µs, and **the limit is not met**.
The parts must therefore meet tRP and tRCD of 16 ns or less. A packet whose
offset is not a multiple of 8 can add up to one cycle per block, which this
case does not contain. The full-length Verilator run of this pattern must
report the worst latency, and no such run has been made yet.

Three effects that this budget leaves out make it worse, so the 4 µs limit
is not met in the worst case, and the full-length run must measure it.

* A 1,456-byte packet that starts at block 3 of an 8 KB region puts 12 full
  blocks (96 beats) on one channel, which adds 8 sys125 cycles (64 ns).
* A background operation of the same connection or overflow set that
  enters stage I one cycle before the first packet's header holds that
  packet for 7 more core90 cycles (78 ns). The issue priority lets at most
  one background operation in ahead of a waiting packet.
* A TIMEOUT or LOST record posted by an EXPIRE can be written ahead of the
  four records. It counts when its EXPIRE issues in a window of about 40
  core90 cycles, from about 9 cycles before the first packet issues (its
  record then still meets the first pass) to the issue of the last packet,
  which comes at most 24 cycles after the first plus a 7-cycle hold. EXPIREs
  are at least 48 cycles apart, so at most one falls in the window, which
  adds one record write (8 sys125 cycles, 64 ns).

Together they give 3.888 + 0.064 + 0.078 + 0.064 = 4.09 µs, **0.09 µs over
the limit**. An idle CLOSE record of a SWEEP_CONN in the same window would add
64 ns more, and the issue rules do not space those, so this figure assumes
that no idle timer of the lane expires in the window. The budget also ends
when the invalidation reaches host100, while the host sees the record only
when its next poll reads it from SDRAM, which adds roughly 0.1 µs that is not
derived here.

The design already carries the measures that this budget assumes. The record
rides on the last move and is released in sys125, which removes the commit
crossing back to core90 and a second pass through the completion writer.
Partial bursts are cut, writes have strict priority, every pass is one row
run, and records wait for the end of a pass. If the full-length run shows
less margin, one more measure is available, and it would go through review
first. The mover could hold released records until a channel has no pass
waiting and write them together. If you then keep all completion rings in
one 16 KB aligned region, the four records need one row change instead of
four (saving up to 18 cycles).


Resets
======

Each clock domain has a reset that is asserted asynchronously and released
synchronously. Three partial resets are defined (one port, the host interface
and the data path), and core90 and sys125 are always reset together because
their work is interlocked through the move FIFO. You will find the
sequences, and what each reset discards, in doc/clocking.rst.


Second release
==============

The second release adds a second stride size per receive queue and
low-watermark interrupts. The context word already reserves the second buffer
handle and fill, and the registers reserve their fields, so the change needs
no new pin and no new EBR.
