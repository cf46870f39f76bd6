================
Host bus target
================

The host bus target (module ``host_target``) answers the host's local bus,
holds the registers, the per-connection statistics and the error log, and
carries the host's SDRAM reads and writes to the two channels. Most of it runs
on host100. The SDRAM side (``host_memory``) runs on sys125 next to the
controllers, and the command and event side (``host_core``) runs on core90
next to the lanes. The bus protocol, the address map and the register fields
are those of the host and port interface and the register reference, and
this document gives only how the unit implements them and what you must
connect.

The unit contains these modules:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Module
     - Clock
     - Contents
   * - ``host_bus``
     - host100
     - bus state machine, input and output registers, posting queue
   * - ``host_bus_pins``
     - host100
     - the terms that take bus pins straight into output registers
   * - ``host_registers``
     - host100
     - register block, error log, interrupts, commands, doorbell checks
   * - ``host_read_ahead``
     - host100
     - two read-ahead streams of 2 KB with their line store
   * - ``host_statistics``
     - host100
     - two counters per connection, NAK counters per queue
   * - ``host_memory``
     - sys125
     - SDRAM writes, line reads, doorbell ordering, invalidations
   * - ``host_core``
     - core90
     - commands to the lanes, statistics events, doorbells to the pool
   * - ``host_window``
     - core90
     - accesses of the core register window
   * - ``host_target``
     - all three
     - the modules above and every crossing between them


Bus cycles
==========

Every bus input is taken into a register on the rising edge, and every
output (LAD, its enable, READY_N and its enable) leaves a register. An access
is seen in cycle 1 from the address-phase registers, and its decode sets the
state at the end of cycle 1.

Three decisions cannot wait for an input register, because the output they
set must change in the very next cycle:

* The enable of READY_N for cycle 1 is taken from the ADS_N and CS_N pins
  of cycle 0.
* READY_N and the LAD enable of the cycle after a beat are taken from the
  BLAST_N pin of that beat, so that the cycle after the last beat is idle.
* A write of 1 to CONTROL.HOST_IF_RESET is recognized from the LAD[1] and
  LBE_N[3:0] pins of its beat, so that the bus target is in reset from the
  next cycle and a later beat of the same burst does not complete.

These pins feed ``host_bus_pins`` as well as their input registers. The
module carries the keep_hierarchy attribute, so yosys maps its terms apart
from the state logic. In the netlist of run 14, BLAST_N, ADS_N and CS_N pass
one LUT in front of READY_N and its enable, and LAD[1] and LBE_N[3:0] pass
at most two LUTs in front of the reset of the READY_N register and the
HOST_IF_RESET flip-flop. BLAST_N reaches the LAD enable and the access state through two
LUTs outside the module. In the flattened netlist of run 13 it passed up to
four. In the assumed host bus budget of the clock plan the pins arrive
6.0 ns after the edge (5.0 ns host clock to output and 1.0 ns flight), which
leaves 4.0 ns for the input buffer, the route and the LUTs. The
out-of-context run does not time these paths, because it has no pins, and
no run has shown that two LUT levels fit.

The synthesized netlist holds ``host_bus_pins`` as a module of its
own. If a later step needs a flat netlist, run ``setattr -mod -unset
keep_hierarchy host_bus_pins`` and ``flatten`` after ``synth_ecp5``. The LUTs
are mapped by then, so the levels stay as they are.

A register read uses two stages. In stage 1 the beat address selects a word
in the global and the port group, and each group registers its word with a
flag that tells whether the beat is in that group. The flag gates the word
in stage 2. The queue group registers every field of
the addressed queue together with a one-hot beat select. Stage 2 selects the
queue word, merges the group words with the statistics block RAM, the
read-ahead block RAM and the error log head, and loads the LAD register.
The statistics, the read-ahead and the error log are block RAMs, whose data
come late in the cycle, so their words are merged into the LAD register
apart from every other choice. The log head is read at the end of stage 1,
and an entry that a write beat appends or pops is read by stage 2 of a read
that starts right after the beat. So beat 0 is on the bus in
cycle 3 and later beats follow one per cycle, as the interface requires. In
an idle cycle the register address is taken straight from the address-phase
register, so the start decode is not in its path. The LUT RAM tables and the
queue status take A[9:3] from a copy of that multiplexer with its own
address-phase register and idle flag. The register block, the
statistics and the read-ahead each have their own copy of the address-phase
register. The copies carry a keep attribute, because yosys would otherwise
merge them into one flip-flop that fans out across the unit.

A register write beat passes three stages:

.. list-table:: Register write stages, beat completing in cycle k
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - k
     - the beat address is decoded into one-hot selects of the global
       registers, the port entries and the queue registers, which are
       registered together with the beat data and LBE_N. The status, the
       stored configuration and bases and the two doorbell limits of the
       addressed queue are registered for the checks.
   * - k+1
     - checks: configuration clamps, lock compares, doorbell limits, command
       checks and the causes of an error log event. The doorbell request is
       set here, and the other results are registered as the enables of each
       update.
   * - k+2
     - clamps of the global fields, updates of the registers, the read-back
       tables and the settings copies, the command entry toward core90, and
       the choice and write of the error log entry

SDRAM reads are served only from the read-ahead. Beat 0 of a hit is on the
bus in cycle 4. A beat whose line is not held waits with READY_N high, and
the line is fetched on demand. LAD stays released until the first beat and
is driven from then on, through the wait states of later beats.

SDRAM writes complete while the posting queue has room, from cycle 2 on.
The posting queue holds 16 entries and a beat is accepted only while at most
11 are used. The beat itself, the beat held for the transfer rule below and
the beat in the input register can still arrive after the decision, and one
doorbell may follow them. A DRING_PRODUCER beat waits under the same rule.


SDRAM path
==========

Requests
--------

The posting queue feeds one ``async_fifo`` of 16 entries of 103 bits to
sys125. An entry is a write beat, a line read or a doorbell, and each carries
the read epoch.

.. list-table:: Request entry
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Contents
   * - [102:101]
     - kind: 0 write beat, 1 line read, 2 doorbell
   * - [100:99]
     - epoch
   * - [98:73]
     - A[28:3] (a line read uses A[28:6], a doorbell none)
   * - [72:9]
     - write data, or {queue, producer} in [28:9] for a doorbell, or
       {stream, generation} in [12:9] for a line read
   * - [8:1]
     - byte enables of a write beat
   * - [0]
     - last beat of a write transfer

A host write is cut into transfers of one line each, because the two halves
of a 128-byte pair lie on different channels. A transfer ends at the last
beat of its line or with BLAST_N. A beat with no byte enabled is not sent,
because the SDRAM write port takes no empty beat, so the beat before it ends
its transfer. To know this, the bus side holds every beat until the next one
arrives.

In sys125, ``host_memory`` collects each transfer whole in an 8-beat buffer
and only then offers it on its write port. The channel is therefore never
held between two beats that arrive at the bus rate. It counts
``sdram_last_accepted`` of each channel from reset, so it knows the number of
its own last transfer on each channel.

A line read moves into a read queue of 4 entries once every earlier write
has been accepted by the write port, so a read never overtakes an earlier
host write. The oldest entry is shown ahead in an issue register that is
loaded from the queue's LUT RAM while it is empty, so ``read_valid`` comes
from flip-flops. This adds one sys125 cycle to a line read. Later writes and
doorbells may overtake a queued read, which is harmless because the host
write has already dropped that line's fill on the bus side.

Each channel can have four line reads in flight. A read counts from its
acceptance by the SDRAM port until its last beat has entered the return
crossing, and the issue register offers a read only while its channel has
fewer than four. The SDRAM port returns the beats of a channel in request
order (doc/sdram.rst), and they are collected in a buffer of 32 beats per
channel, so every beat of every read in flight has room whatever the
crossing does. The issue register serves the queue in order, so a read for
a channel that has four reads out also holds back the reads behind it.

Doorbells
---------

A DRING_PRODUCER write that passes its checks (queue enabled, data path
ready, no more than 2^n descriptors posted) enters the posting queue behind
the host's earlier writes. In sys125 it waits until the write buffer is
empty and ``write_committed`` of both channels has passed the last host
transfer on that channel. It then crosses to core90 in an ``async_fifo`` of
4 entries and appears for one cycle on ``doorbell_valid``. Every host write
that completed on the bus before the doorbell is therefore visible to the
descriptor fetch before the pool sees the doorbell. The commit distances
and their compares are registered one after the other, so a doorbell leaves
two sys125 cycles after the last commit that it waits for. The crossing counts as full for one cycle after each doorbell,
so that the head of the request queue takes its full flag from a register.

Read data and invalidations
---------------------------

Read beats and invalidations cross to host100 in one ``async_fifo`` of 16
entries of 80 bits. Its full flag comes from a sys125 register, so the
synchronized read pointer does not reach ``invalidate_ready`` and the merge
of beats and invalidations.

.. list-table:: Return entry
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Contents
   * - [79]
     - read beat: stale, the read was in flight at an invalidation of its line
   * - [78]
     - kind: 0 read beat, 1 invalidation
   * - [77:67]
     - read beat: epoch, stream, slot and 3-bit generation of the request
   * - [66:64]
     - read beat: beat of the line
   * - [63:0]
     - read beat: data. Invalidation: [23] drop every line, [22:0] line A[28:6]

An invalidation, from the mover or from the queue of record writes, enters
the crossing ahead of every beat that is still waiting. ``invalidate_ready``
is the inverse of the crossing's registered full flag, so the mover's
handshake completes in the cycle in which its invalidation enters the
crossing, and it never waits for a line read in flight. No beat enters the
crossing in a cycle in which an invalidation waits. Line reads are issued
whether or not an invalidation waits.

In the same cycle, the invalidation's line is compared with the line of each
of the eight entries of the channels' reads in flight, and a matching entry
is marked stale (every entry for an invalidation of every line). The beats
of a marked read that have not yet entered the crossing carry the stale bit.
A read accepted in the cycle of the handshake is not marked, and a new read
clears the mark of the entry it takes.

The ordering rule is the following. Once you have seen a completion record,
no host read returns a line older than a payload or record write that the
record covers. You can work any case through these five steps:

1. The mover raises a line's invalidation only after the last beat of its
   write has been accepted by the SDRAM write port, and a move commits, so
   that its record can be written, only after the handshake of its last
   invalidation (doc/mover.rst).
2. The invalidation enters the crossing in the cycle of its handshake. A line
   read that the SDRAM port accepts in that cycle or later returns its first
   beat at least four sys125 cycles later, and no beat overtakes a waiting
   invalidation, so every beat of such a read follows the invalidation in
   the crossing.
3. You see the record only in the beats of a line read that the SDRAM port
   accepted after the record's write, so after the handshake of step 1. The
   read-ahead applies the entries of the crossing in order, so the
   invalidation has been applied before the record's line becomes valid.
4. A fill of the line that the SDRAM port accepted before the write can
   return old data. If all of its beats entered the crossing before the
   invalidation, the line was valid when the invalidation arrived, and
   applying the invalidation clears the valid bit of the line's slot in every
   stream whose window holds the line. Otherwise the read was in flight at
   the handshake, so its remaining beats are stale. The read-ahead stores no
   stale beat, and the last one ends the fill without making the line
   valid, so the line is fetched again.
5. Every other fill reaches the SDRAM port after the handshake, so after the
   write, and returns the new data (doc/sdram.rst, Ordering). This holds for
   a fill that was still pending in host100 when the invalidation arrived,
   so the invalidation leaves pending bits alone.

The invalidation also has a time bound. It reaches the read-ahead as soon as
the crossing has passed on the entries ahead of it, at most 15 at one per
host100 cycle, and three cycles of synchronizer and two of registers come on
top. A host read whose address phase comes 24 host100 cycles or more after
the handshake therefore never returns the old line. Step 2 fails if a
register ahead of the crossing completes the handshake before the
invalidation enters the crossing and lets beats pass meanwhile. A holding
register of that kind once broke the time bound in the smoke test, where a
host read ten host100 cycles after the handshake returned the old line
(review S17).

A fill is dropped only when the SDRAM port accepted it before the
handshake, which includes the few cycles between the acceptance of the
write and the handshake. Do not clear the pending bit in host100 instead. A
fill is pending there for 71 host100 cycles on average under full load, so
a ring line that receives a record every few hundred nanoseconds can lose
fill after fill. A first version did so, and in the data-path reset test of
the top-level testbench one host read waited 23.85 us
(runs/host_rate_latency.md).

Full flag of the return crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registered flag is set when the write side sees 15 or 16 entries. It
lags the pointers by one cycle, so at most one more entry is written after
the count reaches 15, and the crossing never holds more than 16. Seeing 15
instead of 16 costs one entry of depth.

The write side sees the read pointer late by one host100 cycle, two sys125
synchronizer cycles and the flag register, 34 ns in all. The merge writes at
most one entry per sys125 cycle (8 ns) and host100 reads one per host100
cycle (10 ns), and the two channels can return up to eight lines back to
back. A run of more than about 80 entries therefore fills the crossing even
while host100 keeps reading, and the flag rises. The beats then wait in the
channel buffers, which have room for every read in flight, and an
invalidation waits until the flag falls, within about 34 ns of the next
entries taken by host100. The short set of the top-level testbench counted
48 sys125 cycles in which an invalidation waited for the flag in 1,241 us of
full load.

Record writes are seen on ``record_written`` when their last beat is
accepted. Their lines wait in a queue of 4. When it is full, one entry that
drops every held line replaces it.


Read-ahead
==========

The read-ahead has two streams. Each stream holds a window of 32 lines
(2 KB) that starts at the 256-byte block of its latest access, and line L is
kept in slot L[4:0] of its stream. The 64 lines sit in two block RAMs of
512 x 36. An access that falls in a stream's window moves that window's
start to its own block and drops the lines that leave. An access that falls
in neither window takes the stream used less recently and clears it.

The stream is chosen in cycle 1 of the access, and the window moves in
cycle 2. An access uses the four lines of its 256-byte block, so the valid
and pending bits of those four slots are registered for the running access.
For its cycle 2, the bits of the block in both streams are registered in
cycle 1. The issue therefore reads no 64-way selection of the slot state.
These group registers select their four slots from the slot registers and
apply the changes of the cycle to the group alone, so the 64-bit next state
does not feed them. The window test compares the upper block bits with the base, or with
the base plus 8 when the lower three bits borrow, and the base plus 8 is kept
in a register. In cycle 2 a fresh stream reports no held line, and the demand
fetch of that cycle keeps its pending bit because the window clear is
applied first.

A fetch is decided in one cycle and taken in the next, when its slot is
marked pending and the request is loaded into the register that feeds the
posting queue. Only one decision is held at a time, and cycle 2 of an access
drops a held decision, because it was made for the old window and its slot
can now belong to another line. Returned beats and invalidations are
registered on leaving the crossing, and a beat is matched slot by slot
against the pending and generation bits. These registers add three cycles
to a miss and none to a hit.

Each stream fetches ahead in line order up to the end of its window. Each
stream keeps the distance of its next fill from four times its base, 0 to
32, in a 6-bit register, so the window test of a prefetch and the window
move of cycle 2 need no subtraction of line addresses. A line
that an access needs and that is neither held nor being fetched is fetched
first. At most 8 line reads are outstanding in the current epoch, four for
each channel on average, because the parity map puts half of any run of
lines on each channel. The depth is derived in doc/architecture.rst (Host
read bandwidth).

Every slot has a valid bit, a pending bit and a 3-bit generation. A request
advances the generation and carries it, and a returned beat is written only
if its slot is still pending with the same generation. Up to eight line
reads can be in flight, so three bits tell every read still out for a slot
from the newest one. With one bit, a slot that was cleared and fetched again
twice while its first read was out took that read's beats, which belong to
another line (found by the top-level testbench). A write of the host or a
window move clears the slot's valid and pending bits. A payload or record
invalidation clears the valid bit only, and the last beat of a stale fill
clears the pending bit.

A host write clears the slot of its line in both streams without comparing
the line address. A payload or record invalidation is compared with the
window of each stream as it leaves the crossing, with the same test as an
access, and clears the slot only in a stream whose window holds the line.
The compare uses the window bases of that cycle and the clear is applied in
the next. This is safe across a window move, because a slot that stays in
the window keeps its line, and a slot that leaves or enters it is cleared by
the move. An invalidation of every line clears all 64 slots.

The host interface reset and the data-path reset clear the read-ahead and
advance the 2-bit epoch, and the sys125 side drops a queued read whose epoch
differs from that of the newest request.

The address, stream and beat position of the running access are kept
through a reset, because an SDRAM read waits through a data-path reset and
then goes on where it stopped. An access whose address phase falls in a
data-path reset is taken as well. Its window is not set up in the reset, so
it fetches its lines on demand once DATAPATH_READY is 1.


Registers
=========

Settings that the data path needs are held in registers in host100, and all
of them cross to core90 as one held bus in a single ``toggle_handshake``.
To avoid wide read multiplexers, the read-back values of the port addresses,
the queue configuration, DRING_BASE, CRING_BASE, INT_MODERATION,
DRING_PRODUCER and CRING_CONSUMER are kept a second time in LUT RAM, one
table of 16 entries per register. A flag per entry tells whether the entry
was written since the device reset or, for the two indexes, since the
data-path reset, and an entry not written reads its reset value. A read and
a write beat never use the tables in the same cycle, so the write's decode
stage registers the configuration and bases of its queue from the same read
port. A field is written again four cycles after its beat at the earliest,
so these values are current without forwarding.

A write takes effect two cycles after its beat, so the check of the next
beat cannot see an ENABLE set by the beat before it. That one case is
forwarded from the update stage: a QUEUE_CONFIG beat that sets ENABLE makes
the DRING_BASE and CRING_BASE beat after it in the same burst count as a
write to an enabled queue. Every other check reads state that is at least
two beats old, because within a burst no other pair of adjacent beats
writes and checks the same field.

The doorbell limit (more than 2^n descriptors posted) is checked as a
nonzero distance whose value less one has a bit set at position n or above.
The value less one is the index plus the complement of the consumer index,
which needs one carry chain. The masks of the bits at n and above, for both
rings of a queue, are kept in a LUT RAM table that is written with the
configuration, and the decode stage registers them without a shift. A QUEUE_CONFIG beat two beats ahead in the
same burst is then still in the update stage, and its value is forwarded.
The checks drive only the doorbell request. The doorbell word is loaded on
every DRING_PRODUCER beat, which is safe because no DRING_PRODUCER beat
completes while a doorbell waits for the posting queue.

QUEUE_CONFIG, DRING_BASE and CRING_BASE writes to an enabled queue are
dropped and logged as CONFIG_LOCKED only when they would change the value.
The field clamps of the register reference are applied before a value is
stored.

A CMD write while the data path is not ready answers NOT_READY at once, and
an OPEN to a queue that is not enabled answers REFUSED at once. Both set
CMD_DONE. Any other command is sent to core90 with a 2-bit sequence number
that advances with each command sent. ``host_core`` gives it to the lane of
the connection's bit 0 and keeps the result, with the sequence number, in a
register. BUSY falls when the result of the current sequence number arrives
through a ``toggle_handshake``, or with NOT_READY when the data-path reset
begins. CMD_CONTEXT0 to CMD_CONTEXT5 show the last READ.

The data-path reset keeps the result, and a command that it ends leaves no
result. While the data path is in reset, the register side therefore takes
the sequence number of the kept result, so the first command after the reset
is sent with the next number, however many commands earlier resets have
ended. The device reset clears both: the sequence number restarts at 0, the
first command after the reset is sent with 1, and ``device_reset_core``
clears the result in core90 to sequence number 0 with a zero context. The
clear lasts as long as host_reset_n is low, at least 1 us, and the handshake
carries it to host100 in under 150 ns, so the zero result is in place long
before the host interface and the data path are released. No command sent
after either reset can therefore see a result from before it, and
CMD_CONTEXT0 to CMD_CONTEXT5 read 0 after the device reset until the first
READ.

ECC_INJECT with ARM sends one entry through the command crossing once the
data path is ready, and core90 pulses ``inject_arm`` of the connection's
lane. The lane makes the injection at the next context write of the
connection and pulses ``inject_done``. ARM falls when that pulse has crossed
back to host100, so it reads 1 until the injection has been made, and a
second write cannot replace an injection that is still waiting.

The error log is a block RAM of 64 entries. One entry is added per cycle.
An event of the bus (BUS_WRAP, BUS_LONG, BUS_UNMAPPED) goes first, then one
event of the register write of that cycle, then ECC, PLL, receive clock,
LINK_DOWN and core90 log requests in that order, which wait for a cycle
without a register write. The bus event and
the write event are registered in the check stage and the chosen entry is
written in the update stage, so a read that follows the write sees the
entry.

INT_N is driven from a register, one cycle after INT_STATUS and INT_ENABLE.

Core register window
--------------------

The registers whose logic runs in core90 (the window of the register
reference) are not held here. A register beat that holds one of them waits
with READY_N high while the bus target forwards it to the decoder
``core_registers`` in core90 and waits for the answer:

* The halves of the current and the next beat that lie in the window are
  kept in registers, so READY_N waits on flip-flops only. A write beat waits
  from the cycle in which it is next to complete. A read beat waits from its
  stage 2, and stage 1 of the following beat is held with it, so the beat
  after a window beat keeps its data.
* A read is forwarded one cycle after its stage 2, once the beat is known to
  belong to the access. The words of the host100 groups are kept from stage
  2 and merged with the answer. A write is forwarded two cycles after the
  beat became next, when its data and LBE_N have reached the input
  registers. A half is written only when all four of its byte enables are
  low. A partial half is logged as BUS_PARTIAL by the register block and not
  forwarded, and a beat with no full half in the window completes without an
  access.
* The beat goes out, or completes, in the cycle after the answer is
  registered. A beat that reaches beyond the last beat of the burst is never
  forwarded.
* While ``datapath_reset_host`` is 1 no beat is forwarded. A read then
  returns 0 in the window halves and a write is dropped, with the latency of
  any other register beat.

One request of 82 bits crosses to core90 in a ``toggle_handshake``: a 2-bit
sequence number, the write bit, the beat address A[15:3], a bit for each
half and the beat data. ``host_window`` in core90 takes a request whose
sequence number differs from the last one it took, makes one access on
``core_register_*`` for each half, lower half first with one idle cycle
between the two, and returns the sequence number with both read halves in a
second ``toggle_handshake`` of 66 bits. The host side takes only the answer
that carries its own sequence number, and it launches a request only while
the last answer carries the number of the last request. At most one request
is therefore outstanding, and the crossing is always in one of two phases:
idle, with both numbers equal, or busy, while core90 holds a request that it
has not answered. Neither sequence number is reset, and each reset leaves
the crossing in a known phase:

.. list-table:: Window crossing in each reset
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Effect
   * - host interface reset, device reset in host100
     - The bus target drops its wait and keeps its sequence number. A
       launched request keeps the crossing busy until core90 answers it, and
       that answer is discarded.
   * - ``core_reset``
     - ``host_window`` and ``core_registers`` drop their access, and
       ``host_window`` answers every request it sees at once with 0, so the
       crossing becomes idle within one handshake.
   * - ``datapath_reset_host``
     - The bus target launches nothing and completes a waiting beat itself.

.. list-table:: Latency of a window beat
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Cycles
   * - beat next or in stage 2, to the request register
     - 1 host100 (read) or 2 (write)
   * - request handshake, worst case
     - 4 host100 and 8 core90
   * - ``host_window`` and the decoder, per access
     - at most 2 and 50 core90
   * - second access of a beat with both halves in the window
     - at most 53 core90
   * - answer handshake, worst case
     - 4 core90 and 8 host100
   * - answer registered, beat on the bus
     - 2 host100

A handshake passes a new value within one round trip after the round in
flight, each half of a round being up to three cycles of the receiving
clock in the synchronizer and one to take the value. A beat with both
halves in the window therefore waits at most 16 host100 and 117 core90
cycles (1.46 us), within the limit of 200 host100 cycles that the host and
port interface gives.

Abandoned beats
~~~~~~~~~~~~~~~

The bus target gives up on core90 at two points of a beat's wait. A beat
that core90 cannot take yet, because it is still busy with a request that a
reset or the second limit abandoned, is dropped 48 cycles into its wait. A launched
beat whose answer has not arrived 196 cycles into its wait is completed
without it. A working core90 answers a request launched by cycle 47 by cycle
190, so the second limit only catches a core90 that has stopped answering.
An abandoned beat completes two cycles after the decision, and a read
returns its host100 halves with 0 in the window halves.

.. list-table:: What the host sees for an abandoned window beat
   :header-rows: 1
   :widths: 30 35 35

   * - Cause
     - Beat on the bus
     - Access in core90
   * - ``datapath_reset_host`` is 1 when the beat is due to be launched
     - no wait state
     - none, a write is dropped
   * - ``datapath_reset_host`` rises while the beat waits
     - completes two cycles after the rise
     - a launched access ends at once because ``core_reset`` rises with it,
       and a half that had reached its unit may have been written
   * - core90 still busy 48 cycles into the wait
     - 50 wait states
     - none, a write is dropped
   * - no answer 196 cycles into the wait
     - 198 wait states
     - a launched access may still be made later
   * - host interface reset
     - abandoned, LAD and READY_N released at once
     - a launched access is made in full and its answer discarded, and a
       beat not yet launched reaches nothing
   * - device reset
     - abandoned, LAD and READY_N released at once
     - as for a data-path reset that rises while the beat waits
   * - ``core_reset`` alone while core90 holds the access
     - the answer of ``host_window`` in reset, 0 in the window halves
     - the access ends at once, and a lower half already written stays
       written

A read is launched one cycle after the cycle in which its beat would
complete without wait states, and a write two cycles after it. A host
interface reset that begins two or more cycles (read) or three or more cycles
(write) after that cycle therefore leaves an access that core90 still makes,
and an earlier one leaves none. The last row does not occur in the device,
where ``core_reset`` and ``datapath_reset_host`` are released by the same
supervisor signal, each after two edges of its own clock.

After each reset, the first window beats behave as follows:

* After a host interface reset, the request that the reset abandoned is
  answered at most 142 host100 cycles after its launch, which was at least 17
  cycles before the release. A window beat whose wait starts within 80
  host100 cycles after the release can therefore still find core90 busy and
  be dropped after 50 wait states. Every later beat is forwarded.
* After a data-path reset, core90 has answered every request in its reset,
  because a request crosses in at most 4 host100 and 8 core90 cycles and the
  reset lasts at least 16 core90 cycles. A request launched after the
  release reaches ``host_window`` after ``core_reset`` has fallen, so the
  first window beat after ``datapath_reset_host`` falls is forwarded.
* After a device reset, the window behaves as in a data-path reset until
  ``datapath_reset_host`` falls, and every beat after that is forwarded.

Core events
-----------

The MDIO unit and the calibration engine report to the registers in core90
signals that cross through ``sync_bit``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Input
     - Effect in host100
   * - ``core_interrupt_toggle[0]``
     - each change sets INT_STATUS.CAL_DONE
   * - ``core_interrupt_toggle[1]``
     - each change sets INT_STATUS.MDIO_DONE
   * - ``port_calibrating[n]``
     - PORT_STATUS.CALIBRATING, and PORT_STATUS.UP is 0 while it is 1
   * - ``link_up[n]``
     - PORT_STATUS.LINK_UP. A fall sets CONTROL.PORT_RESET[n] and
       INT_STATUS.LINK_DOWN and logs LINK_DOWN with INDEX n and DETAIL
       TIME_US.

A toggle must hold each value for at least three host100 cycles (30 ns, four
core90 cycles are enough), or two changes can cancel out. A fall of
``link_up`` that lasts less than three host100 cycles may not be seen.

A core90 unit asks for an error log entry with ``core_log_valid``,
``core_log_code`` and ``core_log_index``, and the entry is taken when
``core_log_ready`` is 1 as well. Requests cross in an ``async_fifo`` of 4
entries, and ``core_log_ready`` is 0 while it is full or the data path is in
reset. The host side logs the entry with CONNECTION 0 and DETAIL TIME_US as
soon as no higher event waits, and a full log counts it in ERRLOG_LOST.


Statistics
==========

Each connection has one 68-bit word in 17 block RAMs of 4,096 x 4: ACCEPTED
in [31:0], DROPPED in [63:32] and the queue of its last successful OPEN in
[67:64]. The lanes' ``stat_valid`` and ECC pulses of one core90 cycle form
one entry of a 16-entry skid queue and then of an ``async_fifo`` of 16 to
host100. ``stat_space`` is 1 while the skid queue holds at most 6 entries.

.. list-table:: Counting of lane events
   :header-rows: 1
   :widths: 30 70

   * - stat_event
     - Effect
   * - 0 ACCEPTED, 12 LENGTH
     - ACCEPTED + 1
   * - 1 to 9 (stale, duplicate, inconsistent, NAK)
     - DROPPED + 1
   * - 6 NAK NO_BUFFER, 7 NAK RING_FULL
     - also NO_BUFFER_NAKS or RING_FULL_NAKS of the connection's queue + 1
   * - 10 TIMEOUT, 11 LOST
     - no counter

Each event is a read, modify and write of three host100 cycles. The engine
issues its read from its own state. A bus read of the statistics window
takes the block RAM read port first, and the engine learns this from a
register in the next cycle and reads again. The write waits while the bus
reads the same word, so a beat returns both counters from before or both
from after an update. The NAK counters are updated in the write cycle from
the engine's own registers. No bus decode therefore reaches the engine's
state, its write enable or the NAK counters in the cycle of the bus read.
The bus keeps its latency, with beat 0 of a statistics read in cycle 3.

The queue field has a block RAM of its own with its own write port. A
successful OPEN writes its queue there in the cycle after its result
arrives, whether the engine is clearing the counters or counting an event,
so no OPEN waits and none is lost. The engine holds its read in that cycle,
so the read never meets the write, and the bus never reads the queue field.
The engine writes only the counters.

After the device reset the engine writes 0 to both counters of all 4,096
words. It leaves the queue field as it is, because only an open connection
raises NO_BUFFER or RING_FULL, and the lanes close every connection in the
data-path reset that the device reset includes. Every field that the engine
reads for a NAK has therefore been written by an OPEN since the reset. Every
statistics read returns 0 until STATS_READY is 1.


Ports
=====

host100
-------

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Name
     - Dir
     - Width
     - Meaning
   * - host_clock
     - in
     - 1
     - host100
   * - device_reset
     - in
     - 1
     - device reset in host100, from host_reset_n through a ``sync_reset``
   * - interface_reset
     - in
     - 1
     - host interface reset (``host_reset`` of the supervisor)
   * - datapath_reset_host
     - in
     - 1
     - data-path reset in host100 (``host_datapath_reset``)
   * - lad_in, host_lbe_n, host_ads_n, host_w_r_n, host_blast_n, host_cs_n
     - in
     - 64, 8, 1 each
     - bus inputs from the pins and ``host_bus_io``
   * - lad_out, lad_drive, ready_out, ready_drive
     - out
     - 64, 1, 1, 1
     - the bus outputs as registered in the unit, ready_out 1 is READY_N low.
       The top level leaves them open.
   * - lad_out_next, lad_release_next, ready_n_next, ready_release_next
     - out
     - 64, 1, 1, 1
     - the same outputs one cycle ahead, at the polarity of the pads, to the
       I/O registers of ``host_bus_io``
   * - interrupt_line
     - out
     - 1
     - to the ``interrupt`` input of ``host_bus_io``
   * - pll_lock
     - in
     - 3
     - LOCK of PLL sys, core and host in bits 0 to 2, asynchronous
   * - phy_int_n
     - in
     - 4
     - the pins, asynchronous
   * - register_datapath_reset, register_host_reset
     - out
     - 1, 1
     - to ``clock_reset``, the second high in the 16 cycles after a
       HOST_IF_RESET beat
   * - phy_reset, txc_shift
     - out
     - 1, 1
     - CONTROL.PHY_RESET and TXC_SHIFT
   * - port_mac, port_ipv4, port_udp, peer_mac, peer_ipv4
     - out
     - 192, 128, 64, 192, 128
     - port p at [48p+47:48p], [32p+31:32p] or [16p+15:16p], octet 1 of a
       MAC address in the top byte
   * - port_counters
     - in
     - 640
     - counter k of port p at [160p+32k+31:160p+32k], k = 0 FRAMES_GOOD,
       1 DROP_FCS, 2 DROP_OVERFLOW, 3 DROP_MALFORMED, 4 DROP_NOT_FOR_US
   * - transmit_counters
     - in
     - 256
     - TX_ACK of port p at [64p+31:64p], TX_NAK at [64p+63:64p+32]

sys125
------

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Name
     - Dir
     - Width
     - Meaning
   * - sys_clock, sys_reset
     - in
     - 1, 1
     - sys125 and the data-path reset
   * - sdram_ready_a, sdram_ready_b
     - in
     - 1, 1
     - ``init_done`` of each controller
   * - write_valid, write_ready, write_channel
     - out, in, out
     - 1, 1, 1
     - write beats of whole transfers of at most 8 beats
   * - write_address, write_data, write_mask, write_last
     - out
     - 25, 64, 8, 1
     - as the controller's write port, L[27:3]
   * - sdram_last_accepted
     - in
     - 2
     - per channel, a last beat of any master was accepted
   * - sdram_committed_a, sdram_committed_b
     - in
     - 16, 16
     - ``write_committed`` of each channel
   * - read_valid, read_ready, read_channel, read_address, read_tag
     - out, in, out, out, out
     - 1, 1, 1, 22, 4
     - line reads, L[27:6], read_tag always 0
   * - read_data_valid_a, read_data_a, read_data_tag_a
     - in
     - 1, 64, 4
     - read data of channel A, beats with a tag other than 0 are ignored
   * - read_data_valid_b, read_data_b, read_data_tag_b
     - in
     - 1, 64, 4
     - the same for channel B
   * - invalidate_valid, invalidate_ready, invalidate_all, invalidate_line
     - in, out, in, in
     - 1, 1, 1, 23
     - the mover's invalidations
   * - record_written, record_channel, record_address
     - in
     - 1, 1, 22
     - a record write's last beat accepted, its channel and L[27:6]

core90
------

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Name
     - Dir
     - Width
     - Meaning
   * - core_clock, core_reset
     - in
     - 1, 1
     - core90 and the data-path reset
   * - device_reset_core
     - in
     - 1
     - device reset in core90, from host_reset_n through its own
       ``sync_reset``, clears the command result
   * - cmd_valid, cmd_ready
     - out, in
     - 2, 2
     - command handshake per lane
   * - cmd_opcode, cmd_connection, cmd_queue
     - out
     - 2, 12, 4
     - shared by both lanes
   * - cmd_done_valid, cmd_done_status, cmd_done_context
     - in
     - 2, 4, 384
     - lane n at bits [n], [2n+1:2n], [192n+191:192n]
   * - inject_arm, inject_connection, inject_double
     - out
     - 2, 12, 1
     - inject_arm per lane
   * - inject_done
     - in
     - 2
     - lane n made the armed injection, one cycle
   * - stat_valid, stat_connection, stat_event
     - in
     - 2, 24, 8
     - the lanes' statistics outputs, lane n in the slice n
   * - ecc_corrected, ecc_uncorrected, ecc_connection
     - in
     - 2, 2, 24
     - the lanes' ECC outputs
   * - stat_space
     - out
     - 1
     - AND it into the lanes' ``out_space``
   * - doorbell_valid, doorbell_queue, doorbell_producer
     - out
     - 1, 4, 16
     - to the pool, after their writes are committed
   * - context_ready
     - in
     - 1
     - both lanes have cleared their tables
   * - clock_present
     - in
     - 4
     - receive clock active per port
   * - interrupt_toggle
     - in
     - 16
     - from the completion writer
   * - dring_consumer, prefetched, cring_producer, ring_full
     - in
     - 256, 96, 256, 16
     - from the pool and the writer
   * - core_queue_enable to core_moderation_age
     - out
     - 1,632 in all
     - core90 copies of the queue settings in the layout of the pool and the
       writer
   * - core_tick_div, core_msg_timeout, core_idle_timeout, core_ack_count,
       core_ack_time, core_sweep_enable, core_port_reset
     - out
     - 16, 8, 8, 6, 8, 1, 4
     - core90 copies of the global settings and CONTROL.PORT_RESET
   * - core_register_valid, core_register_write, core_register_offset,
       core_register_write_data
     - out
     - 1, 1, 14, 32
     - window access to ``core_registers``, valid held until done, offset
       [15:2] of the register
   * - core_register_done, core_register_read_data
     - in
     - 1, 32
     - one-cycle answer of ``core_registers``, read data valid with it
   * - core_interrupt_toggle
     - in
     - 2
     - bit 0 changes once per finished calibration, bit 1 once per finished
       MDIO transaction
   * - port_calibrating, link_up
     - in
     - 4, 4
     - levels per port
   * - core_log_valid, core_log_ready, core_log_code, core_log_index
     - in, out, in, in
     - 1, 1, 4, 2
     - error log request, taken when valid and ready are both 1


Clock crossings
===============

.. list-table::
   :header-rows: 1
   :widths: 18 42 26 14

   * - From, to
     - Signals
     - Synchronizer
     - Depth
   * - host100 to sys125
     - write beats, line reads, doorbells (103 bits)
     - ``async_fifo``
     - 16
   * - sys125 to host100
     - read beats and invalidations (80 bits)
     - ``async_fifo``
     - 16
   * - sys125 to core90
     - doorbells after their writes (20 bits)
     - ``async_fifo``
     - 4
   * - host100 to core90
     - commands and error injections (21 bits)
     - ``async_fifo``
     - 4
   * - core90 to host100
     - statistics and ECC events of both lanes (62 bits)
     - ``async_fifo``
     - 16
   * - core90 to host100
     - command result with sequence number, DRING_CONSUMER, PREFETCHED,
       CRING_PRODUCER, RING_FULL (820 bits)
     - ``toggle_handshake``
     -
   * - host100 to core90
     - queue settings, global settings and port resets (1,683 bits)
     - ``toggle_handshake``
     -
   * - core90 to host100
     - injection done toggle, interrupt toggles, context ready, receive clock
       active, CAL_DONE and MDIO_DONE toggles, calibrating and link state per
       port
     - ``sync_bit``
     -
   * - host100 to core90
     - core register window request (82 bits)
     - ``toggle_handshake``
     -
   * - core90 to host100
     - core register window answer (66 bits)
     - ``toggle_handshake``
     -
   * - core90 to host100
     - error log requests of core90 units (6 bits)
     - ``async_fifo``
     - 4
   * - sys125 to host100
     - SDRAM ready of each channel
     - ``sync_bit``
     -
   * - pins to host100
     - PLL LOCK, phy_int_n
     - ``sync_bit``
     -

The port addresses leave the unit in host100, and the receive ports take
them through their own handshake. The transmit side must do the same for the
peer addresses when it is built. phy_int_n is synchronized into host100
directly, not through core90.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect on this unit
   * - Device
     - every register, the command result in core90, the statistics
       (cleared in 4,096 cycles) and the error log; the bus target and
       read-ahead as for the interface reset
   * - Host interface
     - the bus state machine and the read-ahead are cleared and the epoch
       advances. A beat held for the transfer rule is sent as the last beat of
       its transfer, and the posting queue keeps draining, so completed
       writes and doorbells take effect. Registers keep their values.
   * - Data path
     - the posting queue and the held beat are dropped, the read-ahead is
       cleared, the epoch advances, QUEUE_CONFIG.ENABLE, the doorbell indexes,
       the queue interrupt bits and ECC_INJECT.ARM are cleared, and a running
       command ends with NOT_READY. SDRAM beats wait until DATAPATH_READY.

A write of HOST_IF_RESET whose beat completes in cycle k resets the bus
target in cycles k+1 to k+16. READY_N is driven high in cycle k+1 and
released from cycle k+2, so a later beat of the same burst never completes,
and an address phase in cycle k+17 is served. ``register_host_reset`` is
high in exactly these 16 cycles, and the read-ahead and the epoch follow it.
The input register of ADS_N reads high in every reset of the bus target, so
an address phase in the last cycle of a reset is ignored rather than half
served after it.

The unit times the 16 cycles itself and needs no feedback. If
``register_host_reset`` also starts a reset of the supervisor,
``interface_reset`` rises a few cycles later and holds the bus target for as
long as the supervisor holds it, so an access that starts in cycle k+17 can
be abandoned.

Every register that can reach READY_N, its enable, the LAD enable or the
access state has a synchronous reset: the bus state and its beat address,
the HOST_IF_RESET window, READY_N and both output enables (whose I/O
registers in ``host_bus_io`` load the same reset through their inputs and
are also preset asynchronously by ``interface_reset``), and in the
read-ahead the windows, the slot bits, the running access and the fetch
requests. The posting queue count, the held beat and the doorbell flag are
cleared by the data-path reset, which the supervisor asserts from
configuration. The registers without a reset hold data only, or are loaded
in every cycle: the LAD output register, the input registers other than
ADS_N, the line store, the line address of a fetch and the returned entries,
which count only with their registered valid bit.


What is built
=============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - State
   * - Bus state machine, READY_N and LAD timing, wrap and long bursts
     - built, smoke-tested
   * - Register map of the global, port and queue registers
     - built, except the items below
   * - SDRAM writes, line reads, doorbell ordering
     - built, smoke-tested with a model of the controller ports
   * - Read-ahead with invalidation (N2)
     - built, smoke-tested
   * - Statistics, NAK counters, ECC counters, error log, interrupts
     - built, smoke-tested
   * - Core register window, core events and their log requests
     - built, smoke-tested with a decoder model
   * - MDIO_COMMAND, MDIO_STATUS, MDIO_DONE, CAL_CONTROL, CAL_RESULT, CAL_DONE,
       PORT_STATUS.CALIBRATING, PORT_STATUS.LINK_UP, LINK_DOWN, CAL_FAILED
     - served through the window and the core events from the MDIO master
       and the calibration engine of the top level
   * - PLL_UNLOCK of the host PLL
     - not logged after the device answers again, since host100 stops with
       that PLL
   * - Connection to ``alder_rnic_top``
     - made, with the device reset of the supervisor in host100 and core90
   * - Timing at 133 MHz (host100) and 167 MHz (sys125)
     - neither met out of context (``runs/ooc_host.md``)

The limits that follow from the design are these:

* Only one error log entry is taken per cycle. When a register write beat
  raises two events (for example a partial write of both registers), only
  the first in the order of the bus, lower register, upper register is
  logged, and the other is not counted in ERRLOG_LOST.
* A DRING_PRODUCER beat to a queue that is not enabled can wait for room
  in the posting queue like any doorbell before it is dropped.


Verification
============

``tests/host/run.sh`` runs a smoke testbench in Icarus (``SEED`` selects the
seed, 1 by default) with host100, sys125 and core90 at their own
frequencies. Its SDRAM model has random write and read ready, commits a
transfer 40 cycles after its last beat, returns the line reads of each
channel in request order, each 12 cycles after its request, and reports
more than four reads in flight on a channel. A lane model answers commands. The testbench checks the following:

* the reset values of ID, VERSION, CONTROL, STATUS, TICK_DIV, QUEUE_CONFIG and
  INT_MODERATION, a clamped MSG_TIMEOUT and a four-beat register burst,
* beat 0 in cycle 3 for a register and statistics read, cycle 2 for a
  register and SDRAM write and cycle 4 for a read-ahead hit, and the idle
  cycle after every read,
* SDRAM data through the read-ahead for 32-beat bursts, a 4 KB sequential
  stream, random byte enables, a beat with no byte enabled and a wrapping
  burst (logged as BUS_WRAP with its start address),
* a host write to a held line, a payload invalidation of one line and of
  every line, each followed by a read 24 host100 cycles after the handshake,
* a doorbell that reaches core90 only when both channels have committed every
  transfer, a doorbell to a disabled queue and a write to a locked queue,
  each logged with its code and queue,
* a QUEUE_CONFIG with ENABLE and a new ring size followed in the same burst
  by a DRING_PRODUCER, and the doorbell limit at exactly 2^n and 2^n + 1
  descriptors,
* an OPEN refused for a disabled queue, an OPEN and a READ through the lane
  model, CMD_CONTEXT0 and a command overrun,
* ACCEPTED and DROPPED of one connection, NO_BUFFER_NAKS of its queue,
  ECC_CORRECTED and its log entry,
* statistics reads of a connection while its counters change, each beat
  showing both counters from before or both from after an update,
* an unmapped read (0, logged), the interrupt line set by the error log and
  released by the W1C write,
* a read in the first cycle after a host interface reset, and an SDRAM read
  held by a data-path reset until DATAPATH_READY,
* window reads of 0x030, of PORT_STATUS with CAL_CONTROL, and of the global
  block in one 32-beat burst against a decoder model that answers after 1 to
  20 core90 cycles, a three-beat window write with a full beat, a beat with
  only its upper half enabled and a partial beat (BUS_PARTIAL, not
  forwarded), a window read and write in a data-path reset, which are
  answered in cycles 3 and 2 without an access, and a PORT_STATUS read whose
  wait a data-path reset ends, which must still return PORT_STATUS,
* CAL_DONE from ``core_interrupt_toggle``, PORT_STATUS of a calibrating port,
  a fall of ``link_up`` (PORT_RESET, LINK_DOWN and its log entry) and a
  CAL_FAILED request on ``core_log_*``.

Seeds 1, 2 and 3 pass. Two copies of the RTL under build/ with one planted
fault each failed the test: a ``host_memory`` whose doorbell did not wait for
the commits (the doorbell error) and a ``host_read_ahead`` that ignored host
writes (40 data errors). Copies without the forwarding of the doorbell limit
and without the wait of a statistics write each failed it as well. Four
copies with a fault in the window or the core events failed it too: a window
without CAL_CONTROL, partial halves forwarded, a link fall that left
PORT_RESET alone, and the two read halves of an answer swapped. The RTL of
run 20 failed the PORT_STATUS read ended by a data-path reset, because it
returned the words of the next beat, and the wait now ends through the
answer logic.

``make -C tests/host_unit`` runs a unit testbench that was written from the
host and port interface and the register reference, apart from the RTL. Its
bus model checks the protocol in every cycle, and its README lists the
tests. On the RTL of runs 20 and 21 it passes all 29 tests with HOST_SEED 1, 2 and 3
and catches its six planted faults. Its harness answers every window access
at once with 0, and its bus model lets a window beat wait up to the limit of
the host and port interface. On the RTL of run 13 three of its tests
failed: the HOST_IF_RESET window came one cycle late, the beat after a
HOST_IF_RESET beat completed, and READY_N was unknown after an SDRAM read
that started in a data-path reset. On the RTL of run 19 two failed, because
a function of the read-ahead read signals that were not its inputs, which
Icarus does not follow.

The unit test test_invalidation_ordering holds line reads in flight on both
channels while the mover invalidates one line or every line. It fails a
handshake that comes before every beat of the earlier reads has been
delivered, and it reads the line with the address phase 24 host100 cycles
after the handshake. On the RTL of commit 2d9cd83 it passes with HOST_SEED
1, 2 and 3, and it catches a copy of the RTL with a holding register in
front of ``host_memory``. Its check of the handshake tests the mechanism of
that earlier RTL, in which an invalidation waited for every line read in
flight. The present RTL completes the handshake at once, so this test and
test_mover_invalidates fail on that check, while the reads 24 host100
cycles after the handshake return the payload in every case
(runs/host_rate_latency.md).

Neither testbench covers a window access abandoned by a reset, the CAL_DONE
and MDIO_DONE toggles arriving together, a full core log request queue, a
host interface reset with writes still in the
posting queue, a data-path reset with reads in the read queue, the
read-ahead with invalidations during a window move, a QUEUE_CONFIG with
ENABLE followed in the same burst by a changed DRING_BASE, the record-write
queue when full, or interrupt moderation. The data of a read held through a
data-path reset is not compared. That the read fetches its own line after
the reset was seen only once, with a print of each fetch in a copy of the
RTL under build/.

``syn/ooc_host.sh`` times the unit out of context, and runs/ooc_host.md
records the result. In its run 21 core90 meets 120 MHz and sys125 reaches
171.1 to 184.4 MHz against 167 MHz, but host100 reaches 110.3 to 114.2 MHz
against 133 MHz, and the unit takes 9,164 LUTs against the estimate of
3,500, so it is not yet ready for the full device. About 800 of those LUTs select a beat from the
896 parallel bits of ``port_counters`` and ``transmit_counters``, and they
can only be saved by bringing the counters in narrower.
