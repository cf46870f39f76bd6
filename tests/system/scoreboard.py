# Scoreboard against the reference model
from collections import defaultdict, deque
from dataclasses import dataclass, field

from refmodel import (Expire, Host, HostOp, Move, Nak, NakReason, Packet, ReceiverModel, Record,
                      RecordType, Sender, Status, SweepConn, Transmission, parse_frame,
                      wire_time_ns)

COMMAND_RETRY = 1

RECORD_NAMES = {RecordType.MESSAGE: "MESSAGE", RecordType.CLOSE: "CLOSE",
                RecordType.CONN_LOST: "CONN_LOST"}


def describe(record):
    return (f"{RECORD_NAMES.get(record.type, record.type)} {Status(record.status).name} "
            f"queue {record.queue} connection {record.connection} msn {record.msn} buffer "
            f"{record.buffer:#x} offset {record.offset} length {record.length} strides "
            f"{record.strides}")


@dataclass
class LaneState:
    packets: deque = field(default_factory=deque)
    commands: deque = field(default_factory=deque)
    claims: dict = field(default_factory=dict)


@dataclass
class Commit:
    lane: int
    time_ns: int
    op: object
    result: object
    sent: object = None


class Scoreboard:
    """Feeds the lanes' operations to the reference model in commit order.

    The lane probe of the harness reads the lanes' ports, which the transport
    definition names, because the order in which the two lanes commit and the
    pool's answers at stage C cannot be seen at the pins. Every expected
    record, payload byte, NAK and ACK comes from the model.
    """

    def __init__(self, bench, queues, msg_timeout=100, idle_timeout=4):
        self.bench = bench
        self.model = ReceiverModel(queues, msg_timeout=msg_timeout, idle_timeout=idle_timeout)
        self.lanes = [LaneState(), LaneState()]
        self.arrivals = [deque() for _ in range(4)]
        self.lost_in_port = [[] for _ in range(4)]
        self.commits = []
        self.expected_naks = []
        self.unmatched_nak_frames = []
        self.nak_frames = []
        self.ack_frames = []
        self.ack_states = defaultdict(set)
        self.latest_ack = {}
        self.host_records = []
        self.matched = set()
        self.traffic = None
        self.plant_move = False
        self.lane_pops = defaultdict(list)
        self.ecc_expected = {}
        self.ecc_seen = []
        self.op_listeners = []
        bench.probe_listeners.append(self.take)
        bench.tx_listeners.append(self.take_tx)

    def error(self, text):
        self.bench.error(text)

    # Frames offered to the ports
    def offered(self, sent):
        ends = self.bench.endpoints[sent.port]
        parsed = parse_frame(sent.frame, ends.dst_mac, ends.dst_ip, ends.udp_port)
        if parsed.kind is None:
            self.arrivals[sent.port].append((sent, parsed))
        return parsed

    def post(self, queue, addresses):
        self.model.post(queue, addresses)

    # Lane operations
    def take(self, entry):
        lane = self.lanes[entry.lane]
        if entry.pkt_accept:
            lane.packets.append(entry)
        if entry.cmd_accept:
            lane.commands.append((entry, self.model.context(entry.cmd_connection).base))
        if entry.claim_valid:
            lane.claims[entry.cycle] = entry
        if entry.ecc_corrected or entry.ecc_uncorrected:
            # A test that arms ECC_INJECT names the connection and the kind it expects
            kind = "double" if entry.ecc_uncorrected else "single"
            self.ecc_seen.append((entry.lane, entry.ecc_connection, kind, entry.time_ns))
            if self.ecc_expected.get(entry.ecc_connection) != kind:
                self.error(f"lane {entry.lane} reports a {kind} context ECC error of "
                           f"connection {entry.ecc_connection} that no test injected")
        w_stage = (entry.move_valid or entry.cmd_done_valid or entry.record_valid
                   or entry.record2_valid or entry.nak_valid or entry.ack_valid
                   or entry.stat_valid or entry.pop_valid or entry.reserve_valid)
        if w_stage:
            self._commit(entry, lane)
        for cycle in [cycle for cycle in lane.claims if cycle < entry.cycle - 4]:
            del lane.claims[cycle]

    def _match_arrival(self, entry):
        port = entry.pkt_port
        queue = self.arrivals[port]
        skipped = []
        while queue:
            sent, parsed = queue.popleft()
            header = parsed.header
            if (header.connection, header.msn, header.offset, header.length,
                    len(parsed.payload), header.flags & 3) == \
                    (entry.pkt_connection, entry.pkt_msn, entry.pkt_offset, entry.pkt_length,
                     entry.pkt_payload_length, entry.pkt_flags):
                self.lost_in_port[port] += [item for item, _ in skipped]
                return sent, parsed
            skipped.append((sent, parsed))
        self.error(f"lane packet on port {port} (connection {entry.pkt_connection} msn "
                   f"{entry.pkt_msn} offset {entry.pkt_offset}) matches no frame sent to the port")
        queue.extendleft(reversed(skipped))
        return None, None

    @staticmethod
    def tick_at(entry, cycle):
        return entry.tick if cycle >= entry.tick_changed else (entry.tick - 1) & 0xFFFF

    def _commit(self, entry, lane):
        # Stage C2 writes stamps from the tick that the lane registered in C1,
        # two cycles before W, and the claim is made in C2.
        claim = lane.claims.pop(entry.cycle - 1, None)
        tick = self.tick_at(entry, entry.cycle - 2)
        ring_slots = claim.slots_available if claim else None
        sent = None
        if entry.move_valid:
            if not lane.packets:
                self.error(f"lane {entry.lane} moved a packet in cycle {entry.cycle} that it "
                           f"never accepted")
                return
            packet = lane.packets.popleft()
            sent, parsed = self._match_arrival(packet)
            if sent is None:
                return
            op = Packet(tick=tick, port=packet.pkt_port, connection=packet.pkt_connection,
                        msn=packet.pkt_msn, offset=packet.pkt_offset, length=packet.pkt_length,
                        payload=parsed.payload, flags=packet.pkt_flags,
                        fifo_empty=bool(claim) and not claim.pop_available,
                        ring_slots=ring_slots)
        elif entry.cmd_done_valid:
            if not lane.commands:
                self.error(f"lane {entry.lane} finished a command in cycle {entry.cycle} that it "
                           f"never accepted")
                return
            command, base = lane.commands.popleft()
            op = Host(tick=tick, opcode=HostOp(command.cmd_opcode),
                      connection=command.cmd_connection, queue=command.cmd_queue,
                      ring_slots=ring_slots)

            # a CLOSE may give up while packets move base under it
            if op.opcode == HostOp.CLOSE and entry.cmd_done_status == COMMAND_RETRY:
                op.close_base = base
        else:
            op = self._sweep_op(entry, tick, ring_slots)
            if op is None:
                return

        if entry.ecc_corrected or entry.ecc_uncorrected:
            op.ecc = "double" if entry.ecc_uncorrected else "single"
        for listener in self.op_listeners:
            listener(op)
        result = self.model.apply(op)
        if self.plant_move and result.move is not None and result.move.length:
            result.move = Move(result.move.port, result.move.address + 64, result.move.length)
        self.commits.append(Commit(entry.lane, entry.time_ns, op, result, sent))
        self._compare(entry, op, result)
        if result.nak:
            self.expected_naks.append(result.nak)
            self._settle_naks()
        if result.ack:
            state = (result.ack.base, result.ack.bitmap)
            self.ack_states[result.ack.connection].add(state)
            self.latest_ack[result.ack.connection] = state

    def _sweep_op(self, entry, tick, ring_slots):
        records = []
        if entry.record_valid:
            records.append(Record.unpack(entry.record_data.to_bytes(16, "little")))
        if entry.record2_valid:
            records.append(Record.unpack(entry.record2_data.to_bytes(16, "little")))
        connection = None
        for record in records:
            connection = record.connection
        if connection is None and entry.ack_valid:
            connection = entry.ack_connection
        if connection is None and entry.stat_valid:
            connection = entry.stat_connection
        if connection is None:
            self.error(f"lane {entry.lane} cycle {entry.cycle}: W-stage output with no "
                       f"connection to give the model")
            return None
        for record in records:
            if (record.type == RecordType.MESSAGE and record.status == Status.TIMEOUT
                    and self.model.entry(connection, record.msn) is not None):
                found = self.model._lookup(connection, record.msn)
                if found and found[0] == "overflow":
                    return Expire(tick=tick, connection=connection, msn=record.msn,
                                  ring_slots=ring_slots)
        return SweepConn(tick=tick, connection=connection, ring_slots=ring_slots)

    def _compare(self, entry, op, result):
        detail = f" msn {op.msn} offset {op.offset}" if isinstance(op, Packet) else ""
        if entry.cycle - 4 < entry.tick_changed <= entry.cycle:
            detail += ", next to a tick change"
        where = (f"lane {entry.lane} cycle {entry.cycle} ({type(op).__name__} connection "
                 f"{op.connection}{detail})")

        def expect(name, got, want):
            if got != want:
                self.error(f"{where}: {name} {got}, model expects {want}")

        # compare the move or discard
        if isinstance(op, Packet):
            move = result.move
            expect("move length", entry.move_length, move.length)
            expect("move port", entry.move_port, move.port)
            if move.length:
                expect("move address", hex(entry.move_address), hex(move.address))
        else:
            expect("move_valid", entry.move_valid, 0)

        # compare records in slot order
        got = []
        if entry.record_valid:
            got.append(entry.record_data)
        if entry.record2_valid:
            got.append(entry.record2_data)
        want = [int.from_bytes(record.pack(0), "little") for record in result.records]
        if [value & ~1 for value in got] != want:
            self.error(f"{where}: records {[hex(value) for value in got]}, model expects "
                       f"{[describe(record) for record in result.records]}")
        if result.records:
            expect("record queue", entry.record_queue, result.records[0].queue)

        # compare the NAK
        if result.nak:
            nak = result.nak
            got_nak = (entry.nak_valid, entry.nak_reason, entry.nak_port, entry.nak_connection,
                       entry.nak_msn, entry.nak_offset, entry.nak_length,
                       entry.nak_payload_length, entry.nak_base)
            want_nak = (1, int(nak.reason), nak.port, nak.connection, nak.msn, nak.offset,
                        nak.length, nak.payload_length, nak.base)
            expect("NAK", got_nak, want_nak)
        else:
            expect("nak_valid", entry.nak_valid, 0)

        # compare the ACK request
        if result.ack:
            ack = result.ack
            expect("ACK", (entry.ack_valid, entry.ack_connection, entry.ack_base,
                           entry.ack_bitmap, entry.ack_request),
                   (1, ack.connection, ack.base, ack.bitmap, int(ack.immediate)))
        else:
            expect("ack_valid", entry.ack_valid, 0)

        # compare pops and command results
        popped = self.model.popped
        if entry.pop_valid:
            queue = entry.pop_queue
            self.lane_pops[queue].append((entry.lane, entry.pop_buffer << 12))
            expect("pop", hex(entry.pop_buffer << 12),
                   hex(popped[queue][-1]) if popped.get(queue) else None)
        if isinstance(op, Host):
            names = {"done": 0, "retry": COMMAND_RETRY, "refused": 2}
            expect("command result", entry.cmd_done_status, names.get(result.outcome.value))
            if op.opcode == HostOp.READ and result.outcome.value == "done":
                expect("READ context", hex(entry.cmd_done_context), hex(result.context))

    # ACK and NAK frames on the transmit pins
    def take_tx(self, frame):
        if frame.kind == "nak":
            self.nak_frames.append(frame)
            self.unmatched_nak_frames.append(frame)
            self._settle_naks()
            if self.traffic:
                self.traffic.nak(frame)
        elif frame.kind == "ack":
            self.ack_frames.append(frame)
            states = self.ack_states.get(frame.connection, set())
            if (frame.msn, frame.bitmap) not in states:
                self.error(f"ACK on port {frame.port} for connection {frame.connection} with base "
                           f"{frame.msn} and bitmap {frame.bitmap:016x}, a state the model never "
                           f"requested")
            if self.traffic:
                self.traffic.ack(frame)

    def _settle_naks(self):
        for frame in list(self.unmatched_nak_frames):
            key = (frame.port, frame.connection, frame.msn, frame.offset, frame.length,
                   frame.payload_length, frame.reason, frame.base)
            for nak in self.expected_naks:
                if key == (nak.port, nak.connection, nak.msn, nak.offset, nak.length,
                           nak.payload_length, int(nak.reason), nak.base):
                    self.expected_naks.remove(nak)
                    self.unmatched_nak_frames.remove(frame)
                    break

    # Completion records read by the host
    def host_record(self, queue, index, data, entries):
        phase = 1 if (index // entries) % 2 == 0 else 0
        self.host_records.append((queue, index, bytes(data), phase))

    def settle_records(self):
        remaining = []
        for queue, index, data, phase in self.host_records:
            if not self._match_record(queue, index, data, phase):
                remaining.append((queue, index, data, phase))
        self.host_records = remaining

    def _match_record(self, queue, index, data, phase):
        record = Record.unpack(data)
        if data[0] & 1 != phase:
            self.error(f"queue {queue} record {index}: phase {data[0] & 1}, expected {phase}")
        if record.queue != queue:
            self.error(f"queue {queue} record {index} names queue {record.queue}")
        if record.type == RecordType.MESSAGE:
            candidates = self.model.message_records.get((record.connection, record.msn), [])
        elif record.type == RecordType.CLOSE:
            candidates = self.model.close_records.get((record.queue, record.buffer), [])
        else:
            candidates = self.model.lost_records.get(record.connection, [])
        for expected in candidates:
            if id(expected) not in self.matched and expected.pack(phase) == bytes(data):
                self.matched.add(id(expected))
                return True
        return False

    def record_report(self):
        """Records the model made that the host never read, and host records the model lacks."""
        self.settle_records()
        missing = [record for record in self.model.records if id(record) not in self.matched]
        extra = list(self.host_records)
        return missing, extra

    def nak_report(self):
        self._settle_naks()
        return list(self.expected_naks), list(self.unmatched_nak_frames)

    def final_acks(self):
        last = {}
        for frame in self.ack_frames:
            last[frame.connection] = (frame.msn, frame.bitmap)
        return {connection: (last.get(connection), state)
                for connection, state in self.latest_ack.items()
                if last.get(connection) != state}

    # Payload and buffer image
    def payload_expectation(self, record):
        address = record.buffer + 64 * record.offset
        return address, self.model.read(address, record.length)

    def packets(self):
        return [commit for commit in self.commits if isinstance(commit.op, Packet)]


class Traffic:
    """The sender library on the four links, with ACK and NAK feedback."""

    def __init__(self, bench, scoreboard, skew_ns=(0, 0, 0, 0), window=64, spray="round_robin",
                 seed=1, losses=(), corrupt=(), loss=0.0):
        self.bench = bench
        self.scoreboard = scoreboard
        self.skew_ns = list(skew_ns)
        self.sender = Sender(links=4, skew_ns=self.skew_ns, window=window, spray=spray,
                             seed=seed, losses=losses, corrupt=corrupt, loss=loss)
        self.messages = {}
        self.sent = []
        self.naks = []
        scoreboard.traffic = self

    def submit(self, connection, msn, data, flags=0):
        self.messages[(connection, msn & 0xFFFF_FFFF)] = bytes(data)
        self.sender.submit(connection, msn, data, flags)

    def pump(self, now_ns):
        for item in self.sender.send(now_ns + self.bench.lead_ns):
            self._deliver(item)

    def _deliver(self, item):
        if item.fate == "lost":
            return
        ends = self.bench.endpoints[item.link]
        frame = item.frame(ends)
        sent = self.bench.send(item.link, frame, item.sent_ns + self.skew_ns[item.link], item)
        self.sent.append(sent)
        self.scoreboard.offered(sent)

    def ack(self, frame):
        self.sender.ack(frame.connection, frame.msn, frame.bitmap)

    def nak(self, frame):
        nak = Nak(reason=NakReason(frame.reason), port=frame.port, connection=frame.connection,
                  msn=frame.msn, offset=frame.offset, length=frame.length,
                  payload_length=frame.payload_length, base=frame.base)
        self.naks.append(nak)
        try:
            item = self.sender.nak(nak, frame.end_ns + self.bench.lead_ns)
        except Exception as error:
            self.bench.error(f"NAK frame on port {frame.port} that the sender cannot match: "
                             f"{error}")
            return
        if item is not None:
            self._deliver(item)

    def custom(self, connection, msn, offset, length, payload, link, start_ns, flags=0):
        """A packet cut other than the sender library cuts, timed by the test."""
        end = start_ns + wire_time_ns(len(payload))
        item = Transmission(connection=connection, msn=msn, offset=offset, length=length,
                            payload=bytes(payload), flags=flags, link=link, attempt=0,
                            sent_ns=start_ns, arrival_ns=end + self.skew_ns[link],
                            fate="delivered")
        self.sender.transmissions.append(item)
        self.sender.link_free_ns[link] = max(self.sender.link_free_ns[link], end)
        self._deliver(item)
        return item

    def pending(self):
        return len(self.sender.pending)
