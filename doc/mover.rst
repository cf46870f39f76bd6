=============
Payload mover
=============

The payload mover (module ``payload_mover``) copies every placed payload from
its port's store-and-forward buffer into SDRAM, frees the port buffers in
frame order and counts, per port, the moves whose writes have committed. It
takes the lanes' moves and the arbiter's discards in core90 and does the rest
in sys125. Each SDRAM channel has its own pass unit (``mover_pass``), which
reads one port buffer and writes one transfer to its channel at a time.


Moves and discards
==================

Each lane emits one move or lane discard per packet in stage W, and the
arbiter emits a discard for every frame that is not for this receiver. A
move carries the port, the frame pointer, the payload length and the SDRAM
byte address A[28:0]. A length of 0 is a discard, which moves nothing and only
frees the frame.

Every core90 cycle with any of the three inputs valid becomes one entry of a
16-entry skid queue, which feeds an ``async_fifo`` of 16 entries into sys125.
On the sys125 side the entry is split in the order lane 0, lane 1, discard,
and each part takes one slot of the move table. The table order is therefore
the issue order that the completion writer counts, with the moves of one
cycle in a fixed order.

You must deliver the moves and discards of one port in frame order. The
arbiter's frame-order rule guarantees this, because a port's header goes to
one output only while the port has nothing outstanding at the others. The
mover holds no move back. It could not tell an early move from its frame
pointer anyway, because a lane discard carries length 0 and the next frame
may start anywhere after it. In simulation the mover reports a move that does
not start where the frame before it ended, whenever that frame had a length.


Passes
======

A move is split into one run per channel. The blocks of a host address go to
the channel given by the parity of A[12:6], and every pair of blocks
(A[28:7] equal) has one block on each channel. The blocks of one channel are
therefore consecutive lines of that channel's local space {A[28:7], A[5:0]},
so the part of a move on one channel is a single transfer of consecutive
beats. Its first and last beats may be partial.

The decode of a move takes four cycles and stores, for each channel, the
first local beat and the number of beats (0 when the move has no block on
that channel). A pass walks the local beats of its run and puts the host bit
A[6] back from the parity, so it knows the host beat and the word of the port
buffer that holds it.

The payload starts at a word boundary of the port buffer, and the destination
may start at any byte. With a shift s = A[2:0], output beat k takes the top
s bytes of word k - 1 and the low 8 - s bytes of word k. Within a run the pass
keeps the previous word. At the start of every run except the one that begins
with the first byte of the move, it first reads word k - 1 without writing,
so a shifted move costs one more read per block. The first beat of the move
enables bytes s to 7 and the last beat bytes 0 to (A + length - 1)[2:0].

The pass issues one read per cycle while its output queue has room. The
port buffer returns the word two cycles after the address, the pass selects
and shifts it in two more cycles, and the beat enters an 8-entry queue that
drives the channel's write port. ``write_ready`` may fall between beats, and
the queue absorbs the reads already in flight.


Scheduling
==========

A channel that is free takes the oldest move that still needs it, whose port
buffer the other channel is not reading and which the other channel has not
started. If there is none, it takes the oldest move that still needs it and
whose port buffer the other channel is not reading. A port buffer is read for
one channel at a time, and each pass is one row run as long as the payload
stays in a 16 KB aligned region.

The choice takes two cycles, a registered mask of the candidate slots and
then the pick of the oldest one by an age matrix. The channels take turns,
so each channel can start a pass every fourth cycle. A channel counts as free
once the reads of its pass have returned, so the queue of the old pass still
drains while the next pass reads. Between two passes of one channel the
write port sees about six idle cycles.

The smoke test runs the pattern of the completion-latency budget: four
1,456-byte moves, one per port, each starting 48 bytes into block 17 of its
own 16 KB region, with a write port that is always ready.

=======  ==================================  ==================================
Pass     Channel A (94 beats per move)       Channel B (88 beats per move)
=======  ==================================  ==================================
1        port 1, cycle 2                     port 0, cycle 0
2        port 3, cycle 102                   port 2, cycle 96
3        port 0, cycle 202                   port 1, cycle 192
4        port 2, cycle 302                   port 3, cycle 288
=======  ==================================  ==================================

Cycles count from the first pass start. The last of the four moves was
counted 420 sys125 cycles after the first move left the crossing. The test's
SDRAM model commits a transfer 3 cycles after its last beat and has no row
changes or refresh, so this figure covers the mover alone. A pass takes 100
cycles for 94 beats, against 99 in the budget's schedule, where 5 of them are
the row change.


Commit
======

The SDRAM controller numbers the transfers of a channel in the order their
last beats are accepted, from every master. The mover counts
``sdram_last_accepted`` of each channel from reset, so when its own last beat
is accepted the count is the number of its transfer. A slot is committed
when, for each channel it uses, the pass has finished and ``write_committed``
has passed its transfer (compared modulo 2^16), and when every line that the
move wrote has been invalidated (see below).

Slots retire in table order, at most one every three cycles. A retired lane
move adds 1 to its port's 16-bit field of ``stream_committed``. An arbiter
discard is not counted, because the completion writer counts only the lanes'
moves in its snapshots. ``stream_committed`` therefore reaches a record's
snapshot only when every lane move issued with or before the record, on that
port, has committed.


Invalidations
=============

Every line (64 bytes of host space) that a pass writes is reported on
``invalidate_line`` as A[28:6], once its last beat of that transfer has been
accepted. The read path accepts an invalidation in the cycle in which it
enters the read-data FIFO toward host100, ahead of every beat that has not
entered yet, so every beat of a read accepted later follows it. A
read-ahead fill of the line that was accepted earlier, and may return old
data, is marked stale and dropped on the host side (doc/host_target.rst). The handshake waits only while that FIFO
is full, never for a line read in flight.

The passes never wait for invalidations, because a full FIFO toward host100
must not hold the payload path. The mover keeps
eight invalidations in a queue. A line that finds the queue full is dropped,
and as soon as there is room the mover queues one entry with
``invalidate_all`` set, which must drop every held line and every outstanding
fill. A slot counts its lines as invalidated when the queue entry that covers
its last line has been accepted.


Freeing the port buffers
========================

A retiring slot pulses ``free_valid`` of its port with ``free_pointer`` set to
the word just past its frame, which is the frame pointer plus the payload
length rounded up to whole words. A discard has no length, so it frees only
up to its own frame pointer. Its frame's words are freed with the next frame
of the port. Because slots retire in order, every earlier frame of the port
has then been moved or discarded. At most one frame stays unfreed per port,
at most 182 words of the 2,048.


Sizes
=====

===============================  =======  ===================================================
Storage                          Entries  Reason
===============================  =======  ===================================================
Skid queue in core90             16       ``move_space`` falls one cycle after 5 entries are used.
                                          One entry can arrive in that cycle, and the
                                          lanes' last 8 moves and the arbiter's last 2
                                          discards arrive within 9 cycles after it, one
                                          entry per cycle, so at most 16 are used.
Crossing to sys125               16       Holds 180 ns of entries at one per core90 cycle
                                          before the skid queue starts to fill.
Move table                       8        At the headline load a move arrives every 21
                                          sys125 cycles, and a short move needs about 30
                                          cycles from decode to retire (4 to decode, a
                                          pass of about 10 and 10 to 15 until
                                          ``write_committed``). The latency pattern needs
                                          4 slots.
Output queue of each pass        8        Covers the 4 reads in flight and a registered
                                          ``write_ready``.
Invalidation queue               8        A full queue costs one ``invalidate_all`` and
                                          never stalls a pass.
===============================  =======  ===================================================


Ports
=====

.. list-table:: Ports of payload_mover
   :header-rows: 1
   :widths: 30 6 8 9 47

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
   * - sys_clock, sys_reset
     - in
     - 1, 1
     - sys125
     - sys125 and the data-path reset, active high
   * - laneN_move_valid, laneN_move_port, laneN_move_frame_pointer,
       laneN_move_length, laneN_move_address
     - in
     - 1, 2, 11, 11, 29
     - core90
     - the lane's move outputs (N is 0 or 1), length 0 for a lane discard
   * - laneN_move_pop, laneN_pop_buffer
     - in
     - 1, 17
     - core90
     - the move goes to the buffer popped in this cycle, whose address
       [28:12] the pool gives and the mover ORs into the move address
   * - discard_valid, discard_port, discard_frame_pointer, discard_length
     - in
     - 1, 2, 11, 11
     - core90
     - the arbiter's discard. A nonzero length frees the frame's words too
   * - move_space
     - out
     - 1
     - core90
     - the mover can take 8 more moves of each lane and 2 discards, from
       registers
   * - read_enable, read_address
     - out
     - 4, 44
     - sys125
     - read port of each port buffer, port p at [11p+10:11p]
   * - read_data
     - in
     - 256
     - sys125
     - port p at [64p+63:64p], two cycles after the address
   * - free_valid, free_pointer
     - out
     - 4, 44
     - sys125
     - frees port p up to the word before its pointer
   * - write_valid_a, write_ready_a, write_address_a, write_data_a,
       write_mask_a, write_last_a
     - out, in, out, out, out, out
     - 1, 1, 25, 64, 8, 1
     - sys125
     - write beats for channel A, address L[27:3], as the controller's
       write port
   * - write_valid_b to write_last_b
     - as A
     - as A
     - sys125
     - the same for channel B
   * - sdram_last_accepted
     - in
     - 2
     - sys125
     - per channel, a transfer's last beat was accepted, from any master
   * - sdram_committed_a, sdram_committed_b
     - in
     - 16, 16
     - sys125
     - ``write_committed`` of each channel
   * - invalidate_valid, invalidate_ready
     - out, in
     - 1, 1
     - sys125
     - invalidation handshake, ready under the rule above
   * - invalidate_all, invalidate_line
     - out
     - 1, 23
     - sys125
     - drop every held line, or the line A[28:6]
   * - stream_committed
     - out
     - 64
     - sys125
     - lane moves committed per port, port p at [16p+15:16p]


Clock crossings
===============

=================  ===============================================  ===================  =====
From, to           Signals                                          Synchronizer         Depth
=================  ===============================================  ===================  =====
core90 to sys125   moves of both lanes and the discard of a cycle   ``async_fifo``       16
                   (133 bits)
=================  ===============================================  ===================  =====

The port buffers' read data, the free pointers and ``write_committed`` are
sys125 signals at the mover's ports. The store-and-forward buffer carries the
free pointer into the receive clock itself.


Reset
=====

The mover is reset only with the data-path reset, which resets core90 and
sys125 together. The skid queue empties, ``move_space`` is 0, and the
crossing drains on its read side. The table, the passes and the invalidation
queue empty, ``free_valid`` stays 0 and ``stream_committed`` returns to 0.
A transfer that was open on a write port is abandoned with the controller,
which is reset at the same time. While sys125 is in reset the store-and-forward
buffer sets its freed pointer to its committed pointer, so the mover frees
nothing itself. The first cycle after reset takes moves.


Connecting the unit
===================

* AND ``move_space`` into the lanes' ``out_space`` and into the arbiter's
  ``out_space``.
* Connect ``read_enable``, ``read_address``, ``read_data``, ``free_valid`` and
  ``free_pointer`` of port p to the slice of p.
* Give the write ports to each channel's arbiter. The mover never breaks a
  transfer, and a record write may be granted between two of its transfers,
  which is the end of a pass. Pulse ``sdram_last_accepted`` for the last beat
  of every transfer that the channel accepts, from any master.
* Connect ``stream_committed`` to the completion writer.


Verification
============

``tests/mover/run.sh`` runs a smoke testbench in Icarus (seed 1 by default,
``SEED`` selects another). Verilator ``-Wall`` lints the unit clean. The testbench models four port
buffers that refill only freed words, an arbiter that keeps each port's frames
in order, two lanes with different issue rates and an 8-cycle pipeline, and
two SDRAM write ports with random ready, transfers of another master between
the mover's, and commits 3 to 18 cycles after the last beat. It sends 600
frames of 1 to 1,456 bytes to random byte addresses, with lane discards and
arbiter discards, and slows the write ports and invalidations for the middle
third so that ``move_space``, the full table and ``invalidate_all`` are all
exercised. It then runs the latency pattern above.

It checks every beat's address and byte enables, the whole SDRAM image
against the expected bytes, that no port buffer is read by both channels at
once, that each count of ``stream_committed`` finds all bytes of that move
committed and all of its lines invalidated, and that each free comes in
frame order, after the frame's move was counted, and to the right word.

Seeds 1, 2 and 3 pass, and the write pointers of the port buffers wrap
several times in each run. The smoke test was also run on three copies of the
RTL under build/ with one planted fault each, and failed every time: a retire
that ignores the invalidations (70 errors), a first beat without its byte
mask (401 errors) and a scheduler that lets both channels read one port
(4,774 errors).

Not tested: the data-path reset in mid-traffic and an access in the first
cycle after it, the real lanes, arbiter, store-and-forward buffer and SDRAM
controller in the loop, moves of one port out of frame order (outside the
contract) and a nonzero ``discard_length``. ``syn/ooc_mover.sh`` times the unit out of
context, and runs/ooc_mover.md records the result.
