# Lane bench
import copy
import os
from collections import deque
from dataclasses import dataclass

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, ReadOnly, RisingEdge
from refmodel import (Expire, Host, HostOp, ModelError, NakReason, Outcome, Packet,
                      QueueConfig, ReceiverModel, Record, RecordType, State,
                      SweepConn, home_index, overflow_set)

CLOCK_PS = 11112
CORE_MHZ = 90.0
MAX_PAYLOAD = 1456
QUEUES = 16
REGION_BYTES = 56 << 20

# One SWEEP_CONN per connection and one SWEEP_SET per overflow set, at most
# one issue per cycle, gives the pass length with no traffic.
LANE_CONNECTIONS = 2048
OVERFLOW_SETS = 256
SWEEP_PASS = LANE_CONNECTIONS + OVERFLOW_SETS

PIPELINE_SLACK = 16
OUT_SPACE_DEPTH = 8
QUIET_CYCLES = 24
READY_LIMIT = 8192
KEEP_GOING = os.environ.get("LANE_KEEP_GOING", "0") == "1"
COMMAND_STATUS = {Outcome.DONE: 0, Outcome.RETRY: 1, Outcome.REFUSED: 2}


class BenchError(AssertionError):
    pass


def slots_taken(claim):
    """Slots taken by an operation that is not void, by the table of the pool and completion
    specification."""
    if not claim.available and (claim.pop or claim.close):
        return int(bool(claim.close) and claim.slots >= 1)
    return claim.records if claim.slots >= claim.records else 0


def lane0_take(plan):
    """The answer that lane 1 selects for lane 0's claim: none, one or two."""
    if plan["void"]:
        return "none"
    if not plan["available"] and (plan["pop"] or plan["close"]):
        return "one" if plan["close"] else "none"
    return ("none", "one", "two")[plan["records"]]


@dataclass
class PacketItem:
    port: int
    connection: int
    msn: int
    offset: int
    length: int
    payload: bytes
    flags: int = 0
    pointer: int = 0
    result: object = None
    accepted: int = None
    committed: int = None
    claim: object = None


@dataclass
class CommandItem:
    opcode: HostOp
    connection: int
    queue: int = 0
    result: object = None
    accepted: int = None
    committed: int = None
    base: int = None


@dataclass
class Claim:
    queue: int
    available: int
    slots: int
    used: bool = False
    records: int = 0
    pop: int = 0
    close: int = 0
    void: int = 0


@dataclass
class Sample:
    pkt_ready: int = 0
    cmd_ready: int = 0
    move_valid: int = 0
    move_port: int = 0
    move_frame_pointer: int = 0
    move_length: int = 0
    move_address: int = 0
    move_record: int = 0
    record_valid: int = 0
    record_data: int = 0
    record_queue: int = 0
    record2_valid: int = 0
    record2_data: int = 0
    nak_valid: int = 0
    nak: tuple = None
    ack_valid: int = 0
    ack: tuple = None
    stat_valid: int = 0
    stat: tuple = None
    ecc_corrected: int = 0
    ecc_uncorrected: int = 0
    ecc_connection: int = 0
    cmd_done_valid: int = 0
    cmd_done_status: int = 0
    cmd_done_context: int = 0
    reserve_valid: int = 0
    reserve_queue: int = 0
    reserve_count: int = 0
    pop_valid: int = 0
    pop_queue: int = 0

    def any_output(self):
        return (self.move_valid or self.record_valid or self.record2_valid
                or self.nak_valid or self.ack_valid or self.stat_valid
                or self.ecc_corrected or self.ecc_uncorrected
                or self.cmd_done_valid or self.reserve_valid or self.pop_valid)


def record_value(record):
    return int.from_bytes(record.pack(0), "little")


def describe_record(value):
    try:
        return repr(Record.unpack(value.to_bytes(16, "little")))
    except (ValueError, ModelError):
        return f"{value:#034x} (undecodable)"


def lane_number():
    return int(os.environ.get("LANE", "0"))


class LaneBench:
    def __init__(self, dut, queues=None, msg_timeout=100, idle_timeout=4,
                 ring_entries=1024, log=None):
        self.dut = dut
        self.log = log or dut._log
        self.lane = lane_number()
        self.queue_sizes = {queue: (16, 8) for queue in range(QUEUES)}
        self.queue_sizes.update(queues or {})
        self.msg_timeout = msg_timeout
        self.idle_timeout = idle_timeout
        self.ring_entries = ring_entries

        self.cycle = 0
        self.tick = 0
        self.sweep_enable = 0
        self.out_space = 1
        self.reset_left = 0
        self.reset_driven = False
        self.reset_cycle = 0
        self.pkt_gap = 0.0
        self.rng = None
        self.errors = []
        self.pointer = [0, 0, 0, 0]
        self.next_buffer = {}
        self.latency = None
        self.out_low_outputs = 0
        self.background = []
        self.committed_ops = 0
        self.quiet = 0
        self.sweep_off_cycles = 1 << 20
        self.inject_request = None
        self.injection = {}
        self.touched = set()
        self.posts_after_reset = []
        self.accept_cycles = []
        self.history = []
        self.claim_count = 0
        self.claim_before = None
        self.other_events = {}
        self.other_heads = 0
        self.other_slots = deque()
        self.other_done = []
        self.out_space_claim = None
        self.select_plan = deque()
        self.claim_checks = 0
        self.select_driven = False
        self._fresh_state()

    # State that a reset clears
    def _fresh_state(self):
        configs = {queue: QueueConfig(*sizes) for queue, sizes in self.queue_sizes.items()}
        self.model = ReceiverModel(configs, msg_timeout=self.msg_timeout,
                                   idle_timeout=self.idle_timeout)
        self.fifo = {queue: deque() for queue in range(QUEUES)}
        self.credits = {queue: self.ring_entries for queue in range(QUEUES)}
        self.claims = {}
        self.pkt_queue = deque()
        self.cmd_queue = deque()
        self.pending_packets = deque()
        self.pending_commands = deque()
        self.pkt_driven = False
        self.cmd_driven = False
        self.injection = {}
        self.touched = set()

    # Start clock, reset and the cycle loop
    async def start(self, reset_cycles=8, probe=True):
        dut = self.dut
        cocotb.start_soon(Clock(dut.clk, CLOCK_PS, unit="ps").start())
        buffer_field = 0
        stride_field = 0
        for queue, (buffer_log2, stride_log2) in self.queue_sizes.items():
            buffer_field |= buffer_log2 << (5 * queue)
            stride_field |= stride_log2 << (4 * queue)
        dut.queue_buffer_log2.value = buffer_field
        dut.queue_stride_log2.value = stride_field
        dut.msg_timeout.value = self.msg_timeout
        dut.idle_timeout.value = self.idle_timeout
        dut.reset.value = 1
        self.reset_driven = True
        self._drive_idle()
        self.reset_left = reset_cycles
        self.reset_cycle = 0
        cocotb.start_soon(self._loop())
        await self.end_of_reset()
        if probe:
            await self.wait_ready()

    def _drive_idle(self):
        dut = self.dut
        dut.tick.value = self.tick
        dut.sweep_enable.value = 0
        dut.pkt_valid.value = 0
        dut.pkt_port.value = 0
        dut.pkt_connection.value = 0
        dut.pkt_msn.value = 0
        dut.pkt_offset.value = 0
        dut.pkt_length.value = 0
        dut.pkt_payload_length.value = 0
        dut.pkt_frame_pointer.value = 0
        dut.pkt_flags.value = 0
        dut.cmd_valid.value = 0
        dut.cmd_opcode.value = 0
        dut.cmd_connection.value = 0
        dut.cmd_queue.value = 0
        dut.inject_arm.value = 0
        dut.inject_connection.value = 0
        dut.inject_double.value = 0
        dut.out_space.value = 1
        dut.pop_available.value = 0
        dut.slots_available.value = 0
        dut.slots_after_one.value = 0
        dut.slots_after_two.value = 0
        dut.lane0_claim_records.value = 0
        dut.lane0_claim_pop.value = 0
        dut.lane0_claim_close.value = 0
        dut.lane0_claim_void.value = 0
        dut.lane0_pop_available.value = 0
        dut.pop_buffer.value = 0

    # Error collection
    def fail(self, text):
        message = f"cycle {self.cycle}: {text}"
        self.errors.append(message)
        self.log.error(message)

    def check(self):
        if self.errors and not KEEP_GOING:
            self.finish()

    def finish(self):
        if self.errors:
            raise BenchError(f"{len(self.errors)} mismatches, first: {self.errors[0]}")
        self.log.info(f"{self.committed_ops} operations matched the model")

    # Connections and descriptors
    def connection(self, index):
        return 2 * index + self.lane

    def post(self, queue, count=1, addresses=None):
        buffer_size = 1 << self.queue_sizes[queue][0]
        if addresses is not None:
            self.fifo[queue].extend(addresses)
            self.model.post(queue, addresses)
            return addresses
        addresses = []
        for _ in range(count):
            address = self.next_buffer.get(buffer_size, self._region(buffer_size))
            following = address + buffer_size
            if following >= self._region(buffer_size) + REGION_BYTES:
                following = self._region(buffer_size)
            self.next_buffer[buffer_size] = following
            addresses.append(address)
        self.fifo[queue].extend(addresses)
        self.model.post(queue, addresses)
        return addresses

    @staticmethod
    def _region(buffer_size):
        # every buffer size has its own region, so buffers never overlap
        return (buffer_size.bit_length() - 13) * REGION_BYTES

    def consume(self, queue, count):
        self.credits[queue] += count
        if self.credits[queue] > self.ring_entries:
            raise BenchError("bench returned more ring slots than the ring holds")

    def take_credits(self, queue, count):
        if count > self.credits[queue]:
            raise BenchError("bench took ring slots that are reserved")
        self.credits[queue] -= count

    # Packets and commands
    def packet(self, connection, msn, offset, length, payload=None, port=None,
               flags=0):
        if payload is None:
            size = min(MAX_PAYLOAD, length - offset)
            payload = bytes((msn * 7 + offset + index) & 0xFF for index in range(size))
        if port is None:
            port = (msn + offset // MAX_PAYLOAD) & 3
        words = (len(payload) + 7) // 8 + 1
        pointer = self.pointer[port]
        self.pointer[port] = (pointer + words) & 0x7FF
        item = PacketItem(port=port, connection=connection, msn=msn & 0xFFFFFFFF,
                          offset=offset, length=length, payload=bytes(payload),
                          flags=flags, pointer=pointer)
        self.pkt_queue.append(item)
        self.touched.add(connection)
        return item

    def message(self, connection, msn, length, order=None, flags=0):
        items = []
        offsets = list(range(0, length, MAX_PAYLOAD))
        if order is not None:
            offsets = [offsets[index] for index in order]
        for offset in offsets:
            items.append(self.packet(connection, msn, offset, length, flags=flags))
        return items

    def retransmit(self, item, flags=None):
        again = self.packet(item.connection, item.msn, item.offset, item.length,
                            payload=item.payload, port=item.port,
                            flags=(item.flags | 1) if flags is None else flags)
        return again

    def command(self, opcode, connection, queue=0):
        item = CommandItem(opcode=HostOp(opcode), connection=connection, queue=queue)
        self.cmd_queue.append(item)
        self.touched.add(connection)
        return item

    def inject(self, connection, double):
        if self.busy():
            raise BenchError("inject only while the lane is idle")
        self.inject_request = (connection, int(double))
        self.injection[connection] = ["armed", "double" if double else "single"]

    def busy(self):
        return bool(self.pkt_queue or self.cmd_queue or self.pending_packets
                    or self.pending_commands)

    # Waiting
    async def cycles(self, count):
        for _ in range(count):
            await RisingEdge(self.dut.clk)

    async def drain(self, limit=200000):
        waited = 0
        while self.busy() or self.quiet < QUIET_CYCLES or self.inject_request:
            await RisingEdge(self.dut.clk)
            waited += 1
            if waited > limit:
                self.fail(f"lane did not finish within {limit} cycles "
                          f"({len(self.pkt_queue)} packets and {len(self.cmd_queue)} "
                          f"commands waiting, {len(self.pending_packets)} and "
                          f"{len(self.pending_commands)} in flight)")
                break
            if self.errors and not KEEP_GOING:
                break
        self.check()

    async def wait_ready(self):
        # wait until the lane takes a READ
        probe = self.command(HostOp.READ, self.connection(0))
        start = self.cycle
        await self.drain(limit=READY_LIMIT)
        self.log.info(f"lane ready, first command committed {probe.committed - start} "
                      f"cycles after reset release")

    async def run_command(self, opcode, connection, queue=0, expect=None):
        item = self.command(opcode, connection, queue)
        await self.drain()
        if expect is not None and item.result.outcome != expect:
            raise BenchError(f"{HostOp(opcode).name} {connection}: model says "
                             f"{item.result.outcome}, test expected {expect}")
        return item

    async def open(self, connection, queue):
        return await self.run_command(HostOp.OPEN, connection, queue, Outcome.DONE)

    def begin_reset(self, cycles=4):
        self.reset_left = cycles
        self.reset_cycle = 0

    async def end_of_reset(self):
        while self.reset_left:
            await RisingEdge(self.dut.clk)

    def set_tick(self, value):
        if self.busy():
            raise BenchError("tick changes only while the lane is idle")
        self.tick = value & 0xFFFF

    # Sweep: run passes until one does nothing, then check that the model
    # has nothing left to do at this tick
    async def sweep(self, max_passes=8):
        await self.drain()
        expected = self._due_actions()
        window = SWEEP_PASS + PIPELINE_SLACK + 2 * len(expected)
        self.background = []
        self.sweep_enable = 1
        self.log.info(f"sweep at tick {self.tick}: {len(expected)} actions due, "
                      f"pass window {window} cycles")
        await self.cycles(window)
        seen = {(item[0], item[1]) for item in self.background}
        seen_connections = {item[0] for item in self.background}
        for connection, msn in expected:
            if msn is None and connection not in seen_connections:
                self.fail(f"sweep did not act on connection {connection} within "
                          f"one pass of {window} cycles")
            if msn is not None and (connection, msn) not in seen:
                self.fail(f"expired overflow entry ({connection}, {msn}) not "
                          f"completed within one pass of {window} cycles")
        passes = 1
        while self.background and passes < max_passes:
            self.background = []
            await self.cycles(window)
            passes += 1
        self.sweep_enable = 0
        await self.drain()
        self._settled()
        self.log.info(f"sweep done after {passes} passes")
        self.check()

    def _due_actions(self):
        trial = copy.deepcopy(self.model)
        due = []
        for connection in sorted(self._sweep_connections()):
            result = trial.apply(SweepConn(tick=self.tick, connection=connection,
                                           ring_slots=self._slots_for(connection)))
            if self._observable(result):
                due.append((connection, None))
        for connection, msn in self._overflow_entries(trial):
            result = trial.apply(Expire(tick=self.tick, connection=connection, msn=msn,
                                        ring_slots=self._slots_for(connection)))
            if self._observable(result):
                due.append((connection, msn))
        return due

    def _settled(self):
        for connection in sorted(self._sweep_connections()):
            result = self.model.apply(SweepConn(tick=self.tick, connection=connection,
                                                ring_slots=self._slots_for(connection)))
            if self._observable(result):
                self.fail(f"sweep left connection {connection} undone: {self._brief(result)}")
        for connection, msn in self._overflow_entries(self.model):
            result = self.model.apply(Expire(tick=self.tick, connection=connection, msn=msn,
                                             ring_slots=self._slots_for(connection)))
            if self._observable(result):
                self.fail(f"sweep left overflow entry ({connection}, {msn}) undone: "
                          f"{self._brief(result)}")

    def _sweep_connections(self):
        connections = set(self.touched)
        for entry in self.model.home[self.lane]:
            if entry is not None:
                connections.add(entry.connection)
        return connections

    def _overflow_entries(self, model):
        entries = []
        for ways in model.overflow[self.lane]:
            for entry in ways:
                if entry is not None:
                    entries.append((entry.connection, entry.msn))
        return entries

    def _slots_for(self, connection):
        queue = self.model.context(connection).queue
        return min(3, self.credits[queue])

    @staticmethod
    def _observable(result):
        return bool(result.records or result.ack or result.event is not None
                    or result.nak or result.ecc)

    @staticmethod
    def _brief(result):
        return (f"outcome {result.outcome}, records {result.records}, "
                f"event {result.event}, ack {result.ack}")

    # Cycle loop
    async def _loop(self):
        dut = self.dut
        while True:
            await FallingEdge(dut.clk)
            self.cycle += 1
            in_reset = self.reset_driven
            if not in_reset:
                self._respond()
            await ReadOnly()
            sample = self._sample()
            await RisingEdge(dut.clk)
            try:
                self._edge(sample, in_reset)
            except Exception as error:
                self.fail(f"bench error {type(error).__name__}: {error}")
            self._drive()

    # Pool side of the claim protocol, answered in the claim's own cycle
    def _respond(self):
        dut = self.dut
        cycle = self.cycle
        pop_valid = int(dut.pop_valid.value)
        pop_queue = int(dut.pop_queue.value)
        if self.select_driven:
            self._clear_select()
        if pop_valid and self.fifo[pop_queue]:
            dut.pop_buffer.value = self.fifo[pop_queue][0] >> 12

        # number this lane's claims, so that the other lane's events can be tied to them
        claiming = int(dut.claim_valid.value)
        if claiming:
            self.claim_count += 1
        events = self._other_now(claiming, int(dut.claim_next_valid.value))
        if self.out_space_claim is not None and claiming and self.claim_count >= self.out_space_claim:
            self.out_space = 1
            self.out_space_claim = None
        if events:
            self._respond_with_other(events, claiming, pop_valid, pop_queue)
            return

        if not claiming:
            return
        queue = int(dut.claim_queue.value)
        # operations between C and W count as taking their pop and two slots
        latency = self.latency or 1
        earlier = [self.claims.get(cycle - back) for back in range(1, latency)]
        earlier = [claim for claim in earlier if claim is not None and claim.queue == queue]
        pops = sum(claim.available for claim in earlier)
        pops += 1 if pop_valid and pop_queue == queue else 0
        available = int(len(self.fifo[queue]) - pops >= 1)
        reserved = 2 * len(earlier)
        if int(dut.reserve_valid.value) and int(dut.reserve_queue.value) == queue:
            reserved += int(dut.reserve_count.value)
        slots = max(0, min(3, self.credits[queue] - reserved))
        dut.pop_available.value = available
        dut.slots_available.value = slots
        plan = self.select_plan.popleft() if self.select_plan else None
        if plan is not None:
            slots = self._drive_select(plan)
        self.claims[cycle] = self._claim(queue, available, slots)
        self.claims.pop(cycle - 64, None)

    def _claim(self, queue, available, slots):
        dut = self.dut
        return Claim(queue=queue, available=available, slots=slots,
                     records=int(dut.claim_records.value), pop=int(dut.claim_pop.value),
                     close=int(dut.claim_close.value), void=int(dut.claim_void.value))

    # Lane 1 selects its slot answer by lane 0's claim in the same cycle
    def _drive_select(self, plan):
        dut = self.dut
        dut.slots_available.value = plan["none"]
        dut.slots_after_one.value = plan["one"]
        dut.slots_after_two.value = plan["two"]
        dut.lane0_claim_records.value = plan["records"]
        dut.lane0_claim_pop.value = plan["pop"]
        dut.lane0_claim_close.value = plan["close"]
        dut.lane0_claim_void.value = plan["void"]
        dut.lane0_pop_available.value = plan["available"]
        self.select_driven = True
        return plan[lane0_take(plan)]

    def _clear_select(self):
        dut = self.dut
        for name in ("slots_after_one", "slots_after_two", "lane0_claim_records",
                     "lane0_claim_pop", "lane0_claim_close", "lane0_claim_void",
                     "lane0_pop_available"):
            getattr(dut, name).value = 0
        self.select_driven = False

    def _other_now(self, claiming, claim_next):
        keys = []
        if claiming:
            keys.append((self.claim_count, 0))
        if claim_next:
            keys.append((self.claim_count + 1, -1))
        if self.claim_before is not None:
            keys.append((self.claim_before, 1))
        self.claim_before = self.claim_count if claiming else None
        events = []
        for key in keys:
            events.extend(self.other_events.pop(key, []))
        return events

    # Pool answer with claims, pops and reservations of the other lane. Pops
    # and reservations in W go first, then the claims of this cycle, lane 0
    # before lane 1 (rule L6 of the lane model).
    def _respond_with_other(self, events, claiming, pop_valid, pop_queue):
        dut = self.dut
        cycle = self.cycle
        queue = int(dut.claim_queue.value) if claiming else events[0][1]
        latency = self.latency or 1
        earlier = [self.claims.get(cycle - back) for back in range(1, latency)]
        earlier = [claim for claim in earlier if claim is not None and claim.queue == queue]

        other_pops = 0
        other_reserve = 0
        other_claims = 0
        for kind, event_queue, count in events:
            if kind == "pop":
                if not self.other_heads:
                    self.log.info("other lane pop skipped, it was offered no descriptor")
                    continue
                self.other_heads -= 1
                other_pops += 1
            elif kind == "reserve":
                offered = self.other_slots.popleft() if self.other_slots else 0
                if count > offered:
                    self.log.info(f"other lane reserve {count} skipped, it was offered "
                                  f"{offered} slots")
                    continue
                other_reserve += count
            elif kind == "claim":
                other_claims += 1
        heads = len(self.fifo[queue]) - sum(claim.available for claim in earlier)
        heads -= 1 if pop_valid and pop_queue == queue else 0
        heads -= other_pops + self.other_heads
        slots = self.credits[queue] - 2 * len(earlier) - other_reserve
        slots -= sum(self.other_slots)
        if int(dut.reserve_valid.value) and int(dut.reserve_queue.value) == queue:
            slots -= int(dut.reserve_count.value)

        def other_claim():
            nonlocal heads, slots
            offered_head = int(heads >= 1)
            offered_slots = max(0, min(2, slots))
            self.other_heads += offered_head
            self.other_slots.append(offered_slots)
            heads -= offered_head
            slots -= 2
            self.log.info(f"other lane claims queue {queue}: head {offered_head}, "
                          f"slots {offered_slots}")

        if self.lane == 1:
            for _ in range(other_claims):
                other_claim()
        if claiming:
            available = int(heads >= 1)
            granted = max(0, min(3, slots))
            dut.pop_available.value = available
            dut.slots_available.value = granted
            self.claims[cycle] = self._claim(queue, available, granted)
            self.claims.pop(cycle - 64, None)
            heads -= available
            slots -= 2
            self.log.info(f"claim {self.claim_count} of queue {queue}: pop_available "
                          f"{available}, slots_available {granted}")
        if self.lane == 0:
            for _ in range(other_claims):
                other_claim()
        self.other_done.append((queue, other_pops, other_reserve))

    def _apply_other(self):
        for queue, pops, reserve in self.other_done:
            for _ in range(pops):
                if not self.fifo[queue]:
                    self.fail(f"other lane pops empty queue {queue}")
                    break
                self.fifo[queue].popleft()
                self.model.pops[queue].popleft()
            self.credits[queue] -= reserve
            if self.credits[queue] < 0:
                self.fail(f"queue {queue} reserved beyond its ring by the other lane")
        self.other_done = []

    def _sample(self):
        dut = self.dut
        s = Sample()
        s.pkt_ready = int(dut.pkt_ready.value)
        s.cmd_ready = int(dut.cmd_ready.value)
        s.move_valid = int(dut.move_valid.value)
        if s.move_valid:
            s.move_port = int(dut.move_port.value)
            s.move_frame_pointer = int(dut.move_frame_pointer.value)
            s.move_length = int(dut.move_length.value)
            s.move_address = int(dut.move_address.value)
            # insert the popped buffer as the mover does
            if int(dut.move_pop.value):
                s.move_address |= int(dut.pop_buffer.value) << 12
            s.move_record = int(dut.move_record.value)
        s.record_valid = int(dut.record_valid.value)
        s.record2_valid = int(dut.record2_valid.value)
        if s.record_valid or s.record2_valid:
            # insert the popped buffer as the completion writer does
            buffer = int(dut.pop_buffer.value) << 64
            s.record_data = int(dut.record_data.value)
            if int(dut.record_pop.value):
                s.record_data = s.record_data & ~(0x1FFFF << 64) | buffer
            s.record2_data = int(dut.record2_data.value)
            if int(dut.record2_pop.value):
                s.record2_data = s.record2_data & ~(0x1FFFF << 64) | buffer
            s.record_queue = int(dut.record_queue.value)
        s.nak_valid = int(dut.nak_valid.value)
        if s.nak_valid:
            s.nak = (int(dut.nak_reason.value), int(dut.nak_port.value),
                     int(dut.nak_connection.value), int(dut.nak_msn.value),
                     int(dut.nak_offset.value), int(dut.nak_length.value),
                     int(dut.nak_payload_length.value), int(dut.nak_base.value))
        s.ack_valid = int(dut.ack_valid.value)
        if s.ack_valid:
            s.ack = (int(dut.ack_connection.value), int(dut.ack_base.value),
                     int(dut.ack_bitmap.value), int(dut.ack_request.value))
        s.stat_valid = int(dut.stat_valid.value)
        if s.stat_valid:
            s.stat = (int(dut.stat_connection.value), int(dut.stat_event.value))
        s.ecc_corrected = int(dut.ecc_corrected.value)
        s.ecc_uncorrected = int(dut.ecc_uncorrected.value)
        if s.ecc_corrected or s.ecc_uncorrected:
            s.ecc_connection = int(dut.ecc_connection.value)
        s.cmd_done_valid = int(dut.cmd_done_valid.value)
        if s.cmd_done_valid:
            s.cmd_done_status = int(dut.cmd_done_status.value)
            s.cmd_done_context = int(dut.cmd_done_context.value)
        s.reserve_valid = int(dut.reserve_valid.value)
        if s.reserve_valid:
            s.reserve_queue = int(dut.reserve_queue.value)
            s.reserve_count = int(dut.reserve_count.value)
        s.pop_valid = int(dut.pop_valid.value)
        if s.pop_valid:
            s.pop_queue = int(dut.pop_queue.value)
        return s

    # Everything that happens at the rising edge that ends the cycle
    def _edge(self, s, in_reset):
        cycle = self.cycle
        if in_reset:
            self._reset_cycle(s)
            return

        # handshakes
        if self.pkt_driven and s.pkt_ready:
            item = self.pkt_queue.popleft()
            item.accepted = cycle
            self.pending_packets.append(item)
            self.accept_cycles.append((cycle, item.connection))
            self.pkt_driven = False
        if self.cmd_driven and s.cmd_ready:
            item = self.cmd_queue.popleft()
            item.accepted = cycle
            item.base = self.model.context(item.connection).base
            self.pending_commands.append(item)
            self.cmd_driven = False

        # back-pressure: at most 8 operations may finish after out_space falls
        if self.out_space:
            self.out_low_outputs = 0
        elif s.any_output():
            self.out_low_outputs += 1
            if self.out_low_outputs > OUT_SPACE_DEPTH:
                self.fail(f"{self.out_low_outputs} operations finished while out_space was 0")

        # stage W
        if s.any_output():
            self.quiet = 0
            self._commit(s)
        else:
            self.quiet += 1
            self._claim_without_operation()

        # pool effects at the edge that ends W
        if s.pop_valid:
            if not self.fifo[s.pop_queue]:
                self.fail(f"pop of empty queue {s.pop_queue}")
            else:
                self.fifo[s.pop_queue].popleft()
        if s.reserve_valid:
            self.credits[s.reserve_queue] -= s.reserve_count
            if self.credits[s.reserve_queue] < 0:
                self.fail(f"queue {s.reserve_queue} reserved beyond its ring")
        self._apply_other()

        self.sweep_off_cycles = 0 if self.sweep_enable else self.sweep_off_cycles + 1

    def _reset_cycle(self, s):
        self.reset_cycle += 1
        if s.pkt_ready or s.cmd_ready:
            self.fail("pkt_ready or cmd_ready high while reset is asserted")
        # the first reset cycle still shows the last W stage of the old run
        if self.reset_cycle > 1 and s.any_output():
            self.fail("output pulse while reset is asserted")
        self.reset_left -= 1
        if self.reset_left == 0:
            waiting_packets = list(self.pkt_queue)
            waiting_commands = list(self.cmd_queue)
            self._fresh_state()
            self.pkt_queue.extend(waiting_packets)
            self.cmd_queue.extend(waiting_commands)
            for item in waiting_packets + waiting_commands:
                self.touched.add(item.connection)
            for queue, count in self.posts_after_reset:
                self.post(queue, count)
            self.posts_after_reset = []

    def _claim_without_operation(self):
        if self.latency is None or self.sweep_off_cycles < 64:
            return
        claim = self.claims.get(self.cycle - self.latency)
        if claim is not None and not claim.used:
            self.fail(f"claim of queue {claim.queue} with no operation in W")

    def _drive(self):
        dut = self.dut
        self.reset_driven = self.reset_left > 0
        dut.reset.value = int(self.reset_driven)
        dut.tick.value = self.tick
        dut.sweep_enable.value = self.sweep_enable
        dut.out_space.value = self.out_space

        if self.inject_request is not None and not self.reset_left:
            connection, double = self.inject_request
            dut.inject_arm.value = 1
            dut.inject_connection.value = connection
            dut.inject_double.value = double
            self.inject_request = None
        else:
            dut.inject_arm.value = 0

        if not self.pkt_driven and self.pkt_queue:
            if self.rng is None or self.rng.random() >= self.pkt_gap:
                item = self.pkt_queue[0]
                dut.pkt_port.value = item.port
                dut.pkt_connection.value = item.connection
                dut.pkt_msn.value = item.msn
                dut.pkt_offset.value = item.offset
                dut.pkt_length.value = item.length
                dut.pkt_payload_length.value = len(item.payload)
                dut.pkt_frame_pointer.value = item.pointer
                dut.pkt_flags.value = item.flags
                self.pkt_driven = True
        dut.pkt_valid.value = int(self.pkt_driven)

        if not self.cmd_driven and self.cmd_queue:
            item = self.cmd_queue[0]
            dut.cmd_opcode.value = int(item.opcode)
            dut.cmd_connection.value = item.connection
            dut.cmd_queue.value = item.queue
            self.cmd_driven = True
        dut.cmd_valid.value = int(self.cmd_driven)

    # Scoreboard: one operation in W
    def _commit(self, s):
        cycle = self.cycle
        latency = self.latency or 1
        claim = self.claims.get(cycle - latency)
        if claim is not None:
            claim.used = True
        fifo_empty = not (claim and claim.available)
        ring_slots = claim.slots if claim else 0

        if s.move_valid and s.cmd_done_valid:
            self.fail("move and cmd_done in one cycle")
            return
        item = None
        if s.move_valid:
            if not self.pending_packets:
                self.fail("move with no packet in flight")
                return
            item = self.pending_packets.popleft()
            connection = item.connection
            op = Packet(tick=self.tick, port=item.port, connection=connection,
                        msn=item.msn, offset=item.offset, length=item.length,
                        payload=item.payload, flags=item.flags,
                        fifo_empty=fifo_empty, ring_slots=ring_slots)
        elif s.cmd_done_valid:
            if not self.pending_commands:
                self.fail("cmd_done with no command in flight")
                return
            item = self.pending_commands.popleft()
            connection = item.connection
            op = Host(tick=self.tick, opcode=item.opcode, connection=connection,
                      queue=item.queue, ring_slots=ring_slots)

            # a CLOSE may give up while packets move base under it
            if item.opcode == HostOp.CLOSE and s.cmd_done_status == COMMAND_STATUS[Outcome.RETRY]:
                op.close_base = item.base
        else:
            op = self._background(s, ring_slots)
            if op is None:
                return
            connection = op.connection

        self._measure_latency(item, claim)
        op.ecc = self._ecc_before(connection)
        context = self.model.context(connection)
        if (claim is not None and context.state == State.OPEN and claim.queue != context.queue
                and not (isinstance(op, Host) and op.opcode == HostOp.OPEN)):
            self.fail(f"claim of queue {claim.queue} for connection {connection} "
                      f"of queue {context.queue}")
        context_before = context.pack()
        popped_before = {queue: len(addresses) for queue, addresses in self.model.popped.items()}
        result = self.model.apply(op)
        self.committed_ops += 1
        if item is not None:
            item.result = result
            item.committed = cycle
        else:
            self.background.append((connection, getattr(op, "msn", None)))
        self._ecc_after(connection, op, result, context_before)

        popped = None
        for queue, addresses in self.model.popped.items():
            if len(addresses) != popped_before.get(queue, 0):
                popped = (queue, addresses[-1])
        self.history.append((cycle, op, result, s, popped))
        if item is not None:
            item.claim = claim
        self._compare(op, item, result, s, claim, popped)
        if claim is not None:
            self._check_claim(op, result, claim, popped)

    # The claim in C2 states exactly what the operation takes with its answers
    def _check_claim(self, op, result, claim, popped):
        name = f"{type(op).__name__} c{op.connection}"
        if isinstance(op, Packet):
            name += f" msn {op.msn} offset {op.offset}"
        void = isinstance(op, Packet) and (
            result.outcome == Outcome.DROP
            or result.nak is not None and result.nak.reason == NakReason.WINDOW)
        problems = []
        if claim.void != int(void):
            problems.append(f"claim_void {claim.void}, the packet is "
                            f"{'void' if void else 'not void'} ({self._brief(result)})")
        if not void:
            taken = slots_taken(claim)
            if len(result.records) != taken:
                problems.append(f"claim_records {claim.records}, claim_pop {claim.pop}, "
                                f"claim_close {claim.close} with pop_available {claim.available} "
                                f"and {claim.slots} slots take {taken}, the operation makes "
                                f"{len(result.records)} records")
            pops = bool(claim.pop and claim.available and claim.slots >= claim.records)
            if pops != (popped is not None):
                problems.append(f"claim_pop {claim.pop} with pop_available {claim.available} "
                                f"and {claim.slots} slots for {claim.records} records, the "
                                f"operation {'pops' if popped else 'does not pop'}")
        self.claim_checks += 1
        for problem in problems:
            self.fail(f"{name}: {problem}")

    def _background(self, s, ring_slots):
        connections = set()
        records = self._records(s)
        for value in records:
            connections.add((value >> 11) & 0xFFF)
        if s.stat_valid:
            connections.add(s.stat[0])
        if s.ack_valid:
            connections.add(s.ack[0])
        if s.ecc_corrected or s.ecc_uncorrected:
            connections.add(s.ecc_connection)
        if s.nak_valid:
            self.fail(f"NAK {s.nak} with no packet in W")
        if len(connections) != 1:
            self.fail(f"background operation with outputs for connections "
                      f"{sorted(connections)} ({s})")
            return None
        connection = connections.pop()
        if (connection & 1) != self.lane:
            self.fail(f"background operation on connection {connection} of the other lane")
            return None

        # a TIMEOUT of an overflow entry comes from an EXPIRE
        for value in records:
            if (value >> 1) & 3 == RecordType.MESSAGE and (value >> 3) & 0xF == 1:
                msn = (value >> 32) & 0xFFFFFFFF
                home = self.model.home[self.lane][home_index(connection)]
                in_home = home is not None and home.connection == connection and home.msn == msn
                ways = self.model.overflow[self.lane][overflow_set(connection, msn)]
                in_ways = any(way is not None and way.connection == connection
                              and way.msn == msn for way in ways)
                if in_ways and not in_home:
                    return Expire(tick=self.tick, connection=connection, msn=msn,
                                  ring_slots=ring_slots)
        return SweepConn(tick=self.tick, connection=connection, ring_slots=ring_slots)

    def _measure_latency(self, item, claim):
        # take the claim-to-W distance from an operation that was alone in the lane
        if self.latency is not None or item is None:
            return
        if self.pending_packets or self.pending_commands:
            return
        recent = [back for back in (1, 2, 3) if (self.cycle - back) in self.claims]
        if len(recent) == 1:
            self.latency = recent[0]
            self.log.info(f"claim to W distance is {self.latency} cycles")

    # ECC injection: the write after the arm flips bits, the read after it sees them
    def _ecc_before(self, connection):
        state = self.injection.get(connection)
        if state and state[0] == "flipped":
            return state[1]
        return None

    def _ecc_after(self, connection, op, result, context_before):
        state = self.injection.get(connection)
        if not state:
            return
        if state[0] == "armed":
            if self.model.context(connection).pack() == context_before:
                raise BenchError("the operation after an injection arm must change the context")
            state[0] = "flipped"
        elif state[1] == "single" or any(
                record.type == RecordType.CONN_LOST for record in result.records):
            del self.injection[connection]

    # Output comparison
    def _records(self, s):
        records = []
        if s.record_valid:
            records.append(s.record_data)
        if s.record2_valid:
            records.append(s.record2_data)
        return records

    def _compare(self, op, item, result, s, claim, popped):
        name = f"{type(op).__name__} c{op.connection}"
        if isinstance(op, Packet):
            name += f" msn {op.msn} offset {op.offset} len {op.length} P {len(op.payload)}"
        problems = []

        def expect(field, got, want):
            if got != want:
                problems.append(f"{field} is {got!r}, model says {want!r}")

        # move or discard
        if isinstance(op, Packet):
            move = result.move
            expect("move_port", s.move_port, move.port)
            expect("move_frame_pointer", s.move_frame_pointer, item.pointer)
            expect("move_length", s.move_length, move.length)
            if move.length:
                expect("move_address", hex(s.move_address), hex(move.address))
            expect("move_record", s.move_record, int(bool(result.records)))

        # records
        got = self._records(s)
        if s.record2_valid and not s.record_valid:
            problems.append("record2_valid without record_valid")
        want = [record_value(record) for record in result.records]
        if len(got) != len(want):
            problems.append(f"{len(got)} records, model says {len(want)}: got "
                            f"{[describe_record(value) for value in got]}, want "
                            f"{result.records}")
        else:
            for index, (value, wanted) in enumerate(zip(got, want)):
                if value & ~1 != wanted & ~1:
                    problems.append(f"record {index + 1} is {describe_record(value)}, "
                                    f"model says {describe_record(wanted)}")
            if want:
                expect("record_queue", s.record_queue, result.records[0].queue)

        # ring slot reservation
        expect("reserve_valid", s.reserve_valid, int(bool(want)))
        if want and s.reserve_valid:
            expect("reserve_count", s.reserve_count, len(want))
            expect("reserve_queue", s.reserve_queue, result.records[0].queue)
            if claim is None or s.reserve_count > claim.slots or claim.queue != s.reserve_queue:
                problems.append(f"reserved {s.reserve_count} of queue {s.reserve_queue} "
                                f"beyond the slots claimed ({claim})")

        # descriptor pop
        expect("pop_valid", s.pop_valid, int(popped is not None))
        if popped and s.pop_valid:
            expect("pop_queue", s.pop_queue, popped[0])
            head = self.fifo[s.pop_queue][0] if self.fifo[s.pop_queue] else None
            expect("popped buffer", head, popped[1])
            if claim is None or not claim.available or claim.queue != s.pop_queue:
                problems.append(f"pop of queue {s.pop_queue} without pop_available ({claim})")

        # NAK
        if result.nak:
            nak = result.nak
            expect("nak", s.nak, (int(nak.reason), nak.port, nak.connection, nak.msn,
                                  nak.offset, nak.length, nak.payload_length, nak.base))
        else:
            expect("nak_valid", s.nak_valid, 0)

        # ACK request
        if result.ack:
            ack = result.ack
            expect("ack", s.ack, (ack.connection, ack.base, ack.bitmap, int(ack.immediate)))
        else:
            expect("ack_valid", s.ack_valid, 0)

        # statistics
        if result.event is not None:
            expect("stat", s.stat, (op.connection, int(result.event)))
        else:
            expect("stat_valid", s.stat_valid, 0)

        # ECC reports
        expect("ecc_corrected", s.ecc_corrected, int(result.ecc == "corrected"))
        expect("ecc_uncorrected", s.ecc_uncorrected, int(result.ecc == "uncorrected"))
        if result.ecc:
            expect("ecc_connection", s.ecc_connection, op.connection)

        # command result
        if isinstance(op, Host):
            status = COMMAND_STATUS.get(result.outcome)
            expect("cmd_done_status", s.cmd_done_status, status)
            if op.opcode == HostOp.READ and result.context is not None:
                expect("cmd_done_context", hex(s.cmd_done_context), hex(result.context))
        else:
            expect("cmd_done_valid", s.cmd_done_valid, 0)
        if not isinstance(op, Packet):
            expect("move_valid", s.move_valid, 0)

        for problem in problems:
            self.fail(f"{name}: {problem}")
