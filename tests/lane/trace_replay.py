# Murphi counterexample replay
import shlex
from pathlib import Path

from lane_bench import BenchError, LaneBench
from refmodel import FLAG_ACK_REQUEST, NakReason, RecordType, Status

CASES = Path(__file__).resolve().parents[1] / "cases" / "murphi"
START_TICK = 0x0400
WAIT_STEP = 50
EXPIRE_STEP = 10


class Trace:
    def __init__(self, name):
        self.name = name
        self.model = None
        self.settings = {}
        self.queues = {}
        self.lines = []
        for number, text in enumerate((CASES / name).read_text().splitlines(), 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            words = shlex.split(text)
            if self.model is None:
                if words[:1] != ["model"] or len(words) != 2:
                    raise BenchError(f"{name}:{number}: first line must be 'model lane|message'")
                self.model = words[1]
                continue
            self.lines.append((number, words))
        if self.model not in ("lane", "message"):
            raise BenchError(f"{name}: unknown model {self.model}")


class Replay:
    """Drive a trace of tests/cases/murphi and check its expect lines.

    Trace connections are mapped to bench.connection(c // 2), so a lane file
    of lane 1 runs on either lane. Every expect line is matched in order
    against the outputs of the operations committed since the last match.
    """

    def __init__(self, dut, trace, ignore_expect=False):
        self.dut = dut
        self.trace = trace
        self.ignore_expect = ignore_expect
        self.bench = None
        self.lengths = {}
        self.cursor = 0
        self.matched = set()
        self.quiet_from = 0
        self.sweep_due = False
        self.connection = None
        self.last_packet = None
        self.log = dut._log

    def global_connection(self, number):
        return self.bench.connection(int(number) // 2)

    # Setup lines, up to the first operation
    async def start(self):
        queues = {}
        options = {"msg_timeout": 100, "idle_timeout": 4, "ring_entries": 16}
        setup = []
        rest = []
        for number, words in self.trace.lines:
            head = words[0]
            if head == "queue" and "buffer_log2" in words:
                queues[int(words[1])] = (int(words[words.index("buffer_log2") + 1]),
                                         int(words[words.index("stride_log2") + 1]))
            elif head == "msg_timeout":
                options["msg_timeout"] = int(words[1])
            elif head == "idle_timeout":
                options["idle_timeout"] = int(words[1])
            elif head == "ring":
                options["ring_entries"] = int(words[1])
            elif head in ("lane", "descriptors", "open", "connection", "message"):
                setup.append((number, words))
            else:
                rest.append((number, words))
        self.bench = LaneBench(self.dut, queues=queues, **options)
        await self.bench.start()
        self.bench.set_tick(START_TICK)
        self.queue = min(queues) if queues else 0
        for number, words in setup:
            await self.setup_line(number, words)
        self.operations = rest

    async def setup_line(self, number, words):
        bench = self.bench
        head = words[0]
        if head == "lane":
            self.log.info(f"trace written for lane {words[1]}, replayed on lane {bench.lane}")
        elif head == "descriptors":
            bench.post(self.queue, addresses=[int(word, 16) << 12 for word in words[1:]])
        elif head == "open":
            await bench.open(self.global_connection(words[1]), int(words[3]))
        elif head == "connection":
            self.connection = self.global_connection(words[1])
            self.queue = int(words[3])
            await bench.open(self.connection, self.queue)
            bench.post(self.queue, 4)
        elif head == "message":
            self.lengths[int(words[1])] = int(words[3])
        else:
            raise BenchError(f"{self.trace.name}:{number}: unknown setup line {words}")

    async def run(self):
        await self.start()
        for number, words in self.operations:
            await self.line(number, words)
        self.bench.finish()

    # Operation lines
    async def line(self, number, words):
        bench = self.bench
        head = words[0]
        where = f"{self.trace.name}:{number}"
        self.log.info(f"{where}: {' '.join(words)}")
        if head != "expire" and self.sweep_due:
            await self.settle()
        if head == "packet":
            connection, msn, offset, payload, length = (int(word) for word in words[1:6])
            self.last_packet = bench.packet(self.global_connection(connection), msn, offset,
                                            length, payload=self.payload(msn, offset, payload))
        elif head == "data":
            port, msn, offset, payload = (int(word) for word in words[1:5])
            flags = FLAG_ACK_REQUEST if "ack_request" in words[5:] else 0
            length = self.lengths[msn]
            self.last_packet = bench.packet(self.connection, msn, offset, length,
                                            payload=self.payload(msn, offset, payload),
                                            port=port, flags=flags)
        elif head == "lost":
            pass
        elif head == "out_space":
            await self.hold_out_space(int(words[-1]))
        elif head == "other":
            await self.other(words, where)
        elif head == "host" and words[1] == "consume":
            await bench.drain()
            bench.consume(self.queue, int(words[2]))
        elif head == "expire":
            await self.expire(words, where)
        elif head == "wait":
            await self.wait(int(words[1]))
        elif head == "expect":
            await bench.drain()
            if not self.ignore_expect:
                self.expect(words[1:], where)
        else:
            raise BenchError(f"{where}: unknown line {words}")
        bench.check()

    def payload(self, msn, offset, size):
        return bytes((msn * 13 + offset + index) & 0xFF for index in range(size))

    async def hold_out_space(self, claim):
        bench = self.bench
        item = self.last_packet
        while item.accepted is None:
            await bench.cycles(1)
        # let the packet pass its hold register and stage I first
        await bench.cycles(2)
        bench.out_space = 0
        bench.out_space_claim = bench.claim_count + claim
        self.log.info(f"out_space held at 0 until claim {claim}")

    async def other(self, words, where):
        bench = self.bench
        kind = words[1]
        if kind == "pop" and len(words) == 2:
            await bench.drain()
            bench.fifo[self.queue].popleft()
            bench.model.pops[self.queue].popleft()
            return
        count = int(words[2]) if kind == "reserve" else 1
        at = words[-1]
        delta = 0
        for sign in "+-":
            if sign in at:
                at, step = at.split(sign)
                delta = int(step) if sign == "+" else -int(step)
        key = (bench.claim_count + int(at), delta)
        bench.other_events.setdefault(key, []).append((kind, self.queue, count))

    # Timers
    async def expire(self, words, where):
        bench = self.bench
        await bench.drain()
        if self.trace.model == "lane":
            self.expire_kinds = getattr(self, "expire_kinds", [])
            self.expire_kinds.append(words[1])
            self.sweep_due = True
            return
        target = words[1]
        msn = int(words[2]) if target == "entry" else None
        for _ in range(3 * bench.msg_timeout // EXPIRE_STEP):
            bench.set_tick(bench.tick + EXPIRE_STEP)
            await bench.sweep()
            for record in self.records():
                if record.type != RecordType.MESSAGE:
                    continue
                if target == "entry" and record.msn == msn:
                    return
                if target == "base" and record.status == Status.LOST:
                    return
        raise BenchError(f"{where}: no expiry within {3 * bench.msg_timeout} ticks")

    def records(self):
        found = []
        for _, _, result, _, _ in self.bench.history[self.cursor:]:
            found.extend(result.records)
        return found

    async def settle(self):
        # one move of the tick that expires every stamp named, then a sweep
        bench = self.bench
        kinds = set(self.expire_kinds)
        now = bench.tick
        for step in range(1, 4096):
            later = now + step
            message_ok = (step % 256) >= bench.msg_timeout
            idle_ok = ((later >> 8) - (now >> 8)) % 16 >= bench.idle_timeout
            if (("idle" not in kinds or idle_ok)
                    and (not kinds & {"home", "base"} or message_ok)):
                break
        else:
            raise BenchError("no tick expires every stamp named")
        self.log.info(f"tick {now} -> {later} expires {sorted(kinds)}")
        bench.set_tick(later)
        await bench.sweep()
        self.expire_kinds = []
        self.sweep_due = False

    async def wait(self, ticks):
        bench = self.bench
        await bench.drain()
        left = ticks
        while left:
            step = min(WAIT_STEP, left)
            bench.set_tick(bench.tick + step)
            await bench.sweep()
            left -= step

    # Outputs since the last quiet line
    def events(self):
        found = []
        for index, (cycle, op, result, sample, popped) in enumerate(self.bench.history):
            for slot, record in enumerate(result.records, 1):
                found.append((index, ("record", slot, record)))
            if result.nak:
                found.append((index, ("nak", result.nak)))
            if result.ack:
                found.append((index, ("ack", result.ack)))
            if popped is not None:
                found.append((index, ("pop", popped[1])))
        return found

    def expect(self, words, where):
        if self.sweep_due:
            raise BenchError(f"{where}: expect before the sweep ran")
        events = self.events()
        if words[0] == "quiet":
            self.quiet(events, where)
            return
        for position, (index, event) in enumerate(events):
            if position in self.matched or index < self.cursor:
                continue
            if self.matches(event, words):
                self.matched.add(position)
                self.cursor = index
                self.log.info(f"{where}: matched {' '.join(words)}")
                return
        raise BenchError(f"{where}: expected {' '.join(words)}, not seen after operation "
                         f"{self.cursor}: {[event for _, event in events[self.quiet_from:]]}")

    def quiet(self, events, where):
        kinds = ("record", "nak", "pop") if self.trace.model == "lane" else ("record", "nak")
        extra = [event for position, (_, event) in enumerate(events)
                 if position >= self.quiet_from and position not in self.matched
                 and event[0] in kinds]
        if extra:
            raise BenchError(f"{where}: outputs not expected: {extra}")
        self.quiet_from = len(events)
        self.log.info(f"{where}: quiet")

    def matches(self, event, words):
        kind = words[0]
        if kind != event[0]:
            return False
        if kind == "ack":
            return event[1].connection == self.connection and event[1].base == int(words[1])
        if kind == "nak":
            nak = event[1]
            return (nak.connection == self.global_connection(words[1])
                    and nak.msn == int(words[2]) and nak.reason == NakReason[words[3]])
        if kind == "pop":
            return event[1] == int(words[1], 16) << 12
        return self.record_matches(event[1], event[2], words[1:])

    def record_matches(self, slot, record, words):
        if self.trace.model == "message":
            msn, status, _, strides = words
            return (record.type == RecordType.MESSAGE and record.connection == self.connection
                    and record.msn == int(msn) and record.status == Status[status]
                    and record.strides == int(strides))
        if int(words[0]) != slot:
            return False
        kind = words[1]
        if kind == "message":
            connection, msn, status = words[2:5]
            if not (record.type == RecordType.MESSAGE
                    and record.connection == self.global_connection(connection)
                    and record.msn == int(msn) and record.status == Status[status]):
                return False
        elif kind == "close":
            if not (record.type == RecordType.CLOSE
                    and record.connection == self.global_connection(words[2])):
                return False
            if "fill" in words and record.offset != int(words[words.index("fill") + 1]):
                return False
        if "buffer" in words and record.buffer != int(words[words.index("buffer") + 1], 16) << 12:
            return False
        if kind == "message" and "offset" in words:
            return record.offset == int(words[words.index("offset") + 1])
        return True


async def replay(dut, name, ignore_expect=False):
    run = Replay(dut, Trace(name), ignore_expect=ignore_expect)
    await run.run()
    return run
