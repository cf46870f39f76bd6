Design review
=============

The architecture was reviewed before any design work against the requirements
alone, and each change to it since has been reviewed the same way by a
reviewer who saw only the requirements and doc/architecture.rst. A finding
stands only with a failing case worked through the plan. The tables below keep
every finding with its fix and the test or run that must show the fix works.
The last column says whether that test or run exists and what it showed, so
you can see at a glance which fixes are still unproven.

Rows R1 to R12 come from the first review of the plan, N1 to N6 from a second
reading of the plan against the requirements, A1 to A10 and B1 to B7 from the
two reviews of the changed plan, and S1 to S8 were found while the specification and the
first units were written. The protocol models of doc/models.rst added rules
M1 to M7 and L1 to L8 of their own, and M1 (a probe for a lost final ACK)
and M4 (a bound on interleaving) changed the transport.

Severity follows the usual scale. A critical fault loses or corrupts data or
breaks a customer limit, a major one costs line rate or leaks resources, and a
minor one is a budget or documentation error.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 25 35

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run, and its state
   * - R1
     - critical
     - With two in-flight slots per connection, 1,500-byte messages sprayed
       over four links leave three or four messages partly received, and the
       third is NAKed every round. 8-byte messages with one link 1.5 us late
       NAK one message in three.
     - In-flight table per lane beside the context, with the interlock
       extended to the table set. Now a home entry per connection plus an
       overflow table (N6).
     - Lane model ``model/murphi/lane.m`` (``make model``) with a table small
       enough to collide. ``tests/system`` ``sprayed_fragments`` sends both
       cases at line rate and expects no SET_FULL NAK (passes, short and full
       length, commit 00a4e3a).
   * - R2
     - critical
     - A single-packet message whose only frame has a bad FCS is never NAKed
       and never takes an entry, so nothing times it out and the window
       blocks at base + 64 for ever.
     - The sweep ages base. A base with no entry whose timer expires
       completes with status LOST and zero strides. A message longer than the
       buffer completes at once with status LENGTH.
     - ``tests/model/test_ageing.py`` (base LOST cases), the loss cases of
       ``model/murphi/message.m``, and ``tests/system``
       ``test_functions.py::message_completions``: one bad-FCS frame in 200
       (2,000 at full length) minimum-size messages gives one LOST record,
       every later message completes OK and DROP_FCS is 1 (passes).
   * - R3
     - critical
     - A reset of sys125 or core90 alone with moves in flight replays stale
       moves into reused buffers or loses a move, which leaves a frame unfreed
       and the port dead after 131 us. A core90 reset restarts the ring index
       under the host.
     - core90 and sys125 share one data-path reset with every crossing
       between them. Port and host-interface resets are separate, with reset
       epochs for host read data (doc/clocking.rst).
     - The unit benches reset in mid-traffic with an access in the first
       cycle after release: ``tests/mac_unit`` (port and data-path resets),
       ``tests/pool_unit``, ``tests/mover_unit``, ``tests/arbiter_unit`` and
       ``tests/sdram`` (all pass). ``tests/system`` resets the data path, the
       host interface, one port and the whole device in mid-traffic and
       checks every SDRAM write against the model (pass, commit 00a4e3a).
       ``test_functions.py`` makes an access in the first cycle after each of
       the four resets ends, and checks that no SDRAM WRITE reaches the pins
       from the reset until 5 us after DATAPATH_READY (pass).
   * - R4
     - critical
     - The doorbell reaches the pool in 80 ns while the descriptor write waits
       3 us behind payload, so the fetch reads last lap's entry.
     - Every host write to SDRAM is ordered ahead of a later doorbell, and the
       doorbell reaches the pool only once those writes are visible.
     - ``tests/system`` ``descriptors_during_payload`` posts descriptors
       during full-size payload on both channels and checks every fetched
       entry through the model (passes, commit 00a4e3a).
   * - R5
     - critical
     - Host bursts between payload bursts stretch the busier channel so that
       the completion appears after 5.2 to 5.4 us.
     - Strict write priority, bank-aware scheduling and a 2 KB read-ahead per
       sequential host stream. Budget in doc/architecture.rst.
     - ``tests/sdram`` checks strict write priority at the controller.
       ``tests/system`` ``test_rates.py``: ``host_read_rate`` reads about
       100 MB/s of payload under full-size line rate, and
       ``completion_latency_worst_case`` puts the last record in SDRAM
       4.27 us after its frame (both fail, listed; S27, S28).
   * - R6
     - major
     - Buffers close only when a message does not fit, so 4,096 idle
       connections hold 4,096 buffers and busy ones starve.
     - 512 Mb parts, an idle close in the sweep, a close when a pop fails,
       and a stated memory budget.
     - ``tests/model/test_ageing.py::test_idle_close``, the NO_BUFFER cases
       of ``tests/model/test_placement.py``, and ``tests/system``
       ``test_functions.py::buffer_closes``: 12 (48 at full length) idle
       connections and one busy one on a pool of 13 (49) 4 KB buffers, every
       idle buffer closed at the idle timeout and the busy connection served
       from returned buffers (passes).
   * - R7
     - major
     - Per-lane prefetch FIFOs park one lane's descriptors where the other
       lane needs them. The model could not tell which ring entry a pop
       returned and assumed a record order the RTL does not keep.
     - One prefetch FIFO per queue shared by both lanes, lane 0 first on a
       tie. Records compared keyed by connection and MSN, close records by
       queue and buffer.
     - ``tests/model/test_placement.py::test_pops_in_ring_order_across_lanes``
       and ``tests/system`` ``single_lane_queue``, which checks ring-order
       pops of a queue used by one lane (passes, commit 00a4e3a).
   * - R8
     - major
     - A double-bit error in the context loses the handles of the open buffers
       and partial messages, and the buffers leak.
     - The pool keeps a copy of each connection's buffer handles, and a
       connection-lost record names them once the earlier moves have
       committed.
     - ``tests/model/test_commands.py`` (double-bit cases), the lane
       testbench's ECC injection test, and ``tests/system``
       ``test_functions.py::ecc_context_errors``: CONN_LOST through
       ECC_INJECT matches the model, every popped buffer is closed or named
       by the record, and the named buffer is never written afterwards
       (passes).
   * - R9
     - major
     - Two receive clocks enter on GR_PCLK pins through general routing with
       an insertion delay no data-sheet figure bounds.
     - DELAYF on RXD and RX_CTL of every port, calibrated at link-up in PHY
       loopback, with a residual budget of assumed figures.
     - ``tests/mac_unit`` runs with clocks drifting by 100 ppm either way and
       ``tests/mac`` with different delay taps (pass). The calibration engine
       is built (doc/mac.rst), with its own smoke tests in
       ``tests/mac/test_calibration.py`` (pass). The independent top-level
       test with a different skew per port is in ``tests/system``
       ``test_link.py`` when merged; see the README.
   * - R10
     - major
     - The frozen pin plan put the PHYs on top with no spare pin and the host
       in the bottom corner, although a better arrangement exists.
     - PHYs in bank 6, channel A in banks 7 and 0, channel B in banks 1 and
       2, host in banks 3 and 4, bank 8 at 1.8 V.
     - doc/pins.rst with per-bank counts, ``make check-pins`` (passes), and
       the whole design placed and routed on the committed LPF (full-device
       run 4 in ``runs/full_device.md``, pin check of the routed design
       passes).
   * - R11
     - minor
     - Two 32-bit counters for 4,096 connections need 16 EBRs, more than the
       host unit's 10. The crossing table missed three crossings.
     - Statistics budgeted at 16 EBRs and the crossing table completed.
     - Full-device run 4 uses 164 of 208 EBRs. ``make pack`` checks every
       crossing of the netlist against doc/clocking.rst (passes).
   * - R12
     - minor
     - With strides of 128 bytes or more, small messages always start on an
       even 64-byte block, so all their payload went to channel A.
     - Channel selected by the parity of address bits 6 to 12.
     - ``tests/model/test_formats.py::test_channel_parity_of_bits_6_to_12``
       and the headline run of ``tests/system``, which reports WRITE bursts
       A 20,527 and B 20,524 at full length (commit 00a4e3a).

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 25 35

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run, and its state
   * - N1
     - critical
     - The base timer ran while a connection was idle. After 1 s idle, MSN 11
       arrives a few microseconds before MSN 10, the sweep finds base overdue
       and completes MSN 10 as an error with zero strides, and its packet is
       then dropped as stale.
     - The base timer starts only when a later MSN is first accepted. A base
       with an in-flight entry is completed only by that entry's own timeout
       (status TIMEOUT with its strides). Refined by A3.
     - ``tests/model/test_ageing.py::test_idle_connection_takes_late_base_without_loss``
       and ``test_in_flight_base_completes_only_by_its_timeout`` (pass). The
       same case in the lane testbench. ``model/murphi/message.m`` checks the
       rule.
   * - N2
     - critical
     - A read-ahead fill already in the sys125-to-host100 FIFO installs the
       old line after the completion write that should have invalidated it,
       so later polls see the old phase bit.
     - Writes are checked against outstanding fills as well as held lines,
       and invalidations travel in order with the read data. Refined by A10.
     - ``tests/host_unit`` ``test_mover_invalidates``,
       ``test_host_write_invalidates`` and ``test_invalidation_ordering``
       (pass; a planted holding register is caught), and the polling of
       ``full_size_with_host_reads`` in ``tests/system`` (passes).
   * - N3
     - critical
     - A Gray-coded frame pointer that jumps by a whole frame changes several
       bits at once, so the far side can read a value far ahead and overwrite
       a checked frame.
     - Frame pointers cross as held binary values with a toggle handshake.
       Gray code is kept for pointers that move by one.
     - Built in ``rtl/mac/store_forward.v`` with ``rtl/common/toggle_handshake.v``.
       RTL simulation cannot show bit skew. ``scripts/check_crossings.py``
       bounds the routed delays of every crossing (doc/crossing_check.rst;
       every clock pair of full-device run 4 passes).
   * - N4
     - critical
     - A full completion ring of one queue leaves timeout and close records
       with nowhere to go, so the writer either blocks every queue or
       overwrites unread records.
     - Stage C reserves a ring slot for every record an operation creates. A
       packet without slots is NAKed RING_FULL, a sweep step or host command
       changes nothing and is tried again.
     - ``tests/model/test_placement.py`` RING_FULL cases and
       ``tests/model/test_ageing.py::test_sweep_without_ring_slot_changes_nothing``
       (pass). Lane testbench RING_FULL test. The ring model of
       ``model/murphi/lane.m``.
   * - N5
     - critical
     - Four messages ending together at equal offsets put 13 of 24 blocks on
       one channel, and with row changes the record appears after about
       4.15 us.
     - Partial bursts cut to the beats that carry payload, the record rides
       on the last move and is released in sys125, and the budget is
       recomputed with row changes (3.89 us).
     - ``tests/sdram`` checks partial bursts at the controller. The
       full-length run that measures the latency: not built. Still at risk,
       see A1.
   * - N6
     - major
     - A hashed four-way table of 2,048 entries, with 2,048 partly received
       messages per lane, refuses about 0.78 messages per set, or about 20 %.
     - A home entry per connection (16 EBRs per lane) plus a hashed overflow
       table of 1,024 entries (8 EBRs per lane).
     - ``tests/model/test_inflight.py`` and the SET_FULL test of the lane
       testbench. Top-level test with all connections active: not built.

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 25 35

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run, and its state
   * - A1
     - critical
     - A 1,456-byte packet starting at block 3 of an 8 KB region puts 96
       beats on one channel, and a sweep operation issued one cycle before
       the last header holds it 7 cycles at stage I. The worst case becomes
       about 4.03 us, and the host's own poll adds about 0.1 us.
     - Packets and host commands now issue ahead of EXPIREs and sweep
       operations, with one background operation let through after 16
       cycles without one (see D1). doc/architecture.rst derives the worst
       case at 4.09 us, still over the limit.
     - ``tests/system`` ``completion_latency_review_a1``: the last record
       reaches SDRAM 4.36 us after its frame, measured before the D1 fix
       (fails, listed; S27 is the larger part).
   * - A2
     - critical
     - CLOSE then OPEN of a connection within MSG_TIMEOUT lets an old overflow
       entry match the new connection's MSN or set a bit in its new window.
     - Already ruled out by the transport: CLOSE waits until no message is in
       flight, and after FORCE_CLOSE or an ECC error OPEN waits at least 257
       ticks, longer than MSG_TIMEOUT plus a sweep period. The architecture
       now states it.
     - ``tests/model/test_commands.py::test_close_retries_while_message_in_flight``
       and ``test_force_close_and_reopen`` (pass).
   * - A3
     - major
     - Lost messages 10 and 12 with 11 and 13 to 40 accepted: restarting the
       base timer on every advance makes each lost message wait a full
       timeout, so k losses hold the window for k timeouts.
     - A high stamp records when the newest accepted MSN was accepted, and a
       new base takes that stamp instead of the current tick.
     - ``tests/model/test_ageing.py::test_run_of_lost_messages_costs_one_timeout``
       (passes). The lane testbench compares the lane with the model; its
       state is in the README.
   * - A4
     - major
     - A double-bit error in an overflow way hides its owner, so its strides
       never get a record. A double-bit error in the context codeword that
       holds the queue leaves the connection-lost record without a ring.
     - The pool's copy of each connection's handles also holds its queue,
       and each lane keeps the queue of every connection in a table of its
       own (E1). For the overflow way no design was found: when codeword 0 is
       uncorrectable neither the owner nor the buffer is known, and when only
       codeword 1 is, the buffer could be named but not its stride count.
       doc/architecture.rst states the loss, one buffer until a data-path
       reset.
     - Lane testbench ECC tests cover the context. The overflow-way loss is
       listed in the README.
   * - A5
     - major
     - With the XOR hash, eight connections of one lane share every overflow
       set when they advance in step, so four are NAKed SET_FULL at every
       message boundary.
     - The MSN is rotated by a per-connection amount before the XOR, and each
       connection of a lane has its own rotation and XOR value.
     - ``tests/model/test_inflight.py::test_connections_in_step_share_few_sets``
       (passes).
   * - A6
     - major
     - The payload's alignment in the port buffer was not stated, and a
       misaligned payload costs one more read per block in the latency case.
     - The port stores every payload from a word boundary, and full-size
       packets sit at multiples of 1,456 bytes, so payload and destination
       are 8-byte aligned.
     - ``tests/mac/test_rx_port.py`` reads payloads from word boundaries
       (passes).
   * - A7
     - minor
     - An empty FIFO closes the buffer even when the ring has no slot for the
       CLOSE record.
     - The close happens only if a slot can be reserved.
     - ``tests/model/test_placement.py::test_no_buffer_without_ring_slot_keeps_buffer``
       (passes).
   * - A8
     - minor
     - An EXPIRE retried in place for a queue with a full ring blocks the
       ageing of every other queue.
     - A failed sweep step is skipped and the next pass tries again. A failed
       EXPIRE is dropped and found again by the next SWEEP_SET.
     - The model's RETRY answer is tested in ``tests/model/test_ageing.py``.
       The lane testbench does not cover a failed EXPIRE yet.
   * - A9
     - minor
     - The overflow table has one write port, so W cannot write both
       codewords of a way in one cycle.
     - W writes them in consecutive cycles, and set operations issue two
       cycles apart.
     - ``rtl/lane/placement_lane.v`` writes codeword 0 in W and codeword 1
       one cycle later. No test isolates the second write.
   * - A10
     - minor
     - An invalidation pushed when its write issues can overtake the last
       beats of an earlier read-ahead fill of the same line.
     - Invalidations are pushed only after every beat of every earlier read.
     - ``tests/host_unit`` ``test_mover_invalidates`` (passes). No test
       times an invalidation against the last beats of a fill of the same
       line.

Second review of the changed plan
---------------------------------

This review covered the high stamp, the rotated hash, stamp holding, the
probe, the interleaving bound, the record FIFO and the CLOSE and reopen rules.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 25 35

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run, and its state
   * - B1
     - critical
     - A short move of port 0 on channel B commits before an older move of
       the same port waiting for channel A, so a plain commit count would
       release the older message's record before its payload is written.
     - Already handled: the mover retires the moves of a port in issue order,
       so the count passes a move only when every earlier move of the port
       has committed. The architecture now says so.
     - ``tests/mover_unit`` checks that commits are counted only after the
       writes (passes). No test builds this exact two-channel case.
   * - B2
     - critical
     - After FORCE_CLOSE, an overflow entry whose EXPIRE finds no ring slot
       for 257 ticks survives the drain wait, and the reopened connection's
       MSN matches its tag. Entry stamps can also wrap while the ring stays
       full.
     - An EXPIRE that finds no ring slot writes its entry's stamp back at
       exactly MSG_TIMEOUT, and on a DRAINING connection it also restarts
       the drain wait, so OPEN stays refused while an old entry lives
       (doc/architecture.rst). The reference model follows.
     - ``tests/lane`` ``review_b2_reopen_with_ring_full`` (failed before the
       fix, passes).
   * - B3
     - major
     - With a sender that keeps sending, lost MSNs 10 and 11 with MSN 12
       accepted first: MSN 11 is timed from the high stamp of MSN 31 and
       waits a second timeout.
     - Partly fixed: a base lost on its own keeps its base stamp. A base
       that passes completed MSNs still takes the high stamp and can wait one
       more timeout.
     - ``tests/lane`` ``review_b3_second_lost_base`` (failed before the fix,
       passes). The remaining case has no test.
   * - B4
     - major
     - The interleaving bound counted from a later message's first packet,
       while the entry timer runs from the message's own first packet, and it
       left out the tick quantization and the port buffer wait.
     - The sender rule now bounds every packet of a message by MSG_TIMEOUT
       less one tick, 131 us and the link skew from the first packet of that
       message or of any later one.
     - A sender rule, checked by no test.
   * - B5
     - major
     - After a graceful CLOSE the probe meets NAK CLOSED, a sender whose only
       ACK was lost has nothing to probe with, and a reopened connection
       cannot tell an old session's packet from a new one.
     - Not fixed. It needs a PROBE opcode and an epoch in the header, shared
       by the parser, the ACK builder and the sender, and the context word
       has no spare bits outside those reserved for the second release.
     - None. Listed in the README.
   * - B6
     - minor
     - Connections with equal c[3:1] whose MSNs differ by a fixed offset share
       up to half of the overflow sets, so "a few MSNs at most" was wrong.
     - The claim is restated with the measured figures (at most 16 of 256 at
       equal MSNs), and the sharing at a fixed offset is stated in
       doc/transport.rst. The hash is unchanged.
     - ``tests/model/test_inflight.py::test_connections_in_step_share_few_sets``
       covers equal MSNs only. Listed in the README.
   * - B7
     - minor
     - A sender that always starts message k + 1 before finishing message k
       keeps ahead above 0, so a graceful CLOSE answers retry for ever.
     - Not fixed. A CLOSING state must keep the window, so it cannot share
       the cleared context of DRAINING, all four state codes are used, and
       the only spare bits belong to the second release. FORCE_CLOSE
       accounts for the same strides.
     - ``tests/lane`` ``review_b7_close_overlapping_sender`` (fails, listed
       miss).

Fresh review of the changed sweep
---------------------------------

The paragraph on the EXPIRE queue in doc/architecture.rst was reviewed against
the requirements by a reviewer who read only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 25 35

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run, and its state
   * - D1
     - critical
     - EXPIREs issue ahead of packets. When many partly received messages
       expire in one tick, the last packet of the worst-case message waits
       for up to 7 queued EXPIREs (14 to 56 core90 cycles), and their
       TIMEOUT records go ahead of its record, so the completion can take
       4.05 to 4.51 us against the 4 us limit.
     - Host commands and packets issue ahead of EXPIREs and the sweep. After
       16 cycles without a sweep or EXPIRE issue, exactly one goes ahead of
       packets, and EXPIREs stay at least 48 cycles apart. The latency
       budget is derived again at 4.09 us, over the 4 us limit.
     - ``tests/lane`` ``review_d1_expire_burst`` failed on packet waits of
       up to 55 cycles before the fix; it now stops on the bench's own pass
       window of 2,424 cycles, shorter than the sweep bound of 150,000
       cycles that doc/architecture.rst now states (listed miss).
   * - D2
     - major
     - The operation table said a SWEEP_SET queues an EXPIRE for each expired
       way, while the queue bound assumes one per read. With four ways per
       set the queue could overflow.
     - The RTL queues one way per read. The table now says so.
     - ``tests/lane`` long run (``LANE_LONG=1``) with the queue's simulation
       check, which stops on more than 12 requests. Not in CI.
   * - D3
     - critical
     - An expired overflow way whose ring stays full keeps its 8-bit entry
       stamp, which wraps after 256 ticks and looks fresh, so a reopened
       connection can match it. This is B2 seen from the sweep.
     - As B2: the stamp is written back at MSG_TIMEOUT whenever the EXPIRE
       finds no slot, so it cannot wrap.
     - ``tests/lane`` ``review_d3_entry_stamp_wrap`` (failed before the fix,
       passes).
   * - D4
     - minor
     - The state kept for a set read again is not specified, nor that EXPIRE
       writes an overflow way although it is interlocked as a connection
       operation.
     - A set turn now waits for the set read already in the pipeline, so a
       revisit is never lost, and doc/architecture.rst specifies the state.
     - None yet.
   * - D5
     - minor
     - A pass now takes up to 2,304 sweep operations, 768 set re-reads and
       1,024 EXPIREs, so the sweep period figures are out of date and the
       OPEN rule (MSG_TIMEOUT plus one sweep period below 257 ticks) needs a
       cap on MSG_TIMEOUT.
     - doc/architecture.rst derives the sweep bound (a due action is taken
       within 150,000 core90 cycles), and doc/interface.rst and
       doc/transport.rst give the same figures.
     - None yet; the lane's long run still checks its own window (README).

Found while writing the specification and the first units
-----------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 25 35

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run, and its state
   * - S1
     - minor
     - A frame duplicated by the network inside an in-flight message is
       counted twice unless it overruns the bytes remaining.
     - None. The transport assumes a network that does not duplicate frames,
       and the sender repeats only NAKed packets.
     - Listed as open in the README.
   * - S2
     - major
     - A data-path reset shorter than 32 core90 cycles lets a header pushed
       late into the port's FIFO survive the reset.
     - The reset supervisor holds every reset for at least 16 clk25 cycles,
       which is 57 core90 cycles.
     - ``tests/mac/test_rx_port.py`` data-path reset case (holds 40 cycles,
       passes). No test checks the supervisor's hold time.
   * - S3
     - minor
     - With one turnaround and one idle cycle per burst, a 32-beat host read
       takes 37 cycles, so the bus peaks at 692 MB/s rather than 752 MB/s.
     - Budget recomputed in doc/architecture.rst (margin 1.37 after write
       runs).
     - ``tests/system`` ``host_read_rate``: the host starts every access in
       the earliest cycle the protocol allows, and the device delivers about
       100 MB/s under write runs (fails, listed; S28).
   * - S4
     - minor
     - The latency budget holds only if the SDRAM parts meet tRP and tRCD of
       16 ns or less.
     - Stated as a part requirement in doc/architecture.rst and doc/sdram.rst.
     - None possible in simulation beyond the SDRAM model's timing checks.
   * - S5
     - minor
     - A connection left DRAINING or in ERROR for longer than the idle stamp's
       wrap (409.6 ms) answers retry to OPEN again for up to 51 ms.
     - None. The host retries, and the cost is a delay.
     - ``tests/model/test_commands.py`` covers the drain wait.
   * - S6
     - minor
     - The receive port's counters live in host100 and survive port resets,
       while the first interface draft cleared them.
     - doc/interface.rst states that counters are cleared only by the device
       reset.
     - ``tests/mac/test_rx_port.py`` reset cases (pass).
   * - S7
     - major
     - The last ACK of a burst is lost. The sender has sent every message and
       waits for an ACK that never comes, and the receiver has nothing left to
       answer.
     - The sender probes with one packet of the newest acknowledged message
       and ACK_REQUEST set, and the receiver answers a stale packet that
       carries ACK_REQUEST with an ACK (doc/transport.rst).
     - ``model/murphi/message.m`` with its ``no-probe`` planted fault (found),
       and ``tests/model/test_probe.py`` (passes). The lane answers the probe,
       but no committed lane test checks it yet.
   * - S8
     - minor
     - A message whose every packet is lost, with no later message sent, is
       never completed, because its base timer starts only when a later MSN
       is accepted.
     - None. The host sees the message when the sender sends a later one.
     - ``model/murphi/message.m`` (rule M7 of doc/models.rst).
   * - S9
     - major
     - The lanes use ``slots_available`` and ``pop_available`` deep in their
       stage C2 decision, and the completion writer and the pool compute them
       from the claim of the same cycle. The path crosses three units and no
       out-of-context run times it. core90 reaches 64.7 MHz in the full
       device.
     - The lane announces its claim in C1 from stage E, and the pool and the
       writer answer from registers in C2, net of the pops and reservations
       in W and of the offers held by operations in C2
       (doc/pool_completion.rst).
     - ``make model`` (lane-pool model, planted faults ``ignore-other-claim``
       and ``ignore-offers-in-c`` found), ``make ooc-pool`` with registered
       ports and full-device runs 5 and 6, in which the claim path is no
       longer the worst core90 path (``runs/full_device.md``).
   * - S10
     - major
     - While one master's transfer is open, the SDRAM request arbiter's
       ready to every master depended on the other masters' valid, which
       made a sys125 path from the mover through the arbiter into the host
       target's record FIFO (96.0 MHz in the full device).
     - The arbiter registers its grant, and each transfer costs one idle
       cycle before it.
     - ``tests/memory_arbiter`` checks that no ready depends on a valid of
       the same cycle (passes, after it found that the read readys still
       did and that the readys were 1 in reset, both now fixed). Not yet
       timed in a full run.
   * - S11
     - critical
     - The host read-ahead let a line read that ended in the cycle in which
       its slot left the window become valid, so a host read returned the
       bytes of a line 2 KB away. A 1-bit generation per slot could also
       take the beats of an older read of the same slot when it had been
       cleared and fetched twice while that read was out.
     - Every clear of the slot state is applied last, and the generation
       has two bits for the four reads that can be in flight.
     - ``tests/system`` random orders, sprayed fragments, one-lane queue and
       descriptors during payload (pass after the fix, failed before).
   * - S12
     - major
     - The lane's EXPIRE queue dropped a request that found it full, and a
       set with several expired ways queued its lowest way again on every
       visit, so one full ring stopped the set sweep.
     - The sweep issues only while the queue holds at most three requests,
       EXPIREs go first while it holds more, and a set read queues only ways
       not yet queued (doc/architecture.rst).
     - ``tests/lane`` with ``LANE_LONG=1``, outside CI: no drop and no
       pinned set on seeds 1 to 3; the remaining late actions are listed in
       the README.
   * - S13
     - major
     - Out-of-context runs synthesized each unit as the top, so nextpnr did
       not time paths through unit ports, which hid the claim path of S9.
     - Every out-of-context run wraps its unit in registers on every port,
       generated from a per-unit port table that is checked against the
       netlist (``scripts/ooc_wrapper.py``, ``syn/ports``).
     - ``tests/cases/ooc_ports`` (the check rejects three bad tables) and the
       "Registered ports" section of each ``runs/ooc_*.md``.
   * - S14
     - major
     - The data-path reset reached both lanes' issue logic through the
       mover's ``move_space`` logic and the ``out_space`` AND, the worst
       core90 path of full-device runs 5 and 6 (11.3 to 14.8 ns).
     - ``move_space`` is a register, and it falls one cycle after five skid
       entries are used, which keeps the skid queue's headroom.
     - ``tests/mover_unit`` (passes). Full-device run 7.
   * - S15
     - major
     - Receive-port paths ran from the parser's flags into counters, block
       RAM and LUT RAM placed near other units (rxc 120.6 to 124.6 MHz in
       full-device run 4).
     - Every signal that leaves a port's rxc logic starts at a register
       (doc/mac.rst).
     - ``runs/ooc_mac.md`` run 4 (met) and the full-device check of seed 2
       recorded there (all four ports met).
   * - S16
     - major
     - One ACK transmitter served four ports at about 1.56 M frames/s, while
       minimum frames refused on four ports need 5.95 M NAKs/s, so NAKs were
       dropped in bursts and senders waited for a timeout.
     - One transmitter per port. A 70-byte NAK takes 90 byte times, so a port
       guarantees 1.375 M NAKs/s, 92.4 % of refused minimum frames; the rest
       are counted in NAK_DROPPED (doc/ack_builder.rst).
     - ``tests/ack`` ``test_nak_rate_closed`` and ``test_nak_rate_full_ring``
       (pass). The top-level NAK-rate test is in ``tests/system``
       ``test_link.py`` when merged; see the README.
   * - S17
     - critical
     - A holding register in front of the return crossing completed the
       mover's invalidation handshake while line reads were in flight and
       passed the invalidation on 26 sys125 cycles later, so a host read 10
       host100 cycles after the handshake returned the old line.
     - An invalidation is accepted only in the cycle it enters the return
       crossing, with the crossing's full flag registered. Since commit
       77840e7 it enters ahead of waiting read beats, and sys125 marks its
       own reads of that line that are in flight as stale, so the read-ahead
       drops them (doc/host_target.rst, the ordering rule in five steps).
     - ``tests/host_unit`` ``test_invalidation_ordering`` (old-line check,
       planted fault ``invalidation_held`` caught) and
       ``test_mover_invalidates`` (stale-fill check, planted fault
       ``stale_unmarked`` caught), both passing on the new rule.
   * - S18
     - minor
     - INT_STATUS bit 30, which the plan gave to LINK_DOWN, already holds
       HOST_IF_RESET.
     - LINK_DOWN is bit 31 (doc/registers.rst).
     - The host target's smoke test checks bit 31 (passes).
   * - S19
     - major
     - A host read of PHY register 1 clears the PHY's latched link-down bit,
       so the next poll would miss the drop.
     - Every read of register 1 at a polled address updates ``link_up``.
     - ``tests/system`` link tests when merged; see the README.
   * - S20
     - major
     - An absent PHY, or one held in reset, reads 0xFFFF, which looks like
       link up.
     - No answer in the turnaround counts as link down and sets
       MDIO_STATUS.NO_ANSWER.
     - ``tests/system`` link tests when merged; see the README.
   * - S21
     - major
     - A PHY in loopback reports link down, so polling would reset a port
       during its calibration.
     - The rejoin procedure turns polling of that port off before loopback
       and back on once the link is up (doc/interface.rst).
     - ``tests/system`` link tests when merged; see the README.
   * - S22
     - minor
     - No timing data gives the DCSC insertion delay on ``rgmii_txc``.
     - Stated as an assumed figure below 0.5 ns (doc/pins.rst).
     - None possible without a board.
   * - S23
     - critical
     - ECC_INJECT.ARM fell when core90 passed the request to the lane, so a
       second write replaced an injection that was still waiting for a
       context write of its connection, and the first error was never made.
     - The lane reports the injection when it flips the bits, and ARM falls
       only on that report.
     - ``tests/system`` ``ecc_inject_arm`` (failed before, passes) and
       ``tests/host_unit`` register rules.
   * - S24
     - minor
     - The receive ports' frame counters had only their configuration value,
       so a device reset left them counting on.
     - A reset synchronizer per port brings the device reset into rxc for
       the counters.
     - ``tests/system`` ``device_reset_clears_counters`` (failed before,
       passes).
   * - S25
     - major
     - The pool's registered buffer still passes through the lane's W
       multiplexer into ``record_data`` and ``move_address`` and so into the
       writer, the handle copy and the move FIFO. No run times this path as
       a path between units.
     - Fixed with E5.
     - As E5.
   * - S26
     - minor
     - With the registered claim answers, lane 1 gets NAK NO_BUFFER whenever
       lane 0 is offered the same queue in the same cycle, and either lane
       can be refused a descriptor or a slot while an operation one cycle
       ahead holds an offer (doc/pool_completion.rst).
     - An operation that can make no record does not claim, and in C2 each
       lane states exactly what the operation takes: ``claim_records``,
       ``claim_pop`` and ``claim_close`` when both answers cover it, and
       ``claim_void`` for a packet outside the window, a duplicate, an
       overrun or a length that differs from its entry. The writer nets the
       slots that each operation ahead really takes, the pool holds a head
       only for an operation that pops it, and lane 1 selects its answer in
       C2 from three registered answers of the writer by lane 0's claim.
       The refusals with a slot or head left that remain are the pool's
       lane rule and a slot returned at the edge that ends the claim's E or
       C1 cycle (doc/pool_completion.rst).
     - ``tests/system`` ``ring_last_slot_lane0_probes`` (lane 1's last
       slot beside probes of 24 lane-0 connections; fails on commit 1377f2a
       with NAK RING_FULL and one slot free in round 1, passes),
       ``ring_last_slot_lane1`` and ``descriptor_last_lane1`` (pass);
       ``tests/pool_unit`` ``test_lane0_void_beside_lane1``,
       ``test_lane0_set_full_beside_lane1``, ``test_slots_refused_ahead``,
       ``test_descriptor_refused_ahead``, ``test_void_ahead`` and
       ``test_head_not_held``, each failing with its mend taken out, and
       18 of 18 planted faults caught; ``tests/lane`` ``claim_void_exact``,
       ``set_full_claims`` and ``lane1_slot_select``, and a check of every
       claim against what its operation takes in every lane test (pass).
       The lane-pool model of ``make model`` still nets two slots and a
       head for every claim, so it does not check the exact claims. Listed
       in the README.

Fresh review of the registered claim protocol and the core register window
--------------------------------------------------------------------------

The changed paragraphs of doc/architecture.rst (the claim exchange after the
pipeline table, the descriptor pool and the completion records) and of
doc/pool_completion.rst, and the core register window of the host path, were
reviewed against the requirements by a reviewer who read only the
requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 25 35

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run, and its state
   * - E1
     - critical
     - After a double-bit error the claim uses the queue field of the word
       that cannot be corrected. Connection 40 is open on queue 2 with no
       current buffer, and two flips make the word read queue 6. If queue 6
       is disabled its credit is 0 and the CONN_LOST record never gets a
       slot; if it is enabled the record goes to another application's ring.
     - Each lane keeps the queue given at OPEN in a table of its own (one
       EBR, outside the codewords), read beside the context. Stage E takes
       the claim's queue from it, and stage C uses it for the pop, the
       reservation, every record and the context write (doc/pool_completion.rst,
       "Queue of a claim").
     - ``tests/lane`` (passes; a planted OPEN that does not write the table
       is caught). No directed test damages the queue field, which
       ECC_INJECT cannot reach.
   * - E2
     - critical
     - A record moved by the handle copy to a queue whose ring is full takes
       its credit to -1 and waits in the slot step, and every record of
       every queue behind it waits too, so the 4 us limit is missed and the
       lanes stop.
     - As E1: no record moves to a queue it did not reserve on.
     - None yet beyond those of E1.
   * - E3
     - critical
     - SWEEP_CONN claims no slot when the connection has no current buffer,
       yet it must post LOST and TIMEOUT records. With 4 KB buffers and
       64-byte messages, a lost MSN 200 followed by MSN 201 that fills the
       buffer exactly leaves the LOST record of MSN 200 without a slot.
     - The RTL already leaves the TIMEOUT and LOST records to the EXPIRE that
       a SWEEP_CONN queues, which claims its own slot, so no current buffer
       is needed. The documents said otherwise and now say this.
     - No committed test; a throw-away lane run of the case passed.
   * - E4
     - critical
     - A data-path reset of one cycle can clear a window request in core90
       that host100 never sees answered, so READY_N is held until the bus
       wait limit. A host interface reset in the middle of an access leaves
       the two sides of the handshake out of step, so the next access can
       return the stale answer.
     - One request is outstanding at most, launched only when the answer's
       sequence number matches the last request's, and a beat is abandoned
       (read 0, write dropped) after 50 wait states if it could not be
       launched and after 198 if it got no answer (doc/host_target.rst,
       "Abandoned beats").
     - ``tests/host`` and ``tests/host_unit`` pass. No committed test applies
       a reset during a window access.
   * - E5
     - minor
     - ``pop_buffer`` passes from the pool's register through the lane's W
       multiplexer to the writer, the move FIFO and the handle copy in one
       cycle (S25).
     - The lane's move address and records are registers with the popped
       buffer left 0, beside registered ``move_pop``, ``record_pop`` and
       ``record2_pop`` flags, and the mover, the writer and the handle copy
       insert the pool's registered buffer themselves.
     - ``tests/system`` short set (passes; a writer that ignores
       ``record_pop`` is caught), and ``tests/pool_unit``
       ``test_shared_pops`` and ``test_conn_lost`` with the planted faults
       ``writer_ignores_record_pop``, ``writer_record2_takes_record_pop`` and
       ``copy_keeps_fresh_buffer_closed_at_once`` (pass, faults caught).
   * - E6
     - minor
     - The architecture says the answers are net of moved records "about to
       be charged" but nets only those charged at the next edge. The latency
       table gives the completion writer one cycle where it takes at least
       two, and leaves out the release compare of at least two sys125
       cycles, so the budget becomes 3.92 us, or 4.06 us with the plan's own
       worse cases. The handle copy is sized for two stride classes in the
       resource table but holds one.
     - Not fixed yet: the budget is recomputed with the D1 fix.
     - Listed in the README.
   * - S27
     - critical
     - A move commits only after its payload invalidations are accepted, and
       an invalidation waits while a host line read is in flight, which the
       SDRAM controller holds behind the write run. Records therefore reach
       SDRAM 0.4 to 0.6 us after the last payload beat, 4.27 and 4.36 us
       after the frame in the two worst-case layouts.
     - Invalidations now enter the return crossing at their handshake ahead
       of waiting beats (S17), so a commit waits about 2 cycles for them.
       Records reach SDRAM within 3.87 us (budget layout) and 4.02 to 4.07 us
       (review A1), and the first poll that sees one ends about 6.2 us after
       the frame, because its line read waits behind the payload run.
     - ``tests/system`` ``completion_latency_worst_case`` and
       ``completion_latency_review_a1`` (fail, listed, commit 77840e7).
   * - S28
     - critical
     - At full-size line rate the host reads about 100 MB/s of payload
       against the 473 MB/s of the requirements. One line read per channel
       waits behind the write runs, invalidations wait for reads in flight
       and overflow the mover's 8-entry queue into 232 invalidate-all
       requests in 1.2 ms, and each invalidation clears a slot in both
       streams without comparing addresses.
     - Four line reads in flight per channel, eight fills in the read-ahead
       with 3-bit generations, invalidations that overtake waiting beats and
       clear only a valid bit after comparing each stream's window. A first
       version that dropped every pending fill of an invalidated line
       starved ring reads in ``datapath_reset_mid_traffic`` and was replaced
       by marking in-flight reads stale.
     - ``tests/system`` ``host_read_rate``: 98.8 MB/s before, 473.0 MB/s at
       full length and 473.4 MB/s in the short set after (passes, commit
       77840e7; ``runs/host_rate_latency.md``).
   * - S29
     - minor
     - A refresh that falls due during a payload run is postponed to
       between the run and its records.
     - Not fixed yet.
     - Seen in ``completion_latency_worst_case``.
   * - S30
     - critical
     - A graceful CLOSE reads no overflow set, so it answers done while base
       is partly received in an overflow way, and that entry outlives the
       close.
     - CLOSE passes the lane twice. The first pass finds base in the
       context, and the second, interlocked on the connection and the
       overflow set of (c, base), reads that set and answers retry while base
       has an entry in it. When base has moved between the passes, the
       second pass starts again from the new base (doc/architecture.rst).
     - ``tests/lane`` ``close_waits_for_overflow_entry_of_base`` and
       ``close_reopen_with_base_in_overflow_way`` (failed before the fix,
       pass).
   * - S31
     - minor
     - A SWEEP_CONN closes the idle buffer in the operation that queues the
       EXPIRE of an expired base, so the CLOSE record precedes the LOST
       record, while rule L3 of the lane model takes one action per visit.
     - The RTL is kept. doc/transport.rst (Ageing) gives both actions of a
       visit, and the host and port interface leaves the order of two
       records of one connection free. The lane model and the reference
       model still take one action per visit.
     - ``tests/lane`` ``murphi_lane_sweep_record_order`` (fails, listed
       miss, because it replays rule L3).

Fresh review of the host read path
----------------------------------

The host path of doc/architecture.rst and the ordering rule of
doc/host_target.rst, as changed for the host read rate (four line reads per
channel, eight fills, invalidations that overtake waiting beats, in-flight
reads marked stale), were reviewed against the requirements by a reviewer
who read only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 25 35

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run, and its state
   * - F1
     - critical
     - The 2-bit read epoch wraps after four host interface resets, each
       about 19 host100 cycles apart, while a prefetch of line P waits up to
       3.6 us behind a write run. A later read of line Q in the same slot
       then carries P's tag, P's fill is stored as Q, and Q's own fill is
       dropped.
     - Not fixed yet. Proposed: count the reads still out in each epoch and
       never reuse an epoch value while reads of its earlier use are out.
     - None yet. Listed in the README.
   * - F2
     - major
     - The prefetch runs to the end of its window, past the message being
       read. With one connection it fetches lines of a message still
       arriving, which are invalidated and fetched again (about 25 % more
       fill traffic). With many connections each message starts with a miss
       of about 0.71 us and the ring line with a second one, so the host
       would read about 414 MB/s.
     - Not fixed yet. Proposed: prefetch at most 8 lines ahead of the latest
       access, stop the prefetch of a stream that is taken over, and add a
       full-length read test with many connections.
     - ``host_read_rate`` uses one connection (passes). None for many
       connections.
   * - F3
     - minor
     - The host read budget counts payload only (478 MB/s) while fills move
       whole lines (499 MB/s with the ring lines), the in-order issue
       register can hold a read of the busier channel so only seven reads
       are in flight (446 MB/s by the plan's own figures), and the 0.71 us
       round trip already includes the waits behind write lines.
     - Not fixed yet. Proposed: restate the need, give each channel its own
       read queue, and measure the round trip with eight reads outstanding.
     - ``host_read_rate`` measures 473.0 MB/s with one connection.
   * - F4
     - minor
     - The latency budget gives the ring-line invalidation 38 ns while its
       bound is about 0.2 us, and the next poll's miss costs a full fill, so
       the derived worst case is about 4.45 us rather than 4.09 us.
     - Not fixed yet. Proposed: update a held ring line with the record's
       data instead of invalidating it, or put both terms in the budget.
     - ``completion_latency_worst_case`` and
       ``completion_latency_review_a1`` (fail, listed).
   * - F5
     - minor
     - The host-unit tests ``test_invalidation_ordering`` and
       ``test_mover_invalidates`` check the old handshake and fail on the
       new rule, and no passing test covers a fill whose beats fall on both
       sides of an invalidation.
     - The testbench checks outcomes of the five-step rule: no old line 24
       cycles after a handshake, no beat of a read in flight at the handshake
       served after it, and at most four reads per channel.
     - ``tests/host_unit`` 30 of 30 with nine planted faults caught. The
       port's count of reads in flight cannot see reads waiting in the
       channel buffer, so a fifth read is caught only by the bus wait limit
       (fault ``fifth_read``).

Fresh review of the two-pass CLOSE, restated claims, host bus and resets
------------------------------------------------------------------------

The two-pass CLOSE, the claim protocol with restated claims and lane 1's
answer net of lane 0's take, the host bus outputs in I/O registers with the
input budget, and the reset changes of the command result, the statistics
queue and MDC were reviewed against the requirements by a reviewer who read
only the requirements, doc/architecture.rst, doc/pool_completion.rst,
doc/transport.rst, doc/clocking.rst and doc/interface.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 25 35

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run, and its state
   * - G1
     - critical
     - The host bus inputs that must reach READY_N and the LAD and READY_N
       enables in the cycle they are sampled cannot meet the 2.7 ns budget,
       and BLAST_N must also reach the 64 LAD enable registers along two
       banks of the frozen plan.
     - Not fixed. Proposed: register ADS_N and CS_N by driving READY_N from
       cycle 2, give CONTROL beats a wait state for the HOST_IF_RESET
       window, take BLAST_N in its I/O register and load the LAD enables on
       the falling edge of host100. Each needs the bus protocol of
       doc/interface.rst or the host's data sheet checked first.
     - ``scripts/check_host_bus.py`` on the target routed alone
       (``runs/host_bus_timing.md``): fails, 6.40 to 7.25 ns. Listed in
       the README.
   * - G2
     - major
     - A CLOSE of a connection that receives in-order single-packet
       messages at line rate finds base moved at every second pass and goes
       round for as long as the traffic lasts, so BUSY stays set and the
       connection's packets lose a loop to every pass.
     - A CLOSE passes the lane at most three times. A third pass that
       finds base moved again answers retry with no claim and no write, so
       a CLOSE answers within 96 cycles while out_space is 1
       (doc/architecture.rst). The reference model accepts that retry only
       when base has moved since the lane took the command (``close_base``
       in doc/reference_model.rst).
     - ``tests/lane`` ``close_under_line_rate_stream``: failed before the
       fix (DONE after 2,444 cycles against a bound of 180, commit
       25f407d), passes on both lanes (RETRY after 52 cycles on lane 0,
       commit 84dce2b). ``tests/model``
       ``test_close_retries_when_base_moved_under_it`` with planted faults
       ``close-retries-unmoved-base`` and ``close-ignores-moved-base``.
   * - G3
     - major
     - A data-path reset ends the MDIO frame under way while the PHYs stay
       out of reset. A write cut in its data bits is finished by the ones of
       the next preamble (0x1140 can become 0x1FFF, which powers the PHY
       down), and a cut read leaves the PHY driving MDIO into the next
       frame.
     - Fixed. No reset stops the MDIO shifter, so a frame under way at a
       reset runs to its last bit and its gap. Only its result, MDIO_DONE
       and its effect on link_up are dropped (PHY management in
       doc/interface.rst).
     - ``tests/system`` ``mdio_datapath_reset``: a read reset in its
       preamble must run its 64 MDC periods and report nothing, and a read
       written while it finishes must wait for it and its gap and be
       whole. It fails on
       commit 1377f2a (the read stops after 7 rising MDC edges, and the
       next read gets NO_ANSWER) and passes on commit 0f7a07d. On a PHY
       model that takes MDIO as clause 22 does, with no time-out,
       ``mdio_write_cut_by_datapath_reset`` (a write of 0x7BFA cut in period
       57), ``mdio_read_cut_by_datapath_reset`` (reads cut in the turnaround
       and in the data bits) and ``mdio_poll_write_cut_by_datapath_reset``
       (the cut write with polling on) fail on commit 1377f2a (0x7BFF left,
       NO_ANSWER, both sides driving MDIO, a port put in reset) and pass on
       commit 4998378.
   * - G4
     - major
     - A hit on an overflow way whose completion is decided late in C1
       could claim fewer records than it makes, so that two operations
       reserve one slot.
     - No fault: the claim and the record of a hit both come from the same
       completion test in C1 (``c1_hit_done``), so the restated claim
       counts the completion. doc/pool_completion.rst now says so.
     - The writer's reservation check, which reports an error whenever a
       lane reserves beyond its claim, in every run of ``tests/pool_unit``,
       whose result check fails on such an error (passes on commit
       fda5738).
   * - G5
     - major
     - Lane 1's slot answer passes from lane 0's and the pool's registers
       through the writer's select into lane 1's stage C2 in one cycle,
       inside the lane loop, and no run times that path.
     - Fixed. The writer sends lane 1 its three registered answers, and
       lane 1 selects one in C2 with its own copy of the select
       (``slot_select``), fed by lane 0's claim registers and the pool's
       answer register. Every signal between the units leaves a register,
       and the lane forms its slot-dependent results for each answer and
       selects them in front of its registers.
     - ``syn/ooc_lane.sh`` times the select with the lane: on commit
       233db19 seed 2 ended on it (8.91 ns, 112.26 MHz), and on commit
       6ecbc8c no path from lane 0's claim is among the worst and every
       seed meets 120 MHz. The wire between the units is timed only in a
       routed full-device run.
   * - G6
     - major
     - If every OPEN writes the statistics queue RAM, a refused OPEN of an
       open connection sends its NAK counts to the wrong queue.
     - No fault: the register side writes the RAM only for an OPEN that
       answers done (``host_registers``). The RAM takes one EBR that the
       resource table of doc/architecture.rst does not count yet.
     - ``nak_counters_opened_in_clear`` (top level) and
       ``test_statistics_open_early`` (host unit) pass; no test issues a
       refused OPEN of an open connection and then counts its NAKs.
   * - G7
     - minor
     - The lane rule refuses lane 1 a head whenever lane 0 is offered one,
       also when lane 0's packet fits its buffer and will not pop, which
       doc/pool_completion.rst said never happens.
     - Document corrected: the sentence now says that the lane rule takes
       effect whenever lane 0 is offered a head.
     - ``test_shared_pops`` (``tests/pool_unit``) checks the rule as now
       stated, passes.
   * - G8
     - minor
     - A lane-1 EXPIRE or idle close refused a slot by a lane-0 duplicate in
       the same cycle waits for the next pass, beyond the 150,000-cycle
       bound.
     - Document corrected: the bound holds for an operation that is offered
       a slot when it needs one, and a refused one is taken on a later
       pass.
     - None. The residual refusals are listed in the README.
   * - G9
     - minor
     - doc/transport.rst said every host command reads the overflow set of
       (connection, base).
     - Document corrected to the two passes of CLOSE.
     - ``close_reopen_with_base_in_overflow_way`` (``tests/lane``), passes.
   * - G10
     - minor
     - The lane Murphi model has no host commands, so the second pass of
       CLOSE is not modelled.
     - Not fixed yet.
     - None yet. Listed in the README.
   * - G11
     - minor
     - A HOST_IF_RESET write releases the READY_N enable early in the next
       cycle, so READY_N is released in its idle cycle rather than driven
       high. The INT_N enable leaves a fabric register.
     - Not fixed. The release in the cycle after the write beat was the
       behaviour before the enables moved into I/O registers, and
       doc/interface.rst needs the pull-up on READY_N.
     - None. Listed in the README.
   * - G12
     - minor
     - No document names the owner of the NOT_READY answer to a command
       that a data-path reset meets.
     - The register side in host100 ends such a command with NOT_READY
       and takes the kept result's sequence number while the data path is
       in reset, so no old result can answer the next command.
     - ``test_datapath_reset`` (``tests/host_unit``) passes; the sequence
       number case has no directed test (listed in the README).
   * - G13
     - major
     - W_R_N and LBE_N[7:4] miss the 2.7 ns budget although they need not
       act in the cycle they are sampled and could use I/O input registers.
     - Not fixed yet. Proposed: one I/O input register per such pad, with
       the copies fed from its output.
     - ``scripts/check_host_bus.py`` on the target routed alone: 2.86 and
       3.00 ns, fails. Listed in the README.
   * - G14
     - minor
     - The recovery of the asynchronous preset of the enable registers
       after the host interface reset is not timed.
     - Not fixed yet.
     - None yet. Listed in the README.
   * - G15
     - major
     - doc/interface.rst gives the 4 us completion limit, which the
       architecture's budget (4.09 us) misses, and CLOSE passes add host
       command holds that the budget does not count.
     - Not fixed. The limit is the specification's and stays; the miss is
       listed.
     - ``completion_latency_worst_case`` and
       ``completion_latency_review_a1`` fail (listed misses).
   * - G16
     - minor
     - The handle copy's EBR count differs between doc/architecture.rst and
       doc/pool_completion.rst.
     - Not fixed yet (the same width question as E6).
     - None. Listed in the README with E6.
   * - G17
     - minor
     - No document names the reset of the MDC and MDIO logic, and after a
       loss of lock of PLL core the full high phase is timed by an unlocked
       clock.
     - Partly fixed. PHY management in doc/interface.rst names the reset
       of the MDIO master. The rest of a frame after a loss of lock of PLL
       core is still timed by the unlocked clock, and the document says so.
     - None for the unlocked clock.

Fresh review of the exact claims
--------------------------------

The claim protocol with ``claim_void``, claims that state exactly what an
operation takes, and lane 1's slot select in the lane was reviewed against
the requirements by a reviewer who read only the requirements,
doc/pool_completion.rst, doc/transport.rst and doc/architecture.rst. The
reviewer worked two lanes on one queue with 0 to 3 slots and 0 to 2 heads,
with the operation ahead void or refused for slots or for a descriptor, and
found no over-allocation of slots or heads.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 25 35

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run, and its state
   * - H1
     - major
     - The transport definition gives NAK NO_BUFFER, with the close of the
       current buffer, only when the descriptor FIFO is empty, and RING_FULL
       only when slots are lacking. The pool also refuses a head by the
       lane rule and in the refill gap, and a slot returned at the edge
       that ends a claim's E or C1 cycle counts only from the next claim, so
       a model built on the transport definition alone places a later
       message differently.
     - Not fixed. These refusals depend on the cycle in which operations of
       the two lanes meet, so the top-level scoreboard takes the design's
       NO_BUFFER and RING_FULL answers as given; the transport definition
       does not yet list their causes.
     - None. Listed in the README.
   * - H2
     - major
     - The documents did not say whether a packet of a lost context can be
       void (which would drop its CONN_LOST), whether a hit whose length
       differs from its entry is void, how a way with a double-bit error
       claims, and whether ``claim_close`` can be 1 without
       ``claim_next_pop``.
     - Fixed in the documents. Only a packet of an open connection whose
       context and home entry read without a double-bit error can be void,
       a length that differs from the entry's is void like an overrun, a
       damaged way counts as free in C1 as in C2, and ``claim_close`` and
       ``claim_pop`` need ``claim_next_pop`` (doc/pool_completion.rst). The
       RTL already behaved so.
     - ``tests/lane`` claim tests (see S26).
   * - H3
     - minor
     - The port table defined lane 1's answers as those for lane 0 taking
       0, 1 and 2 slots, which read literally gives lane 1 no slot when 1 is
       left and lane 0, claiming 2, takes none.
     - Fixed in the documents: an answer for a take that does not fit is
       the answer for no take, as the writer forms it.
     - ``tests/pool_unit`` tests of lane 1's answers (see S26).
   * - H4
     - major
     - Disabling and enabling a queue sets its credit back to the ring size
       while records are unconsumed, so later records can overwrite them.
     - Not fixed. The host and port interface does not yet give the
       procedure for taking a queue out of use.
     - None. Listed in the README.
   * - H5
     - major
     - A double-bit error in the context of a connection whose queue-table
       queue is disabled (queue 0 for a connection never opened since the
       reset) claims on that queue, is refused for ever, and every OPEN,
       READ and FORCE_CLOSE of it answers retry until a data-path reset.
     - Not fixed.
     - None. Listed in the README.
   * - H6
     - minor
     - doc/architecture.rst still said that the writer selects lane 1's
       answer and that it passes logic of two units in one cycle.
     - Fixed: the architecture states the select in lane 1.
     - Document change only.
   * - H7
     - minor
     - The pool section said that the operations in O pop at the next
       edge, and the worked example of the Credits section named a refusal
       for slots that its own setup cannot give.
     - Fixed in doc/pool_completion.rst.
     - Document change only.
   * - H8
     - minor
     - doc/pool_completion.rst said that an EXPIRE without a slot changes
       nothing and that SWEEP_CONN queues it again, and that a host
       command waits for a slot, against the transport definition.
     - Fixed: an EXPIRE without a slot still holds the stamp of its entry
       and restarts the drain wait of a DRAINING connection, the sweep that
       finds it expired (SWEEP_CONN or SWEEP_SET) queues it again, and a
       host command answers retry.
     - Document change only.
   * - H9
     - minor
     - While EXPIRE (c, base) finds the ring full, nothing holds the base
       and high stamps, so after 256 ticks the base no longer looks expired
       and its LOST record can come up to one timeout late once the ring
       frees.
     - Not fixed.
     - None. Listed in the README.
