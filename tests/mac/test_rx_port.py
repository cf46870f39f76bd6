"""Receive port smoke test."""

import os
import random
import sys
from collections import deque
from pathlib import Path

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, RisingEdge, Timer

sys.path.insert(0, str(Path(__file__).resolve().parent))
import frames  # noqa: E402

PORT = 2
BUFFER_WORDS = 2048
TEST_COUNT = 7


class Rgmii:
    """PHY side of one RGMII receive link, clock included."""

    def __init__(self, dut, quarter_ps=2000):
        self.dut = dut
        self.quarter_ps = quarter_ps
        self.symbols = deque()
        self.running = True
        dut.rgmii_rxc.value = 0
        dut.rgmii_rx_ctl.value = 0
        dut.rgmii_rxd.value = 0

    def send(self, frame, error_at=None, preamble=7, gap=12):
        # Queue preamble, SFD, frame and idle gap as (byte, dv, er)
        self.symbols.extend((0x55, 1, 0) for _ in range(preamble))
        self.symbols.append((0xD5, 1, 0))
        for position, value in enumerate(frame):
            self.symbols.append((value, 1, 1 if position == error_at else 0))
        self.symbols.extend((0, 0, 0) for _ in range(gap))

    async def drain(self):
        while self.symbols:
            await Timer(100, "ns")

    async def run(self):
        dut = self.dut
        quarter = self.quarter_ps
        while True:
            if not self.running:
                await Timer(4 * quarter, "ps")
                continue
            value, dv, er = self.symbols.popleft() if self.symbols else (0, 0, 0)
            dut.rgmii_rxd.value = value & 0xF
            dut.rgmii_rx_ctl.value = dv
            await Timer(quarter, "ps")
            dut.rgmii_rxc.value = 1
            await Timer(quarter, "ps")
            dut.rgmii_rxd.value = value >> 4
            dut.rgmii_rx_ctl.value = dv ^ er
            await Timer(quarter, "ps")
            dut.rgmii_rxc.value = 0
            await Timer(quarter, "ps")


class Bench:
    def __init__(self, dut, quarter_ps=2001):
        self.dut = dut
        self.link = Rgmii(dut, quarter_ps=quarter_ps)
        self.headers = []
        self.accept_headers = True
        self.commit = 0
        self.freed = 0

    async def start(self):
        dut = self.dut
        cocotb.start_soon(Clock(dut.sys_clock, 8000, "ps").start())
        cocotb.start_soon(Clock(dut.core_clock, 11112, "ps").start())
        cocotb.start_soon(Clock(dut.host_clock, 10000, "ps").start())
        cocotb.start_soon(self.link.run())
        cocotb.start_soon(self.collect_headers())
        dut.port_reset.value = 0
        dut.sys_reset.value = 1
        dut.core_reset.value = 1
        dut.read_enable.value = 0
        dut.read_address.value = 0
        dut.free_valid.value = 0
        dut.free_pointer.value = 0
        dut.header_ready.value = 0
        dut.local_mac.value = int.from_bytes(frames.LOCAL_MAC, "big")
        dut.calibration_mode.value = 0
        dut.tap_load_n.value = 1
        dut.tap_move.value = 0
        dut.tap_direction.value = 0
        await self.configure(frames.LOCAL_ADDRESS, frames.LOCAL_PORT)
        await self.cycles(dut.core_clock, 40)
        dut.sys_reset.value = 0
        dut.core_reset.value = 0
        await self.cycles(dut.core_clock, 20)

    @staticmethod
    async def cycles(clock, count):
        for _ in range(count):
            await RisingEdge(clock)

    async def configure(self, address, port):
        dut = self.dut
        await FallingEdge(dut.host_clock)
        dut.local_address.value = address
        dut.udp_port.value = port
        await self.cycles(dut.host_clock, 30)

    async def step_taps(self, count, down=False):
        # Drive the delay line controls as the calibration engine does
        dut = self.dut
        for _ in range(count):
            await FallingEdge(dut.core_clock)
            dut.tap_direction.value = 1 if down else 0
            await FallingEdge(dut.core_clock)
            dut.tap_move.value = 1
            await self.cycles(dut.core_clock, 2)
            await FallingEdge(dut.core_clock)
            dut.tap_move.value = 0
        await self.cycles(dut.core_clock, 2)

    async def load_tap_zero(self):
        dut = self.dut
        await FallingEdge(dut.core_clock)
        dut.tap_load_n.value = 0
        await self.cycles(dut.core_clock, 2)
        await FallingEdge(dut.core_clock)
        dut.tap_load_n.value = 1
        await self.cycles(dut.core_clock, 2)

    def taps(self):
        return {int(self.dut.phy.input_line[line].delay.tap.value) for line in range(5)}

    async def collect_headers(self):
        # Sample valid at the falling edge ahead of the rising edge that takes it
        dut = self.dut
        fields = ("port", "connection", "msn", "offset", "length", "payload_length",
                  "frame_pointer", "flags", "drop_reason")
        while True:
            await FallingEdge(dut.core_clock)
            dut.header_ready.value = 1 if self.accept_headers else 0
            if self.accept_headers and dut.header_valid.value == 1:
                self.headers.append({name: int(getattr(dut, "header_" + name).value)
                                     for name in fields})

    async def read_words(self, pointer, count):
        dut = self.dut
        words = []
        for step in range(count):
            await FallingEdge(dut.sys_clock)
            dut.read_enable.value = 1
            dut.read_address.value = (pointer + step) % BUFFER_WORDS
            await FallingEdge(dut.sys_clock)
            dut.read_enable.value = 0
            await FallingEdge(dut.sys_clock)
            words.append(int(dut.read_data.value))
        return words

    async def free_to(self, pointer):
        dut = self.dut
        await FallingEdge(dut.sys_clock)
        dut.free_valid.value = 1
        dut.free_pointer.value = pointer % BUFFER_WORDS
        await FallingEdge(dut.sys_clock)
        dut.free_valid.value = 0
        self.freed = pointer % BUFFER_WORDS

    async def counters(self):
        await self.cycles(self.dut.host_clock, 40)
        names = ("good", "fcs_error", "overflow", "malformed", "not_for_us")
        return {name: int(getattr(self.dut, "count_" + name).value) for name in names}

    async def wait_headers(self, count, timeout_us=40):
        for _ in range(timeout_us * 10):
            if len(self.headers) >= count:
                return
            await Timer(100, "ns")
        raise AssertionError(f"expected {count} headers, have {len(self.headers)}")

    async def settle(self):
        await self.link.drain()
        await Timer(2, "us")

    async def check_payload(self, header, payload):
        words = (len(payload) + 7) // 8
        data = await self.read_words(header["frame_pointer"], words)
        stored = b"".join(word.to_bytes(8, "little") for word in data)[:len(payload)]
        assert stored == payload, f"payload at word {header['frame_pointer']} differs"

    async def expect_good(self, payload, connection, msn, offset, length, flags=0):
        header = self.headers.pop(0)
        expected = dict(port=PORT, connection=connection, msn=msn, offset=offset,
                        length=length, payload_length=len(payload),
                        frame_pointer=self.commit, flags=flags, drop_reason=0)
        assert header == expected, f"header {header} != {expected}"
        await self.check_payload(header, payload)
        self.commit = (self.commit + (len(payload) + 7) // 8) % BUFFER_WORDS
        return header

    def expect_report(self, reason):
        header = self.headers.pop(0)
        assert header["drop_reason"] == reason, f"drop reason {header['drop_reason']} != {reason}"
        assert header["payload_length"] == 0
        assert header["frame_pointer"] == self.commit


def delta(after, before):
    return {name: after[name] - before[name] for name in after}


def random_payload(generator, size):
    return bytes(generator.getrandbits(8) for _ in range(size))


@cocotb.test()
async def good_frames(dut):
    """Good frames of every tail length land whole and in order."""
    bench = Bench(dut)
    await bench.start()
    generator = random.Random(1)
    before = await bench.counters()

    sizes = [1, 2, 7, 8, 9, 15, 16, 17, 63, 100, 1455, 1456]
    sent = []
    for number, size in enumerate(sizes):
        payload = random_payload(generator, size)
        offset = generator.randrange(0, 65536 - size) if number % 3 else 0
        length = offset + size + (number % 2) * 8
        flags = number % 4
        sent.append((payload, number + 1, 1000 + number, offset, length, flags))
        bench.link.send(frames.build_frame(payload, connection=number + 1, msn=1000 + number,
                                           offset=offset, length=length, flags=flags))
    dut._log.info("sent %d good frames, payloads %s", len(sizes), sizes)

    await bench.settle()
    await bench.wait_headers(len(sizes))
    for payload, connection, msn, offset, length, flags in sent:
        await bench.expect_good(payload, connection, msn, offset, length, flags)
    await bench.free_to(bench.commit)
    dut._log.info("headers and payloads match, commit pointer %d", bench.commit)

    counts = delta(await bench.counters(), before)
    assert counts == dict(good=len(sizes), fcs_error=0, overflow=0, malformed=0,
                          not_for_us=0), counts
    assert int(dut.committed_pointer.value) == bench.commit
    dut._log.info("counters %s", counts)


@cocotb.test()
async def rejected_frames(dut):
    """Every class of bad frame is dropped and counted, and leaves no trace in the buffer."""
    bench = Bench(dut, quarter_ps=1999)
    await bench.start()
    await bench.free_to(int(dut.committed_pointer.value))
    bench.commit = int(dut.committed_pointer.value)
    generator = random.Random(2)
    payload = random_payload(generator, 40)

    cases = [
        ("bad FCS", dict(bad_fcs=True), "fcs_error", None),
        ("RX_ER in payload", dict(error_at=70), "fcs_error", None),
        ("IPv4 header checksum", dict(bad_ip_checksum=True), "malformed", None),
        ("UDP checksum", dict(bad_udp_checksum=True), "malformed", None),
        ("more fragments", dict(fragment=0x2000), "malformed", None),
        ("fragment offset", dict(fragment=0x0001), "malformed", None),
        ("IPv4 options", dict(version_ihl=0x46), "malformed", None),
        ("transport version", dict(version=2), "malformed", None),
        ("connection above 4095", dict(connection_high=1), "malformed", None),
        ("offset past length", dict(offset=100, length=120), "malformed", None),
        ("zero message length", dict(length=0), "malformed", None),
        ("message length above 65536", dict(length=65537), "malformed", None),
        ("IPv4 length short", dict(total_length_delta=-1), "malformed", None),
        ("padding after the packet", dict(extra_bytes=b"\x00"), "good", None),
        ("other ethertype", dict(ethertype=0x86DD), "not_for_us", 1),
        ("TCP", dict(protocol=6), "not_for_us", 2),
        ("other address", dict(destination=frames.LOCAL_ADDRESS + 1), "not_for_us", 3),
        ("other port", dict(port=frames.LOCAL_PORT + 1), "not_for_us", 4),
        ("other MAC", dict(mac=bytes.fromhex("02a1d3000003")), "not_for_us", 5),
        ("broadcast MAC", dict(mac=b"\xff" * 6), "not_for_us", 5),
        ("ACK opcode", dict(opcode=1), "malformed", None),
    ]

    for name, options, counter, reason in cases:
        before = await bench.counters()
        options = dict(options)
        error_at = options.pop("error_at", None)
        frame = frames.build_frame(payload, connection=7, msn=5, **options)
        bench.link.send(frame, error_at=error_at)
        good_payload = random_payload(generator, 24)
        bench.link.send(frames.build_frame(good_payload, connection=9, msn=6))
        await bench.settle()
        await bench.wait_headers(2 if reason or counter == "good" else 1)
        if reason:
            bench.expect_report(reason)
        if counter == "good":
            await bench.expect_good(payload, 7, 5, 0, 40)
        await bench.expect_good(good_payload, 9, 6, 0, 24)
        expected = dict(good=1, fcs_error=0, overflow=0, malformed=0, not_for_us=0)
        expected[counter] += 1
        counts = delta(await bench.counters(), before)
        assert counts == expected, f"{name}: {counts} != {expected}"
        assert not bench.headers, f"{name}: extra header {bench.headers}"
        dut._log.info("%-28s counted as %s", name, counter)

    before = await bench.counters()
    bench.link.send(frames.build_arp())
    unchecked = random_payload(generator, 33)
    bench.link.send(frames.build_frame(unchecked, connection=3, msn=8, udp_checksum=False))
    short = random_payload(generator, 5)
    bench.link.send(frames.build_frame(short, connection=4, msn=9), preamble=0)
    await bench.settle()
    await bench.wait_headers(3)
    bench.expect_report(5)
    await bench.expect_good(unchecked, 3, 8, 0, 33)
    await bench.expect_good(short, 4, 9, 0, 5)
    counts = delta(await bench.counters(), before)
    assert counts == dict(good=2, fcs_error=0, overflow=0, malformed=0, not_for_us=1), counts
    dut._log.info("broadcast ARP reported, zero UDP checksum and SFD without preamble accepted")
    await bench.free_to(bench.commit)


@cocotb.test()
async def overflow(dut):
    """A full buffer or a full header queue drops frames until space returns."""
    bench = Bench(dut, quarter_ps=2000)
    await bench.start()
    bench.commit = int(dut.committed_pointer.value)
    await bench.free_to(bench.commit)
    generator = random.Random(3)

    # Fill the buffer with full-size frames and never free them
    before = await bench.counters()
    payloads = [random_payload(generator, 1456) for _ in range(12)]
    for number, payload in enumerate(payloads):
        bench.link.send(frames.build_frame(payload, connection=20, msn=number))
    await bench.settle()
    await bench.wait_headers(11)
    await Timer(2, "us")
    assert len(bench.headers) == 11, f"{len(bench.headers)} headers for 11 frames that fit"
    start = bench.commit
    kept = []
    for number, payload in enumerate(payloads[:11]):
        kept.append((await bench.expect_good(payload, 20, number, 0, 1456), payload))
    counts = delta(await bench.counters(), before)
    assert counts["good"] == 11 and counts["overflow"] == 1, counts
    dut._log.info("buffer full after 11 frames of 182 words, 12th dropped")

    # Top up with two-word frames
    # The space flag is a cycle old, and a full word followed at once by a
    # one-byte tail is the case that could overrun it. From an even fill the
    # buffer stops at 2,046 words.
    before = await bench.counters()
    small = [random_payload(generator, 9) for _ in range(23)]
    for number, payload in enumerate(small):
        bench.link.send(frames.build_frame(payload, connection=22, msn=number))
    await bench.settle()
    await bench.wait_headers(22)
    await Timer(2, "us")
    assert len(bench.headers) == 22, f"{len(bench.headers)} headers for 22 frames that fit"
    for number, payload in enumerate(small[:22]):
        kept.append((await bench.expect_good(payload, 22, number, 0, 9), payload))
    assert (bench.commit - start) % BUFFER_WORDS == 2046
    counts = delta(await bench.counters(), before)
    assert counts["good"] == 22 and counts["overflow"] == 1, counts
    dut._log.info("2,046 words held from an even fill, last frame dropped")

    # From an odd fill the tail reaches the 2,047th word and no further
    first_header, _ = kept.pop(0)
    start = (first_header["frame_pointer"] + 182) % BUFFER_WORDS
    await bench.free_to(start)
    before = await bench.counters()
    odd = [random_payload(generator, 8), random_payload(generator, 1449),
           random_payload(generator, 9)]
    for number, payload in enumerate(odd):
        bench.link.send(frames.build_frame(payload, connection=23, msn=number))
    await bench.settle()
    await bench.wait_headers(2)
    await Timer(2, "us")
    assert len(bench.headers) == 2, f"{len(bench.headers)} headers for 2 frames that fit"
    for number, payload in enumerate(odd[:2]):
        kept.append((await bench.expect_good(payload, 23, number, 0, len(payload)), payload))
    assert (bench.commit - start) % BUFFER_WORDS == 2047
    counts = delta(await bench.counters(), before)
    assert counts["good"] == 2 and counts["overflow"] == 1, counts
    for header, payload in kept:
        await bench.check_payload(header, payload)
    dut._log.info("2,047 words held from an odd fill, every stored frame intact")

    # Free all but the last frame, then a full-size frame must fit again
    await bench.free_to((bench.commit - 182) % BUFFER_WORDS)
    payload = random_payload(generator, 1456)
    bench.link.send(frames.build_frame(payload, connection=20, msn=12))
    await bench.settle()
    await bench.wait_headers(1)
    await bench.expect_good(payload, 20, 12, 0, 1456)
    await bench.free_to(bench.commit)
    dut._log.info("space returned after the free pointer moved")

    # Hold the header queue so that it fills
    bench.accept_headers = False
    before = await bench.counters()
    payloads = [random_payload(generator, 8) for _ in range(18)]
    for number, payload in enumerate(payloads):
        bench.link.send(frames.build_frame(payload, connection=21, msn=number))
    await bench.settle()
    bench.accept_headers = True
    await bench.wait_headers(16)
    await Timer(2, "us")
    assert len(bench.headers) == 16
    for number, payload in enumerate(payloads[:16]):
        await bench.expect_good(payload, 21, number, 0, 8)
    counts = delta(await bench.counters(), before)
    assert counts["good"] == 16 and counts["overflow"] == 2, counts
    await bench.free_to(bench.commit)
    dut._log.info("header queue full after 16 frames, 2 dropped")


@cocotb.test()
async def port_reset(dut):
    """A port reset discards the partial frame and keeps committed frames."""
    bench = Bench(dut, quarter_ps=2003)
    await bench.start()
    bench.commit = int(dut.committed_pointer.value)
    await bench.free_to(bench.commit)
    generator = random.Random(4)

    kept = random_payload(generator, 300)
    bench.link.send(frames.build_frame(kept, connection=30, msn=1))
    await bench.link.drain()
    bench.accept_headers = False
    cut = random_payload(generator, 1000)
    bench.link.send(frames.build_frame(cut, connection=30, msn=2))
    await Timer(3, "us")

    # Reset in mid-frame and stop the receive clock for part of it
    before = await bench.counters()
    dut.port_reset.value = 1
    dut._log.info("port reset asserted in mid-frame")
    await Timer(200, "ns")
    bench.link.running = False
    await Timer(1, "us")
    bench.link.running = True
    await Timer(500, "ns")
    dut.port_reset.value = 0
    dut._log.info("port reset released while the rest of the frame arrives")

    tail = random_payload(generator, 60)
    bench.link.send(frames.build_frame(tail, connection=30, msn=3))
    bench.accept_headers = True
    await bench.settle()
    await bench.wait_headers(2)
    await bench.expect_good(kept, 30, 1, 0, 300)
    await bench.expect_good(tail, 30, 3, 0, 60)
    counts = delta(await bench.counters(), before)
    assert counts == dict(good=1, fcs_error=0, overflow=0, malformed=0, not_for_us=0), counts
    dut._log.info("partial frame discarded without a count, pointers continue at %d",
                  bench.commit)

    # Reset while idle and start a frame in the first receive cycle after it
    await bench.free_to(bench.commit)
    dut.port_reset.value = 1
    await Timer(200, "ns")
    dut.port_reset.value = 0
    while int(dut.rx_reset.value):
        await RisingEdge(dut.rgmii_rxc)
    first = random_payload(generator, 50)
    bench.link.send(frames.build_frame(first, connection=30, msn=4), preamble=1)
    await bench.settle()
    await bench.wait_headers(1)
    await bench.expect_good(first, 30, 4, 0, 50)
    await bench.free_to(bench.commit)
    dut._log.info("frame started in the first cycle after reset received")


@cocotb.test()
async def datapath_reset(dut):
    """A data-path reset empties the buffer and the header queue."""
    bench = Bench(dut, quarter_ps=1998)
    await bench.start()
    bench.commit = int(dut.committed_pointer.value)
    await bench.free_to(bench.commit)
    generator = random.Random(5)

    bench.accept_headers = False
    dropped = [random_payload(generator, 200) for _ in range(3)]
    for number, payload in enumerate(dropped):
        bench.link.send(frames.build_frame(payload, connection=40, msn=number))
    await bench.settle()
    assert int(dut.header_valid.value) == 1
    first_dropped = bench.commit
    bench.commit = (bench.commit + 3 * 25) % BUFFER_WORDS

    # Reset core90 and sys125 together in mid-frame
    before = await bench.counters()
    bench.link.send(frames.build_frame(random_payload(generator, 1200), connection=40, msn=3))
    await Timer(4, "us")
    dut.sys_reset.value = 1
    dut.core_reset.value = 1
    dut._log.info("data-path reset asserted with 3 frames queued and one arriving")
    await bench.cycles(dut.core_clock, 40)

    # Read, pop and check in the first cycle after release
    await FallingEdge(dut.core_clock)
    dut.core_reset.value = 0
    await FallingEdge(dut.sys_clock)
    dut.sys_reset.value = 0
    dut.read_enable.value = 1
    dut.read_address.value = first_dropped
    await FallingEdge(dut.sys_clock)
    dut.read_enable.value = 0
    await FallingEdge(dut.sys_clock)
    assert int(dut.read_data.value) == int.from_bytes(dropped[0][:8], "little")
    assert int(dut.header_valid.value) == 0, "header queue not emptied"
    assert int(dut.committed_pointer.value) == bench.commit
    dut._log.info("data-path reset emptied the header queue, commit pointer %d", bench.commit)
    bench.accept_headers = True
    await bench.link.drain()

    # Fill the whole buffer again to show that the freed pointer moved too
    payloads = [random_payload(generator, 1456) for _ in range(11)]
    for number, payload in enumerate(payloads):
        bench.link.send(frames.build_frame(payload, connection=41, msn=number))
    await bench.settle()
    await bench.wait_headers(11)
    for number, payload in enumerate(payloads):
        await bench.expect_good(payload, 41, number, 0, 1456)
    await bench.free_to(bench.commit)
    dut._log.info("11 full-size frames fit after the reset")

    # The frame cut by the reset counts as overflow
    counts = delta(await bench.counters(), before)
    assert counts == dict(good=11, fcs_error=0, overflow=1, malformed=0, not_for_us=0), counts
    dut._log.info("frame cut by the data-path reset counted as overflow")


@cocotb.test()
async def delay_taps(dut):
    """Frames still land after the input delay moves to a new tap."""
    bench = Bench(dut)
    await bench.start()
    bench.commit = int(dut.committed_pointer.value)
    await bench.free_to(bench.commit)
    generator = random.Random(6)

    for tap, steps, down in ((40, 40, False), (12, 28, True)):
        await bench.step_taps(steps, down)
        assert bench.taps() == {tap}, f"taps {bench.taps()} != {tap}"
        payload = random_payload(generator, 64)
        bench.link.send(frames.build_frame(payload, connection=50, msn=tap))
        await bench.settle()
        await bench.wait_headers(1)
        await bench.expect_good(payload, 50, tap, 0, 64)
        dut._log.info("tap %d: frame received", tap)
    await bench.load_tap_zero()
    assert bench.taps() == {0}, f"taps {bench.taps()} after LOADN"
    await bench.free_to(bench.commit)


def training_frame(mac=frames.LOCAL_MAC, ethertype=0x88B5, corrupt_at=None):
    payload = bytearray((167 * k + 29) % 256 for k in range(46))
    if corrupt_at is not None:
        payload[corrupt_at] ^= 0x10
    body = mac + mac + ethertype.to_bytes(2, "big") + bytes(payload)
    return body + frames.fcs(body)


@cocotb.test()
async def calibration_mode(dut):
    """In calibration mode training frames are counted and nothing else is kept."""
    bench = Bench(dut)
    await bench.start()
    bench.commit = int(dut.committed_pointer.value)
    await bench.free_to(bench.commit)
    generator = random.Random(7)
    before = await bench.counters()
    good_before = int(dut.training_good.value)
    bad_before = int(dut.training_bad.value)

    await FallingEdge(dut.core_clock)
    dut.calibration_mode.value = 1
    await bench.cycles(dut.core_clock, 20)
    assert int(dut.calibration_seen.value) == 1, "calibration mode not reported back"

    # Three good training frames and five that fail the check
    for _ in range(3):
        bench.link.send(training_frame())
    bench.link.send(training_frame(corrupt_at=45))
    bench.link.send(training_frame(ethertype=0x88B6))
    bench.link.send(training_frame(mac=frames.SENDER_MAC))
    bench.link.send(training_frame()[:-5] + training_frame()[-4:])
    payload = random_payload(generator, 64)
    bench.link.send(frames.build_frame(payload, connection=60, msn=1))
    await bench.settle()
    await bench.cycles(dut.core_clock, 20)

    good = (int(dut.training_good.value) - good_before) % 256
    bad = (int(dut.training_bad.value) - bad_before) % 256
    assert (good, bad) == (3, 5), f"training good {good}, bad {bad}"
    assert not bench.headers, f"headers in calibration mode: {bench.headers}"
    assert int(dut.committed_pointer.value) == bench.commit
    counts = delta(await bench.counters(), before)
    assert counts == dict(good=0, fcs_error=0, overflow=0, malformed=0, not_for_us=0), counts
    dut._log.info("calibration mode: %d good and %d bad training frames, nothing stored", good, bad)

    # Leave calibration mode and receive normally again
    await FallingEdge(dut.core_clock)
    dut.calibration_mode.value = 0
    await bench.cycles(dut.core_clock, 20)
    assert int(dut.calibration_seen.value) == 0
    # A data frame first, so words left behind by calibration mode would shift it
    bench.link.send(frames.build_frame(payload, connection=60, msn=2))
    bench.link.send(training_frame())
    await bench.settle()
    await bench.wait_headers(2)
    await bench.expect_good(payload, 60, 2, 0, 64)
    bench.expect_report(1)
    assert (int(dut.training_good.value) - good_before) % 256 == 3
    await bench.free_to(bench.commit)
    dut._log.info("normal mode: the training frame is filtered and the data frame taken")


def test_rx_port():
    """Build with Icarus and run every test above."""
    from cocotb_tools.runner import get_results, get_runner

    root = Path(os.environ.get("RTL_ROOT", Path(__file__).resolve().parents[2])).resolve()
    build = Path(os.environ.get("BUILD_DIR", root / "build" / "mac-rx" / "sim")).resolve()
    sources = [root / "sim" / "ecp5_primitives.v"]
    sources += sorted((root / "rtl" / "common").glob("*.v"))
    sources += sorted((root / "rtl" / "mac").glob("*.v"))
    print(f"test_rx_port: building {len(sources)} sources in {build}", flush=True)

    runner = get_runner("icarus")
    runner.build(sources=sources, hdl_toplevel="rx_port", build_dir=build,
                 parameters={"PORT": PORT}, timescale=("1ps", "1ps"), always=True)
    results = runner.test(hdl_toplevel="rx_port", test_module="test_rx_port",
                          test_dir=build, build_dir=build,
                          results_xml=str(build / "results.xml"))

    # A missing or short results file fails as well as a failed test
    total, failed = get_results(results)
    print(f"test_rx_port: {total - failed} of {total} tests passed", flush=True)
    assert total == TEST_COUNT and failed == 0, f"{failed} failed, {total} of {TEST_COUNT} ran"


if __name__ == "__main__":
    test_rx_port()
