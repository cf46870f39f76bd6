# Top-level testbench infrastructure
import os
import struct
import time
from collections import deque
from dataclasses import dataclass, field

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time
from refmodel import (OP_ACK, OP_NAK, Endpoints, Header, crc32, parse_ack, parse_nak)
from refmodel.formats import ones_complement_sum
from sdram_check import ChannelCheck

SOURCE_WORDS = 4096
SOURCE_SLOTS = 256
SINK_SLOTS = 32
SINK_KEPT = 128
PROBE_DEPTH = 8192
PREAMBLE = bytes([0x55] * 7 + [0xD5])
TRAINING_TYPE = b"\x88\xb5"
TRAINING_PAYLOAD = bytes((167 * index + 29) % 256 for index in range(46))
RX_PERIOD_NS = 8.0

# Receive clock offsets in ppm, so every crossing sees its phases drift
RX_PPM = (80, -60, 40, -100)

# A PHY adds the 2 ns transmit clock delay while CONTROL.TXC_SHIFT is 0
TXC_DELAY_PS = 2000

# The SDRAM checks follow the pins through every test of a run
CHANNEL_CHECKS = []


class BenchError(AssertionError):
    pass


def now_ns():
    return get_sim_time("ns")


def port_endpoints(port):
    return Endpoints(src_mac=bytes.fromhex(f"02000000001{port}"),
                     dst_mac=bytes.fromhex(f"02a1d000010{port}"),
                     src_ip=0x0A000001 + port, dst_ip=0x0A000101 + port,
                     udp_port=0xA1D0 + port)


@dataclass
class SentFrame:
    port: int
    number: int
    frame: bytes
    start_ps: int
    item: object = None


@dataclass
class TxFrame:
    port: int
    end_ns: float
    data: bytes
    kind: str = "bad"
    connection: int = 0
    msn: int = 0
    offset: int = 0
    length: int = 0
    bitmap: int = 0
    reason: int = 0
    payload_length: int = 0
    base: int = 0
    problem: str = ""


@dataclass
class Link:
    port: int
    source: object
    sink: object
    pending: deque = field(default_factory=deque)
    loaded: int = 0
    words: deque = field(default_factory=deque)
    words_used: int = 0
    next_word: int = 0
    frames: list = field(default_factory=list)
    sink_read: int = 0
    stray_errors: int = 0
    toggle: int = 0


class SystemBench:
    def __init__(self, dut, directory=None):
        self.dut = dut
        self.log = dut._log
        self.directory = directory or os.getcwd()
        self.errors = []
        if not CHANNEL_CHECKS:
            CHANNEL_CHECKS.extend([ChannelCheck("A", dut.channel_a, self.log),
                                   ChannelCheck("B", dut.channel_b, self.log)])
        self.checks = CHANNEL_CHECKS
        for check in self.checks:
            check.mark()
        self.links = [Link(port, dut.link[port].source, dut.link[port].sink)
                      for port in range(4)]
        self.endpoints = [port_endpoints(port) for port in range(4)]
        self.probe = dut.probe
        self.probe_read = 0
        self.probe_listeners = []
        self.tx_listeners = []
        self.tx_frames = []
        self.lead_ns = 2000
        self.pumps = []
        self.reset_ns = None
        self.naks_dropped_start = 0
        self.ready_misdriven = 0
        self.datapath_ready = False
        self.wall_start = time.time()
        self.sim_start = 0
        self.tasks = []

    # Failures
    def error(self, text):
        message = f"{now_ns():.0f} ns: {text}"
        if len(self.errors) < 50:
            self.log.error("bench: %s", message)
        self.errors.append(message)

    def problems(self):
        found = list(self.errors)
        for check in self.checks:
            found += check.problems()
        misdriven = self.dut.ready_misdriven.value.to_unsigned() - self.ready_misdriven
        if misdriven:
            found.append(f"READY_N driven in {misdriven} cycles outside an access to the device")
        for link in self.links:
            stray = link.sink.stray_errors.value.to_unsigned() - link.stray_errors
            if stray:
                found.append(f"port {link.port}: {stray} TX_ER or TX_CTL pulses outside frames")
        return found

    def finish(self):
        self.drain()
        found = self.problems()
        for line in found[:20]:
            self.log.error("bench: %s", line)
        if found:
            raise BenchError(f"{len(found)} problems, first: {found[0]}")
        self.log.info("bench: no problems, %s", self.speed())

    def dropped_naks(self):
        return (self.probe.nak_dropped.value.to_unsigned()
                + self.dut.frames_dropped.value.to_unsigned())

    def speed(self):
        wall = time.time() - self.wall_start
        sim_us = (now_ns() - self.sim_start) / 1000
        return f"{sim_us:.0f} us simulated in {wall:.0f} s ({sim_us / max(wall, 1e-9):.1f} us/s)"

    # Start-up
    async def start(self):
        """Applies the device reset and starts every reader at the harness's position."""
        dut = self.dut
        dut.host_reset_n.value = 0
        for port, link in enumerate(self.links):
            link.source.period_fs.value = round(RX_PERIOD_NS * 1e6 * (1 + RX_PPM[port] * 1e-6))
            link.source.running.value = 1
            link.source.skew_ps.value = 0
            link.source.loopback.value = 0
            link.source.discard.value = 1
        await Timer(1000, "ns")
        for _ in range(20):
            if all(link.source.finished.value == link.source.loaded.value for link in self.links):
                break
            await Timer(1000, "ns")
        self.sample_for_txc_shift(False)
        for link in self.links:
            link.source.discard.value = 0
            link.loaded = link.source.loaded.value.to_unsigned()
            link.next_word = 0
            link.words.clear()
            link.words_used = 0
            link.sink_read = link.sink.count.value.to_unsigned()
            link.stray_errors = link.sink.stray_errors.value.to_unsigned()
            link.toggle = int(link.source.load_toggle.value)
        self.probe_read = self.probe.count.value.to_unsigned()
        self.ready_misdriven = dut.ready_misdriven.value.to_unsigned()
        self.naks_dropped_start = self.dropped_naks()
        await Timer(100, "ns")
        dut.host_reset_n.value = 1
        self.sim_start = now_ns()
        self.wall_start = time.time()
        self.tasks = [cocotb.start_soon(self._background())]

    def sample_for_txc_shift(self, shifted):
        """Samples the transmit pins as a PHY would for CONTROL.TXC_SHIFT."""
        for link in self.links:
            link.sink.sample_delay_ps.value = 0 if shifted else TXC_DELAY_PS

    async def _background(self):
        while True:
            await Timer(1000, "ns")
            self.drain()

    def drain(self):
        for check in self.checks:
            check.drain()
        self._drain_probe()
        for pump in self.pumps:
            pump(now_ns())
        self._feed_links()
        self._drain_sinks()

    # SDRAM contents as the harness stores them
    def peek(self, address, length):
        data = bytearray()
        for beat in range(address & ~7, address + length, 8):
            channel = 0
            for bit in range(6, 13):
                channel ^= (beat >> bit) & 1
            local = ((beat >> 7) << 6) | (beat & 0x3F)
            index = (local >> 15) << 12 | ((local >> 13) & 3) << 10 | ((local >> 3) & 0x3FF)
            storage = self.checks[channel].storage.storage
            data += storage[index].value.to_unsigned().to_bytes(8, "little")
        start = address & 7
        return bytes(data[start:start + length])

    # Receive sources
    def send(self, port, frame, start_ns, item=None):
        link = self.links[port]
        sent = SentFrame(port, len(link.frames), bytes(frame), int(start_ns * 1000), item)
        link.frames.append(sent)
        link.pending.append(sent)
        return sent

    def _feed_links(self):
        horizon_ps = int((now_ns() + self.lead_ns) * 1000)
        for link in self.links:
            if not link.pending or link.pending[0].start_ps > horizon_ps:
                continue
            finished = link.source.finished.value.to_unsigned()
            while link.words and link.words[0][0] < finished:
                link.words_used -= link.words.popleft()[1]

            # collect a batch that fits in both rings
            batch = []
            data_lines = []
            slot_lines = []
            first_word = link.next_word
            word = first_word
            while link.pending and link.pending[0].start_ps <= horizon_ps:
                sent = link.pending[0]
                count = (len(sent.frame) + 7) // 8
                if (link.loaded + len(batch) - finished >= SOURCE_SLOTS
                        or link.words_used + count > SOURCE_WORDS):
                    break
                link.pending.popleft()
                padded = sent.frame + bytes(8 * count - len(sent.frame))
                for index in range(count):
                    data_lines.append(f"{struct.unpack_from('<Q', padded, 8 * index)[0]:016x}")
                slot_lines.append(f"{sent.start_ps:016x}{word % SOURCE_WORDS:04x}"
                                  f"{len(sent.frame):04x}")
                link.words.append((link.loaded + len(batch), count))
                link.words_used += count
                word += count
                batch.append(sent)
            if not batch:
                continue
            with open(os.path.join(self.directory, f"link{link.port}_data.hex"), "w") as data:
                data.write("\n".join(data_lines) + "\n")
            with open(os.path.join(self.directory, f"link{link.port}_slots.hex"), "w") as slots:
                slots.write("\n".join(slot_lines) + "\n")
            link.source.load_first_word.value = first_word % SOURCE_WORDS
            link.source.load_words.value = word - first_word
            link.source.load_first_slot.value = link.loaded % SOURCE_SLOTS
            link.source.load_slots.value = len(batch)
            link.toggle ^= 1
            link.source.load_toggle.value = link.toggle
            link.loaded += len(batch)
            link.next_word = word % SOURCE_WORDS

    # Transmit sinks
    def _drain_sinks(self):
        for link in self.links:
            count = link.sink.count.value.to_unsigned()
            if count - link.sink_read > SINK_SLOTS:
                self.error(f"port {link.port}: transmit sink overrun, {count - link.sink_read} "
                           f"frames behind")
                link.sink_read = count - SINK_SLOTS
            while link.sink_read < count:
                slot = link.sink_read % SINK_SLOTS
                link.sink_read += 1
                length = link.sink.frame_length[slot].value.to_unsigned()
                raw = link.sink.frame[slot].value.to_unsigned().to_bytes(SINK_KEPT, "little")
                flaw = int(link.sink.frame_flaw[slot].value)
                end_ns = link.sink.frame_end_ps[slot].value.to_unsigned() / 1000
                frame = self.decode_tx(link.port, raw[:min(length, SINK_KEPT)], length, flaw, end_ns)
                self.tx_frames.append(frame)
                cut = (frame.problem and self.reset_ns is not None
                       and 0 <= end_ns - self.reset_ns < 1000 and raw[:8] == PREAMBLE)
                if cut:
                    self.log.info("port %d: frame of %d bytes cut by the data-path reset at %.0f "
                                  "ns", link.port, length, self.reset_ns)
                elif frame.problem:
                    self.error(f"port {link.port}: transmit frame at {end_ns:.0f} ns: "
                               f"{frame.problem}")
                for listener in self.tx_listeners:
                    listener(frame)

    def decode_tx(self, port, raw, length, flaw, end_ns):
        frame = TxFrame(port=port, end_ns=end_ns, data=raw)
        ends = self.endpoints[port]

        def problem(text):
            frame.problem = text
            return frame

        if flaw:
            return problem("TX_ER asserted in the frame")
        if length > SINK_KEPT:
            return problem(f"{length} bytes on the wire, longer than an ACK or NAK")
        if raw[:8] != PREAMBLE:
            return problem(f"preamble and SFD {raw[:8].hex()}")
        data = raw[8:]
        if len(data) == 64 and data[12:14] == TRAINING_TYPE:
            return self.decode_training(frame, data)
        if len(data) != 70:
            return problem(f"frame of {len(data)} bytes, ACK and NAK frames have 70")
        if crc32(data[:-4]) != struct.unpack("<I", data[-4:])[0]:
            return problem("bad FCS")
        if data[0:6] != ends.src_mac or data[6:12] != ends.dst_mac:
            return problem(f"MAC addresses {data[0:6].hex()} {data[6:12].hex()}, expected the "
                           f"peer {ends.src_mac.hex()} and the port {ends.dst_mac.hex()}")
        ip = data[14:34]
        expected_ip = struct.pack(">BBHHHBB", 0x45, 0, 52, 0, 0x4000, 64, 17)
        if data[12:14] != b"\x08\x00" or ip[:10] != expected_ip:
            return problem(f"Ethernet or IPv4 header {data[12:24].hex()}")
        if ones_complement_sum(ip) != 0xFFFF:
            return problem("IPv4 header checksum")
        source, destination = struct.unpack(">II", ip[12:20])
        if source != ends.dst_ip or destination != ends.src_ip:
            return problem(f"IPv4 addresses {source:08x} to {destination:08x}")
        udp = struct.unpack(">HHHH", data[34:42])
        if udp != (ends.udp_port, ends.udp_port, 32, 0):
            return problem(f"UDP header {data[34:42].hex()}")
        header = Header.unpack(data[42:58])
        payload = data[58:66]
        if header.version != 1 or header.flags != 0:
            return problem(f"transport header {data[42:58].hex()}")
        frame.connection = header.connection
        frame.msn = header.msn
        frame.offset = header.offset
        frame.length = header.length
        if header.opcode == OP_ACK:
            frame.kind = "ack"
            frame.bitmap = parse_ack(payload)
            if header.offset or header.length or frame.bitmap & 1:
                return problem(f"ACK with offset {header.offset}, length {header.length}, "
                               f"bitmap {frame.bitmap:016x}")
        elif header.opcode == OP_NAK:
            frame.kind = "nak"
            reason, frame.payload_length, frame.base = parse_nak(payload)
            frame.reason = int(reason)
            if payload[1] != 0:
                return problem("NAK payload byte 1 not 0")
        else:
            return problem(f"opcode {header.opcode}")
        return frame

    def decode_training(self, frame, data):
        """A calibration training frame, addressed from and to the port's own MAC."""
        own = self.endpoints[frame.port].dst_mac
        frame.kind = "training"
        if crc32(data[:-4]) != struct.unpack("<I", data[-4:])[0]:
            frame.problem = "bad FCS of a training frame"
        elif data[0:6] != own or data[6:12] != own:
            frame.problem = f"training frame from {data[6:12].hex()} to {data[0:6].hex()}"
        elif data[14:60] != TRAINING_PAYLOAD:
            frame.problem = f"training payload {data[14:22].hex()}"
        return frame

    # Lane probe
    def _drain_probe(self):
        count = self.probe.count.value.to_unsigned()
        if count - self.probe_read > PROBE_DEPTH:
            raise BenchError(f"lane probe overrun, {count - self.probe_read} entries behind")
        log = self.probe.log
        while self.probe_read < count:
            value = log[self.probe_read % PROBE_DEPTH].value.to_unsigned()
            self.probe_read += 1
            entry = unpack_probe(value)
            for listener in self.probe_listeners:
                listener(entry)


PROBE_LAYOUT = [
    ("cycle", 32), ("lane", 1), ("tick", 16),
    ("pkt_accept", 1), ("pkt_port", 2), ("pkt_connection", 12), ("pkt_msn", 32),
    ("pkt_offset", 16), ("pkt_length", 17), ("pkt_payload_length", 11),
    ("pkt_frame_pointer", 11), ("pkt_flags", 2),
    ("cmd_accept", 1), ("cmd_opcode", 2), ("cmd_connection", 12), ("cmd_queue", 4),
    ("claim_valid", 1), ("claim_queue", 4), ("pop_available", 1), ("slots_available", 2),
    ("pop_valid", 1), ("pop_queue", 4), ("pop_buffer", 17),
    ("reserve_valid", 1), ("reserve_queue", 4), ("reserve_count", 2),
    ("move_valid", 1), ("move_port", 2), ("move_frame_pointer", 11), ("move_length", 11),
    ("move_address", 29), ("move_record", 1),
    ("record_valid", 1), ("record_queue", 4), ("record_data", 128),
    ("record2_valid", 1), ("record2_data", 128),
    ("nak_valid", 1), ("nak_reason", 3), ("nak_port", 2), ("nak_connection", 12),
    ("nak_msn", 32), ("nak_offset", 16), ("nak_length", 17), ("nak_payload_length", 11),
    ("nak_base", 32),
    ("ack_valid", 1), ("ack_connection", 12), ("ack_base", 32), ("ack_bitmap", 64),
    ("ack_request", 1),
    ("stat_valid", 1), ("stat_connection", 12), ("stat_event", 4),
    ("ecc_corrected", 1), ("ecc_uncorrected", 1), ("ecc_connection", 12),
    ("cmd_done_valid", 1), ("cmd_done_status", 2), ("cmd_done_context", 192),
    ("time_ns", 36), ("tick_changed", 32),
]


class ProbeEntry:
    __slots__ = [name for name, _ in PROBE_LAYOUT]


def unpack_probe(value):
    entry = ProbeEntry()
    for name, width in PROBE_LAYOUT:
        setattr(entry, name, value & ((1 << width) - 1))
        value >>= width
    return entry
