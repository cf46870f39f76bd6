"""ACK and NAK builder smoke test."""

import os
import random
import struct
import sys
from collections import deque
from pathlib import Path

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import ClockCycles, FallingEdge, RisingEdge, Timer

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
from refmodel import formats  # noqa: E402

TEST_COUNT = 11
LANE_DELAY = 8
CORE_PS = 11112
SYS_PS = 8000
HOST_PS = 10000

# A minimum frame takes 84 byte times on a port, a NAK frame 90
MINIMUM_FRAME_NS = 672
NAK_FRAME_NS = 720
TRAINING_ETHERTYPE = 0x88B5

# NAKs per microsecond that every port sends under the load, and the length of the load
GUARANTEED_NAK_RATE = 1.375
NAK_LOAD = int(os.environ.get("ACK_NAK_LOAD", "1200"))

# Port registers as the register block would write them
MAC_LOW, MAC_HIGH, IPV4_ADDR, UDP_PORT, PEER_MAC_LOW, PEER_MAC_HIGH, PEER_IPV4 = range(7)


def port_settings(port, peer_tag=0):
    return {
        "mac": bytes([0x02, 0x00, 0x5E, 0x10, 0x20 + port, 0x30 + port]),
        "peer_mac": bytes([0x06, 0x11 + peer_tag, 0x22, 0x33, 0x44, 0x50 + port]),
        "ip": 0x0A000101 + port,
        "peer_ip": 0x0A0000F0 + port + (peer_tag << 16),
        "udp": 0xA1D0 + 3 * port,
    }


def register_words(settings):
    mac = settings["mac"]
    peer = settings["peer_mac"]
    return {
        MAC_LOW: int.from_bytes(mac[2:6], "big"),
        MAC_HIGH: int.from_bytes(mac[0:2], "big"),
        IPV4_ADDR: settings["ip"],
        UDP_PORT: settings["udp"],
        PEER_MAC_LOW: int.from_bytes(peer[2:6], "big"),
        PEER_MAC_HIGH: int.from_bytes(peer[0:2], "big"),
        PEER_IPV4: settings["peer_ip"],
    }


class Lane:
    """One placement lane's ACK and NAK outputs, with its issue delay."""

    def __init__(self, dut, index):
        self.dut = dut
        self.index = index
        self.waiting = deque()
        self.line = deque()
        self.clear()

    def signal(self, name):
        return getattr(self.dut, f"lane{self.index}_{name}")

    def clear(self):
        self.signal("ack_valid").value = 0
        self.signal("nak_valid").value = 0
        for name in ("ack_connection", "ack_base", "ack_bitmap", "ack_request",
                     "nak_reason", "nak_port", "nak_connection", "nak_msn", "nak_offset",
                     "nak_length", "nak_payload_length", "nak_base"):
            self.signal(name).value = 0

    def push(self, event):
        self.waiting.append(event)

    def idle(self):
        return not self.waiting and not self.line

    async def run(self):
        # An event issues while space is 1 and leaves LANE_DELAY cycles later
        cycle = 0
        while True:
            await FallingEdge(self.dut.core_clock)
            cycle += 1
            self.signal("ack_valid").value = 0
            self.signal("nak_valid").value = 0
            if self.waiting and int(self.signal("space").value):
                self.line.append((cycle + LANE_DELAY, self.waiting.popleft()))
            if self.line and self.line[0][0] <= cycle:
                _, event = self.line.popleft()
                self.drive(event)

    def drive(self, event):
        event["time"] = cocotb.utils.get_sim_time("ns")
        if event["kind"] == "ack":
            self.signal("ack_valid").value = 1
            self.signal("ack_connection").value = event["connection"]
            self.signal("ack_base").value = event["base"]
            self.signal("ack_bitmap").value = event["bitmap"]
            self.signal("ack_request").value = event["request"]
        else:
            self.signal("nak_valid").value = 1
            for name in ("reason", "port", "connection", "msn", "offset", "length",
                         "payload_length", "base"):
                self.signal(f"nak_{name}").value = event[name]


class Bench:
    def __init__(self, dut):
        self.dut = dut
        self.settings = [port_settings(port) for port in range(4)]
        self.frames = []
        self.errors = []
        self.lanes = [Lane(dut, 0), Lane(dut, 1)]
        self.nak_dropped = 0
        self.frame_dropped = 0
        self.last_activity = 0
        self.quiet = False

    async def start(self, ack_count=16, ack_time=8, port_up=0xF):
        dut = self.dut
        cocotb.start_soon(Clock(dut.core_clock, CORE_PS, "ps").start())
        cocotb.start_soon(Clock(dut.sys_clock, SYS_PS, "ps").start())
        cocotb.start_soon(Clock(dut.host_clock, HOST_PS, "ps").start())
        cocotb.start_soon(self.txc_clock())
        dut.ack_count.value = ack_count
        dut.ack_time.value = ack_time
        dut.port_up.value = port_up
        dut.port_calibrating.value = 0
        dut.training_valid.value = 0
        dut.training_port.value = 0
        dut.register_valid.value = 0
        dut.register_offset.value = 0
        dut.counter_reset.value = 1
        dut.setting_valid.value = 0
        dut.setting_port.value = 0
        dut.setting_register.value = 0
        dut.setting_data.value = 0
        dut.core_reset.value = 1
        dut.sys_reset.value = 1
        await ClockCycles(dut.core_clock, 24)
        dut.core_reset.value = 0
        dut.counter_reset.value = 0
        await ClockCycles(dut.sys_clock, 3)
        dut.sys_reset.value = 0

        for port in range(4):
            await self.write_settings(port, self.settings[port])
        for lane in self.lanes:
            cocotb.start_soon(lane.run())
        cocotb.start_soon(self.decode())
        cocotb.start_soon(self.count_drops())
        cocotb.start_soon(self.count_frame_drops())

        # the table is cleared for 512 cycles after reset
        await ClockCycles(dut.core_clock, 560)
        print(f"bench: running, ACK_COUNT {ack_count}, ACK_TIME {ack_time} us, "
              f"ports up {port_up:04b}", flush=True)

    async def txc_clock(self):
        await Timer(SYS_PS // 4, "ps")
        await Clock(self.dut.txc_clock, SYS_PS, "ps").start()

    async def write_settings(self, port, settings):
        dut = self.dut
        self.settings[port] = settings
        for register, value in register_words(settings).items():
            await FallingEdge(dut.host_clock)
            dut.setting_valid.value = 1
            dut.setting_port.value = port
            dut.setting_register.value = register
            dut.setting_data.value = value
        await FallingEdge(dut.host_clock)
        dut.setting_valid.value = 0

    async def count_drops(self):
        while True:
            await RisingEdge(self.dut.core_clock)
            self.nak_dropped += int(self.dut.nak_dropped.value)

    async def count_frame_drops(self):
        while True:
            await RisingEdge(self.dut.sys_clock)
            self.frame_dropped += int(self.dut.frame_dropped.value)

    async def decode(self):
        # Sample the RGMII lines at both edges of TXC, which sits mid-bit
        dut = self.dut
        frame = [None] * 4
        idle = [100] * 4
        while True:
            await RisingEdge(dut.txc_clock)
            txd = int(dut.rgmii_txd.value)
            control = int(dut.rgmii_tx_ctl.value)
            rise = [((txd >> (4 * port)) & 0xF, (control >> port) & 1) for port in range(4)]
            await FallingEdge(dut.txc_clock)
            txd = int(dut.rgmii_txd.value)
            control = int(dut.rgmii_tx_ctl.value)
            now = cocotb.utils.get_sim_time("ns")
            for port in range(4):
                low, enable = rise[port]
                high = (txd >> (4 * port)) & 0xF
                error = ((control >> port) & 1) ^ enable
                if error:
                    self.errors.append(f"port {port}: TX_ER at {now} ns")
                if enable:
                    self.last_activity = now
                    if frame[port] is None:
                        frame[port] = {"bytes": bytearray(), "gap": idle[port],
                                       "start": now, "port": port}
                    frame[port]["bytes"].append(low | (high << 4))
                    idle[port] = 0
                else:
                    idle[port] += 1
                    if frame[port] is not None:
                        self.finish(frame[port])
                        frame[port] = None

    def finish(self, frame):
        port = frame["port"]
        data = bytes(frame["bytes"])
        settings = self.settings[port]
        try:
            if len(data) > 22 and data[20:22] == TRAINING_ETHERTYPE.to_bytes(2, "big"):
                record = check_training(data, settings)
            else:
                record = check_frame(data, settings)
        except AssertionError as error:
            self.errors.append(f"port {port} frame at {frame['start']} ns: {error}")
            return
        if frame["gap"] < 12:
            self.errors.append(f"port {port}: gap of {frame['gap']} bytes before "
                               f"the frame at {frame['start']} ns")
        record["port"] = port
        record["start"] = frame["start"]
        self.frames.append(record)
        if not self.quiet:
            print(f"bench: {record['kind']} on port {port} at {frame['start']:.0f} ns, "
                  f"connection {record['connection']}, MSN {record['msn']}", flush=True)

    async def drain(self, microseconds=2):
        # Wait for the lanes, then for 2 us without a frame on any port
        while any(not lane.idle() for lane in self.lanes):
            await ClockCycles(self.dut.core_clock, 10)
        while cocotb.utils.get_sim_time("ns") - self.last_activity < 2000:
            await Timer(500, "ns")
        await Timer(microseconds, "us")

    def acks(self, connection=None):
        return [frame for frame in self.frames if frame["kind"] == "ACK"
                and (connection is None or frame["connection"] == connection)]

    def naks(self):
        return [frame for frame in self.frames if frame["kind"] == "NAK"]

    def training(self):
        return [frame for frame in self.frames if frame["kind"] == "TRAINING"]

    async def request_training(self, port):
        dut = self.dut
        await FallingEdge(dut.core_clock)
        dut.training_valid.value = 1
        dut.training_port.value = port
        while True:
            await RisingEdge(dut.core_clock)
            if int(dut.training_ready.value):
                break
        await FallingEdge(dut.core_clock)
        dut.training_valid.value = 0

    async def read_register(self, offset):
        dut = self.dut
        await FallingEdge(dut.core_clock)
        dut.register_valid.value = 1
        dut.register_offset.value = (offset >> 2) & 0x1F
        for _ in range(50):
            await RisingEdge(dut.core_clock)
            if int(dut.register_done.value):
                value = int(dut.register_read_data.value)
                break
        else:
            raise AssertionError(f"register {offset:#05x} never answered")
        await FallingEdge(dut.core_clock)
        dut.register_valid.value = 0
        return value

    def check_errors(self):
        for error in self.errors:
            print(f"bench: ERROR {error}", flush=True)
        assert not self.errors, f"{len(self.errors)} frame errors"


def check_frame(data, settings):
    """Check one transmitted frame with the reference parser and return its fields."""
    assert data[:8] == bytes([0x55] * 7 + [0xD5]), f"preamble {data[:8].hex()}"
    frame = data[8:]
    assert len(frame) == 70, f"{len(frame)} bytes"
    parsed = formats.parse_frame(frame, settings["peer_mac"], settings["peer_ip"],
                                 settings["udp"])

    # The reference parser takes only DATA, so a good ACK or NAK stops at the opcode
    assert parsed.kind == formats.FrameDrop.MALFORMED and parsed.detail == "version or opcode", \
        f"reference parser: {parsed.kind} {parsed.detail}"
    header = parsed.header
    assert header.version == formats.VERSION and header.flags == 0
    assert frame[6:12] == settings["mac"], f"source MAC {frame[6:12].hex()}"
    ip = frame[14:34]
    identification, fragment, ttl = struct.unpack(">HHB", ip[4:9])
    assert (identification, fragment, ttl) == (0, 0x4000, 64)
    assert struct.unpack(">I", ip[12:16])[0] == settings["ip"]
    source_port, _, udp_length, checksum = struct.unpack(">HHHH", frame[34:42])
    assert (source_port, udp_length, checksum) == (settings["udp"], 32, 0)
    payload = frame[58:66]
    record = {"connection": header.connection, "msn": header.msn}
    if header.opcode == formats.OP_ACK:
        assert header.offset == 0 and header.length == 0
        record.update(kind="ACK", bitmap=formats.parse_ack(payload))
    else:
        assert header.opcode == formats.OP_NAK, f"opcode {header.opcode}"
        reason, payload_length, base = formats.parse_nak(payload)
        record.update(kind="NAK", offset=header.offset, length=header.length,
                      reason=int(reason), payload_length=payload_length, base=base)
    return record


def check_training(data, settings):
    """Check one training frame against the fixed format and return its fields."""
    assert data[:8] == bytes([0x55] * 7 + [0xD5]), f"preamble {data[:8].hex()}"
    frame = data[8:]
    assert len(frame) == 64, f"training frame of {len(frame)} bytes"
    assert formats.crc32(frame[:-4]) == struct.unpack("<I", frame[-4:])[0], "bad FCS"
    assert frame[0:6] == settings["mac"] and frame[6:12] == settings["mac"], \
        f"MAC addresses {frame[0:12].hex()}"
    assert frame[12:14] == TRAINING_ETHERTYPE.to_bytes(2, "big")
    expected = bytes((167 * k + 29) % 256 for k in range(46))
    assert frame[14:60] == expected, f"payload {frame[14:60].hex()}"
    return {"kind": "TRAINING", "connection": None, "msn": None}


def ack_event(connection, rng, request=0):
    return {"kind": "ack", "connection": connection, "base": rng.getrandbits(32),
            "bitmap": rng.getrandbits(63) << 1, "request": request}


def nak_event(rng, port=None, connection=None):
    reason = rng.randint(1, 6)
    length = rng.randint(1, 65536)
    return {"kind": "nak", "reason": reason,
            "port": rng.randint(0, 3) if port is None else port,
            "connection": rng.randint(0, 4095) if connection is None else connection,
            "msn": rng.getrandbits(32), "offset": rng.getrandbits(16), "length": length,
            "payload_length": rng.randint(1, 1456),
            "base": 0 if reason in (5, 6) else rng.getrandbits(32)}


def lane_of(event):
    return event["connection"] & 1


@cocotb.test()
async def test_nak_frames(dut):
    """Every NAK leaves on its own port with the fields of the dropped packet."""
    bench = Bench(dut)
    await bench.start()
    rng = random.Random(11)
    events = [nak_event(rng) for _ in range(24)]
    for event in events:
        bench.lanes[lane_of(event)].push(event)
        await Timer(rng.randint(200, 900), "ns")
    await bench.drain()
    bench.check_errors()

    expected = sorted((e["port"], e["connection"], e["msn"], e["offset"], e["length"],
                       e["reason"], e["payload_length"], e["base"]) for e in events)
    seen = sorted((f["port"], f["connection"], f["msn"], f["offset"], f["length"],
                   f["reason"], f["payload_length"], f["base"]) for f in bench.naks())
    for item in sorted(set(expected) - set(seen)):
        print(f"bench: missing NAK {item}", flush=True)
    assert seen == expected, f"{len(seen)} NAK frames against {len(expected)} NAKs"
    assert bench.nak_dropped == 0
    print(f"bench: {len(seen)} NAK frames match", flush=True)


@cocotb.test()
async def test_ack_count(dut):
    """With a long ACK_TIME, every ACK_COUNT-th request is answered with its content."""
    bench = Bench(dut)
    await bench.start(ack_count=4, ack_time=255)
    rng = random.Random(12)
    connections = [17, 300, 4094]
    events = {connection: [] for connection in connections}
    for _ in range(8):
        for connection in connections:
            event = ack_event(connection, rng)
            events[connection].append(event)
            bench.lanes[lane_of(event)].push(event)
            await Timer(rng.randint(800, 1200), "ns")
    await bench.drain()
    bench.check_errors()

    for connection in connections:
        seen = [(f["msn"], f["bitmap"]) for f in bench.acks(connection)]
        expected = [(e["base"], e["bitmap"]) for e in events[connection][3::4]]
        assert seen == expected, f"connection {connection}: {seen} against {expected}"

    # ACKs rotate over the ports
    ports = [f["port"] for f in sorted(bench.acks(), key=lambda f: f["start"])]
    for before, after in zip(ports, ports[1:]):
        assert after == (before + 1) % 4, f"ACK ports {ports}"
    print(f"bench: {len(bench.acks())} ACKs at every fourth request, ports {ports}", flush=True)


@cocotb.test()
async def test_ack_request(dut):
    """A request flag sends the ACK at once with the newest content."""
    bench = Bench(dut)
    await bench.start(ack_count=63, ack_time=255)
    rng = random.Random(13)
    quiet = [ack_event(40, rng) for _ in range(5)]
    flagged = ack_event(40, rng, request=1)
    for event in quiet + [flagged]:
        bench.lanes[0].push(event)
        await Timer(300, "ns")
    await bench.drain()
    bench.check_errors()

    acks = bench.acks(40)
    assert [(f["msn"], f["bitmap"]) for f in acks] == [(flagged["base"], flagged["bitmap"])]
    delay = acks[0]["start"] - flagged["time"]
    assert delay < 1000, f"ACK {delay} ns after the request"
    print(f"bench: flagged request answered after {delay:.0f} ns", flush=True)


@cocotb.test()
async def test_ack_time(dut):
    """An unanswered request is answered ACK_TIME later with the newest content."""
    bench = Bench(dut)
    await bench.start(ack_count=63, ack_time=10)
    rng = random.Random(14)
    first = ack_event(1001, rng)
    bench.lanes[1].push(first)
    await Timer(3, "us")
    second = ack_event(1001, rng)
    bench.lanes[1].push(second)
    lone = ack_event(2048, rng)
    bench.lanes[0].push(lone)
    await Timer(3, "us")
    third = ack_event(1001, rng)
    bench.lanes[1].push(third)
    await bench.drain(12)
    bench.check_errors()

    for connection, opening, last in ((1001, first, third), (2048, lone, lone)):
        acks = bench.acks(connection)
        assert [(f["msn"], f["bitmap"]) for f in acks] == [(last["base"], last["bitmap"])], \
            f"connection {connection}: {acks}"
        delay = (acks[0]["start"] - opening["time"]) / 1000
        assert 9.0 <= delay <= 11.0, f"connection {connection}: ACK after {delay:.2f} us"
        print(f"bench: connection {connection} answered {delay:.2f} us after its first "
              "request", flush=True)


@cocotb.test()
async def test_evict(dut):
    """Two connections of one slot: the holder is answered early, the newcomer on time."""
    bench = Bench(dut)
    await bench.start(ack_count=63, ack_time=30)
    rng = random.Random(15)
    holder = ack_event(6, rng)
    newcomer = ack_event(6 + 512, rng)
    bench.lanes[0].push(holder)
    await Timer(2, "us")
    bench.lanes[0].push(newcomer)
    await bench.drain(34)
    bench.check_errors()

    early = bench.acks(6)
    late = bench.acks(6 + 512)
    assert [(f["msn"], f["bitmap"]) for f in early] == [(holder["base"], holder["bitmap"])]
    assert [(f["msn"], f["bitmap"]) for f in late] == [(newcomer["base"], newcomer["bitmap"])]
    assert early[0]["start"] - newcomer["time"] < 1000
    delay = (late[0]["start"] - newcomer["time"]) / 1000
    assert 29.0 <= delay <= 31.0, f"newcomer answered after {delay:.2f} us"
    print(f"bench: holder evicted at once, newcomer answered after {delay:.2f} us", flush=True)


@cocotb.test()
async def test_ports_and_settings(dut):
    """A NAK for a port that is down is dropped, ACKs avoid it, new addresses apply."""
    bench = Bench(dut)
    await bench.start(ack_count=1, ack_time=255, port_up=0b1011)
    rng = random.Random(16)
    down = nak_event(rng, port=2, connection=8)
    up = nak_event(rng, port=3, connection=9)
    bench.lanes[0].push(down)
    bench.lanes[1].push(up)
    for connection in range(100, 108):
        bench.lanes[connection & 1].push(ack_event(connection, rng))
        await Timer(400, "ns")
    await bench.drain()
    assert [f["connection"] for f in bench.naks()] == [9]
    assert bench.frame_dropped == 1
    assert all(f["port"] != 2 for f in bench.frames), "a frame left on port 2"
    assert len(bench.acks()) == 8

    # New peer addresses of port 3
    fresh = port_settings(3, peer_tag=5)
    await bench.write_settings(3, fresh)
    await Timer(1, "us")
    again = nak_event(rng, port=3, connection=11)
    bench.lanes[1].push(again)
    await bench.drain()
    bench.check_errors()
    assert [f["connection"] for f in bench.naks()] == [9, 11]
    print("bench: NAK for port 2 dropped, ACKs on ports 0, 1 and 3, new peer of port 3 "
          "in use", flush=True)


@cocotb.test()
async def test_burst(dut):
    """Both lanes at full rate: nothing is lost silently and every connection ends current."""
    bench = Bench(dut)
    await bench.start(ack_count=1, ack_time=20)
    rng = random.Random(17)
    latest = {}
    order = {}
    naks = []
    for index in range(400):
        if rng.random() < 0.1:
            event = nak_event(rng)
            naks.append(event)
        else:
            event = ack_event(rng.choice(range(64)) * 37 % 4096, rng)
            latest[event["connection"]] = event
            order.setdefault(event["connection"], []).append((event["base"], event["bitmap"]))
        bench.lanes[lane_of(event)].push(event)
    await bench.drain(40)
    bench.check_errors()

    # Every NAK is sent or counted as dropped
    assert len(bench.naks()) + bench.nak_dropped == len(naks), \
        f"{len(bench.naks())} sent and {bench.nak_dropped} dropped of {len(naks)}"

    # Every ACK carries a content of its connection, in order, ending with the newest
    for connection, contents in order.items():
        seen = [(f["msn"], f["bitmap"]) for f in bench.acks(connection)]
        positions = [contents.index(item) for item in seen]
        assert positions == sorted(positions), f"connection {connection} out of order"
        assert seen and seen[-1] == contents[-1], f"connection {connection} not current"
    print(f"bench: {len(bench.acks())} ACKs for {sum(map(len, order.values()))} requests on "
          f"{len(order)} connections, {len(bench.naks())} NAKs sent, "
          f"{bench.nak_dropped} dropped", flush=True)


def nak_load(rng, connections, reason, count):
    """Refused minimum-size frames sprayed over the four ports in turn."""
    events = []
    for index in range(count):
        event = nak_event(rng, port=index % 4, connection=connections[index % len(connections)])
        event["reason"] = reason
        event["length"] = 2
        event["payload_length"] = 2
        event["offset"] = 0
        event["base"] = 0 if reason in (5, 6) else event["base"]
        events.append(event)
    return events


async def offer_at_line_rate(bench, events):
    """Hand each NAK to its lane at the rate the four ports receive minimum frames."""
    spacing_ps = MINIMUM_FRAME_NS * 1000 // 4
    backlog = 0
    for event in events:
        bench.lanes[lane_of(event)].push(event)
        backlog = max(backlog, max(len(lane.waiting) for lane in bench.lanes))
        await Timer(spacing_ps, "ps")
    return backlog


def check_nak_rate(bench, events, backlog, label):
    """Each port sends back-to-back NAKs, and every NAK is sent or counted."""
    sent = bench.naks()
    assert len(sent) + bench.nak_dropped == len(events), \
        f"{len(sent)} sent and {bench.nak_dropped} dropped of {len(events)}"
    assert backlog <= 2, f"a lane waited for space with {backlog} events held back"
    offered = {(e["port"], e["connection"], e["msn"]) for e in events}
    assert all((f["port"], f["connection"], f["msn"]) in offered for f in sent)
    first = min(e["time"] for e in events)
    last = max(e["time"] for e in events)
    rates = []
    for port in range(4):
        starts = sorted(f["start"] for f in sent if f["port"] == port)
        inside = [start for start in starts if first + 2000 <= start <= last]
        gaps = [after - before for before, after in zip(inside, inside[1:])]
        late = [gap for gap in gaps if gap > NAK_FRAME_NS + 1]
        if late:
            print(f"bench: {label}: port {port} idle between NAKs {len(late)} times, "
                  f"longest start to start {max(late):.0f} ns", flush=True)
        rate = (len(inside) - 1) / (inside[-1] - inside[0]) * 1000
        rates.append(rate)
    guaranteed = 1000 / NAK_FRAME_NS
    print(f"bench: {label}: {len(events)} NAKs offered at {4000 / MINIMUM_FRAME_NS:.3f} M/s, "
          f"{len(sent)} sent, {bench.nak_dropped} dropped, per-port rates "
          f"{', '.join(f'{rate:.3f}' for rate in rates)} M/s against {guaranteed:.3f} M/s",
          flush=True)
    assert min(rates) >= GUARANTEED_NAK_RATE, \
        f"a port sent {min(rates):.3f} M NAKs/s, below {GUARANTEED_NAK_RATE} M/s"


@cocotb.test()
async def test_nak_rate_closed(dut):
    """Minimum frames at line rate on four ports into one closed connection."""
    bench = Bench(dut)
    await bench.start(ack_count=16, ack_time=8)
    bench.quiet = True
    rng = random.Random(18)
    events = nak_load(rng, [70], 5, NAK_LOAD)
    backlog = await offer_at_line_rate(bench, events)
    await bench.drain()
    bench.check_errors()
    check_nak_rate(bench, events, backlog, "closed connection")


@cocotb.test()
async def test_nak_rate_full_ring(dut):
    """Minimum frames at line rate on four ports of many connections into a full ring."""
    bench = Bench(dut)
    await bench.start(ack_count=16, ack_time=8)
    bench.quiet = True
    rng = random.Random(19)
    events = nak_load(rng, rng.sample(range(4096), 37), 4, NAK_LOAD)
    backlog = await offer_at_line_rate(bench, events)
    await bench.drain()
    bench.check_errors()
    check_nak_rate(bench, events, backlog, "full completion ring")


@cocotb.test()
async def test_training(dut):
    """Training frames leave on a calibrating port, which sends no ACK or NAK."""
    bench = Bench(dut)
    await bench.start(ack_count=1, ack_time=255)
    rng = random.Random(20)
    dut.port_calibrating.value = 0b0100
    await ClockCycles(dut.core_clock, 4)
    for _ in range(3):
        await bench.request_training(2)
    bench.lanes[0].push(nak_event(rng, port=2, connection=30))
    for connection in range(200, 208):
        bench.lanes[connection & 1].push(ack_event(connection, rng))
    await bench.request_training(2)
    await bench.drain()
    bench.check_errors()
    on_port = [frame for frame in bench.frames if frame["port"] == 2]
    assert len(bench.training()) == 4, f"{len(bench.training())} training frames"
    assert all(frame["kind"] == "TRAINING" for frame in on_port), "an ACK or NAK on port 2"
    assert not bench.naks() and bench.frame_dropped == 1, \
        f"NAK of the calibrating port: {len(bench.naks())} sent, {bench.frame_dropped} dropped"
    assert len(bench.acks()) == 8
    starts = sorted(frame["start"] for frame in bench.training())
    gaps = [after - before for before, after in zip(starts, starts[1:])]
    print(f"bench: 4 training frames on port 2, starts {gaps} ns apart, ACKs on ports "
          f"{sorted({frame['port'] for frame in bench.acks()})}", flush=True)

    # the port rejoins
    dut.port_calibrating.value = 0
    await ClockCycles(dut.core_clock, 4)
    bench.lanes[0].push(nak_event(rng, port=2, connection=32))
    await bench.request_training(1)
    await bench.drain()
    bench.check_errors()
    assert [frame["port"] for frame in bench.naks()] == [2]
    assert len(bench.training()) == 5


@cocotb.test()
async def test_counters(dut):
    """The counters at 0x0B0 to 0x0CC count, survive a data-path reset and clear on a device
    reset."""
    bench = Bench(dut)
    await bench.start(ack_count=2, ack_time=255, port_up=0b0111)
    rng = random.Random(21)
    for connection in (10, 10, 11, 11, 12):
        bench.lanes[connection & 1].push(ack_event(connection, rng))
        await Timer(300, "ns")
    bench.lanes[0].push(ack_event(12 + 512, rng))
    bench.lanes[0].push(nak_event(rng, port=3, connection=40))
    await bench.request_training(0)
    await bench.drain()
    bench.check_errors()

    names = ["ACK_REQUESTS", "ACK_FRAMES", "NAK_DROPPED", "FRAME_DROPPED", "ACK_EVICTED",
             "TRAINING_FRAMES", "0x0C8", "0x0CC"]
    values = {name: await bench.read_register(0x0B0 + 4 * index)
              for index, name in enumerate(names)}
    print(f"bench: counters {values}", flush=True)
    expected = {"ACK_REQUESTS": 6, "ACK_FRAMES": len(bench.acks()), "NAK_DROPPED": 0,
                "FRAME_DROPPED": 1, "ACK_EVICTED": 1, "TRAINING_FRAMES": 1, "0x0C8": 0,
                "0x0CC": 0}
    assert values == expected, f"counters {values}, expected {expected}"

    # a data-path reset keeps them, the device reset clears them
    dut.core_reset.value = 1
    dut.sys_reset.value = 1
    await ClockCycles(dut.core_clock, 20)
    dut.core_reset.value = 0
    dut.sys_reset.value = 0
    await ClockCycles(dut.core_clock, 600)
    assert await bench.read_register(0x0B4) == expected["ACK_FRAMES"]
    dut.counter_reset.value = 1
    await ClockCycles(dut.core_clock, 3)
    dut.counter_reset.value = 0
    cleared = [await bench.read_register(0x0B0 + 4 * index) for index in range(8)]
    assert cleared == [0] * 8, f"after the device reset {cleared}"


def test_ack_builder():
    """Build with Icarus and run every test above."""
    from cocotb_tools.runner import get_results, get_runner

    root = Path(os.environ.get("RTL_ROOT", ROOT)).resolve()
    build = Path(os.environ.get("BUILD_DIR", ROOT / "build" / "ack-builder" / "sim")).resolve()
    sources = sorted((root / "sim").glob("ecp5_primitives*.v"))
    sources += [root / "rtl" / "common" / "sync_bit.v", root / "rtl" / "common" / "async_fifo.v",
                root / "rtl" / "top" / "rgmii_tx_io.v"]
    sources += sorted((root / "rtl" / "ack").glob("*.v"))
    sources += [ROOT / "tests" / "ack" / "ack_harness.v"]
    print(f"test_ack_builder: building {len(sources)} sources in {build}", flush=True)

    runner = get_runner("icarus")
    runner.build(sources=sources, hdl_toplevel="ack_harness", build_dir=build,
                 timescale=("1ps", "1ps"), always=True)
    results = runner.test(hdl_toplevel="ack_harness", test_module="test_ack_builder",
                          test_dir=Path(__file__).resolve().parent, build_dir=build,
                          testcase=os.environ.get("ACK_TEST") or None,
                          results_xml=str(build / "results.xml"))

    # A missing or short results file fails as well as a failed test
    total, failed = get_results(results)
    print(f"test_ack_builder: {total - failed} of {total} tests passed", flush=True)
    assert total == TEST_COUNT and failed == 0, f"{failed} failed, {total} of {TEST_COUNT} ran"


if __name__ == "__main__":
    test_ack_builder()
