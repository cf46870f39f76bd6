=================================
Connection check and port arbiter
=================================

The arbiter (module ``port_arbiter``) takes the header descriptors of the four
receive ports in core90 and hands each one to placement lane ``c[0]`` of its
connection ``c``. A header that is not for this receiver never reaches a lane.
The arbiter frees its frame itself with a discard, which has the shape of a
lane's move with length 0. Every port gets exactly one move or discard per
header, in the order of its frames. The connection check keeps an enable bit
for each of the 4,096 connections and counts, per port, the headers of
connections that you have not enabled.

The unit has no crossing of its own. The header FIFOs of the ports cross from
rxc[n] to core90, and everything else of the unit is in core90.


Operation
=========

Each port has one holding register. It takes the header at the head of the
port's FIFO whenever it is empty, so ``header_ready`` is simply the inverse of
its valid bit. On the way in, the header is given its route:

* a discard when ``header_drop_reason`` is not 0 or ``header_payload_length``
  is 0,
* lane 0 when bit 0 of the connection is 0,
* lane 1 otherwise.

There are three outputs (lane 0, lane 1 and the discard output), and each has
its own round robin over the four ports. In one cycle every output can take
one header, so up to three headers leave the holding registers together. A
lane output is a register with ``pkt_valid`` that holds its header until the
lane asserts ``pkt_ready``. It takes the next header in the cycle after the
lane has accepted the last one. The discard output is a single-cycle pulse
with no ready, and it is held back while ``out_space`` is 0.

The pointer of an output moves to the port after the one it has just served.
A port that has a header waiting for an output is therefore served before any
other port is served twice at that output, so it waits behind at most three
headers of that output. Ports that have no header are never waited for.

Latency and rate
----------------

A header that reaches the head of its FIFO in cycle t, while its port's
holding register is empty and its output is free, is presented to the lane in
cycle t + 2 (``pkt_valid``) or leaves as a discard in cycle t + 2. A port
takes at most one header every two cycles, because its holding register is
filled only in the cycle after it has been emptied.

At the headline load every port receives minimum-size frames (64 bytes plus
20 bytes of preamble and gap, 672 ns each), all on one connection. One port
then delivers a header every 60.48 core90 cycles, and the four together one
every 15.12 cycles. All of them go to one lane, whose interlock takes a packet
of one connection every 8 cycles. The arbiter adds its 2 cycles to each
header's latency and does not limit the rate.

Frame order
-----------

The moves of both lanes and the discards of the arbiter free the frames of a
port buffer, so they must reach the payload mover in the order of the frames.
Each lane keeps its own packets in order, but the two lanes and the discard
output run independently. The arbiter therefore counts, per port and lane,
the headers that it has handed out and whose move (``laneN_move_valid`` with
``laneN_move_port``) has not come back. A port's header is offered to one
output only while the port has none outstanding in the others:

* a header for lane 0 waits while the port has headers outstanding in lane 1,
* a header for lane 1 waits while the port has headers outstanding in lane 0,
* a discard waits while the port has headers outstanding in either lane.

Such a header reaches its output three cycles after the move of the last
outstanding header. A port whose frames alternate between the lanes
therefore takes one header per lane pass and these three cycles, about one
every 13 cycles, against one every 60.48 cycles at line rate. Headers of
other ports do not wait.

The rule makes the moves and discards of one port appear in frame order in
time, and never two of one port in the same cycle. You must merge the three
streams in cycle order, in any fixed order within a cycle.


Discards
========

The parser reports frames that are not for this receiver (another destination
MAC or IPv4 address, UDP port, EtherType or IP protocol) with a drop reason
and a payload length of 0, and it stores nothing of them in the buffer. A
frame with an opcode other than DATA is malformed and never reaches the
arbiter. The arbiter still frees the reported frames in order, with
``discard_valid``, ``discard_port`` and ``discard_frame_pointer`` set to the
header's port and frame pointer and ``discard_length`` always 0. A discard is a single-cycle pulse. ``out_space``
is taken through one register, so at most two discards follow after it falls.
Its meaning is that of the lanes' ``out_space`` (the merge can take eight more
commands).


Connection check
================

The enable bitmap has one bit per connection, held in two block RAMs of
2,048 bits, one for the even and one for the odd connections. Lane n looks
up its bank in the cycle after its grant, so the two lanes never compete for
a read port. You set and clear a bit with ``enable_write_valid``,
``enable_write_connection`` and ``enable_write_value``. The write lands two
cycles later. A lookup that meets the write of the same bit in the block RAM
takes the new value.

The arbiter does not drop the headers of connections that are not enabled. It
hands them to the lane like any other, which NAKs them CLOSED, and it counts
them in ``count_disabled``. The lane's context is the authority on the state
of a connection. It orders host commands and packets at stage I, so a packet
that issues after an OPEN is placed and a packet after a CLOSE is NAKed. A copy
in the arbiter is updated only after the command has passed the lane, so a
drop based on it would lose packets that the lane would have placed, and a
sender would learn of a closed connection only by its own timeout instead of
by the NAK CLOSED that the transport defines. Passing these headers costs
little, because the lane issues packets of different connections in
consecutive cycles, and all four ports together deliver at most one header
every 15 cycles.

Drive the write port from the lanes' command results, so that the bitmap
follows the connection state:

=====================================  ==================
Command result (``cmd_done_status``)   Bitmap write
=====================================  ==================
OPEN done                              1
CLOSE done, FORCE_CLOSE done           0
any other                              none
=====================================  ==================

A connection lost to a double-bit error stays enabled in the bitmap until you
close it, so its packets count as placed, not as disabled.


Statistics
==========

The counters are 32 bits per port (port p at bits [32p+31:32p]). They start
at 0 with the configuration, ``counter_reset`` (the device reset, brought
into core90 by a reset synchronizer) clears them, and nothing else does.
The host reads them as HEADERS_PLACED, HEADERS_DISCARDED, HEADERS_DISABLED
and HEADERS_IN_RESET through the core register window.

=====================  =====================================================
Counter                Counts, per port
=====================  =====================================================
``count_placed``       headers handed to a lane
``count_disabled``     headers handed to a lane for a connection whose bit
                       was 0 at the lookup (a subset of ``count_placed``)
``count_discarded``    headers discarded as not for this receiver
``count_in_reset``     headers placed or discarded while the port was in
                       reset (``port_reset`` one cycle before the grant)
=====================  =====================================================

A counter is updated two to four cycles after the grant. A data-path reset
in that window can leave out the last event.


Resets
======

``reset`` is the data-path reset, synchronous and active high. While it is
asserted, ``header_ready``, ``laneN_pkt_valid`` and ``discard_valid`` are 0,
and the header FIFOs drain on their own read side. Reset empties the holding
and output registers, clears the outstanding counts and the pointers, and
starts a walk that clears the bitmap in 2,048 cycles. ``enable_ready`` is 0
during the walk, and a write in that time is ignored (the simulation model
reports it). The walk ends with the lanes' own reset walk, before any host
command can finish, so no command result is lost. Lookups during the walk
read 0. The first cycle after reset already takes headers.

``port_reset[n]`` changes nothing in the data path. Frames that the port
committed before its reset are still in its buffer with their headers in its
FIFO, and the arbiter places or discards them in order like any other. After
that the port offers no header, and no output waits for it. The signal only
feeds ``count_in_reset``.


Ports
=====

Every port is in core90. A header is packed per port as in the receive port,
with port p at the slices shown.

.. list-table:: Ports of port_arbiter
   :header-rows: 1
   :widths: 30 6 8 56

   * - Name
     - Dir
     - Width
     - Meaning
   * - clk, reset
     - in
     - 1, 1
     - core90 and the data-path reset
   * - counter_reset
     - in
     - 1
     - clears the counters, the device reset in core90
   * - port_reset
     - in
     - 4
     - port n in reset
   * - header_valid, header_ready
     - in, out
     - 4, 4
     - handshake with each port's header FIFO
   * - header_connection
     - in
     - 48
     - port p at [12p+11:12p]
   * - header_msn
     - in
     - 128
     - [32p+31:32p]
   * - header_offset
     - in
     - 64
     - [16p+15:16p]
   * - header_length
     - in
     - 68
     - [17p+16:17p]
   * - header_payload_length, header_frame_pointer
     - in
     - 44, 44
     - [11p+10:11p]
   * - header_flags
     - in
     - 8
     - [2p+1:2p]
   * - header_drop_reason
     - in
     - 12
     - [3p+2:3p], 0 for a frame that is for this receiver
   * - laneN_pkt_valid, laneN_pkt_ready
     - out, in
     - 1, 1
     - packet handshake with lane N (N is 0 or 1)
   * - laneN_pkt_port, laneN_pkt_connection, laneN_pkt_msn,
       laneN_pkt_offset, laneN_pkt_length, laneN_pkt_payload_length,
       laneN_pkt_frame_pointer, laneN_pkt_flags
     - out
     - 2, 12, 32, 16, 17, 11, 11, 2
     - to the lane's ``pkt_*`` ports of the same names
   * - laneN_move_valid, laneN_move_port
     - in
     - 1, 2
     - the lane's move outputs, every move and lane discard
   * - out_space
     - in
     - 1
     - the merge can take eight more commands
   * - discard_valid, discard_port, discard_frame_pointer, discard_length
     - out
     - 1, 2, 11, 11
     - discard of a frame that is not for this receiver, length always 0
   * - enable_write_valid, enable_write_connection, enable_write_value
     - in
     - 1, 12, 1
     - write of one bit of the enable bitmap
   * - enable_ready
     - out
     - 1
     - the bitmap walk is done and writes are taken
   * - count_placed, count_disabled, count_discarded, count_in_reset
     - out
     - 128 each
     - statistics, port p at [32p+31:32p]


Connecting the unit
===================

* Connect ``header_*`` of port p to the slice of p and leave the receive
  port's ``header_port`` open, since the slice gives the port.
* Merge ``lane0_move_*``, ``lane1_move_*`` and ``discard_*`` into the move
  stream in cycle order.
* The completion writer counts the moves of each port stream from the lanes'
  ``move_valid`` only, and a record waits until ``stream_committed`` has
  reached its snapshot. The mover must therefore leave the arbiter's discards
  out of ``stream_committed``, or the writer must count them as well, or a
  record could be released before its own move has committed.
* Take ``out_space`` from the same FIFO levels as the lanes' ``out_space``.
* The counters are core90 values. The top level answers the host's reads of
  them in core90 through the core register window, so they never cross as
  a bus.


Verification
============

``tests/arbiter/run.sh`` lints the unit with Verilator ``-Wall`` and runs a
smoke testbench in Icarus. Two lane models take packets as the lane does (an
input register, one issue per cycle, an 8-cycle interlock per connection)
and return each move 9 cycles after issue. The testbench checks each header
at its output against the header it fed in, the frame order of every port
over moves and discards, the latency and the round robin, and the counters.
For the latency it takes the wait to start when the header is at its FIFO
head, its port's previous header has left, the moves it must follow are back
and ``out_space`` is 1. It then leaves out the cycles in which its output was
busy or took another header, and fails above 2 cycles. It fails when another
port is served twice at one output while a header waits there.

The phases are the bitmap walk, the headline load with the ports staggered
and in phase (400 frames per port each), four full FIFOs at once, 20,000
cycles of mixed traffic on 16 connections of both lanes with discards, lane
stalls and ``out_space`` gaps, a reset of port 2 with 12 headers queued, and a
data-path reset in mid-traffic with headers offered in the first cycle after
it.

===========================  =======  =============  =============  =======
Phase                        Headers  Worst latency  Others ahead   Deepest
                                      (cycles)       (most)         FIFO
===========================  =======  =============  =============  =======
Headline, ports staggered    1,600    2              0              1
Headline, ports in phase     1,600    2              3              1
Four full FIFOs              64       2              3              16
===========================  =======  =============  =============  =======

In the headline phases the four ports deliver one header every 15.1 cycles
and no FIFO holds more than the header being taken. The mixed, port reset and
data-path reset phases also stay within 2 cycles and three headers, and the
whole run frees 12,633 frames. These figures are from the run of the RTL
that runs/ooc_arbiter.md times as its last run.

The testbench does not model the receive port or the real lane, so neither
the clock crossing of the header FIFOs nor the lane's own stalls are covered
here. The case of a lookup and a bitmap write of one connection in the same
cycle is not exercised.
