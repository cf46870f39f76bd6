# Host driver of the NIC
import struct
from dataclasses import dataclass, field

from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

REGISTERS = 0x2000_0000
ID_VALUE = 0x414C_4452

# Global registers
ID = 0x000
VERSION = 0x004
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
ECC_CORRECTED = 0x084
ECC_UNCORRECTED = 0x088
ERRLOG_STATUS = 0x090
ERRLOG_LOST = 0x094
ERRLOG_HEAD0 = 0x098
ERRLOG_POP = 0x0A0

# Port registers, at 0x100 + 0x80 n
MAC_LOW = 0x00
MAC_HIGH = 0x04
IPV4_ADDR = 0x08
UDP_PORT = 0x0C
PEER_MAC_LOW = 0x10
PEER_MAC_HIGH = 0x14
PEER_IPV4 = 0x18
PORT_STATUS = 0x20
FRAMES_GOOD = 0x40
DROP_FCS = 0x44
DROP_OVERFLOW = 0x48
DROP_MALFORMED = 0x4C
DROP_NOT_FOR_US = 0x50
TX_ACK = 0x54
TX_NAK = 0x58
PORT_COUNTERS = ("FRAMES_GOOD", "DROP_FCS", "DROP_OVERFLOW", "DROP_MALFORMED",
                 "DROP_NOT_FOR_US", "TX_ACK", "TX_NAK")

# Queue registers, at 0x400 + 0x40 q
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

STATISTICS = 0x8000

# Fields
CONTROL_DATAPATH_RESET = 1 << 0
CONTROL_HOST_IF_RESET = 1 << 1
CONTROL_PHY_RESET = 1 << 2
CONTROL_TXC_SHIFT = 1 << 3
CONTROL_PORT_RESET_SHIFT = 4
STATUS_DATAPATH_IN_RESET = 1 << 3
STATUS_DATAPATH_READY = 1 << 7
STATUS_PORT_IN_RESET_SHIFT = 8
PORT_STATUS_UP = 1 << 4
PORT_STATUS_IN_RESET = 1 << 1
CMD_BUSY = 1 << 0
OPEN, CLOSE, READ, FORCE_CLOSE = range(4)
RESULT_NAMES = ("DONE", "RETRY", "REFUSED", "NOT_READY")

# Memory plan inside the stored rows of the testbench SDRAM (16 MB)
DRING_AREA = 0x0010_0000
CRING_AREA = 0x0020_0000
BUFFER_AREA = 0x0040_0000
BUFFER_END = 0x0100_0000

BLOCK = 256
MAX_BEATS = 32


def port_offset(port, register):
    return 0x100 + 0x80 * port + register


def queue_offset(queue, register):
    return 0x400 + 0x40 * queue + register


def mac_words(mac):
    return (mac[2] << 24 | mac[3] << 16 | mac[4] << 8 | mac[5]), (mac[0] << 8 | mac[1])


class DriverError(AssertionError):
    pass


@dataclass
class Queue:
    number: int
    dring_log2: int
    cring_log2: int
    buffer_log2: int
    stride_log2: int
    dring_base: int = 0
    cring_base: int = 0
    producer: int = 0
    consumer: int = 0
    returned: int = 0
    phase: int = 1
    posted: list = field(default_factory=list)

    @property
    def dring_entries(self):
        return 1 << self.dring_log2

    @property
    def cring_entries(self):
        return 1 << self.cring_log2

    @property
    def config(self):
        return (1 | self.dring_log2 << 4 | self.cring_log2 << 8 | self.buffer_log2 << 12
                | self.stride_log2 << 20)


class NicDriver:
    def __init__(self, bus, log):
        self.bus = bus
        self.log = log
        self.queues = {}
        self.control = 0x0000_00F4
        self.last_read_ns = 0

    # Register access, two registers per beat
    async def read32(self, offset):
        beat = (await self.bus.read(REGISTERS + (offset & ~7), 1))[0]
        return (beat >> (32 * ((offset >> 2) & 1))) & 0xFFFF_FFFF

    async def write32(self, offset, value):
        shift = 32 * ((offset >> 2) & 1)
        await self.bus.write(REGISTERS + (offset & ~7), [(value & 0xFFFF_FFFF) << shift],
                             [0x0F << (shift // 8)])

    async def read_registers(self, offset, count):
        beats = await self.bus.read(REGISTERS + offset, (count + 1) // 2)
        words = []
        for beat in beats:
            words += [beat & 0xFFFF_FFFF, beat >> 32]
        return words[:count]

    # SDRAM access in bursts that stay inside their 256-byte block
    async def write_memory(self, address, data):
        data = bytes(data)
        position = 0
        while position < len(data):
            start = address + position
            beat_start = start & ~7
            block_end = (start & ~(BLOCK - 1)) + BLOCK
            end = min(address + len(data), block_end, beat_start + 8 * MAX_BEATS)
            beats = []
            masks = []
            for beat_address in range(beat_start, end, 8):
                value = 0
                mask = 0
                for lane in range(8):
                    byte_address = beat_address + lane
                    if start <= byte_address < end:
                        value |= data[byte_address - address] << (8 * lane)
                        mask |= 1 << lane
                beats.append(value)
                masks.append(mask)
            await self.bus.write(beat_start, beats, masks)
            position = end - address

    async def read_memory(self, address, length):
        result = bytearray()
        position = address
        end = address + length
        while position < end:
            beat_start = position & ~7
            block_end = (position & ~(BLOCK - 1)) + BLOCK
            stop = min(end, block_end, beat_start + 8 * MAX_BEATS)
            count = (stop - beat_start + 7) // 8
            beats = await self.bus.read(beat_start, count)
            chunk = b"".join(beat.to_bytes(8, "little") for beat in beats)
            result += chunk[position - beat_start:stop - beat_start]
            position = stop
        return bytes(result)

    # Bring-up
    async def wait_for_id(self, limit_us=100):
        for _ in range(limit_us):
            value = await self.read32(ID)
            if value == ID_VALUE:
                return
            await Timer(1, "us")
        raise DriverError(f"ID reads {value:#010x} after {limit_us} us")

    async def wait_ready(self, limit_us=400):
        start = get_sim_time("us")
        while True:
            status = await self.read32(STATUS)
            if status & STATUS_DATAPATH_READY:
                self.log.info("driver: DATAPATH_READY after %.1f us, STATUS %#06x",
                              get_sim_time("us") - start, status)
                return status
            if get_sim_time("us") - start > limit_us:
                raise DriverError(f"DATAPATH_READY not set after {limit_us} us, STATUS "
                                  f"{status:#010x}")
            await Timer(2, "us")

    async def set_control(self, value):
        self.control = value
        await self.write32(CONTROL, value)

    async def configure_ports(self, endpoints, transport=None):
        for port, ends in enumerate(endpoints):
            low, high = mac_words(ends.dst_mac)
            peer_low, peer_high = mac_words(ends.src_mac)
            values = [(MAC_LOW, low), (MAC_HIGH, high), (IPV4_ADDR, ends.dst_ip),
                      (UDP_PORT, ends.udp_port), (PEER_MAC_LOW, peer_low),
                      (PEER_MAC_HIGH, peer_high), (PEER_IPV4, ends.src_ip)]
            for register, value in values:
                await self.write32(port_offset(port, register), value)
        for register, value in (transport or {}).items():
            await self.write32(register, value)

    async def release_ports(self, ports=range(4), limit_us=60):
        control = self.control & ~CONTROL_PHY_RESET
        for port in ports:
            control &= ~(1 << (CONTROL_PORT_RESET_SHIFT + port))
        await self.set_control(control)
        start = get_sim_time("us")
        for port in ports:
            while True:
                status = await self.read32(port_offset(port, PORT_STATUS))
                if status & PORT_STATUS_UP:
                    break
                if get_sim_time("us") - start > limit_us:
                    raise DriverError(f"port {port} not up after {limit_us} us, PORT_STATUS "
                                      f"{status:#x}")
                await Timer(1, "us")
        self.log.info("driver: ports %s up", list(ports))

    # Queues and rings
    async def configure_queue(self, queue, buffers, dring_log2=8, cring_log2=8, buffer_log2=16,
                              stride_log2=6, post=None):
        state = Queue(queue, dring_log2, cring_log2, buffer_log2, stride_log2,
                      dring_base=DRING_AREA + queue * 0x8000,
                      cring_base=CRING_AREA + queue * 0x1_0000)
        self.queues[queue] = state
        await self.write_memory(state.cring_base, bytes(16 * state.cring_entries))
        await self.write32(queue_offset(queue, DRING_BASE), state.dring_base)
        await self.write32(queue_offset(queue, CRING_BASE), state.cring_base)
        await self.write32(queue_offset(queue, QUEUE_CONFIG), state.config)
        readback = await self.read32(queue_offset(queue, QUEUE_CONFIG))
        if readback != state.config:
            raise DriverError(f"queue {queue}: QUEUE_CONFIG reads {readback:#x} after writing "
                              f"{state.config:#x}")
        count = state.dring_entries if post is None else post
        await self.post(queue, buffers[:count])
        return state

    async def post(self, queue, addresses):
        state = self.queues[queue]
        addresses = list(addresses)
        if not addresses:
            return

        # write the slots in runs that do not wrap around the ring, then ring the doorbell
        slots = [(state.producer + index) % state.dring_entries for index in range(len(addresses))]
        run_start = 0
        for index in range(1, len(addresses) + 1):
            if index == len(addresses) or slots[index] != slots[index - 1] + 1:
                data = b"".join(struct.pack("<Q", address)
                                for address in addresses[run_start:index])
                await self.write_memory(state.dring_base + 8 * slots[run_start], data)
                run_start = index
        state.producer = (state.producer + len(addresses)) & 0xFFFF
        state.posted += addresses
        await self.write32(queue_offset(queue, DRING_PRODUCER), state.producer)

    async def take_records(self, queue, limit=64, consume=True):
        """Reads the valid records of a ring and returns them with their index. With consume
        False the slots stay with the host, since CRING_CONSUMER is not written."""
        state = self.queues[queue]
        taken = []
        while len(taken) < limit:
            slot = state.consumer % state.cring_entries
            room = min(state.cring_entries - slot, (BLOCK - (slot * 16) % BLOCK) // 16,
                       limit - len(taken))
            self.last_read_ns = get_sim_time("ns")
            data = await self.read_memory(state.cring_base + 16 * slot, 16 * room)
            fresh = 0
            for index in range(room):
                record = data[16 * index:16 * index + 16]
                if record[0] & 1 != state.phase:
                    break
                taken.append((state.consumer, record))
                state.consumer = (state.consumer + 1) & 0xFFFF
                if state.consumer % state.cring_entries == 0:
                    state.phase ^= 1
                fresh += 1
            if fresh < room:
                break
        if consume and state.returned != state.consumer:
            state.returned = state.consumer
            await self.write32(queue_offset(queue, CRING_CONSUMER), state.consumer)
        return taken

    # Connection commands
    async def command(self, opcode, connection, queue=0, limit_us=20):
        await self.write32(CMD, opcode << 4 | queue << 8 | connection << 16)
        start = get_sim_time("us")
        while True:
            status = await self.read32(CMD_STATUS)
            if not status & CMD_BUSY:
                result = (status >> 1) & 3
                if (status >> 4) & 3 != opcode or (status >> 16) & 0xFFF != connection:
                    raise DriverError(f"CMD_STATUS {status:#x} names another command than "
                                      f"opcode {opcode} connection {connection}")
                return result
            if get_sim_time("us") - start > limit_us:
                raise DriverError(f"command {opcode} of connection {connection} busy after "
                                  f"{limit_us} us")

    async def open(self, connection, queue, retries=20):
        for _ in range(retries):
            result = await self.command(OPEN, connection, queue)
            if result != 1:
                break
            await Timer(2, "us")
        if result != 0:
            raise DriverError(f"OPEN of connection {connection} on queue {queue} answered "
                              f"{RESULT_NAMES[result]}")

    async def read_context(self, connection):
        result = await self.command(READ, connection)
        words = await self.read_registers(CMD_CONTEXT0, 6)
        value = 0
        for index, word in enumerate(words):
            value |= word << (32 * index)
        return result, value

    # Counters
    async def port_counters(self, port):
        words = await self.read_registers(port_offset(port, FRAMES_GOOD), 8)
        return dict(zip(PORT_COUNTERS, words))

    async def statistics(self, connection):
        beat = (await self.bus.read(REGISTERS + STATISTICS + 8 * connection, 1))[0]
        return beat & 0xFFFF_FFFF, beat >> 32

    async def error_log(self, limit=64):
        entries = []
        for _ in range(limit):
            head0, head1 = await self.read_registers(ERRLOG_HEAD0, 2)
            if head0 & 0xFF == 0:
                break
            entries.append((head0 & 0xFF, (head0 >> 8) & 0xF, (head0 >> 12) & 0xFFF, head1))
            await self.write32(ERRLOG_POP, 1)
        return entries
