# Host side of the top-level tests
import os
from collections import defaultdict

from cocotb.triggers import Timer
from host_bus_model import HostBus
from refmodel import NakReason, QueueConfig, Record, RecordType, Status
from scoreboard import Scoreboard, Traffic, describe
from system_bench import BenchError, SystemBench, now_ns

import nic_driver as nic
import sdram_check

LONG = os.environ.get("SYSTEM_LONG", "0") == "1"
POWER_UP_CYCLES = int(os.environ.get("SYSTEM_POWER_UP_CYCLES", "25000" if LONG else "2000"))
LOCK_HOLD = 64
CLK25_PERIOD_NS = 40
FRAME_GAP_NS = 96
VISIBLE_LIMIT_NS = 4000
RECORDS_PER_POLL = 64


def want(condition, text):
    if not condition:
        raise BenchError(text)


class System:
    """One test's device: bench, bus, driver, scoreboard and the host's books."""

    def __init__(self, dut):
        self.dut = dut
        self.log = dut._log
        self.bench = SystemBench(dut)
        self.bus = None
        self.driver = None
        self.scoreboard = None
        self.traffic = None
        self.queue_settings = {}
        self.buffers = {}
        self.records = defaultdict(list)
        self.polls = defaultdict(list)
        self.verify_payload = True
        self.payload_checked = 0
        self.payload_bytes = 0
        self.fills = {}
        self.strides = defaultdict(int)
        self.recycled = defaultdict(list)
        self.planted = None

    # Start-up
    async def start(self, queues=None, transport=None, ports=range(4)):
        await self.power_up()

        # clear what the test before left
        await self.datapath_reset(1000)
        await self.configure_ports(transport, ports)
        await self.configure_queues(queues, transport)
        return self

    async def power_up(self):
        """Applies the device reset and waits until the device answers."""
        dut = self.dut
        sdram_check.set_power_up(POWER_UP_CYCLES)
        await self.bench.start()
        bus = HostBus(dut.host_clk, dut.lad_in, dut.lad_out, dut.lad_oe, dut.lbe_n, dut.ads_n,
                      dut.w_r_n, dut.blast_n, dut.cs_n, dut.ready_n, log=dut._log)
        # READY_N reads 1 when released, since a 2-state simulator has no Z
        bus.ready_tristate = False
        bus.datapath_ready = lambda: self.bench.datapath_ready
        self.bus = bus
        self.driver = nic.NicDriver(bus, self.log)

        # wait for the host PLL
        await Timer(LOCK_HOLD * CLK25_PERIOD_NS + 2000, "ns")
        await self.driver.wait_for_id()
        self.log.info("device answers at %.1f us", now_ns() / 1000)

    async def configure_ports(self, transport=None, ports=range(4)):
        await self.driver.configure_ports(self.bench.endpoints, transport)
        await self.driver.release_ports(ports)

    async def configure_queues(self, queues=None, transport=None):
        queues = queues or {0: dict(buffer_log2=16, stride_log2=6)}
        self.queue_settings = queues
        configs = {number: QueueConfig(settings["buffer_log2"], settings["stride_log2"])
                   for number, settings in queues.items()}
        timeouts = transport or {}
        self.scoreboard = Scoreboard(self.bench, configs,
                                     msg_timeout=timeouts.get(nic.MSG_TIMEOUT, 100),
                                     idle_timeout=timeouts.get(nic.IDLE_TIMEOUT, 4))
        area = nic.BUFFER_AREA
        for number, settings in sorted(queues.items()):
            size = 1 << settings["buffer_log2"]
            count = settings.get("buffers", 16)
            area = (area + size - 1) & ~(size - 1)
            addresses = [area + size * index for index in range(count)]
            area += size * count
            want(area <= nic.BUFFER_END, "buffers beyond the stored SDRAM rows")
            self.buffers[number] = addresses
            await self.configure_queue(number)

    async def configure_queue(self, number):
        settings = self.queue_settings[number]
        addresses = self.buffers[number]
        dring_log2 = settings.get("dring_log2", 8)
        post = min(settings.get("post", len(addresses)), 1 << dring_log2)
        self.scoreboard.post(number, addresses[:post])
        self.recycled[number] = list(addresses[post:])
        await self.driver.configure_queue(number, addresses, dring_log2=dring_log2,
                                          cring_log2=settings.get("cring_log2", 8),
                                          buffer_log2=settings["buffer_log2"],
                                          stride_log2=settings["stride_log2"], post=post)

    async def datapath_reset(self, hold_ns):
        self.bench.datapath_ready = False
        await self.driver.set_control(nic.CONTROL_DATAPATH_RESET | self.driver.control)
        await Timer(hold_ns, "ns")
        await self.driver.set_control(self.driver.control & ~nic.CONTROL_DATAPATH_RESET)
        await self.driver.wait_ready(limit_us=400 if LONG else 150)
        self.bench.datapath_ready = True

    def sender(self, **options):
        self.traffic = Traffic(self.bench, self.scoreboard, **options)
        self.bench.pumps.append(self.traffic.pump)
        return self.traffic

    async def open(self, connections, queue=0):
        for connection in connections:
            await self.driver.open(connection, queue)
        await self.settle(2)

    async def close(self, connections, limit_us=200):
        for connection in connections:
            start = now_ns()
            while True:
                result = await self.driver.command(nic.CLOSE, connection)
                if result == 0:
                    break
                want(result == 1, f"CLOSE of connection {connection} answered "
                                  f"{nic.RESULT_NAMES[result]}")
                want(now_ns() - start < limit_us * 1000,
                     f"CLOSE of connection {connection} still RETRY after {limit_us} us")
                await Timer(2, "us")

    async def settle(self, microseconds):
        await Timer(microseconds, "us")
        self.bench.drain()

    # Completions
    async def take_records(self, queues=None, consume=True):
        taken = 0
        self.bench.drain()
        for queue in queues or list(self.driver.queues):
            state = self.driver.queues[queue]
            first = state.consumer
            start = now_ns()
            entries = await self.driver.take_records(queue, limit=RECORDS_PER_POLL,
                                                     consume=consume)
            self.polls[queue].append((self.driver.last_read_ns, first, len(entries)))
            for index, data in entries:
                self.scoreboard.host_record(queue, index, data, state.cring_entries)
                self.records[queue].append((index, data, start))
                await self.account(queue, data)
                taken += 1
        return taken

    async def account(self, queue, data):
        record = Record.unpack(data)
        if record.type == RecordType.MESSAGE and record.buffer_valid:
            self.strides[(queue, record.buffer)] += record.strides
            if record.status == Status.OK and self.verify_payload:
                await self.check_message(record)
        elif record.type == RecordType.CLOSE:
            self.fills[(queue, record.buffer)] = record.offset

    async def check_message(self, record):
        self.bench.drain()
        address, expected = self.scoreboard.payload_expectation(record)
        if self.planted == "payload" and record.length:
            expected = bytes([expected[0] ^ 0x01]) + expected[1:]
            self.planted = None
        observed = await self.driver.read_memory(address, record.length)
        self.payload_checked += 1
        self.payload_bytes += record.length
        if observed != expected:
            wrong = [offset for offset in range(record.length)
                     if observed[offset] != expected[offset]]
            stored = self.bench.peek(address, record.length)
            where = ("the SDRAM holds the model's bytes, so the host read path returned "
                     "others" if stored == expected else
                     "the SDRAM holds them too, so the write path placed them")
            first = wrong[0] & ~7
            memory = self.scoreboard.model.memory
            pattern = observed[first:first + 8]
            origin = []
            if len(pattern) == 8:
                origin = [hex(key) for key in memory
                          if all(memory.get(key + step) == value
                                 for step, value in enumerate(pattern))][:2]
            where += f", read bytes found in the model image at {origin}" if origin else ""
            self.bench.error(f"connection {record.connection} msn {record.msn}: bytes "
                             f"{wrong[:8]} of {record.length} at {address:#x} differ from the "
                             f"model, {where} (read {observed[first:first + 8].hex()}, expected "
                             f"{expected[first:first + 8].hex()}, {len(wrong)} bytes wrong)")
        sent = self.traffic.messages.get((record.connection, record.msn)) if self.traffic else None
        if sent is not None and expected != sent:
            self.bench.error(f"connection {record.connection} msn {record.msn}: the model's "
                             f"image differs from the message sent")

    def closed_buffers(self, queue):
        """Buffers that the host may reuse: CLOSE seen and every stride reported."""
        stride_log2 = self.queue_settings[queue]["stride_log2"]
        ready = []
        for (number, buffer), fill in list(self.fills.items()):
            if number != queue:
                continue
            strides = self.strides.get((queue, buffer), 0)
            if (strides << (stride_log2 - 6)) % (1 << 14) == fill:
                ready.append(buffer)
                del self.fills[(queue, buffer)]
                self.strides.pop((queue, buffer), None)
        return ready

    async def recycle(self, queue):
        """Posts fresh and reusable buffers while the ring has room."""
        state = self.driver.queues[queue]
        self.recycled[queue] += self.closed_buffers(queue)
        consumer = await self.driver.read32(nic.queue_offset(queue, nic.DRING_CONSUMER))
        room = state.dring_entries - ((state.producer - consumer) & 0xFFFF)
        batch = self.recycled[queue][:room]
        if batch:
            del self.recycled[queue][:len(batch)]
            self.scoreboard.post(queue, batch)
            await self.driver.post(queue, batch)
        return len(batch)

    def message_count(self):
        return sum(1 for entries in self.records.values() for _, data, _ in entries
                   if data[0] >> 1 & 3 == RecordType.MESSAGE)

    async def wait_messages(self, count, limit_us, recycle=(), pause_us=2):
        start = now_ns()
        while True:
            await self.take_records()
            for queue in recycle:
                await self.recycle(queue)
            done = self.message_count()
            if done >= count:
                return done
            if now_ns() - start > limit_us * 1000:
                self.diagnose()
                raise BenchError(f"{done} of {count} MESSAGE records after {limit_us} us")
            if pause_us:
                await Timer(pause_us, "us")

    def diagnose(self):
        """Logs where the messages without a record are."""
        seen = set()
        for entries in self.records.values():
            for _, data, _ in entries:
                record = Record.unpack(data)
                if record.type == RecordType.MESSAGE:
                    seen.add((record.connection, record.msn))
        modelled = set(self.scoreboard.model.message_records)
        wanted = set(self.traffic.messages) if self.traffic else set()
        self.log.info("diagnosis: %d messages sent, %d with a model record, %d read by the host",
                      len(wanted), len(modelled), len(seen))
        self.log.info("diagnosis: sent without a model record %s",
                      sorted(wanted - modelled)[:10])
        self.log.info("diagnosis: model records the host has not read %s",
                      sorted(modelled - seen)[:10])
        reasons = {}
        for frame in self.scoreboard.nak_frames:
            reasons[frame.reason] = reasons.get(frame.reason, 0) + 1
        self.log.info("diagnosis: NAK frames by reason %s, sender waiting %d",
                      reasons, self.traffic.pending() if self.traffic else 0)
        for link in self.bench.links:
            self.log.info("diagnosis: port %d source loaded %d finished %d, %d frames pending "
                          "in the bench, %d offered frames not yet at the lane", link.port,
                          link.source.loaded.value.to_unsigned(),
                          link.source.finished.value.to_unsigned(), len(link.pending),
                          len(self.scoreboard.arrivals[link.port]))
        for lane, state in enumerate(self.scoreboard.lanes):
            self.log.info("diagnosis: lane %d holds %d packets and %d commands not yet at W",
                          lane, len(state.packets), len(state.commands))
        for queue, state in self.driver.queues.items():
            self.log.info("diagnosis: queue %d consumer %d, %d buffers waiting to be posted",
                          queue, state.consumer, len(self.recycled[queue]))

    async def check_payload(self):
        """Reads every OK message that the host holds and compares it with the model."""
        for queue, entries in self.records.items():
            for _, data, _ in entries:
                record = Record.unpack(data)
                if record.type == RecordType.MESSAGE and record.status == Status.OK:
                    await self.check_message(record)

    # Checks against the model
    async def check_records(self):
        await Timer(2, "us")
        await self.take_records()
        missing, extra = self.scoreboard.record_report()
        for record in missing[:5]:
            self.bench.error(f"record never read by the host: {describe(record)}")
        for queue, index, data, phase in extra[:5]:
            self.bench.error(f"queue {queue} record {index} ({data.hex()}) matches no record of "
                             f"the model")
        want(not missing and not extra, f"{len(missing)} model records not seen, {len(extra)} "
                                        f"host records not in the model")
        self.log.info("records: all %d match the model, payload of %d messages (%d bytes) "
                      "read back", len(self.scoreboard.model.records), self.payload_checked,
                      self.payload_bytes)

    def check_image(self):
        """Compares every byte the model placed with the SDRAM contents, bypassing the host."""
        memory = self.scoreboard.model.memory
        beats = sorted({address & ~7 for address in memory})
        wrong = []
        for beat in beats:
            stored = self.bench.peek(beat, 8)
            for offset in range(8):
                expected = memory.get(beat + offset)
                if expected is not None and stored[offset] != expected:
                    wrong.append(beat + offset)
        if wrong:
            self.bench.error(f"SDRAM image differs from the model in {len(wrong)} of "
                             f"{len(memory)} bytes, first at {wrong[0]:#x}")
        self.log.info("image: %d placed bytes in %d beats compared with the SDRAM contents",
                      len(memory), len(beats))

    def check_naks(self, allowed=()):
        # The ACK builder may drop a NAK while its transmitter is busy, and the sender then
        # waits for the message's timeout. Only that many NAKs may be missing.
        expected, unmatched = self.scoreboard.nak_report()
        dropped = self.bench.dropped_naks() - self.bench.naks_dropped_start
        if dropped:
            self.log.info("NAKs: %d dropped by the ACK builder, %d model NAKs never sent",
                          dropped, len(expected))
        if len(expected) <= dropped:
            expected = []
        for nak in expected[:5]:
            self.bench.error(f"NAK {NakReason(nak.reason).name} of connection {nak.connection} "
                             f"msn {nak.msn} offset {nak.offset} never left port {nak.port}")
        for frame in unmatched[:5]:
            self.bench.error(f"NAK frame on port {frame.port} (reason {frame.reason}, connection "
                             f"{frame.connection}, msn {frame.msn}) the model did not make")
        return [frame for frame in self.scoreboard.nak_frames if frame.reason not in allowed]

    def check_acks(self):
        stale = self.scoreboard.final_acks()
        for connection, (sent, state) in list(stale.items())[:5]:
            self.bench.error(f"connection {connection}: last ACK {sent}, model state {state}")
        return not stale

    def check_accounting(self):
        """Every CLOSE record's fill equals the strides of its buffer's MESSAGE records."""
        open_books = {key: fill for key, fill in self.fills.items()}
        for (queue, buffer), fill in open_books.items():
            stride_log2 = self.queue_settings[queue]["stride_log2"]
            strides = self.strides.get((queue, buffer), 0)
            if (strides << (stride_log2 - 6)) % (1 << 14) != fill:
                self.bench.error(f"queue {queue} buffer {buffer:#x}: CLOSE fill {fill}, MESSAGE "
                                 f"records report {strides} strides")

    async def port_counters(self):
        return [await self.driver.port_counters(port) for port in range(4)]

    def visibility(self, queue):
        """Latest poll that missed each record, against the end of its last frame."""
        completing = {}
        for commit in self.scoreboard.commits:
            for record in commit.result.records:
                if record.type == RecordType.MESSAGE and commit.sent is not None:
                    completing[(record.connection, record.msn)] = \
                        commit.sent.item.arrival_ns - FRAME_GAP_NS
        worst_missed = None
        late = []
        polls = self.polls[queue]
        for index, data, seen in self.records[queue]:
            record = Record.unpack(data)
            end = completing.get((record.connection, record.msn))
            if record.type != RecordType.MESSAGE or end is None:
                continue
            # A poll that ended early read the next slot and found it stale
            missed = [start for start, first, count in polls
                      if start < seen and count < RECORDS_PER_POLL
                      and (index - first) & 0xFFFF == count]
            age = (max(missed) - end) if missed else None
            if age is not None:
                worst_missed = age if worst_missed is None else max(worst_missed, age)
                if age > VISIBLE_LIMIT_NS:
                    late.append((record.connection, record.msn, age))
        return worst_missed, late

    async def finish(self):
        self.bench.finish()
        want(not self.bus.errors, f"host bus: {self.bus.errors[:1]}")
        self.log.info("host bus: %s", self.bus.wait_cycles)


async def system(dut, **options):
    return await System(dut).start(**options)
