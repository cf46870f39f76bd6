# Top-level tests of calibration, PHY management, link loss and the core register window
import os
import random
import sys
from pathlib import Path
from types import SimpleNamespace

HERE = Path(__file__).resolve().parent
for path in (HERE, HERE.parent / "models", HERE.parents[1] / "model"):
    if str(path) not in sys.path:
        sys.path.insert(0, str(path))

import cocotb  # noqa: E402
from cocotb.triggers import Timer as ExactTimer  # noqa: E402
from refmodel import (FLAG_ACK_REQUEST, NakReason, Record, RecordType, Status,  # noqa: E402
                      Transmission, wire_time_ns)
from refmodel.formats import Endpoints  # noqa: E402
from phy_model import (CONTROL_LOOPBACK, CONTROL_RESET, FRAME_BITS, LINK_STATUS,  # noqa: E402
                       MDC_HALF_NS, STATUS_BASE, CORE_CYCLE_NS, PhyManagement)
from system_bench import TxFrame, now_ns  # noqa: E402
from system_host import LONG, POWER_UP_CYCLES, system, want  # noqa: E402

import nic_driver as nic  # noqa: E402

SEED = int(os.environ.get("SYSTEM_SEED", "1"))
MINIMUM_WIRE_NS = wire_time_ns(2)
FAST_TIMERS = {nic.TICK_DIV: 1000, nic.MSG_TIMEOUT: 3}

# Registers of the PHY management, the calibration and the core counters
MDIO_COMMAND = 0x030
MDIO_STATUS = 0x034
MDIO_POLL = 0x038
CAL_CONTROL = 0x24
CAL_RESULT = 0x28
HEADERS = (("HEADERS_PLACED", 0x60), ("HEADERS_DISCARDED", 0x64), ("HEADERS_DISABLED", 0x68),
           ("HEADERS_IN_RESET", 0x6C))
BUILDER = (("ACK_REQUESTS", 0x0B0), ("ACK_FRAMES", 0x0B4), ("NAK_DROPPED", 0x0B8),
           ("FRAME_DROPPED", 0x0BC), ("ACK_EVICTED", 0x0C0), ("TRAINING_FRAMES", 0x0C4))
DROPS = ("DROP_FCS", "DROP_OVERFLOW", "DROP_MALFORMED", "DROP_NOT_FOR_US")

INT_CAL_DONE = 1 << 26
INT_MDIO_DONE = 1 << 27
INT_LINK_DOWN = 1 << 31
CODE_CAL_FAILED = 5
CODE_LINK_DOWN = 13
STATUS_IN_RESET = 1 << 1
STATUS_CALIBRATING = 1 << 2
STATUS_UP = 1 << 4
STATUS_LINK_UP = 1 << 5

# Board plan of the tests: PHY addresses of ports 0 to 3
PHY_ADDRESSES = (3, 6, 17, 30)
CONTROL_1000_FULL = 0x0140

# Delay line and eye of the simulation models, from the receive port document
TAP_PS = 25
TAPS = 128
EYE_HALF_PS = 2000
CALIBRATION_LIMIT_US = 2000
LOAD_LIMIT_US = 29
MDIO_SLOT_NS = 26_000
MDC_PHASE_MIN_NS = 160
WINDOW_LIMIT = 200
NAK_RATE = 1.375e6
NO_PHY = 9


def Timer(value, unit):
    # Round to the picosecond, since the core90 and MDC figures are not whole
    return ExactTimer(round(value * 1000) if unit == "ns" else round(value * 1_000_000), "ps")


def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


# Expectations
def passing_taps(skew_ps):
    """First and last tap that sample a data skew of skew_ps correctly, or None."""
    taps = [tap for tap in range(TAPS)
            if -EYE_HALF_PS - skew_ps < TAP_PS * tap <= EYE_HALF_PS - skew_ps]
    return (taps[0], taps[-1]) if taps else None


def decode_result(value):
    return dict(busy=value & 1, passed=value >> 1 & 1, failed=value >> 2 & 1,
                first=value >> 8 & 0x7F, last=value >> 16 & 0x7F, current=value >> 24 & 0x7F)


def result_problems(port, value, skew_ps, previous_tap):
    """CAL_RESULT against the passing range of the skew, one tap of slack at each end."""
    result = decode_result(value)
    expected = passing_taps(skew_ps)
    problems = []
    if result["busy"]:
        problems.append(f"port {port}: CAL_RESULT {value:#010x} still BUSY")
    if expected is None:
        if not result["failed"] or result["passed"]:
            problems.append(f"port {port}: CAL_RESULT {value:#010x}, FAIL expected for skew "
                            f"{skew_ps} ps")
        if result["first"] or result["last"] or result["current"] != previous_tap:
            problems.append(f"port {port}: CAL_RESULT {value:#010x}, FIRST and LAST 0 and CURRENT "
                            f"{previous_tap} expected after a FAIL")
        return problems
    first, last = expected
    if not result["passed"] or result["failed"]:
        problems.append(f"port {port}: CAL_RESULT {value:#010x}, PASS expected for skew "
                        f"{skew_ps} ps")
    if abs(result["first"] - first) > 1 or abs(result["last"] - last) > 1:
        problems.append(f"port {port}: passing taps {result['first']} to {result['last']}, "
                        f"{first} to {last} expected for skew {skew_ps} ps")
    if result["current"] != (result["first"] + result["last"]) // 2:
        problems.append(f"port {port}: CURRENT {result['current']} is not the centre of "
                        f"{result['first']} to {result['last']}")
    return problems


def nak_rate_problems(frames, start_ns, stop_ns, ports=range(4)):
    """Every port sends NAKs at the guaranteed rate while refused packets arrive."""
    problems = []
    rates = {}
    for port in ports:
        inside = sorted(frame.end_ns for frame in frames
                        if frame.port == port and start_ns <= frame.end_ns <= stop_ns)
        rate = (len(inside) - 1) / ((inside[-1] - inside[0]) * 1e-9) if len(inside) > 2 else 0.0
        rates[port] = rate
        if rate < NAK_RATE:
            problems.append(f"port {port}: {rate / 1e6:.3f} million NAKs per second, at least "
                            f"{NAK_RATE / 1e6} guaranteed")
    return problems, rates


def phase_problems(low, high, changes, shifted):
    """Where the data change within a TXC half period: 2 ns before TXC when shifted, with it
    otherwise."""
    if changes == 0:
        return ["no data change seen on the transmit pins"]
    # The DCS model delays TXC by 100 ps, within the 150 ps allowed here
    if shifted:
        good = 1850 <= low and high <= 2150
        wanted = "2,000 ps (TXC 90 degrees after the data)"
    else:
        good = high <= 150 or low >= 3850
        wanted = "0 ps (TXC with the data)"
    if good:
        return []
    return [f"data change {low} to {high} ps after a TXC edge, {wanted} expected"]


def window_problems(cycles, in_reset=False):
    """Completion cycle of register read beats in the core register window."""
    problems = []
    for cycle in cycles:
        if in_reset and cycle != 3:
            problems.append(f"window beat completed in cycle {cycle} during a data-path reset, "
                            f"cycle 3 expected")
        elif not 3 <= cycle <= 3 + WINDOW_LIMIT:
            problems.append(f"window beat completed in cycle {cycle}, cycles 3 to "
                            f"{3 + WINDOW_LIMIT} allowed")
    return problems


def counter_problems(name, observed, expected):
    return [] if observed == expected else [f"{name} reads {observed}, {expected} expected"]


def log_problems(log, code, port, name):
    if any(entry[0] == code and entry[1] == port for entry in log):
        return []
    return [f"no {name} entry for port {port} in the error log {log}"]


def start_problems(issued, drive_start, completed):
    """An idle MDIO starts within two core90 cycles of the command beat. The command reaches
    core90 before the window beat completes, so the frame may start before it."""
    if issued <= drive_start <= completed + 2 * CORE_CYCLE_NS + 1:
        return []
    return [f"device drove MDIO {drive_start - completed:.1f} ns after the command beat, within "
            f"two core90 cycles expected"]


def busy_fall_problems(reads, last_fall):
    """reads holds (start, end, BUSY) of each MDIO_STATUS read around the end of a frame."""
    early = [entry for entry in reads if entry[1] < last_fall - CORE_CYCLE_NS and not entry[2]]
    late = [entry for entry in reads if entry[0] > last_fall + CORE_CYCLE_NS + 1 and entry[2]]
    if not early and not late:
        return []
    return [f"MDIO_STATUS.BUSY fell outside one core90 cycle of the last falling MDC edge "
            f"({early[:1]} {late[:1]})"]


def status_problems(what, status, data, no_answer):
    if (status >> 16, status >> 1 & 1) == (data, no_answer):
        return []
    return [f"MDIO_STATUS {status:#x} {what}, DATA {data:#x} and NO_ANSWER {no_answer} expected"]


def cut_write_problems(held, old, written, status):
    """A write cut by a data-path reset leaves the old or the written value, and the read that
    follows returns it."""
    problems = []
    if held not in (old, written):
        problems.append(f"PHY register holds {held:#06x} after the cut write, {old:#06x} or "
                        f"{written:#06x} expected")
    return problems + status_problems("reading it back after the cut", status, held, 0)


def cut_period_problems(period, first, last, field):
    if period is not None and first <= period <= last:
        return []
    return [f"the data-path reset reached the core in period {period} of the frame, periods "
            f"{first} to {last} ({field}) expected"]


def overlap_problems(spans):
    if not spans:
        return []
    begin, end = spans[0]
    return [f"the device and a PHY drove MDIO together in {len(spans)} spans, first {begin:.1f} "
            f"to {end:.1f} ns"]


def link_kept_problems(control, port_status, interrupt, log):
    """No port loses its link or is put in reset by a frame that a data-path reset cut."""
    problems = []
    in_reset = control >> nic.CONTROL_PORT_RESET_SHIFT & 0xF
    if in_reset:
        problems.append(f"CONTROL {control:#x}: ports {in_reset:04b} put in reset after the cut")
    down = [port for port, value in enumerate(port_status) if not value & STATUS_LINK_UP]
    if down:
        problems.append(f"PORT_STATUS.LINK_UP low on ports {down} after the cut")
    if interrupt & INT_LINK_DOWN:
        problems.append(f"INT_STATUS {interrupt:#x} with LINK_DOWN after the cut")
    logged = sorted({entry[1] for entry in log if entry[0] == CODE_LINK_DOWN})
    if logged:
        problems.append(f"LINK_DOWN logged for ports {logged} after the cut")
    return problems


def dropped_command_problems(frames, writes, log):
    problems = []
    if len(frames) != 1 or writes:
        problems.append(f"a write of MDIO_COMMAND while BUSY was not dropped: {len(frames)} "
                        f"frames, PHY writes {writes}")
    if log:
        problems.append(f"the dropped command was logged {log}")
    return problems


def poll_problems(polls):
    """Register 1 of each enabled PHY in turn from port 0, one slot of 26.0 us each."""
    problems = []
    order = [frame.phy for frame in polls]
    expected = [PHY_ADDRESSES[index % 4] for index in range(len(order))]
    if len(polls) < 7 or order != expected or any(frame.register != 1 or frame.opcode != 2
                                                  for frame in polls):
        problems.append(f"polls read PHYs {order}, register 1 of {expected} expected")
    starts = [frame.rises[0] for frame in polls]
    gaps = [later - earlier for earlier, later in zip(starts, starts[1:])]
    if any(abs(gap - MDIO_SLOT_NS) > CORE_CYCLE_NS for gap in gaps):
        problems.append(f"poll slots {[round(gap, 1) for gap in gaps]} ns, {MDIO_SLOT_NS} "
                        f"expected")
    return problems


def stretch_problems(port, narrowest, widest):
    """The switch of TXC_SHIFT stretches one high phase by 2 or 6 ns and never cuts one."""
    if narrowest >= 3900 and widest <= 10_100:
        return []
    return [f"port {port}: TXC phase of {narrowest} to {widest} ps across the switch, 4,000 to "
            f"10,000 allowed"]


def training_problems(training, ports):
    """Four training frames at each of the 128 taps of every calibrated port."""
    problems = []
    for port in range(4):
        wanted = 4 * TAPS if port in ports else 0
        if training[port] != wanted:
            problems.append(f"port {port} sent {training[port]} training frames, {wanted} "
                            f"expected")
    return problems


def link_down_problems(port, port_status, interrupt, control):
    """The lost port alone in reset, its link down, and LINK_DOWN raised."""
    problems = []
    if not port_status & STATUS_IN_RESET or port_status & (STATUS_UP | STATUS_LINK_UP):
        problems.append(f"PORT_STATUS of port {port} {port_status:#x} after the link loss")
    if not interrupt & INT_LINK_DOWN:
        problems.append(f"INT_STATUS {interrupt:#x} without LINK_DOWN")
    in_reset = control >> nic.CONTROL_PORT_RESET_SHIFT & 0xF
    if in_reset != 1 << port:
        problems.append(f"CONTROL {control:#x}: ports {in_reset:04b} in reset, port {port} "
                        f"alone expected")
    return problems


def load_problems(tap, busy, status, still, value, control, interrupt):
    """A LOAD reads BUSY and CALIBRATING while it runs, then CURRENT is the tap and PASS, FAIL,
    FIRST and LAST keep their values, and it sets no CAL_DONE."""
    problems = []
    # A short LOAD may end between the reads, so CALIBRATING counts while BUSY still reads 1
    if not busy & 1 or (still & 1 and not status & STATUS_CALIBRATING):
        problems.append(f"LOAD: CAL_RESULT {busy:#x}, PORT_STATUS {status:#x} and CAL_RESULT "
                        f"{still:#x} right after the write, BUSY and CALIBRATING expected")
    result = decode_result(value)
    if result["current"] != tap or not result["passed"]:
        problems.append(f"LOAD of tap {tap}: CAL_RESULT {value:#x}, CURRENT {tap} with PASS "
                        f"kept expected")
    if control >> 8 & 0x7F != tap:
        problems.append(f"CAL_CONTROL reads {control:#x} after a LOAD of tap {tap}")
    if interrupt & INT_CAL_DONE:
        problems.append("a LOAD set INT_STATUS.CAL_DONE")
    return problems


# Traffic helpers
def send_line_rate(traffic, plan, next_msn, count, start_ns, rng, flags=0):
    """count one-frame messages per port, back to back at line rate, on the port's
    connection."""
    for index in range(count):
        for port, connection in plan.items():
            msn = next_msn[connection]
            next_msn[connection] += 1
            data = random_bytes(rng, 2)
            traffic.messages[(connection, msn)] = data
            traffic.custom(connection, msn, 0, 2, data, port, start_ns + index * MINIMUM_WIRE_NS,
                           flags)
    return start_ns + count * MINIMUM_WIRE_NS


def pin_links(traffic, plan):
    """Sends every retransmission of a connection on the port that carries it, since these
    tests take ports out of service while the sender keeps spraying."""
    link_of = {connection: port for port, connection in plan.items()}
    traffic.sender._choose_link = lambda connection: link_of.get(connection, 0)


async def warm_up(sut, traffic, pairs, next_msn, rng, take=True):
    """One message per connection, 3 us apart, so each connection claims its buffer alone.
    Claims that meet in the pool can be refused NO_BUFFER while descriptors are left."""
    start = now_ns() + 3000
    wanted = set()
    for index, (port, connection) in enumerate(pairs):
        msn = next_msn[connection]
        next_msn[connection] += 1
        data = random_bytes(rng, 2)
        traffic.messages[(connection, msn)] = data
        traffic.custom(connection, msn, 0, 2, data, port, start + 3000 * index)
        wanted.add((connection, msn))
    if take:
        await wait_ok(sut, wanted, limit_us=100)
        return

    # leave the records in the ring, and follow the lanes instead
    while not wanted <= set(sut.scoreboard.model.message_records):
        want(now_ns() - start < 3000 * len(wanted) + 100_000,
             f"warm-up messages {sorted(wanted - set(sut.scoreboard.model.message_records))[:4]} "
             f"never committed")
        await sut.settle(2)
    await sut.settle(5)


def raw_frame(bench, port, connection, msn, rng, endpoints=None):
    """A minimum frame that the scoreboard is not told about."""
    item = Transmission(connection=connection, msn=msn, offset=0, length=2,
                        payload=random_bytes(rng, 2), flags=0, link=port, attempt=0, sent_ns=0,
                        arrival_ns=0, fate="delivered")
    return item.frame(endpoints or bench.endpoints[port])


def foreign_endpoints(port):
    return Endpoints(src_mac=bytes.fromhex(f"02000000001{port}"),
                     dst_mac=bytes.fromhex(f"02bbbb00010{port}"),
                     src_ip=0x0A000001 + port, dst_ip=0x0A000101 + port, udp_port=0xA1D0 + port)


def delta(after, before):
    return {name: (after[name] - before[name]) & 0xFFFF_FFFF for name in after}


def ok_messages(sut, connections):
    found = set()
    for entries in sut.records.values():
        for _, data, _ in entries:
            record = Record.unpack(data)
            if (record.type == RecordType.MESSAGE and record.status == Status.OK
                    and record.connection in connections):
                found.add((record.connection, record.msn))
    return found


async def wait_ok(sut, wanted, limit_us):
    start = now_ns()
    while not wanted <= ok_messages(sut, {connection for connection, _ in wanted}):
        if now_ns() - start > limit_us * 1000:
            missing = sorted(wanted - ok_messages(sut, {c for c, _ in wanted}))
            sut.diagnose()
            raise AssertionError(f"{len(missing)} messages without an OK record after {limit_us} "
                                 f"us, first {missing[:4]}")
        await sut.take_records()
        await Timer(2, "us")


async def final_checks(sut, allowed_naks=(), ack_wait_us=12):
    await sut.settle(ack_wait_us)
    await sut.check_records()
    sut.check_image()
    naks = sut.check_naks(allowed_naks)
    want(not naks, f"{len(naks)} NAK frames, first reason {naks[0].reason if naks else None}")
    sut.check_acks()
    sut.check_accounting()
    await sut.finish()


def drop_problems(port, change, when):
    dropped = {name: change[name] for name in DROPS if change[name]}
    return [f"port {port} dropped {dropped} {when}"] if dropped else []


def lag_problems(packets, ports, since_ns, limit_ns=5000):
    """Frames of these ports reach the lane within limit_ns of their end, so the port keeps up."""
    late = [commit for commit in packets
            if commit.sent is not None and commit.sent.port in ports
            and commit.sent.item.arrival_ns >= since_ns
            and commit.time_ns - commit.sent.item.arrival_ns > limit_ns]
    if not late:
        return []
    worst = max(commit.time_ns - commit.sent.item.arrival_ns for commit in late)
    return [f"{len(late)} frames of ports {sorted(ports)} reached a lane more than {limit_ns} ns "
            f"after their end, worst {worst:.0f} ns"]


# Host procedures of the host and port interface
class Management:
    def __init__(self, sut, phys):
        self.sut = sut
        self.driver = sut.driver
        self.phys = phys
        self.log = sut.log
        self.poll = 0

    async def command(self, phy, register, data=None, limit_us=80):
        value = register << 16 | phy << 21
        value |= (1 << 26) if data is None else data & 0xFFFF
        await self.driver.write32(MDIO_COMMAND, value)
        start = now_ns()
        while True:
            status = await self.driver.read32(MDIO_STATUS)
            if not status & 1:
                return status
            want(now_ns() - start < limit_us * 1000,
                 f"MDIO_STATUS {status:#x} still BUSY {limit_us} us after the command")
            await Timer(1, "us")

    async def read_phy(self, port, register):
        status = await self.command(PHY_ADDRESSES[port], register)
        return status >> 16, status >> 1 & 1

    async def write_phy(self, port, register, value):
        await self.command(PHY_ADDRESSES[port], register, value)

    async def loopback(self, port, on):
        await self.write_phy(port, 0, CONTROL_1000_FULL | (CONTROL_LOOPBACK if on else 0))

    async def wait_link(self, port, limit_reads=6):
        values = []
        for _ in range(limit_reads):
            data, missing = await self.read_phy(port, 1)
            values.append(data)
            if not missing and data & LINK_STATUS:
                return values
        raise AssertionError(f"port {port}: PHY register 1 reads {values}, link never up")

    async def set_poll(self, ports):
        value = 0
        for port in range(4):
            value |= PHY_ADDRESSES[port] << (8 * port)
            if port in ports:
                value |= 0x80 << (8 * port)
        self.poll = value
        await self.driver.write32(MDIO_POLL, value)

    async def start_calibration(self, ports):
        for port in ports:
            await self.driver.write32(nic.port_offset(port, CAL_CONTROL), 1)

    async def wait_calibration(self, ports, limit_us=CALIBRATION_LIMIT_US, on_done=None,
                               pause_us=20):
        """Polls CAL_RESULT until every port's BUSY is 0, and calls on_done per port."""
        start = now_ns()
        results = {}
        seen_calibrating = set()
        while len(results) < len(ports):
            for port in ports:
                if port in results:
                    continue
                value = await self.driver.read32(nic.port_offset(port, CAL_RESULT))
                if value & 1:
                    status = await self.driver.read32(nic.port_offset(port, nic.PORT_STATUS))
                    if status & STATUS_CALIBRATING and not status & STATUS_UP:
                        seen_calibrating.add(port)
                    continue
                results[port] = (value, (now_ns() - start) / 1000)
                self.log.info("calibration: port %d done after %.0f us, CAL_RESULT %#010x %s",
                              port, results[port][1], value, decode_result(value))
                if on_done is not None:
                    await on_done(port, value)
            want(now_ns() - start < limit_us * 1000,
                 f"calibration of ports {sorted(set(ports) - set(results))} still BUSY after "
                 f"{limit_us} us")
            if len(results) < len(ports):
                await Timer(pause_us, "us")
        return results, seen_calibrating

    async def calibrate(self, ports, **options):
        """The documented procedure: loopback, port out of reset, START, BUSY, out of
        loopback."""
        for port in ports:
            await self.loopback(port, True)
        await self.sut.driver.release_ports(ports)
        await self.start_calibration(ports)
        results, seen = await self.wait_calibration(ports, **options)
        for port in ports:
            await self.loopback(port, False)
        return results, seen


async def counters(sut, port):
    values = await sut.driver.port_counters(port)
    for name, offset in HEADERS:
        values[name] = await sut.driver.read32(nic.port_offset(port, offset))
    return values


async def all_counters(sut):
    return [await counters(sut, port) for port in range(4)]


async def builder_counters(sut):
    return {name: await sut.driver.read32(offset) for name, offset in BUILDER}


def start_phys(sut, **options):
    return PhyManagement(sut.dut, sut.bench.links, PHY_ADDRESSES, sut.log, **options)


def finish_phys(phys):
    phys.stop()
    want(not phys.problems, f"{len(phys.problems)} PHY management problems, first: "
                            f"{phys.problems[0] if phys.problems else ''}")


# Tests
@cocotb.test()
async def calibration_centres_each_port(dut):
    """Each port's data skewed by its own amount: tap 0 takes errors, the documented procedure
    centres the tap, and traffic is clean at line rate. A skew beyond the taps gives FAIL and
    CAL_FAILED while the other three ports carry line rate. LOAD and TAP by hand."""
    rng = random.Random(SEED + 20)
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=32,
                                            cring_log2=12)})
    bench = sut.bench
    phys = start_phys(sut)
    management = Management(sut, phys)
    problems = []
    plan = {0: 60, 1: 61, 2: 62, 3: 63}

    # The image check compares every placed byte, and host reads would fall behind line rate
    sut.verify_payload = False
    await sut.open(list(plan.values()))
    traffic = sut.sender(window=None)
    pin_links(traffic, plan)
    next_msn = {connection: 0 for connection in plan.values()}
    per_port = 600 if LONG else 120
    await warm_up(sut, traffic, plan.items(), next_msn, rng)
    training = [0] * 4
    bench.tx_listeners.append(lambda frame: training.__setitem__(
        frame.port, training[frame.port] + 1) if frame.kind == "training" else None)

    # skew every port so that tap 0 samples the wrong nibble
    phases = [(-2200, -2600, -3000, -3500), (-2200, -2600, -3000, 2500)] if LONG else \
        [(-2200, -2600, -3000, 2500)]
    for port, skew in enumerate(phases[0]):
        bench.links[port].source.skew_ps.value = skew
    await Timer(1, "us")

    # show tap 0 taking errors on every port
    before = await all_counters(sut)
    start = now_ns() + 3000
    for index in range(6):
        for port in range(4):
            bench.send(port, raw_frame(bench, port, 70, index, rng),
                       start + index * MINIMUM_WIRE_NS)
    await sut.settle(12)
    after = await all_counters(sut)
    for port in range(4):
        change = delta(after[port], before[port])
        dut._log.info("tap 0, port %d, skew %d ps: %s", port, phases[0][port], change)
        problems += tap_zero_problems(port, change)

    previous = {port: 0 for port in range(4)}
    for round_number, skews in enumerate(phases):
        for port, skew in enumerate(skews):
            bench.links[port].source.skew_ps.value = skew
        ports = [port for port in range(4)
                 if round_number == 0 or skews[port] != phases[round_number - 1][port]]
        passing = [port for port in ports if passing_taps(skews[port]) is not None]
        failing = [port for port in ports if port not in passing]
        others = [port for port in range(4) if port not in failing]
        dut._log.info("calibration round %d: ports %s, skews %s ps, expected ranges %s",
                      round_number, ports, skews, [passing_taps(skews[port]) for port in ports])

        await sut.driver.write32(nic.INT_STATUS, INT_CAL_DONE)
        for port in ports:
            await management.loopback(port, True)
        await sut.driver.release_ports(ports)
        quiet = {port: await counters(sut, port) for port in failing}
        builder = await builder_counters(sut)
        training[:] = [0] * 4
        await management.start_calibration(ports)
        sent_from = {}
        finished = set()

        # Line rate runs on the other ports while the failing one calibrates, from the
        # moment every passing port is out of loopback.
        def start_traffic():
            sent_from["ns"] = now_ns()
            send_line_rate(traffic, {each: plan[each] for each in others}, next_msn, per_port,
                           now_ns() + 3000, rng)

        async def done(port, value):
            finished.add(port)
            if port in passing:
                await management.loopback(port, False)
            if failing and not sent_from and set(passing) <= finished:
                start_traffic()

        if failing and not passing:
            start_traffic()
        results, seen = await management.wait_calibration(ports, on_done=done)
        for port in ports:
            value, took = results[port]
            problems += result_problems(port, value, skews[port], previous[port])
            result = decode_result(value)
            if result["passed"]:
                previous[port] = result["current"]
        await sut.settle(2)
        change = delta(await builder_counters(sut), builder)
        dut._log.info("training frames decoded per port %s, TRAINING_FRAMES counted %d",
                      training, change["TRAINING_FRAMES"])
        problems += training_problems(training, ports)
        problems += counter_problems("TRAINING_FRAMES", change["TRAINING_FRAMES"],
                                     sum(training))
        missed = sorted(set(ports) - seen)
        if missed:
            problems.append(f"ports {missed} never read CALIBRATING while BUSY")
        interrupt = await sut.driver.read32(nic.INT_STATUS)
        if not interrupt & INT_CAL_DONE:
            problems.append(f"INT_STATUS {interrupt:#x} without CAL_DONE after the calibration")

        # the failed port: logged, out of service, counted nothing while it calibrated
        log = await sut.driver.error_log()
        for port in failing:
            problems += log_problems(log, CODE_CAL_FAILED, port, "CAL_FAILED")
            change = delta(await counters(sut, port), quiet[port])
            counted = {name: value for name, value in change.items()
                       if value and name not in ("HEADERS_IN_RESET",)}
            if counted:
                problems.append(f"port {port} counted {counted} while it calibrated")
            control = sut.driver.control | 1 << (nic.CONTROL_PORT_RESET_SHIFT + port)
            await sut.driver.set_control(control)
            await management.loopback(port, False)

        # line rate on every port that passed
        if not failing:
            start_traffic()
        wanted = {(plan[port], msn) for port in others for msn in range(next_msn[plan[port]])}
        before_traffic = await all_counters(sut)
        await wait_ok(sut, wanted, limit_us=per_port * 2 + 400)
        after_traffic = await all_counters(sut)
        for port in others:
            change = delta(after_traffic[port], before_traffic[port])
            problems += drop_problems(port, change, "at its calibrated tap")
        problems += lag_problems(sut.scoreboard.packets(), others, sent_from["ns"])
        dut._log.info("calibration round %d: %d messages on ports %s at line rate, all OK",
                      round_number, len(wanted), others)

    # LOAD by hand: a tap outside the eye takes errors, a tap inside is clean again
    port = 0
    first, last = passing_taps(phases[-1][port])
    for tap, clean in ((max(first - 6, 0), False), ((first + last) // 2 + 3, True)):
        before = await counters(sut, port)
        await sut.driver.write32(nic.INT_STATUS, INT_CAL_DONE)
        await sut.driver.write32(nic.port_offset(port, CAL_CONTROL), 2 | tap << 8)
        loaded_at = now_ns()
        busy = await sut.driver.read32(nic.port_offset(port, CAL_RESULT))
        status = await sut.driver.read32(nic.port_offset(port, nic.PORT_STATUS))
        still = await sut.driver.read32(nic.port_offset(port, CAL_RESULT))
        while True:
            value = await sut.driver.read32(nic.port_offset(port, CAL_RESULT))
            if not value & 1:
                break
            want(now_ns() - loaded_at < LOAD_LIMIT_US * 1000, f"LOAD BUSY after {LOAD_LIMIT_US} us")
            await Timer(1, "us")
        took = (now_ns() - loaded_at) / 1000
        control = await sut.driver.read32(nic.port_offset(port, CAL_CONTROL))
        interrupt = await sut.driver.read32(nic.INT_STATUS)
        result = decode_result(value)
        dut._log.info("LOAD of tap %d on port %d: BUSY and CALIBRATING %d and %d at once, done "
                      "within %.1f us, CAL_RESULT %s, CAL_CONTROL %#x", tap, port, busy & 1,
                      status >> 2 & 1, took, result, control)
        problems += load_problems(tap, busy, status, still, value, control, interrupt)
        if clean:
            wanted = {(plan[port], next_msn[plan[port]] + index) for index in range(20)}
            send_line_rate(traffic, {port: plan[port]}, next_msn, 20, now_ns() + 3000, rng)
            await wait_ok(sut, wanted, limit_us=200)
        else:
            start = now_ns() + 3000
            for index in range(4):
                bench.send(port, raw_frame(bench, port, 70, index, rng),
                           start + index * MINIMUM_WIRE_NS)
            await sut.settle(8)
        change = delta(await counters(sut, port), before)
        dut._log.info("port %d at tap %d: %s", port, tap, change)
        if clean and any(change[name] for name in DROPS):
            problems.append(f"port {port} at tap {tap} inside the eye dropped frames {change}")
        if not clean:
            problems += tap_zero_problems(port, change)

    finish_phys(phys)
    want(not problems, "; ".join(problems[:6]))
    await final_checks(sut)


def abandoned_frame_problems(edges, reset_ns, quiet_until_ns):
    """edges holds (time, level) of MDC at the pin from before the frame under way at the
    data-path reset. Every phase lasts at least 160 ns, MDC is high at the reset, the frame
    keeps its 200 ns phases through the reset to its last bit, and MDC then stays low."""
    problems = []
    edges = [(time, level) for time, level in edges if time <= quiet_until_ns]
    for (start, level), (end, _) in zip(edges, edges[1:]):
        if end - start < MDC_PHASE_MIN_NS:
            problems.append(f"MDC {'high' if level else 'low'} for {end - start:.1f} ns from "
                            f"{start:.1f} ns, at least {MDC_PHASE_MIN_NS} ns")
    before = [level for time, level in edges if time <= reset_ns]
    if not before or not before[-1]:
        problems.append(f"MDC was not high at the data-path reset at {reset_ns:.1f} ns")
    if not edges:
        return problems + ["no MDC edge"]

    # the frame's 128 edges, 200 ns apart from its first rising edge
    first = edges[0][0]
    frame = edges[:2 * FRAME_BITS]
    for index, (time, level) in enumerate(frame):
        if level != 1 - index % 2 or abs(time - first - index * MDC_HALF_NS) > 0.5:
            problems.append(f"MDC edge {index} of the frame under way at the reset is "
                            f"{'high' if level else 'low'} at {time:.1f} ns, "
                            f"{'high' if index % 2 == 0 else 'low'} at "
                            f"{first + index * MDC_HALF_NS:.1f} ns expected")
            break
    rises = sum(1 for _, level in frame if level)
    if rises != FRAME_BITS or frame[-1][0] <= reset_ns:
        problems.append(f"frame under way at the reset ended with {rises} rising MDC edges, "
                        f"the last at {frame[-1][0]:.1f} ns, {FRAME_BITS} expected")
    later = edges[2 * FRAME_BITS:]
    if later:
        problems.append(f"{len(later)} MDC edges after the frame, first at {later[0][0]:.1f} ns")
    return problems


def tap_zero_problems(port, change):
    """A port sampling outside the eye passes no frame and counts errors."""
    problems = []
    if change["FRAMES_GOOD"] or change["HEADERS_PLACED"]:
        problems.append(f"port {port} passed {change['FRAMES_GOOD']} frames at a tap outside "
                        f"the eye")
    if not change["DROP_FCS"]:
        problems.append(f"port {port} counted no FCS error at a tap outside the eye ({change})")
    return problems


@cocotb.test()
async def mdio_transactions(dut):
    """Reads and writes of PHY registers through MDIO_COMMAND and MDIO_STATUS, the frame
    timing at the pins, a write while BUSY, MDIO_DONE and the link polls."""
    sut = await system(dut)
    driver = sut.driver
    phys = start_phys(sut, window_ns=None if LONG else (346.0, 366.0))
    management = Management(sut, phys)
    problems = []

    # read basic status and control, measuring the start of the frame
    await driver.write32(nic.INT_STATUS, INT_MDIO_DONE)
    mark = now_ns()
    await driver.write32(MDIO_COMMAND, 1 << 26 | 1 << 16 | PHY_ADDRESSES[0] << 21)
    returned = now_ns()
    reads = []
    while True:
        before_read = now_ns()
        status = await driver.read32(MDIO_STATUS)
        reads.append((before_read, now_ns(), status & 1))
        if not status & 1:
            break
        want(now_ns() - mark < 60_000, "MDIO_STATUS BUSY 60 us after a read command")
    busy_seen = now_ns()
    await Timer(1, "us")
    interrupt = await driver.read32(nic.INT_STATUS)
    frame = phys.transactions(mark)[0]
    drive_start = next((time for time, value in phys.nic_drive if time >= mark and value), -1.0)
    completed = returned - 10.0
    dut._log.info("MDIO read: command beat completed at %.1f ns, device drove MDIO from %.1f ns, "
                  "first rising MDC edge %.1f ns, last falling edge %.1f ns, BUSY 0 seen at "
                  "%.1f ns, STATUS %#010x", completed, drive_start, frame.rises[0],
                  frame.falls[-1], busy_seen, status)
    problems += start_problems(mark, drive_start, completed)
    problems += busy_fall_problems(reads, frame.falls[-1])
    if not interrupt & INT_MDIO_DONE:
        problems.append(f"INT_STATUS {interrupt:#x} without MDIO_DONE 1 us after BUSY fell")
    problems += status_problems("after reading register 1", status, STATUS_BASE | LINK_STATUS, 0)
    if (frame.opcode, frame.phy, frame.register) != (0b10, PHY_ADDRESSES[0], 1):
        problems.append(f"read frame carries opcode {frame.opcode:02b} PHY {frame.phy} register "
                        f"{frame.register}")
    data, missing = await management.read_phy(1, 0)
    if (data, missing) != (0x1140, 0):
        problems.append(f"register 0 of port 1 reads {data:#x} (NO_ANSWER {missing}), 0x1140 "
                        f"expected")

    # a write keeps DATA and NO_ANSWER of the last read
    mark = now_ns()
    status = await management.command(PHY_ADDRESSES[1], 0, 0x0140)
    frame = phys.transactions(mark)[0]
    if phys.phy_of_port(1).writes[-1:] != [(0, 0x0140)]:
        problems.append(f"PHY of port 1 took writes {phys.phy_of_port(1).writes}")
    problems += status_problems("after a write", status, 0x1140, 0)
    if (frame.opcode, frame.phy, frame.register, frame.data) != (0b01, PHY_ADDRESSES[1], 0,
                                                                  0x0140):
        problems.append(f"write frame carries opcode {frame.opcode:02b} PHY {frame.phy} register "
                        f"{frame.register} data {frame.data:#x}")
    data, missing = await management.read_phy(1, 0)
    if data != 0x0140:
        problems.append(f"register 0 of port 1 reads {data:#x} after writing 0x0140")

    # nobody at this address
    status = await management.command(NO_PHY, 1)
    problems += status_problems("for an address without a PHY", status, 0xFFFF, 1)

    # a command written while BUSY is dropped and not logged
    await driver.error_log()
    mark = now_ns()
    await driver.write32(MDIO_COMMAND, 1 << 26 | 1 << 16 | PHY_ADDRESSES[2] << 21)
    await driver.write32(MDIO_COMMAND, CONTROL_LOOPBACK | PHY_ADDRESSES[2] << 21)
    while (await driver.read32(MDIO_STATUS)) & 1:
        await Timer(1, "us")
    await Timer(2 * MDIO_SLOT_NS, "ns")
    frames = phys.transactions(mark)
    log_after = await driver.error_log()
    phy = phys.phy_of_port(2)
    dut._log.info("write while BUSY: %d frames after the two commands, PHY of port 2 writes %s, "
                  "log %s", len(frames), phy.writes, log_after)
    problems += dropped_command_problems(frames, phy.writes, log_after)

    # every PHY polled in turn, one slot each, without touching MDIO_STATUS or MDIO_DONE
    await driver.write32(nic.INT_STATUS, INT_MDIO_DONE)
    mark = now_ns()
    await management.set_poll(range(4))
    await Timer(9 * MDIO_SLOT_NS, "ns")
    polls = phys.transactions(mark)
    starts = [frame.rises[0] for frame in polls]
    dut._log.info("polls: PHYs %s, slots %s ns", [frame.phy for frame in polls],
                  [round(later - earlier, 1) for earlier, later in zip(starts, starts[1:])])
    problems += poll_problems(polls)

    # a command of yours waits at most one slot and then delays the polls
    issued = now_ns()
    status = await management.command(PHY_ADDRESSES[3], 0)
    mine = [frame for frame in phys.transactions(issued) if frame.register == 0]
    if not mine or mine[0].rises[0] - issued > MDIO_SLOT_NS + 400:
        problems.append("a command during polling waited more than one slot")
    interrupt = await driver.read32(nic.INT_STATUS)
    await Timer(2 * MDIO_SLOT_NS, "ns")
    status_after = await driver.read32(MDIO_STATUS)
    if status_after != status:
        problems.append(f"MDIO_STATUS changed by polls, {status:#x} then {status_after:#x}")
    if not interrupt & INT_MDIO_DONE:
        problems.append(f"INT_STATUS {interrupt:#x} without MDIO_DONE after a command during "
                        f"polling")
    port_status = [await driver.read32(nic.port_offset(port, nic.PORT_STATUS))
                   for port in range(4)]
    if any(not value & STATUS_LINK_UP for value in port_status):
        problems.append(f"PORT_STATUS {[hex(value) for value in port_status]} with every link up")

    # polls set no MDIO_DONE: clear it and wait two slots of polls
    await driver.write32(nic.INT_STATUS, INT_MDIO_DONE)
    await Timer(3 * MDIO_SLOT_NS, "ns")
    interrupt = await driver.read32(nic.INT_STATUS)
    if interrupt & INT_MDIO_DONE:
        problems.append(f"a poll set INT_STATUS.MDIO_DONE ({interrupt:#x})")

    # polling off: MDC low and MDIO released after the running poll
    await management.set_poll(())
    await Timer(MDIO_SLOT_NS + 500, "ns")
    if not await phys.check_idle(3 * MDIO_SLOT_NS):
        problems.append("MDC or MDIO active with polling off and no command")

    dut._log.info("MDIO: %d frames checked at the pins, %d problems", len(phys.frames),
                  len(phys.problems))
    finish_phys(phys)
    want(not problems, "; ".join(problems[:6]))
    await sut.finish()


@cocotb.test()
async def mdio_datapath_reset(dut):
    """A data-path reset inside a high phase of MDC during a read: the read runs to its last
    bit with every phase 200 ns and reports nothing, and a read written just after the reset
    waits for it and its gap and is whole."""
    sut = await system(dut)
    driver = sut.driver
    phys = start_phys(sut)
    problems = []
    edges = []
    resets = []

    async def watch(signal, changes):
        while True:
            await signal.value_change
            changes.append((now_ns(), int(signal.value)))

    watchers = [cocotb.start_soon(watch(dut.phy_mdc, edges)),
                cocotb.start_soon(watch(dut.channel_a.sys_reset, resets))]

    # A read of register 0, whose value 0x1140 would show in MDIO_STATUS, and the reset 2 us
    # into it. The supervisor raises the core90 and sys125 resets together about 135 ns after
    # the CONTROL write starts, so the write starts 60 ns before a rising MDC edge to reach
    # the core well inside the high phase.
    await driver.write32(nic.INT_STATUS, INT_MDIO_DONE)
    started = now_ns()
    await driver.write32(MDIO_COMMAND, 1 << 26 | 0 << 16 | PHY_ADDRESSES[0] << 21)
    await Timer(2000, "ns")
    await dut.phy_mdc.value_change
    while int(dut.phy_mdc.value):
        await dut.phy_mdc.value_change
    await Timer(MDC_HALF_NS - 60, "ns")
    written = now_ns()
    sut.bench.datapath_ready = False
    await driver.set_control(driver.control | nic.CONTROL_DATAPATH_RESET)
    await Timer(1000, "ns")
    await driver.set_control(driver.control & ~nic.CONTROL_DATAPATH_RESET)

    # write a read of register 1 once core90 is out of reset, while the first read still runs
    await Timer(2, "us")
    mark = now_ns()
    await driver.write32(MDIO_COMMAND, 1 << 26 | 1 << 16 | PHY_ADDRESSES[0] << 21)
    waiting = await driver.read32(MDIO_STATUS)
    problems += counter_problems("MDIO_STATUS after a command written during the abandoned read",
                                 waiting, 1)

    # check MDIO_STATUS and MDIO_DONE 200 ns after the last falling edge of the abandoned read
    first_rise = edges[0][0] if edges else started
    quiet_until = first_rise + (2 * FRAME_BITS - 1) * MDC_HALF_NS + MDC_HALF_NS
    await Timer(quiet_until - now_ns(), "ns")
    status = await driver.read32(MDIO_STATUS)
    interrupt = await driver.read32(nic.INT_STATUS)
    problems += counter_problems("MDIO_STATUS after the abandoned read", status, 1)
    if interrupt & INT_MDIO_DONE:
        problems.append(f"INT_STATUS {interrupt:#x} with MDIO_DONE after an abandoned read")

    # wait for the second read and for the data path
    while status & 1:
        want(now_ns() - mark < 80_000, f"MDIO_STATUS {status:#x} still BUSY 80 us after the "
                                       f"command")
        await Timer(1, "us")
        status = await driver.read32(MDIO_STATUS)
    problems += status_problems("after the reset", status, STATUS_BASE | LINK_STATUS, 0)
    await driver.wait_ready(limit_us=400 if LONG else 150)
    sut.bench.datapath_ready = True
    for watcher in watchers:
        watcher.cancel()

    reset_ns = next((time for time, level in resets if level and time >= written), quiet_until)
    rise = max((time for time, level in edges if level and time <= reset_ns), default=0.0)
    ends = [time for time, level in edges if time <= quiet_until]
    last_fall = ends[-1] if ends else reset_ns
    dut._log.info("CONTROL written at %.1f ns, data-path reset at %.1f ns, %.1f ns after the "
                  "rising MDC edge at %.1f ns, %d MDC edges from %.1f ns to %.1f ns, second "
                  "read written at %.1f ns", written, reset_ns, reset_ns - rise, rise, len(ends),
                  ends[0] if ends else 0.0, last_fall, mark)
    problems += abandoned_frame_problems(edges, reset_ns, quiet_until)
    drives = [time for time, level in phys.nic_drive if level and time > last_fall]
    dut._log.info("device drives MDIO again %.1f ns after the last falling MDC edge",
                  drives[0] - last_fall if drives else -1.0)
    if phys.nic_drives_between(last_fall + CORE_CYCLE_NS,
                               last_fall + 2 * MDC_HALF_NS - CORE_CYCLE_NS):
        problems.append("device drove MDIO in the gap after the abandoned read")
    frames = [(frame.opcode, frame.phy, frame.register) for frame in phys.transactions(started)]
    wanted = [(0b10, PHY_ADDRESSES[0], 0), (0b10, PHY_ADDRESSES[0], 1)]
    if frames != wanted:
        problems.append(f"whole frames (opcode, PHY, register) {frames}, {wanted} expected")
    phys.stop()
    problems += phys.problems
    want(not problems, "; ".join(problems[:6]))
    await sut.finish()


async def cut_by_datapath_reset(sut, phys, header, period, hold_ns=3000, limit_us=80):
    """Sets CONTROL.DATAPATH_RESET once the frame of header (opcode, PHY, register) is in the
    given MDC period, clears it hold_ns later and waits for DATAPATH_READY. Returns the period
    of that frame in which the reset reached the core, or None."""
    dut = sut.dut
    driver = sut.driver
    resets = []

    async def watch():
        while True:
            await dut.channel_a.sys_reset.value_change
            resets.append((now_ns(), int(dut.channel_a.sys_reset.value)))

    # find the frame at the pins, one rising MDC edge at a time
    start = now_ns()
    while True:
        await dut.phy_mdc.value_change
        await Timer(1, "ns")
        frame = phys.frame
        if (int(dut.phy_mdc.value) and frame is not None and len(frame.rises) == period
                and (frame.opcode, frame.phy, frame.register) == header):
            break
        want(now_ns() - start < limit_us * 1000,
             f"no frame {header} reached MDC period {period} within {limit_us} us")

    # reset in that period and wait for the data path
    watcher = cocotb.start_soon(watch())
    written = now_ns()
    sut.bench.datapath_ready = False
    await driver.set_control(driver.control | nic.CONTROL_DATAPATH_RESET)
    await Timer(hold_ns, "ns")
    await driver.set_control(driver.control & ~nic.CONTROL_DATAPATH_RESET)
    await driver.wait_ready(limit_us=400 if LONG else 150)
    sut.bench.datapath_ready = True
    watcher.cancel()
    reset_ns = next((time for time, level in resets if level), None)
    if reset_ns is None:
        return None
    reached = sum(1 for time in frame.rises if time - MDC_HALF_NS <= reset_ns)
    sut.log.info("MDIO frame %s from %.1f ns: CONTROL written at %.1f ns, data-path reset at "
                 "%.1f ns in period %d, the frame had %d rising MDC edges at DATAPATH_READY",
                 header, frame.rises[0], written, reset_ns, reached, len(frame.rises))
    return reached


async def cut_write(sut, phys):
    """Writes 0x7BFA to register 5 of the PHY of port 0, which holds 0x0000, and cuts the
    frame in period 57 with a data-path reset."""
    address = PHY_ADDRESSES[0]
    phy = phys.phy_of_port(0)
    phy.registers[5] = 0x0000
    await sut.driver.write32(MDIO_COMMAND, 5 << 16 | address << 21 | 0x7BFA)
    period = await cut_by_datapath_reset(sut, phys, (0b01, address, 5), 57)
    return phy, cut_period_problems(period, 49, 64, "data bits")


async def link_state(driver):
    control = await driver.read32(nic.CONTROL)
    port_status = [await driver.read32(nic.port_offset(port, nic.PORT_STATUS))
                   for port in range(4)]
    interrupt = await driver.read32(nic.INT_STATUS)
    return control, port_status, interrupt, await driver.error_log()


def received_log(phys, since_ns):
    return [f"{time:.0f} ns op {opcode:02b} PHY {phy} reg {register} data {data:#06x}"
            for time, opcode, phy, register, data in phys.received if time >= since_ns]


@cocotb.test()
async def mdio_write_cut_by_datapath_reset(dut):
    """A write of 0x7BFA to register 5 cut in data period 57 by a data-path reset, with polling
    off. The register must then hold 0x0000 or 0x7BFA, and the next read of it must return
    that value with NO_ANSWER 0."""
    sut = await system(dut)
    phys = start_phys(sut, strict=True)
    management = Management(sut, phys)

    # cut the write in its data bits
    mark = now_ns()
    phy, problems = await cut_write(sut, phys)

    # read the register back
    status = await management.command(PHY_ADDRESSES[0], 5)
    held = phy.registers.get(5, 0)
    dut._log.info("after the cut write: register 5 holds %#06x, read gives MDIO_STATUS %#010x, "
                  "frames taken by the PHYs %s", held, status, received_log(phys, mark))
    problems += cut_write_problems(held, 0x0000, 0x7BFA, status)
    problems += overlap_problems(phys.drive_overlaps(mark))
    phys.stop()
    problems += phys.problems
    want(not problems, "; ".join(problems[:6]))
    await sut.finish()


@cocotb.test()
async def mdio_read_cut_by_datapath_reset(dut):
    """A read cut by a data-path reset in its turnaround, and another in its data bits. The
    read of another register that follows each must return its value with NO_ANSWER 0, and
    the device and the PHY must never drive MDIO together."""
    sut = await system(dut)
    phys = start_phys(sut, strict=True)
    management = Management(sut, phys)
    problems = []
    address = PHY_ADDRESSES[1]
    values = {0: CONTROL_RESET, 1: STATUS_BASE | LINK_STATUS}
    cases = (("turnaround", 0, 1, 47, 47, 48), ("data bits", 1, 0, 55, 49, 64))

    for field, cut, then, aim, first, last in cases:
        # cut the read in its field
        mark = now_ns()
        await sut.driver.write32(MDIO_COMMAND, 1 << 26 | cut << 16 | address << 21)
        period = await cut_by_datapath_reset(sut, phys, (0b10, address, cut), aim)
        problems += [f"read cut in {field}: {text}"
                     for text in cut_period_problems(period, first, last, field)]

        # read the other register
        status = await management.command(address, then)
        dut._log.info("read of register %d cut in %s, then register %d: MDIO_STATUS %#010x, "
                      "frames taken by the PHYs %s, MDIO driven together %s", cut, field, then,
                      status, received_log(phys, mark), phys.drive_overlaps(mark)[:3])
        problems += [f"read cut in {field}: {text}"
                     for text in status_problems(f"reading register {then}", status,
                                                 values[then], 0)
                     + overlap_problems(phys.drive_overlaps(mark))]
    phys.stop()
    problems += phys.problems
    want(not problems, "; ".join(problems[:6]))
    await sut.finish()


@cocotb.test()
async def mdio_poll_write_cut_by_datapath_reset(dut):
    """The write of mdio_write_cut_by_datapath_reset with every port polled. The cut must
    leave the register at 0x0000 or 0x7BFA, every link_up high, no port reset and no
    LINK_DOWN, through two rounds of polls."""
    sut = await system(dut)
    driver = sut.driver
    phys = start_phys(sut, strict=True)
    management = Management(sut, phys)

    # poll every PHY, and wait until each has been read
    await management.set_poll(range(4))
    await Timer(5 * MDIO_SLOT_NS, "ns")
    before = link_kept_problems(*await link_state(driver))
    want(not before, f"links not up before the cut: {before}")

    # cut the write in its data bits
    mark = now_ns()
    phy, problems = await cut_write(sut, phys)

    # wait two rounds of polls
    await Timer(9 * MDIO_SLOT_NS, "ns")
    control, port_status, interrupt, log = await link_state(driver)
    held = phy.registers.get(5, 0)
    polls = [frame for frame in phys.received if frame[0] >= mark and frame[1] == 0b10]
    dut._log.info("after the cut write with polling: register 5 holds %#06x, CONTROL %#x, "
                  "PORT_STATUS %s, INT_STATUS %#x, log %s, %d polls answered, frames taken by "
                  "the PHYs %s", held, control, [hex(value) for value in port_status],
                  interrupt, log, len(polls), received_log(phys, mark)[:4])
    if held not in (0x0000, 0x7BFA):
        problems.append(f"PHY register holds {held:#06x} after the cut write, 0x0000 or 0x7bfa "
                        f"expected")
    problems += link_kept_problems(control, port_status, interrupt, log)
    problems += overlap_problems(phys.drive_overlaps(mark))
    await management.set_poll(())
    await Timer(MDIO_SLOT_NS + 500, "ns")
    phys.stop()
    problems += phys.problems
    want(not problems, "; ".join(problems[:6]))
    await sut.finish()


@cocotb.test()
async def link_loss_and_rejoin(dut):
    """The link of port 2 drops at line rate with polling on: the port alone is reset and
    logged, the others keep line rate, and the port rejoins by the documented procedure."""
    rng = random.Random(SEED + 21)
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=32,
                                            cring_log2=12)}, transport=FAST_TIMERS)
    bench = sut.bench
    driver = sut.driver
    phys = start_phys(sut, window_ns=None)
    management = Management(sut, phys)
    problems = []
    plan = {0: 40, 1: 41, 2: 42, 3: 43}
    sut.verify_payload = False
    others = [0, 1, 3]
    await sut.open(list(plan.values()))
    traffic = sut.sender(window=None)
    pin_links(traffic, plan)
    next_msn = {connection: 0 for connection in plan.values()}
    per_port = 1500 if LONG else 200
    await warm_up(sut, traffic, plan.items(), next_msn, rng)

    # poll every PHY, and wait until each has been read once
    for port in range(4):
        await management.wait_link(port)
    await management.set_poll(range(4))
    await Timer(5 * MDIO_SLOT_NS, "ns")

    # drop the link of port 2 a third into line-rate traffic on all four ports
    start = now_ns() + 3000
    drop_at = start + per_port // 3 * MINIMUM_WIRE_NS
    send_line_rate(traffic, {port: plan[port] for port in others}, next_msn, per_port, start, rng)
    send_line_rate(traffic, {2: plan[2]}, next_msn, per_port // 3 + 4, start, rng)
    await Timer(drop_at - now_ns(), "ns")
    before = await all_counters(sut)
    phys.phy_of_port(2).set_link(False)
    bench.links[2].source.discard.value = 1
    dropped = now_ns()
    while True:
        control = await driver.read32(nic.CONTROL)
        if control >> (nic.CONTROL_PORT_RESET_SHIFT + 2) & 1:
            break
        want(now_ns() - dropped < 6 * MDIO_SLOT_NS, f"CONTROL {control:#x}: PORT_RESET[2] not set "
                                                    f"{6 * MDIO_SLOT_NS / 1000:.0f} us after the "
                                                    f"link dropped")
        await Timer(2, "us")
    noticed = (now_ns() - dropped) / 1000
    port_status = await driver.read32(nic.port_offset(2, nic.PORT_STATUS))
    interrupt = await driver.read32(nic.INT_STATUS)
    log = await driver.error_log()
    dut._log.info("link of port 2 dropped, PORT_RESET[2] seen after %.1f us, PORT_STATUS %#x, "
                  "INT_STATUS %#x, log %s", noticed, port_status, interrupt, log)
    if noticed > 5 * MDIO_SLOT_NS / 1000 + 5:
        problems.append(f"link loss noticed after {noticed:.1f} us, one polling round of four "
                        f"slots and the running slot allowed")
    problems += link_down_problems(2, port_status, interrupt, control)
    problems += log_problems(log, CODE_LINK_DOWN, 2, "LINK_DOWN")

    # the other three keep line rate with no drop
    wanted = {(plan[port], msn) for port in others for msn in range(next_msn[plan[port]])}
    await wait_ok(sut, wanted, limit_us=per_port * 2 + 300)
    after = await all_counters(sut)
    for port in others:
        change = delta(after[port], before[port])
        problems += drop_problems(port, change, "while port 2 was down")
    problems += lag_problems(sut.scoreboard.packets(), others, dropped)

    # rejoin: link back with a new skew, poll off, calibrate, poll on
    bench.links[2].source.skew_ps.value = -2400
    bench.links[2].source.discard.value = 0
    phys.phy_of_port(2).set_link(True)
    reads = await management.wait_link(2)
    manual = management.poll & ~(0x80 << 16)
    await driver.write32(MDIO_POLL, manual)
    management.poll = manual
    results, _ = await management.calibrate([2])
    value, took = results[2]
    problems += result_problems(2, value, -2400, 0)
    reads_after = await management.wait_link(2)
    await management.set_poll(range(4))
    port_status = await driver.read32(nic.port_offset(2, nic.PORT_STATUS))
    dut._log.info("port 2 rejoined: register 1 read %s before and %s after the calibration of "
                  "%.0f us, PORT_STATUS %#x", [hex(v) for v in reads],
                  [hex(v) for v in reads_after], took, port_status)
    if not port_status & STATUS_UP:
        problems.append(f"PORT_STATUS of port 2 {port_status:#x} after the rejoin")

    # every port carries traffic again, the device never reset
    rejoined = now_ns()
    count = 200 if LONG else 60
    first_new = next_msn[plan[2]]
    send_line_rate(traffic, plan, next_msn, count, now_ns() + 3000, rng)
    wanted = {(plan[2], msn) for msn in range(first_new, next_msn[plan[2]])}
    await wait_ok(sut, wanted, limit_us=count * 2 + 300)
    problems += lag_problems(sut.scoreboard.packets(), range(4), rejoined)
    status = await driver.read32(nic.STATUS)
    if not status & nic.STATUS_DATAPATH_READY:
        problems.append(f"STATUS {status:#x} after the rejoin")
    finish_phys(phys)
    want(not problems, "; ".join(problems[:6]))
    await sut.wait_messages(sum(next_msn.values()), limit_us=400)
    await final_checks(sut)


@cocotb.test()
async def txc_shift_phases(dut):
    """CONTROL.TXC_SHIFT changed with every port in reset: TXC with the data at 0 and 2 ns
    after it at 1, with ACK and NAK frames sampled as a PHY does for each setting."""
    rng = random.Random(SEED + 22)
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=16)})
    bench = sut.bench
    driver = sut.driver
    problems = []
    await sut.open([80])
    traffic = sut.sender(window=None)
    pin_links(traffic, {0: 80})
    next_msn = {80: 0, 81: 0}
    rounds = 3 if LONG else 1
    settings = [False, True, False] * rounds

    for index, shifted in enumerate(settings):
        if index:
            # every port in reset, then the new phase, then the ports again
            await driver.set_control(driver.control | 0xF << nic.CONTROL_PORT_RESET_SHIFT)
            await Timer(1, "us")
            for link in bench.links:
                link.sink.txc_narrowest_ps.value = 0xFFFF_FFFF
                link.sink.txc_widest_ps.value = 0
            control = driver.control | nic.CONTROL_TXC_SHIFT if shifted else \
                driver.control & ~nic.CONTROL_TXC_SHIFT
            await driver.set_control(control)
            await Timer(1, "us")
            bench.sample_for_txc_shift(shifted)
            await driver.release_ports()
            for link in bench.links:
                narrowest = link.sink.txc_narrowest_ps.value.to_unsigned()
                widest = link.sink.txc_widest_ps.value.to_unsigned()
                dut._log.info("port %d: TXC phases %d to %d ps across the switch to %d", link.port,
                              narrowest, widest, shifted)
                problems += stretch_problems(link.port, narrowest, widest)
        for link in bench.links:
            link.sink.data_phase_low.value = 0xFFFF_FFFF
            link.sink.data_phase_high.value = 0
            link.sink.data_changes.value = 0

        # ACK requests on connection 80 and NAKs of the closed 81 on every port
        start = now_ns() + 3000
        send_line_rate(traffic, {port: 80 for port in range(4)}, next_msn, 6, start, rng,
                       FLAG_ACK_REQUEST)
        send_line_rate(traffic, {port: 81 for port in range(4)}, next_msn, 2,
                       start + 8 * MINIMUM_WIRE_NS, rng)
        acks = len(sut.scoreboard.ack_frames)
        naks = len(sut.scoreboard.nak_frames)
        await sut.wait_messages(next_msn[80], limit_us=200)
        await sut.settle(10)
        new_acks = sut.scoreboard.ack_frames[acks:]
        new_naks = sut.scoreboard.nak_frames[naks:]
        for link in bench.links:
            low = link.sink.data_phase_low.value.to_unsigned()
            high = link.sink.data_phase_high.value.to_unsigned()
            changes = link.sink.data_changes.value.to_unsigned()
            problems += [f"port {link.port}, TXC_SHIFT {int(shifted)}: {text}"
                         for text in phase_problems(low, high, changes, shifted)]
            ports_acks = sum(1 for frame in new_acks if frame.port == link.port)
            ports_naks = sum(1 for frame in new_naks if frame.port == link.port)
            dut._log.info("TXC_SHIFT %d, port %d: data change %d to %d ps after TXC, %d changes, "
                          "%d ACK and %d NAK frames decoded", shifted, link.port, low, high,
                          changes, ports_acks, ports_naks)
            if ports_naks < 2:
                problems.append(f"port {link.port}, TXC_SHIFT {int(shifted)}: {ports_naks} NAK "
                                f"frames decoded, 2 sent")
        if not new_acks:
            problems.append(f"TXC_SHIFT {int(shifted)}: no ACK frame decoded")
    want(not problems, "; ".join(problems[:6]))
    await final_checks(sut, allowed_naks=(NakReason.CLOSED,))


async def nak_rate(dut, case):
    """Minimum frames at line rate on four ports, every one refused: every port sends the
    guaranteed NAK rate, the rest is counted in NAK_DROPPED, and every NAK sent is the
    model's."""
    rng = random.Random(SEED + 23)
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=48,
                                            cring_log2=4 if case == "fresh" else 5)})
    problems = []
    full = list(range(100, 137 if case == "fresh" else 130))
    traffic = sut.sender(window=None)
    next_msn = {connection: 0 for connection in [90] + full}
    if case == "closed":
        per_port = 1500 if LONG else 300
    elif case == "fresh":
        # The stream itself fills the ring of 16, so the ACKs of its first messages leave
        # while the refused frames arrive
        per_port = 450 if LONG else 300
        await sut.open(full)
    else:
        # Each connection takes its buffer, and 30 records leave 2 of the 32 slots, which a
        # lane may keep for an operation's second record. Every connection then stays
        # within its window of 64 messages.
        per_port = 450 if LONG else 300
        await sut.open(full)
        await warm_up(sut, traffic, [(index % 4, connection)
                                     for index, connection in enumerate(full)], next_msn, rng,
                      take=False)
    sut.scoreboard.traffic = None
    builder = await builder_counters(sut)
    naks_before = len(sut.scoreboard.nak_frames)
    acks_before = len(sut.scoreboard.ack_frames)

    # refused frames on every port, back to back
    start = now_ns() + 3000
    if case == "closed":
        stop = send_line_rate(traffic, {port: 90 for port in range(4)}, next_msn, per_port,
                              start, rng)
    else:
        for index in range(per_port):
            for port in range(4):
                connection = full[(4 * index + port) % len(full)]
                msn = next_msn[connection]
                next_msn[connection] += 1
                data = random_bytes(rng, 2)
                traffic.messages[(connection, msn)] = data
                traffic.custom(connection, msn, 0, 2, data, port, start + index * MINIMUM_WIRE_NS)
        stop = start + per_port * MINIMUM_WIRE_NS
    await Timer(stop - now_ns() + 3000, "ns")
    await sut.settle(10)
    frames = sut.scoreboard.nak_frames[naks_before:]

    # judge the rate while refused frames keep arriving, from 2 us after the first NAK
    first_nak = min(frame.end_ns for frame in frames) if frames else start
    found, rates = nak_rate_problems(frames, first_nak + 2000, stop)
    problems += found
    expected, unmatched = sut.scoreboard.nak_report()
    change = delta(await builder_counters(sut), builder)
    reasons = {}
    for frame in frames:
        name = NakReason(frame.reason).name
        reasons[name] = reasons.get(name, 0) + 1
    acks = sut.scoreboard.ack_frames[acks_before:]
    dut._log.info("%s: %d NAK frames %s, %s million per second per port, %d model NAKs not "
                  "sent, %d ACK frames meanwhile, builder counters %s", case, len(frames),
                  reasons, [round(rates[port] / 1e6, 3) for port in range(4)], len(expected),
                  len(acks), change)
    for port in range(4):
        ends = sorted(frame.end_ns for frame in frames if frame.port == port)
        gaps = [later - earlier for earlier, later in zip(ends, ends[1:])]
        widest = sorted(zip(gaps, ends), reverse=True)[:3]
        dut._log.info("%s: port %d, NAK spacing %.0f to %.0f ns, %d of %d gaps above 720 ns, "
                      "widest after %s ns, ACK frames at %s ns", case, port, min(gaps),
                      max(gaps), sum(1 for gap in gaps if gap > 721), len(gaps),
                      [f"{gap:.0f} at {end:.0f}" for gap, end in widest],
                      [round(frame.end_ns) for frame in acks if frame.port == port])
    problems += counter_problems("NAK_DROPPED", change["NAK_DROPPED"], len(expected))
    problems += counter_problems("FRAME_DROPPED", change["FRAME_DROPPED"], 0)
    if unmatched:
        problems.append(f"{len(unmatched)} NAK frames the model did not make, first port "
                        f"{unmatched[0].port} connection {unmatched[0].connection} msn "
                        f"{unmatched[0].msn} reason {unmatched[0].reason}")
    refused = 4 * per_port - {"closed": 0, "full": 2, "fresh": 16}[case]
    if len(frames) + len(expected) < refused:
        problems.append(f"{len(frames)} NAKs sent and {len(expected)} dropped for at least "
                        f"{refused} refused frames")
    # Claims of fresh connections that meet in the pool may be refused NO_BUFFER instead
    allowed = {"closed": ("CLOSED",), "full": ("RING_FULL",),
               "fresh": ("RING_FULL", "NO_BUFFER")}[case]
    wrong = {name: count for name, count in reasons.items() if name not in allowed}
    if wrong:
        problems.append(f"NAK reasons {wrong} besides the refusal of the case")

    # every dropped NAK is counted, so only the sent ones are matched at the end
    sut.scoreboard.expected_naks.clear()
    sut.bench.naks_dropped_start = sut.bench.dropped_naks()
    await sut.take_records()
    want(not problems, "; ".join(problems[:6]))
    await final_checks(sut, allowed_naks=(NakReason.CLOSED, NakReason.RING_FULL,
                                          NakReason.NO_BUFFER))


@cocotb.test()
async def nak_rate_closed_connection(dut):
    """NAK rate at line rate on four ports into a closed connection."""
    await nak_rate(dut, "closed")


@cocotb.test()
async def nak_rate_full_ring(dut):
    """NAK rate at line rate on four ports into connections of a full completion ring."""
    await nak_rate(dut, "full")


@cocotb.test()
async def nak_rate_full_ring_fresh_connections(dut):
    """NAK rate into a full completion ring, most refused frames from connections that have
    no buffer yet."""
    await nak_rate(dut, "fresh")


@cocotb.test()
async def core_register_window(dut):
    """HEADERS and ACK builder counters after a known pattern, read through the core register
    window within its bound, writes to them dropped, and reads in a data-path reset answered
    at once."""
    rng = random.Random(SEED + 24)
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=16)})
    bench = sut.bench
    driver = sut.driver
    bus = sut.bus
    problems = []
    sut.verify_payload = False
    await sut.open([50])
    traffic = sut.sender(window=None)
    pin_links(traffic, {0: 50})
    next_msn = {50: 0, 51: 0}
    placed = (12, 7, 5, 9) if not LONG else (120, 70, 50, 90)
    before = await all_counters(sut)
    builder = await builder_counters(sut)
    probe_acks = []
    bench.probe_listeners.append(lambda entry: probe_acks.append(entry) if entry.ack_valid
                                 else None)

    # per port: placed frames with ACK requests, frames of a closed connection, filtered frames
    # MSNs rise in time across the ports, so the connection stays inside its window
    start = now_ns() + 3000
    for index in range(max(placed)):
        for port, count in enumerate(placed):
            if index >= count:
                continue
            msn = next_msn[50]
            next_msn[50] += 1
            data = random_bytes(rng, 2)
            traffic.messages[(50, msn)] = data
            traffic.custom(50, msn, 0, 2, data, port, start + index * MINIMUM_WIRE_NS,
                           FLAG_ACK_REQUEST if index % 3 == 0 else 0)
    for port, count in enumerate(placed):
        for index in range(port + 1):
            msn = next_msn[51]
            next_msn[51] += 1
            data = random_bytes(rng, 2)
            traffic.messages[(51, msn)] = data
            traffic.custom(51, msn, 0, 2, data, port, start + (count + index) * MINIMUM_WIRE_NS)
        for index in range(2 * port + 1):
            bench.send(port, raw_frame(bench, port, 50, 1000 + index, rng,
                                       foreign_endpoints(port)),
                       start + (count + port + 1 + index) * MINIMUM_WIRE_NS)
    await sut.wait_messages(sum(placed), limit_us=sum(placed) * 2 + 300)
    await sut.settle(20)

    # read every counter through the window and time each beat
    after = []
    cycles = []
    for port in range(4):
        values = {}
        for name, offset in HEADERS:
            values[name] = await driver.read32(nic.port_offset(port, offset))
            cycles += bus.last_cycles
        after.append(values)
    builder_after = {}
    for name, offset in BUILDER:
        builder_after[name] = await driver.read32(offset)
        cycles += bus.last_cycles
    for port in range(4):
        change = delta(after[port], {name: before[port][name] for name, _ in HEADERS})
        expected = dict(HEADERS_PLACED=placed[port] + port + 1, HEADERS_DISCARDED=2 * port + 1,
                        HEADERS_DISABLED=port + 1, HEADERS_IN_RESET=0)
        dut._log.info("port %d: %s, expected %s", port, change, expected)
        for name in expected:
            problems += counter_problems(f"port {port} {name}", change[name], expected[name])
    change = delta(builder_after, builder)
    acks_sent = len(sut.scoreboard.ack_frames)
    expected = dict(ACK_REQUESTS=sum(1 for entry in probe_acks), ACK_FRAMES=acks_sent,
                    NAK_DROPPED=0, FRAME_DROPPED=0, ACK_EVICTED=0, TRAINING_FRAMES=0)
    dut._log.info("ACK builder: %s, expected %s", change, expected)
    for name in expected:
        problems += counter_problems(name, change[name], expected[name])
    problems += window_problems(cycles)
    dut._log.info("window reads: %d beats, completion cycles %d to %d", len(cycles), min(cycles),
                  max(cycles))

    # writes to the counters are dropped
    for offset in [nic.port_offset(port, offset) for port in range(4) for _, offset in HEADERS] \
            + [offset for _, offset in BUILDER]:
        value = await driver.read32(offset)
        await driver.write32(offset, 0x5A5A_5A5A)
        again = await driver.read32(offset)
        if again != value:
            problems.append(f"counter at {offset:#x} read {value:#x} and {again:#x} after a write")

    # compare the traffic with the model before the reset loses it
    await sut.check_records()
    sut.check_image()
    naks = sut.check_naks((NakReason.CLOSED,))
    want(not naks, f"{len(naks)} NAK frames other than CLOSED")

    # in a data-path reset every window beat answers 0 at once, and the counters are kept
    kept = [await driver.read32(nic.port_offset(port, 0x60)) for port in range(4)]
    sut.bench.datapath_ready = False
    await driver.set_control(driver.control | nic.CONTROL_DATAPATH_RESET)
    await Timer(200, "ns")
    reset_cycles = []
    reset_values = []
    for offset in [nic.port_offset(0, offset) for _, offset in HEADERS] + \
            [offset for _, offset in BUILDER] + [MDIO_STATUS, nic.port_offset(1, CAL_RESULT)]:
        reset_values.append(await driver.read32(offset))
        reset_cycles += bus.last_cycles
    problems += window_problems(reset_cycles, in_reset=True)
    if any(reset_values):
        problems.append(f"window reads {[hex(value) for value in reset_values]} during the "
                        f"data-path reset, 0 expected")
    await driver.set_control(driver.control & ~nic.CONTROL_DATAPATH_RESET)
    await driver.wait_ready(limit_us=400 if LONG else 150)
    sut.bench.datapath_ready = True
    again = [await driver.read32(nic.port_offset(port, 0x60)) for port in range(4)]
    dut._log.info("HEADERS_PLACED %s before and %s after the data-path reset, reset-time window "
                  "beats in cycles %s", kept, again, sorted(set(reset_cycles)))
    if again != kept:
        problems.append(f"HEADERS_PLACED {kept} became {again} across a data-path reset")
    sut.bench.pumps.clear()
    sut.bench.probe_listeners.clear()
    sut.bench.tx_listeners.clear()
    want(not problems, "; ".join(problems[:6]))
    sut.bench.finish()


@cocotb.test()
async def link_checks_catch_planted_faults(dut):
    """Each check family of these tests fails on a planted bad input."""
    rng = random.Random(SEED + 25)
    sut = await system(dut)
    bench = sut.bench
    phys = start_phys(sut)
    management = Management(sut, phys)
    caught = {}

    # calibration results and the tap 0 errors
    good = 1 << 1 | 9 << 8 | 127 << 16 | 68 << 24
    caught["CAL_RESULT range"] = bool(result_problems(0, good ^ 4 << 8, -2200, 0)) and \
        not result_problems(0, good, -2200, 0)
    caught["CAL_RESULT FAIL"] = bool(result_problems(3, good, 2500, 0))
    clean = dict(FRAMES_GOOD=6, HEADERS_PLACED=6, DROP_FCS=0)
    caught["tap outside the eye"] = bool(tap_zero_problems(0, clean))
    caught["error log entry"] = bool(log_problems([(5, 1, 0, 0)], CODE_CAL_FAILED, 2,
                                                  "CAL_FAILED"))

    # a skew the PHY model does not apply leaves tap 0 clean, which the check catches
    # The frames reach a lane unannounced to the scoreboard, so its complaints are dropped.
    before = await counters(sut, 1)
    errors = len(bench.errors)
    start = now_ns() + 3000
    for index in range(3):
        bench.send(1, raw_frame(bench, 1, 70, index, rng), start + index * MINIMUM_WIRE_NS)
    await sut.settle(8)
    caught["skew not applied"] = bool(tap_zero_problems(1, delta(await counters(sut, 1),
                                                                 before)))
    del bench.errors[errors:]

    # a PHY that answers away from the sample point gives wrong data
    phys.plant_sample_shift_ns = 22.0
    data, _ = await management.read_phy(0, 1)
    phys.plant_sample_shift_ns = 0.0
    caught["MDIO sample point"] = data != STATUS_BASE | LINK_STATUS
    data, _ = await management.read_phy(0, 1)
    caught["MDIO sample point"] &= data == STATUS_BASE | LINK_STATUS

    # MDC timing and frame contents on doctored edges and frames
    frame = phys.transactions()[-1]
    count = len(phys.problems)
    phys.frame = None
    phys._rise(now_ns() + 1000)
    phys._rise(now_ns() + 1390)
    phys.frames.pop()
    phys.frame = None
    caught["MDC period"] = any("MDC period" in text for text in phys.problems[count:])
    del phys.problems[count:]
    doctored = type(frame)(start_ns=frame.start_ns, rises=list(frame.rises),
                           falls=list(frame.falls), bits=list(frame.bits))
    doctored.bits[5] = 0
    doctored.opcode, doctored.phy = frame.opcode, NO_PHY
    phys._end(doctored)
    caught["preamble"] = any("preamble" in text for text in phys.problems[count:])
    del phys.problems[count:]
    doctored.bits[5] = 1
    saved = list(phys.nic_drive)
    phys.nic_drive.append((doctored.rises[50], 1))
    phys.nic_drive.sort()
    doctored.problems = []
    phys._end(doctored)
    caught["read turnaround drive"] = any("after the first turnaround" in text
                                          for text in phys.problems[count:])
    phys.nic_drive[:] = saved
    del phys.problems[count:]
    phys.frame = None

    # transmit sampling and phases
    caught["TXC phase"] = bool(phase_problems(0, 60, 40, True)) and \
        bool(phase_problems(1990, 2010, 40, False))
    errors = len(bench.errors)
    for link in bench.links:
        link.sink.sample_delay_ps.value = 6000
    traffic = sut.sender(window=None)
    send_line_rate(traffic, {2: 86}, {86: 0}, 1, now_ns() + 3000, rng)
    await sut.settle(10)
    bench.sample_for_txc_shift(False)
    caught["transmit sampling"] = any("transmit frame" in text for text in bench.errors[errors:])
    del bench.errors[errors:]
    for link in bench.links:
        link.stray_errors = link.sink.stray_errors.value.to_unsigned()
    sut.scoreboard.nak_frames.clear()
    sut.scoreboard.unmatched_nak_frames.clear()
    sut.scoreboard.expected_naks.clear()

    # rates, counters and window latency
    slow = [TxFrame(port=port, end_ns=800.0 * index, data=b"", kind="nak")
            for index in range(100) for port in range(4)]
    caught["NAK rate"] = bool(nak_rate_problems(slow, 0, 80_000)[0])
    caught["counter"] = bool(counter_problems("NAK_DROPPED", 3, 4))
    caught["port drop"] = bool(drop_problems(1, dict(DROP_FCS=0, DROP_OVERFLOW=1,
                                                     DROP_MALFORMED=0, DROP_NOT_FOR_US=0), ""))
    slow_lane = [SimpleNamespace(sent=SimpleNamespace(port=0, item=SimpleNamespace(
        arrival_ns=1000.0 * index)), time_ns=1000.0 * index + 6000) for index in range(5)]
    caught["line rate kept"] = bool(lag_problems(slow_lane, [0], 0))
    caught["window latency"] = bool(window_problems([3, 204])) and \
        bool(window_problems([4], in_reset=True))
    caught["MDIO start"] = bool(start_problems(0.0, 60.0, 10.0))
    caught["MDIO BUSY fall"] = bool(busy_fall_problems([(0.0, 50.0, 0)], 500.0)) and \
        bool(busy_fall_problems([(600.0, 650.0, 1)], 500.0))
    caught["MDIO_STATUS"] = bool(status_problems("", 0xFFFF_0000, 0xFFFF, 1))
    whole = [(MDC_HALF_NS * index, 1 - index % 2) for index in range(2 * FRAME_BITS)]
    cut = whole[:21] + [(4300.0, 0)]
    caught["MDC at a data-path reset"] = not abandoned_frame_problems(whole, 4100.0, 30_000.0) \
        and bool(abandoned_frame_problems(cut, 4100.0, 30_000.0)) \
        and bool(abandoned_frame_problems(whole[:50] + [(time + 8.0, level) for time, level
                                                        in whole[50:]], 4100.0, 30_000.0)) \
        and bool(abandoned_frame_problems(whole + [(27_000.0, 1), (27_200.0, 0)], 4100.0,
                                          30_000.0)) \
        and bool(abandoned_frame_problems(whole, 4300.0, 30_000.0))
    caught["MDIO write while BUSY"] = bool(dropped_command_problems([frame, frame], [], [])) \
        and bool(dropped_command_problems([frame], [], [(12, 0, 0, 0)]))
    caught["cut write"] = not cut_write_problems(0x7BFA, 0, 0x7BFA, 0x7BFA << 16) and \
        bool(cut_write_problems(0x7BFF, 0, 0x7BFA, 0x7BFF << 16)) and \
        bool(cut_write_problems(0, 0, 0x7BFA, 0xFFFF_0002))
    caught["cut period"] = not cut_period_problems(57, 49, 64, "data bits") and \
        bool(cut_period_problems(46, 47, 48, "turnaround")) and \
        bool(cut_period_problems(None, 49, 64, "data bits"))
    up = [STATUS_UP | STATUS_LINK_UP] * 4
    caught["links kept at a cut"] = not link_kept_problems(0, up, 0, []) and \
        bool(link_kept_problems(1 << nic.CONTROL_PORT_RESET_SHIFT, up, 0, [])) and \
        bool(link_kept_problems(0, up[:3] + [STATUS_UP], 0, [])) and \
        bool(link_kept_problems(0, up, INT_LINK_DOWN, [])) and \
        bool(link_kept_problems(0, up, 0, [(CODE_LINK_DOWN, 1, 0, 0)]))

    # feed doctored drive records to the overlap check
    records = phys.nic_drive, phys.phy_drive
    phys.nic_drive, phys.phy_drive = [(0.0, 1), (100.0, 0)], [(100.0, 1), (200.0, 0)]
    apart = not overlap_problems(phys.drive_overlaps())
    phys.phy_drive = [(90.0, 1), (200.0, 0)]
    caught["MDIO driven together"] = apart and bool(overlap_problems(phys.drive_overlaps()))
    phys.nic_drive, phys.phy_drive = records

    # feed the clause 22 receiver a short preamble, a whole frame and a cut one
    def write_bits(register, data):
        value = 0b0101 << 28 | PHY_ADDRESSES[3] << 23 | register << 18 | 0b10 << 16 | data
        return [value >> (31 - index) & 1 for index in range(32)]

    target = phys.phy_of_port(3)
    for bit in [1] * 31 + write_bits(9, 0x1234):
        phys._receive(bit)
    short = target.registers.get(9, 0)
    for bit in [1] * 32 + write_bits(9, 0x1234):
        phys._receive(bit)
    whole = target.registers.get(9, 0)
    for bit in [1] * 32 + write_bits(9, 0x00F0)[:25] + [1] * 32 + write_bits(9, 0x0F0F):
        phys._receive(bit)
    caught["clause 22 receiver"] = (short, whole, target.registers.get(9, 0)) == \
        (0, 0x1234, 0x00FF)
    phys.shift, phys.ones, phys.answer = None, 0, None
    target.registers.pop(9, None)
    polls = [type(frame)(start_ns=0.0, rises=[26_000.0 * index], bits=[], opcode=2, register=1,
                         phy=PHY_ADDRESSES[index % 4]) for index in range(8)]
    caught["poll order and slots"] = not poll_problems(polls) and \
        bool(poll_problems(polls[1:] + polls[:1])) and \
        bool(poll_problems([type(frame)(start_ns=0.0, rises=[26_020.0 * index], bits=[],
                                        opcode=2, register=1, phy=PHY_ADDRESSES[index % 4])
                            for index in range(8)]))
    caught["TXC stretch"] = bool(stretch_problems(0, 2000, 6000))
    caught["training frames"] = bool(training_problems([512, 508, 512, 0], [0, 1, 2]))
    caught["link down state"] = bool(link_down_problems(2, 0x31, 0, 0x40)) and \
        bool(link_down_problems(2, 0x02, 1 << 31, 0x50))
    caught["LOAD"] = bool(load_problems(3, 0, 0, 0, 3 << 24 | 2, 3 << 8, 0)) and \
        bool(load_problems(3, 1, 0x20, 1, 3 << 24 | 2, 3 << 8, 0))
    await sut.settle(5)

    for name, found in caught.items():
        dut._log.info("planted %s: %s", name, "caught" if found else "NOT CAUGHT")
    missed = [name for name, found in caught.items() if not found]
    finish_phys(phys)
    want(not missed, f"planted faults not caught: {missed}")
    sut.bench.pumps.clear()
    sut.bench.probe_listeners.clear()
    sut.bench.tx_listeners.clear()
    sut.bench.finish()


TEST_COUNT = 13


def check_results(path, known_misses=()):
    """Every test ran once and passed, except known misses, which must run and fail."""
    from xml.etree import ElementTree

    names = [name for name, value in globals().items() if value.__class__.__name__ == "Test"]
    seen = {}
    for case in ElementTree.parse(path).iter("testcase"):
        failed = any(True for _ in case.iter("failure")) or any(True for _ in case.iter("error"))
        skipped = any(True for _ in case.iter("skipped"))
        seen[case.get("name", "")] = "failed" if failed else "skipped" if skipped else "passed"
    problems = []
    for name in names:
        state = seen.get(name, "missing")
        if name in known_misses:
            print(f"test_link: {name:36s} KNOWN MISS {state}", flush=True)
            if state != "failed":
                problems.append(f"{name} is a known miss but {state}")
            continue
        print(f"test_link: {name:36s} {state}", flush=True)
        if state != "passed":
            problems.append(f"{name} {state}")
    if len(names) != TEST_COUNT:
        problems.append(f"{len(names)} tests in the module, {TEST_COUNT} expected")
    return problems


def test_link():
    """Build with Verilator, as test_system does, and run every cocotb test above."""
    from cocotb_tools.runner import VerilatorControlFile, get_runner

    root = Path(os.environ.get("RTL_ROOT", HERE.parents[1]))
    build = Path(os.environ.get("BUILD_DIR", root / "build" / "system"))
    sources = [VerilatorControlFile(str(HERE / "public.vlt"))]
    sources += sorted((root / "sim").glob("ecp5_primitives*.v"))
    sources += sorted((root / "rtl").glob("*/*.v"))
    sources += [HERE / name for name in ("rgmii_source.v", "rgmii_sink.v", "sdram_storage.v",
                                         "lane_probe.v", "rate_probe.v", "system_harness.v")]
    print(f"test_link: building {len(sources)} sources in {build}", flush=True)

    # The same sources and options as test_system, so the build is shared
    runner = get_runner("verilator")
    runner.build(sources=sources, hdl_toplevel="system_harness", build_dir=build,
                 build_args=["--no-public-flat-rw", "--timing", "-Wno-fatal", "-O3",
                             "--x-assign", "fast", "--x-initial", "fast",
                             "-j", str(min(os.cpu_count() or 1, 8))],
                 parameters={"SDRAM_POWER_UP_CYCLES": POWER_UP_CYCLES},
                 timescale=("1ps", "1ps"))
    results = build / "results_link.xml"
    results.unlink(missing_ok=True)
    try:
        runner.test(hdl_toplevel="system_harness", test_module="test_link", test_dir=build,
                    build_dir=build, results_xml=str(results),
                    extra_env={"SYSTEM_POWER_UP_CYCLES": str(POWER_UP_CYCLES)})
    except SystemExit:
        pass

    # A missing or short results file fails as well as a failed test
    known = [name for name in os.environ.get("SYSTEM_KNOWN_MISSES", "").split(",") if name]
    assert results.exists(), "no results file"
    problems = check_results(results, known)
    assert not problems, "; ".join(problems)


if __name__ == "__main__":
    test_link()
