===============
Protocol models
===============

Two Murphi models check the rules that the RTL of the transport and of the
placement lane must follow. The message model (``model/murphi/message.m``)
follows the messages of one connection from the sender across lossy links to
the receiver's window, in-flight entries and timers. The lane model
(``model/murphi/lane.m``) steps the placement pipeline one clock at a time,
with the lane's RAMs, the interlock, the sweep, the shared descriptor FIFO and
the completion ring. Both are explicit-state models for the rumur checker.
Each keeps ghost state beside the design state, and the checker stops at the
first reachable state that breaks a rule and prints the path to it.

Each model was written at the smallest size at which requests collide. What
the models found, and what had to be decided to write them, is listed below
as rules that the transport definition (``doc/transport.rst``) and the lane
must hold. Every counterexample is kept as a test input in
``tests/cases/murphi/``.

Running the models
==================

The models run outside CI. You need rumur, a C compiler and ``timeout``.

.. code-block:: sh

   make -C model/murphi          # build and check every model
   make -C model/murphi faults   # check that planted faults are caught

.. list-table:: Targets of model/murphi/Makefile
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Action
   * - ``all``
     - Builds a verifier for the message model and for each configuration of
       the lane model, runs each with 4 threads and a limit of 300 s, and
       prints the cover points and state counts. It fails on any error,
       deadlock, liveness violation, unreached cover point, missing tool or
       time-out.
   * - ``faults``
     - Builds a copy of a model with one planted fault (a ``sed`` edit), and
       fails unless the copy differs from the model and its run stops with
       the expected error.
   * - ``clean``
     - Removes ``build/murphi``.

Output goes to ``$(ROOT)/build/murphi``, where ``ROOT`` is the top of the
checkout unless you set it. ``THREADS`` and ``TIME_LIMIT`` can be set on the
command line. Every verifier is built with ``cc -O2 -mcx16`` and rumur's
``--pack-state off``, and uses rumur's default deadlock check, which also
reports a state whose only moves lead back to itself.

Message model
=============

Contents
--------

One connection sends four messages, MSN 0 to 3. Messages 0 and 2 have two
packets and messages 1 and 3 have one. The sender sends the packets in MSN
order, every packet of a message before the next message, and may run past
the receive window. Every frame in flight (DATA, NAK, ACK and probe) can be
delivered in any order or lost, which covers every interleaving of the four
links and every frame dropped for a bad FCS.

The receiver keeps base, the completion bitmap, the highest accepted MSN, the
base timer and a pending ACK request. Its in-flight table is the home entry of
the connection and one overflow way, which another connection can hold once
per run. Each packet goes through the window check (stale, NAK WINDOW,
duplicate), the lookup, and the allocation of the home entry, else the
overflow way, else NAK SET_FULL. A single-packet message completes at once and
takes no entry. The sender sends again only a packet that it got a NAK for,
and probes as rule M1 states.

Timers expire at any moment the rules allow. An entry can time out once every
packet of its message has been sent. The base timer starts when a later MSN is
accepted, restarts when base advances with a later MSN still accepted, and can
complete base with status LOST only when base has no entry.

.. list-table:: Checks of the message model
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Meaning
   * - byte counted twice
     - No packet is accepted twice.
   * - record produced twice
     - A completed message gets exactly one record.
   * - status matches the accepted packets
     - OK if and only if every packet was accepted, TIMEOUT with some, LOST
       with none.
   * - bitmap matches the records
     - A bitmap bit is set exactly for messages with a record.
   * - base passes only recorded messages
     - Every MSN below base has a record, and base itself has none.
   * - timeout only after the message was sent
     - No message completes TIMEOUT or LOST before the sender sent all of it.
   * - each partial message owns one entry, entries hold the remaining packets
     - A partly received message has exactly one entry, inside the window,
       counting its missing packets.
   * - ACK never ahead of the receiver
     - The sender's acknowledged base never passes the receiver's base.
   * - quiescent receiver holds no partial message
     - With nothing in flight and no timer running, no MSN at or above base
       has an accepted packet.
   * - unexpected message
     - An ACK beyond the sent messages, a probe inside the window or a miss on
       a message with accepted packets stops the run.
   * - deadlock
     - Every state has a move that changes it.
   * - sender and receiver reach agreement
     - From every state a state is reachable in which nothing is in flight,
       no entry or timer is active and the sender's base equals the
       receiver's (liveness).

Left out
--------

MSNs are 0 to 3 without wrap, so a distance of 2^31 or more appears as an MSN
below base. The ACK carries base only. An ACK can be sent at any time after a
request, which covers every ACK_COUNT and ACK_TIME setting, and a newer ACK
replaces one still in flight, so ACKs never arrive out of order. NAK reasons
other than WINDOW and SET_FULL, buffers, strides, host commands and the
RETRANSMIT flag are left out. The lane model covers NO_BUFFER, RING_FULL and
the strides. The sender's window never blocks it, because the model is about
the receiver's window.

Rules from the message model
----------------------------

M1. A lost ACK is never repeated by the receiver, so the sender must probe.
    When its ACK timer expires while a sent message is not acknowledged, the
    sender sends one DATA packet with MSN equal to its acknowledged base
    minus 1 (modulo 2^32), offset 0, length 1, one payload byte and
    ACK_REQUEST set. The receiver answers every DATA packet that carries
    ACK_REQUEST with an ACK, including a stale one, which it otherwise drops
    silently. The probe's MSN is below the receiver's base, so it can never be
    counted.

M2. The base timer starts only when an MSN above base is accepted, and it
    restarts (or takes the stamp of the newest accepted MSN) when base
    advances with a later MSN still accepted. Both halves are needed.

M3. A base with an in-flight entry is completed only by that entry's own
    timeout, with status TIMEOUT and its strides.

M4. An accepted later MSN stands for a base that the sender has sent in full.
    A sender that interleaves the packets of several messages must therefore
    send the last packet of a message within MSG_TIMEOUT, less one sweep
    period, of the first packet of any later message. Otherwise base can
    complete LOST while its packets are still on their way, and they are then
    dropped as stale.

M5. MSG_TIMEOUT must exceed the time a sender takes to send one message, for
    the same reason for entries.

M6. A packet of a message that already has its record is dropped without a
    NAK and never changes the record. Below base it is stale. Inside the
    window it is a duplicate and requests an ACK.

M7. A base with no accepted packet and no later MSN accepted is held until
    the sender sends a later MSN. The model counts this state as finished.
    The receiving host gets no record for that message until then.

Lane model
==========

Contents
--------

The model is lane 1 with two of its connections. The pipeline has the stages
I, A, R1, R2, E, C and W, and every rule firing named ``clock`` is one clock
edge. An op reads the context word, the home entry and the overflow set at the
edge that ends A, and writes them at the edge that ends W. A read and a write
at the same edge give the old data. The op decides in C on the data it read.
Stage I issues an op only while ``out_space`` is 1 and no older op of its
connection is in A to W, nor, for an op with an overflow set, any older op
with a set. There is no bypass.

The context holds base, the bitmap, the highest accepted MSN and the current
buffer with its fill. The home table has one entry per connection, and the
overflow table has one set of two ways, so every op with a set tag meets
every other. The ops are PACKET, SWEEP_CONN, SWEEP_SET and EXPIRE. SWEEP_SET
queues an expired way in a one-entry EXPIRE register, and the EXPIRE later
issues as an op of its connection. A sweep op may find any stamp expired.

One receive queue has a prefetch FIFO whose first two entries are the heads.
The pool answers ``pop_available`` and ``slots_available`` during C with the
claim rules of the pool, and a pop takes effect at the edge that ends W. Lane
0 appears only as the pool sees it. It may claim the queue in the cycles
around this lane's C, and in the cycle after a claim that found room it may
pop and reserve up to two ring slots. When both lanes pop in one cycle, lane 0
takes the first head entry. Records reserve ring slots in C and take
them at the end of W, and the host consumes records and posts released
buffers again.

The lane model runs in two configurations, made from ``lane.m`` by the
Makefile. Each leaves out the cover points that its sizes cannot reach.

.. list-table:: Configurations of the lane model
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - entries (``POOL`` false)
     - pool (``POOL`` true)
   * - messages of connection 0
     - MSN 0 to 2, two packets each
     - MSN 0 with two packets, MSN 1 with one
   * - messages of connection 1
     - MSN 0 and 1, two packets each
     - MSN 0 with one packet
   * - window
     - 3
     - 2
   * - strides per message, per buffer
     - 1, 3
     - one per packet, 2
   * - descriptors
     - 2
     - 3
   * - completion ring
     - 2 slots, consumed at once
     - 3 slots, consumed by the host
   * - lane 0
     - absent
     - claims, pops and reserves
   * - idle close
     - no
     - yes
   * - sweep ops per run that may find a stamp expired
     - 1
     - 1

.. list-table:: Checks of the lane model
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Meaning
   * - stale context, home entry or overflow set read
     - When an op reaches C, the data it read equals the RAMs after every
       older op has written. The RAMs are written only at the end of W and in
       op order, so they are the architectural state.
   * - descriptor popped twice, pop from an empty FIFO, other lane pops an
       empty FIFO
     - Every pop takes a posted descriptor from the right head, and each
       descriptor leaves once per posting.
   * - FIFO holds each posted descriptor once
     - The FIFO keeps the posting order without repeats.
   * - completion ring overrun
     - Records in the ring and reservations in W never exceed the ring.
   * - buffer used after its release, allocation in a closed buffer, buffer
       closed twice, CLOSE fill differs from the strides allocated, partial
       messages keep their buffer, open buffers belong to their connection
     - Moves, allocations and records name only buffers that the connection
       holds, and a CLOSE reports the strides allocated.
   * - strides reported never exceed strides allocated
     - The host can release a buffer once its CLOSE and records account for
       its fill, and never earlier.
   * - each partial message owns exactly one entry, entries match the
       placement
     - Every partly received message has one entry, whose buffer, slot and
       remaining count match the ghost placement.
   * - byte counted twice, record produced twice, status checks, partial
       message without entry
     - As in the message model.
   * - base passes only recorded messages
     - Base advances only over messages with records, and the bitmap matches
       the records.
   * - CLOSE after a MESSAGE record, more than two records in one op
     - A CLOSE always takes the first record slot.
   * - deadlock
     - Every state has a move that changes it.
   * - every message can complete
     - From every state a state is reachable in which every message has its
       record and the lane is idle (liveness).

Left out
--------

ECC, the host commands, the CLOSED, DRAINING and ERROR states, CONN_LOST
records, the LENGTH status and stride class 1 are left out. MSNs never leave
the window, so NAK WINDOW is left to the message model. Stamps and the tick
are replaced by the free choice of the sweep op, so stamp wrap and the holding
of old stamps are not checked. Move commands, commits, the release of records,
ACKs and statistics are left out. Stage C is one stage, although the RTL
splits it, so the model's E takes the part of C1 in the claim. The pool
counts every held descriptor as a head, and its refill delay only removes
pops. The writer charges every op in C with up to two of the slots it was
offered and lane 1 with two slots for every claim of lane 0 in the same
cycle, and the pool charges every op in C with the head it was offered. The
RTL charges an op in C only with the records and the pop that it takes when
both answers cover it (``claim_records`` and ``claim_pop`` of
doc/pool_completion.rst), and lane 1 only with what lane 0 takes in the
same cycle. An op that can make no record does not claim there. The model
therefore does not check that these restated claims bound what an op takes.
The writer and the pool print an ERROR line in simulation when a lane
reserves or pops beyond its claim. The RTL also reads the credit
one cycle earlier and leaves out the slots returned at that edge, which can
only refuse more. Lane 0 announces claims only
while this lane's op is in R2 or E, so a pop of lane 0 in W meets this lane's
E only through lane 0's own earlier answer. Any source may fill stage I, so
the issue priority of the RTL is one of the orders checked.

To finish in time the model is cut down as follows. Each cut is safe for the
reason given, except the first, which bounds the runs.

* Each run from reset to the last record allows one sweep op that may find a
  stamp expired. A fault that needs two timeouts in one run is missed.
* The host and lane 0 acting alone (not around this lane's claim) change
  the FIFO and the ring only while A to W are empty. The pool reads them for
  this lane only in E, and the host only adds room, so every answer that C
  can see is still reached.
* An op that would wait in I for an older op enters I only right after the
  previous issue or when the lane is empty. It then waits in I through every
  stage of the older op, so every distance is checked. An op that would not
  wait can enter I at any time.
* The packets of one message are counted, not named, because they are alike
  to the lane.
* Descriptors are symmetric, and a sweep op that could find nothing to do is
  not offered.

Rules from the lane model
-------------------------

L1. The interlock must hold an op in I while an older op of its connection
    or set is in A, R1, R2, E or C. With C left out, an op reads the old word
    at the same edge as the write. The model also passes with W left out of
    the interlock (see Results), because an op that issues while the older
    one is in W reads after that write. Keeping W costs one cycle of loop and
    is margin.

L2. SWEEP_CONN is interlocked on its connection only, because its overflow
    set depends on base, which it reads in R1. It must never write the
    overflow set, and it relies only on the ways of its own connection.

L3. A SWEEP_CONN does only the first action that applies: complete an expired
    home entry with TIMEOUT, else complete base with LOST, else close an idle
    buffer.

L4. A PACKET op makes at most two records, and a CLOSE always comes first:
    a CLOSE and the MESSAGE of a single-packet message that fills the buffer
    exactly, or the CLOSE of the buffer the message does not fit and the
    CLOSE of the fresh buffer it fills exactly. The CLOSE of a buffer popped
    in the same op takes the handle of ``pop_buffer`` in W.

L5. NO_BUFFER still closes the current buffer, and the CLOSE needs a ring
    slot. Without a slot the packet gets RING_FULL and nothing changes.

L6. The answers that an op uses in C are registered when it is in E. They
    subtract the pops and reservations in stage W of both lanes in that
    cycle, and the head and up to two slots still offered to each op in C.
    Lane 1 also subtracts two slots for a claim of lane 0 in the same cycle,
    and gets no head when lane 0 is offered one, so the two lanes never pop
    at the same edge.

L7. A claim or an offer is only a possible need, so either lane can get
    NO_BUFFER with a descriptor left and RING_FULL with slots left. Both
    outcomes are correct, and a reference model must take NAKs and closes
    from the lane's outputs, not predict them from the FIFO and ring counts.
    With a ring of 2 slots, lane 1 can make no record in a cycle in which
    lane 0 claims the same queue. Rings have at least 16 entries, so this
    limits only the model, whose pool configuration uses 3.

L8. A sweep op that lacks ring slots changes nothing and is found again by a
    later sweep. An EXPIRE does nothing when its way no longer holds its
    connection and MSN.

Results
=======

The figures come from ``make -C model/murphi all faults`` on the development
machine while other jobs shared it, with 2 threads for the two lane models
and 1 for the message model. The first column names the verifier. The time
includes the liveness proof, which takes most of it and runs on one thread.

.. list-table:: Runs of make -C model/murphi all
   :header-rows: 1
   :widths: 30 25 20 25

   * - Verifier
     - States
     - Time
     - Result
   * - message
     - 812,025
     - 97 s
     - no error
   * - lane-entries
     - 3,095,951
     - 206 s
     - no error
   * - lane-pool
     - 1,004,059
     - 134 s
     - no error

Every cover point of each verifier was reached, and the ``faults`` target
caught all ten planted faults. The pool configuration has about twice the
states it had while the answers were formed in C, because the registered
answers of both lanes are now part of the state. The entries configuration
has the same number of states as before. Its 206 s use more than two thirds
of the five-minute limit, and a run of the previous ``lane.m`` on the same
shared machine, under a heavier load, took 295 s. One further run was made
by hand, on the model as it was before the claim moved to E, on a copy of
``build/murphi/lane-entries.m`` with W left out of the interlock
(``s != W`` added to the stage scan in ``Blocks``). It reached 3,500,860
states in 157 s with no error.

Counterexamples
===============

Two counterexamples came up while the models were written. The others come
from the planted faults of the ``faults`` target, which the checks must
catch. Each is kept as a test input.

.. list-table:: Counterexamples and planted faults
   :header-rows: 1
   :widths: 34 22 10 34

   * - Case
     - Found by
     - Rule
     - Test input
   * - The last ACK is lost and the sender, with nothing left to send, waits
       for ever.
     - message model, first as a liveness violation with three messages,
       now as a deadlock with the probe removed (fault ``no-probe``)
     - M1
     - ``message_ack_lost.txt``
   * - A SWEEP_CONN that completed base LOST and closed the idle buffer put
       the CLOSE in the second record slot.
     - lane model, pool sizes
     - L3, L4
     - ``lane_sweep_record_order.txt``
   * - The base timer runs with no later MSN accepted, and base goes LOST
       before it was sent (fault ``base-timer-idle``).
     - invariant "timeout only after the message was sent"
     - M2
     - ``message_base_timer_idle.txt``
   * - The base timer completes a base that has an entry (fault
       ``base-timer-entry``).
     - invariant "status matches the accepted packets"
     - M3
     - ``message_base_with_entry.txt``
   * - The base timer stops when base advances, and a base after a lost
       message is held for ever (fault ``base-timer-no-restart``).
     - invariant "quiescent receiver holds no partial message"
     - M2
     - ``message_base_timer_restart.txt``
   * - No interlock (fault ``no-interlock``).
     - stale context read
     - L1
     - ``lane_back_to_back.txt``
   * - Interlock without C (fault ``interlock-misses-c``).
     - stale context read
     - L1
     - ``lane_interlock_c.txt``
   * - Interlock without the connection term (fault
       ``interlock-no-connection``).
     - stale context read
     - L2
     - ``lane_sweep_conn_interlock.txt``
   * - Lane 1 is offered a head that lane 0 is offered in the same cycle
       (fault ``ignore-other-claim``).
     - both lanes pop at one edge
     - L6
     - ``lane_other_lane_pops.txt`` (written for the answer in C, before
       the claim moved to E)
   * - ``slots_available`` ignores the reservations in W (fault
       ``ignore-pending-reserve``).
     - completion ring overrun
     - L6
     - ``lane_ring_reserve.txt``
   * - ``pop_available`` ignores the head offered to this lane's op in C
       (fault ``ignore-offers-in-c``).
     - other lane pops an empty FIFO
     - L6
     - none yet

Two sizes had to be raised when a check could not be reached. With a receive
window of 2 the restart of the base timer never matters, because the only
later MSN is then base + 1, so the message model uses a window of 3 and four
messages. With a ring of 2 slots lane 1 can make no record in a cycle in
which lane 0 claims the same queue (rule L7), so the pool configuration uses
3.

Test inputs
===========

The files in ``tests/cases/murphi/`` are written by hand from the model
traces, in terms of the RTL ports and units. Lines starting with ``#`` are
comments, and the first comment names the case. The first other line is
``model message`` or ``model lane``. Numbers are decimal except buffer
addresses, which are bits [28:12] in hexadecimal. Lines are replayed in
order, and an ``expect`` line waits until its output appears or the
testbench's time bound runs out. Consecutive ``expire`` lines take effect
together, with one move of the tick far enough for all of them.

Message files drive one connection through the top level.

.. list-table:: Lines of a message file
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Meaning
   * - ``connection <c> queue <q>``
     - Open connection c on receive queue q. Its base is 0.
   * - ``queue <q> buffer_log2 <k> stride_log2 <s>``
     - Buffer and stride size of the queue.
   * - ``msg_timeout <ticks>``
     - MSG_TIMEOUT.
   * - ``message <msn> length <bytes>``
     - Message length field of every frame of that MSN.
   * - ``data <port> <msn> <offset> <payload> [ack_request]``
     - A good DATA frame arrives on the port, with ACK_REQUEST if given.
   * - ``lost <port> <msn> <offset> <payload>``
     - The frame arrives with a bad FCS and is dropped by the MAC.
   * - ``wait <ticks>``
     - Let the tick advance.
   * - ``expire entry <msn>``
     - Advance the tick until the sweep completes the entry of the MSN.
   * - ``expire base``
     - Advance the tick until the sweep completes base without an entry.
   * - ``expect record <msn> <status> strides <n>``
     - A MESSAGE record of the connection with this status and strides.
   * - ``expect ack <base>``
     - An ACK of the connection carrying this base.
   * - ``expect quiet``
     - No record, NAK or ACK of the connection other than those expected.

Lane files drive ``placement_lane`` with a model of the pool and the
completion writer. Connection numbers are global (lane 1 owns the odd ones).
Pool events of lane 0 are tied to this lane's claims, so that they do not
depend on the depth of the pipeline. Claim k is the k-th cycle in which this
lane drives ``claim_valid``. ``claim k-1`` and ``claim k+1`` are the cycles
before and after it.

.. list-table:: Lines of a lane file
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Meaning
   * - ``lane <n>``
     - The LANE parameter.
   * - ``queue``, ``msg_timeout``, ``idle_timeout <units>``
     - Configuration, as in message files.
   * - ``descriptors <buffer> ...``
     - Descriptors in the queue's FIFO at the start, oldest first.
   * - ``ring <slots>``
     - Free completion-ring slots of the queue at the start.
   * - ``open <c> queue <q>``
     - Open connection c on queue q.
   * - ``packet <c> <msn> <offset> <payload> <length>``
     - The next packet on the ``pkt_`` port, offered as soon as the previous
       one was taken.
   * - ``out_space 0 until claim <k>``
     - Hold ``out_space`` at 0 from the cycle after the previous packet was
       taken until claim k.
   * - ``other claim at claim <k>``
     - Lane 0 claims the same queue in that cycle.
   * - ``other pop at claim <k>``
     - Lane 0 pops the queue in that cycle (its stage W).
   * - ``other reserve <n> at claim <k>``
     - Lane 0 reserves n slots of the queue in that cycle.
   * - ``other pop``
     - Lane 0 pops the queue while this lane is idle.
   * - ``host consume <n>``
     - The host returns n ring slots.
   * - ``expire home|base|idle <c>``
     - Advance the tick so that the stamp has expired before the sweep next
       visits connection c.
   * - ``expect pop <buffer>``
     - This lane pops that descriptor.
   * - ``expect nak <c> <msn> <reason>``
     - A NAK with that reason.
   * - ``expect record <slot> message <c> <msn> <status> [buffer <b> offset <units>]``
     - A MESSAGE record in record slot 1 or 2, with its buffer and offset in
       64-byte units if given.
   * - ``expect record <slot> close <c> buffer <b> fill <units>``
     - A CLOSE record in record slot 1 or 2.
   * - ``expect quiet``
     - No record, NAK or pop other than those expected.

Open points
===========

* Rule M1 changes the transport definition, which today requests an ACK only
  for accepted packets and duplicates and lets the sender send nothing twice
  except NAKed packets.
* Rule M4 limits the interleaving that the sender rules allow.
* Rule M7 leaves a message without a record while its sender is silent.
* The lane model checks lane 1 only, one queue, and one expiring sweep op per
  run. No test input has yet been replayed, because the testbenches that read
  them are not written.
