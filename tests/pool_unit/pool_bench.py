# Pool and writer bench
import random
from collections import deque

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, ReadOnly, RisingEdge, Timer
from cocotb.utils import get_sim_time

CORE_PERIOD_PS = 11112
SYS_PERIOD_PS = 8000
TICK_CYCLES = 90
QUEUES = 16
STREAMS = 4

TYPE_MESSAGE, TYPE_CLOSE, TYPE_LOST = 0, 1, 2
STATUS_OK, STATUS_TIMEOUT, STATUS_FORCED, STATUS_ECC = 0, 1, 5, 4


class BenchFailure(AssertionError):
    pass


def parity(value):
    return bin(value).count("1") & 1


def channel_of(address):
    return parity((address >> 6) & 0x7F)


def host_address_of_line(channel, line):
    # line is L[27:6] = A[28:7], and A[6] follows from the channel parity
    return (line << 7) | ((channel ^ parity(line & 0x3F)) << 6)


def beat_location(address):
    local = ((address >> 7) << 6) | (address & 0x3F)
    return channel_of(address), local >> 3


def make_record(kind, status, queue, connection, word1=0, word2=0, word3=0):
    word0 = (kind << 1) | (status << 3) | (queue << 7) | (connection << 11)
    return word0 | (word1 << 32) | (word2 << 64) | (word3 << 96)


def record_type(data):
    return (data >> 1) & 3


def record_status(data):
    return (data >> 3) & 0xF


def record_queue(data):
    return (data >> 7) & 0xF


def record_connection(data):
    return (data >> 11) & 0xFFF


def record_buffer(data):
    return (data >> 64) & 0x1FFFF


def field(value, index, width):
    return (value >> (index * width)) & ((1 << width) - 1)


def pack(values, width):
    result = 0
    for index, value in enumerate(values):
        result |= (value & ((1 << width) - 1)) << (index * width)
    return result


class QueueSetup:
    def __init__(self, dring_base, dring_log2, cring_base, cring_log2,
                 count=0, age=0, enable=True):
        self.dring_base = dring_base
        self.dring_log2 = dring_log2
        self.cring_base = cring_base
        self.cring_log2 = cring_log2
        self.count = count
        self.age = age
        self.enable = enable


def default_setup(queues, dring_log2=5, cring_log2=4, count=0, age=0):
    setup = {}
    for q in queues:
        setup[q] = QueueSetup(0x0100000 + q * 0x10000, dring_log2,
                              0x0400000 + q * 0x10000 + 0x40 * q, cring_log2, count, age)
    return setup


CLAIM_RECORDS = {"packet": 2, "lost": 1, "sweep": 1, "probe": 2, "quiet": 0}


class Op:
    """One lane operation from stage I to stage W."""

    def __init__(self, lane, connection, queue, kind="packet", want_pop=False,
                 records=0, port=None, at=None, force_close_popped=False, next_pop=None,
                 claim_records=None, early_queue=None, void=False, set_full=False):
        self.lane = lane
        self.connection = connection
        self.queue = queue
        self.kind = kind
        self.want_pop = want_pop
        self.want_records = records
        self.port = port
        self.at = at
        self.force_close_popped = force_close_popped
        self.void = void
        self.set_full = set_full

        # claim of stages E to C2
        self.claims = kind != "quiet"
        self.next_pop = want_pop if next_pop is None else next_pop
        if kind not in ("packet", "probe"):
            self.next_pop = False
        self.claim_records = CLAIM_RECORDS[kind] if claim_records is None else claim_records
        # a head is claimed in C2 only by an operation that pops it when both answers cover it
        self.claim_pop = self.next_pop and want_pop and not set_full
        if set_full:
            self.claim_records = 0
        self.claim_close = False
        self.early_queue = queue if early_queue is None else early_queue
        self.issue = None
        self.pop = False
        self.pop_expected = None
        self.records = []
        self.record_pops = []
        self.reserve = 0
        self.move_port = None
        self.available = None
        self.slots = None


class Lane:
    def __init__(self, index):
        self.index = index
        self.waiting = deque()
        self.pipeline = []
        self.buffers = {}

    def busy_connections(self):
        return {op.connection for op in self.pipeline}


class Bench:
    def __init__(self, dut, seed, setup, name="bench"):
        self.dut = dut
        self.rng = random.Random(seed)
        self.setup = setup
        self.name = name
        self.log = dut._log
        self.core_cycle = 0
        self.sys_cycle = 0
        self.in_reset = True
        self.reset_cycles = 0
        self.failure = None
        self.lanes = [Lane(0), Lane(1)]
        self.traffic = None
        self.exact_slots = False
        self.answer_log = None
        self.first_cycle_probe = None
        self.stray_beats = 0
        self.sdram_ready_rate = 0.8
        self.fetch_ready_rate = 0.7
        self.other_rate = 0.05
        self.stream_hold = [False] * STREAMS
        self.commit_delay = (4, 30)
        self.host_delay = {q: 20 for q in range(QUEUES)}
        self.host_batch = {q: 4 for q in range(QUEUES)}
        self.host_active = True
        self.beat1_same_address = None
        self.coverage = {}
        self.deferred = {}
        self.memory = {}
        self.handles = {}
        self.post_chunk = None
        self.written = {}
        self.junk = False
        self.record_space = None
        self.copy_ready = False
        self.disabled_cycle = {}
        self.override_cleared = {}
        self.clear_models()

    # signal access

    def handle(self, name):
        handle = self.handles.get(name)
        if handle is None:
            handle = getattr(self.dut, name)
            self.handles[name] = handle
        return handle

    def put(self, name, value):
        if self.written.get(name) != value:
            self.handle(name).value = value
            self.written[name] = value

    def get(self, name):
        return int(self.handle(name).value)

    # bookkeeping

    def fail(self, message):
        text = f"{self.name} core cycle {self.core_cycle}: {message}"
        if self.failure is None:
            self.failure = text
            self.log.error(text)
        raise BenchFailure(text)

    def defer(self, kind, message):
        # keep running so that later checks still see the traffic, fail at the end
        if kind not in self.deferred:
            self.deferred[kind] = f"core cycle {self.core_cycle}: {message}"
            self.log.error(f"{self.name}: {message} (reported at the end of the test)")
        self.count(f"violations of {kind}")

    def count(self, key, amount=1):
        self.coverage[key] = self.coverage.get(key, 0) + amount

    def clear_models(self):
        for lane in self.lanes:
            lane.waiting.clear()
            lane.pipeline = []
            lane.buffers = {}
        self.producer = [0] * QUEUES
        self.posted = [dict() for _ in range(QUEUES)]
        self.to_post = [0] * QUEUES
        self.doorbells = deque()
        self.last_doorbell = [-10**9] * QUEUES
        self.consumer_seen = [0] * QUEUES
        self.consumer_raw = [0] * QUEUES
        self.popped = [0] * QUEUES
        self.last_pool_change = [-10**9] * QUEUES
        self.fetch_open = None
        self.fetch_done = []
        self.fetch_beats = deque()
        self.delivered = [0] * QUEUES
        self.fetches = [0] * QUEUES
        self.reserved = [0] * QUEUES
        self.assigned = [0] * QUEUES
        self.host_consumer = [0] * QUEUES
        self.host_changed = [-10**9] * QUEUES
        self.host_next = [0] * QUEUES
        self.consumer_override = {}
        self.expected_records = deque()
        self.expected_by_slot = [dict() for _ in range(QUEUES)]
        self.committed_records = [0] * QUEUES
        self.producer_seen = [0] * QUEUES
        self.producer_raw = [0] * QUEUES
        self.producer_events = [[] for _ in range(QUEUES)]
        self.toggle_events = [[] for _ in range(QUEUES)]
        self.toggle_last = None
        self.moves_issued = [0] * STREAMS
        self.move_times = [deque() for _ in range(STREAMS)]
        self.moves_committed = [0] * STREAMS
        self.transfers = [deque(), deque()]
        self.transfer_count = [0, 0]
        self.committed_count = [0, 0]
        self.write_beat = None
        self.copy = [dict(), dict()]
        self.copy_checks = []
        self.moved_written = [0] * QUEUES
        self.moved_released = [0] * QUEUES
        self.w_outputs = [None, None]
        self.offers_in_c2 = []
        self.tie_limit = None
        self.last_pop = {}
        self.fetch_request_held = None
        self.enabled_since = [0] * QUEUES

    # configuration

    def drive_config(self):
        dut = self.dut
        enable = 0
        dring_base = [0] * QUEUES
        dring_log2 = [4] * QUEUES
        cring_base = [0] * QUEUES
        cring_log2 = [4] * QUEUES
        count = [0] * QUEUES
        age = [0] * QUEUES
        for q, setup in self.setup.items():
            enable |= int(setup.enable) << q
            dring_base[q] = setup.dring_base >> 6
            dring_log2[q] = setup.dring_log2
            cring_base[q] = setup.cring_base >> 6
            cring_log2[q] = setup.cring_log2
            count[q] = setup.count
            age[q] = setup.age
        self.put("queue_enable", enable)
        self.put("dring_base", pack(dring_base, 23))
        self.put("dring_log2", pack(dring_log2, 4))
        self.put("cring_base", pack(cring_base, 23))
        self.put("cring_log2", pack(cring_log2, 4))
        self.put("moderation_count", pack(count, 12))
        self.put("moderation_age", pack(age, 10))

    def set_enable(self, queue, enable):
        self.setup[queue].enable = enable
        if enable:
            self.enabled_since[queue] = self.core_cycle
        else:
            self.disabled_cycle[queue] = self.core_cycle
        self.drive_config()

    def enabled(self, queue):
        return queue in self.setup and self.setup[queue].enable

    def ring_size(self, queue):
        return 1 << self.setup[queue].cring_log2

    # start-up

    async def start(self):
        dut = self.dut

        # hold reset and idle inputs from the first edge, as the random initial values would
        # otherwise reach the RTL checks
        self.drive_config()
        self.idle_core_inputs()
        self.idle_sys_inputs()
        self.put("core_reset", 1)
        self.put("sys_reset", 1)
        await Timer(1, unit="ps")
        cocotb.start_soon(Clock(dut.core_clock, CORE_PERIOD_PS, unit="ps").start())
        cocotb.start_soon(Clock(dut.sys_clock, SYS_PERIOD_PS, unit="ps").start())
        cocotb.start_soon(self.core_loop())
        cocotb.start_soon(self.sys_loop())
        for _ in range(8):
            await RisingEdge(dut.core_clock)
        await self.release_reset()

    async def release_reset(self):
        self.in_reset = False
        await RisingEdge(self.dut.core_clock)
        start = self.core_cycle
        while not self.copy_ready:
            await RisingEdge(self.dut.core_clock)
            self.check_failure()
            if self.core_cycle - start > 2200:
                self.fail("copy_ready did not rise within 2,200 cycles of reset")
        self.log.info(f"{self.name}: copy_ready after {self.core_cycle - start} cycles")
        for q in self.setup:
            self.enabled_since[q] = start

    async def reset_datapath(self, hold=12, probe=None):
        self.log.info(f"{self.name}: data-path reset at core cycle {self.core_cycle}")
        self.in_reset = True
        await RisingEdge(self.dut.core_clock)
        self.clear_models()
        for q in self.setup:
            self.clear_ring(q)
        if probe:
            self.write_descriptors(probe["doorbell"][0], probe["doorbell"][1])
        for _ in range(hold - 1):
            await RisingEdge(self.dut.core_clock)
        self.first_cycle_probe = probe
        await self.release_reset()

    def clear_ring(self, queue):
        setup = self.setup[queue]
        for slot in range(self.ring_size(queue)):
            address = setup.cring_base + 16 * slot
            self.memory[address >> 3] = 0
            self.memory[(address >> 3) + 1] = 0

    def state_summary(self):
        waiting = [len(lane.waiting) for lane in self.lanes]
        pipeline = [len(lane.pipeline) for lane in self.lanes]
        front = (self.expected_records[0][:2] + self.expected_records[0][5:]) if self.expected_records else None
        behind = [sum(1 for r in list(self.expected_records)[1:] if r[0] == q) for q in range(4)]
        return (f"record_space {self.record_space} copy_ready {self.copy_ready} waiting {waiting} "
                f"in pipeline {pipeline} records due {len(self.expected_records)} next {front} behind it {behind} "
                f"moves issued {self.moves_issued} committed {self.moves_committed} "
                f"assigned {self.assigned[:4]} visible {self.producer_seen[:4]} "
                f"host consumer {self.host_consumer[:4]} held {self.stream_hold} "
                f"record_write_valid {self.get('record_write_valid')} "
                f"stream_committed {self.get('stream_committed'):016x} "
                f"sdram committed {self.committed_count} transfers {self.transfer_count} "
                f"ring_full {self.get('ring_full'):04x} pending transfers {[list(t) for t in self.transfers]} "
                f"now {get_sim_time('ps')} sdram_committed_a {self.get('sdram_committed_a')}")

    def check_moved_deadlock(self):
        if not self.expected_records or not self.expected_records[0][5]:
            return
        queue, index = self.expected_records[0][:2]
        behind = sum(1 for r in list(self.expected_records)[1:] if r[0] == queue)
        free = self.ring_size(queue) - (index - self.host_consumer[queue]) - behind
        if self.host_consumer[queue] == index:
            self.fail(f"deadlock: CONN_LOST record {index} moved to queue {queue} waits for free slots, "
                      f"while {behind} records reserved on queue {queue} after it wait behind it "
                      f"({free} slots free, the host has taken every visible record)")

    def check_failure(self):
        if self.failure is not None:
            raise BenchFailure(self.failure)

    async def cycles(self, count):
        for _ in range(count):
            await RisingEdge(self.dut.core_clock)
        self.check_failure()

    async def wait_for(self, condition, limit, what):
        start = self.core_cycle
        while not condition():
            await RisingEdge(self.dut.core_clock)
            self.check_failure()
            if self.core_cycle - start > limit:
                self.log.info(f"{self.name}: state: {self.state_summary()}")
                self.check_moved_deadlock()
                self.fail(f"timed out after {limit} cycles waiting for {what}")

    # host side

    def post(self, queue, count, junk=False):
        self.to_post[queue] += count
        self.junk = junk or self.junk

    def write_descriptors(self, queue, count):
        setup = self.setup[queue]
        size = 1 << setup.dring_log2
        for _ in range(count):
            index = self.producer[queue]
            buffer = self.rng.getrandbits(17)
            word = buffer << 12
            if self.junk:
                word |= self.rng.getrandbits(12) | (self.rng.getrandbits(35) << 29)
            self.posted[queue][index] = buffer
            self.memory[(setup.dring_base + 8 * (index % size)) >> 3] = word
            self.producer[queue] += 1

    def host_post(self):
        for q in self.setup:
            if self.to_post[q] == 0 or not self.setup[q].enable:
                continue
            size = 1 << self.setup[q].dring_log2
            room = size - (self.producer[q] - self.consumer_seen[q])
            if room <= 0:
                continue
            number = min(self.to_post[q], room, self.post_chunk or self.rng.randint(1, 9))
            self.write_descriptors(q, number)
            self.to_post[q] -= number
            self.doorbells.append((q, self.producer[q] & 0xFFFF))

    def host_consume(self):
        if not self.host_active:
            return
        for q in self.setup:
            if self.core_cycle < self.host_next[q] or q in self.consumer_override:
                continue
            setup = self.setup[q]
            size = self.ring_size(q)
            taken = 0
            while taken < self.host_batch[q]:
                index = self.host_consumer[q]
                address = setup.cring_base + 16 * (index % size)
                low = self.memory.get(address >> 3, 0)
                high = self.memory.get((address >> 3) + 1, 0)
                phase = 1 - ((index // size) & 1)
                if (low & 1) != phase:
                    break
                expected = self.expected_by_slot[q].get(index)
                data = low | (high << 64)
                if expected is None:
                    self.fail(f"queue {q} slot index {index} shows phase {phase} but no record was due")
                if data != expected:
                    self.fail(f"queue {q} record {index} reads {data:032x}, expected {expected:032x}")
                del self.expected_by_slot[q][index]
                self.host_consumer[q] += 1
                taken += 1
                self.count("records consumed")
            if taken:
                self.host_changed[q] = self.core_cycle
                self.host_next[q] = self.core_cycle + self.host_delay[q]

    # core clock loop

    def idle_core_inputs(self):
        dut = self.dut
        self.put("doorbell_valid", 0)
        self.put("doorbell_queue", 0)
        self.put("doorbell_producer", 0)
        for n in (0, 1):
            for name, value in (("claim_early_queue", 0), ("claim_next_valid", 0),
                                ("claim_next_pop", 0), ("claim_next_queue", 0), ("claim_valid", 0),
                                ("claim_queue", 0), ("claim_records", 0), ("claim_pop", 0),
                                ("claim_close", 0), ("claim_void", 0),
                                ("pop_valid", 0),
                                ("pop_queue", 0), ("connection", 0), ("reserve_valid", 0),
                                ("reserve_queue", 0), ("reserve_count", 0), ("move_valid", 0),
                                ("move_port", 0), ("record_valid", 0), ("record_data", 0),
                                ("record2_valid", 0), ("record2_data", 0), ("record_pop", 0),
                                ("record2_pop", 0)):
                self.put(f"lane{n}_{name}", value)
        self.put("cring_consumer", 0)

    def drive_consumers(self):
        values = [self.host_consumer[q] & 0xFFFF for q in range(QUEUES)]
        for q, value in self.consumer_override.items():
            values[q] = value
        self.put("cring_consumer", pack(values, 16))

    async def core_loop(self):
        dut = self.dut
        # drive on the falling edge, so that the rising edge takes the inputs in every simulator
        while True:
            await FallingEdge(dut.core_clock)
            self.core_cycle += 1
            if self.in_reset:
                self.reset_cycles += 1
                self.put("core_reset", 1)
                self.idle_core_inputs()
                await ReadOnly()
                self.copy_ready = False
                if self.reset_cycles > 2 and self.get("copy_ready"):
                    self.fail("copy_ready high during reset")
                continue
            first = self.reset_cycles > 0
            self.reset_cycles = 0
            self.put("core_reset", 0)
            try:
                self.core_drive(first)
                await ReadOnly()
                self.core_sample(first)
            except BenchFailure:
                await FallingEdge(dut.core_clock)
                self.idle_core_inputs()
                return

    def core_drive(self, first):
        dut = self.dut
        cycle = self.core_cycle

        # doorbells and consumer indices
        if first and self.first_cycle_probe:
            queue, producer = self.first_cycle_probe["doorbell"]
            self.put("doorbell_valid", 1)
            self.put("doorbell_queue", queue)
            self.put("doorbell_producer", producer)
            self.last_doorbell[queue] = cycle
        elif self.doorbells:
            queue, producer = self.doorbells.popleft()
            self.put("doorbell_valid", 1)
            self.put("doorbell_queue", queue)
            self.put("doorbell_producer", producer)
            self.last_doorbell[queue] = cycle
        else:
            self.put("doorbell_valid", 0)
        self.drive_consumers()

        # lane claims in stages E, C1 and C2, and stage W outputs
        for lane in self.lanes:
            n = lane.index
            if first and self.first_cycle_probe:
                probe = Op(n, 2 * 7 + n, self.first_cycle_probe["claim"], kind="probe", next_pop=True)
                probe.issue = cycle - 5
                lane.pipeline.append(probe)
            early = next_claim = claim = None
            for op in lane.pipeline:
                if op.issue + 4 == cycle:
                    early = op
                elif op.issue + 5 == cycle:
                    next_claim = op
                elif op.issue + 6 == cycle:
                    claim = op
            prefix = f"lane{n}_"

            # the early queue is read only with a claim in the next cycle, so it carries junk otherwise
            self.put(prefix + "claim_early_queue", early.early_queue if early else self.rng.getrandbits(4))
            claiming = next_claim is not None and next_claim.claims
            popping = next_claim is not None and next_claim.next_pop
            self.put(prefix + "claim_next_valid", int(claiming))
            self.put(prefix + "claim_next_pop", int(popping))
            self.put(prefix + "claim_next_queue", next_claim.queue if claiming or popping
                     else self.rng.getrandbits(4))
            if claim is not None and not claim.claims:
                claim = None
            self.put(prefix + "claim_valid", int(claim is not None))
            self.put(prefix + "claim_queue", claim.queue if claim else 0)
            self.put(prefix + "claim_records", claim.claim_records if claim else 0)
            self.put(prefix + "claim_pop", int(bool(claim and claim.claim_pop)))
            if claim is not None:
                # a packet that needs a head closes its current buffer when it is refused one
                claim.claim_close = claim.want_pop and lane.buffers.get(claim.connection) is not None
            self.put(prefix + "claim_close", int(bool(claim and claim.claim_close)))
            self.put(prefix + "claim_void", int(bool(claim and claim.void)))
            w = self.w_outputs[n]
            if w is not None and w.issue + 7 != cycle:
                w = None
            self.put(prefix + "pop_valid", int(bool(w and w.pop)))
            self.put(prefix + "pop_queue", w.queue if w and w.pop else 0)
            self.put(prefix + "connection", w.connection if w else 0)
            self.put(prefix + "reserve_valid", int(bool(w and w.reserve)))
            self.put(prefix + "reserve_queue", w.queue if w and w.reserve else 0)
            self.put(prefix + "reserve_count", w.reserve if w else 0)
            self.put(prefix + "move_valid", int(bool(w and w.move_port is not None)))
            self.put(prefix + "move_port", w.move_port if w and w.move_port is not None else 0)
            # send a record of the popped buffer with the buffer field 0 and its pop flag
            records = w.records if w else []
            pops = w.record_pops if w else []
            sent = [data & ~(0x1FFFF << 64) if pop else data for data, pop in zip(records, pops)]
            self.put(prefix + "record_valid", int(len(sent) > 0))
            self.put(prefix + "record_data", sent[0] if sent else 0)
            self.put(prefix + "record_pop", int(len(pops) > 0 and pops[0]))
            self.put(prefix + "record2_valid", int(len(sent) > 1))
            self.put(prefix + "record2_data", sent[1] if len(sent) > 1 else 0)
            self.put(prefix + "record2_pop", int(len(pops) > 1 and pops[1]))
            lane.claim = claim
            lane.w = w

    def core_sample(self, first):
        dut = self.dut
        cycle = self.core_cycle
        self.copy_ready = bool(self.get("copy_ready"))
        record_space = self.get("record_space")
        self.record_space = record_space
        if not record_space:
            self.count("cycles without record space")
        claims = [lane.claim for lane in self.lanes]

        # the answers are defined only with a claim in C2
        available = [self.get(f"lane{n}_pop_available") if claims[n] else 0 for n in (0, 1)]
        slots = [self.get(f"lane{n}_slots_available") if claims[n] else 0 for n in (0, 1)]
        ws = [lane.w for lane in self.lanes]

        if first and self.copy_ready:
            self.fail("copy_ready high in the first cycle after reset")
        self.check_probe(available, claims)

        # answers of this cycle before the stage W effects
        self.check_offers(claims, available)
        self.check_slot_bound(claims, slots, available)
        if self.answer_log is not None:
            self.answer_log.append((cycle, [c.queue if c else None for c in claims], available[:],
                                    [bool(w and w.pop) and w.queue for w in ws], slots[:],
                                    [bool(c and c.next_pop) for c in claims],
                                    [bool(c and self.pops_at_next_edge(c, slots[n], available[n]))
                                     for n, c in enumerate(claims)]))

        # handle copy presented for last cycle's CONN_LOST
        pending = [c for c in self.copy_checks if c[0] == cycle]
        self.copy_checks = [c for c in self.copy_checks if c[0] > cycle]
        for _, n, expected in pending:
            valid = self.get(f"lane{n}_copy_valid")
            queue = self.get(f"lane{n}_copy_queue")
            buffer = self.get(f"lane{n}_copy_buffer")
            if valid != int(expected[0]) or (valid and (queue, buffer) != (expected[1], expected[2])):
                self.fail(f"lane {n} handle copy shows valid {valid} queue {queue} buffer {buffer:05x}, "
                          f"expected {expected}")
            self.count("copy lookups")

        # stage W effects in record order
        self.stage_w(ws, dut)

        # status outputs
        self.sample_pool_status(dut)
        self.sample_writer_status(dut)

        # stage C2 decisions for next cycle's stage W
        decided = []
        for lane in self.lanes:
            op = lane.claim
            if op is None or op.kind == "probe":
                self.w_outputs[lane.index] = None
                continue
            self.decide(op, available[lane.index] and op.next_pop,
                        self.slots_taken(op, slots[lane.index], available[lane.index]), decided)
            decided.append(op)
            self.w_outputs[lane.index] = op

        self.check_tie_limit(claims, slots)

        # slots taken by the claims now in C2, netted by the writer next cycle
        self.offers_in_c2 = [(op.queue, self.slots_taken(op, slots[op.lane], available[op.lane]))
                             for op in claims if op]

        # retire stage W and issue at stage I
        for lane in self.lanes:
            lane.pipeline = [op for op in lane.pipeline if op.issue + 7 > cycle]
        if self.traffic is not None:
            self.traffic(self)
        for lane in self.lanes:
            self.issue(lane, record_space)

        # host
        self.host_post()
        self.host_consume()

    def check_probe(self, available, claims):
        # claims announced in the first cycle after a reset, answered in the second
        probes = [n for n in (0, 1) if claims[n] is not None and claims[n].kind == "probe"]
        for n in probes:
            if available[n]:
                self.fail(f"lane {n} pop_available in the second cycle after reset with nothing fetched")
        if probes:
            self.count("first-cycle accesses")
            self.first_cycle_probe = None

    def check_offers(self, claims, available):
        for n in (0, 1):
            op = claims[n]
            if op is not None and available[n] and not op.next_pop:
                self.defer("offers only to claims of a head",
                           f"lane {n} offered a head of queue {op.queue} without claim_next_pop")
        if claims[0] is None or claims[1] is None:
            return
        if claims[0].next_pop and claims[1].next_pop and claims[0].queue == claims[1].queue:
            if available[0] and available[1]:
                self.fail(f"both lanes offered a head of queue {claims[0].queue} for claims of one cycle")
            if available[0]:
                self.count("lane 1 refused for lane 0's head")

    def slots_taken(self, op, slots, available):
        # nothing for a void packet, the CLOSE of an operation refused its head, and all of
        # claim_records when they fit
        if op.void:
            return 0
        if not available and (op.claim_pop or op.claim_close):
            return int(op.claim_close and slots >= 1)
        return op.claim_records if slots >= op.claim_records else 0

    def pops_at_next_edge(self, op, slots, available):
        return bool(op.claim_pop and available and not op.void and slots >= op.claim_records)

    def check_slot_bound(self, claims, slots, available):
        # the writer's answer, netted as in its C1 cycle: credit after the reservations of
        # stage W, less the offers to the claims then in C2, and for lane 1 on a tie less what
        # lane 0 can take with its answers of this cycle
        for n in (0, 1):
            op = claims[n]
            if op is None:
                continue
            q = op.queue
            if not self.enabled(q):
                if slots[n] and self.core_cycle - self.disabled_at(q) > 6:
                    self.fail(f"lane {n} sees {slots[n]} slots on disabled queue {q}")
                continue
            free = self.ring_size(q) - (self.reserved[q] - self.moved_released[q] + self.moved_written[q]
                                        - self.host_consumer[q])
            offered = sum(count for queue, count in self.offers_in_c2 if queue == op.early_queue)
            value = free - offered
            tie = n == 1 and claims[0] is not None and claims[0].early_queue == op.early_queue
            ahead = self.slots_taken(claims[0], slots[0], available[0]) if tie else 0
            value -= ahead
            bound = max(0, min(3, value))
            corrected = op.early_queue != q
            if corrected:
                bound = 0
            if tie and not corrected:
                # the writer nets lane 1 by what lane 0 can take, so the bound of lane 1 is
                # the free slots less what lane 0 takes once it has decided
                self.tie_limit = (q, value + ahead)
            elif slots[n] > bound:
                self.fail(f"lane {n} sees {slots[n]} slots on queue {q}, at most {bound} are free "
                          f"({free} free, {offered} offered to claims in C2"
                          f"{f', lane 0 can take {ahead}' if tie else ''}"
                          f"{', the early queue was ' + str(op.early_queue) if corrected else ''})")
            if self.exact_slots and self.slots_settled(q):
                self.count("exact slot answers")
                if tie and value + ahead >= 3:
                    self.count("exact answers to a shared claim with three or more free")
                if tie and ahead < 2:
                    self.count("exact answers to a shared claim of fewer than two records")
                if corrected:
                    self.count("exact answers to a corrected queue field")
                if offered:
                    self.count("exact answers netting offers in C2")
                if slots[n] != bound:
                    self.defer(f"exact slots_available of lane {n}",
                               f"lane {n} sees {slots[n]} slots on queue {q}, expected {bound} "
                               f"({free} free, {offered} offered to claims in C2, "
                               f"lane 0 {'claims' if tie else 'does not claim'} the queue"
                               f"{', early queue ' + str(op.early_queue) if corrected else ''})")
            self.count("slot answers")

    def check_tie_limit(self, claims, slots):
        if self.tie_limit is None:
            return
        q, free = self.tie_limit
        self.tie_limit = None
        taken = claims[0].reserve
        limit = max(0, min(3, free - taken))
        if slots[1] > limit:
            self.defer("lane 1's slots after lane 0's take",
                       f"lane 1 sees {slots[1]} slots on queue {q}, at most {limit} are free "
                       f"({free} free after the offers to claims in C2, lane 0 takes {taken})")

    def disabled_at(self, queue):
        return self.disabled_cycle.get(queue, -10**9)

    def slots_settled(self, queue):
        cycle = self.core_cycle
        return (cycle - self.host_changed[queue] > 24 and cycle - self.enabled_since[queue] > 24
                and queue not in self.consumer_override
                and cycle - self.override_cleared.get(queue, -10**9) > 24)

    def stage_w(self, ws, dut):
        cycle = self.core_cycle
        pops_this_cycle = [0] * QUEUES
        for w in ws:
            if w is None:
                continue
            if w.move_port is not None:
                self.moves_issued[w.move_port] += 1
                self.move_times[w.move_port].append(get_sim_time("ps"))
                self.count("moves")
        for w in ws:
            if w is None:
                continue
            n = w.lane
            if w.pop:
                q = w.queue
                index = self.popped[q] + pops_this_cycle[q]
                buffer = self.get(f"lane{n}_pop_buffer")
                if index >= self.delivered[q]:
                    self.fail(f"lane {n} popped descriptor {index} of queue {q}, "
                              f"but only {self.delivered[q]} were fetched")
                if buffer != self.posted[q].get(index):
                    expected = self.posted[q].get(index)
                    shown = f"{expected:05x}" if expected is not None else "none"
                    self.fail(f"lane {n} popped buffer {buffer:05x} from queue {q} as descriptor {index}, "
                              f"ring order gives {shown}")
                if w.pop_expected != buffer:
                    self.fail("lane model predicted another buffer than the ring order")
                pops_this_cycle[q] += 1
                self.count("pops")
                if pops_this_cycle[q] == 2:
                    self.fail(f"both lanes popped queue {q} at one edge")
                if self.last_pop.get(q) == (cycle - 1, 1 - n):
                    self.count("pops of one queue by both lanes at consecutive edges")
                self.last_pop[q] = (cycle, n)
            if w.reserve:
                self.reserved[w.queue] += w.reserve
                outstanding = (self.reserved[w.queue] - self.moved_released[w.queue]
                               + self.moved_written[w.queue] - self.host_consumer[w.queue])
                if outstanding > self.ring_size(w.queue):
                    self.fail(f"queue {w.queue} over-reserved: {outstanding} outstanding on a ring of "
                              f"{self.ring_size(w.queue)}")
        for q in range(QUEUES):
            if pops_this_cycle[q]:
                self.popped[q] += pops_this_cycle[q]
                self.last_pool_change[q] = cycle

        # records in the order lane 0 slot 1, lane 0 slot 2, lane 1 slot 1, lane 1 slot 2
        snapshot = list(self.moves_issued)
        in_cycle = sum(len(w.records) for w in ws if w is not None)
        if in_cycle >= 3:
            self.count("cycles with three or four records")
        for w in ws:
            if w is None:
                continue
            n = w.lane
            for slot, data in enumerate(w.records):
                queue = record_queue(data)
                expected = data
                if w.record_pops[slot]:
                    self.count(f"{('first', 'second')[slot]} records with the pop flag")
                if slot == 0 and record_type(data) == TYPE_LOST and record_status(data) == STATUS_ECC:
                    entry = self.copy[n].get(record_connection(data), (False, 0, 0))
                    self.copy_checks.append((cycle + 1, n, entry))
                    expected &= ~((0xFFFFFFFF << 64) | (0xF << 7))
                    if entry[0]:
                        expected |= (entry[1] << 7) | (((1 << 31) | entry[2]) << 64)
                        if entry[1] != queue:
                            self.moved_released[queue] += 1
                            self.count("moved records")
                        queue = entry[1]
                        self.count("lost records with buffer")
                    else:
                        expected |= queue << 7
                        self.count("lost records without buffer")
                index = self.assigned[queue]
                self.assigned[queue] += 1
                size = self.ring_size(queue)
                phase = 1 - ((index // size) & 1)
                expected |= phase
                address = self.setup[queue].cring_base + 16 * (index % size)
                moved = queue != record_queue(data)
                self.expected_records.append((queue, index, expected, snapshot, address, moved))
                self.expected_by_slot[queue][index] = expected
                self.count("records issued")
                if index >= size:
                    self.count("records after a wrap")

        # handle copy updates after the lookups
        for w in ws:
            if w is None:
                continue
            n = w.lane
            if w.pop:
                closed = any(record_type(d) == TYPE_CLOSE and pop
                             for d, pop in zip(w.records, w.record_pops))
                self.copy[n][w.connection] = (not closed, w.queue, w.pop_expected)
                if closed:
                    self.count("fresh buffers closed at once")
            else:
                for data in w.records:
                    if record_type(data) in (TYPE_CLOSE, TYPE_LOST):
                        connection = record_connection(data)
                        if connection in self.copy[n]:
                            entry = self.copy[n][connection]
                            self.copy[n][connection] = (False, entry[1], entry[2])

    def sample_pool_status(self, dut):
        cycle = self.core_cycle
        consumer = self.get("dring_consumer")
        prefetched = self.get("prefetched")
        for q in range(QUEUES):
            raw = field(consumer, q, 16)
            held = field(prefetched, q, 6)
            if held > 32:
                self.defer("the FIFO size", f"queue {q} reports {held} prefetched descriptors")
            if raw != self.consumer_raw[q]:
                delta = (raw - self.consumer_raw[q]) & 0xFFFF
                self.consumer_raw[q] = raw
                self.check_fetch_advance(q, delta)
                self.last_pool_change[q] = cycle
            fetching = (self.fetch_open is not None and self.fetch_open["queue"] == q) or \
                any(item["queue"] == q for item in self.fetch_done)
            if q in self.setup and cycle - self.last_pool_change[q] > 12 and not fetching:
                expected = self.consumer_seen[q] - self.popped[q]
                if held != expected:
                    self.fail(f"queue {q} reports {held} prefetched, model holds {expected}")

    def check_fetch_advance(self, queue, delta):
        start = self.consumer_seen[queue]

        fetch = None
        for item in self.fetch_done:
            if item["queue"] == queue:
                fetch = item
                break
        if fetch is None:
            self.fail(f"DRING_CONSUMER of queue {queue} moved by {delta} without a completed line fetch")
        self.fetch_done.remove(fetch)
        end_of_line = 8 - start % 8
        limit = min(self.producer[queue] - start, end_of_line)
        if delta < 1 or delta > limit:
            self.fail(f"DRING_CONSUMER of queue {queue} moved by {delta} from {start}, "
                      f"at most {limit} were posted on the line")
        if fetch["start"] != start:
            self.fail(f"fetch of queue {queue} read the line of slot {fetch['start']}, consumer was {start}")
        if fetch["settled"]:
            exact = min(fetch["producer"] - start, end_of_line)
            if delta != exact:
                self.fail(f"fetch of queue {queue} from {start} kept {delta} descriptors, expected {exact}")
        self.consumer_seen[queue] = start + delta
        self.fetches[queue] += 1
        self.count("fetches")

    def sample_writer_status(self, dut):
        cycle = self.core_cycle
        producer = self.get("cring_producer")
        toggles = self.get("interrupt_toggle")
        full = self.get("ring_full")
        for q in range(QUEUES):
            raw = field(producer, q, 16)
            if raw != self.producer_raw[q]:
                delta = (raw - self.producer_raw[q]) & 0xFFFF
                if delta > 8:
                    self.fail(f"CRING_PRODUCER of queue {q} jumped by {delta}")
                self.producer_raw[q] = raw
                self.producer_seen[q] += delta
                self.producer_events[q].append((cycle, delta))
                if self.producer_seen[q] > self.committed_records[q]:
                    self.fail(f"CRING_PRODUCER of queue {q} counts {self.producer_seen[q]} records, "
                              f"only {self.committed_records[q]} are committed in SDRAM")
            if (full >> q) & 1 and self.enabled(q):
                self.count("ring full cycles")
        if self.toggle_last is not None and toggles != self.toggle_last:
            changed = toggles ^ self.toggle_last
            for q in range(QUEUES):
                if (changed >> q) & 1:
                    events = self.toggle_events[q]
                    if events and cycle - events[-1] < 4:
                        self.fail(f"interrupt_toggle[{q}] held for only {cycle - events[-1]} cycles")
                    events.append(cycle)
        self.toggle_last = toggles
        if self.exact_slots:
            for q in self.setup:
                if self.enabled(q) and self.slots_settled(q) and not self.w_pending(q):
                    free = self.ring_size(q) - (self.reserved[q] - self.host_consumer[q])
                    if bool((full >> q) & 1) != (free == 0):
                        self.defer("ring_full", f"ring_full[{q}] is {(full >> q) & 1} with {free} free slots")

    def w_pending(self, queue):
        return any(op.queue == queue for lane in self.lanes for op in lane.pipeline)

    # lane decisions

    def decide(self, op, available, slots, decided):
        op.available = available
        op.slots = slots
        lane = self.lanes[op.lane]
        current = lane.buffers.get(op.connection)
        records = []
        pops = []
        op.pop = False
        if op.kind == "lost":
            if slots >= 1:
                junk = self.rng.getrandbits(32)
                records.append(make_record(TYPE_LOST, STATUS_ECC, op.queue, op.connection, 0, junk, 0))
                lane.buffers.pop(op.connection, None)
            op.move_port = op.port
        elif op.kind == "sweep":
            if op.want_records and slots >= op.want_records:
                if current is not None:
                    records.append(self.close_record(op, current))
                    lane.buffers.pop(op.connection, None)
                else:
                    records.append(self.message_record(op, current, STATUS_TIMEOUT))
            elif op.want_records:
                self.count("sweeps retried")
            op.move_port = None
        elif op.void:
            op.move_port = op.port
            self.count("void packets")
        elif op.set_full:
            # a new message whose set is full makes only the CLOSE of a refused head
            op.move_port = op.port
            if available:
                self.count("set-full packets offered a head")
            elif slots >= 1 and current is not None:
                records.append(self.close_record(op, current))
                lane.buffers.pop(op.connection, None)
                self.count("set-full packets closing their buffer")
        else:
            op.move_port = op.port
            if available and not op.want_pop:
                self.count("offers not taken")
            if op.want_pop and not available:
                self.count("no-buffer naks")
                if slots >= 1 and current is not None:
                    records.append(self.close_record(op, current))
                    lane.buffers.pop(op.connection, None)
            elif op.want_records > slots:
                self.count("ring-full naks")
            else:
                if op.want_pop:
                    op.pop = True
                    ahead = sum(1 for other in decided if other.pop and other.queue == op.queue)
                    op.pop_expected = self.posted[op.queue].get(self.popped[op.queue] + ahead)
                    if op.pop_expected is None:
                        op.pop_expected = -1
                    fresh = op.pop_expected
                    if op.want_records == 2:
                        if current is not None and not op.force_close_popped:
                            records.append(self.close_record(op, current))
                            records.append(self.message_record(op, fresh, STATUS_OK))
                            pops = [False, True]
                            lane.buffers[op.connection] = fresh
                        else:
                            records.append(self.close_record(op, fresh))
                            records.append(self.message_record(op, fresh, STATUS_OK))
                            pops = [True, True]
                            lane.buffers.pop(op.connection, None)
                    elif op.want_records == 1:
                        if op.force_close_popped:
                            records.append(self.close_record(op, fresh))
                            lane.buffers.pop(op.connection, None)
                        else:
                            records.append(self.message_record(op, fresh, STATUS_OK))
                            lane.buffers[op.connection] = fresh
                        pops = [True]
                    else:
                        lane.buffers[op.connection] = fresh
                else:
                    for _ in range(op.want_records):
                        records.append(self.message_record(op, current, STATUS_OK))
        op.records = records
        op.record_pops = pops + [False] * (len(records) - len(pops))
        op.reserve = len(records)
        if op.pop:
            self.count(f"lane {op.lane} pops")

    def message_record(self, op, buffer, status):
        valid = buffer is not None and buffer >= 0
        word2 = ((buffer & 0x1FFFF) | (self.rng.getrandbits(14) << 17) | (1 << 31)) if valid else 0
        word3 = self.rng.randint(1, 65536) & 0x1FFFF | (self.rng.randint(1, 1024) << 17)
        return make_record(TYPE_MESSAGE, status, op.queue, op.connection,
                           self.rng.getrandbits(32), word2, word3)

    def close_record(self, op, buffer):
        status = STATUS_FORCED if self.rng.random() < 0.1 else STATUS_OK
        word2 = (buffer & 0x1FFFF) | (self.rng.getrandbits(14) << 17) | (1 << 31)
        return make_record(TYPE_CLOSE, status, op.queue, op.connection, 0, word2, 0)

    def issue(self, lane, record_space):
        cycle = self.core_cycle
        if not lane.waiting:
            return
        op = lane.waiting[0]

        # scripted operations claim in exactly the cycle given
        if op.at is not None:
            if op.at - 6 < cycle:
                self.fail("scripted operation missed its issue cycle")
            if op.at - 6 == cycle:
                lane.waiting.popleft()
                op.issue = cycle
                lane.pipeline.append(op)
                self.count("scripted operations")
            return

        if not record_space or not self.copy_ready:
            return
        if op.connection in lane.busy_connections():
            return
        lane.waiting.popleft()
        op.issue = cycle
        lane.pipeline.append(op)
        self.count("operations")

    # sys clock loop

    def idle_sys_inputs(self):
        dut = self.dut
        self.put("fetch_read_ready", 0)
        self.put("fetch_data_valid", 0)
        self.put("fetch_data", 0)
        self.put("record_write_ready", 0)
        self.put("other_last_accepted", 0)
        self.put("stream_committed", 0)
        self.put("sdram_committed_a", 0)
        self.put("sdram_committed_b", 0)

    async def sys_loop(self):
        dut = self.dut
        reset_cycles = 0
        while True:
            await FallingEdge(dut.sys_clock)
            self.sys_cycle += 1
            if self.in_reset:
                reset_cycles += 1
                self.put("sys_reset", 1)
                self.idle_sys_inputs()
                self.write_beat = None
                self.fetch_open = None
                self.fetch_request_held = None
                await ReadOnly()
                if reset_cycles > 2 and (self.get("fetch_read_valid") or self.get("record_write_valid")):
                    try:
                        self.fail("SDRAM request raised during reset")
                    except BenchFailure:
                        return
                continue
            first = reset_cycles > 0
            reset_cycles = 0
            self.put("sys_reset", 0)
            try:
                self.sys_drive(first)
                await ReadOnly()
                self.sys_sample()
            except BenchFailure:
                await FallingEdge(dut.sys_clock)
                self.idle_sys_inputs()
                return

    def sys_drive(self, first):
        dut = self.dut
        now = get_sim_time("ps")
        rng = self.rng

        # stray beats right after reset
        if first and self.stray_beats:
            for _ in range(self.stray_beats):
                self.fetch_beats.append((0, rng.getrandbits(64) | (0x1F << 12), None))
            self.count("stray beats", self.stray_beats)

        # fetch port
        self.fetch_ready = int(rng.random() < self.fetch_ready_rate)
        self.put("fetch_read_ready", self.fetch_ready)
        if self.fetch_beats and self.fetch_beats[0][0] <= self.sys_cycle:
            _, data, tag = self.fetch_beats.popleft()
            self.put("fetch_data_valid", 1)
            self.put("fetch_data", data)
            if tag is not None:
                queue, bound, last = tag
                self.delivered[queue] = max(self.delivered[queue], bound)
                if last:
                    self.fetch_done.append(self.fetch_open)
                    self.fetch_open = None
                    self.last_pool_change[queue] = self.core_cycle
        else:
            self.put("fetch_data_valid", 0)

        # record write port and other masters
        self.write_ready = int(rng.random() < self.sdram_ready_rate)
        self.put("record_write_ready", self.write_ready)
        other = 0
        if not self.write_ready:
            for channel in (0, 1):
                if rng.random() < self.other_rate:
                    other |= 1 << channel
                    self.transfers[channel].append((now + rng.randint(*self.commit_delay) * SYS_PERIOD_PS, None))
                    self.transfer_count[channel] += 1
        self.put("other_last_accepted", other)

        # channel commits in order
        for channel in (0, 1):
            transfers = self.transfers[channel]
            while transfers and transfers[0][0] <= now:
                _, record = transfers.popleft()
                self.committed_count[channel] += 1
                if record is not None:
                    queue, index, data, address = record
                    self.memory[address >> 3] = data & ((1 << 64) - 1)
                    self.memory[(address >> 3) + 1] = data >> 64
                    self.committed_records[queue] += 1
                    self.count("records committed")
        self.put("sdram_committed_a", self.committed_count[0] & 0xFFFF)
        self.put("sdram_committed_b", self.committed_count[1] & 0xFFFF)

        # move streams commit in order after their delay
        for p in range(STREAMS):
            if self.stream_hold[p]:
                continue
            times = self.move_times[p]
            budget = 2
            while times and budget and times[0] + self.commit_delay[0] * SYS_PERIOD_PS <= now \
                    and rng.random() < 0.7:
                times.popleft()
                self.moves_committed[p] += 1
                budget -= 1
        self.put("stream_committed", pack([c & 0xFFFF for c in self.moves_committed], 16))

    def sys_sample(self):
        dut = self.dut
        now = get_sim_time("ps")

        # fetch request
        valid = self.get("fetch_read_valid")
        if valid:
            channel = self.get("fetch_read_channel")
            line = self.get("fetch_read_address")
            if self.fetch_request_held is not None and self.fetch_request_held != (channel, line):
                self.fail("fetch request changed before it was accepted")
            self.fetch_request_held = (channel, line)
            if self.fetch_ready:
                self.fetch_request_held = None
                self.accept_fetch(channel, line)
        elif self.fetch_request_held is not None:
            self.fail("fetch request dropped before it was accepted")

        # record write beats
        if self.get("record_write_valid") and self.write_ready:
            self.accept_write_beat(dut, now)

    def accept_fetch(self, channel, line):
        if self.fetch_open is not None:
            self.fail("a second fetch was requested while one was in flight")
        if self.fetch_beats:
            self.fail("a fetch was requested while stray beats were still arriving")
        address = host_address_of_line(channel, line)
        queue = None
        for q, setup in self.setup.items():
            size = 8 << setup.dring_log2
            if setup.dring_base <= address < setup.dring_base + size:
                queue = q
        if queue is None:
            self.fail(f"fetch of line {address:07x} outside every descriptor ring")
        setup = self.setup[queue]
        if not setup.enable:
            self.fail(f"fetch from disabled queue {queue}")
        start = self.consumer_seen[queue]
        size = 1 << setup.dring_log2
        expected = (setup.dring_base + 8 * (start % size)) & ~63
        if address != expected:
            self.fail(f"queue {queue} fetch read line {address:07x}, consumer {start} is in line {expected:07x}")
        if self.producer[queue] == start:
            self.fail(f"queue {queue} fetched with no descriptor posted")
        held = self.consumer_seen[queue] - self.popped[queue]
        if held > 24:
            self.defer("the fetch limit", f"queue {queue} fetched while holding {held} descriptors")
        settled = self.core_cycle - self.last_doorbell[queue] > 40 and not self.doorbells
        fetch = {"queue": queue, "start": start, "producer": self.producer[queue], "settled": settled}
        self.fetch_open = fetch
        latency = self.rng.randint(3, 25)
        bound = self.delivered[queue]
        for beat in range(8):
            word = self.memory.get((address >> 3) + beat, 0)
            if beat >= start % 8:
                bound = max(bound, min(start + beat - start % 8 + 1, self.producer[queue]))
            self.fetch_beats.append((self.sys_cycle + latency + beat, word, (queue, bound, beat == 7)))

    def accept_write_beat(self, dut, now):
        channel = self.get("record_write_channel")
        address = self.get("record_write_address")
        data = self.get("record_write_data")
        mask = self.get("record_write_mask")
        last = self.get("record_write_last")
        if mask != 0xFF:
            self.fail(f"record beat with byte mask {mask:02x}")
        if self.write_beat is None:
            if last:
                self.fail("record transfer of a single beat")
            if not self.expected_records:
                self.fail(f"record write at channel {channel} address {address:07x} with no record due")
            queue, index, expected, snapshot, slot_address, moved = self.expected_records[0]
            want_channel, want_address = beat_location(slot_address)
            if (channel, address) != (want_channel, want_address):
                self.fail(f"record {index} of queue {queue} written at channel {channel} beat {address:07x}, "
                          f"its slot is channel {want_channel} beat {want_address:07x} "
                          f"(beat 0 {data:016x}, expected {expected & ((1 << 64) - 1):016x})")
            if data != expected & ((1 << 64) - 1):
                self.fail(f"record {index} of queue {queue} beat 0 is {data:016x}, "
                          f"expected {expected & ((1 << 64) - 1):016x}")
            for p in range(STREAMS):
                if self.moves_committed[p] < snapshot[p]:
                    self.fail(f"record {index} of queue {queue} written with stream {p} at "
                              f"{self.moves_committed[p]} of {snapshot[p]} committed")
            consumer = self.host_consumer[queue]
            if index - consumer >= self.ring_size(queue):
                self.fail(f"record {index} of queue {queue} overwrites a slot the host has not consumed "
                          f"(consumer {consumer})")
            self.write_beat = (channel, address)
            return
        first_channel, first_address = self.write_beat
        queue, index, expected, snapshot, slot_address, moved = self.expected_records.popleft()
        self.write_beat = None
        if not last:
            self.fail(f"record {index} of queue {queue} beat 1 without last")
        if channel != first_channel or address not in (first_address, first_address + 1):
            self.fail(f"record {index} beat 1 at channel {channel} beat {address:07x}")
        same = address == first_address
        if self.beat1_same_address is None:
            self.beat1_same_address = same
        elif self.beat1_same_address != same:
            self.fail("beat 1 address convention changed between records")
        if data != expected >> 64:
            self.fail(f"record {index} of queue {queue} beat 1 is {data:016x}, expected {expected >> 64:016x}")
        if moved:
            self.moved_written[queue] += 1
        delay = self.rng.randint(*self.commit_delay) * SYS_PERIOD_PS
        self.transfers[channel].append((now + delay, (queue, index, expected, slot_address)))
        self.transfer_count[channel] += 1
        self.count("records written")

    # end of test

    async def drain(self, limit=20000):
        self.traffic = None
        self.stream_hold = [False] * STREAMS
        self.host_active = True
        await self.wait_for(lambda: not any(lane.waiting or lane.pipeline for lane in self.lanes),
                            limit, "the lanes to empty")
        await self.wait_for(lambda: not self.expected_records, limit, "every record to be written")
        await self.wait_for(lambda: all(self.producer_seen[q] == self.assigned[q] for q in self.setup),
                            limit, "CRING_PRODUCER to count every record")
        await self.wait_for(lambda: all(not self.expected_by_slot[q] for q in self.setup),
                            limit, "the host to take every record")
        self.to_post = [0] * QUEUES

        # every posted descriptor is fetched while the queue has room
        def fetched_all():
            return self.fetch_open is None and not self.fetch_done and all(
                self.producer[q] == self.consumer_seen[q] or self.consumer_seen[q] - self.popped[q] > 24
                or not self.setup[q].enable for q in self.setup)
        await self.wait_for(fetched_all, 600, "the pool to fetch every posted descriptor it has room for")

    # interrupt moderation, checked after the run

    def moderation_firings(self, queue, count, age, lead=6, lag=14):
        firings = []
        pending = 0
        oldest = None
        times = [cycle for cycle, delta in self.producer_events[queue] for _ in range(delta)]
        for time in times:
            if oldest is not None and age and time >= oldest + TICK_CYCLES * age - lead:
                if time <= oldest + TICK_CYCLES * (age + 1) + lag:
                    self.fail(f"queue {queue}: a record became visible inside the age window, "
                              "the pattern cannot decide the firing")
                firings.append((oldest + TICK_CYCLES * age - lead, oldest + TICK_CYCLES * (age + 1) + lag))
                pending = 0
                oldest = None
            pending += 1
            if oldest is None:
                oldest = time
            if count and pending >= count:
                firings.append((time - lead, time + lag))
                pending = 0
                oldest = None
        if oldest is not None and age:
            if self.core_cycle < oldest + TICK_CYCLES * (age + 1) + lag:
                self.fail(f"queue {queue}: the run ended before the last age window closed")
            firings.append((oldest + TICK_CYCLES * age - lead, oldest + TICK_CYCLES * (age + 1) + lag))
        return firings

    def check_moderation(self, queue, count, age):
        firings = self.moderation_firings(queue, count, age)
        changes = self.toggle_events[queue]
        justified = [False] * len(changes)
        for low, high in firings:
            hits = [i for i, change in enumerate(changes) if low <= change <= high]
            if not hits:
                self.fail(f"queue {queue}: no interrupt_toggle change in cycles {low} to {high} "
                          f"(COUNT {count}, AGE {age})")
            for i in hits:
                justified[i] = True
        for i, change in enumerate(changes):
            if not justified[i]:
                self.fail(f"queue {queue}: interrupt_toggle changed in cycle {change} with no firing due "
                          f"(COUNT {count}, AGE {age})")
        self.log.info(f"{self.name}: queue {queue} fired {len(firings)} times, "
                      f"interrupt_toggle changed {len(changes)} times")
        return len(firings)

    def report(self):
        for kind, message in self.deferred.items():
            self.log.error(f"{self.name}: first violation of {kind} at {message}, "
                           f"{self.coverage.get('violations of ' + kind)} in all")
        if self.deferred:
            self.fail(f"{len(self.deferred)} rules were violated: {', '.join(self.deferred)}")
        for key in sorted(self.coverage):
            self.log.info(f"{self.name}: {key}: {self.coverage[key]}")
        if self.beat1_same_address is not None:
            convention = "the slot address" if self.beat1_same_address else "the slot address plus one beat"
            self.log.info(f"{self.name}: record beat 1 carries {convention}")

    def require(self, key, minimum):
        if self.coverage.get(key, 0) < minimum:
            self.fail(f"coverage: {key} is {self.coverage.get(key, 0)}, the test needs {minimum}")


class RandomTraffic:
    """Random lane operations on a fixed set of connections."""

    def __init__(self, connections, rate=0.5, pop=0.3, records=(0.3, 0.5, 0.2), sweep=0.05,
                 lost=0.0, wrong_queue=0.0, close_popped=0.05, ports=(0, 1, 2, 3), lanes=(0, 1),
                 spare_pop=0.2, quiet=0.02, void=0.0, set_full=0.0):
        self.connections = connections
        self.rate = rate
        self.pop = pop
        self.records = records
        self.sweep = sweep
        self.lost = lost
        self.wrong_queue = wrong_queue
        self.close_popped = close_popped
        self.ports = ports
        self.lanes = lanes
        self.spare_pop = spare_pop
        self.quiet = quiet
        self.void = void
        self.set_full = set_full

    def __call__(self, bench):
        rng = bench.rng
        for lane in bench.lanes:
            if lane.index not in self.lanes or len(lane.waiting) >= 2 or rng.random() >= self.rate:
                continue
            connection, queue = rng.choice(self.connections[lane.index])
            port = rng.choice(self.ports)
            roll = rng.random()
            if roll < self.lost:
                if rng.random() < self.wrong_queue:
                    others = [q for q in bench.setup if q != queue and bench.setup[q].enable]
                    if others:
                        queue = rng.choice(others)
                op = Op(lane.index, connection, queue, kind="lost", port=port)
            elif roll < self.lost + self.sweep:
                # a sweep of a connection claims one record for an idle close or none
                count = rng.choice((0, 1, 1))
                op = Op(lane.index, connection, queue, kind="sweep", records=count, claim_records=count)
            elif roll < self.lost + self.sweep + self.quiet:
                op = Op(lane.index, connection, queue, kind="quiet")
            elif roll < self.lost + self.sweep + self.quiet + self.void:
                # a void packet's other claim signals have no meaning
                want_pop = rng.random() < self.pop
                op = Op(lane.index, connection, queue, want_pop=want_pop, port=port, void=True,
                        next_pop=want_pop or rng.random() < self.spare_pop,
                        claim_records=rng.choice((0, 1, 2)))
            elif roll < self.lost + self.sweep + self.quiet + self.void + self.set_full:
                op = Op(lane.index, connection, queue, want_pop=True, port=port, set_full=True)
            else:
                # a packet may claim a head that it turns out not to need
                count = rng.choices((0, 1, 2), weights=self.records)[0]
                want_pop = rng.random() < self.pop
                # and claims in C2 exactly the records that it makes
                op = Op(lane.index, connection, queue, want_pop=want_pop, records=count, port=port,
                        force_close_popped=rng.random() < self.close_popped,
                        next_pop=want_pop or rng.random() < self.spare_pop,
                        claim_records=count)
            lane.waiting.append(op)


def lane_connections(queues, per_lane=6, offset=0):
    connections = [[], []]
    for lane in (0, 1):
        for k in range(per_lane):
            connection = 2 * (offset + k * 37 % 2048) + lane
            connections[lane].append((connection, queues[k % len(queues)]))
    return connections
