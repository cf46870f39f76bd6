# Top-level tests of ECC, completions, closes, interrupts, counters and resets
import copy
import dataclasses
import os
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
for path in (HERE, HERE.parent / "models", HERE.parents[1] / "model"):
    if str(path) not in sys.path:
        sys.path.insert(0, str(path))

import cocotb  # noqa: E402
from cocotb.triggers import RisingEdge, Timer  # noqa: E402
from cocotb.utils import get_sim_time  # noqa: E402
from refmodel import (FLAG_ACK_REQUEST, MAX_PAYLOAD, Expire, NakReason, Packet,  # noqa: E402
                      Record, RecordType, State, Status, SweepConn)
from system_bench import BenchError, now_ns  # noqa: E402
from system_host import LONG, POWER_UP_CYCLES, System, system, want  # noqa: E402

import nic_driver as nic  # noqa: E402

SEED = int(os.environ.get("SYSTEM_SEED", "1"))
PLANT = os.environ.get("SYSTEM_PLANT", "")

ECC_INJECT = 0x080
INJECT_DOUBLE = 1 << 12
INJECT_ARM = 1 << 31
INT_ERRLOG = 1 << 24
INT_CMD_DONE = 1 << 25
STATUS_STATS_READY = 1 << 12

CORE_PERIOD_NS = 1000 / 90
HOST_PERIOD_NS = 10

# Error log codes
LOG_ECC_CORRECTED = 1
LOG_ECC_UNCORRECTED = 2
LOG_BUS_PARTIAL = 8
LOG_BUS_UNMAPPED = 9
LOG_DOORBELL = 10
LOG_CONFIG_LOCKED = 11
LOG_CMD_OVERRUN = 12
LOG_DEPTH = 64

# Slowest sweep period of the interface document (full load)
SWEEP_PERIOD_NS = 147_456 * CORE_PERIOD_NS

# INT_N follows INT_STATUS or INT_ENABLE within 3 host_clk cycles of the change, and a
# register write acts in the cycle after its beat. The host model returns one cycle after
# the beat, and the pin is sampled at edges, so allow 4 cycles after the return.
PIN_FOLLOW_NS = 4 * HOST_PERIOD_NS + 1

# A CRING_PRODUCER poll takes about 6 host_clk cycles
POLL_NS = 100

READY_LIMIT_US = max(150, 2 * POWER_UP_CYCLES * 8 // 1000)


def plant(name, good, bad):
    """Returns bad in place of good when SYSTEM_PLANT names this check, to see it fail."""
    return bad if PLANT == name else good


def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def tick_ns(tick_div):
    return tick_div * CORE_PERIOD_NS


def packets_of(length):
    return -(-length // MAX_PAYLOAD)


# Checks, each returning a list of problems, so that planted faults can be fed to them

def check_counts(name, got, expected):
    """Compares named counters with their expected values."""
    return [f"{name} {key}: {got.get(key)}, expected {value}"
            for key, value in expected.items() if got.get(key) != value]


def detail_matches(detail, wanted):
    if wanted is None:
        return True
    if isinstance(wanted, tuple):
        return wanted[0] <= detail <= wanted[1]
    if isinstance(wanted, (set, frozenset)):
        return detail in wanted
    return detail == wanted


def check_log(entries, expected, what):
    """Error log entries in order: (code, index, connection, detail), where the expected
    detail is a value, a (low, high) range, a set of values or None."""
    problems = []
    if len(entries) != len(expected):
        problems.append(f"{what}: {len(entries)} error log entries, {len(expected)} expected "
                        f"({entries[:4]})")
    for position, (got, wanted) in enumerate(zip(entries, expected)):
        if tuple(got[:3]) != tuple(wanted[:3]) or not detail_matches(got[3], wanted[3]):
            problems.append(f"{what}: entry {position} is code {got[0]} index {got[1]} "
                            f"connection {got[2]} detail {got[3]:#x}, expected {wanted}")
    return problems


def check_ecc_events(seen, expected):
    """ECC pulses at the lane ports, as (lane, connection, kind)."""
    got = [(lane, connection, kind) for lane, connection, kind, _ in seen]
    if got != expected:
        return [f"lane ECC reports {got}, expected {expected}"]
    return []


def check_lost_accounting(popped, records, stride_log2, connection):
    """After CONN_LOST, every buffer popped for the connection is the one the record names
    or was closed, and no buffer reports more strides than its fill."""
    problems = []
    lost = [record for record in records
            if record.type == RecordType.CONN_LOST and record.connection == connection]
    if len(lost) != 1:
        problems.append(f"{len(lost)} CONN_LOST records of connection {connection}, 1 expected")
    named = {record.buffer for record in lost if record.buffer_valid}
    fills = {record.buffer: record.offset for record in records
             if record.type == RecordType.CLOSE and record.connection == connection}
    strides = defaultdict(int)
    for record in records:
        if (record.type == RecordType.MESSAGE and record.connection == connection
                and record.buffer_valid):
            strides[record.buffer] += record.strides
    for buffer in popped:
        if buffer in named:
            if buffer in fills:
                problems.append(f"buffer {buffer:#x} named by CONN_LOST was closed as well")
        elif buffer not in fills:
            problems.append(f"buffer {buffer:#x} of connection {connection} was neither closed "
                            f"nor named by its CONN_LOST record")
        elif strides[buffer] << (stride_log2 - 6) > fills[buffer]:
            problems.append(f"buffer {buffer:#x}: MESSAGE records report {strides[buffer]} "
                            f"strides beyond the CLOSE fill {fills[buffer]}")
    for buffer in named | set(fills) | set(strides):
        if buffer not in popped:
            problems.append(f"buffer {buffer:#x} in a record of connection {connection} was "
                            f"never popped for it")
    return problems


def check_statuses(records, expected, what):
    """MESSAGE statuses by (connection, MSN), each message exactly once."""
    problems = []
    seen = defaultdict(list)
    for record in records:
        if record.type == RecordType.MESSAGE:
            seen[(record.connection, record.msn)].append(record)
    for key, status in expected.items():
        found = seen.get(key, [])
        if len(found) != 1:
            problems.append(f"{what}: {len(found)} MESSAGE records of connection {key[0]} msn "
                            f"{key[1]}, 1 expected")
        elif found[0].status != status:
            problems.append(f"{what}: connection {key[0]} msn {key[1]} completed "
                            f"{Status(found[0].status).name}, expected {Status(status).name}")
    for key in seen:
        if key not in expected and key[0] in {connection for connection, _ in expected}:
            problems.append(f"{what}: MESSAGE record of connection {key[0]} msn {key[1]} that "
                            f"no test message explains")
    return problems


def check_window(name, elapsed_ns, low_ns, high_ns):
    if not low_ns <= elapsed_ns <= high_ns:
        return [f"{name}: {elapsed_ns:.0f} ns, outside {low_ns:.0f} to {high_ns:.0f} ns"]
    return []


def check_pin(changes, since_ns, value, deadline_ns, what):
    """The pin takes the value at or after since_ns and no later than deadline_ns."""
    after = [(time, level) for time, level in changes if time >= since_ns]
    if not after or after[0][1] != value:
        return [f"{what}: INT_N did not go to {value} after {since_ns:.0f} ns ({after[:3]})"]
    if after[0][0] > deadline_ns:
        return [f"{what}: INT_N went to {value} at {after[0][0]:.0f} ns, later than "
                f"{deadline_ns:.0f} ns"]
    return []


def check_quiet(changes, start_ns, end_ns, what):
    moved = [(time, level) for time, level in changes if start_ns <= time <= end_ns]
    if moved:
        return [f"{what}: INT_N changed {moved[:3]} between {start_ns:.0f} and {end_ns:.0f} ns"]
    return []


def model_statistics(commits):
    """ACCEPTED and DROPPED of each connection from the model's events of the lane packets."""
    counts = defaultdict(lambda: [0, 0])
    for commit in commits:
        if not isinstance(commit.op, Packet) or commit.result.event is None:
            continue
        event = int(commit.result.event)
        if event in (0, 12):
            counts[commit.op.connection][0] += 1
        elif 1 <= event <= 9:
            counts[commit.op.connection][1] += 1
    return {connection: tuple(value) for connection, value in counts.items()}


def check_statistics(observed, expected, what):
    return [f"{what}: connection {connection} reads ACCEPTED {observed.get(connection)[0]} "
            f"DROPPED {observed.get(connection)[1]}, expected {value[0]} and {value[1]}"
            for connection, value in expected.items() if observed.get(connection) != value]


def check_first_cycle(levels, what):
    """levels is (before, at) of the address phase: 0 in the cycle before it and 1 in it."""
    if levels != (0, 1):
        return [f"{what}: the address phase saw the level {levels[1]} after {levels[0]}, not "
                f"the first cycle of 1"]
    return []


def check_first_command(what, idle_ns, answer_ns, status, wanted):
    """idle_ns is the start of the first CMD_STATUS read with BUSY 0, answer_ns the lane's
    answer to the command and status what CMD_STATUS read once the lane had answered."""
    problems = []
    if answer_ns is None:
        problems.append(f"{what}: the lanes never answered the command")
    elif idle_ns is None:
        problems.append(f"{what}: BUSY still 1 20 us after the command")
    elif idle_ns < answer_ns:
        problems.append(f"{what}: BUSY read 0 at {idle_ns} ns, before the lane answered at "
                        f"{answer_ns} ns")
    if status != wanted:
        problems.append(f"{what}: CMD_STATUS {status:#010x} once the lane answered, expected "
                        f"{wanted:#010x}")
    return problems


def check_stale_writes(writes, what):
    if any(writes):
        return [f"{what}: {writes} WRITE commands reached the SDRAM pins"]
    return []


# Helpers

class PinWatch:
    """Samples INT_N at every host_clk edge and notes each change with what the probe saw."""

    def __init__(self, dut, snapshot=None):
        self.dut = dut
        self.snapshot = snapshot
        self.level = int(dut.int_n.value)
        self.changes = []
        self.seen = []
        self.task = cocotb.start_soon(self._run())

    async def _run(self):
        while True:
            await RisingEdge(self.dut.host_clk)
            level = int(self.dut.int_n.value)
            if level != self.level:
                self.level = level
                self.changes.append((now_ns(), level))
                self.seen.append(self.snapshot() if self.snapshot else None)

    async def wait(self, value, since_ns, limit_ns):
        while now_ns() < since_ns + limit_ns:
            if any(time >= since_ns and level == value for time, level in self.changes):
                return
            await Timer(100, "ns")

    def stop(self):
        self.task.cancel()


def host_records(sut, queue=None):
    found = []
    for number, entries in sut.records.items():
        if queue is None or number == queue:
            found += [(Record.unpack(data), seen) for _, data, seen in entries]
    return found


def message_done(sut, connection, msn):
    return any(record.type == RecordType.MESSAGE and record.connection == connection
               and record.msn == msn for record, _ in host_records(sut))


async def wait_until(sut, condition, limit_us, text, pause_us=2, recycle=(), consume=True):
    start = now_ns()
    while True:
        await sut.take_records(consume=consume)
        for queue in recycle:
            await sut.recycle(queue)
        if condition():
            return now_ns()
        if now_ns() - start > limit_us * 1000:
            sut.diagnose()
            for queue in sut.driver.queues:
                values = [await sut.driver.read32(nic.queue_offset(queue, register))
                          for register in (nic.QUEUE_STATUS, nic.DRING_PRODUCER,
                                           nic.DRING_CONSUMER, nic.CRING_PRODUCER)]
                sut.log.info("diagnosis: queue %d QUEUE_STATUS %#x, DRING_PRODUCER %d, "
                             "DRING_CONSUMER %d, CRING_PRODUCER %d", queue, *values)
            raise BenchError(f"{text} not seen within {limit_us} us")
        await Timer(pause_us, "us")


async def wait_producer(driver, queue, count, limit_us):
    start = now_ns()
    while True:
        value = await driver.read32(nic.queue_offset(queue, nic.CRING_PRODUCER))
        if value >= count:
            return now_ns()
        if now_ns() - start > limit_us * 1000:
            raise BenchError(f"queue {queue}: CRING_PRODUCER {value} after {limit_us} us, "
                             f"{count} expected")


async def first_cycle(dut, bus, level):
    """Returns in the first host_clk cycle in which level() is 1, with the bus model aligned
    so that the next access drives its address phase in that cycle."""
    while True:
        await RisingEdge(dut.host_clk)
        if level():
            break
    # The bus model starts an access at once only on the edge it saw last
    bus._edge_time = get_sim_time()


def silent_sweep(sut, connection, msn):
    """Gives the model the sweep and the EXPIRE that freed an expired entry of a connection
    in ERROR, which leave no trace at the lane ports."""
    lane = connection & 1
    tick = sut.bench.probe.port_view[lane].tick.value.to_unsigned()
    problems = []
    for op in (SweepConn(tick=tick, connection=connection),
               Expire(tick=tick, connection=connection, msn=msn)):
        result = sut.scoreboard.model.apply(op)
        if result.records or result.ack or result.nak:
            problems.append(f"the model's {type(op).__name__} of connection {connection} in "
                            f"ERROR made {result}")
    return problems


def address_levels(signal):
    value = signal.value.to_unsigned()
    return (value >> 1 & 1, value & 1)


def write_count(bench):
    bench.drain()
    return [check.write_commands() for check in bench.checks]


async def device_reset(sut):
    """Pulses host_reset_n for 2 us and waits for DATAPATH_READY."""
    sut.dut.host_reset_n.value = 0
    sut.bench.reset_ns = now_ns()
    sut.bench.datapath_ready = False
    await Timer(2, "us")
    sut.dut.host_reset_n.value = 1
    await Timer(5, "us")
    await sut.driver.wait_for_id()
    await sut.driver.wait_ready(limit_us=READY_LIMIT_US)
    sut.bench.datapath_ready = True


async def finish(sut, allowed_naks=(), problems=()):
    for line in problems:
        sut.bench.error(line)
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
async def ecc_inject_arm(dut):
    """ECC_INJECT holds ARM until the context write, drops writes while armed, and the READ
    that finds the single-bit error returns the corrected context."""
    sut = await system(dut)
    driver = sut.driver
    sut.scoreboard.ecc_expected[100] = "single"
    problems = []

    # Stop the sweep, which writes every clean context it visits, so that only a command
    # can make the injection, and arm connection 100 while it is CLOSED
    await driver.write32(nic.TRANSPORT_CONTROL, 0)
    await Timer(2, "us")
    await driver.write32(ECC_INJECT, 100 | INJECT_ARM)
    armed = await driver.read32(ECC_INJECT)
    await driver.write32(ECC_INJECT, 200 | INJECT_DOUBLE | INJECT_ARM)
    kept = await driver.read32(ECC_INJECT)
    await Timer(20, "us")
    held = await driver.read32(ECC_INJECT)
    dut._log.info("ECC_INJECT %#x after the write, %#x after a second write, %#x 20 us later",
                  armed, kept, held)
    problems += check_counts("ECC_INJECT", {"armed": armed, "kept": kept, "held": held},
                             {"armed": 100 | INJECT_ARM, "kept": 100 | INJECT_ARM,
                              "held": 100 | INJECT_ARM})

    # OPEN writes the context, READ finds the error
    started_us = await driver.read32(nic.TIME_US)
    await driver.open(100, 0)
    await Timer(2, "us")
    after_open = await driver.read32(ECC_INJECT)
    result, context = await driver.read_context(100)
    await sut.settle(3)
    counts = {"ECC_CORRECTED": await driver.read32(nic.ECC_CORRECTED),
              "ECC_UNCORRECTED": await driver.read32(nic.ECC_UNCORRECTED),
              "ARM after OPEN": after_open >> 31}
    log = await driver.error_log()
    now_us = await driver.read32(nic.TIME_US)
    await driver.write32(nic.TRANSPORT_CONTROL, 1)
    dut._log.info("READ of connection 100: result %d, state %d, base %d; counters %s, log %s",
                  result, context >> 164 & 3, context & 0xFFFF_FFFF, counts, log)
    problems += check_counts("after OPEN and READ", counts,
                             {"ECC_CORRECTED": 1, "ECC_UNCORRECTED": 0, "ARM after OPEN": 0})
    problems += check_counts("READ", {"result": result, "state": context >> 164 & 3,
                                      "base": context & 0xFFFF_FFFF},
                             {"result": 0, "state": State.OPEN, "base": 0})
    problems += check_ecc_events(sut.scoreboard.ecc_seen, [(0, 100, "single")])
    problems += check_log(log, [(LOG_ECC_CORRECTED, 0, 100, (started_us, now_us))],
                          "single-bit error")
    await finish(sut, problems=problems)


@cocotb.test()
async def ecc_found_by_sweep(dut):
    """A single-bit error in an idle connection's context, made and found by the sweep, is
    corrected and counted once, since the corrected word is written back."""
    sut = await system(dut, transport={nic.TICK_DIV: 1000})
    driver = sut.driver
    problems = []
    await sut.open([44])
    sut.scoreboard.ecc_expected[44] = "single"
    started_us = await driver.read32(nic.TIME_US)
    await driver.write32(ECC_INJECT, 44 | INJECT_ARM)
    counts = []
    for _ in range(8 if LONG else 4):
        await Timer(40, "us")
        counts.append(await driver.read32(nic.ECC_CORRECTED))
    log = await driver.error_log()
    now_us = await driver.read32(nic.TIME_US)
    result, context = await driver.read_context(44)
    dut._log.info("ECC_CORRECTED every 40 us %s, error log %s, lane reports %s", counts, log,
                  sut.scoreboard.ecc_seen)
    problems += check_counts("idle connection 44", {"ECC_CORRECTED": counts[-1],
                                                    "state": context >> 164 & 3},
                             {"ECC_CORRECTED": plant("sweep ECC count", 1, 2),
                              "state": State.OPEN})
    problems += check_ecc_events(sut.scoreboard.ecc_seen, [(0, 44, "single")])
    problems += check_log(log, [(LOG_ECC_CORRECTED, 0, 44, (started_us, now_us))],
                          "single-bit error found by the sweep")
    await finish(sut, problems=problems)


@cocotb.test()
async def ecc_context_errors(dut):
    """A single-bit context error is corrected and counted, a double-bit error posts CONN_LOST
    with the pool's buffer and every stride accounted for."""
    rng = random.Random(SEED + 21)
    sut = await system(dut, queues={0: dict(buffer_log2=14, stride_log2=6, buffers=48,
                                            cring_log2=10)},
                       transport={nic.TICK_DIV: 1000, nic.MSG_TIMEOUT: 10})
    driver = sut.driver
    scoreboard = sut.scoreboard
    bench = sut.bench
    problems = []
    await sut.open([40, 41])
    traffic = sut.sender(skew_ns=(0, 300, 700, 1500), window=64,
                         losses=[(41, 8, MAX_PAYLOAD)])

    # inject a single-bit error into connection 40 on lane 0
    scoreboard.ecc_expected[40] = "single"
    started_us = await driver.read32(nic.TIME_US)
    await driver.write32(ECC_INJECT, 40 | INJECT_ARM)
    await Timer(2, "us")
    first = 20 if LONG else 10
    for msn in range(first):
        traffic.submit(40, msn, random_bytes(rng, rng.randint(2, 3000)))
    await wait_until(sut, lambda: all(message_done(sut, 40, msn) for msn in range(first)),
                     first * 20 + 300, "messages of connection 40")
    await sut.settle(3)
    counts = {"ECC_CORRECTED": await driver.read32(nic.ECC_CORRECTED),
              "ECC_UNCORRECTED": await driver.read32(nic.ECC_UNCORRECTED)}
    log = await driver.error_log()
    now_us = await driver.read32(nic.TIME_US)
    dut._log.info("single-bit error: counters %s, error log %s, lane reports %s", counts, log,
                  scoreboard.ecc_seen)
    problems += check_counts("after the single-bit error", counts,
                             {"ECC_CORRECTED": 1, "ECC_UNCORRECTED": 0})
    problems += check_log(log, [(LOG_ECC_CORRECTED, 0, 40, (started_us, now_us))],
                          "single-bit error")

    # fill some buffers of connection 41 on lane 1 and leave msn 8 in flight
    scoreboard.ecc_expected[41] = "double"
    for msn in range(8):
        traffic.submit(41, msn, random_bytes(rng, rng.randint(200, 2000)))
    traffic.submit(41, 8, random_bytes(rng, 3000))
    traffic.submit(41, 9, random_bytes(rng, 100))
    await wait_until(sut, lambda: message_done(sut, 41, 9) and all(
        message_done(sut, 41, msn) for msn in range(8)), 400, "messages 0 to 9 of connection 41")
    want(scoreboard.model.entry(41, 8) is not None, "msn 8 of connection 41 is not in flight")

    # inject a double-bit error, which the next operation after the write finds
    started_us = await driver.read32(nic.TIME_US)
    await driver.write32(ECC_INJECT, 41 | INJECT_DOUBLE | INJECT_ARM)
    await Timer(2, "us")
    for msn in range(10, 16):
        traffic.submit(41, msn, random_bytes(rng, 100))

    def conn_lost():
        return [record for record, _ in host_records(sut)
                if record.type == RecordType.CONN_LOST and record.connection == 41]

    await wait_until(sut, lambda: conn_lost(), 300, "CONN_LOST record of connection 41")
    lost = conn_lost()[0]
    dut._log.info("CONN_LOST of connection 41: buffer %#x valid %d", lost.buffer,
                  lost.buffer_valid)
    size = 1 << 14
    frozen = bench.peek(lost.buffer, size) if lost.buffer_valid else b""

    # let msn 8 expire while the connection is in ERROR, and keep lane 0 busy
    for msn in range(first, first + 10):
        traffic.submit(40, msn, random_bytes(rng, rng.randint(2, 3000)))
    await wait_until(sut, lambda: all(message_done(sut, 40, msn)
                                      for msn in range(first, first + 10)),
                     400, "later messages of connection 40")
    await Timer(int(12 * tick_ns(1000) + 30_000), "ns")
    await sut.take_records()
    problems += silent_sweep(sut, 41, 8)
    dut._log.info("model after the sweep in ERROR: context %s, msn 8 entry %s",
                  scoreboard.model.context(41), scoreboard.model.entry(41, 8))
    problems += [] if scoreboard.model.entry(41, 8) is None else [
        "the model still holds msn 8 of connection 41 after its sweep in ERROR"]
    counts = {"ECC_CORRECTED": await driver.read32(nic.ECC_CORRECTED),
              "ECC_UNCORRECTED": await driver.read32(nic.ECC_UNCORRECTED)}
    log = await driver.error_log()
    now_us = await driver.read32(nic.TIME_US)
    result, context = await driver.read_context(41)
    dut._log.info("double-bit error: counters %s, error log %s, lane reports %s, READ state %d",
                  counts, log, scoreboard.ecc_seen, context >> 164 & 3)
    problems += check_counts("after the double-bit error", counts,
                             {"ECC_CORRECTED": 1, "ECC_UNCORRECTED": 1})
    problems += check_counts("READ of connection 41", {"state": context >> 164 & 3},
                             {"state": State.ERROR})
    problems += check_log(log, [(LOG_ECC_UNCORRECTED, 1, 41, (started_us, now_us))],
                          "double-bit error")
    problems += check_ecc_events(scoreboard.ecc_seen, [(0, 40, "single"), (1, 41, "double")])
    popped = [buffer for lane, buffer in scoreboard.lane_pops.get(0, []) if lane == 1]
    popped += plant("CONN_LOST accounting", [], [nic.BUFFER_END - 0x4000])
    problems += check_lost_accounting(popped, [record for record, _ in host_records(sut)], 6, 41)
    if lost.buffer_valid and bench.peek(lost.buffer, size) != frozen:
        problems.append(f"buffer {lost.buffer:#x} written after the CONN_LOST record was "
                        f"visible")

    # FORCE_CLOSE from ERROR waits for an idle age of two units, then OPEN restarts it
    result = await driver.command(nic.FORCE_CLOSE, 41)
    problems += check_counts("FORCE_CLOSE in ERROR", {"result": result}, {"result": 1})
    if LONG:
        start = now_ns()
        while result != 0 and now_ns() - start < 12_000_000:
            await Timer(100, "us")
            await sut.take_records()
            result = await driver.command(nic.FORCE_CLOSE, 41)
        dut._log.info("FORCE_CLOSE of connection 41 done %.0f us after the first try",
                      (now_ns() - start) / 1000)
        want(result == 0, "FORCE_CLOSE of connection 41 still RETRY after 12 ms")
        await sut.open([41])
        traffic.sender.stopped.discard(41)
        traffic.sender.base[41] = 0
        traffic.sender.bitmap[41] = 0
        for msn in range(10):
            traffic.submit(41, msn, random_bytes(rng, rng.randint(2, 3000)))
        await wait_until(sut, lambda: sum(1 for record, _ in host_records(sut)
                                          if record.type == RecordType.MESSAGE
                                          and record.connection == 41
                                          and record.status == Status.OK) >= 19,
                         600, "messages of connection 41 after it was opened again")
    await finish(sut, allowed_naks=(NakReason.ECC,), problems=problems)


@cocotb.test()
async def message_completions(dut):
    """TIMEOUT with its strides, LOST for a bad FCS in a minimum-size stream (review R2),
    and LENGTH for a message that can never fit."""
    rng = random.Random(SEED + 22)
    stream = 2000 if LONG else 200
    corrupted = [37] + ([600, 601, 1400] if LONG else [])
    timeouts = [4] + ([17, 30] if LONG else [])
    long_count = 40 if LONG else 12
    transport = {nic.TICK_DIV: 1000, nic.MSG_TIMEOUT: 3}
    sut = await system(dut, queues={0: dict(buffer_log2=14, stride_log2=6, buffers=64,
                                            cring_log2=12),
                                    1: dict(buffer_log2=12, stride_log2=8, buffers=16)},
                       transport=transport)
    driver = sut.driver
    problems = []
    await sut.open([50, 52])
    await sut.open([53], queue=1)
    traffic = sut.sender(skew_ns=(0, 300, 700, 1500), window=64,
                         corrupt=[(50, msn, 0) for msn in corrupted],
                         losses=[(52, msn, MAX_PAYLOAD) for msn in timeouts])
    expected = {}
    for msn in range(stream):
        traffic.submit(50, msn, random_bytes(rng, 2))
        expected[(50, msn)] = (plant("R2 status", Status.LOST, Status.OK) if msn in corrupted
                               else Status.OK)
    for msn in range(long_count):
        traffic.submit(52, msn, random_bytes(rng, 3000))
        expected[(52, msn)] = Status.TIMEOUT if msn in timeouts else Status.OK
    traffic.submit(53, 0, random_bytes(rng, 6000))
    traffic.submit(53, 1, random_bytes(rng, 100))
    expected[(53, 0)] = Status.LENGTH
    expected[(53, 1)] = Status.OK
    await wait_until(sut, lambda: all(message_done(sut, *key) for key in expected),
                     stream * 3 + 800, "every test message")
    records = [record for record, _ in host_records(sut)]
    problems += check_statuses(records, expected, "completions")

    # LENGTH names no buffer and no strides
    for record in records:
        if record.type == RecordType.MESSAGE and record.status == Status.LENGTH:
            problems += check_counts("LENGTH record",
                                     {"length": record.length, "strides": record.strides,
                                      "buffer_valid": record.buffer_valid},
                                     {"length": 6000, "strides": 0, "buffer_valid": False})

    # each TIMEOUT comes after MSG_TIMEOUT - 1 ticks and within a sweep period of the expiry
    tick = tick_ns(1000)
    for msn in timeouts:
        first = min(commit.time_ns for commit in sut.scoreboard.commits
                    if isinstance(commit.op, Packet) and commit.op.connection == 52
                    and commit.op.msn == msn and commit.result.move.length)
        seen = min(seen for record, seen in host_records(sut)
                   if record.connection == 52 and record.msn == msn
                   and record.type == RecordType.MESSAGE)
        dut._log.info("msn %d of connection 52: TIMEOUT read %.1f us after its first packet",
                      msn, (seen - first) / 1000)
        problems += check_window(f"TIMEOUT of msn {msn}", seen - first, 2 * tick,
                                 3 * tick + SWEEP_PERIOD_NS + 4000 + 4000)

    # a late packet of a timed-out message is dropped and counted
    before = await driver.statistics(52)
    late = timeouts[0]
    traffic.custom(52, late, MAX_PAYLOAD, 3000, random_bytes(rng, MAX_PAYLOAD), 0,
                   now_ns() - sut.bench.lead_ns + 500)
    await sut.settle(25)
    after = await driver.statistics(52)
    problems += check_statistics({52: (after[0] - before[0], after[1] - before[1])},
                                 {52: (0, 1)}, "late packet after TIMEOUT")

    counters = await sut.port_counters()
    fcs = sum(values["DROP_FCS"] for values in counters)
    dut._log.info("DROP_FCS over the ports %d, %d frames corrupted", fcs, len(corrupted))
    problems += check_counts("ports", {"DROP_FCS": fcs}, {"DROP_FCS": len(corrupted)})
    await finish(sut, problems=problems)


@cocotb.test()
async def buffer_closes(dut):
    """CLOSE, FORCE_CLOSE and the buffer-close records, with many idle connections and one
    busy one on a small pool (review R6)."""
    rng = random.Random(SEED + 23)
    idle = list(range(200, 248)) if LONG else list(range(60, 72))
    busy = 80
    transport = {nic.TICK_DIV: 1000, nic.MSG_TIMEOUT: 3, nic.IDLE_TIMEOUT: 1}
    ring_log2 = max(4, (len(idle) + 1 - 1).bit_length())
    sut = await system(dut, queues={0: dict(buffer_log2=12, stride_log2=6,
                                            buffers=len(idle) + 1, dring_log2=ring_log2,
                                            cring_log2=10),
                                    1: dict(buffer_log2=14, stride_log2=6, buffers=32)},
                       transport=transport)
    driver = sut.driver
    scoreboard = sut.scoreboard
    problems = []
    await sut.open([busy] + idle)
    await sut.open([90, 92], queue=1)
    traffic = sut.sender(skew_ns=(0, 200, 400, 600), window=64,
                         losses=[(90, 2, MAX_PAYLOAD), (92, 1, MAX_PAYLOAD)])
    traffic.sender.retransmit_delay_ns = 40_000

    def records_of(kind, connection=None, status=None):
        return [record for record, _ in host_records(sut) if record.type == kind
                and (connection is None or record.connection == connection)
                and (status is None or record.status == status)]

    # The busy connection takes one buffer, then every idle one takes one. The odd ones go
    # first, because lane 1 may never get the last descriptor of a queue while lane 0's
    # sweep claims that queue (rule L7).
    traffic.submit(busy, 0, random_bytes(rng, 1000))
    await wait_until(sut, lambda: message_done(sut, busy, 0), 100, "msn 0 of the busy one")
    for lane in (1, 0):
        group = [connection for connection in idle if connection & 1 == lane]
        for connection in group:
            traffic.submit(connection, 0, random_bytes(rng, 100))
        await wait_until(sut, lambda: all(message_done(sut, connection, 0)
                                          for connection in group),
                         len(group) * 5 + 100, f"the messages of the idle connections on lane "
                                               f"{lane}")
    allocated = [commit.op.tick for commit in scoreboard.commits
                 if isinstance(commit.op, Packet) and commit.op.connection in idle]
    dut._log.info("%d idle connections allocated at ticks %d to %d", len(idle),
                  min(allocated), max(allocated))

    # A message that does not fit closes the busy buffer, and the pop finds the pool empty
    traffic.submit(busy, 1, random_bytes(rng, 3500))

    # graceful CLOSE of 90 waits for its message in flight
    for msn in range(3):
        traffic.submit(90, msn, random_bytes(rng, 3000 if msn == 2 else 500))
    await wait_until(sut, lambda: message_done(sut, 90, 1), 100, "msn 1 of connection 90")
    await Timer(3, "us")
    first_try = await driver.command(nic.CLOSE, 90)
    await wait_until(sut, lambda: message_done(sut, 90, 2), 200, "TIMEOUT of msn 2 of 90")
    closing = await driver.command(nic.CLOSE, 90)
    again = await driver.command(nic.CLOSE, 90)
    problems += check_counts("CLOSE of connection 90",
                             {"in flight": first_try, "after TIMEOUT": closing, "again": again},
                             {"in flight": 1, "after TIMEOUT": 0, "again": 2})
    traffic.submit(90, 3, random_bytes(rng, 100))

    # FORCE_CLOSE of 92 with msn 1 in flight
    traffic.submit(92, 0, random_bytes(rng, 500))
    traffic.submit(92, 1, random_bytes(rng, 3000))
    await wait_until(sut, lambda: message_done(sut, 92, 0)
                     and scoreboard.model.entry(92, 1) is not None, 100, "msn 1 of 92 in flight")
    forced = await driver.command(nic.FORCE_CLOSE, 92)
    reopen = await driver.command(nic.OPEN, 92, 1)
    close_draining = await driver.command(nic.CLOSE, 92)
    _, context = await driver.read_context(92)
    problems += check_counts("FORCE_CLOSE of connection 92",
                             {"FORCE_CLOSE": forced, "OPEN at once": reopen,
                              "CLOSE while draining": close_draining,
                              "state": context >> 164 & 3},
                             {"FORCE_CLOSE": 0, "OPEN at once": 1, "CLOSE while draining": 2,
                              "state": State.DRAINING})
    await wait_until(sut, lambda: message_done(sut, 92, 1), 200, "TIMEOUT of msn 1 of 92")
    traffic.submit(92, 2, random_bytes(rng, 100))

    # the idle closes free the pool, and the host posts the buffers again only then
    current = sut.bench.probe.port_view[0].tick.value.to_unsigned()
    boundary = (max(allocated) // 256 + 1) * 256
    limit_us = (boundary - current + 4) * tick_ns(1000) / 1000 + 200
    dut._log.info("tick %d, idle closes due from tick %d, waiting up to %.0f us", current,
                  boundary, limit_us)
    idle_closed = await wait_until(
        sut, lambda: {record.connection for record in records_of(RecordType.CLOSE)
                      if record.connection in idle} == set(idle), limit_us,
        "CLOSE records of every idle connection")
    early = [seen for record, seen in host_records(sut)
             if record.type == RecordType.MESSAGE and record.connection == busy
             and record.msn == 1]
    problems += [f"msn 1 of the busy connection completed at {early[0]:.0f} ns, before any idle "
                 f"buffer came back"] if early else []
    later = 12 if not LONG else 60
    for msn in range(2, 2 + later):
        traffic.submit(busy, msn, random_bytes(rng, 1024))
    await wait_until(sut, lambda: all(message_done(sut, busy, msn) for msn in range(2 + later)),
                     later * 30 + 400, "messages of the busy connection", recycle=(0,))
    dut._log.info("idle closes complete at %.1f us, busy connection done at %.1f us",
                  idle_closed / 1000, now_ns() / 1000)

    # check the close records
    for connection in idle:
        closes = records_of(RecordType.CLOSE, connection)
        problems += check_counts(f"idle connection {connection}",
                                 {"CLOSE records": len(closes),
                                  "status": closes[0].status if closes else None},
                                 {"CLOSE records": 1,
                                  "status": plant("idle close", Status.OK, Status.FORCED)})
    fills = sorted(record.offset for record in records_of(RecordType.CLOSE, busy))
    dut._log.info("CLOSE fills of the busy connection: %s", fills)
    problems += [f"busy connection CLOSE fills {fills}, a pop failure close (16), a close "
                 f"before the pop (55) and a close on exact fill (64) expected"
                 ] if not {16, 55, 64} <= set(fills) else []
    forced_records = records_of(RecordType.CLOSE, 92, Status.FORCED)
    problems += check_counts("closes", {"FORCED of 92": len(forced_records),
                                        "OK of 90": len(records_of(RecordType.CLOSE, 90,
                                                                   Status.OK))},
                             {"FORCED of 92": 1, "OK of 90": 1})
    popped = [buffer for _, buffer in scoreboard.lane_pops.get(0, [])]
    reused = [buffer for buffer in popped[len(idle) + 1:] if buffer in popped[:len(idle) + 1]]
    dut._log.info("queue 0: %d pops, %d of them buffers that idle connections gave back",
                  len(popped), len(reused))
    problems += [] if reused else ["the busy connection never got a buffer back from an idle one"]

    if LONG:
        start = now_ns()
        result = 1
        while result != 0 and now_ns() - start < 12_000_000:
            await Timer(100, "us")
            await sut.take_records()
            result = await driver.command(nic.OPEN, 92, 1)
        dut._log.info("OPEN of connection 92 done %.0f us after the first try",
                      (now_ns() - start) / 1000)
        want(result == 0, "OPEN of connection 92 still RETRY after 12 ms")
        traffic.sender.stopped.discard(92)
        traffic.sender.base[92] = 0
        traffic.sender.bitmap[92] = 0
        for msn in range(5):
            traffic.submit(92, msn, random_bytes(rng, 700))
        await wait_until(sut, lambda: sum(1 for record in records_of(RecordType.MESSAGE, 92,
                                                                    Status.OK)) >= 6,
                         400, "messages of connection 92 after it was opened again")
    await finish(sut, allowed_naks=(NakReason.NO_BUFFER, NakReason.CLOSED), problems=problems)


@cocotb.test()
async def interrupt_moderation(dut):
    """Count and age thresholds per queue, INT_ENABLE masking and INT_N at the pin."""
    sut = await system(dut, queues={queue: dict(buffer_log2=16, stride_log2=6, buffers=4)
                                    for queue in range(3)})
    driver = sut.driver
    bench = sut.bench
    problems = []
    await driver.open(70, 0)
    await driver.open(71, 1)
    await driver.open(72, 2)
    await driver.write32(nic.queue_offset(1, nic.INT_MODERATION), 20 << 16)
    await driver.write32(nic.queue_offset(2, nic.INT_MODERATION), 3 | 30 << 16)
    await driver.write32(nic.INT_ENABLE, 0b011)
    await Timer(2, "us")
    await driver.write32(nic.INT_STATUS, 0xFFFF_FFFF)
    traffic = sut.sender(window=64)
    sent = defaultdict(int)

    def visible():
        counts = []
        for queue in range(3):
            state = driver.queues[queue]
            counts.append(sum(1 for slot in range(16)
                              if bench.peek(state.cring_base + 16 * slot, 1)[0] & 1))
        return counts

    pin = PinWatch(dut, visible)

    def send(connection, count):
        for _ in range(count):
            traffic.submit(connection, sent[connection], bytes(2))
            sent[connection] += 1

    async def clear(bits, what):
        await driver.write32(nic.INT_STATUS, bits)
        done = now_ns()
        await Timer(100, "ns")
        return check_pin(pin.changes, done - HOST_PERIOD_NS, 1, done + PIN_FOLLOW_NS, what)

    # count trigger of queue 0, COUNT taken from each round
    rounds = [4, 7, 1] if LONG else [4]
    produced = 0
    for count in rounds:
        await driver.write32(nic.queue_offset(0, nic.INT_MODERATION), count)
        await Timer(2, "us")
        quiet_from = now_ns()
        if count > 1:
            send(70, count - 1)
            produced += count - 1
            await wait_producer(driver, 0, produced, 60)
            await Timer(3, "us")
            status = await driver.read32(nic.INT_STATUS)
            problems += check_quiet(pin.changes, quiet_from, now_ns(), f"COUNT {count}, "
                                    f"{count - 1} records")
            problems += [f"INT_STATUS {status:#x} after {count - 1} records with COUNT "
                         f"{count}"] if status & 1 else []
        mark = now_ns()
        send(70, 1)
        produced += 1
        await wait_producer(driver, 0, produced, 60)
        await pin.wait(0, mark, 3000)
        problems += check_pin(pin.changes, mark, 0, now_ns() + 3000, f"COUNT {count} reached")
        falls = [index for index, (time, level) in enumerate(pin.changes)
                 if time >= mark and level == 0]
        if falls and pin.seen[falls[0]][0] < produced:
            problems.append(f"INT_N fell with {pin.seen[falls[0]][0]} records of queue 0 "
                            f"visible, COUNT {count} needs {produced}")
        status = await driver.read32(nic.INT_STATUS)
        problems += [] if status & 1 else [f"INT_STATUS {status:#x} without QUEUE[0]"]
        problems += await clear(1, f"W1C of QUEUE[0], COUNT {count}")

    # with AGE 0 the last records of a burst raise nothing
    await driver.write32(nic.queue_offset(0, nic.INT_MODERATION), 4)
    await Timer(2, "us")
    mark = now_ns()
    send(70, 3)
    produced += 3
    await wait_producer(driver, 0, produced, 60)
    await Timer(30, "us")
    problems += check_quiet(pin.changes, mark, now_ns(), "three records, COUNT 4 and AGE 0")

    # age trigger of queue 1
    send(71, 1)
    visible_at = await wait_producer(driver, 1, 1, 60)
    await pin.wait(0, visible_at, 25_000)
    fall = [time for time, level in pin.changes if time >= visible_at and level == 0]
    if fall:
        dut._log.info("queue 1, AGE 20: INT_N fell %.3f us after the record was visible",
                      (fall[0] - visible_at) / 1000)
        low = plant("age window", 20_000, 21_000)
        problems += check_window("AGE 20 of queue 1", fall[0] - visible_at, low - POLL_NS,
                                 low + 1000 + PIN_FOLLOW_NS)
    else:
        problems.append("queue 1: INT_N never fell after AGE 20")
    problems += await clear(2, "W1C of QUEUE[1]")

    # queue 2 is masked until INT_ENABLE lets it through
    mark = now_ns()
    send(72, 3)
    await wait_producer(driver, 2, 3, 60)
    for _ in range(50):
        status = await driver.read32(nic.INT_STATUS)
        if status & 4:
            break
        await Timer(200, "ns")
    problems += [] if status & 4 else [f"INT_STATUS {status:#x} without QUEUE[2] after COUNT 3"]
    problems += check_quiet(pin.changes, mark, now_ns(), "QUEUE[2] set while masked")
    for enable, level, what in ((0b111, 0, "INT_ENABLE of QUEUE[2] set"),
                                (0b011, 1, "INT_ENABLE of QUEUE[2] cleared"),
                                (0b111, 0, "INT_ENABLE of QUEUE[2] set again")):
        await driver.write32(nic.INT_ENABLE, enable)
        done = now_ns()
        await Timer(100, "ns")
        problems += check_pin(pin.changes, done - HOST_PERIOD_NS, level, done + PIN_FOLLOW_NS,
                              what)
    problems += await clear(4, "W1C of QUEUE[2]")
    status = await driver.read32(nic.INT_STATUS)
    problems += [f"INT_STATUS {status:#x} after the W1C of QUEUE[2]"] if status & 7 else []

    # queue 2 also fires by age when its count is not reached
    send(72, 1)
    visible_at = await wait_producer(driver, 2, 4, 60)
    await pin.wait(0, visible_at, 35_000)
    fall = [time for time, level in pin.changes if time >= visible_at and level == 0]
    if fall:
        dut._log.info("queue 2, AGE 30: INT_N fell %.3f us after the record was visible",
                      (fall[0] - visible_at) / 1000)
        problems += check_window("AGE 30 of queue 2", fall[0] - visible_at, 30_000 - POLL_NS,
                                 31_000 + PIN_FOLLOW_NS)
    else:
        problems.append("queue 2: INT_N never fell after AGE 30")
    problems += await clear(4, "W1C of QUEUE[2] after the age trigger")
    dut._log.info("INT_N changes: %s", pin.changes)
    pin.stop()
    await finish(sut, problems=problems)


@cocotb.test()
async def statistics_and_error_log(dut):
    """Per-connection statistics after a known traffic pattern, and the error log's contents,
    order and overflow."""
    rng = random.Random(SEED + 24)
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=8),
                                    1: dict(buffer_log2=12, stride_log2=6, buffers=8),
                                    2: dict(buffer_log2=12, stride_log2=6, buffers=5, post=1)})
    driver = sut.driver
    problems = []
    await sut.open([110])
    await sut.open([111], queue=1)
    await sut.open([113], queue=2)
    traffic = sut.sender(skew_ns=(0, 300, 700, 1500), window=64)
    traffic.sender.retransmit_delay_ns = 5000
    before = {connection: await driver.statistics(connection)
              for connection in (110, 111, 112, 113)}

    # 110: ten messages, then one duplicate and one stale packet
    sizes = [rng.randint(2, 4000) for _ in range(10)]
    for msn, size in enumerate(sizes):
        traffic.submit(110, msn, random_bytes(rng, size))
    # 111: a message longer than the 4 KB buffers, then a short one
    traffic.submit(111, 0, random_bytes(rng, 5000))
    traffic.submit(111, 1, random_bytes(rng, 100))
    # 113: one buffer posted, and the second message, sent once the first is placed, needs
    # another
    traffic.submit(113, 0, random_bytes(rng, 3000))
    await wait_until(sut, lambda: all(message_done(sut, 110, msn) for msn in range(10))
                     and message_done(sut, 111, 1) and message_done(sut, 113, 0), 400,
                     "messages of 110, 111 and 113")
    traffic.submit(113, 1, random_bytes(rng, 2000))
    await Timer(30, "us")
    await sut.recycle(2)
    await wait_until(sut, lambda: message_done(sut, 113, 1), 200, "msn 1 of 113")
    start = now_ns() - sut.bench.lead_ns + 500
    traffic.custom(110, 3, 0, sizes[3], random_bytes(rng, min(sizes[3], MAX_PAYLOAD)), 1, start)
    traffic.custom(110, (10 - 100) & 0xFFFF_FFFF, 0, 2, bytes(2), 2, start)
    # 112 was never opened
    traffic.custom(112, 0, 0, 2, bytes(2), 3, start)
    traffic.custom(112, 1, 0, 2, bytes(2), 0, start + 1000)
    await sut.settle(20)
    await sut.take_records()

    after = {connection: await driver.statistics(connection)
             for connection in (110, 111, 112, 113)}
    observed = {connection: (after[connection][0] - before[connection][0],
                             after[connection][1] - before[connection][1])
                for connection in after}
    modelled = model_statistics(sut.scoreboard.commits)
    no_buffer = sum(1 for commit in sut.scoreboard.commits
                    if isinstance(commit.op, Packet) and commit.op.connection == 113
                    and commit.result.nak is not None
                    and commit.result.nak.reason == NakReason.NO_BUFFER)
    by_hand = {110: (sum(packets_of(size) for size in sizes), plant("statistics", 2, 3)),
               111: (2, packets_of(5000) - 1),
               112: (0, 2),
               113: (packets_of(3000) + packets_of(2000), no_buffer)}
    dut._log.info("statistics: read %s, model %s, by hand %s", observed,
                  {connection: modelled.get(connection, (0, 0)) for connection in observed},
                  by_hand)
    problems += check_statistics(observed, by_hand, "statistics against the pattern")
    problems += check_statistics(observed, {connection: modelled.get(connection, (0, 0))
                                            for connection in observed},
                                 "statistics against the model")
    nak_counter = await driver.read32(nic.queue_offset(2, nic.NO_BUFFER_NAKS))
    problems += check_counts("queue 2", {"NO_BUFFER_NAKS": nak_counter, "some": no_buffer > 0},
                             {"NO_BUFFER_NAKS": no_buffer, "some": True})

    # error log in the order of the events
    leftover = await driver.error_log(limit=LOG_DEPTH + 4)
    dut._log.info("error log before the pattern: %s", leftover)
    lost_before = await driver.read32(nic.ERRLOG_LOST)
    await driver.write32(nic.INT_STATUS, INT_ERRLOG)
    unmapped = await sut.bus.read(0x3000_0000, 1)
    await driver.write32(nic.queue_offset(7, nic.DRING_PRODUCER), 5)
    cring = await driver.read32(nic.queue_offset(0, nic.CRING_BASE))
    await driver.write32(nic.queue_offset(0, nic.CRING_BASE), cring + 0x40)
    await sut.bus.write(nic.REGISTERS + nic.SCRATCH - 4, [0x5A << 32], [0x10])
    command = nic.READ << 4 | 110 << 16
    overrun = nic.READ << 4 | 111 << 16
    await driver.write32(nic.CMD, command)
    await driver.write32(nic.CMD, overrun)
    for _ in range(100):
        status = await driver.read32(nic.CMD_STATUS)
        if not status & 1:
            break
    count = await driver.read32(nic.ERRLOG_STATUS)
    interrupt = await driver.read32(nic.INT_STATUS)
    log = await driver.error_log()
    dut._log.info("error log after the pattern: %s, COUNT %d, CMD_STATUS %#x", log, count,
                  status)
    problems += check_counts("error log pattern",
                             {"COUNT": count & 0x7F, "unmapped read": unmapped[0],
                              "CRING_BASE kept": await driver.read32(
                                  nic.queue_offset(0, nic.CRING_BASE)),
                              "CMD_STATUS connection": status >> 16 & 0xFFF,
                              "ERRLOG interrupt": bool(interrupt & INT_ERRLOG)},
                             {"COUNT": 5, "unmapped read": 0, "CRING_BASE kept": cring,
                              "CMD_STATUS connection": 110, "ERRLOG interrupt": True})
    cring_register = nic.queue_offset(0, nic.CRING_BASE)
    pattern = [(LOG_BUS_UNMAPPED, 0, 0, 0x3000_0000), (LOG_DOORBELL, 7, 0, 5)]
    problems += check_log(log, plant("error log order", pattern, pattern[::-1]) + [
        (LOG_CONFIG_LOCKED, 0, 0, {cring_register, nic.REGISTERS + cring_register}),
        (LOG_BUS_PARTIAL, 0, 0, {nic.SCRATCH, nic.REGISTERS + nic.SCRATCH}),
        (LOG_CMD_OVERRUN, 0, 0, overrun)], "error log pattern")

    # overflow: the first 64 entries stay, later ones are counted as lost
    extra = 6 if not LONG else 40
    for value in range(100, 100 + LOG_DEPTH + extra):
        await driver.write32(nic.queue_offset(7, nic.DRING_PRODUCER), value)
    await Timer(1, "us")
    full = await driver.read32(nic.ERRLOG_STATUS)
    lost = await driver.read32(nic.ERRLOG_LOST) - lost_before
    log = await driver.error_log(limit=LOG_DEPTH + 4)
    emptied = await driver.read32(nic.ERRLOG_STATUS)
    await driver.write32(nic.ERRLOG_POP, 1)
    await driver.write32(nic.queue_offset(7, nic.DRING_PRODUCER), 200)
    await Timer(1, "us")
    last = await driver.error_log()
    lost_end = await driver.read32(nic.ERRLOG_LOST) - lost_before
    dut._log.info("overflow: COUNT %d when full, %d lost, %d entries read, then %s", full & 0x7F,
                  lost, len(log), last)
    problems += check_counts("error log overflow",
                             {"COUNT when full": full & 0x7F, "ERRLOG_LOST": lost,
                              "COUNT after popping": emptied & 0x7F, "ERRLOG_LOST at the end":
                              lost_end},
                             {"COUNT when full": LOG_DEPTH,
                              "ERRLOG_LOST": plant("ERRLOG_LOST", extra, extra - 1),
                              "COUNT after popping": 0, "ERRLOG_LOST at the end": extra})
    problems += check_log(log, [(LOG_DOORBELL, 7, 0, value)
                                for value in range(100, 100 + LOG_DEPTH)], "full error log")
    problems += check_log(last, [(LOG_DOORBELL, 7, 0, 200)], "entry after the overflow")
    await finish(sut, allowed_naks=(NakReason.NO_BUFFER, NakReason.CLOSED), problems=problems)


@cocotb.test()
async def port_reset_first_frame(dut):
    """CONTROL.PORT_RESET of port 1 in mid-traffic: the port ignores and counts nothing and
    sends nothing, and a frame in the first rxc cycle after the release is placed."""
    rng = random.Random(SEED + 25)
    messages = 1200 if LONG else 400
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=16,
                                            cring_log2=12)},
                       transport={nic.TICK_DIV: 1000, nic.MSG_TIMEOUT: 3})
    sut.verify_payload = False
    bench = sut.bench
    driver = sut.driver
    problems = []
    await sut.open([120, 121])
    traffic = sut.sender(skew_ns=(0, 300, 700, 1500), window=64)
    for msn in range(messages):
        traffic.submit(120, msn, random_bytes(rng, 2))
    await sut.wait_messages(100, limit_us=300)

    # hold port 1 in reset while the sender keeps spraying over it
    ahead = await driver.port_counters(1)
    await driver.set_control(driver.control | 1 << (nic.CONTROL_PORT_RESET_SHIFT + 1))
    asserted = now_ns()
    await Timer(2, "us")
    link = bench.links[1]
    counters = await driver.port_counters(1)
    sunk = link.sink.count.value.to_unsigned()
    await Timer(30 if not LONG else 120, "us")
    bench.drain()
    later = await driver.port_counters(1)
    port_status = await driver.read32(nic.port_offset(1, nic.PORT_STATUS))
    status = await driver.read32(nic.STATUS)
    during = [sent for sent in traffic.sent if sent.port == 1
              and sent.start_ps / 1000 > asserted + 2000]
    others = [commit for commit in sut.scoreboard.packets()
              if commit.op.port != 1 and commit.time_ns > asserted + 2000]
    from_port = [commit for commit in sut.scoreboard.packets()
                 if commit.op.port == 1 and commit.time_ns > asserted + 2000]
    dut._log.info("port 1 in reset: %d frames offered, counters %s before the reset, %s 2 us "
                  "into it and %s at its end, %d frames sent, %d packets placed from other "
                  "ports", len(during), ahead, counters, later,
                  link.sink.count.value.to_unsigned() - sunk, len(others))
    problems += check_counts("port 1 in reset", {
        "counters unchanged": later == counters,
        "frames sent": link.sink.count.value.to_unsigned() - sunk,
        "IN_RESET": port_status >> 1 & 1, "UP": port_status >> 4 & 1,
        "STATUS.PORT_IN_RESET[1]": status >> 9 & 1,
        "packets from port 1": len(from_port),
        "other ports go on": bool(others), "frames offered": bool(during)},
        {"counters unchanged": True, "frames sent": plant("port reset", 0, 1), "IN_RESET": 1,
         "UP": 0,
         "STATUS.PORT_IN_RESET[1]": 1, "packets from port 1": 0, "other ports go on": True,
         "frames offered": True})

    # release with a frame waiting, which must start in the first rxc cycle
    link.source.discard.value = 1
    link.pending.clear()
    await Timer(200, "ns")
    link.source.discard.value = 0
    dut.hold_on_reset.value = 0b0010
    payload = random_bytes(rng, 2)
    traffic.messages[(121, 0)] = payload
    traffic.custom(121, 0, 0, 2, payload, 1, now_ns() - bench.lead_ns)
    bench.drain()
    waiting = link.source.finished.value.to_unsigned()
    first = link.frames[-1]
    await driver.release_ports([1])
    await Timer(3, "us")
    dut.hold_on_reset.value = 0
    bench.drain()
    began = link.source.began_ps[waiting % 256].value.to_unsigned()
    opened = link.source.released_ps.value.to_unsigned()
    await wait_until(sut, lambda: message_done(sut, 121, 0), 100, "the first frame after release")
    good = (await driver.port_counters(1))["FRAMES_GOOD"]
    placed = [commit for commit in sut.scoreboard.packets() if commit.sent is first]
    dut._log.info("port 1: released at %.1f ns, next frame began %.1f ns later, placed %s",
                  opened / 1000, (began - opened) / 1000, bool(placed))
    problems += check_window("first frame after the port reset", began - opened, 0, 8000)
    problems += check_counts("first frame", {"placed": bool(placed),
                                             "FRAMES_GOOD grew": good > later["FRAMES_GOOD"]},
                             {"placed": True, "FRAMES_GOOD grew": True})
    await sut.wait_messages(messages + 1, limit_us=messages * 2 + 600)
    await finish(sut, problems=problems)


@cocotb.test()
async def datapath_reset_first_access(dut):
    """CONTROL.DATAPATH_RESET in mid-traffic: registers answer, SDRAM interfaces, doorbells,
    ENABLE and commands are refused, no stale write reaches the SDRAM, and an SDRAM read in
    the first cycle of DATAPATH_READY is served."""
    rng = random.Random(SEED + 26)
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=16,
                                            cring_log2=12)})
    sut.verify_payload = False
    bench = sut.bench
    driver = sut.driver
    problems = []
    await sut.open([130])
    traffic = sut.sender(skew_ns=(0, 300, 700, 1500), window=None)
    for msn in range(2000):
        traffic.submit(130, msn, random_bytes(rng, rng.choice([2, 2, 300, 1400])))
    await sut.wait_messages(60, limit_us=400, pause_us=1)

    # reset while payload and records are being written
    bench.datapath_ready = False
    bench.reset_ns = now_ns()
    await driver.set_control(driver.control | nic.CONTROL_DATAPATH_RESET)
    while not int(dut.channel_a.sys_reset.value):
        await RisingEdge(dut.host_clk)
    at_reset = write_count(bench)
    bench.pumps.remove(traffic.pump)
    bench.probe_listeners.clear()
    bench.tx_listeners.clear()
    for link in bench.links:
        link.pending.clear()

    # count transmit frames from 1 us into the reset, after any frame it cut
    await Timer(1, "us")
    sunk = [link.sink.count.value.to_unsigned() for link in bench.links]

    # registers answer, everything behind the data path refuses
    await driver.write32(nic.SCRATCH, 0x600D_CAFE)
    scratch = await driver.read32(nic.SCRATCH)
    log_before = await driver.error_log()
    result = await driver.command(nic.OPEN, 131, 0)
    await driver.write32(nic.queue_offset(0, nic.QUEUE_CONFIG),
                         driver.queues[0].config | 1)
    config = await driver.read32(nic.queue_offset(0, nic.QUEUE_CONFIG))
    await driver.write32(nic.queue_offset(0, nic.DRING_PRODUCER), 3)
    log = await driver.error_log()
    status = await driver.read32(nic.STATUS)
    dut._log.info("in the data-path reset: STATUS %#x, OPEN %s, QUEUE_CONFIG %#x, log %s "
                  "(before %s)", status, nic.RESULT_NAMES[result], config, log, log_before)
    problems += check_counts("in the data-path reset", {
        "SCRATCH": scratch, "OPEN": result, "ENABLE": config & 1,
        "DATAPATH_READY": status >> 7 & 1},
        {"SCRATCH": 0x600D_CAFE, "OPEN": 3, "ENABLE": 0, "DATAPATH_READY": 0})
    problems += check_log(log, [(LOG_DOORBELL, 0, 0, 3)], "doorbell in the data-path reset")
    await Timer(3, "us")
    in_reset = write_count(bench)
    sent = [link.sink.count.value.to_unsigned() - count for link, count in zip(bench.links, sunk)]
    problems += check_counts("in the data-path reset", {"frames sent": sent},
                             {"frames sent": plant("transmit in reset", [0, 0, 0, 0],
                                                   [0, 0, 0, 1])})
    at_reset = plant("stale write", at_reset, [count - 1 for count in at_reset])

    # release, then read SDRAM in the first cycle of DATAPATH_READY
    await driver.set_control(driver.control & ~nic.CONTROL_DATAPATH_RESET)
    released = now_ns()
    await first_cycle(dut, sut.bus, lambda: int(dut.host_datapath_ready.value))
    ready_at = now_ns()
    bench.datapath_ready = True
    address = nic.BUFFER_AREA + 0x2_0000
    beats = await sut.bus.read(address, 4)
    levels = address_levels(dut.datapath_ready_at_address)
    stored = bench.peek(address, 32)
    observed = b"".join(beat.to_bytes(8, "little") for beat in beats)
    dut._log.info("DATAPATH_READY %.1f us after the release, first-cycle read levels %s",
                  (ready_at - released) / 1000, levels)
    problems += check_first_cycle(plant("first cycle", levels, (1, 1)),
                                  "SDRAM read after the data-path reset")
    problems += [] if observed == stored else [
        f"first SDRAM read after the data-path reset returned {observed.hex()}, the SDRAM "
        f"holds {stored.hex()}"]
    await Timer(5, "us")
    after = write_count(bench)
    problems += check_stale_writes([now - then for now, then in zip(in_reset, at_reset)],
                                   "inside the data-path reset")
    problems += check_stale_writes([now - then for now, then in zip(after, at_reset)],
                                   "through 5 us after DATAPATH_READY")
    for line in problems:
        bench.error(line)
    bench.pumps.clear()
    bench.finish()
    want(not sut.bus.errors, f"host bus: {sut.bus.errors[:1]}")


@cocotb.test()
async def host_interface_reset_first_access(dut):
    """CONTROL.HOST_IF_RESET with an SDRAM read in the first cycle after the release and a
    register read in the first cycle after a second reset."""
    rng = random.Random(SEED + 27)
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=16,
                                            cring_log2=12)})
    sut.verify_payload = False
    driver = sut.driver
    bench = sut.bench
    problems = []
    await sut.open([140])
    traffic = sut.sender(skew_ns=(0, 300, 700, 1500), window=None)
    for msn in range(300):
        traffic.submit(140, msn, random_bytes(rng, 2))
    await sut.wait_messages(40, limit_us=300)
    address = nic.BUFFER_AREA + 0x3_0000
    pattern = random_bytes(rng, 64)
    await driver.write_memory(address, pattern)
    pattern = plant("host interface read", pattern, bytes([pattern[0] ^ 1]) + pattern[1:])

    # The reset holds the 16 cycles after the beat, so the access after 15 idle cycles
    # falls in the first cycle out of it (the test beside this one times the same window).
    for access in ("sdram", "register"):
        await driver.write32(nic.CONTROL, driver.control | nic.CONTROL_HOST_IF_RESET)
        await sut.bus.idle(15)
        if access == "sdram":
            data = b"".join(beat.to_bytes(8, "little")
                            for beat in await sut.bus.read(address, 8))
            problems += [] if data == pattern else [
                f"SDRAM read in the first cycle after HOST_IF_RESET returned {data[:16].hex()}, "
                f"{pattern[:16].hex()} written"]
        else:
            value = await driver.read32(nic.ID)
            problems += check_counts("register read after HOST_IF_RESET", {"ID": value},
                                     {"ID": nic.ID_VALUE})
    await sut.wait_messages(300, limit_us=400)
    await finish(sut, problems=problems)


@cocotb.test()
async def device_reset_first_access(dut):
    """host_reset_n in mid-traffic: INT_N released, no access taken in the reset, no stale
    write, and accesses in the first cycle after it are served."""
    rng = random.Random(SEED + 28)
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=16)})
    bench = sut.bench
    driver = sut.driver
    problems = []
    await sut.open([150])
    await driver.write32(nic.INT_ENABLE, INT_CMD_DONE)
    await driver.command(nic.READ, 150)
    await Timer(200, "ns")
    asserted_before = int(dut.int_n.value)
    traffic = sut.sender(skew_ns=(0, 300, 700, 1500), window=None)
    for msn in range(400):
        traffic.submit(150, msn, random_bytes(rng, rng.choice([2, 600])))
    await sut.wait_messages(40, limit_us=300)

    # A frame on its way out is cut by the reset, as in the data-path reset
    dut.host_reset_n.value = 0
    bench.reset_ns = now_ns()
    await Timer(200, "ns")
    at_reset = write_count(bench)
    bench.pumps.clear()
    bench.probe_listeners.clear()
    bench.tx_listeners.clear()
    for link in bench.links:
        link.pending.clear()
    bench.datapath_ready = False
    await Timer(500, "ns")
    released_int = int(dut.int_n.value)
    await sut.bus.ignored_access(nic.REGISTERS + nic.ID, cycles=8)
    dut.host_reset_n.value = 1
    await sut.bus.ignored_access(nic.REGISTERS + nic.ID, cycles=8)

    # register read in the first cycle out of reset
    await first_cycle(dut, sut.bus, lambda: not int(dut.host_side_in_reset.value))
    value = await driver.read32(nic.ID)
    levels = address_levels(dut.reset_at_address)
    dut._log.info("INT_N %d before the reset and %d in it; ID %#x, reset levels %s",
                  asserted_before, released_int, value, levels)
    problems += check_counts("device reset", {"INT_N before": asserted_before,
                                              "INT_N in the reset": released_int,
                                              "ID": value},
                             {"INT_N before": 0,
                              "INT_N in the reset": plant("INT_N in reset", 1, 0),
                              "ID": nic.ID_VALUE})
    problems += check_first_cycle((1 - levels[0], 1 - levels[1]),
                                  "register read after the device reset")

    # SDRAM read in the first cycle of DATAPATH_READY
    await first_cycle(dut, sut.bus, lambda: int(dut.host_datapath_ready.value))
    bench.datapath_ready = True
    address = nic.BUFFER_AREA + 0x1000
    beats = await sut.bus.read(address, 2)
    levels = address_levels(dut.datapath_ready_at_address)
    observed = b"".join(beat.to_bytes(8, "little") for beat in beats)
    stored = bench.peek(address, 16)
    problems += check_first_cycle(levels, "SDRAM read after the device reset")
    problems += [] if observed == stored else [
        f"first SDRAM read after the device reset returned {observed.hex()}, the SDRAM holds "
        f"{stored.hex()}"]
    await Timer(5, "us")
    after = write_count(bench)
    problems += check_stale_writes([now - then for now, then in zip(after, at_reset)],
                                   "from the device reset to 5 us after DATAPATH_READY")
    for line in problems:
        bench.error(line)
    bench.finish()
    want(not sut.bus.errors, f"host bus: {sut.bus.errors[:1]}")


@cocotb.test()
async def device_reset_clears_counters(dut):
    """Every counter reads 0 after a device reset that follows traffic."""
    rng = random.Random(SEED + 29)
    sut = await system(dut)
    bench = sut.bench
    driver = sut.driver
    problems = []
    await sut.open([160])
    traffic = sut.sender(skew_ns=(0, 300, 700, 1500), window=64, corrupt=[(160, 5, 0)])
    for msn in range(40):
        traffic.submit(160, msn, random_bytes(rng, 2))
    await wait_until(sut, lambda: message_done(sut, 160, 39), 300, "the messages of 160")
    await sut.settle(12)
    before = {f"port {port} {name}": value for port in range(4)
              for name, value in (await driver.port_counters(port)).items()}
    before["statistics of 160"] = await driver.statistics(160)

    # reset the device and read every counter again
    bench.pumps.clear()
    bench.probe_listeners.clear()
    bench.tx_listeners.clear()
    await device_reset(sut)
    for _ in range(60):
        if await driver.read32(nic.STATUS) & STATUS_STATS_READY:
            break
        await Timer(1, "us")
    after = {f"port {port} {name}": value for port in range(4)
             for name, value in (await driver.port_counters(port)).items()}
    after["statistics of 160"] = await driver.statistics(160)
    for name in ("ECC_CORRECTED", "ECC_UNCORRECTED", "ERRLOG_LOST"):
        after[name] = await driver.read32(getattr(nic, name))
    dut._log.info("counters before the device reset: %s", before)
    dut._log.info("counters after it: %s", after)
    problems += check_counts("after the device reset", after,
                             {name: (0, 0) if name.startswith("statistics") else 0
                              for name in after})
    for line in problems:
        bench.error(line)
    bench.finish()
    want(not sut.bus.errors, f"host bus: {sut.bus.errors[:1]}")


@cocotb.test()
async def device_reset_command_result(dut):
    """The first command after a device reset stays BUSY until its lane answers and ends with
    its own result, with one to four commands before the reset."""
    sut = System(dut)
    bench = sut.bench
    problems = []
    await sut.power_up()
    driver = sut.driver
    await driver.wait_ready(limit_us=READY_LIMIT_US)
    bench.datapath_ready = True
    answers = []

    def note_answer(entry):
        if entry.cmd_done_valid:
            answers.append((entry.time_ns, entry.cmd_done_status))

    async def answered(count):
        for _ in range(20):
            bench.drain()
            if len(answers) >= count:
                return answers[count - 1][0]
            await Timer(1, "us")
        return None

    # One READ to its lane answer, because the test before may have left a result in core90
    # that ends the first command at once.
    bench.probe_listeners.append(note_answer)
    await driver.command(nic.READ, 190)
    want(await answered(1) is not None, "the lanes never answered the first READ")

    # Four counts of commands before the reset, so that one of them leaves the result with the
    # sequence number that the first command after the reset gets.
    for count in range(1, 5):
        what = f"{count} command{'s' if count > 1 else ''} before the device reset"
        old = 0x0A0 + count
        new = 0x150 + count

        # READs, then a CLOSE of a closed connection, which the lane refuses
        answers.clear()
        for index in range(count - 1):
            await driver.command(nic.READ, 0x0B0 + index)
        result = await driver.command(nic.CLOSE, old)
        if await answered(count) is None:
            problems.append(f"{what}: the lanes answered {len(answers)} of the {count} commands")
        if result != 2:
            problems.append(f"{what}: CLOSE of closed connection {old:#x} answered "
                            f"{nic.RESULT_NAMES[result]}")

        await device_reset(sut)
        bench.drain()
        answers.clear()

        # the first command after it, a READ
        await driver.write32(nic.CMD, nic.READ << 4 | new << 16)
        idle_ns = None
        start = now_ns()
        while now_ns() - start < 20_000:
            polled = now_ns()
            busy_status = await driver.read32(nic.CMD_STATUS)
            if not busy_status & nic.CMD_BUSY:
                idle_ns = polled
                break
        answer_ns = await answered(1)
        await Timer(1, "us")
        status = await driver.read32(nic.CMD_STATUS)
        dut._log.info("%s: BUSY read 0 at %s ns with CMD_STATUS %#010x, the lane answered at "
                      "%s ns, then CMD_STATUS %#010x", what, idle_ns, busy_status, answer_ns, status)
        wanted = nic.READ << 4 | new << 16
        problems += check_first_command(what, idle_ns, answer_ns, status,
                                        plant("first command", wanted, wanted | 1 << 1))
    for line in problems:
        bench.error(line)
    bench.finish()
    want(not sut.bus.errors, f"host bus: {sut.bus.errors[:1]}")


class ExactAnswers:
    """Asks a copy of the model, before each packet of one connection, what the packet gets
    when the lane is offered the exact count of free ring slots and descriptors."""

    def __init__(self, sut, connection, queue, consumed=0, fetched=None):
        self.sut = sut
        self.connection = connection
        self.queue = queue
        self.consumed = consumed
        self.fetched = fetched
        self.asked = []
        sut.scoreboard.op_listeners.append(self.ask)

    def free_slots(self):
        entries = self.sut.driver.queues[self.queue].cring_entries
        reserved = sum(1 for commit in self.sut.scoreboard.commits
                       for record in commit.result.records if record.queue == self.queue)
        return entries - (reserved - self.consumed)

    def ask(self, op):
        if not isinstance(op, Packet) or op.connection != self.connection:
            return
        model = self.sut.scoreboard.model
        slots = self.free_slots()
        descriptors = None
        if self.fetched is not None:
            descriptors = self.fetched - len(model.popped.get(self.queue, []))
        shadow = copy.deepcopy(model)

        # The model refuses a pop once its own sequence is used up, so a descriptor that the
        # count holds beyond it gets a stand-in buffer
        if descriptors and not shadow.pops[self.queue]:
            shadow.post(self.queue, [nic.BUFFER_END - (1 << 20)])
        exact = shadow.apply(dataclasses.replace(
            op, ring_slots=min(max(slots, 0), 3),
            fifo_empty=op.fifo_empty if descriptors is None else descriptors <= 0))
        self.asked.append((op, slots, descriptors, outcome_name(exact)))

    def answers(self):
        """(msn, free slots, free descriptors, outcome, exact outcome) of each packet."""
        results = {id(commit.op): commit.result for commit in self.sut.scoreboard.commits}
        return [(op.msn, slots, descriptors, outcome_name(results[id(op)]), exact)
                for op, slots, descriptors, exact in self.asked if id(op) in results]


def outcome_name(result):
    return NakReason(result.nak.reason).name if result.nak else result.outcome.name


def packet_outcomes(sut, connection, msn):
    return [outcome_name(commit.result) for commit in sut.scoreboard.packets()
            if commit.op.connection == connection and commit.op.msn == msn]


def queue_single(sut, connection, msn, port):
    """One single-packet message of 10 bytes, behind the frames already on the port."""
    payload = bytes((msn + index) & 0xFF for index in range(10))
    sut.traffic.messages[(connection, msn)] = payload
    start = max(now_ns() + 200, sut.traffic.sender.link_free_ns[port])
    sut.traffic.custom(connection, msn, 0, len(payload), payload, port, start)


def send_single(sut, connection, msn, port):
    queue_single(sut, connection, msn, port)
    sut.bench.drain()


async def wait_outcome(sut, connection, msn, done, limit_us):
    """Waits until done(outcomes) holds for the packets of the message, the host reading
    records without returning slots."""
    start = now_ns()
    while not done(packet_outcomes(sut, connection, msn)):
        if now_ns() - start > limit_us * 1000:
            return False
        await Timer(300, "ns")
        sut.bench.drain()
    await sut.take_records(consume=False)
    return True


def check_exact_answers(answers, what):
    """Each packet got what the model gives it at the exact count of free ring slots and
    descriptors."""
    wrong = defaultdict(int)
    for answer in answers:
        if answer[3] != answer[4]:
            wrong[answer] += 1
    return [f"{what}: msn {msn} got {got} in {counted(times, 'try', 'tries')} with "
            f"{free_count(slots, descriptors)}, the model gives {exact} at that count"
            for (msn, slots, descriptors, got, exact), times in wrong.items()]


def counted(number, one, many):
    return f"{number} {one if number == 1 else many}"


def free_count(slots, descriptors):
    if descriptors is None:
        return f"{counted(slots, 'ring slot', 'ring slots')} free"
    return (f"{counted(slots, 'ring slot', 'ring slots')} and "
            f"{counted(descriptors, 'descriptor', 'descriptors')} free")


def nak_tally(outcomes):
    """NAKs by reason, with every reason of the transport definition."""
    tally = {reason.name: 0 for reason in NakReason}
    for outcome in outcomes:
        if outcome in tally:
            tally[outcome] += 1
    return tally


async def send_to_last(sut, connection, count, give_back, lack):
    """Sends count messages of the connection one at a time, each of which must be accepted,
    then one more, which must be refused twice. Once give_back has returned what it lacks, the
    message is sent again and must be accepted."""
    problems = []
    for msn in range(count):
        send_single(sut, connection, msn, msn % 4)
        accepted = await wait_outcome(sut, connection, msn, lambda seen: "ACCEPTED" in seen, 30)
        seen = packet_outcomes(sut, connection, msn)
        if len(seen) > 1:
            sut.log.info("connection %d msn %d: %s", connection, msn, seen)
        if not accepted:
            return [f"msn {msn} of connection {connection} not accepted within 30 us ({seen})"]

    # the last message waits for the host
    msn = count
    send_single(sut, connection, msn, msn % 4)
    if not await wait_outcome(sut, connection, msn, lambda seen: len(seen) >= 2, 20):
        problems.append(f"msn {msn} of connection {connection} not answered twice with {lack}")

    # Stop the resends first, so that no packet is judged while the count it lacks is
    # coming back
    sut.scoreboard.traffic = None
    await Timer(3, "us")
    await give_back()
    await Timer(2, "us")
    send_single(sut, connection, msn, msn % 4)
    if not await wait_outcome(sut, connection, msn, lambda seen: "ACCEPTED" in seen, 20):
        problems.append(f"msn {msn} of connection {connection} not accepted after the host "
                        f"returned what it lacked")
    return problems


async def judge_answers(sut, exact, statuses, what):
    """Every packet's answer and the NAK frames against the exact count, and the records."""
    await sut.settle(2)
    await sut.take_records()
    answers = exact.answers()
    for msn, slots, descriptors, got, wanted in answers:
        if got != "ACCEPTED" or wanted != "ACCEPTED":
            sut.log.info("connection %d msn %d: %s with %s, the exact count gives %s",
                         exact.connection, msn, got, free_count(slots, descriptors), wanted)
    wanted = nak_tally([answer[4] for answer in answers])
    frames = nak_tally([NakReason(frame.reason).name for frame in sut.scoreboard.nak_frames
                        if frame.connection == exact.connection])
    got = nak_tally([answer[3] for answer in answers])
    sut.log.info("connection %d: NAKs %s, at the exact count %s, NAK frames %s",
                 exact.connection, *[{reason: count for reason, count in tally.items() if count}
                                     for tally in (got, wanted, frames)])
    problems = check_exact_answers(answers, what)
    problems += check_counts(f"NAK frames of connection {exact.connection}", frames, wanted)
    sent = {key: status for key, status in statuses.items() if key in sut.traffic.messages}
    problems += check_statuses([record for record, _ in host_records(sut)], sent, what)
    return problems


@cocotb.test()
async def ring_last_slot_lane1(dut):
    """Lane 1 on queue 0 fills a ring of 16 records to its last slot while lane 0's sweep
    claims queue 0: each message is accepted while a slot is free, and RING_FULL comes only
    when the ring lacks the slot."""
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=4,
                                            cring_log2=4)})
    driver = sut.driver
    entries = driver.queues[0].cring_entries
    problems = []
    lane0, lane1 = 200, 201
    await sut.open([lane0, lane1])
    traffic = sut.sender(window=None)
    traffic.sender.retransmit_delay_ns = 500

    # lane 0 takes two slots, and the host returns them
    for msn in range(2):
        send_single(sut, lane0, msn, msn)
    await wait_until(sut, lambda: message_done(sut, lane0, 0) and message_done(sut, lane0, 1),
                     30, f"the messages of connection {lane0}", pause_us=1)
    await Timer(2, "us")
    exact = ExactAnswers(sut, lane1, 0, consumed=plant("exact ring slots",
                                                       driver.queues[0].consumer,
                                                       driver.queues[0].consumer - 1))

    # lane 1 sends one message at a time, and the host keeps every record
    async def give_back():
        await sut.take_records()
        await Timer(1, "us")
        exact.consumed = driver.queues[0].consumer

    problems += await send_to_last(sut, lane1, entries, give_back, "a full ring")
    statuses = {(lane0, 0): Status.OK, (lane0, 1): Status.OK}
    statuses.update({(lane1, msn): Status.OK for msn in range(entries + 1)})
    problems += await judge_answers(sut, exact, statuses, f"connection {lane1} on a ring of "
                                                          f"{entries}")
    await finish(sut, allowed_naks=(NakReason.RING_FULL,), problems=problems)


@cocotb.test()
async def descriptor_last_lane1(dut):
    """Lane 1 takes the last descriptor of queue 0 while lane 0 runs only the sweep of closed
    connections: NO_BUFFER comes only when the descriptor FIFO is empty."""
    sut = await system(dut, queues={0: dict(buffer_log2=12, stride_log2=11, buffers=4,
                                            post=3)})
    driver = sut.driver
    problems = []
    connection = 211
    await sut.open([connection])
    traffic = sut.sender(window=None)
    traffic.sender.retransmit_delay_ns = 500
    fetched = await wait_fetched(driver, 0, 3, 20)
    exact = ExactAnswers(sut, connection, 0, fetched=plant("exact descriptors", fetched,
                                                           fetched + 1))

    # Two 10-byte messages fill a buffer of two 2 KB strides, so every even MSN pops one
    async def give_back():
        spare = sut.buffers[0][fetched]
        sut.scoreboard.post(0, [spare])
        await driver.post(0, [spare])
        exact.fetched = await wait_fetched(driver, 0, fetched + 1, 20)

    pops = 2 * fetched
    problems += await send_to_last(sut, connection, pops, give_back, "an empty FIFO")
    problems += await judge_answers(sut, exact, {(connection, msn): Status.OK
                                                 for msn in range(pops + 1)},
                                    f"connection {connection} with {fetched} descriptors")
    await finish(sut, allowed_naks=(NakReason.NO_BUFFER,), problems=problems)


async def wait_fetched(driver, queue, count, limit_us):
    """Returns DRING_CONSUMER once the pool has fetched count descriptors."""
    start = now_ns()
    while True:
        value = await driver.read32(nic.queue_offset(queue, nic.DRING_CONSUMER))
        if value >= count:
            return value
        if now_ns() - start > limit_us * 1000:
            raise BenchError(f"queue {queue}: DRING_CONSUMER {value} after {limit_us} us, "
                             f"{count} expected")
        await Timer(500, "ns")


PROBE_CONNECTIONS = [100 + 2 * index for index in range(24)]
PROBE_PORTS = (0, 2, 3)
PROBE_ROUNDS = 16


def send_probe(sut, connection, port):
    """MSN 0 again with ACK_REQUEST, behind the frames already on the port."""
    payload = sut.traffic.messages[(connection, 0)]
    start = max(now_ns() + 200, sut.traffic.sender.link_free_ns[port])
    sut.traffic.custom(connection, 0, 0, len(payload), payload, port, start,
                       flags=FLAG_ACK_REQUEST)


def check_probe_rounds(rounds, what):
    """The message of every round was accepted at its first try."""
    return [f"{what}: round {index + 1}, msn {msn} got {', '.join(seen) or 'no answer'}"
            for index, (msn, seen) in enumerate(rounds) if seen[:1] != ["ACCEPTED"]]


@cocotb.test()
async def ring_last_slot_lane0_probes(dut):
    """Lane 1 sends into the one free slot of a ring of 16 records while 24 connections of
    lane 0 on the same queue send probes behind their window: every message is accepted."""
    sut = await system(dut, queues={0: dict(buffer_log2=14, stride_log2=6, buffers=32,
                                            cring_log2=4)})
    driver = sut.driver
    state = driver.queues[0]
    entries = state.cring_entries
    rng = random.Random(SEED)
    problems = []
    lane1 = 201
    await sut.open(PROBE_CONNECTIONS + [lane1])
    traffic = sut.sender(window=None)
    traffic.sender.retransmit_delay_ns = 500

    # Complete MSN 0 of every lane 0 connection, eight at a time, so that its base is 1
    for first in range(0, len(PROBE_CONNECTIONS), 8):
        batch = PROBE_CONNECTIONS[first:first + 8]
        for index, connection in enumerate(batch):
            queue_single(sut, connection, 0, PROBE_PORTS[index % 3])
        sut.bench.drain()
        await wait_until(sut, lambda: all(message_done(sut, connection, 0) for connection in batch),
                         40, f"MSN 0 of connections {batch[0]} to {batch[-1]}", pause_us=1)
    await Timer(2, "us")
    await sut.take_records()
    dut._log.info("probes: MSN 0 of %d lane 0 connections complete at %.1f us",
                  len(PROBE_CONNECTIONS), now_ns() / 1000)
    exact = ExactAnswers(sut, lane1, 0, consumed=state.returned)

    # Leave one slot free, the host reading every record without returning it
    for msn in range(entries - 1):
        send_single(sut, lane1, msn, 1)
        if not await wait_outcome(sut, lane1, msn, lambda seen: "ACCEPTED" in seen, 30):
            problems.append(f"msn {msn} of connection {lane1} not accepted while the ring "
                            f"filled")
            break
    start = now_ns()
    while (state.consumer - state.returned) & 0xFFFF < entries - 1 and now_ns() - start < 10_000:
        await Timer(1, "us")
        await sut.take_records(consume=False)
    unconsumed = (state.consumer - state.returned) & 0xFFFF
    dut._log.info("probes: %d records read and not returned at %.1f us", unconsumed,
                  now_ns() / 1000)
    if unconsumed != entries - 1:
        problems.append(f"{unconsumed} records unconsumed before the probes, "
                        f"{entries - 1} expected")

    # Send 24 probes on three ports in each round and one message on port 1 within them
    rounds = []
    msn = entries - 1
    for index in range(PROBE_ROUNDS if not problems else 0):
        for position in range(8):
            for port_index, port in enumerate(PROBE_PORTS):
                send_probe(sut, PROBE_CONNECTIONS[8 * port_index + position], port)
        burst_ns = traffic.sender.link_free_ns[PROBE_PORTS[0]] - now_ns()
        delay_ns = rng.uniform(0, max(burst_ns - 400, 0))
        sut.bench.drain()
        await Timer(int(delay_ns), "ns")
        send_single(sut, lane1, msn, 1)
        await wait_outcome(sut, lane1, msn, lambda seen: bool(seen), 20)
        seen = packet_outcomes(sut, lane1, msn)
        rounds.append((msn, seen))
        dut._log.info("probes: round %d, msn %d sent %.0f ns into the burst, %s", index + 1,
                      msn, delay_ns, ", ".join(seen) or "no answer")
        if seen[:1] != ["ACCEPTED"]:
            await wait_outcome(sut, lane1, msn, lambda seen: "ACCEPTED" in seen, 20)
            break

        # Return one record, so that one slot is free again
        await sut.settle(1)
        await sut.take_records(consume=False)
        state.returned = (state.returned + 1) & 0xFFFF
        await driver.write32(nic.queue_offset(0, nic.CRING_CONSUMER), state.returned)
        exact.consumed = plant("probe rounds", state.returned, state.returned - 1)
        await Timer(3, "us")
        msn += 1

    problems += check_probe_rounds(rounds, f"connection {lane1} beside probes of lane 0")
    statuses = {(connection, 0): Status.OK for connection in PROBE_CONNECTIONS}
    statuses.update({(lane1, number): Status.OK for number in range(msn + 1)})
    problems += await judge_answers(sut, exact, statuses, f"connection {lane1} beside probes")
    await finish(sut, allowed_naks=(NakReason.RING_FULL,), problems=problems)


@cocotb.test()
async def nak_counters_opened_in_clear(dut):
    """Two OPENs on queue 3 while STATUS.STATS_READY is still 0: the RING_FULL NAKs of both
    connections count on queue 3."""
    queue = 3
    first, second = 300, 302
    sut = System(dut)
    problems = []

    # the shortened start-up brings DATAPATH_READY before the statistics are cleared
    await sut.power_up()
    driver = sut.driver
    await driver.wait_ready(limit_us=READY_LIMIT_US)
    sut.bench.datapath_ready = True
    await sut.configure_queues({queue: dict(buffer_log2=16, stride_log2=6, buffers=4,
                                            cring_log2=4)})
    await driver.open(first, queue)
    await driver.open(second, queue)
    status = await driver.read32(nic.STATUS)
    dut._log.info("both OPENs done at %.1f us, STATUS %#x", now_ns() / 1000, status)
    want(not status & STATUS_STATS_READY, f"STATUS {status:#x}: STATS_READY rose before the "
                                          f"second OPEN, so the case is not reached")
    await sut.configure_ports()
    start = now_ns()
    while not await driver.read32(nic.STATUS) & STATUS_STATS_READY:
        want(now_ns() - start < 60_000, "STATS_READY not set 60 us after the OPENs")
        await Timer(1, "us")
    counters = [nic.queue_offset(number, nic.RING_FULL_NAKS) for number in (queue, 0)]
    before = [await driver.read32(offset) for offset in counters]

    # One record of the second connection, then the first fills the ring. The sources take
    # one load per time step, so the burst is queued first and loaded once.
    sut.sender(window=None)
    sut.scoreboard.traffic = None
    entries = driver.queues[queue].cring_entries
    queue_single(sut, second, 0, 0)
    for msn in range(entries - 1):
        queue_single(sut, first, msn, msn % 4)
    sut.bench.drain()
    await wait_until(sut, lambda: all(message_done(sut, first, msn) for msn in range(entries - 1))
                     and message_done(sut, second, 0), 60, "the messages that fill the ring",
                     consume=False)

    # one more packet of each is refused
    queue_single(sut, first, entries - 1, 1)
    queue_single(sut, second, 1, 2)
    sut.bench.drain()
    for connection, msn in ((first, entries - 1), (second, 1)):
        await wait_outcome(sut, connection, msn, lambda seen: bool(seen), 20)
    await Timer(5, "us")
    after = [await driver.read32(offset) for offset in counters]
    refused = sum(1 for commit in sut.scoreboard.packets()
                  if commit.op.connection in (first, second) and commit.result.nak
                  and commit.result.nak.reason == NakReason.RING_FULL)
    observed = {f"queue {queue}": after[0] - before[0], "queue 0": after[1] - before[1]}
    dut._log.info("RING_FULL_NAKS before %s and after %s, %d RING_FULL NAKs in the model",
                  before, after, refused)
    problems += check_counts("RING_FULL_NAKS", observed,
                             plant("NAK counter queue", {f"queue {queue}": refused, "queue 0": 0},
                                   {f"queue {queue}": refused + 1, "queue 0": 0}))
    problems += [] if refused == 2 else [f"{refused} RING_FULL NAKs in the model, 2 expected"]
    await finish(sut, allowed_naks=(NakReason.RING_FULL,), problems=problems)


# Runner

def cocotb_tests():
    return [name for name, value in globals().items() if value.__class__.__name__ == "Test"]


TEST_COUNT = 17


def check_results(path, known_misses=(), names=None):
    """Every test ran once and passed, except known misses, which must run and fail."""
    from xml.etree import ElementTree

    names = cocotb_tests() if names is None else names
    seen = {}
    for case in ElementTree.parse(path).iter("testcase"):
        failed = any(True for _ in case.iter("failure")) or any(True for _ in case.iter("error"))
        skipped = any(True for _ in case.iter("skipped"))
        seen[case.get("name", "")] = "failed" if failed else "skipped" if skipped else "passed"
    problems = []
    for name in names:
        state = seen.get(name, "missing")
        if name in known_misses:
            print(f"test_functions: {name:36s} KNOWN MISS {state}", flush=True)
            if state != "failed":
                problems.append(f"{name} is a known miss but {state}")
            continue
        print(f"test_functions: {name:36s} {state}", flush=True)
        if state != "passed":
            problems.append(f"{name} {state}")
    if len(names) != TEST_COUNT:
        problems.append(f"{len(names)} tests in the module, {TEST_COUNT} expected")
    return problems


def known_misses():
    """Names in SYSTEM_KNOWN_MISSES, each of which must name a test of this folder."""
    listed = [name for name in os.environ.get("SYSTEM_KNOWN_MISSES", "").split(",") if name]
    others = set()
    for module in sorted(HERE.glob("test_*.py")):
        others |= set(re.findall(r"^async def (\w+)\(dut\)", module.read_text(), re.M))
    unknown = [name for name in listed if name not in others and name not in cocotb_tests()]
    return listed, unknown


def test_function_checks_catch_planted_faults():
    """Each check family above fails on a planted bad input and passes the good one."""
    good = {}
    bad = {}

    # counters and command results
    good["counters"] = check_counts("ECC", {"ECC_CORRECTED": 1}, {"ECC_CORRECTED": 1})
    bad["counters"] = check_counts("ECC", {"ECC_CORRECTED": 2}, {"ECC_CORRECTED": 1})

    # error log contents and order
    expected = [(LOG_BUS_UNMAPPED, 0, 0, 0x3000_0000), (LOG_DOORBELL, 7, 0, 5),
                (LOG_ECC_CORRECTED, 0, 40, (10, 20))]
    entries = [(9, 0, 0, 0x3000_0000), (10, 7, 0, 5), (1, 0, 40, 15)]
    good["error log"] = check_log(entries, expected, "planted")
    bad["error log order"] = check_log([entries[1], entries[0], entries[2]], expected, "planted")
    bad["error log detail"] = check_log(entries[:2] + [(1, 0, 40, 21)], expected, "planted")
    bad["error log length"] = check_log(entries[:2], expected, "planted")

    # ECC pulses at the lanes
    good["ECC events"] = check_ecc_events([(0, 40, "single", 5)], [(0, 40, "single")])
    bad["ECC events"] = check_ecc_events([(0, 40, "single", 5), (0, 40, "single", 9)],
                                         [(0, 40, "single")])

    # buffers after CONN_LOST
    def record(kind, buffer, **fields):
        return Record(type=kind, status=fields.pop("status", Status.OK), queue=0,
                      connection=41, buffer=buffer, buffer_valid=True, **fields)

    records = [record(RecordType.MESSAGE, 0x1000, msn=0, strides=3),
               record(RecordType.CLOSE, 0x1000, offset=3),
               record(RecordType.CONN_LOST, 0x2000, status=Status.ECC)]
    good["CONN_LOST accounting"] = check_lost_accounting([0x1000, 0x2000], records, 6, 41)
    bad["CONN_LOST buffer never returned"] = check_lost_accounting([0x1000, 0x2000, 0x3000],
                                                                    records, 6, 41)
    bad["CONN_LOST strides beyond fill"] = check_lost_accounting(
        [0x1000, 0x2000], records + [record(RecordType.MESSAGE, 0x1000, msn=1, strides=1)],
        6, 41)

    # completion statuses
    messages = [Record(type=RecordType.MESSAGE, status=Status.LOST, queue=0, connection=50,
                       msn=37), Record(type=RecordType.MESSAGE, status=Status.OK, queue=0,
                                       connection=50, msn=38)]
    wanted = {(50, 37): Status.LOST, (50, 38): Status.OK}
    good["statuses"] = check_statuses(messages, wanted, "planted")
    bad["status"] = check_statuses(messages, {(50, 37): Status.TIMEOUT, (50, 38): Status.OK},
                                   "planted")
    bad["record twice"] = check_statuses(messages + messages[:1], wanted, "planted")

    # timing windows and the interrupt pin
    good["age window"] = check_window("AGE", 20_500, 19_900, 21_041)
    bad["age window"] = check_window("AGE", 21_200, 19_900, 21_041)
    changes = [(1000, 0), (1030, 1)]
    good["pin follows"] = check_pin(changes, 1010, 1, 1041, "planted")
    bad["pin late"] = check_pin([(1000, 0), (1050, 1)], 1010, 1, 1041, "planted")
    good["pin quiet"] = check_quiet(changes, 2000, 3000, "planted")
    bad["pin not quiet"] = check_quiet(changes, 500, 1500, "planted")

    # statistics
    good["statistics"] = check_statistics({110: (12, 2)}, {110: (12, 2)}, "planted")
    bad["statistics"] = check_statistics({110: (12, 3)}, {110: (12, 2)}, "planted")

    # answers against the exact count of ring slots and descriptors
    answers = [(13, 3, None, "ACCEPTED", "ACCEPTED"), (16, 0, None, "RING_FULL", "RING_FULL"),
               (6, 200, 0, "NO_BUFFER", "NO_BUFFER")]
    good["exact answers"] = check_exact_answers(answers, "planted")
    bad["RING_FULL with a slot free"] = check_exact_answers(
        answers + [(14, 2, None, "RING_FULL", "ACCEPTED")], "planted")
    bad["NO_BUFFER with a descriptor left"] = check_exact_answers(
        answers + [(4, 200, 1, "NO_BUFFER", "ACCEPTED")], "planted")
    good["probe rounds"] = check_probe_rounds([(15, ["ACCEPTED"]), (16, ["ACCEPTED"])],
                                              "planted")
    bad["RING_FULL beside probes"] = check_probe_rounds([(15, ["ACCEPTED"]),
                                                         (16, ["RING_FULL", "ACCEPTED"])],
                                                        "planted")
    bad["no answer beside probes"] = check_probe_rounds([(15, [])], "planted")
    good["NAK tally"] = check_counts("NAK frames", nak_tally(["RING_FULL", "ACCEPTED"]),
                                     nak_tally(["RING_FULL"]))
    bad["NAK tally"] = check_counts("NAK frames", nak_tally(["RING_FULL", "RING_FULL"]),
                                    nak_tally(["RING_FULL", "ACCEPTED"]))

    # resets
    good["first cycle"] = check_first_cycle((0, 1), "planted")
    bad["second cycle"] = check_first_cycle((1, 1), "planted")
    good["stale writes"] = check_stale_writes([0, 0], "planted")
    bad["stale write"] = check_stale_writes([0, 1], "planted")
    wanted = nic.READ << 4 | 0x151 << 16
    good["first command"] = check_first_command("planted", 1500, 1400, wanted, wanted)
    bad["BUSY before the answer"] = check_first_command("planted", 1300, 1400, wanted, wanted)
    bad["no answer"] = check_first_command("planted", 1500, None, wanted, wanted)
    bad["old result"] = check_first_command("planted", 1500, 1400, wanted | 2 << 1, wanted)

    for name, problems in good.items():
        print(f"test_functions: good input to {name}: {problems or 'passes'}", flush=True)
    for name, problems in bad.items():
        print(f"test_functions: planted {name}: {problems[0] if problems else 'NOT CAUGHT'}",
              flush=True)
    assert not any(good.values()), "a check fails on good input"
    assert all(bad.values()), f"planted faults not caught: {[n for n, p in bad.items() if not p]}"


def test_results_check_rejects_bad_files(tmp_path):
    """The result check fails a failed, a missing and a cut results file, and a known miss
    that passed."""
    names = cocotb_tests()
    cases = "\n".join(f'  <testcase name="{name}" classname="test_functions" time="1.0" />'
                      for name in names)
    passed = f'<testsuites>\n <testsuite name="all">\n{cases}\n </testsuite>\n</testsuites>\n'
    path = tmp_path / "results_passed.xml"
    path.write_text(passed)
    assert not check_results(path), "a passing results file rejected"
    broken = {
        "failed": passed.replace(f'name="{names[0]}" classname="test_functions" time="1.0" />',
                                 f'name="{names[0]}" classname="test_functions" time="1.0">'
                                 f'<failure message="planted" /></testcase>'),
        "short": "\n".join(line for line in passed.splitlines() if names[1] not in line),
        "cut": passed[:len(passed) // 2],
    }
    for name, text in broken.items():
        path = tmp_path / f"results_{name}.xml"
        path.write_text(text)
        try:
            problems = check_results(path)
        except Exception as error:
            problems = [f"unreadable: {error}"]
        print(f"test_functions: {name} results file rejected: {problems[:1]}", flush=True)
        assert problems, f"{name} results file accepted"
    path = tmp_path / "results_passed.xml"
    assert check_results(path, known_misses=[names[2]]), "a known miss that passed accepted"


# Each planted check and the test that must fail with it
PLANTED = {
    "sweep ECC count": "ecc_found_by_sweep",
    "CONN_LOST accounting": "ecc_context_errors",
    "R2 status": "message_completions",
    "idle close": "buffer_closes",
    "age window": "interrupt_moderation",
    "statistics": "statistics_and_error_log",
    "error log order": "statistics_and_error_log",
    "ERRLOG_LOST": "statistics_and_error_log",
    "port reset": "port_reset_first_frame",
    "stale write": "datapath_reset_first_access",
    "first cycle": "datapath_reset_first_access",
    "transmit in reset": "datapath_reset_first_access",
    "host interface read": "host_interface_reset_first_access",
    "INT_N in reset": "device_reset_first_access",
    "first command": "device_reset_command_result",
    "exact ring slots": "ring_last_slot_lane1",
    "exact descriptors": "descriptor_last_lane1",
    "probe rounds": "ring_last_slot_lane0_probes",
    "NAK counter queue": "nak_counters_opened_in_clear",
}


def build_harness():
    from cocotb_tools.runner import VerilatorControlFile, get_runner

    root = Path(os.environ.get("RTL_ROOT", HERE.parents[1]))
    build = Path(os.environ.get("BUILD_DIR", root / "build" / "system"))
    sources = [VerilatorControlFile(str(HERE / "public.vlt"))]
    sources += sorted((root / "sim").glob("ecp5_primitives*.v"))
    sources += sorted((root / "rtl").glob("*/*.v"))
    sources += [HERE / name for name in ("rgmii_source.v", "rgmii_sink.v", "sdram_storage.v",
                                         "lane_probe.v", "rate_probe.v", "system_harness.v")]
    print(f"test_functions: building {len(sources)} sources in {build}", flush=True)

    runner = get_runner("verilator")
    runner.build(sources=sources, hdl_toplevel="system_harness", build_dir=build,
                 build_args=["--no-public-flat-rw", "--timing", "-Wno-fatal", "-O3",
                             "--x-assign", "fast", "--x-initial", "fast",
                             "-j", str(min(os.cpu_count() or 1, 8))],
                 parameters={"SDRAM_POWER_UP_CYCLES": POWER_UP_CYCLES},
                 timescale=("1ps", "1ps"))
    return runner, build


def run_tests(runner, build, results, selected, plant_name=""):
    results.unlink(missing_ok=True)
    try:
        runner.test(hdl_toplevel="system_harness", test_module="test_functions", test_dir=build,
                    build_dir=build, results_xml=str(results),
                    testcase=selected.split(",") if selected else None,
                    extra_env={"SYSTEM_POWER_UP_CYCLES": str(POWER_UP_CYCLES),
                               "SYSTEM_PLANT": plant_name})
    except SystemExit:
        pass


def test_functions():
    """Build with Verilator as test_system.py does, so both share the build, and run every
    cocotb test above."""
    listed, unknown = known_misses()
    assert not unknown, f"SYSTEM_KNOWN_MISSES names no test of this folder: {unknown}"
    assert not PLANT, "SYSTEM_PLANT is set"
    runner, build = build_harness()
    results = build / "results_functions.xml"
    selected = os.environ.get("SYSTEM_FUNCTIONS", "")
    run_tests(runner, build, results, selected)

    # A missing or short results file fails as well as a failed test
    assert results.exists(), "no results file"
    names = selected.split(",") if selected else None
    problems = check_results(results, listed, names=names)
    if names:
        problems = [line for line in problems if "tests in the module" not in line]
        problems.append(f"only {names} selected by SYSTEM_FUNCTIONS")
    assert not problems, "; ".join(problems)


def run_plants():
    """Runs each test with its planted check, and fails unless every one of them fails."""
    from xml.etree import ElementTree

    runner, build = build_harness()
    missed = []
    for name, test in PLANTED.items():
        results = build / "results_plant.xml"
        print(f"test_functions: planting {name!r} in {test}", flush=True)
        run_tests(runner, build, results, test, name)
        failed = results.exists() and any(
            True for case in ElementTree.parse(results).iter("testcase")
            if case.get("name") == test and any(True for _ in case.iter("failure")))
        print(f"test_functions: planted {name!r}: {'caught' if failed else 'NOT CAUGHT'}",
              flush=True)
        if not failed:
            missed.append(name)
    print(f"test_functions: {len(PLANTED) - len(missed)} of {len(PLANTED)} planted checks "
          f"caught", flush=True)
    return missed


if __name__ == "__main__":
    if sys.argv[1:] == ["plants"]:
        sys.exit(1 if run_plants() else 0)
    test_functions()
