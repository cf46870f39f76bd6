# SDRAM controller bench
import copy
import random
import re
from collections import deque
from dataclasses import dataclass, field

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import Event, First, RisingEdge, Timer
from cocotb.utils import get_sim_time
from sdram_model import BURST, Pins, SdramModel

CYCLE_PS = 8000
CAPTURE_DELAY_PS = 7000
READ_LATENCY = 5
COMMIT_MODULUS = 1 << 16


class BenchError(AssertionError):
    pass


def now():
    return int(get_sim_time("ps")) // CYCLE_PS


def split_beat(address):
    # beat address L[27:3] to bank, row and column
    return (address >> 10) & 3, address >> 12, address & 0x3FF


def line_beat(line, beat):
    return (line << 3) | beat


@dataclass
class Beat:
    address: int
    data: int
    mask: int
    last: bool
    gap: int = 0
    transfer: "Transfer" = None
    accepted: int = None


@dataclass
class Transfer:
    beats: list = field(default_factory=list)
    number: int = None
    accepted: int = None
    breaks_rule: bool = False


@dataclass
class Segment:
    line: int
    transfer: Transfer
    first_accept: int
    beats: dict = field(default_factory=dict)
    complete: bool = False


@dataclass
class LineRecord:
    initial: bytearray
    segments: list = field(default_factory=list)


@dataclass
class ReadRequest:
    line: int
    tag: int
    gap: int = 0
    accepted: int = None
    floor: int = -1
    data: list = field(default_factory=list)
    done: bool = False


class SdramBench:
    def __init__(self, dut, seed=1):
        self.dut = dut
        self.log = dut._log
        self.rng = random.Random(seed)
        self.model = SdramModel(log=self.log, raise_on_violation=False)
        self.errors = []
        self.capture = None
        self.read_latency = READ_LATENCY
        self.cycle = -1
        self.reset_cycles = 0
        self.reset_action = None
        self.wake = Event()
        self.reset_driven = 1
        self.reset_changes = [(0, 1)]

        self.write_queue = deque()
        self.write_offer = None
        self.read_queue = deque()
        self.read_offer = None
        self.next_tag = 0

        self.lines = {}
        self.transfers = []
        self.open_transfer = None
        self.open_segment = None
        self.segments = []
        self.pending_reads = deque()
        self.completed_reads = []
        self.read_cursor = 0
        self.write_cursor = 0
        self.write_base = 0
        self.committed = 0
        self.commit_counts = {}
        self.baseline = {}
        self.status = {}
        self.accepted_beats = 0
        self.accepted_reads = 0
        self.commit_log = []

    # Failure reporting
    def fail(self, text):
        message = f"cycle {self.cycle}: {text}"
        if self.capture is not None:
            self.capture.append(message)
            return
        if self.model.violations:
            message += f" after SDRAM model violations: {'; '.join(self.model.summary(3))}"
        self.errors.append(message)
        self.log.error("bench: %s", message)
        raise BenchError(message)

    def want(self, condition, text):
        if not condition:
            self.fail(text)

    def note(self, condition, text):
        # record a port rule breach and carry on, so the rest of the test still runs
        if not condition and len(self.errors) < 20:
            message = f"cycle {self.cycle}: {text}"
            self.errors.append(message)
            self.log.error("bench: %s", message)

    def write_rule(self, transfer, text):
        # A beat that breaks the rules of the write port leaves its transfer's lines undefined.
        transfer.breaks_rule = True
        message = f"write port rule: {text}"
        if self.capture is not None:
            self.capture.append(f"cycle {self.cycle}: {message}")
        else:
            self.note(False, message)

    # Start-up
    async def start(self, reset_cycles=8, wait_init=True):
        dut = self.dut
        dut.sys_reset.value = 1
        dut.write_valid.value = 0
        dut.write_address.value = 0
        dut.write_data.value = 0
        dut.write_mask.value = 0
        dut.write_last.value = 0
        dut.read_valid.value = 0
        dut.read_address.value = 0
        dut.read_tag.value = 0
        dut.model_data.value = 0
        dut.model_enable.value = 0
        self.reset_cycles = reset_cycles

        # Start on a whole cycle, since the previous test may have ended between edges
        offset = int(get_sim_time("ps")) % CYCLE_PS
        if offset:
            await Timer(CYCLE_PS - offset, unit="ps")
        cocotb.start_soon(Clock(dut.sys_clock, 8, unit="ns", impl="gpi").start())
        cocotb.start_soon(self._capture_clock())
        cocotb.start_soon(self._sdram_side())
        cocotb.start_soon(self._system_side())
        if wait_init:
            await self.wait_init()

    async def _capture_clock(self):
        await Timer(CAPTURE_DELAY_PS, unit="ps")
        await Clock(self.dut.capture_clock, 8, unit="ns", impl="gpi").start()

    async def wait_init(self, limit=40000):
        start = now()
        while not (self.status.get("init_done") and not self.reset_driven
                   and not self.reset_cycles):
            if now() - start > limit:
                self.fail(f"no init_done within {limit} cycles")
            await First(RisingEdge(self.dut.initialised), Timer(limit * CYCLE_PS, unit="ps"))
            await RisingEdge(self.dut.sys_clock)
            await RisingEdge(self.dut.sys_clock)
        self.wake.clear()
        self.log.info("init_done after %d cycles, SDRAM initialised at pin cycle %s",
                      now() - start, self.model.ready_cycle)

    def reset(self, cycles, action=None):
        self.reset_cycles = cycles
        self.reset_action = action
        self.wake.set()

    # Waiting
    async def cycles(self, count):
        await Timer(count * CYCLE_PS, unit="ps")

    async def until(self, condition, limit, what, step=16):
        start = now()
        while not condition():
            if now() - start > limit:
                self.fail(f"timed out after {limit} cycles waiting for {what}")
            await Timer(step * CYCLE_PS, unit="ps")

    def quiet(self):
        return (not self.write_queue and self.write_offer is None and not self.read_queue
                and self.read_offer is None and not self.pending_reads
                and self.committed == len(self.transfers) and self.open_transfer is None)

    async def drain(self, limit=60000):
        await self.until(self.quiet, limit, "the queues to drain")
        await self.cycles(16)
        self.check_writes(final=True)
        self.check_counts()

    async def finish(self):
        self.note(not int(self.dut.ready_unregistered.value),
                  "write_ready or read_ready changed within a cycle, so it is not registered")
        problems = self.model.summary()
        if problems:
            for line in problems:
                self.log.error("sdram model: %s", line)
            raise BenchError(f"{len(self.model.violations)} SDRAM model violations: "
                             + "; ".join(problems[:4]))
        if self.errors:
            raise BenchError(f"{len(self.errors)} bench errors, first: {self.errors[0]}")
        self.log.info("no SDRAM model violations up to pin cycle %d", self.model.cycle)

    # Requests
    def write(self, address, data, mask=0xFF, last=True, gap=0):
        beat = Beat(address, data, mask, last, gap)
        self.write_queue.append(beat)
        return beat

    def transfer(self, beats, gaps=None):
        # beats: list of (beat address, data, mask)
        result = []
        for index, (address, data, mask) in enumerate(beats):
            gap = gaps[index] if gaps else 0
            result.append(self.write(address, data, mask, index == len(beats) - 1, gap))
        return result

    def line_transfer(self, line, first=0, last=7, masks=None, gap=0):
        beats = []
        for beat in range(first, last + 1):
            mask = masks[beat - first] if masks else 0xFF
            beats.append((line_beat(line, beat), self.rng.getrandbits(64), mask))
        gaps = [gap] + [0] * (len(beats) - 1)
        return self.transfer(beats, gaps)

    def read(self, line, gap=0):
        request = ReadRequest(line, self.next_tag, gap)
        self.next_tag = (self.next_tag + 1) % 16
        self.read_queue.append(request)
        return request

    # Bench memory
    def _line(self, line):
        record = self.lines.get(line)
        if record is None:
            content = bytearray()
            for beat in range(BURST):
                bank, row, column = split_beat(line_beat(line, beat))
                content += self.model.peek(bank, row, column).to_bytes(8, "little")
            record = LineRecord(content)
            self.lines[line] = record
        return record

    def _close_segment(self):
        if self.open_segment is not None:
            self.open_segment.complete = True
            self.open_segment = None

    def _accept_beat(self, beat):
        beat.accepted = self.cycle
        self.accepted_beats += 1
        if self.open_transfer is None:
            self.open_transfer = Transfer()
        transfer = self.open_transfer
        beat.transfer = transfer

        # check the beat against the rules of the write port
        if transfer.beats and beat.address != transfer.beats[-1].address + 1:
            self.write_rule(transfer, f"beat at L 0x{beat.address << 3:07X} follows 0x"
                                      f"{transfer.beats[-1].address << 3:07X} in one transfer, "
                                      f"not the next 8-byte address")
        if beat.mask == 0:
            self.write_rule(transfer, f"beat at L 0x{beat.address << 3:07X} has no byte enabled")
        transfer.beats.append(beat)
        line = beat.address >> 3
        if self.open_segment is None or self.open_segment.line != line:
            self._close_segment()
            self.open_segment = Segment(line, transfer, self.cycle)
            self._line(line).segments.append(self.open_segment)
            self.segments.append(self.open_segment)
        self.open_segment.beats[beat.address & 7] = beat
        if beat.last:
            self._close_segment()
            transfer.number = len(self.transfers)
            transfer.accepted = self.cycle
            self.transfers.append(transfer)
            self.open_transfer = None

    def _accept_read(self, request):
        request.accepted = self.cycle
        self.accepted_reads += 1
        record = self._line(request.line)
        floor = -1
        for index, segment in enumerate(record.segments):
            if segment.first_accept <= self.cycle:
                floor = index
        request.floor = floor
        self.pending_reads.append(request)

    def line_state(self, line, upto):
        return self._line_image(line, upto)[0]

    def _line_image(self, line, upto):
        # content of the line after its segments up to upto, and which bytes are defined
        record = self._line(line)
        content = bytearray(record.initial)
        defined = [True] * 64
        for segment in record.segments[:upto + 1]:
            if segment.transfer.breaks_rule:
                defined = [False] * 64
                continue
            for beat_index, beat in segment.beats.items():
                for byte in range(8):
                    if beat.mask >> byte & 1:
                        content[8 * beat_index + byte] = beat.data >> (8 * byte) & 0xFF
                        defined[8 * beat_index + byte] = True
        return bytes(content), defined

    def undefined_lines(self):
        return {segment.line for segment in self.segments if segment.transfer.breaks_rule}

    def set_apart_undefined_bursts(self):
        # Take the model's reports on the data and masks of the WRITE bursts of undefined lines out
        # of its violations, and return them. Reports on anything else stay.
        windows = []
        for index, segment in enumerate(self.segments):
            number = self.write_base + index
            if segment.transfer.breaks_rule and number < len(self.model.writes):
                start = self.model.writes[number].cycle
                windows.append((start, start + BURST))
        taken = []
        for message in self.model.violations:
            cycle, text = message.split(": ", 1)
            cycle = int(cycle.split()[1])
            pins = re.fullmatch(r"unknown value on control pins \(([0-9a-f]+)\)", text)
            masks_only = pins is not None and int(pins.group(1), 16) & ~0xFF == 0
            about_data = text.startswith("written bytes") or masks_only
            if about_data and any(start <= cycle < end for start, end in windows):
                taken.append(message)
        self.model.violations = [message for message in self.model.violations
                                 if message not in taken]
        return taken

    # Read data
    def _check_read_line(self, request):
        observed = b"".join(value.to_bytes(8, "little") for value in request.data)
        record = self._line(request.line)
        complete = [index for index, segment in enumerate(record.segments) if segment.complete]
        top = max(complete, default=-1)
        self.want(request.floor <= top,
                  f"read of line {request.line:#x} returned while its write was still open")
        for index in range(request.floor, top + 1):
            content, defined = self._line_image(request.line, index)
            if all(observed[byte] == content[byte] for byte in range(64) if defined[byte]):
                return
        expected, defined = self._line_image(request.line, request.floor)
        wrong = [byte for byte in range(64) if defined[byte] and observed[byte] != expected[byte]]
        self.fail(f"read of line {request.line:#x} (tag {request.tag}) returned wrong data in "
                  f"bytes {wrong[:12]}: got {observed.hex()} expected {expected.hex()}")

    def _read_data(self, valid, last, tag, data, data_unknown):
        reads = self.model.reads
        latency = self.read_latency
        while self.read_cursor < len(reads) and self.cycle - reads[self.read_cursor].cycle > \
                latency + BURST - 1:
            self.read_cursor += 1
        expected = None
        if self.read_cursor < len(reads):
            offset = self.cycle - reads[self.read_cursor].cycle - latency
            if 0 <= offset < BURST:
                expected = offset
        if expected is None:
            self.want(not valid, f"read_data_valid without a READ on the pins {latency} "
                                 f"cycles earlier")
            return
        command = reads[self.read_cursor]
        self.want(valid, f"no read_data_valid for beat {expected} of the READ in cycle "
                         f"{command.cycle}")
        self.want(last == (expected == BURST - 1), f"read_data_last wrong on beat {expected}")
        self.want(self.pending_reads, "read data with no read request outstanding")
        self.want(not data_unknown, "unknown bits on read_data")
        request = self.pending_reads[0]
        if expected == 0:
            bank, row, column = split_beat(line_beat(request.line, 0))
            self.want((command.bank, command.row, command.column) == (bank, row, column),
                      f"READ at bank {command.bank} row {command.row} column {command.column} "
                      f"for line {request.line:#x} (bank {bank} row {row} column {column})")
        self.want(tag == request.tag, f"read_data_tag {tag}, expected {request.tag}")
        request.data.append(data)
        if expected == BURST - 1:
            self.pending_reads.popleft()
            request.done = True
            self.completed_reads.append(request)
            self._check_read_line(request)

    # Write bursts against released lines
    def check_writes(self, final=False):
        writes = self.model.writes
        while self.write_cursor < len(writes):
            burst = writes[self.write_cursor]
            if not final and self.cycle - burst.cycle < BURST + 1:
                return
            index = self.write_cursor - self.write_base
            self.want(index < len(self.segments),
                      f"WRITE in cycle {burst.cycle} with no released line")
            segment = self.segments[index]
            self.want(segment.complete, f"WRITE in cycle {burst.cycle} for a line still open")
            if segment.transfer.breaks_rule:
                self.write_cursor += 1
                continue
            present = sorted(segment.beats)
            first, last = present[0], present[-1]
            bank, row, column = split_beat(line_beat(segment.line, first))
            self.want((burst.bank, burst.row, burst.column) == (bank, row, column),
                      f"WRITE in cycle {burst.cycle} to bank {burst.bank} row {burst.row} column "
                      f"{burst.column}, expected bank {bank} row {row} column {column}")
            self.want(burst.driven == last - first + 1,
                      f"WRITE in cycle {burst.cycle} drove {burst.driven} beats, expected "
                      f"{last - first + 1}")
            for offset, dqm, value, driven in burst.beats:
                beat = segment.beats.get(first + offset)
                expected = (~beat.mask & 0xFF) if beat else 0xFF
                if first + offset > last:
                    expected = 0xFF
                self.want(dqm == expected, f"WRITE in cycle {burst.cycle} beat {offset} dqm "
                                           f"{dqm:02x}, expected {expected:02x}")
            self.write_cursor += 1

    # Commit indication
    def _commit(self, value):
        step = (value - self.committed) % COMMIT_MODULUS
        if step == 0:
            return
        self.want(self.committed + step <= len(self.transfers),
                  f"write_committed {value} passes transfer {len(self.transfers)}, "
                  f"which is not yet accepted")
        for number in range(self.committed, self.committed + step):
            transfer = self.transfers[number]
            for beat in [] if transfer.breaks_rule else transfer.beats:
                bank, row, column = split_beat(beat.address)
                key = (bank, row, column)
                counts = self.commit_counts.setdefault(key, [0] * 8)
                for byte in range(8):
                    if beat.mask >> byte & 1:
                        counts[byte] += 1
                        done = self.model.write_count(bank, row, column, byte) - \
                            self.baseline.get(key, [0] * 8)[byte]
                        self.want(done >= counts[byte],
                                  f"write_committed passed transfer {number} before byte {byte} "
                                  f"of beat {beat.address:#x} reached the pins")
        self.commit_log.append((self.cycle, value))
        self.committed += step

    def check_counts(self):
        expected = {}
        for transfer in self.transfers:
            for beat in transfer.beats:
                key = split_beat(beat.address)
                counts = expected.setdefault(key, [0] * 8)
                for byte in range(8):
                    counts[byte] += beat.mask >> byte & 1

        # Lines that a transfer against the port rules wrote are left out.
        undefined = self.undefined_lines()
        for key in set(expected) | set(self.model.write_counts):
            bank, row, column = key
            if ((row << 12) | (bank << 10) | column) >> 3 in undefined:
                continue
            base = self.baseline.get(key, [0] * 8)
            now = self.model.write_counts.get(key, [0] * 8)
            done = [now[byte] - base[byte] for byte in range(8)]
            want = expected.get(key, [0] * 8)
            self.want(done == want, f"bank {key[0]} row {key[1]} column {key[2]} written "
                                    f"{done} times per byte, expected {want}")

    # Reset of the bench state
    def _restart(self):
        self.open_transfer = None
        self.open_segment = None
        self.transfers = []
        self.segments = []
        self.pending_reads.clear()
        self.committed = 0
        self.commit_counts = {}
        self.baseline = copy.deepcopy(self.model.write_counts)
        self.read_cursor = len(self.model.reads)
        self.write_cursor = len(self.model.writes)
        self.write_base = self.write_cursor
        for line in list(self.lines):
            del self.lines[line]

    # Pin side, once per SDRAM clock edge
    def reset_in(self, cycle):
        for start, value in reversed(self.reset_changes):
            if start <= cycle:
                return value
        return 1

    async def _sdram_side(self):
        dut = self.dut
        model = self.model
        clock = dut.sdram_clock
        drive = (0, 0)
        while True:
            if model.can_skip():
                await dut.watch.value_change
            await RisingEdge(clock)
            cycle = now()
            watch = dut.watch.value.to_unsigned()
            sample = Pins(
                cycle=cycle,
                reset=bool(self.reset_in(cycle - 1)),
                clocks_apart=watch >> 28 & 1,
                cke=watch >> 27 & 1,
                cs_n=watch >> 26 & 1,
                ras_n=watch >> 25 & 1,
                cas_n=watch >> 24 & 1,
                we_n=watch >> 23 & 1,
                ba=watch >> 21 & 3,
                addr=watch >> 8 & 0x1FFF,
                dqm=watch & 0xFF,
            )
            if watch >> 29 or drive[1] or model.drives[0][1]:
                sample.dq = dut.bus.value.to_unsigned()
                sample.floating = dut.bus_floating.value.to_unsigned()
                sample.unknown = dut.bus_unknown.value.to_unsigned()
            if watch >> 30:
                sample.pins_unknown = dut.pins_unknown.value.to_unsigned() & ~(1 << 28)
            result = model.edge(sample)
            if result != drive:
                dut.model_data.value = result[0]
                dut.model_enable.value = result[1]
                drive = result

    # Port side, once per sys_clock edge
    async def _system_side(self):
        dut = self.dut
        clock = dut.sys_clock
        in_reset = True
        first = True
        driven_write = None
        driven_read = None
        while True:
            await RisingEdge(clock)
            self.cycle = now() - 1
            status = dut.status.value.to_unsigned()
            init_done = status >> 24 & 1
            write_ready = status >> 23 & 1
            read_ready = status >> 22 & 1
            valid = status >> 21 & 1
            last = status >> 20 & 1
            tag = status >> 16 & 0xF
            committed = status & 0xFFFF
            self.status = {"init_done": init_done, "write_ready": write_ready,
                           "read_ready": read_ready, "committed": committed}
            # The first cycle of a test still shows the state that the previous test left
            if self.reset_driven and not first:
                self.note(not write_ready, "write_ready high in reset")
                self.note(not read_ready, "read_ready high in reset")
                self.note(not init_done, "init_done high in reset")
            elif self.reset_driven:
                first = False
            else:
                if in_reset:
                    self._restart()
                self.want(not int(dut.status_unknown.value), "unknown value on a port output")
                if not init_done:
                    self.want(not write_ready and not read_ready, "ready before init_done")

                # Transfers at this edge
                if self.write_offer is not None and write_ready:
                    self._accept_beat(self.write_offer)
                    self.write_offer = None
                if self.read_offer is not None and read_ready:
                    self._accept_read(self.read_offer)
                    self.read_offer = None

                data = dut.data.value.to_unsigned() if valid else 0
                self._read_data(valid, last, tag, data, valid and int(dut.data_unknown.value))
                self._commit(committed)
                self.check_writes()
            in_reset = bool(self.reset_driven)

            # Reset request
            if self.reset_cycles:
                self.reset_cycles -= 1
                if not self.reset_driven:
                    self.reset_driven = 1
                    self.reset_changes.append((self.cycle + 1, 1))
                    dut.sys_reset.value = 1
                    self.log.info("sys_reset asserted in cycle %d", self.cycle + 1)
                    if self.reset_action:
                        self.reset_action()
            elif self.reset_driven:
                self.reset_driven = 0
                self.reset_changes.append((self.cycle + 1, 0))
                dut.sys_reset.value = 0
                self.log.info("sys_reset released in cycle %d", self.cycle + 1)

            # Offer the next write beat
            if self.write_offer is None and self.write_queue:
                head = self.write_queue[0]
                if head.gap:
                    head.gap -= 1
                else:
                    self.write_offer = self.write_queue.popleft()
            offer = self.write_offer
            if offer is not driven_write:
                dut.write_valid.value = 1 if offer else 0
                if offer:
                    dut.write_address.value = offer.address
                    dut.write_data.value = offer.data
                    dut.write_mask.value = offer.mask
                    dut.write_last.value = int(offer.last)
                driven_write = offer

            # Offer the next read
            if self.read_offer is None and self.read_queue:
                head = self.read_queue[0]
                if head.gap:
                    head.gap -= 1
                else:
                    self.read_offer = self.read_queue.popleft()
            request = self.read_offer
            if request is not driven_read:
                dut.read_valid.value = 1 if request else 0
                if request:
                    dut.read_address.value = request.line
                    dut.read_tag.value = request.tag
                driven_read = request

            # Sleep through the power-up wait, in which only init_done may change
            if not self.reset_driven and not self.reset_cycles and not init_done \
                    and not self.wake.is_set():
                await First(dut.status.value_change, self.wake.wait())

    # Measurements
    def write_utilisation(self, start_cycle, end_cycle):
        bursts = [burst for burst in self.model.writes if start_cycle <= burst.cycle <= end_cycle]
        if not bursts:
            return 0.0, 0, 0
        first = bursts[0].cycle
        final = bursts[-1].cycle + bursts[-1].driven
        beats = sum(burst.driven for burst in bursts)
        return beats / (final - first), beats, final - first
