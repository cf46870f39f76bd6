# Host read rate and completion latency
import os
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

# The bus model and the reference model live beside the tests
HERE = Path(__file__).resolve().parent
for path in (HERE, HERE.parent / "models", HERE.parents[1] / "model"):
    if str(path) not in sys.path:
        sys.path.insert(0, str(path))

import cocotb  # noqa: E402
from cocotb.triggers import RisingEdge, Timer  # noqa: E402
from host_bus_model import BLOCK, host_gaps  # noqa: E402
from refmodel import MAX_PAYLOAD, Record, RecordType, Status, wire_time_ns  # noqa: E402
from system_bench import BenchError, now_ns  # noqa: E402
from system_host import LONG, POWER_UP_CYCLES, system, want  # noqa: E402

import nic_driver as nic  # noqa: E402

SEED = int(os.environ.get("SYSTEM_SEED", "1"))

# The specification's payload rate at full-size frames, and its completion limit
PAYLOAD_TARGET = 473e6
VISIBLE_LIMIT_NS = 4000
FRAME_GAP_NS = 96
HOST_PERIOD_NS = 10
SYS_PERIOD_NS = 8

# Full length per port, and the short set of CI. At full length the queue
# gets buffers for all 8,000 messages, most of the stored SDRAM rows.
RATE_MESSAGES_PER_PORT = 2000 if LONG else 100
RATE_BUFFERS = 190 if LONG else 40
POLL_RECORDS = 4

ARBITER_NAMES = ("mover beats", "mover waits", "mover transfers", "record beats",
                 "record waits", "records", "host write beats", "host write waits",
                 "host line reads", "host read waits", "descriptor reads",
                 "descriptor read waits", "write port beats", "write port stalls",
                 "longest record wait", "most mover beats in one record wait", "cycles",
                 "line reads held by the controller", "line reads taken by the controller")
READ_AHEAD_NAMES = ("accesses", "beats", "held, line neither held nor fetched",
                    "held, line being fetched", "demand fetches", "prefetches",
                    "demand with eight reads out", "invalidations", "invalidations of all",
                    "cycles", "reads outstanding, summed")
LINE_READ_NAMES = ("held with room on its channel", "held for the channel's four reads in flight",
                   "offered to the arbiter and not taken", "invalidation held by a full crossing",
                   "line reads", "read in flight on A", "read in flight on B",
                   "invalidations of all from the mover")


def random_bytes(rng, count):
    return rng.randbytes(count)


# Counters of the rate probe

def arbiter_counts(dut):
    return [[channel.count[index].value.to_unsigned() for index in range(len(ARBITER_NAMES))]
            for channel in (dut.rates.channel_a, dut.rates.channel_b)]


def read_ahead_counts(dut):
    return [dut.rates.read_ahead[index].value.to_unsigned()
            for index in range(len(READ_AHEAD_NAMES))]


def line_read_counts(dut):
    return [dut.rates.line_reads[index].value.to_unsigned()
            for index in range(len(LINE_READ_NAMES))]


ARBITER_MAXIMA = (ARBITER_NAMES.index("longest record wait"),
                  ARBITER_NAMES.index("most mover beats in one record wait"))


def arbiter_start(dut):
    """Clears the arbiters' maxima and returns their counts, to open a window."""
    for channel in (dut.rates.channel_a, dut.rates.channel_b):
        for index in ARBITER_MAXIMA:
            channel.count[index].value = 0
    return arbiter_counts(dut)


def difference(after, before, maxima=()):
    return [value if index in maxima else (value - old) & 0xFFFF_FFFF
            for index, (value, old) in enumerate(zip(after, before))]


def arbiter_window(dut, before):
    return [difference(after, old, ARBITER_MAXIMA)
            for after, old in zip(arbiter_counts(dut), before)]


# Checks, kept apart from the simulation so that each can be shown a bad input

def least_squares_slope(points):
    """Slope of y over x, so that the jitter of single points cancels."""
    count = len(points)
    if count < 2:
        raise BenchError(f"{count} points, a rate needs at least two")
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    if spread == 0:
        raise BenchError("every point at one time, no rate")
    return sum((x - mean_x) * (y - mean_y) for x, y in points) / spread


def cumulative(points):
    """(time, bytes) points sorted by time, with the bytes added up."""
    total = 0
    result = []
    for time, length in sorted(points):
        total += length
        result.append((time, total))
    return result


def payload_rates(schedule, messages):
    """Offered and host-read payload rates in bytes per second, and the host's lag.

    schedule holds (frame end ns, bytes) of every first transmission, and
    messages holds (frame end ns, host read done ns, bytes) per message.
    """
    if len(messages) < 20 or len(schedule) < 20:
        raise BenchError(f"{len(schedule)} frames and {len(messages)} messages, too few to rate")
    offered = cumulative(schedule)
    read = cumulative([(done, length) for _, done, length in messages])
    lag = [done - end for end, done, _ in sorted(messages)]
    tenth = max(len(lag) // 10, 1)
    trend = sum(lag[-tenth:]) / tenth - sum(lag[:tenth]) / tenth
    return dict(offered=least_squares_slope(offered) * 1e9, read=least_squares_slope(read) * 1e9,
                lag_min=min(lag), lag_max=max(lag), trend=trend)


def rate_problems(rates, counters, naks, gaps):
    problems = []
    if rates["offered"] < PAYLOAD_TARGET:
        problems.append(f"offered only {rates['offered'] / 1e6:.1f} MB/s of payload, the test "
                        f"must offer line rate")
    if rates["read"] < PAYLOAD_TARGET:
        problems.append(f"host read {rates['read'] / 1e6:.1f} MB/s of payload, below "
                        f"{PAYLOAD_TARGET / 1e6:.0f} MB/s")
    # A host that keeps up ends the run with the lag it had at the start, give or
    # take less than one frame time.
    if rates["trend"] > wire_time_ns(MAX_PAYLOAD):
        problems.append(f"the host fell behind by {rates['trend']:.0f} ns over the run")
    for port, values in enumerate(counters):
        for name in ("DROP_FCS", "DROP_OVERFLOW", "DROP_MALFORMED", "DROP_NOT_FOR_US",
                     "TX_NAK"):
            if values.get(name, None) != 0:
                problems.append(f"port {port} counted {values.get(name)} {name}")
    if naks:
        problems.append(f"{naks} NAK frames")
    late = [gap for gap in gaps if gap != 0]
    if late:
        problems.append(f"the host left {len(late)} gaps between its accesses, up to "
                        f"{max(late) / 1000:.0f} ns")
    return problems


def bus_breakdown(accesses, period_ps):
    """Host bus cycles by use: beats, turnaround and idle, waits and host gaps."""
    result = dict(accesses=len(accesses), beats=0, protocol=0, waits=0, first_waits=0,
                  gaps=0, read_beats=0, cycles=0)
    if not accesses:
        return result
    for access in accesses:
        cycles = access.cycles
        earliest = 4 if access.kind == "sdram_read" else 3 if access.kind == "register_read" \
            else 2
        result["beats"] += len(cycles)
        if access.kind.endswith("read"):
            result["read_beats"] += len(cycles)
        result["first_waits"] += cycles[0] - earliest
        result["waits"] += (cycles[-1] - earliest + 1) - len(cycles)
        result["protocol"] += earliest + 1
    result["gaps"] = sum(host_gaps(accesses)) // period_ps
    result["cycles"] = (accesses[-1].end - accesses[0].start) // period_ps
    return result


# Host that reads as fast as the bus allows

@dataclass
class ReadLog:
    done: dict = field(default_factory=dict)
    polls: list = field(default_factory=list)


class RateHost:
    """Polls a completion ring and reads every payload as soon as its record is visible.

    Every access follows the one before it in the earliest cycle that the bus
    protocol allows, so the bus is never idle while the host has work.
    """

    def __init__(self, sut, queue, poll_records=POLL_RECORDS):
        self.sut = sut
        self.queue = queue
        self.state = sut.driver.queues[queue]
        self.poll_records = poll_records
        self.log = ReadLog()
        # Counted here, because counting the host's records on every poll grows
        # with the run
        self.messages = 0

    async def poll(self):
        state = self.state
        slot = state.consumer % state.cring_entries
        room = min(state.cring_entries - slot, (BLOCK - (slot * 16) % BLOCK) // 16,
                   self.poll_records)
        first = state.consumer
        start = now_ns()
        data = await self.sut.bus.read_bytes(state.cring_base + 16 * slot, 16 * room)
        fresh = []
        for index in range(room):
            record = data[16 * index:16 * index + 16]
            if record[0] & 1 != state.phase:
                break
            fresh.append((state.consumer, record))
            state.consumer = (state.consumer + 1) & 0xFFFF
            if state.consumer % state.cring_entries == 0:
                state.phase ^= 1
        self.log.polls.append((start, now_ns(), first, len(fresh)))
        return start, fresh

    async def take(self, recycle=True):
        """One poll, then every payload it made visible. Returns the records taken."""
        sut = self.sut
        start, fresh = await self.poll()
        closed = False
        for index, data in fresh:
            sut.scoreboard.host_record(self.queue, index, data, self.state.cring_entries)
            sut.records[self.queue].append((index, data, start))
            record = Record.unpack(data)
            await sut.account(self.queue, data)
            if record.type == RecordType.MESSAGE:
                self.messages += 1
                self.log.done[(record.connection, record.msn)] = \
                    (now_ns(), record.length if record.status == Status.OK else 0)
            closed = closed or record.type == RecordType.CLOSE
        if fresh:
            await sut.driver.write32(nic.queue_offset(self.queue, nic.CRING_CONSUMER),
                                     self.state.consumer)
        if closed and recycle:
            await sut.recycle(self.queue)
        return len(fresh)


def frame_ends(sut):
    """End of the last frame of each message at the pins, from the sender's schedule."""
    ends = {}
    for commit in sut.scoreboard.commits:
        for record in commit.result.records:
            if record.type == RecordType.MESSAGE and commit.sent is not None:
                ends[(record.connection, record.msn)] = commit.sent.item.arrival_ns - FRAME_GAP_NS
    return ends


async def final_checks(sut, allowed_naks=()):
    await sut.settle(12)
    await sut.check_records()
    sut.check_image()
    naks = sut.check_naks(allowed_naks)
    want(not naks, f"{len(naks)} NAK frames, first reason {naks[0].reason if naks else None}")
    sut.check_acks()
    sut.check_accounting()
    await sut.finish()


# Tests

@cocotb.test()
async def host_read_rate(dut):
    """Full-size frames at line rate on four ports, the host reading every byte at once."""
    rng = random.Random(SEED + 20)
    messages = 4 * RATE_MESSAGES_PER_PORT
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6,
                                            buffers=RATE_BUFFERS, cring_log2=12)})
    await sut.open([20])

    # show that the gap check sees one idle cycle left by the host
    bus = sut.bus
    bus.access_log = []
    await bus.read(nic.REGISTERS + nic.ID, 1)
    await bus.read(nic.REGISTERS + nic.ID, 1)
    await bus.idle(1)
    await bus.read(nic.REGISTERS + nic.ID, 1)
    gaps = host_gaps(bus.access_log)
    dut._log.info("rate: planted host gap, gaps between three accesses %s ps", gaps)
    want(gaps[0] == 0 and gaps[1] == HOST_PERIOD_NS * 1000,
         f"gap check: {gaps} ps between accesses, 0 and one cycle expected")

    traffic = sut.sender(skew_ns=(0, 100, 200, 300), window=None)
    for msn in range(messages):
        traffic.submit(20, msn, random_bytes(rng, MAX_PAYLOAD))
    traffic.pump(now_ns())
    bus.access_log = []
    arbiter_before = arbiter_start(dut)
    read_ahead_before = read_ahead_counts(dut)
    line_reads_before = line_read_counts(dut)
    writes_before = [(len(check.model.writes), len(check.model.reads),
                      len(check.model.refreshes), len(check.model.commands))
                     for check in sut.bench.checks]
    dut._log.info("rate: %d full-size messages, %d per port, host polls %d records at a time",
                  messages, RATE_MESSAGES_PER_PORT, POLL_RECORDS)

    host = RateHost(sut, 0)
    start = now_ns()
    progress = start
    limit_ns = (messages * 4.5 + 4000) * 1000
    last_arrival = max(sent.item.arrival_ns for sent in traffic.sent)
    during = None
    while host.messages < messages and now_ns() - start < limit_ns:
        if during is None and now_ns() >= last_arrival:
            during = (arbiter_window(dut, arbiter_before),
                      difference(read_ahead_counts(dut), read_ahead_before),
                      difference(line_read_counts(dut), line_reads_before),
                      host.messages, now_ns())
        await host.take()
        if now_ns() - progress > 200_000:
            progress = now_ns()
            dut._log.info("rate: %d of %d messages read after %.0f us", host.messages,
                          messages, (progress - start) / 1000)
    sut.bench.drain()
    arbiter = arbiter_window(dut, arbiter_before)
    read_ahead = difference(read_ahead_counts(dut), read_ahead_before)
    line_reads = difference(line_read_counts(dut), line_reads_before)
    accesses = list(bus.access_log)
    bus.access_log = None
    unread = messages - host.messages
    if unread:
        sut.diagnose()

    # rate the payload the host read against the frames' ends
    ends = frame_ends(sut)
    points = [(ends[key], done, length) for key, (done, length) in host.log.done.items()
              if key in ends]
    # A retransmitted packet counts once, at its first transmission
    schedule = [(sent.item.arrival_ns - FRAME_GAP_NS, len(sent.item.payload))
                for sent in traffic.sent if sent.item.attempt == 0]
    rates = payload_rates(schedule, points)
    counters = await sut.port_counters()

    # report the host bus, the read-ahead, the arbiters and the SDRAM channels
    dut._log.info("rate: offered %.1f MB/s, host read %.1f MB/s of payload, lag %.0f to %.0f "
                  "ns, lag trend %.0f ns", rates["offered"] / 1e6, rates["read"] / 1e6,
                  rates["lag_min"], rates["lag_max"], rates["trend"])
    arriving = [access for access in accesses if access.end <= last_arrival * 1000]
    after = [access for access in accesses if access.start > last_arrival * 1000]
    dut._log.info("rate: host bus while frames arrive %s",
                  bus_breakdown(arriving, HOST_PERIOD_NS * 1000))
    dut._log.info("rate: host bus after the last frame %s",
                  bus_breakdown(after, HOST_PERIOD_NS * 1000))
    cause = None
    if during is not None:
        counts, ahead, lines, read, time = during
        payload = sum(length for done, length in host.log.done.values()
                      if done <= last_arrival)
        arriving_rate = payload / max(time - start, 1) * 1e3
        dut._log.info("rate: while frames arrive (%.0f us), the host read %d messages, %.1f MB/s "
                      "of payload", (time - start) / 1000, read, arriving_rate)
        bus_cycles = bus_breakdown(arriving, HOST_PERIOD_NS * 1000)
        fills = ahead[READ_AHEAD_NAMES.index("demand fetches")] + \
            ahead[READ_AHEAD_NAMES.index("prefetches")]
        reads = max(lines[LINE_READ_NAMES.index("line reads")], 1)
        cause = (f"while frames arrived the host read {arriving_rate:.0f} MB/s. "
                 f"{bus_cycles['waits'] / max(bus_cycles['cycles'], 1):.0%} of the bus cycles "
                 f"were wait states, and the read-ahead held a beat "
                 f"{ahead[READ_AHEAD_NAMES.index('held, line being fetched')]} host100 cycles "
                 f"on lines being fetched and "
                 f"{ahead[READ_AHEAD_NAMES.index('held, line neither held nor fetched')]} on "
                 f"lines neither held nor fetched. It fetched {fills} lines to serve "
                 f"{ahead[READ_AHEAD_NAMES.index('beats')] // 8} lines' worth of beats, after "
                 f"{ahead[READ_AHEAD_NAMES.index('invalidations of all')]} invalidations of "
                 f"every line. A line read stayed in flight "
                 f"{(lines[5] + lines[6]) / reads:.0f} sys125 cycles on average "
                 f"(one per channel), the next read waited {lines[1]} cycles for it, and "
                 f"invalidations waited {lines[3]} cycles for a read in flight")
        dut._log.info("rate: cause: %s", cause)
        dut._log.info("rate: while frames arrive, read-ahead %s", dict(zip(READ_AHEAD_NAMES,
                                                                           ahead)))
        dut._log.info("rate: while frames arrive, host line reads in sys125 %s",
                      dict(zip(LINE_READ_NAMES, lines)))
        for name, channel in zip("AB", counts):
            dut._log.info("rate: while frames arrive, channel %s arbiter %s", name,
                          dict(zip(ARBITER_NAMES, channel)))
    dut._log.info("rate: bus waits %s", bus.wait_cycles)
    dut._log.info("rate: read-ahead %s", dict(zip(READ_AHEAD_NAMES, read_ahead)))
    fills = read_ahead[4] + read_ahead[5]
    dut._log.info("rate: read-ahead fills take %.0f host100 cycles on average",
                  read_ahead[10] / max(fills, 1))
    dut._log.info("rate: host line reads in sys125 %s", dict(zip(LINE_READ_NAMES, line_reads)))
    polls = host.log.polls
    empty = sum(1 for poll in polls if poll[3] == 0)
    dut._log.info("rate: %d ring polls, %d found nothing", len(polls), empty)
    for name, counts, check, before in zip("AB", arbiter, sut.bench.checks, writes_before):
        dut._log.info("rate: channel %s arbiter %s", name, dict(zip(ARBITER_NAMES, counts)))
        dut._log.info("rate: channel %s SDRAM %s", name, channel_load(check, before))
    naks = len(sut.scoreboard.nak_frames)
    problems = rate_problems(rates, counters, naks, host_gaps(accesses))
    if unread:
        problems.append(f"{unread} messages not read {limit_ns / 1000:.0f} us after the start")
    if problems and cause:
        problems.append(cause)
    for line in problems:
        sut.bench.error(f"rate: {line}")
    want(not problems, "; ".join(problems))
    await final_checks(sut)


# Worst-case completion latency

CORE_PERIOD_NS = 1000 / 90
REFRESH_INTERVAL = 975
LATENCY_TICK_DIV = 12000
LATENCY_TIMEOUT = 2
LATENCY_CONNECTIONS = (40, 42, 44, 46)
PARTIAL_CONNECTIONS = 32
PARTIAL_MESSAGES = 12
SWEEP_LEAD_NS = 1500
REFRESH_AFTER_END_NS = 550
TRANSPORT_CONTROL_SWEEP = 1

# Message 0 fills the buffer up to the start of message 1, whose last 1,456-byte
# packet then lies where the review's worst cases put it.
LAYOUTS = {
    # 48 bytes into block 17 of an 8 KB region, 13 blocks on channel A (budget)
    "budget": dict(fill=7872, packets=2, blocks_on_busier=13),
    # block 3 of an 8 KB region, 12 full blocks on one channel (review A1)
    "a1": dict(fill=2560, packets=5, blocks_on_busier=12),
}


def host_channel(address):
    return bin((address >> 6) & 0x7F).count("1") & 1


def channel_blocks(start, length):
    """Blocks and beats that a payload puts on each channel."""
    blocks = [0, 0]
    beats = [0, 0]
    block = start & ~63
    while block < start + length:
        low = max(block, start)
        high = min(block + 64, start + length)
        channel = host_channel(block)
        blocks[channel] += 1
        beats[channel] += ((high - 1) >> 3) - (low >> 3) + 1
        block += 64
    return blocks, beats


def overflow_set(connection, msn):
    rotate = (connection >> 1) & 7
    low = msn & 0xFF
    rotated = ((low << rotate) | (low >> (8 - rotate))) & 0xFF if rotate else low
    return rotated ^ ((connection >> 4) & 0xFF)


def partial_plan(connections, messages):
    """MSNs to leave partly received, at most four overflow ways per set and lane.

    Every MSN 0 goes first, so that it takes its connection's home entry.
    """
    ways = {}
    plan = []
    for msn in range(messages):
        for connection in connections:
            if msn:
                key = (connection & 1, overflow_set(connection, msn))
                if ways.get(key, 0) == 4:
                    continue
                ways[key] = ways.get(key, 0) + 1
            plan.append((connection, msn))
    return plan


def latency_problems(results, limit_ns=VISIBLE_LIMIT_NS):
    """Each result gives the frame end, the record's last beat in SDRAM and the polls."""
    problems = []
    for item in results:
        if item["written_ns"] is None:
            problems.append(f"connection {item['connection']}: record never written to SDRAM")
            continue
        written = item["written_ns"] - item["end_ns"]
        if written > limit_ns:
            problems.append(f"connection {item['connection']}: record in SDRAM {written:.0f} ns "
                            f"after the frame end")
        missed = item["missed_ns"]
        if missed is not None and missed - item["end_ns"] > limit_ns:
            problems.append(f"connection {item['connection']}: a poll {missed - item['end_ns']:.0f}"
                            f" ns after the frame end did not see the record")
        if item["seen_ns"] is None:
            problems.append(f"connection {item['connection']}: no poll saw the record")
        elif item["seen_ns"] - item["end_ns"] > limit_ns:
            problems.append(f"connection {item['connection']}: the first poll that saw the "
                            f"record ended {item['seen_ns'] - item['end_ns']:.0f} ns after the "
                            f"frame end")
    return problems


def scenario_problems(scenario):
    """The conditions of the worst case that the run must have created."""
    problems = []
    if scenario["blocks"] != scenario["blocks_wanted"]:
        problems.append(f"last packets put {scenario['blocks']} blocks on the busier channel, "
                        f"{scenario['blocks_wanted']} wanted")
    if scenario["rows"] != 4 or scenario["banks"] != 1:
        problems.append(f"buffers in {scenario['rows']} rows of {scenario['banks']} banks, four "
                        f"rows of one bank wanted")
    if scenario["burst"] < 3:
        problems.append(f"{scenario['burst']} EXPIREs from 1 us before the frame end to the last "
                        f"packet's commit, a burst of at least 3 wanted")
    if not scenario["refresh"]:
        problems.append("no refresh inside the write run")
    if not scenario["host_reads"]:
        problems.append("no host line read in flight on channel A during its payload run")
    if not scenario["burst_at_start"]:
        problems.append("no host read burst on the bus when the payload run started")
    if scenario["end_spread_ns"] > 50:
        problems.append(f"the four frames end {scenario['end_spread_ns']:.0f} ns apart")
    return problems


class SdramClock:
    """Maps the SDRAM trace cycles of a channel to simulation time."""

    def __init__(self, check):
        self.check = check
        self.samples = []

    def sample(self):
        self.samples.append((self.check.storage.cycle.value.to_unsigned(), now_ns()))

    def time_of(self, cycle):
        reference, time = self.samples[-1]
        return time + (cycle - reference) * SYS_PERIOD_NS


def record_write_cycle(check, address):
    """Cycle of the last write beat of a 16-byte record at a host address, or None."""
    local = ((address >> 7) << 6) | (address & 0x3F)
    bank, row = (local >> 13) & 3, local >> 15
    target = ((local + 8) >> 3) & 0x3FF
    for burst in reversed(check.model.writes):
        if burst.bank != bank or burst.row != row:
            continue
        for offset, dqm, _, _ in burst.beats:
            if dqm != 0xFF and burst.column_of(offset) == target:
                return burst.cycle + offset
    return None


async def run_latency_case(dut, layout_name, seed):
    layout = LAYOUTS[layout_name]
    rng = random.Random(seed)
    transport = {nic.TICK_DIV: LATENCY_TICK_DIV, nic.MSG_TIMEOUT: LATENCY_TIMEOUT}
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=4,
                                            cring_log2=8),
                                    1: dict(buffer_log2=12, stride_log2=6, buffers=40,
                                            cring_log2=10)},
                       transport=transport)
    bench = sut.bench
    partials = [0x100 + 16 * index + 2 * (index % 8) for index in range(PARTIAL_CONNECTIONS)]
    await sut.open(list(LATENCY_CONNECTIONS), queue=0)
    await sut.open(partials, queue=1)
    traffic = sut.sender(window=None)
    ticks = []
    bench.probe_listeners.append(
        lambda entry: ticks.append((entry.time_ns, entry.cycle, entry.tick_changed)))
    loaded = [link.loaded for link in bench.links]
    free = [now_ns() + 3000] * 4
    full = MAX_PAYLOAD
    wire = wire_time_ns(full)

    def send(connection, msn, offset, length, payload, link, start):
        start = max(start, free[link])
        item = traffic.custom(connection, msn, offset, length, payload, link, start)
        free[link] = start + wire_time_ns(len(payload))
        return item

    # fill each buffer with message 0 up to the layout's start
    messages = {}
    for index, connection in enumerate(LATENCY_CONNECTIONS):
        data = random_bytes(rng, layout["fill"])
        traffic.messages[(connection, 0)] = data
        for number, offset in enumerate(range(0, len(data), full)):
            link = (index + number) % 4
            send(connection, 0, offset, len(data), data[offset:offset + full], link, free[link])
        messages[connection] = random_bytes(rng, full * layout["packets"])
        traffic.messages[(connection, 1)] = messages[connection]
    host = RateHost(sut, 0)
    while host.messages < len(LATENCY_CONNECTIONS):
        await host.take(recycle=False)
        want(now_ns() - free[0] < 200_000, "message 0 of the latency connections not complete")

    # Stop the sweep, so that the expired messages are found only when it restarts
    # just before the last frames end. The tick and the refresh timer then need
    # not be in phase.
    await sut.driver.write32(nic.TRANSPORT_CONTROL, 0)

    # find the tick boundaries from the lane probe
    bench.drain()
    want(ticks, "no lane probe entry to read the tick from")
    time_ns, cycle, changed = ticks[-1]
    tick_ns = LATENCY_TICK_DIV * CORE_PERIOD_NS
    boundary = time_ns - (cycle - changed) * CORE_PERIOD_NS
    while boundary < now_ns() + 10_000:
        boundary += tick_ns

    # leave many messages partly received in one tick, so that they expire together
    plan = partial_plan(partials, PARTIAL_MESSAGES)
    for number, (connection, msn) in enumerate(plan):
        link = number % 4
        send(connection, msn, 0, 16, random_bytes(rng, 8), link, max(boundary + 3000, free[link]))
    last_partial = max(free)
    want(last_partial < boundary + tick_ns - 10_000,
         f"partly received messages end {(last_partial - boundary) / 1000:.1f} us into their "
         f"tick of {tick_ns / 1000:.1f} us")

    # end the last packets together after the expiry, with a refresh falling due
    clocks = [SdramClock(check) for check in bench.checks]
    for clock in clocks:
        clock.sample()
    check_a = bench.checks[0]
    refreshes = [cycle for cycle in check_a.model.refreshes if cycle > check_a.model.ready_cycle]
    want(refreshes, "no refresh seen on channel A to time the case from")

    # A refresh comes a few cycles after it falls due unless write lines hold it
    # back, so the least delayed one of the run shows the timer's phase.
    phase = min((cycle - refreshes[-1]) % REFRESH_INTERVAL for cycle in refreshes)
    refresh_due = clocks[0].time_of(refreshes[-1] + phase)
    expiry = boundary + LATENCY_TIMEOUT * tick_ns
    arrival = expiry + 3000
    refresh_ns = REFRESH_INTERVAL * SYS_PERIOD_NS
    while refresh_due < arrival:
        refresh_due += refresh_ns

    # Let the refresh fall due just after the first payload line is released, so
    # that it is postponed into the run instead of finishing ahead of it.
    end = refresh_due - REFRESH_AFTER_END_NS
    start = end + FRAME_GAP_NS - wire
    earlier = []
    for number in range(layout["packets"] - 1):
        for index, connection in enumerate(LATENCY_CONNECTIONS):
            data = messages[connection]
            link = (index + 1 + number) % 4
            offset = full * number
            planned = start - (layout["packets"] - 1 - number) * (wire + 200)
            item = send(connection, 1, offset, len(data), data[offset:offset + full], link,
                        planned)
            earlier.append((item, planned))
    last_frames = {}
    for index, connection in enumerate(LATENCY_CONNECTIONS):
        data = messages[connection]
        offset = full * (layout["packets"] - 1)
        last_frames[connection] = send(connection, 1, offset, len(data),
                                       data[offset:offset + full], index, start)
    late = [item for item, planned in earlier if item.sent_ns != planned]
    late += [item for item in last_frames.values() if item.sent_ns != start]
    want(not late, f"{len(late)} packets of message 1 could not start at their planned time")
    dut._log.info("latency %s: %d partly received messages expire at %.1f us, the sweep "
                  "restarts %d ns before the last frames end at %.1f us, a refresh falls due "
                  "at %.1f us", layout_name, len(plan), expiry / 1000, SWEEP_LEAD_NS,
                  end / 1000, refresh_due / 1000)

    # read bulk payload and poll the ring until the four records are seen
    bulk = [(record.buffer + 64 * record.offset, record.length)
            for record in (Record.unpack(data) for _, data, _ in sut.records[0])
            if record.type == RecordType.MESSAGE]
    restart = []
    sut.bus.access_log = []
    timeline = []

    async def sample_timeline():
        # Follow the read and invalidation handshakes cycle by cycle
        probe = dut.rates
        await Timer(end - 200 - now_ns(), "ns")
        while now_ns() < end + 8000:
            await RisingEdge(probe.sys_clock)
            timeline.append((now_ns(), int(probe.busy_a.value), int(probe.busy_b.value),
                             int(probe.invalidate_pending.value),
                             int(probe.mover_invalidate.value),
                             int(probe.channel_a.record_valid.value)
                             | int(probe.channel_b.record_valid.value) << 1,
                             int(probe.channel_a.port_valid.value)))

    cocotb.start_soon(sample_timeline())
    await Timer(max(end - 20_000 - now_ns(), 0), "ns")
    arbiter_before = None
    position = 0
    while now_ns() < end + 100_000:
        if arbiter_before is None and now_ns() > end - 5000:
            arbiter_before = arbiter_start(dut)
            line_reads_before = line_read_counts(dut)
            commands_before = [len(check.model.commands) for check in bench.checks]
        # Leave the bus idle before the restart, so that its register write is not
        # held behind a read that waits for the SDRAM.
        if not restart and now_ns() >= end - SWEEP_LEAD_NS - 3000:
            await Timer(end - SWEEP_LEAD_NS - now_ns(), "ns")
            await sut.driver.write32(nic.TRANSPORT_CONTROL, TRANSPORT_CONTROL_SWEEP)
            restart.append(now_ns())
        await host.take(recycle=False)
        address, length = bulk[position % len(bulk)]
        chunk = (position // len(bulk)) * BLOCK % length
        await sut.bus.read_bytes(address + chunk, min(BLOCK, length - chunk))
        position += 1
        if host.messages >= 2 * len(LATENCY_CONNECTIONS):
            break
    bench.drain()
    for clock in clocks:
        clock.sample()
    arbiter = arbiter_window(dut, arbiter_before)
    line_reads = difference(line_read_counts(dut), line_reads_before)

    # measure each record from its frame end at the pins
    results = []
    ring = sut.driver.queues[0]
    for index, connection in enumerate(LATENCY_CONNECTIONS):
        item = last_frames[connection]
        sent = next(frame for frame in bench.links[index].frames if frame.item is item)
        source = bench.links[index].source
        began = source.began_ps[(loaded[index] + sent.number) % 256].value.to_unsigned() / 1000
        period = source.period_fs.value.to_unsigned() / 1e6
        frame_end = began + (8 + len(sent.frame)) * period
        entry = next(((slot, data) for slot, data, _ in sut.records[0]
                      if Record.unpack(data).type == RecordType.MESSAGE
                      and Record.unpack(data).connection == connection
                      and Record.unpack(data).msn == 1), None)
        written = seen = missed = None
        payload = [None, None]
        if entry is not None:
            slot, data = entry
            row = Record.unpack(data).buffer >> 16
            for channel, (check, clock) in enumerate(zip(bench.checks, clocks)):
                cycles = [burst.cycle + burst.beats[-1][0] for burst in check.model.writes
                          if burst.row == row and burst.beats
                          and clock.time_of(burst.cycle) >= frame_end]
                payload[channel] = clock.time_of(max(cycles)) if cycles else None
            address = ring.cring_base + 16 * (slot % ring.cring_entries)
            channel = host_channel(address)
            cycle = record_write_cycle(bench.checks[channel], address)
            written = clocks[channel].time_of(cycle) if cycle is not None else None
            seen = next((end_time for start_time, end_time, first, count in host.log.polls
                         if count and (slot - first) & 0xFFFF < count), None)
            misses = [start_time for start_time, _, first, count in host.log.polls
                      if (seen is None or start_time < seen) and (slot - first) & 0xFFFF == count]
            missed = max(misses) if misses else None
        commit = next((commit for commit in sut.scoreboard.commits if commit.sent is sent), None)
        results.append(dict(connection=connection, end_ns=frame_end, written_ns=written,
                            payload_ns=payload,
                            seen_ns=seen, missed_ns=missed,
                            commit_ns=commit.time_ns if commit else None))

    # show the conditions of the worst case
    first_end = min(item["end_ns"] for item in results)
    last_commit = max(item["commit_ns"] or 0 for item in results)
    expire_times = [commit.time_ns for commit in sut.scoreboard.commits
                    if commit.lane == 0 and type(commit.op).__name__ == "Expire"]
    expires = sum(1 for time in expire_times if first_end <= time <= last_commit)
    burst = sum(1 for time in expire_times if first_end - 1000 <= time <= last_commit)
    timeouts = sum(1 for commit in sut.scoreboard.commits
                   if type(commit.op).__name__ == "Expire")
    payload_start = (layout["fill"] + full * (layout["packets"] - 1))
    blocks, beats = channel_blocks(nic.BUFFER_AREA + payload_start, full)
    buffers = sorted({Record.unpack(data).buffer for _, data, _ in sut.records[0]})
    window = []
    for check, clock, before in zip(bench.checks, clocks, commands_before):
        inside = [(cycle, name) for cycle, name, _, _ in check.model.commands[before:]
                  if first_end <= clock.time_of(cycle)
                  <= max(item["written_ns"] or 0 for item in results)]
        window.append(inside)
    rows = {buffer >> 16 for buffer in buffers}
    last_written = max(item["written_ns"] or 0 for item in results)
    writes = [burst.cycle for burst in check_a.model.writes
              if burst.row in rows and first_end <= clocks[0].time_of(burst.cycle) <= last_written]
    refresh = bool(writes) and any(
        name == "REFRESH"
        and clocks[0].time_of(writes[0]) - 20 * SYS_PERIOD_NS <= clocks[0].time_of(cycle)
        <= last_written for cycle, name in window[0])
    host_read = bool(writes) and any(name == "READ" and writes[0] - 12 <= cycle < writes[0]
                                     for cycle, name, _, _ in check_a.model.commands)
    first_write = clocks[0].time_of(writes[0]) if writes else None
    last_write = clocks[0].time_of(writes[-1]) if writes else None
    in_flight = [sample for sample in timeline
                 if first_write is not None and sample[0] <= first_write]
    read_at_start = bool(in_flight) and bool(in_flight[-1][1])
    host_reads = sum(1 for sample in timeline if sample[1] and first_write is not None
                     and first_write <= sample[0] <= last_write)
    accesses = sut.bus.access_log
    sut.bus.access_log = None
    burst_at_start = first_write is not None and any(
        access.kind == "sdram_read" and access.start <= first_write * 1000 <= access.end
        for access in accesses)
    held = [sample[0] for sample in timeline if sample[3] and (sample[1] or sample[2])]
    passed = [sample[0] for sample in timeline if sample[4]]
    records_valid = [sample[0] for sample in timeline if sample[5]]
    ends = [item["end_ns"] for item in results]
    scenario = dict(blocks=max(blocks), blocks_wanted=layout["blocks_on_busier"], burst=burst,
                    beats=beats, rows=len(rows),
                    banks=len({(buffer >> 14) & 3 for buffer in buffers}), expires=expires,
                    refresh=refresh, host_read=host_read, host_reads=host_reads,
                    burst_at_start=burst_at_start,
                    end_spread_ns=max(ends) - min(ends))
    dut._log.info("latency %s: sweep restarted %s ns before the first frame end",
                  layout_name, round(first_end - restart[0]) if restart else None)
    dut._log.info("latency %s: last packets put blocks %s and beats %s on channels A and B, "
                  "buffers %s, %d EXPIREs in lane 0 from 1 us before the first frame end to the "
                  "last packet's commit, %d of them after the frame end, %d EXPIREs in all",
                  layout_name, blocks, beats, [hex(buffer) for buffer in buffers], burst,
                  expires, timeouts)
    refresh_times = [round(clocks[0].time_of(cycle) - first_end)
                     for cycle in check_a.model.refreshes
                     if first_end - 2000 <= clocks[0].time_of(cycle) <= last_written]
    dut._log.info("latency %s: payload run on channel A from +%s to +%s ns, refreshes on "
                  "channel A at %s ns from the first frame end", layout_name,
                  round(clocks[0].time_of(writes[0]) - first_end) if writes else None,
                  round(clocks[0].time_of(writes[-1]) - first_end) if writes else None,
                  refresh_times)
    dut._log.info("latency %s: refresh on channel A between its first payload WRITE and the "
                  "last record: %s, host read burst on the bus at that WRITE: %s, host READ "
                  "in the 12 cycles before it: %s, host line read in flight on channel A in %d "
                  "cycles of the run, the four frames end within %.0f ns", layout_name,
                  refresh, burst_at_start, host_read, host_reads, scenario["end_spread_ns"])
    dut._log.info("latency %s: host line reads in sys125 %s", layout_name,
                  dict(zip(LINE_READ_NAMES, line_reads)))

    def span(times):
        if not times:
            return "never"
        return f"+{times[0] - first_end:.0f} to +{times[-1] - first_end:.0f} ns"

    dut._log.info("latency %s: host line read in flight on channel A at the first payload "
                  "WRITE (+%s ns): %s. Invalidations pending while a host line read was in flight %d "
                  "cycles, %s. Mover invalidations accepted %d times, %s. A record at an "
                  "arbiter %s", layout_name,
                  None if first_write is None else round(first_write - first_end),
                  bool(read_at_start), len(held), span(held), len(passed), span(passed),
                  span(records_valid))
    for name, inside in zip("AB", window):
        counts = {}
        for _, command in inside:
            counts[command] = counts.get(command, 0) + 1
        dut._log.info("latency %s: channel %s commands from the first frame end to the last "
                      "record %s", layout_name, name, counts)
    for name, counts in zip("AB", arbiter):
        dut._log.info("latency %s: channel %s arbiter %s", layout_name, name,
                      dict(zip(ARBITER_NAMES, counts)))
    for item in results:
        def since(value):
            return None if value is None else round(value - item["end_ns"])
        dut._log.info("latency %s: connection %d frame end %.1f us, lane commit +%s ns, last "
                      "payload beat on A +%s ns and on B +%s ns, record in SDRAM +%s ns, first "
                      "poll that saw it +%s ns, latest poll that missed it +%s ns", layout_name,
                      item["connection"], item["end_ns"] / 1000, since(item["commit_ns"]),
                      since(item["payload_ns"][0]), since(item["payload_ns"][1]),
                      since(item["written_ns"]), since(item["seen_ns"]), since(item["missed_ns"]))

    # take every TIMEOUT record, then compare everything with the model
    while await sut.take_records():
        pass
    problems = scenario_problems(scenario) + latency_problems(results)
    return sut, problems, results


async def latency_test(dut, layout, seed):
    sut, problems, results = await run_latency_case(dut, layout, seed)
    worst = max((item["written_ns"] - item["end_ns"] for item in results
                 if item["written_ns"] is not None), default=None)
    await final_checks(sut)
    dut._log.info("latency %s: worst record in SDRAM %s ns after its frame end", layout,
                  None if worst is None else round(worst))
    for line in problems:
        dut._log.error("latency %s: %s", layout, line)
    want(not problems, "; ".join(problems))


@cocotb.test()
async def completion_latency_worst_case(dut):
    """Four messages end together in the layout of the latency budget under EXPIREs, a
    refresh, host reads and record writes: every record visible within 4 us."""
    await latency_test(dut, "budget", SEED + 30)


@cocotb.test()
async def completion_latency_review_a1(dut):
    """As above, with the last packets at block 3 of an 8 KB region (review A1)."""
    await latency_test(dut, "a1", SEED + 31)


def channel_load(check, before):
    """WRITE and READ bursts of one channel by kind, and its data bus use."""
    model = check.model
    writes = model.writes[before[0]:]
    reads = model.reads[before[1]:]
    refreshes = len(model.refreshes) - before[2]
    commands = model.commands[before[3]:]
    if not commands:
        raise BenchError(f"channel {check.name}: no SDRAM command in the window")
    first, last = commands[0][0], commands[-1][0]
    kinds = {}
    beats = 0
    for burst in writes:
        kind = region(check.name, burst.bank, burst.row, burst.column) + " write"
        kinds[kind] = kinds.get(kind, 0) + 1
        beats += sum(1 for beat in burst.beats if beat[1] != 0xFF)
    for burst in reads:
        kind = region(check.name, burst.bank, burst.row, burst.column) + " read"
        kinds[kind] = kinds.get(kind, 0) + 1
        beats += 8
    actives = sum(1 for command in commands if command[1] == "ACTIVE")
    cycles = max(last - first, 1)
    return dict(cycles=cycles, busy=beats, busy_percent=round(100 * beats / cycles, 1),
                actives=actives, refreshes=refreshes, **dict(sorted(kinds.items())))


def host_address(channel, bank, row, column):
    """Host byte address of an SDRAM beat, undoing the channel parity map."""
    local = (row << 15) | (bank << 13) | (column << 3)
    upper = local >> 6
    parity = bin(upper & 0x3F).count("1") & 1
    return (upper << 7) | ((channel ^ parity) << 6) | (local & 0x3F)


def region(channel, bank, row, column):
    address = host_address(1 if channel == "B" else 0, bank, row, column)
    if nic.DRING_AREA <= address < nic.CRING_AREA:
        return "descriptor"
    if nic.CRING_AREA <= address < nic.BUFFER_AREA:
        return "ring"
    return "payload"


# Result checking and the runner

def cocotb_tests():
    return [name for name, value in globals().items() if value.__class__.__name__ == "Test"]


def check_results(path, known_misses=()):
    """Every test ran once and passed, except known misses, which must run and fail."""
    from xml.etree import ElementTree

    seen = {}
    for case in ElementTree.parse(path).iter("testcase"):
        failed = any(True for _ in case.iter("failure")) or any(True for _ in case.iter("error"))
        skipped = any(True for _ in case.iter("skipped"))
        seen[case.get("name", "")] = "failed" if failed else "skipped" if skipped else "passed"
    problems = []
    for name in cocotb_tests():
        state = seen.get(name, "missing")
        if name in known_misses:
            print(f"test_rates: {name:36s} KNOWN MISS {state}", flush=True)
            if state != "failed":
                problems.append(f"{name} is a known miss but {state}")
            continue
        print(f"test_rates: {name:36s} {state}", flush=True)
        if state != "passed":
            problems.append(f"{name} {state}")
    return problems


def sdram_location(address):
    """Channel, bank, row and column of a host byte address."""
    local = ((address >> 7) << 6) | (address & 0x3F)
    return host_channel(address), (local >> 13) & 3, local >> 15, (local >> 3) & 0x3FF


def test_rate_checks_reject_bad_inputs():
    """Every check of the rate and latency tests fails on a planted bad input."""
    caught = {}

    # a host that keeps up with four full-size frames every 12,304 ns
    period = wire_time_ns(MAX_PAYLOAD)
    good = [(1000 + period * (index // 4) + 20 * (index % 4),
             3000 + period * (index // 4) + 2100 * (index % 4), MAX_PAYLOAD)
            for index in range(400)]
    counters = [dict.fromkeys(("DROP_FCS", "DROP_OVERFLOW", "DROP_MALFORMED",
                               "DROP_NOT_FOR_US", "TX_NAK"), 0) for _ in range(4)]
    schedule = [(end, length) for end, _, length in good]
    rates = payload_rates(schedule, good)
    assert not rate_problems(rates, counters, 0, [0, 0]), "a host that keeps up was rejected"
    print(f"test_rates: a host that keeps up reads {rates['read'] / 1e6:.1f} MB/s", flush=True)
    slow = [(end, 3000 + (done - 3000) * 1.02, length) for end, done, length in good]
    caught["slow host"] = any("host read" in line
                              for line in rate_problems(payload_rates(schedule, slow), counters,
                                                        0, []))
    sparse = [(1000 + (end - 1000) * 1.01, length) for end, length in schedule]
    caught["offered below line rate"] = any(
        "offered" in line for line in rate_problems(payload_rates(sparse, good), counters, 0, []))
    behind = [(end, done + 100 * index, length)
              for index, (end, done, length) in enumerate(good)]
    caught["host falling behind"] = any(
        "fell behind" in line for line in rate_problems(payload_rates(schedule, behind),
                                                        counters, 0, []))
    dropped = [dict(values) for values in counters]
    dropped[2]["DROP_OVERFLOW"] = 1
    caught["dropped frame"] = any("DROP_OVERFLOW" in line
                                  for line in rate_problems(rates, dropped, 0, []))
    missing = [dict(values) for values in counters]
    del missing[1]["TX_NAK"]
    caught["missing counter"] = any("TX_NAK" in line
                                    for line in rate_problems(rates, missing, 0, []))
    caught["NAK frame"] = any("NAK" in line for line in rate_problems(rates, counters, 1, []))
    caught["host gap"] = any("gaps" in line
                             for line in rate_problems(rates, counters, 0, [0, 10_000]))
    try:
        payload_rates(schedule[:5], good[:5])
        caught["too few messages"] = False
    except BenchError:
        caught["too few messages"] = True

    # a record in time, and each way of missing the limit
    record = dict(connection=40, end_ns=1000, written_ns=4900, seen_ns=4990, missed_ns=4500)
    assert not latency_problems([record]), "a record in time was rejected"
    caught["record written late"] = bool(latency_problems([dict(record, written_ns=5001)]))
    caught["record never written"] = bool(latency_problems([dict(record, written_ns=None)]))
    caught["poll missed it late"] = bool(latency_problems([dict(record, missed_ns=5001)]))
    caught["no poll saw it"] = bool(latency_problems([dict(record, seen_ns=None)]))
    caught["first poll that saw it late"] = bool(latency_problems([dict(record, seen_ns=5001)]))

    # the conditions of the worst case
    scenario = dict(blocks=13, blocks_wanted=13, rows=4, banks=1, burst=3, refresh=True,
                    host_reads=10, burst_at_start=True, end_spread_ns=5)
    assert not scenario_problems(scenario), "the worst case was rejected"
    for name, value in (("blocks", 12), ("rows", 3), ("banks", 2), ("burst", 2),
                        ("refresh", False), ("host_reads", 0), ("burst_at_start", False),
                        ("end_spread_ns", 400)):
        caught[f"scenario {name}"] = bool(scenario_problems(dict(scenario, **{name: value})))

    # the layouts put the blocks where the review's cases say
    blocks, beats = channel_blocks(nic.BUFFER_AREA + 7872 + 1456, 1456)
    assert (blocks, beats) == ([13, 11], [94, 88]), f"budget layout {blocks} {beats}"
    blocks, beats = channel_blocks(nic.BUFFER_AREA + 2560 + 4 * 1456, 1456)
    assert max(blocks) == 12 and 96 in beats, f"A1 layout {blocks} {beats}"
    caught["layout off by a block"] = channel_blocks(nic.BUFFER_AREA + 7872 + 1456 + 64,
                                                     1456)[0] != [13, 11]

    # classify SDRAM bursts by the host address they came from
    for address, kind in ((nic.DRING_AREA + 0x1240, "descriptor"),
                          (nic.CRING_AREA + 0x40, "ring"),
                          (nic.BUFFER_AREA + 0x12340, "payload")):
        channel, bank, row, column = sdram_location(address)
        assert region("AB"[channel], bank, row, column) == kind, f"{address:#x} not {kind}"
    for address in (0x0, 0x48, 0x2000C0, 0x412378, 0x1FFF_FFC0):
        assert host_address(*sdram_location(address)) == address & ~7, f"{address:#x}"
    channel, bank, row, column = sdram_location(nic.CRING_AREA + 0x40)
    caught["beat on the other channel"] = \
        host_address(channel ^ 1, bank, row, column) != nic.CRING_AREA + 0x40

    # host gaps between accesses
    from host_bus_model import Access
    accesses = [Access(0, 50_000, "sdram_read", 0, 1, (4,)),
                Access(50_000, 100_000, "sdram_read", 8, 1, (4,)),
                Access(110_000, 160_000, "sdram_read", 16, 1, (4,))]
    caught["one idle cycle"] = host_gaps(accesses) == [0, 10_000]

    for name, found in caught.items():
        print(f"test_rates: planted {name}: {'caught' if found else 'NOT CAUGHT'}", flush=True)
    missed = [name for name, found in caught.items() if not found]
    assert not missed, f"planted faults not caught: {missed}"


def test_rates_results_check_rejects_bad_files(tmp_path):
    """The result check fails a failed, a missing and a cut results file, and a known miss
    that passes."""
    def results(states):
        cases = []
        for name, state in states.items():
            inner = {"failed": '<failure error_msg="planted" />',
                     "skipped": "<skipped />"}.get(state, "")
            cases.append(f'<testcase name="{name}" classname="test_rates" time="1.0">{inner}'
                         f'</testcase>')
        return ('<testsuites name="results"><testsuite name="all" package="all">'
                + "".join(cases) + "</testsuite></testsuites>")

    names = cocotb_tests()
    assert len(names) == 3, f"cocotb tests {names}"
    passed = dict.fromkeys(names, "passed")
    path = tmp_path / "results_passed.xml"
    path.write_text(results(passed))
    assert not check_results(path), "a passing results file was rejected"
    known = names[:1]
    path.write_text(results(dict(passed, **{known[0]: "failed"})))
    assert not check_results(path, known), "a failing known miss was rejected"
    files = {
        "failed": (results(dict(passed, **{names[1]: "failed"})), ()),
        "skipped": (results(dict(passed, **{names[1]: "skipped"})), ()),
        "missing": (results({names[0]: "passed"}), ()),
        "cut": (results(passed)[:60], ()),
        "known miss that passes": (results(passed), known),
    }
    for name, (text, misses) in files.items():
        path = tmp_path / "results_bad.xml"
        path.write_text(text)
        try:
            problems = check_results(path, misses)
        except Exception as error:
            problems = [f"unreadable: {error}"]
        print(f"test_rates: {name} results file rejected: {problems[:1]}", flush=True)
        assert problems, f"{name} results file accepted"


def test_rates():
    """Build with Verilator and run the rate and latency tests."""
    from cocotb_tools.runner import VerilatorControlFile, get_runner

    root = Path(os.environ.get("RTL_ROOT", HERE.parents[1]))
    build = Path(os.environ.get("BUILD_DIR", root / "build" / "system"))
    sources = [VerilatorControlFile(str(HERE / "public.vlt"))]
    sources += sorted((root / "sim").glob("ecp5_primitives*.v"))
    sources += sorted((root / "rtl").glob("*/*.v"))
    sources += [HERE / name for name in ("rgmii_source.v", "rgmii_sink.v", "sdram_storage.v",
                                         "lane_probe.v", "rate_probe.v", "system_harness.v")]
    print(f"test_rates: building {len(sources)} sources in {build}", flush=True)

    runner = get_runner("verilator")
    runner.build(sources=sources, hdl_toplevel="system_harness", build_dir=build,
                 build_args=["--no-public-flat-rw", "--timing", "-Wno-fatal", "-O3",
                             "--x-assign", "fast", "--x-initial", "fast",
                             "-j", str(min(os.cpu_count() or 1, 8))],
                 parameters={"SDRAM_POWER_UP_CYCLES": POWER_UP_CYCLES},
                 timescale=("1ps", "1ps"))
    results = build / "results_rates.xml"
    results.unlink(missing_ok=True)
    testcase = os.environ.get("RATES_TESTCASE") or None
    try:
        runner.test(hdl_toplevel="system_harness", test_module="test_rates", test_dir=build,
                    build_dir=build, results_xml=str(results), testcase=testcase,
                    extra_env={"SYSTEM_POWER_UP_CYCLES": str(POWER_UP_CYCLES)})
    except SystemExit:
        pass

    # A missing or short results file fails as well as a failed test
    known = [name for name in os.environ.get("SYSTEM_KNOWN_MISSES", "").split(",") if name]
    assert results.exists(), "no results file"
    problems = check_results(results, known)
    assert not problems, "; ".join(problems)
