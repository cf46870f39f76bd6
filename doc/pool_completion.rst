=====================================
Descriptor pool and completion writer
=====================================

The descriptor pool hands fresh buffers to the two placement lanes, and the
completion writer posts the lanes' records to the completion rings. Both units
sit between the lanes in core90 and the SDRAM request ports in sys125, and
each keeps its own crossings. This document gives their ports and rules, so
that you can connect them and write a testbench from it. The register fields
named here are those of the register reference.

Descriptor pool
===============

Each of the 16 receive queues has a prefetch FIFO of up to 32 descriptors,
shared by both lanes. The two oldest entries of a queue are its heads, held
in two banks of LUT RAM with a pointer to the older one, and the rest sit in
one block RAM of 16 x 32 entries. A pop takes a head entry in the cycle of the
lane's stage W, so it never waits.

Claims and pops
---------------

A lane claims a descriptor and ring slots one cycle before the operation
decides, and both units answer from registers. Every claim signal and answer
leaves a flip-flop. Lane 1 selects its slot answer itself from three answers
of the writer, by what lane 0 takes in the same cycle (see Credits). The lane
drives its claim for two cycles, after a first view of the queue in stage E:

.. list-table:: Claim signals of a lane
   :header-rows: 1
   :widths: 34 10 56

   * - Signal
     - Stage
     - Meaning
   * - ``claim_early_queue``
     - E
     - the queue of the operation's connection, read from the lane's queue
       table
   * - ``claim_next_valid``, ``claim_next_queue``
     - C1
     - the operation can make a record in the queue's ring
   * - ``claim_next_pop``
     - C1
     - the operation is a packet of an open connection and can pop a
       descriptor of the queue
   * - ``claim_valid``, ``claim_queue``
     - C2
     - the same claim, in the cycle of the answers
   * - ``claim_records``
     - C2
     - the records the operation makes when both answers cover it
   * - ``claim_pop``
     - C2
     - the operation pops a descriptor when both answers cover it
   * - ``claim_close``
     - C2
     - the operation needs a descriptor and has a current buffer, which it
       closes when it is refused the descriptor
   * - ``claim_void``
     - C2
     - the operation is a packet outside the window, a duplicate or an
       overrun, and makes no record and no pop whatever the answers

Stage E bounds the records that the operation can make at 2 for a packet
and 1 for a host command or an EXPIRE. For a sweep of a connection the bound
is 1 when the context is lost or the connection is open with a current
buffer, which an idle close needs, and 0 otherwise. An operation whose bound
is 0 does not raise ``claim_next_valid``, so the sweep of a closed
connection claims nothing. A SWEEP_SET never claims. A packet of a
connection that is not open, OPEN and READ commands, and the passes of a
CLOSE that cannot close the buffer (the first pass, and a later pass that
finds base moved) do not claim either, unless the context has a double-bit
error.

Stage C1 knows the outcome of the operation except for the two answers, so
the claim in C2 states exactly what the operation takes. ``claim_records``
and ``claim_pop`` are what it makes when both answers cover it. For example,
a packet that continues a message without completing it claims 0 records,
and a single-packet message that fits the current buffer without filling it
claims 1. A new message that would need a fresh buffer claims the CLOSE of
its current buffer and its own records, and it still makes that CLOSE when
it is refused a descriptor and offered a slot. A new message whose set is
full claims 0 records and no pop, with ``claim_close`` 1 when it needs a
descriptor and has a current buffer, because it makes that CLOSE only when
it is refused a descriptor. A packet outside the window, a duplicate and a
packet that overruns its entry or whose length differs from its entry's
raise ``claim_void``. Their tests end too late in C1 for the claim register,
so ``claim_void`` has a register of its own and the other claim signals of
such a packet have no meaning. Only a packet of an open connection whose
context and home entry read without a double-bit error can be void, so a
lost context always claims its CONN_LOST. A way with a double-bit error
counts as free in C1, so a packet that would have hit it claims as a new
message. ``claim_close`` and ``claim_pop`` are 1 only for a packet that
raised ``claim_next_pop``.
``claim_pop`` is 1 only with ``claim_next_pop`` and ``claim_valid``, and
``claim_records`` is never above the bound of stage E.
The completion test of a hit, on the home entry or on an overflow way, is
part of the restated claim, and the record of that completion comes from the
same test in C1, so a hit never claims fewer records than it makes.

The slots that an operation takes follow from its claim and its two answers:

.. list-table:: Slots taken by an operation in C2
   :header-rows: 1
   :widths: 60 40

   * - Claim and answers
     - Slots taken
   * - ``claim_void`` 1
     - 0
   * - ``pop_available`` 0 and ``claim_pop`` or ``claim_close`` 1 (refused)
     - 1 if ``claim_close`` is 1 and it is offered a slot, 0 otherwise
   * - otherwise, offered at least ``claim_records``
     - ``claim_records``
   * - otherwise
     - 0

An operation pops a descriptor when ``claim_pop`` and ``pop_available`` are
1, ``claim_void`` is 0 and it is offered at least ``claim_records`` slots.
The writer and the pool rely on these rules (see Credits), and the writer's
simulation check reports a reservation of either lane that takes more, and
the pool's a pop that the rule does not give.

A SWEEP_CONN makes at most one record itself, the CLOSE of an idle buffer or
a CONN_LOST, so 1 covers it. It never completes a message. An expired home
entry or an expired base of an open connection is queued as an EXPIRE, and
that EXPIRE claims its own slot when it reaches E and makes the TIMEOUT or
LOST record. The record therefore needs no current buffer and no slot of the
sweep. A SWEEP_CONN that is offered no slot for its idle close keeps the
buffer, the state and the stamps as they were. It still writes back a
corrected context and home entry and still queues its EXPIREs, because
neither changes what the host sees. An EXPIRE that is offered no slot makes
no record and is dropped. It still holds the stamp of its entry at
MSG_TIMEOUT, and for a DRAINING connection starts the drain wait again, as
the transport definition gives, and the next sweep that finds the entry or
the base expired queues it again (SWEEP_CONN for the home entry and the
base, SWEEP_SET for an overflow way). For example, with 4 KB buffers and 64-byte strides, MSN 1 of 4,096
bytes fills a fresh buffer exactly and closes it, and MSN 0 never arrives.
The first sweep after the base timer expires queues EXPIRE (connection,
MSN 0), which gets a slot of its own and posts MESSAGE with status LOST.

The pool forms ``pop_available`` in the cycle of ``claim_next_pop`` and
registers it, so the lane sees it with ``claim_valid`` in C2. In stage W the
lane raises ``pop_valid`` with ``pop_queue`` and takes ``pop_buffer``, which
the pool registered at the end of C2. The pop takes effect at the edge that
ends W. For the claimed queue the pool counts:

* H, the heads after the edge that ends the cycle, that is the heads less
  the pops in stage W of both lanes, plus a refill that arrives at that
  edge,
* O, the operations now in C2 of either lane that pop a head of the same
  queue at the edge that ends their stage W, by the rule above. The pool selects lane 1's slot
  answer for this as lane 1 does. An operation that was offered a head it
  does not pop holds none.

Lane 0 is offered a head when H - O >= 1. Lane 1 is offered one when
H - O >= 1 and lane 0 is not offered a head of the same queue in the same
cycle. Lane 0 therefore comes first on a tie, and the two lanes never pop one
queue at the same edge.

Because of this, the pool can choose each lane's buffer at the end of C2,
before the pop. It registers the older head of the claimed queue, or the
younger head when an operation in stage W pops that queue at that edge.
Descriptors leave each queue in ring order, each exactly once.

The lane writes ``pop_buffer`` only into its own context and entry words. Its
move address and its records leave the buffer field at 0 where they name the
popped buffer, and the lane raises ``move_pop``, ``record_pop`` or
``record2_pop`` in the same cycle instead. ``move_pop`` is 1 for every
packet that needs a fresh buffer, and a packet that is not placed has a move
of length 0, whose address has no meaning. The pop flag of a valid record is
1 for the CLOSE of a fresh buffer that its message fills exactly and for the
MESSAGE record of a single-packet message placed at the start of a fresh
buffer. The payload mover ORs ``pop_buffer`` into bits 28 to 12 of the move
address, and the completion writer puts it into bits 80 to 64 of the record
(the buffer field of word 2). The handle copy takes it for the pop. Each of them selects the pool's
register itself, so the register reaches every consumer through that
consumer's own logic only.

A packet that needs a fresh buffer gets NAK NO_BUFFER with a head left only
when it is in lane 1 and lane 0, claiming in the same cycle, is offered a
head of the same queue. This is the lane rule of the pool. It takes effect
whenever lane 0 is offered a head, whether or not lane 0 pops it, because
lane 0's pop is known only in C2. The operations of one connection are at
least a loop apart, so a single connection never meets it. A claim that
does not pop, such as a packet that fits its current buffer, a void packet
or a packet refused for lack of ring slots, holds back no head from a later
operation.

Only the heads count as available. The RAM refills them at one entry per
cycle for all queues together, lowest queue first. The need of each queue is
registered, so the read starts in the cycle after the pop and the entry
becomes a head two cycles later. Counted by the cycle in which an operation is
in C2, operations in the two cycles after a pop find one head fewer, and the
third finds the queue full again, as long as the RAM holds entries. A packet
that is refused in such a gap gets NAK NO_BUFFER and comes back later, as it
would with an empty queue.

Queue of a claim
----------------

Each lane keeps the queue of every connection in a queue table of its own,
one EBR of 2,048 x 4 bits that is not part of the context codewords. OPEN
writes it, in the same cycle as the context word, and nothing else does, so
it keeps the queue from OPEN through CLOSE and until the next OPEN. The
table is read with the context, and stage E takes the queue from it for
``claim_early_queue`` and ``claim_next_queue``. Stage C then uses this queue
for the pop, the reservation and every record of the operation, and writes
it into the context word. The queue field of the context word is not read.
The lane's reset walk clears the table with the contexts, so a connection
that has not been opened since the reset reads queue 0.

After a double-bit error the operation therefore claims, reserves and posts
its CONN_LOST record on the queue the connection was opened on, whatever the
damaged word says. Connection 40, opened on queue 2 with no current buffer,
gets a CONN_LOST record with status ECC and word 2 cleared in ring 2 even
when the two flipped bits turn the queue field into 6, whether queue 6 is
enabled or not. If ring 2 offers no slot, the operation posts nothing and
leaves the word as it is, so the next operation of the connection that reads
it, a packet (NAK ECC), a command or a sweep, tries again.

Fetches
-------

A doorbell (``doorbell_valid``, ``doorbell_queue``, ``doorbell_producer``)
sets the queue's producer index. It must reach the pool only after every
SDRAM write that the host made before it is visible to reads, which the host
path guarantees. A doorbell of a queue that is not enabled is dropped.

The pool visits one queue per core90 cycle. It fetches when the queue is
enabled, no fetch is in flight, the producer index differs from the consumer
index and the queue holds at most 24 descriptors, so that a whole line always
fits in the FIFO of 32. The count of held descriptors includes the two heads,
the RAM entries and a refill that has been read from the RAM but has not yet
reached the heads. A fetch reads the 64-byte line of the ring that holds the
consumer slot and keeps the descriptors from that slot up to the producer
index or the end of the line, whichever comes first. The line address is the
ring base plus 8 bytes times the slot, rounded down to 64 bytes. Bits 28 to
12 of each descriptor are the buffer address.

The fetch ends with the eighth beat of the line, even when the descriptors it
keeps come earlier. The consumer index (DRING_CONSUMER) then advances by the
number of descriptors kept, once they are all in the RAM, so DRING_CONSUMER
never moves while beats of the line are still due from the SDRAM.

Only one fetch is in flight at a time. A line brings up to 8 descriptors, and
even at one line per 3.3 µs write run this is 2.4 million descriptors per
second against at most 115,000 buffers per second at line rate with 4 KB
buffers.

A producer index more than the ring size ahead of DRING_CONSUMER is a host
error. The pool then fetches slots that the host has not rewritten.

Handle copy
-----------

The pool keeps, for each connection, its current class-0 buffer, the queue it
came from and a valid bit, in three EBRs per lane. After a data-path reset it
clears all 2,048 entries of each lane in 2,048 cycles and raises
``copy_ready``. The copy follows the lane's stage W outputs:

* A pop writes the popped buffer and queue for the connection on
  ``connection``, valid unless a CLOSE record of the same cycle carries
  ``record_pop`` or ``record2_pop`` (a fresh buffer closed at once).
* Otherwise a CLOSE or CONN_LOST record clears the valid bit of the
  connection it names.

Lookups use the record's own connection, so ``connection`` is needed only for
a pop. Connect it to the lane's ``stat_connection``, which the lane loads for
every packet, and every pop comes from a packet.

For every CONN_LOST record in slot 1, the pool reads the entry in stage W and
presents it on ``copy_valid``, ``copy_queue`` and ``copy_buffer`` in the next
cycle. The update of that operation is written one cycle after W, so the
lookup sees the entry as it was before the loss. Two operations of one
connection cannot be in W in consecutive cycles, because the lane's interlock
keeps them at least a loop apart.

Completion writer
=================

Credits
-------

Each queue has a credit counter of free ring slots. It is set to the ring
size when the queue is enabled and held at 0 while it is disabled. A
reservation in stage W (``reserve_valid``, ``reserve_queue``,
``reserve_count``) is decoded per queue at the edge that ends W and takes
its credits at the next edge, so the credit update starts from registers of
its own queue. A moved record (below) takes one credit at the edge after the
writer sees it. Consumed slots come
back from CRING_CONSUMER, which the writer samples for one queue per cycle
and credits four cycles after the sample, so a returned slot can take up to
22 core90 cycles to show in ``slots_available``. A consumer index that would
return more slots than are reserved is ignored until it is consistent
again. This accepted consumer index is the one that the slot check in the
next section uses.

The writer forms ``slots_available`` in the cycle of ``claim_next_valid``
(C1), and the lane sees it with ``claim_valid`` in C2 and reserves in W, two
edges later. The value is defined only while ``claim_valid`` is 1. The
writer first nets the credit of the claimed queue and then saturates the
result, in this order:

1. Start from the credit counter of the queue on ``claim_early_queue`` in the
   cycle before, while the operation was in E, less the reservations of that
   cycle and of the cycle before it, which the counter does not hold yet, and
   less the moved records charged to that queue at the edge that ended that
   cycle.
2. Subtract the reservations on that queue in stage W of both lanes.
3. Subtract the moved records that are charged to that queue at the edge
   that ends this cycle.
4. For each lane whose operation in C2 claims the same queue, subtract the
   slots that operation takes (table of the claims above).
5. For lane 1, subtract what lane 0 takes when lane 0 raises
   ``claim_next_valid`` for the same queue in the same cycle (below).
6. Answer 0 if the result is below 0, 3 if it is above 3, and the result
   otherwise.
7. Answer 0 if ``claim_next_queue`` differs from ``claim_early_queue`` of the
   cycle before. The lanes drive both from the same register of the queue
   table, so this never happens with them.

Step 1 keeps the 16-way selection of the credit out of the cycle of the
answer. In step 5 the two lanes' early queues are compared.

Lane 0 states what it takes only in C2. For step 5 the writer therefore
registers three answers for lane 1 in C1, for lane 0 taking 0, 1 and 2
slots (``lane1_slots_none``, ``lane1_slots_after_one`` and
``lane1_slots_after_two``), and lane 1 selects one of them in C2 by lane 0's
``claim_records``, ``claim_pop``, ``claim_close`` and ``claim_void`` and the
pool's ``lane0_pop_available``. Both lanes net the same credit in steps 1 to
4, so lane 0 takes a slot only where one is left for it.

.. list-table:: Lane 0's take in step 5
   :header-rows: 1
   :widths: 60 40

   * - Lane 0 in C2
     - Slots subtracted
   * - ``claim_void`` 1
     - 0
   * - ``pop_available`` 0 and ``claim_pop`` or ``claim_close`` 1 (refused)
     - 1 if ``claim_close`` is 1 and 1 is left, 0 otherwise
   * - not refused, ``claim_records`` 0
     - 0
   * - not refused, ``claim_records`` 1
     - 1, if 1 is left
   * - not refused, ``claim_records`` 2
     - 2, if 2 are left, and 0 otherwise

The select is one small block (``slot_select``) that lane 1, the writer and
the pool each hold, so every signal between the units leaves a register and
the select is timed with the unit that holds it. Lane 0 gets its answer in
``slots_available`` and has 0 on the inputs of the select. The writer holds two
copies. One selects lane 1's take for step 4 among the takes that lane 1's
claim would have with each of its three answers, so that lane 0's claim
comes last in the netting, and the other drives ``lane1_slots_available``,
which the unit testbench reads. The pool's copy gives lane 1's pop for O.

With 9 free slots, 4 reserved in stage W, a packet of lane 0 in C2 that was
offered 3 slots on the same queue and claims 2 records, and a packet of each
lane claiming the same queue, lane 0 is offered 3 slots. Lane 1 is offered
1 when lane 0's claiming packet restates 2 records in C2, 2 when it
restates 1 or is refused its descriptor, and 3 when it continues a message,
restates none or is void. When the packet ahead is void, both lanes are
offered 3 whatever lane 0 takes. ``ring_full[q]`` is 1 while queue q has
no credit, counting a reservation that is decoded and not yet taken.

A moved record that is charged to the queue at the edge that ends the
claim's C2 or W cycle is not subtracted, so it can overdraw the credit like
any moved record (below).
Steps 4 and 5 count exactly what the other operations take, so an operation
that makes no record, such as the sweep of a closed connection, a probe
behind the window or an operation refused for lack of slots, takes nothing
from them. The answer can still refuse an operation that an exact count in
its C2 cycle would serve in one case: a slot comes back from CRING_CONSUMER
or from a moved record at the edge that ends the claim's E or C1 cycle. It
counts from the next claim on. A packet then gets NAK RING_FULL, a sweep
acts at a later visit and a host command answers retry, with that slot
left.

Records
-------

The writer takes ``record_data`` and ``record2_data`` of both lanes in stage
W, with the phase bit 0, and puts the lane's ``pop_buffer`` into bits 80 to
64 of a record whose ``record_pop`` or ``record2_pop`` is 1. The records of
one cycle are numbered lane 0 slot 1, lane 0 slot 2, lane 1 slot 1, lane 1
slot 2, and they are written to the rings in that order. Each record gets a snapshot of the number of moves issued on
each of the four port streams, counted over both lanes up to and including
that cycle. Its own move, which carries ``move_record``, is in the same cycle
and therefore covered.

The writer gives each record the next slot of its queue. The slot index is
free-running over 16 bits, the record goes to ring base + 16 x (index mod
2^m) for a ring of 2^m entries, and the phase bit is the inverse of index bit
m, so it is 1 on the first lap. A record spends at least two cycles in this
step, one to select its queue's ring state and one to compute the slot, so at
most one record enters the crossing every two core90 cycles (45 million per
second). Record i of a queue is written only while i minus the accepted
consumer index is below 2^m. While the credit of the queue is not negative,
it already proves the slot free and the record leaves in its second cycle.
Otherwise the writer compares the slot index itself, which takes two more
cycles. A record whose slot the host still holds waits in this step, and the
records behind it wait with it.

Moved records
-------------

A CONN_LOST record with status ECC in slot 1 is completed from the handle
copy. If the copy holds a buffer, the record takes the copy's queue and names
the copy's buffer in word 2. If it does not, word 2 is cleared and the queue
is the one the lane reserved on. When the copy's queue differs from the
queue that the lane reserved on, the record has moved. The writer decides
this in the cycle after stage W, when the copy arrives, and at the next edge it charges
one credit to the new queue and returns one to the old queue. The charge is
taken even when the new queue has no credit left, so its credit can fall
below 0 (by at most one for each moved record not yet written), and
the lanes are then offered no slot on that queue until the host has returned
enough slots.

Because the credit can be overdrawn, the slot of a record reserved after the
move may still be held by the host when that record reaches the slot step.
The slot check covers this case, and the credits alone cover every other
case. The rule cannot deadlock, for these reasons:

* Records are written in order, so when a record waits for its slot, every
  record ahead of it has been written.
* The slot of record i is held only by records i - 2^m and earlier of the
  same queue, which are ahead of it and therefore written. They become
  visible, and the host returns their slots without waiting for anything
  that the writer holds.
* A moved record needs nothing beyond its own slot, so it never waits for
  credits that records behind it have reserved.

A moved record into a full ring therefore waits only for the host to take
records that are already in the ring.

Note that a record from the lanes never moves. Every buffer in the copy was
popped from the queue of the lane's queue table, and the lane reserves a
CONN_LOST record on that same queue (see Queue of a claim). The rule above
is the writer's behaviour at its ports, which only a testbench that drives
``copy_queue`` apart from the reservation can reach.

Release and write
-----------------

The records cross to sys125 in an asynchronous FIFO with their slot address
and snapshot. A record is released when ``stream_committed`` of every stream
has reached its snapshot, compared modulo 2^16. Records are released in
order, and because the snapshots only grow, a record never waits for one
behind it. The four compares and the release are registered in turn, so a
record waits at least two cycles after it reaches the head of the FIFO.

A released record is written as one transfer of two beats at its 16-byte
aligned slot, both beats with every byte enabled, so the controller writes
it in one burst and the host sees none or all of it. The channel is the
parity of A[12:6], and the channel-local address is {A[28:7], A[5:3]}. Each
beat carries its own address, as the controller's write port requires:

.. list-table:: Beats of a record write
   :header-rows: 1
   :widths: 14 40 46

   * - Beat
     - ``record_write_address``
     - ``record_write_data``
   * - 0
     - slot address, L[27:3] with L[3] = 0
     - words 0 and 1 (word 0 in bits [31:0])
   * - 1
     - slot address plus 8 bytes, L[3] = 1
     - words 2 and 3, with ``record_write_last``

A record counts as visible when its channel's ``write_committed`` has passed
its transfer number. The writer learns that number by counting
``sdram_last_accepted`` of the channel from reset, so you must pulse it for
every transfer that the channel's write port accepts, from any master, in
the cycle it is accepted. Visible records return to core90 in the order they
were written, at most one every two sys125 cycles. CRING_PRODUCER counts them.

Interrupt moderation
--------------------

Each queue counts its visible records and the microseconds since the oldest
of them (core90 divided by 90). The queue fires when the count reaches COUNT
or when the age exceeds AGE ticks. A COUNT or AGE of 0 turns that trigger
off. Firing restarts the count. Because the age is counted in whole ticks,
the age trigger fires between AGE and AGE + 1 µs after the oldest record
became visible. The host interface allows a window up to AGE + 2 µs, and the
writer keeps to the tighter one, so a test may check AGE to AGE + 1 µs. Both
triggers count down from values loaded while the queue has no record
waiting, so a new COUNT or AGE takes effect at the next firing of a busy
queue.

A firing toggles ``interrupt_toggle[q]``. Each level is held for at least
four core90 cycles (44 ns), so two-flop synchronizers in host100 see every
change, and firings within that time are merged into the next change. The
register side sets INT_STATUS.QUEUE[q] on each change.

Ports
=====

Clocks and configuration
------------------------

Both units take ``core_clock`` and ``core_reset`` (core90) and ``sys_clock``
and ``sys_reset`` (sys125). Both resets are the data-path reset, active high
and synchronous. The configuration inputs are quasi-static core90 copies of
the queue registers. Queue q uses bits [23q+22:23q] of a base (address bits
28 to 6) and bits [4q+3:4q] of a size.

.. list-table:: Ports of descriptor_pool
   :header-rows: 1
   :widths: 28 6 8 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - queue_enable
     - in
     - 16
     - core90
     - QUEUE_CONFIG.ENABLE of each queue
   * - dring_base, dring_log2
     - in
     - 368, 64
     - core90
     - DRING_BASE[28:6] and DRING_LOG2 of each queue
   * - doorbell_valid, doorbell_queue, doorbell_producer
     - in
     - 1, 4, 16
     - core90
     - producer index of a queue, after its writes are visible
   * - laneN_claim_next_pop, laneN_claim_next_queue
     - in
     - 1, 4
     - core90
     - the lane's claim of a descriptor in C1 (N is 0 or 1)
   * - laneN_claim_queue, laneN_claim_pop, laneN_claim_records, laneN_claim_void
     - in
     - 4, 1, 2, 1
     - core90
     - the lane's claim in C2
   * - lane0_claim_close, lane0_slots_available
     - in
     - 1, 2
     - core90
     - lane 0's CLOSE claim and the writer's answer to lane 0
   * - lane1_slots_none, lane1_slots_after_one, lane1_slots_after_two
     - in
     - 2, 2, 2
     - core90
     - the writer's three answers to lane 1
   * - laneN_pop_available
     - out
     - 1
     - core90
     - registered answer, valid in C2
   * - laneN_pop_valid, laneN_pop_queue
     - in
     - 1, 4
     - core90
     - pop in stage W
   * - laneN_pop_buffer
     - out
     - 17
     - core90
     - buffer address [28:12], registered, valid in stage W
   * - laneN_connection
     - in
     - 12
     - core90
     - the lane's stat_connection
   * - laneN_record_valid, laneN_record_data, laneN_record2_valid, laneN_record2_data
     - in
     - 1, 128, 1, 128
     - core90
     - the lane's records in stage W
   * - laneN_record_pop, laneN_record2_pop
     - in
     - 1, 1
     - core90
     - the record names the buffer popped in this cycle
   * - laneN_copy_valid, laneN_copy_queue, laneN_copy_buffer
     - out
     - 1, 4, 17
     - core90
     - handle copy of the connection of last cycle's CONN_LOST record
   * - copy_ready
     - out
     - 1
     - core90
     - the handle copy has been cleared after reset
   * - dring_consumer
     - out
     - 256
     - core90
     - DRING_CONSUMER of each queue, 16 bits each
   * - prefetched
     - out
     - 96
     - core90
     - QUEUE_STATUS.PREFETCHED of each queue, 6 bits each (0 is NO_DESCRIPTOR)
   * - fetch_read_valid, fetch_read_ready
     - out, in
     - 1, 1
     - sys125
     - line read request, held until ready
   * - fetch_read_channel, fetch_read_address
     - out
     - 1, 22
     - sys125
     - channel and channel-local line address L[27:6]
   * - fetch_data_valid, fetch_data
     - in
     - 1, 64
     - sys125
     - the eight beats of that line, in order

.. list-table:: Ports of completion_writer
   :header-rows: 1
   :widths: 28 6 8 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - queue_enable, cring_base, cring_log2
     - in
     - 16, 368, 64
     - core90
     - QUEUE_CONFIG.ENABLE, CRING_BASE[28:6] and CRING_LOG2
   * - cring_consumer
     - in
     - 256
     - core90
     - CRING_CONSUMER of each queue, 16 bits each
   * - moderation_count, moderation_age
     - in
     - 192, 160
     - core90
     - INT_MODERATION.COUNT (12 bits) and AGE (10 bits) of each queue
   * - laneN_claim_early_queue
     - in
     - 4
     - core90
     - the queue field that the lane's stage E reads
   * - laneN_claim_next_valid, laneN_claim_next_queue
     - in
     - 1, 4
     - core90
     - the lane's claim of ring slots in C1
   * - laneN_claim_valid, laneN_claim_queue, laneN_claim_records
     - in
     - 1, 4, 2
     - core90
     - the lane's claim in C2
   * - laneN_claim_pop, laneN_claim_close, laneN_claim_void, laneN_pop_available
     - in
     - 1, 1, 1, 1
     - core90
     - the lane's claim of a descriptor, its CLOSE and its vetoes in C2, and
       the pool's answer, for the lane's take
   * - lane0_slots_available
     - out
     - 2
     - core90
     - registered answer to lane 0, valid in C2 while claim_valid is 1
   * - lane1_slots_none, lane1_slots_after_one, lane1_slots_after_two
     - out
     - 2, 2, 2
     - core90
     - registered answers to lane 1 for lane 0 taking 0, 1 and 2 slots,
       valid in C2 while claim_valid is 1. Where fewer slots are left than
       the take, the answer is that for no take, because lane 0 then takes
       nothing.
   * - lane1_slots_available
     - out
     - 2
     - core90
     - the answer that lane 1 selects, for the unit testbench only
   * - laneN_reserve_valid, laneN_reserve_queue, laneN_reserve_count
     - in
     - 1, 4, 2
     - core90
     - reservation in stage W
   * - laneN_move_valid, laneN_move_port
     - in
     - 1, 2
     - core90
     - every move or discard, counted per stream
   * - laneN_record_valid, laneN_record_data, laneN_record2_valid, laneN_record2_data
     - in
     - 1, 128, 1, 128
     - core90
     - records in stage W
   * - laneN_record_pop, laneN_record2_pop, laneN_pop_buffer
     - in
     - 1, 1, 17
     - core90
     - the record takes the pool's pop_buffer into bits 80 to 64
   * - laneN_copy_valid, laneN_copy_queue, laneN_copy_buffer
     - in
     - 1, 4, 17
     - core90
     - from the pool
   * - record_space
     - out
     - 1
     - core90
     - the record FIFOs can take what the lanes have in flight
   * - cring_producer
     - out
     - 256
     - core90
     - CRING_PRODUCER of each queue, 16 bits each
   * - ring_full
     - out
     - 16
     - core90
     - QUEUE_STATUS.RING_FULL
   * - interrupt_toggle
     - out
     - 16
     - core90
     - changes once per moderation firing of each queue
   * - stream_committed
     - in
     - 64
     - sys125
     - moves committed on each port stream, 16 bits each
   * - record_write_valid, record_write_ready
     - out, in
     - 1, 1
     - sys125
     - write beat handshake
   * - record_write_channel, record_write_address
     - out
     - 1, 25
     - sys125
     - channel and channel-local address L[27:3]
   * - record_write_data, record_write_mask, record_write_last
     - out
     - 64, 8, 1
     - sys125
     - beat data, all ones, last on beat 1
   * - sdram_last_accepted
     - in
     - 2
     - sys125
     - per channel, a transfer's last beat was accepted
   * - sdram_committed_a, sdram_committed_b
     - in
     - 16, 16
     - sys125
     - write_committed of each channel

Connecting the units
--------------------

The SDRAM requests fit the controller's write and read ports after a channel
select. You connect them through the arbiters of each channel as follows:

* A record write is one transfer and must not be interleaved with another
  master's transfer. Grant it only at the end of a mover pass, so that it
  never splits a row run.
* Each record write must invalidate the read-ahead lines it touches, like any
  payload write.
* The fetch read may use any read tag, and you must return exactly the eight
  beats of its line to ``fetch_data``. Only one line is outstanding.
* ``stream_committed[16p+15:16p]`` counts every move command that a lane
  issued for port p, the lanes' discards included and the arbiter's own
  discards excluded, once its payload writes have committed and the
  invalidations of those writes have been queued to host100. The count starts
  at 0 with the data-path reset.
* Connect ``laneN_pop_buffer`` of the pool to the lane, the completion
  writer and the payload mover, and the lane's ``record_pop``,
  ``record2_pop`` and ``move_pop`` to their consumers, with no register.
* Connect the claim signals of each lane to both units and the answers back
  to the lane directly. Connect the writer's three answers to lane 1 to lane
  1 and the pool, lane 0's ``claim_records``, ``claim_pop``, ``claim_close``,
  ``claim_void`` and the pool's ``lane0_pop_available`` to the select inputs
  of lane 1, and tie the select inputs of lane 0 to 0. Every claim signal
  and answer starts at a register, and a register added on the way breaks
  the two-edge timing of the answers.
* ``record_space`` must be ANDed into the lanes' ``out_space`` with no
  further register. The writer needs it one cycle ahead, because the lane can
  still emit eight operations after ``out_space`` falls.

Clock crossings
===============

.. list-table::
   :header-rows: 1
   :widths: 14 40 24 22

   * - From, to
     - Signals
     - Synchronizer
     - Depth
   * - core90 to sys125
     - Fetch requests (line address, first and last slot, reset count)
     - ``async_fifo``, Gray pointers
     - 4
   * - sys125 to core90
     - Fetched descriptors and the end of each line (23 bits)
     - ``async_fifo``, Gray pointers
     - 16
   * - core90 to sys125
     - Records with slot address, snapshot and reset count (221 bits)
     - ``async_fifo``, Gray pointers
     - 16
   * - sys125 to core90
     - Queue of each record that became visible, with reset count
     - ``async_fifo``, Gray pointers
     - 8
   * - core90 to host100
     - ``interrupt_toggle``
     - ``sync_bit`` at the register side
     -
   * - core90 to host100
     - ``dring_consumer``, ``prefetched``, ``cring_producer``, ``ring_full``
     - ``toggle_handshake`` at the register side
     -

The descriptor FIFO never fills, because a line brings at most eight entries
and a fetch starts only after core90 has taken every entry of the previous
line. The record FIFO holds records back when it is full, and the sys125
side stops releasing when the visible-record FIFO is full, so no crossing
drops an entry outside a reset.

Resets
======

Both units are reset only with the data-path reset, which resets core90 and
sys125 together. Every index, credit, snapshot counter and moderation state
returns to 0, queues read as disabled until their enable is seen again, and
the crossings drain on their read side. A fetch read that was in flight
returns no beats after the reset, and beats that arrive while no fetch is in
flight are ignored. The handle copy is cleared in the first 2,048 cycles,
while the lanes clear their contexts.

The reset may be of any length. Each domain counts its own resets in 4 bits,
counting a reset when it ends and showing the new count from the second
cycle of the reset on. Every entry of the four crossings carries the count of the
side that wrote it, and the reader drops an entry whose count differs from
its own. No descriptor, fetch request, record or visible event from before a
reset is therefore used after it, even when the reset is too short for the
crossing to drain. For this to hold, you must meet two conditions:

* Each reset lasts at least one cycle of its own clock, and the two resets
  of one data-path reset overlap.
* The power-up state has both counts at 0, which the configuration gives.

An old entry would pass only after 16 resets while it is still in its FIFO.
A FIFO holds at most 16 entries, and its reader drains one per cycle during
the reset. After the reset, the core90 readers drop one per cycle, and the
sys125 readers drop one every two cycles, because they register the count
check with their other head checks. An old entry is therefore gone 35 read
cycles after the reset begins. Sixteen resets with a cycle between each take
at least 31 core90 cycles (43 sys125 cycles), so this cannot happen.

Verification
============

``tests/pool/run.sh`` runs a smoke testbench of both units in Icarus with
core90 and sys125 at their own frequencies and simple SDRAM and lane models.
It checks the fetch of 20 and then 5 descriptors across a line boundary, the
ring order of single pops with lane 1 refused on a tie, the exact claim
answers, resets of 1 to 60 cycles, the hold of records until the move
streams commit, slots, phase and wrap of a 16-entry ring, credits returned by
the consumer index, interrupt moderation by count, and CONN_LOST records
completed from the handle copy, one of them moved to the copy's queue.

``make -C tests/pool_unit`` runs the unit testbench of both units in
Verilator, with random initial state. Its 23 tests add the head refill
timing, exact slot answers, lane 1's answer after each take of lane 0 on a
shared queue, the age trigger, the consumer-index sanity
check, up to four records in a cycle, ``record_space`` back pressure, moved
records into a full ring and six data-path resets in mid-traffic. Six of
them drive claims in chosen cycles and check the exact answers of the slot
table and of H and O: a void packet and a new message whose set is full
beside lane 1's claim, and an operation one cycle ahead that is refused
slots, refused a descriptor or void, which holds no more than it takes. The
random soak also makes void packets and new messages whose set is full. You
can change its seed with ``POOL_SEED``. The lanes themselves are not in the
loop of either testbench. The lane testbench checks every claim of the lane
against what its operation takes, and the top-level testbench sends lane 1's
message into the last free slot of a ring among probes of lane 0 on the same
queue. ``syn/ooc_pool.sh`` times both units out of context, and
runs/ooc_pool.md records the results of the testbenches and of timing.
