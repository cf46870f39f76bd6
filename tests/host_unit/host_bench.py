# Host target unit bench
import collections
import logging
import os
import random

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import ClockCycles, RisingEdge, Timer
from cocotb.utils import get_sim_time

from host_bus_model import HostBus

SEED = int(os.environ.get("HOST_SEED", "1"))
REGISTERS = 0x2000_0000
MASK64 = (1 << 64) - 1

# Global registers
ID = 0x000
VERSION = 0x004
CAPS = 0x008
SCRATCH = 0x00C
CONTROL = 0x010
STATUS = 0x014
TIME_US = 0x018
INT_STATUS = 0x020
INT_ENABLE = 0x024
TICK_DIV = 0x040
MSG_TIMEOUT = 0x044
IDLE_TIMEOUT = 0x048
ACK_COUNT = 0x04C
ACK_TIME = 0x050
TRANSPORT_CONTROL = 0x054
CMD = 0x060
CMD_STATUS = 0x064
CMD_CONTEXT0 = 0x068
ECC_INJECT = 0x080
ECC_CORRECTED = 0x084
ECC_UNCORRECTED = 0x088
ERRLOG_STATUS = 0x090
ERRLOG_LOST = 0x094
ERRLOG_HEAD0 = 0x098
ERRLOG_POP = 0x0A0

# Queue registers, offsets inside a queue's block
QUEUE_CONFIG = 0x00
QUEUE_STATUS = 0x04
DRING_BASE = 0x08
CRING_BASE = 0x0C
DRING_PRODUCER = 0x10
DRING_CONSUMER = 0x14
CRING_CONSUMER = 0x18
CRING_PRODUCER = 0x1C
INT_MODERATION = 0x20
NO_BUFFER_NAKS = 0x28
RING_FULL_NAKS = 0x2C

# Error log codes
ECC_CORRECTED_CODE = 1
ECC_UNCORRECTED_CODE = 2
RX_CLOCK_LOST_CODE = 3
BUS_WRAP = 6
BUS_LONG = 7
BUS_PARTIAL = 8
BUS_UNMAPPED = 9
DOORBELL = 10
CONFIG_LOCKED = 11
CMD_OVERRUN = 12

# STATUS and INT_STATUS bits
DATAPATH_READY_BIT = 1 << 7
STATS_READY_BIT = 1 << 12
INT_ERRLOG = 1 << 24
INT_CMD_DONE = 1 << 25
INT_DATAPATH_READY = 1 << 28
INT_HOST_IF_RESET = 1 << 30

# Command opcodes and results
OPEN, CLOSE, READ, FORCE_CLOSE = range(4)
DONE, RETRY, REFUSED, NOT_READY = range(4)

HOST_PERIOD = 10_000
SYS_PERIOD = 8_000
CORE_PERIOD = 11_112

# Shortened start-up of the models around the target
SDRAM_POWER_UP = 250
CONTEXT_CLEAR = 300

RESETS = ("device_reset", "interface_reset", "datapath_reset_host", "sys_reset", "core_reset")


def queue_register(queue, offset):
    return 0x400 + 0x40 * queue + offset


def channel_of(address):
    return bin((address >> 6) & 0x7F).count("1") & 1


def channel_address(address):
    return ((address >> 7) << 6) | (address & 0x3F)


def host_address(channel, local):
    # Invert the channel map: A[28:7] = L[27:6], A[5:0] = L[5:0], A[6] from the parity.
    upper = local >> 6
    base = (upper << 7) | (local & 0x3F)
    parity = bin(upper & 0x3F).count("1") & 1
    return base | ((parity ^ channel) << 6)


def merge(old, data, mask):
    for lane in range(8):
        if mask >> lane & 1:
            old = (old & ~(0xFF << 8 * lane)) | (data & (0xFF << 8 * lane))
    return old


def pattern(address, salt=0):
    value = (address * 0x9E37_79B9_7F4A_7C15 + salt * 0xD1B5_4A32_D192_ED03) & MASK64
    return value ^ (value >> 29)


class BenchError(AssertionError):
    pass


class SdramPorts:
    """Write and read ports of the two controllers as host_target sees them."""

    def __init__(self, dut, bench):
        self.dut = dut
        self.bench = bench
        self.random = random.Random(SEED * 7 + 1)
        self.memory = {}
        self.cycle = 0
        self.write_rate = 0.8
        self.read_rate = 0.7
        self.other_rate = 0.05
        self.commit_delay = (10, 60)
        self.read_latency = (8, 30)
        self.stall_writes_until = 0
        self.stall_reads_until = 0
        self.hold_reads = False
        self.foreign_beats = True
        self.in_reset = True
        self.reset_transfers()
        self.pending_others = collections.deque()
        self.invalidations = collections.deque()
        self.invalidations_accepted = []
        self.invalidation_times = []
        self.handshakes = []
        self.stale_beats = collections.defaultdict(list)
        self.previous = {}
        self.changed = {}
        self.most_in_flight = [0, 0]
        self.accepted = []
        self.line_reads = []

    def reset_transfers(self):
        self.transfers = [0, 0]
        self.committed = [0, 0]
        self.commit_times = [[], []]
        self.commit_due = [collections.deque(), collections.deque()]
        self.read_queue = [collections.deque(), collections.deque()]
        self.open_transfer = None
        self.host_transfer_beats = []
        self.write_ready_driven = False
        self.read_ready_driven = False
        self.others_driven = [0, 0]
        self.invalidation_driven = False

    # Actions for the tests

    def lines_in_flight(self):
        return [entry[3] for queue in self.read_queue for entry in queue if entry[2] == 0]

    def other_write(self, address, beats, masks=None, record=False):
        self.pending_others.append((address, beats, masks or [0xFF] * len(beats), record))

    def invalidate(self, line=None, every=False):
        self.invalidations.append((every, line or 0))

    def store(self, address, value):
        self.previous[address] = self.memory.get(address, 0)
        self.changed[address] = self.cycle
        self.memory[address] = value

    # Outcomes of the read ordering rule

    def check_served(self, address, data, cycles):
        now = get_sim_time("ps")
        start = now - cycles[-1] * HOST_PERIOD
        for index, value in enumerate(data):
            beat = address_of_beat(address, index)
            served = now - (cycles[-1] - cycles[index]) * HOST_PERIOD

            # no beat of a read in flight at a handshake of its line after it
            current = self.memory.get(beat, 0)
            for handshake_time, stale in self.stale_beats.get(beat, ()):
                if served > handshake_time and value == stale and value != current:
                    self.fail(f"beat 0x{value:016X} at 0x{beat:08X} served "
                              f"{(served - handshake_time) / HOST_PERIOD:.1f} host100 cycles after the "
                              f"handshake of its line comes from a line read that was in flight at it")

            # the old line never 24 host100 cycles after a handshake
            for cycle, handshake_time, every, line in reversed(self.handshakes):
                if handshake_time + 24 * HOST_PERIOD > start or not (every or line == beat >> 6):
                    continue
                if (self.changed.get(beat, cycle + 1) <= cycle and value != current
                        and value == self.previous[beat]):
                    self.fail(f"read {(start - handshake_time) / HOST_PERIOD:.1f} host100 cycles after "
                              f"the handshake returned the old 0x{value:016X} at 0x{beat:08X}, the line "
                              f"holds 0x{current:016X}")
                break

    # One sys125 cycle

    async def run(self):
        dut = self.dut
        clock_edge = RisingEdge(dut.sys_clock)
        while True:
            await clock_edge
            self.cycle += 1
            self.in_reset = dut.sys_reset.value == 1
            if self.in_reset:
                self.reset_transfers()
                dut.write_ready.value = 0
                dut.read_ready.value = 0
                dut.other_last.value = 0
                dut.read_data_valid_a.value = 0
                dut.read_data_valid_b.value = 0
                dut.invalidate_valid.value = 0
                dut.record_written.value = 0
                continue
            self.sample_ports()
            self.drive_ports()

    def sample_ports(self):
        dut = self.dut

        # write port, a beat at this edge
        if dut.write_valid.value == 1 and self.write_ready_driven:
            self.take_write(int(dut.write_channel.value), dut.write_address.value.to_unsigned(),
                            dut.write_data.value.to_unsigned(), dut.write_mask.value.to_unsigned(),
                            dut.write_last.value == 1)

        # transfers of the other masters
        for channel in (0, 1):
            if self.others_driven[channel]:
                self.number_transfer(channel)

        # reads accepted before this edge whose beats are not all delivered
        earlier_reads = [entry for channel in (0, 1) for entry in self.read_queue[channel]]

        # line reads
        if dut.read_valid.value == 1 and self.read_ready_driven:
            channel = int(dut.read_channel.value)
            local = dut.read_address.value.to_unsigned() << 6
            tag = dut.read_tag.value.to_unsigned()
            if tag != 0:
                self.fail(f"line read with read_tag {tag}, the target always sends 0")
            address = host_address(channel, local)
            if channel_of(address) != channel:
                self.fail(f"line read of 0x{address:08X} on channel {channel}")
            beats = [self.memory.get(address + 8 * beat, 0) for beat in range(8)]
            in_flight = len(self.read_queue[channel])
            if in_flight >= 4:
                self.fail(f"line read of 0x{address:08X} accepted on channel {channel} while {in_flight} "
                          f"earlier reads still have beats to return, at most four may be in flight")
            self.most_in_flight[channel] = max(self.most_in_flight[channel], in_flight + 1)
            delay = self.random.randint(*self.read_latency)
            self.read_queue[channel].append([self.cycle + delay, beats, 0, address])
            self.line_reads.append((self.cycle, address >> 6))

        # invalidation handshake
        # Record the beats of every earlier read of the line that the model has not yet delivered, because
        # none of them may be served after the handshake. A read delivered whole before the handshake may
        # still wait ahead of the crossing, but its beats cannot be told from a line held before.
        if self.invalidation_driven and self.dut.invalidate_ready.value == 1:
            every, line = self.invalidations.popleft()
            now = get_sim_time("ps")
            self.invalidations_accepted.append((self.cycle, (every, line)))
            self.invalidation_times.append(now)
            self.handshakes.append((self.cycle, now, every, line & 0x7F_FFFF))
            for entry in earlier_reads:
                if every or entry[3] >> 6 == line & 0x7F_FFFF:
                    for index, value in enumerate(entry[1]):
                        self.stale_beats[entry[3] + 8 * index].append((now, value))

    def take_write(self, channel, local_beat, data, mask, last):
        local = local_beat << 3
        address = host_address(channel, local)
        if mask == 0:
            self.fail(f"write beat with no byte enabled at 0x{address:08X}")
        if channel_of(address) != channel:
            self.fail(f"write beat of 0x{address:08X} on channel {channel}")
        if self.open_transfer is not None:
            open_channel, next_address = self.open_transfer
            if open_channel != channel or next_address != address or address % 64 == 0:
                self.fail(f"write beat at 0x{address:08X} on channel {channel} breaks the transfer "
                          f"that expects 0x{next_address:08X} on channel {open_channel}")
        self.store(address, merge(self.memory.get(address, 0), data, mask))
        self.accepted.append([self.cycle, channel, address, data, mask, None])
        self.host_transfer_beats.append(self.accepted[-1])
        self.open_transfer = None if last else (channel, address + 8)
        if last:
            number = self.number_transfer(channel)
            for beat in self.host_transfer_beats:
                beat[5] = (channel, number)
            self.host_transfer_beats = []

    def number_transfer(self, channel):
        number = self.transfers[channel]
        self.transfers[channel] += 1
        low, high = self.commit_delay
        due = self.cycle + self.random.randint(low, high)
        if self.commit_due[channel]:
            due = max(due, self.commit_due[channel][-1])
        self.commit_due[channel].append(due)
        return number

    def drive_ports(self):
        dut = self.dut
        chance = self.random.random

        # commits in order, at most one per cycle
        for channel in (0, 1):
            due = self.commit_due[channel]
            if due and due[0] <= self.cycle:
                due.popleft()
                self.committed[channel] += 1
                self.commit_times[channel].append(get_sim_time("ns"))
        dut.sdram_committed_a.value = self.committed[0] & 0xFFFF
        dut.sdram_committed_b.value = self.committed[1] & 0xFFFF

        # write ready, or a transfer of another master in its place
        ready = self.cycle >= self.stall_writes_until and chance() < self.write_rate
        others = [0, 0]
        record = None
        if not ready and self.pending_others and self.open_transfer is None:
            address, beats, masks, is_record = self.pending_others.popleft()
            for index, data in enumerate(beats):
                beat = address + 8 * index
                self.store(beat, merge(self.memory.get(beat, 0), data, masks[index]))
            others[channel_of(address)] = 1
            if is_record:
                record = address
        elif not ready and self.foreign_beats and chance() < self.other_rate:
            others[self.random.randint(0, 1)] = 1
        self.write_ready_driven = ready
        self.others_driven = others
        dut.write_ready.value = int(ready)
        dut.other_last.value = others[0] | others[1] << 1
        if record is None:
            dut.record_written.value = 0
        else:
            dut.record_written.value = 1
            dut.record_channel.value = channel_of(record)
            dut.record_address.value = channel_address(record) >> 6

        # line read ready
        self.read_ready_driven = self.cycle >= self.stall_reads_until and chance() < self.read_rate
        dut.read_ready.value = int(self.read_ready_driven)

        # read data in request order, other tags in the gaps
        for channel, valid, data, tag in ((0, dut.read_data_valid_a, dut.read_data_a, dut.read_data_tag_a),
                                          (1, dut.read_data_valid_b, dut.read_data_b, dut.read_data_tag_b)):
            queue = self.read_queue[channel]
            head = queue[0] if queue else None
            if head and (head[2] > 0 or (head[0] <= self.cycle and not self.hold_reads)):
                valid.value = 1
                data.value = head[1][head[2]]
                tag.value = 0
                head[2] += 1
                if head[2] == 8:
                    queue.popleft()
            elif self.foreign_beats and chance() < 0.05:
                valid.value = 1
                data.value = self.random.getrandbits(64)
                tag.value = self.random.randint(1, 15)
            else:
                valid.value = 0

        # mover invalidations
        self.invalidation_driven = bool(self.invalidations)
        dut.invalidate_valid.value = int(self.invalidation_driven)
        if self.invalidations:
            every, line = self.invalidations[0]
            dut.invalidate_all.value = int(every)
            dut.invalidate_line.value = line & 0x7F_FFFF

    def fail(self, text):
        self.bench.fail(f"SDRAM port: {text}")


class CoreSide:
    """Lanes, pool and completion writer as host_target sees them in core90."""

    def __init__(self, dut, bench):
        self.dut = dut
        self.bench = bench
        self.random = random.Random(SEED * 7 + 2)
        self.cycle = 0
        self.commands = []
        self.answers = {}
        self.answer_delay = (5, 40)
        self.pending_answers = []
        self.doorbells = []
        self.doorbell_check = None
        self.injections = []
        self.injection_delay = 200
        self.pending_injections = []
        self.injections_made = []
        self.events = collections.deque()
        self.pipeline = collections.deque()
        self.hold_commands = False
        self.ready_driven = 0
        self.space = False
        self.last_event_time = 0

    def context_of(self, connection):
        return pattern(connection, 77) | pattern(connection, 78) << 64 | pattern(connection, 79) << 128

    async def run(self):
        dut = self.dut
        clock_edge = RisingEdge(dut.core_clock)
        while True:
            await clock_edge
            self.cycle += 1
            if dut.core_reset.value == 1:
                dut.cmd_ready.value = 0
                dut.cmd_done_valid.value = 0
                dut.stat_valid.value = 0
                dut.ecc_corrected.value = 0
                dut.ecc_uncorrected.value = 0
                dut.inject_done.value = 0
                self.pending_answers = []
                self.pending_injections = []
                self.pipeline.clear()
                continue
            self.sample()
            self.drive()

    def sample(self):
        dut = self.dut
        valid = dut.cmd_valid.value.to_unsigned() & self.ready_driven
        if valid:
            lane = 0 if valid & 1 else 1
            if valid == 3:
                self.bench.fail("core side: commands on both lanes in one cycle")
            opcode = dut.cmd_opcode.value.to_unsigned()
            connection = dut.cmd_connection.value.to_unsigned()
            queue = dut.cmd_queue.value.to_unsigned()
            self.commands.append((self.cycle, lane, opcode, connection, queue))
            if lane != connection & 1:
                self.bench.fail(f"core side: command for connection {connection} on lane {lane}")
            status = self.answers.get((opcode, connection), DONE)
            context = self.context_of(connection) if opcode == READ else 0
            delay = self.random.randint(*self.answer_delay)
            self.pending_answers.append([self.cycle + delay, lane, status, context])
        arm = dut.inject_arm.value.to_unsigned()
        if arm:
            self.injections.append((self.cycle, arm, dut.inject_connection.value.to_unsigned(),
                                    int(dut.inject_double.value)))
            self.pending_injections.append((self.cycle + self.injection_delay, arm))
        if dut.doorbell_valid.value == 1:
            doorbell = (self.cycle, dut.doorbell_queue.value.to_unsigned(),
                        dut.doorbell_producer.value.to_unsigned())
            self.doorbells.append(doorbell)
            if self.doorbell_check:
                self.doorbell_check(doorbell)
        self.space = dut.stat_space.value == 1

    def drive(self):
        dut = self.dut

        # command ready and results
        self.ready_driven = 0 if self.hold_commands else self.random.choice((0, 1, 2, 3, 3, 3))
        dut.cmd_ready.value = self.ready_driven
        done = 0
        status = 0
        context = 0
        for answer in list(self.pending_answers):
            due, lane, result, data = answer
            if due <= self.cycle and not done & (1 << lane):
                done |= 1 << lane
                status |= result << (2 * lane)
                context |= data << (192 * lane)
                self.pending_answers.remove(answer)
        dut.cmd_done_valid.value = done
        dut.cmd_done_status.value = status

        # the lane makes an armed injection at a later context write
        made = 0
        for injection in list(self.pending_injections):
            due, lanes = injection
            if due <= self.cycle:
                made |= lanes
                self.injections_made.append((self.cycle, lanes))
                self.pending_injections.remove(injection)
        dut.inject_done.value = made
        if done:
            dut.cmd_done_context.value = context

        # Events issue while stat_space is 1 and leave seven cycles later, as from a lane.
        if self.events and self.space:
            self.pipeline.append((self.cycle + 7, self.events.popleft()))
        else:
            self.pipeline.append((self.cycle + 7, None))
        valid = 0
        connections = 0
        codes = 0
        corrected = 0
        uncorrected = 0
        ecc_connections = 0
        while self.pipeline and self.pipeline[0][0] <= self.cycle:
            _, event = self.pipeline.popleft()
            if event is None:
                continue
            kind, lane, connection, code = event
            self.last_event_time = get_sim_time("ns")
            if kind == "stat":
                valid |= 1 << lane
                connections |= connection << (12 * lane)
                codes |= code << (4 * lane)
            elif kind == "corrected":
                corrected |= 1 << lane
                ecc_connections |= connection << (12 * lane)
            else:
                uncorrected |= 1 << lane
                ecc_connections |= connection << (12 * lane)
        dut.stat_valid.value = valid
        dut.stat_connection.value = connections
        dut.stat_event.value = codes
        dut.ecc_corrected.value = corrected
        dut.ecc_uncorrected.value = uncorrected
        dut.ecc_connection.value = ecc_connections


class Bench:
    def __init__(self, dut):
        self.dut = dut
        self.log = dut._log
        self.errors = []
        self.random = random.Random(SEED)
        self.sdram = SdramPorts(dut, self)
        self.core = CoreSide(dut, self)
        self.datapath_held = False
        self.image = {}
        self.expected_beats = []

    def fail(self, text):
        # cocotb reports the failure itself, so an ERROR line stays reserved for the RTL.
        self.errors.append(text)
        raise BenchError(text)

    def check(self, condition, text):
        if not condition:
            self.fail(text)

    def progress(self, text):
        self.log.info(text)

    # Start-up

    async def start(self, shared=False):
        dut = self.dut
        cocotb.start_soon(Clock(dut.host_clock, HOST_PERIOD, unit="ps").start())
        cocotb.start_soon(Clock(dut.sys_clock, SYS_PERIOD, unit="ps").start())
        cocotb.start_soon(Clock(dut.core_clock, CORE_PERIOD, unit="ps").start())

        # inputs at rest, every reset asserted
        for name in RESETS:
            getattr(dut, name).value = 1
        dut.shared_mode.value = int(shared)
        dut.pll_lock.value = 0b111
        dut.phy_int_n.value = 0xF
        dut.sdram_ready_a.value = 0
        dut.sdram_ready_b.value = 0
        dut.context_ready.value = 0
        dut.clock_present.value = 0xF
        dut.interrupt_toggle.value = 0
        dut.dring_consumer.value = 0
        dut.prefetched.value = 0
        dut.cring_producer.value = 0
        dut.ring_full.value = 0
        dut.record_written.value = 0
        dut.record_channel.value = 0
        dut.record_address.value = 0
        dut.invalidate_valid.value = 0
        dut.invalidate_all.value = 0
        dut.invalidate_line.value = 0
        dut.cmd_done_context.value = 0
        for name in ("write_ready", "other_last", "sdram_committed_a", "sdram_committed_b",
                     "read_ready", "read_data_valid_a", "read_data_a", "read_data_tag_a",
                     "read_data_valid_b", "read_data_b", "read_data_tag_b", "cmd_ready",
                     "cmd_done_valid", "cmd_done_status", "stat_valid", "stat_connection", "stat_event",
                     "ecc_corrected", "ecc_uncorrected", "ecc_connection", "inject_done", "port_counters",
                     "transmit_counters"):
            getattr(dut, name).value = 0
        dut.pin_fault.value = 0
        dut.force_ready_low.value = 0

        if shared:
            self.bus = HostBus(dut.host_clock, dut.host_lad, dut.lad_pin, dut.lad_pin, dut.host_lbe_n,
                               dut.host_ads_n, dut.host_w_r_n, dut.host_blast_n, dut.host_cs_n,
                               dut.host_ready_n, log=self.log)
        else:
            self.bus = HostBus(dut.host_clock, dut.host_lad, dut.lad_out, dut.lad_drive, dut.host_lbe_n,
                               dut.host_ads_n, dut.host_w_r_n, dut.host_blast_n, dut.host_cs_n,
                               dut.host_ready_n, log=self.log)
        self.bus.checking = False
        self.bus.report_level = logging.WARNING
        self.bus_read = self.bus.read
        self.bus.read = self.served_read
        self.bus.datapath_ready = self.datapath_inputs_ready

        # The SDRAM model starts in 2 us, so no beat waits long for DATAPATH_READY.
        self.bus.stall_limit = 5000

        await ClockCycles(dut.host_clock, 8)
        cocotb.start_soon(self.sdram.run())
        cocotb.start_soon(self.core.run())
        cocotb.start_soon(self.supervisor())
        cocotb.start_soon(self.sdram_ready())
        cocotb.start_soon(self.context_ready())
        await self.release_device()
        self.progress("bench: target up, DATAPATH_READY is 1")

    async def release_device(self):
        dut = self.dut

        # release the device reset, then the data path
        await RisingEdge(dut.host_clock)
        dut.device_reset.value = 0
        dut.interface_reset.value = 0
        await ClockCycles(dut.host_clock, 4)
        self.bus.checking = True
        await self.release_datapath()
        await self.wait_datapath_ready()

    async def device_reset(self):
        dut = self.dut

        # every reset asserted, as at start-up
        self.bus.checking = False
        await RisingEdge(dut.host_clock)
        for name in RESETS:
            getattr(dut, name).value = 1
        await ClockCycles(dut.host_clock, 8)
        await self.release_device()
        self.progress("bench: device reset released, DATAPATH_READY is 1")

    async def served_read(self, address, count, **options):
        data = await self.bus_read(address, count, **options)
        if address < REGISTERS and data:
            self.sdram.check_served(address, data, self.bus.last_cycles)
        return data

    def datapath_inputs_ready(self):
        dut = self.dut
        return (dut.sdram_ready_a.value == 1 and dut.sdram_ready_b.value == 1
                and dut.context_ready.value == 1 and dut.datapath_reset_host.value == 0)

    async def release_datapath(self):
        dut = self.dut
        await RisingEdge(dut.sys_clock)
        dut.sys_reset.value = 0
        await RisingEdge(dut.core_clock)
        dut.core_reset.value = 0
        await RisingEdge(dut.host_clock)
        dut.datapath_reset_host.value = 0

    async def assert_datapath(self):
        dut = self.dut
        await RisingEdge(dut.host_clock)
        dut.datapath_reset_host.value = 1
        await RisingEdge(dut.sys_clock)
        dut.sys_reset.value = 1
        await RisingEdge(dut.core_clock)
        dut.core_reset.value = 1

    async def supervisor(self):
        # CONTROL.DATAPATH_RESET through the clk25 supervisor, held 16 of its cycles after release
        dut = self.dut
        while True:
            await dut.register_datapath_reset.value_change
            if dut.register_datapath_reset.value == 1:
                await Timer(80, unit="ns")
                await self.assert_datapath()
            else:
                await Timer(720, unit="ns")
                if dut.register_datapath_reset.value == 0 and not self.datapath_held:
                    await self.release_datapath()

    async def sdram_ready(self):
        dut = self.dut
        while True:
            await RisingEdge(dut.sys_clock)
            if dut.sys_reset.value == 1:
                dut.sdram_ready_a.value = 0
                dut.sdram_ready_b.value = 0
                await dut.sys_reset.value_change
                await ClockCycles(dut.sys_clock, SDRAM_POWER_UP)
                if dut.sys_reset.value == 0:
                    dut.sdram_ready_a.value = 1
                    dut.sdram_ready_b.value = 1
            else:
                await dut.sys_reset.value_change

    async def context_ready(self):
        dut = self.dut
        while True:
            await RisingEdge(dut.core_clock)
            if dut.core_reset.value == 1:
                dut.context_ready.value = 0
                await dut.core_reset.value_change
                await ClockCycles(dut.core_clock, CONTEXT_CLEAR)
                if dut.core_reset.value == 0:
                    dut.context_ready.value = 1
            else:
                await dut.core_reset.value_change

    async def wait_datapath_ready(self, limit_us=50):
        for _ in range(limit_us * 10):
            if await self.read_register(STATUS) & DATAPATH_READY_BIT:
                return
            await ClockCycles(self.dut.host_clock, 10)
        self.fail(f"STATUS.DATAPATH_READY not 1 within {limit_us} us")

    async def wait_stats_ready(self):
        for _ in range(100):
            if await self.read_register(STATUS) & STATS_READY_BIT:
                return
            await ClockCycles(self.dut.host_clock, 100)
        self.fail("STATUS.STATS_READY not 1 within 100 us of the device reset")

    # Register access

    async def read_register(self, offset):
        word = (await self.bus.read(REGISTERS + (offset & ~7), 1))[0]
        return word >> 32 if offset & 4 else word & 0xFFFF_FFFF

    async def read_registers(self, offset, count):
        skip = offset >> 2 & 1
        beats = await self.bus.read(REGISTERS + (offset & ~7), (count + skip + 1) // 2)
        words = []
        for beat in beats:
            words += [beat & 0xFFFF_FFFF, beat >> 32]
        return words[skip:skip + count]

    async def write_register(self, offset, value):
        if offset & 4:
            await self.bus.write(REGISTERS + (offset & ~7), [(value & 0xFFFF_FFFF) << 32], [0xF0])
        else:
            await self.bus.write(REGISTERS + offset, [value & 0xFFFF_FFFF], [0x0F])

    async def log_entries(self):
        entries = []
        count = await self.read_register(ERRLOG_STATUS) & 0x7F
        for _ in range(count):
            head = (await self.bus.read(REGISTERS + ERRLOG_HEAD0, 1))[0]
            entries.append((head & 0xFF, head >> 8 & 0xF, head >> 12 & 0xFFF, head >> 32))
            await self.write_register(ERRLOG_POP, 1)
        return entries

    async def command(self, opcode, connection, queue=0, wait=True):
        await self.write_register(CMD, opcode << 4 | queue << 8 | connection << 16)
        if not wait:
            return None
        for _ in range(400):
            status = await self.read_register(CMD_STATUS)
            if not status & 1:
                return status
            await ClockCycles(self.dut.host_clock, 5)
        self.fail(f"CMD_STATUS.BUSY still 1 for opcode {opcode} connection {connection}")

    async def read_context(self):
        words = await self.read_registers(CMD_CONTEXT0, 6)
        return sum(word << 32 * index for index, word in enumerate(words))

    async def commands_answered(self, count):
        # The lane model has taken count commands and sent every answer.
        for _ in range(400):
            if len(self.core.commands) >= count and not self.core.pending_answers:
                return
            await ClockCycles(self.dut.host_clock, 5)
        self.fail(f"the lanes answered {len(self.core.commands)} of {count} commands in 20 us")

    async def enable_queue(self, queue, dring_log2=4, cring_log2=4, buffer_log2=16, stride_log2=6,
                           dring_base=None, cring_base=None):
        dring_base = 0x0800_0000 + queue * 0x1_0000 if dring_base is None else dring_base
        cring_base = 0x0900_0000 + queue * 0x1_0000 if cring_base is None else cring_base
        config = 1 | dring_log2 << 4 | cring_log2 << 8 | buffer_log2 << 12 | stride_log2 << 20
        await self.write_register(queue_register(queue, DRING_BASE), dring_base)
        await self.write_register(queue_register(queue, CRING_BASE), cring_base)
        await self.write_register(queue_register(queue, QUEUE_CONFIG), config)
        return dring_base, cring_base

    async def events_drained(self):
        while self.core.events or any(event for _, event in self.core.pipeline):
            await ClockCycles(self.dut.host_clock, 10)

    async def counters_within(self, connection, wanted, label, limit_ns=2000):
        # A counter shows an event within 2 us of it.
        await self.events_drained()
        deadline = self.core.last_event_time + limit_ns
        while True:
            value = (await self.bus.read(REGISTERS + 0x8000 + 8 * connection, 1))[0]
            counters = (value & 0xFFFF_FFFF, value >> 32)
            if counters == wanted:
                return get_sim_time("ns") - self.core.last_event_time
            if get_sim_time("ns") > deadline:
                self.fail(f"{label}: connection {connection} shows ACCEPTED {counters[0]} DROPPED "
                          f"{counters[1]} {limit_ns} ns after the last event, expected {wanted}")
            await ClockCycles(self.dut.host_clock, 10)

    async def host_cycles(self, count):
        await ClockCycles(self.dut.host_clock, count)

    # SDRAM image seen by the host

    def preload(self, address, count, salt=0):
        for index in range(count):
            beat = address + 8 * index
            value = pattern(beat, salt)
            self.sdram.store(beat, value)
            self.image[beat] = value

    def note_write(self, address, beats, masks=None):
        masks = masks or [0xFF] * len(beats)
        for index, (data, mask) in enumerate(zip(beats, masks)):
            beat = address_of_beat(address, index)
            self.image[beat] = merge(self.image.get(beat, 0), data, mask)
            if mask:
                self.expected_beats.append((beat, data & byte_mask(mask), mask))

    async def write_sdram(self, address, beats, masks=None):
        await self.bus.write(address, beats, masks)
        self.note_write(address, beats, masks)

    async def check_sdram(self, address, count, label):
        data = await self.bus.read(address, count)
        for index, value in enumerate(data):
            beat = address_of_beat(address, index)
            expected = self.image.get(beat, 0)
            if value != expected:
                self.fail(f"{label}: read 0x{value:016X} at 0x{beat:08X}, expected 0x{expected:016X}")
        return data

    def accepted_transfer(self, beat):
        address, data, mask = beat
        for entry in reversed(self.sdram.accepted):
            if entry[2] == address and entry[4] == mask and entry[3] & byte_mask(mask) == data:
                return entry
        return None

    async def drain(self, limit=4000):
        for _ in range(limit // 20):
            if all(self.accepted_transfer(beat) is not None for beat in self.expected_beats):
                return
            await ClockCycles(self.dut.host_clock, 20)
        missing = [beat for beat in self.expected_beats if self.accepted_transfer(beat) is None]
        self.fail(f"{len(missing)} host write beats never reached the write port, first at "
                  f"0x{missing[0][0]:08X}")


def address_of_beat(start, index):
    return (start & ~0xF8) | ((start + 8 * index) & 0xF8)


def byte_mask(mask):
    return sum(0xFF << 8 * lane for lane in range(8) if mask >> lane & 1)
