# Payload mover bench
import random
from collections import deque

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, RisingEdge

BUFFER_WORDS = 2048
MAX_PAYLOAD = 1456
CORE_PERIOD_PS = 11112
SYS_PERIOD_PS = 8000
SOURCES = ("lane0", "lane1", "discard")
LANE_DELAY = 7
MASK64 = (1 << 64) - 1


def parity(value):
    return bin(value).count("1") & 1


def channel_of(address):
    return parity((address >> 6) & 0x7F)


def local_of(address):
    return ((address >> 7) << 6) | (address & 0x3F)


def host_of(channel, local):
    upper = local >> 6
    bit6 = channel ^ parity(upper & 0x3F)
    return (upper << 7) | (bit6 << 6) | (local & 0x3F)


def words_of(length):
    return (length + 7) // 8


class Frame:
    def __init__(self, port, source, start, words, length, address, payload):
        self.port = port
        self.source = source
        self.start = start
        self.pointer = start % BUFFER_WORDS
        self.words = words
        self.length = length
        self.address = address
        self.payload = payload
        self.index = None
        self.counted_lane = source != "discard"
        self.is_move = self.counted_lane and length > 0
        self.free_end = start + words_of(length)
        self.count_cycle = None
        self.free_cycle = None
        self.dropped = False

        # expected run per channel: list of local beats in order
        self.runs = {0: [], 1: []}
        self.line_written = {}
        if self.is_move:
            first = address >> 3
            last = (address + length - 1) >> 3
            for beat in range(first, last + 1):
                self.runs[channel_of(beat << 3)].append(local_of(beat << 3) >> 3)
        self.transfer = {}
        self.transfer_cycle = {}
        self.written = None
        self.bytes_written = 0
        self.read_first = {}
        self.read_last = {}

    def beat_channel(self, k):
        return channel_of(((self.address >> 3) + k) << 3)

    def channels(self):
        return [ch for ch in (0, 1) if self.runs[ch]]


class MoverBench:
    def __init__(self, dut, seed):
        self.dut = dut
        self.random = random.Random(seed)
        self.errors = []
        self.core_cycle = 0
        self.sys_cycle = 0
        self.log = dut._log

        # stimulus knobs, changed by the tests between phases
        self.lane_rate = [1.0, 0.5]
        self.discard_rate = 0.1
        self.lane_discard_share = 0.1
        self.write_ready_rate = [0.9, 0.9]
        self.invalidate_ready_rate = 0.9
        self.foreign_rate = 0.1
        self.commit_delay = (3, 18)
        self.generate = True
        self.discard_with_length = 0.0
        self.length_choice = self.default_length

        self.frames = []
        self.write_abs = [0] * 4
        self.image = {}
        self.read_log = [[] for _ in range(4)]
        self.next_address = None
        self.in_reset = True
        self.release_core = None
        self.reset_start = 0
        self.reset_models()
        self.exercised = {"space_low": 0, "invalidate_all": 0, "foreign": 0, "ready_low": 0}

    # models that the data-path reset clears
    def reset_models(self):
        self.buffer = [[self.random.getrandbits(64) for _ in range(BUFFER_WORDS)] for _ in range(4)]
        self.freed_abs = list(self.write_abs)
        self.last_frame = [None] * 4
        self.pending = [deque() for _ in range(4)]
        self.count_queue = [deque() for _ in range(4)]
        self.outstanding = [[0, 0, 0] for _ in range(4)]
        self.preferred = [self.random.randrange(2) for _ in range(4)]
        self.pipelines = [deque(), deque(), deque()]
        self.space_history = deque([0, 0, 0], maxlen=3)
        self.frames_to_send = 0
        self.script = deque()

        self.transfer_count = [0, 0]
        self.commit_times = [[], []]
        self.committed = [0, 0]
        self.open_transfer = [None, None]
        self.foreign_left = [0, 0]
        self.foreign_end = [False, False]
        self.ready = [0, 0]
        self.read_due = {}
        self.invalidated_line = {}
        self.invalidate_all_cycle = -1
        self.lines_written = set()
        self.stream_previous = [0, 0, 0, 0]
        self.free_order = len(self.frames)
        self.beat_owner = {}

    def error(self, text):
        if len(self.errors) < 30:
            self.log.error(text)
        self.errors.append(text)

    # clocks and drivers
    async def start(self):
        dut = self.dut
        cocotb.start_soon(Clock(dut.core_clock, CORE_PERIOD_PS, unit="ps").start())
        cocotb.start_soon(Clock(dut.sys_clock, SYS_PERIOD_PS, unit="ps").start())
        for name in ("lane0", "lane1", "discard"):
            getattr(dut, f"{name}_valid" if name == "discard" else f"{name}_move_valid").value = 0
        dut.discard_length.value = 0
        # the bench's moves carry their whole address, so no popped buffer is added
        for lane in ("lane0", "lane1"):
            getattr(dut, f"{lane}_move_pop").value = 0
            getattr(dut, f"{lane}_pop_buffer").value = 0
        dut.read_data.value = 0
        dut.write_ready_a.value = 0
        dut.write_ready_b.value = 0
        dut.sdram_last_accepted.value = 0
        dut.sdram_committed_a.value = 0
        dut.sdram_committed_b.value = 0
        dut.invalidate_ready.value = 0
        dut.core_reset.value = 1
        dut.sys_reset.value = 1
        self.in_reset = True
        cocotb.start_soon(self.core_loop())
        cocotb.start_soon(self.sys_loop())
        await self.reset(20)

    async def reset(self, cycles, first_cycle=()):
        dut = self.dut
        self.in_reset = True
        self.reset_start = self.core_cycle
        dut.core_reset.value = 1
        dut.sys_reset.value = 1
        for _ in range(cycles):
            await RisingEdge(dut.core_clock)
        for frame in self.frames:
            if frame.free_cycle is None:
                frame.dropped = True
        self.reset_models()

        # release sys125 first so the crossing is out of reset when moves arrive
        await FallingEdge(dut.sys_clock)
        if self.value(dut.stream_committed) != 0:
            self.error("stream_committed is not 0 at the end of reset")
        await RisingEdge(dut.sys_clock)
        dut.sys_reset.value = 0
        self.release_core = list(first_cycle)
        while self.in_reset:
            await RisingEdge(dut.core_clock)

    def field(self, handle, width, number):
        text = str(handle.value)
        low = width * number
        bits = text[len(text) - low - width:len(text) - low]
        try:
            return int(bits, 2)
        except ValueError:
            self.error(f"{handle._name} field {number} is {bits} when in use")
            return 0

    def value(self, handle):
        try:
            return int(handle.value)
        except ValueError:
            self.error(f"{handle._name} is {handle.value} outside reset")
            return 0

    # core90 side: lanes with an 8-stage pipeline and the arbiter's discards
    async def core_loop(self):
        dut = self.dut
        lane_ports = [
            (dut.lane0_move_valid, dut.lane0_move_port, dut.lane0_move_frame_pointer,
             dut.lane0_move_length, dut.lane0_move_address),
            (dut.lane1_move_valid, dut.lane1_move_port, dut.lane1_move_frame_pointer,
             dut.lane1_move_length, dut.lane1_move_address),
        ]
        while True:
            await FallingEdge(dut.core_clock)
            if self.in_reset:
                if self.core_cycle > self.reset_start + 2 and str(dut.move_space.value) != "0":
                    self.error(f"core cycle {self.core_cycle}: move_space is {dut.move_space.value} in reset")
                space = 0
            else:
                space = self.value(dut.move_space)
            self.space_history.append(space)
            self.exercised["space_low"] += not space

            await RisingEdge(dut.core_clock)
            self.core_cycle += 1
            if self.release_core is not None:
                dut.core_reset.value = 0
                self.in_reset = False
                self.first_frames = [self.inject(port, lane, length, address, self.core_cycle)
                                     for port, lane, length, address in self.release_core]
                self.release_core = None
            emitted = self.core_step()
            for lane in (0, 1):
                frame = emitted[lane]
                valid, port, pointer, length, address = lane_ports[lane]
                valid.value = 1 if frame else 0
                if frame:
                    port.value = frame.port
                    pointer.value = frame.pointer
                    length.value = frame.length
                    address.value = frame.address
            frame = emitted[2]
            dut.discard_valid.value = 1 if frame else 0
            if frame:
                dut.discard_port.value = frame.port
                dut.discard_frame_pointer.value = frame.pointer
                dut.discard_length.value = frame.length

    def core_step(self):
        cycle = self.core_cycle
        if self.in_reset:
            return [None, None, None]
        if self.script:
            self.issue_script(cycle)
        elif self.generate and self.frames_to_send > 0:
            self.issue(cycle)

        # emit what leaves stage W this cycle, in table order
        emitted = [None, None, None]
        for number in range(3):
            pipeline = self.pipelines[number]
            if pipeline and pipeline[0][0] <= cycle:
                frame = pipeline.popleft()[1]
                emitted[number] = frame
        for number, frame in enumerate(emitted):
            if frame is None:
                continue
            self.outstanding[frame.port][number] -= 1
            frame.index = len(self.frames)
            self.frames.append(frame)
            self.pending[frame.port].append(frame)
            if frame.counted_lane:
                self.count_queue[frame.port].append(frame)
            if frame.is_move:
                for beat in range(frame.address >> 3, ((frame.address + frame.length - 1) >> 3) + 1):
                    self.beat_owner.setdefault(beat, []).append(frame)
        return emitted

    def issue_script(self, cycle):
        port, number, length, address = self.script[0]
        gate = self.space_history[-2] if number == 2 else self.space_history[-1]
        if not gate or any(self.outstanding[port][other] for other in range(3) if other != number):
            return
        frame = self.new_frame(port, number, length, address)
        if frame is None:
            return
        self.script.popleft()
        self.outstanding[port][number] += 1
        self.pipelines[number].append((cycle + (0 if number == 2 else LANE_DELAY), frame))

    def issue(self, cycle):
        history = self.space_history
        lane_gate = history[-1]
        discard_gate = history[-2]
        busy_ports = set()
        for number in range(3):
            gate = discard_gate if number == 2 else lane_gate
            rate = self.discard_rate if number == 2 else self.lane_rate[number]
            if not gate or self.frames_to_send <= 0 or self.random.random() >= rate:
                continue
            ports = [p for p in range(4) if p not in busy_ports and self.preferred[p] == number
                     and all(self.outstanding[p][other] == 0 for other in range(3) if other != number)]
            if not ports:
                continue
            port = self.random.choice(ports)
            frame = self.new_frame(port, number)
            if frame is None:
                continue
            busy_ports.add(port)
            self.outstanding[port][number] += 1
            delay = 0 if number == 2 else LANE_DELAY
            self.pipelines[number].append((cycle + delay, frame))
            self.frames_to_send -= 1
            if self.random.random() < 0.3:
                pick = self.random.random()
                self.preferred[port] = 2 if pick < self.discard_rate else (0 if pick < 0.55 else 1)

    def default_length(self):
        pick = self.random.random()
        if pick < 0.3:
            return self.random.randint(1, 24)
        if pick < 0.7:
            return self.random.randint(25, 300)
        return self.random.randint(301, MAX_PAYLOAD)

    def inject(self, port, number, length, address, cycle):
        frame = self.new_frame(port, number, length, address)
        if frame is None:
            self.error(f"no buffer space for the injected frame of port {port}")
            return None
        self.outstanding[port][number] += 1
        self.pipelines[number].append((cycle, frame))
        return frame

    def new_frame(self, port, number, forced_length=None, forced_address=None):
        source = SOURCES[number]
        length = forced_length if forced_length is not None else self.length_choice()
        gap = 0
        if forced_length is not None:
            words = words_of(length)
            move_length = length
        elif number == 2:
            stored = self.random.random() < self.discard_with_length
            words = words_of(length) if stored else 0
            move_length = length if stored else 0
        elif self.random.random() < self.lane_discard_share:
            words = words_of(length)
            move_length = 0
        else:
            words = words_of(length)
            move_length = length

        # a frame after a lane discard may start anywhere after it
        previous = self.last_frame[port]
        if previous is not None and previous.source != "discard" and previous.length == 0:
            gap = self.random.randint(0, 3)
        start = self.write_abs[port] + gap
        if start + words - self.freed_abs[port] > BUFFER_WORDS:
            return None

        payload = b""
        for word in range(words):
            value = self.random.getrandbits(64)
            self.buffer[port][(start + word) % BUFFER_WORDS] = value
            payload += value.to_bytes(8, "little")
        payload = payload[:move_length]
        address = self.new_address(move_length) if move_length and number != 2 else 0
        if forced_address is not None:
            address = forced_address
        self.write_abs[port] = start + words
        frame = Frame(port, source, start, words, move_length, address, payload)
        self.last_frame[port] = frame
        return frame

    def new_address(self, length):
        # destinations never overlap, and neighbours often share a beat or a line
        if self.next_address is None or self.random.random() < 0.08 \
                or self.next_address + length + 256 >= (1 << 29):
            self.next_address = self.random.randrange(0, (1 << 29) - 65536)
        address = self.next_address
        self.next_address = address + length + self.random.choice([0, 0, 1, 3, 8, 40, 64, 200])
        return address

    # sys125 side: port buffers, two write ports, commits, invalidations
    async def sys_loop(self):
        dut = self.dut
        ready_handles = (dut.write_ready_a, dut.write_ready_b)
        write_handles = (
            (dut.write_valid_a, dut.write_address_a, dut.write_data_a, dut.write_mask_a, dut.write_last_a),
            (dut.write_valid_b, dut.write_address_b, dut.write_data_b, dut.write_mask_b, dut.write_last_b),
        )
        committed_handles = (dut.sdram_committed_a, dut.sdram_committed_b)
        while True:
            await RisingEdge(dut.sys_clock)
            self.sys_cycle += 1
            cycle = self.sys_cycle
            sys_reset = int(dut.sys_reset.value)

            # commits in order, a random delay after the last beat
            for ch in (0, 1):
                times = self.commit_times[ch]
                while self.committed[ch] < len(times) and times[self.committed[ch]] <= cycle:
                    self.committed[ch] += 1
                committed_handles[ch].value = self.committed[ch] & 0xFFFF

            # port buffer data two cycles after the address
            data = 0
            due = self.read_due.pop(cycle, {})
            for port in range(4):
                word = due.get(port)
                value = word if word is not None else self.random.getrandbits(64)
                data |= value << (64 * port)
            dut.read_data.value = data
            dut.sdram_last_accepted.value = 0

            # write ready, with transfers of another master in between
            for ch in (0, 1):
                self.foreign_end[ch] = False
                if sys_reset:
                    self.ready[ch] = 0
                elif self.foreign_left[ch] > 0:
                    self.foreign_left[ch] -= 1
                    self.ready[ch] = 0
                    self.foreign_end[ch] = self.foreign_left[ch] == 0
                elif self.open_transfer[ch] is None and self.random.random() < self.foreign_rate / 8:
                    self.foreign_left[ch] = self.random.randint(1, 3)
                    self.ready[ch] = 0
                    self.foreign_left[ch] -= 1
                    self.foreign_end[ch] = self.foreign_left[ch] == 0
                else:
                    self.ready[ch] = 1 if self.random.random() < self.write_ready_rate[ch] else 0
                    self.exercised["ready_low"] += not self.ready[ch]
                ready_handles[ch].value = self.ready[ch]
            self.invalidate_ready = 0 if sys_reset else int(self.random.random() < self.invalidate_ready_rate)
            dut.invalidate_ready.value = self.invalidate_ready

            await FallingEdge(dut.sys_clock)
            if sys_reset:
                if self.core_cycle > self.reset_start + 2 and str(dut.free_valid.value) != "0000":
                    self.error(f"sys cycle {cycle}: free_valid is {dut.free_valid.value} in reset")
                continue

            # write beats accepted at the next edge
            accepted = 0
            for ch in (0, 1):
                valid, address, wdata, mask, last = write_handles[ch]
                if self.foreign_end[ch]:
                    accepted |= 1 << ch
                    self.add_transfer(ch, cycle)
                    self.exercised["foreign"] += 1
                if self.value(valid) and self.ready[ch]:
                    is_last = self.value(last)
                    mask_value = self.value(mask)
                    self.beat(ch, cycle, self.value(address), self.beat_data(wdata, mask_value, cycle),
                              mask_value, is_last)
                    if is_last:
                        accepted |= 1 << ch
            dut.sdram_last_accepted.value = accepted

            # port buffer reads
            enables = self.value(dut.read_enable)
            if enables:
                slot = self.read_due.setdefault(cycle + 2, {})
                for port in range(4):
                    if enables >> port & 1:
                        word = self.field(dut.read_address, 11, port)
                        slot[port] = self.buffer[port][word]
                        self.check_read(port, word, cycle)

            # invalidations
            if self.invalidate_ready and self.value(dut.invalidate_valid):
                if self.value(dut.invalidate_all):
                    self.invalidate_all_cycle = cycle
                    self.exercised["invalidate_all"] += 1
                else:
                    line = self.value(dut.invalidate_line)
                    if line not in self.lines_written:
                        self.error(f"sys cycle {cycle}: invalidation of line {line << 6:#x} that was never written")
                    self.invalidated_line[line] = cycle

            # retirements
            counts = self.value(dut.stream_committed)
            for port in range(4):
                value = (counts >> (16 * port)) & 0xFFFF
                step = (value - self.stream_previous[port]) & 0xFFFF
                for _ in range(step):
                    self.count(port, cycle)
                self.stream_previous[port] = value
            frees = self.value(dut.free_valid)
            if frees:
                for port in range(4):
                    if frees >> port & 1:
                        self.free(port, self.field(dut.free_pointer, 11, port), cycle)

    def beat_data(self, handle, mask, cycle):
        # bytes that are not enabled may be unknown
        text = str(handle.value)
        data = 0
        for byte in range(8):
            if mask >> byte & 1:
                bits = text[56 - 8 * byte:64 - 8 * byte]
                try:
                    data |= int(bits, 2) << (8 * byte)
                except ValueError:
                    self.error(f"sys cycle {cycle}: {handle._name} byte {byte} is {bits} and enabled")
        return data

    def add_transfer(self, ch, cycle):
        low, high = self.commit_delay
        previous = self.commit_times[ch][-1] if self.commit_times[ch] else 0
        self.commit_times[ch].append(max(previous, cycle + self.random.randint(low, high)))
        self.transfer_count[ch] += 1

    def beat(self, ch, cycle, local_beat, data, mask, last):
        name = "AB"[ch]
        if mask == 0:
            self.error(f"sys cycle {cycle}: channel {name} beat at {local_beat << 3:#x} has no byte enabled")
        transfer = self.open_transfer[ch]
        if transfer is not None and local_beat != transfer["next"]:
            self.error(f"sys cycle {cycle}: channel {name} beat at local {local_beat << 3:#x} "
                       f"does not follow {(transfer['next'] - 1) << 3:#x}")
        host_beat = host_of(ch, local_beat << 3) >> 3
        owners = self.beat_owner.get(host_beat, [])
        if transfer is None:
            transfer = {"next": local_beat, "frame": None, "beats": 0}
            self.open_transfer[ch] = transfer
        transfer["next"] = local_beat + 1
        transfer["beats"] += 1

        # every enabled byte against the expected image
        for byte in range(8):
            if not mask >> byte & 1:
                continue
            address = (host_beat << 3) + byte
            owner = None
            for frame in owners:
                if frame.address <= address < frame.address + frame.length and not frame.dropped:
                    owner = frame
            if owner is None:
                self.error(f"sys cycle {cycle}: channel {name} writes host byte {address:#x} of no move")
                continue
            if transfer["frame"] is None:
                transfer["frame"] = owner
                if ch in owner.transfer:
                    self.error(f"sys cycle {cycle}: move {owner.index} gets a second transfer on channel {name}")
                owner.transfer[ch] = None
            elif transfer["frame"] is not owner:
                self.error(f"sys cycle {cycle}: channel {name} transfer mixes moves "
                           f"{transfer['frame'].index} and {owner.index}")
            value = (data >> (8 * byte)) & 0xFF
            offset = address - owner.address
            if owner.written is None:
                owner.written = bytearray(owner.length)
            if owner.written[offset]:
                self.error(f"sys cycle {cycle}: host byte {address:#x} of move {owner.index} written twice")
            owner.written[offset] = 1
            owner.bytes_written += 1
            self.image[address] = value
            if value != owner.payload[offset]:
                self.error(f"sys cycle {cycle}: host byte {address:#x} of move {owner.index} is {value:#04x}, "
                           f"expected {owner.payload[offset]:#04x} (port {owner.port}, shift {owner.address & 7})")
            line = address >> 6
            owner.line_written[line] = cycle
            self.lines_written.add(line)

        if last:
            frame = transfer["frame"]
            if frame is not None:
                frame.transfer[ch] = self.transfer_count[ch]
                if transfer["beats"] != len(frame.runs[ch]) or transfer["next"] - transfer["beats"] != frame.runs[ch][0]:
                    self.error(f"sys cycle {cycle}: move {frame.index} channel {name} transfer has "
                               f"{transfer['beats']} beats from local {(transfer['next'] - transfer['beats']) << 3:#x}, "
                               f"expected {len(frame.runs[ch])} from {frame.runs[ch][0] << 3:#x}")
                frame.transfer_cycle[ch] = cycle
            self.add_transfer(ch, cycle)
            self.open_transfer[ch] = None

    def check_read(self, port, word, cycle):
        for frame in self.pending[port]:
            if not frame.is_move:
                continue
            offset = (word - frame.pointer) % BUFFER_WORDS
            if offset > frame.words:
                continue

            # attribute the read to a channel where only one run needs the word
            if offset < frame.words:
                shift = frame.address & 7
                beats = len(frame.runs[0]) + len(frame.runs[1])
                users = {frame.beat_channel(offset)} if offset < beats else set()
                if shift and offset + 1 < beats:
                    users.add(frame.beat_channel(offset + 1))
                if len(users) == 1:
                    ch = users.pop()
                    frame.read_first.setdefault(ch, cycle)
                    frame.read_last[ch] = cycle
                    self.read_log[port].append((cycle, frame.index, ch))
            return
        self.error(f"sys cycle {cycle}: port {port} word {word} is read but holds no pending move")

    def committed_by(self, frame, cycle):
        # every transfer of the frame committed and every line invalidated
        for ch in frame.channels():
            number = frame.transfer.get(ch)
            if number is None:
                return f"channel {'AB'[ch]} transfer not finished"
            if number >= self.committed[ch]:
                return f"channel {'AB'[ch]} transfer {number} not committed (write_committed {self.committed[ch]})"
        if frame.is_move and frame.bytes_written != frame.length:
            return f"only {frame.bytes_written} of {frame.length} bytes written"
        for line, written in frame.line_written.items():
            if max(self.invalidated_line.get(line, -1), self.invalidate_all_cycle) < written:
                return f"line {line << 6:#x} not invalidated"
        return None

    def count(self, port, cycle):
        queue = self.count_queue[port]
        if not queue:
            self.error(f"sys cycle {cycle}: stream_committed of port {port} counts a lane move that was never issued")
            return
        frame = queue.popleft()
        frame.count_cycle = cycle
        problem = self.committed_by(frame, cycle)
        if problem:
            self.error(f"sys cycle {cycle}: port {port} counts move {frame.index} early: {problem}")

    def free(self, port, pointer, cycle):
        pending = self.pending[port]
        if not pending:
            self.error(f"sys cycle {cycle}: port {port} freed to {pointer} with no frame pending")
            return
        frame = pending.popleft()
        frame.free_cycle = cycle
        expected = frame.free_end % BUFFER_WORDS
        if pointer != expected:
            self.error(f"sys cycle {cycle}: port {port} frame {frame.index} ({frame.source}, length {frame.length}) "
                       f"freed to {pointer}, expected {expected}")
        if frame.index != self.free_order:
            self.error(f"sys cycle {cycle}: frame {frame.index} retired before frame {self.free_order}")
        self.free_order = max(self.free_order, frame.index + 1)
        while self.free_order < len(self.frames) and self.frames[self.free_order].free_cycle is not None:
            self.free_order += 1
        if frame.counted_lane and frame.count_cycle is None:
            self.error(f"sys cycle {cycle}: port {port} frame {frame.index} freed before it was counted")
        problem = self.committed_by(frame, cycle)
        if problem:
            self.error(f"sys cycle {cycle}: port {port} frame {frame.index} freed early: {problem}")

        # reuse the freed words, and spoil them so a late read shows
        for absolute in range(self.freed_abs[port], frame.free_end):
            self.buffer[port][absolute % BUFFER_WORDS] = 0xDEAD0000DEAD0000 | absolute
        self.freed_abs[port] = max(self.freed_abs[port], frame.free_end)

    # test helpers
    async def run_frames(self, count, limit_cycles):
        self.frames_to_send += count
        start = self.sys_cycle
        while self.frames_to_send > 0 or self.script or any(self.pipelines):
            await RisingEdge(self.dut.sys_clock)
            if self.sys_cycle - start > limit_cycles:
                self.error(f"{self.frames_to_send} frames still unsent after {limit_cycles} sys125 cycles")
                return

    async def drain(self, limit_cycles):
        start = self.sys_cycle
        while True:
            await RisingEdge(self.dut.sys_clock)
            waiting = [f for f in self.frames if f.free_cycle is None and not f.dropped]
            if not waiting and not self.script and not any(self.pipelines):
                return
            if self.sys_cycle - start > limit_cycles:
                frame = waiting[0]
                self.error(f"frame {frame.index} (port {frame.port}, {frame.source}, length {frame.length}) "
                           f"not retired {limit_cycles} sys125 cycles into the drain")
                return

    def final_checks(self):
        frames = [f for f in self.frames if not f.dropped]
        for frame in frames:
            if frame.is_move and frame.bytes_written != frame.length:
                self.error(f"move {frame.index} wrote {frame.bytes_written} of {frame.length} bytes")

        # no port buffer read by both channels at once
        overlaps = 0
        for port in range(4):
            intervals = {}
            for cycle, index, ch in self.read_log[port]:
                first, last = intervals.get((index, ch), (cycle, cycle))
                intervals[(index, ch)] = (min(first, cycle), max(last, cycle))
            runs = sorted((first, last, index, ch) for (index, ch), (first, last) in intervals.items())
            for number, (first, last, index, ch) in enumerate(runs):
                for other_first, other_last, other_index, other_ch in runs[number + 1:]:
                    if other_first > last:
                        break
                    if other_ch != ch:
                        overlaps += 1
                        self.error(f"port {port} read by channel {'AB'[ch]} (move {index}, cycles {first}-{last}) "
                                   f"and channel {'AB'[other_ch]} (move {other_index}, cycles {other_first}-{other_last})")

        self.log.info(f"reads: {sum(len(log) for log in self.read_log)} attributed, "
                      f"{overlaps} overlaps of the two channels on one port")

        # the written image against the moves
        expected = 0
        for frame in frames:
            if frame.is_move:
                for offset in range(frame.length):
                    address = frame.address + offset
                    expected += 1
                    if self.image.get(address) != frame.payload[offset]:
                        self.error(f"image byte {address:#x} differs from move {frame.index}")
                        break
        counted = sum(1 for f in frames if f.counted_lane)
        self.log.info(f"image: {expected} bytes of {sum(f.is_move for f in frames)} moves match, "
                      f"{counted} lane moves counted, {len(frames)} frames freed")
        return frames
