# Host local bus master
import logging
from collections import namedtuple

import cocotb
from cocotb.triggers import First, Lock, RisingEdge
from cocotb.types import LogicArray
from cocotb.utils import get_sim_time

# Address map
SDRAM_END = 0x2000_0000
REGISTER_BASE = 0x2000_0000
REGISTER_END = 0x2001_0000
QUEUE_FIRST = 0x400
QUEUE_LAST = 0x7FF
QUEUE_STRIDE = 0x40
DRING_PRODUCER = 0x10

# Earliest completion cycle of beat 0, counted from the address phase
EARLIEST = {
    "register_read": 3,
    "register_write": 2,
    "sdram_read": 4,
    "sdram_write": 2,
}
WAIT_LIMIT = 1000
# Longest wait of a register beat that holds a register of the core register
# window, counted from its earliest cycle
WINDOW_LIMIT = 200
MAX_BEATS = 32
BLOCK = 256

# Driven on LAD while the host has released it, to expose a late sample
POISON = 0xA5C3_5A3C_A5C3_5A3C


class HostBusError(AssertionError):
    pass


def access_kind(address, write):
    region = "sdram" if address < SDRAM_END else "register"
    return f"{region}_{'write' if write else 'read'}"


def beat_address(start, index):
    # Only A[7:3] count, so a burst wraps inside its 256-byte block.
    return (start & ~0xF8) | ((start + 8 * index) & 0xF8)


def in_register_window(address):
    # 0x030 to 0x03C, 0x0B0 to 0x0FC, and +0x24 to +0x3C and +0x60 to +0x7C of each port
    offset = (address - REGISTER_BASE) & ~7
    if offset in (0x030, 0x038) or 0x0B0 <= offset <= 0x0F8:
        return True
    if 0x100 <= offset < 0x300:
        local = offset & 0x7F
        return 0x20 <= local <= 0x38 or local >= 0x60
    return False


def is_doorbell(address, mask):
    offset = address - REGISTER_BASE
    if not (QUEUE_FIRST <= offset <= QUEUE_LAST):
        return False
    return offset % QUEUE_STRIDE == DRING_PRODUCER and mask & 0x0F == 0x0F


# One finished access: address phase and release times in the simulator's unit,
# and the cycle of each beat counted from the address phase
Access = namedtuple("Access", "start end kind address count cycles")


def burst_plan(address, length):
    """The fewest bursts that cover a byte range, each within its 256-byte block."""
    bursts = []
    position = address
    end = address + length
    while position < end:
        beat_start = position & ~7
        block_end = (position & ~(BLOCK - 1)) + BLOCK
        stop = min(end, block_end, beat_start + 8 * MAX_BEATS)
        bursts.append((beat_start, (stop - beat_start + 7) // 8, position, stop))
        position = stop
    return bursts


def host_gaps(accesses):
    """Idle time the host left between the end of one access and the next address phase."""
    return [later.start - earlier.end for earlier, later in zip(accesses, accesses[1:])]


class WaitStatistics:
    def __init__(self):
        self.kinds = {}

    def add(self, kind, waits):
        entry = self.kinds.setdefault(kind, {"beats": 0, "waits": 0, "longest": 0})
        entry["beats"] += 1
        entry["waits"] += waits
        entry["longest"] = max(entry["longest"], waits)

    @property
    def beats(self):
        return sum(entry["beats"] for entry in self.kinds.values())

    @property
    def total(self):
        return sum(entry["waits"] for entry in self.kinds.values())

    @property
    def longest(self):
        return max((entry["longest"] for entry in self.kinds.values()), default=0)

    def __str__(self):
        parts = [f"{kind} {entry['beats']} beats, {entry['waits']} waits, longest {entry['longest']}"
                 for kind, entry in sorted(self.kinds.items())]
        return "; ".join(parts) if parts else "no beats"


class HostBus:
    """Host side of the local bus, checking the device's answers.

    Pass the device's data and enable as lad_out and lad_oe, or pass the one
    resolved LAD net as both. With a shared net the model releases the bus by
    writing Z to lad_in, so lad_in must be a net or reg that drives LAD alone.
    """

    def __init__(self, clock, lad_in, lad_out, lad_oe, lbe_n, ads_n, w_r_n, blast_n, cs_n, ready_n,
                 log=None):
        self.clock = clock
        self.lad_in = lad_in
        self.lad_out = lad_out
        self.lad_oe = lad_oe
        self.lbe_n = lbe_n
        self.ads_n = ads_n
        self.w_r_n = w_r_n
        self.blast_n = blast_n
        self.cs_n = cs_n
        self.ready_n = ready_n
        self.log = log or logging.getLogger("cocotb.host_bus")

        # A single resolved LAD net stands for both the data and its enable.
        self.shared_lad = lad_out is lad_oe

        self.wait_cycles = WaitStatistics()
        self.datapath_ready = True
        self.ready_tristate = True
        self.stall_limit = 100_000
        self.checking = True
        self.raise_in_background = True
        self.report_level = logging.ERROR
        self.errors = []
        self.accesses = 0
        self.last_cycles = []
        # A list here collects every completed access as an Access
        self.access_log = None

        self._lock = Lock()
        self._rising = RisingEdge(clock)
        self._active = False
        self._host_lad = None
        self._edge_time = None
        self._released = LogicArray("Z" * 64)

        self._release_bus()
        self._watcher = cocotb.start_soon(self._watch())

    # Public accesses

    async def write(self, address, beats, byte_enables=None, *, expect_beats=None,
                    abandon_cycles=20):
        if not beats:
            raise ValueError("a write needs at least one beat")
        if byte_enables is None:
            byte_enables = [0xFF] * len(beats)
        if len(byte_enables) != len(beats):
            raise ValueError("one byte enable mask per beat")
        return await self._access(address, True, list(beats), list(byte_enables), len(beats),
                                  expect_beats, abandon_cycles)

    async def read(self, address, count, *, expect_beats=None, abandon_cycles=20):
        if count < 1:
            raise ValueError("a read needs at least one beat")
        return await self._access(address, False, None, None, count, expect_beats, abandon_cycles)

    async def read_bytes(self, address, length):
        """Reads a byte range in back-to-back bursts of up to 32 beats."""
        data = bytearray()
        for beat_start, count, first, stop in burst_plan(address, length):
            beats = await self.read(beat_start, count)
            chunk = b"".join(beat.to_bytes(8, "little") for beat in beats)
            data += chunk[first - beat_start:stop - beat_start]
        return bytes(data)

    async def idle(self, cycles):
        # Leave the bus idle so that the next address phase falls exactly after these cycles.
        async with self._lock:
            await self._align()
            for _ in range(cycles):
                await self._rising
            self._edge_time = get_sim_time()

    async def ignored_access(self, address, write=False, chip_select=True, cycles=16):
        async with self._lock:
            self._raise_pending()
            await self._align()
            self._active = True
            self._drive_address(address, write, chip_select)
            await self._rising
            self._check_cycle_zero(address)

            # present one beat that nobody answers
            self.ads_n.value = 1
            self.cs_n.value = 1
            self.blast_n.value = 0
            if write:
                self._drive_lad(POISON)
                self.lbe_n.value = 0
            else:
                self._drive_lad(None)
            for cycle in range(1, cycles + 1):
                await self._rising
                if not self.checking:
                    continue
                ready = self._ready_level()
                if ready == "0" or (self.ready_tristate and ready != "Z"):
                    self._fail(f"READY_N {ready} in cycle {cycle} of an access that the device "
                               f"must ignore at 0x{address:08X}")
                if self._device_drives_lad() != "no":
                    self._fail(f"LAD driven in cycle {cycle} of an access that the device must "
                               f"ignore at 0x{address:08X}")

            self._release_bus()
            self._edge_time = get_sim_time()
            self._active = False

    # Access engine

    async def _access(self, address, write, beats, masks, count, expect_beats, abandon_cycles):
        async with self._lock:
            self._raise_pending()
            await self._align()
            kind = access_kind(address, write)
            target = count if expect_beats is None else expect_beats
            if not 0 <= target <= count:
                raise ValueError("expect_beats must lie between 0 and the beat count")
            self._active = True
            self.accesses += 1
            self.last_cycles = []
            data = []

            # address phase, cycle 0
            started = get_sim_time()
            self._drive_address(address, write, True)
            await self._rising
            self._check_cycle_zero(address)

            previous = 0
            reference = 0
            cycle = 0
            done = 0
            presented = -1
            while done < target:
                cycle += 1

                # present the next beat once the one before it has completed
                if presented != done:
                    presented = done
                    self._present(write, beats, masks, done, count)
                    beat_at = beat_address(address, done)
                    if kind == "register_write" and is_doorbell(beat_at, masks[done]):
                        beat_kind = "doorbell"
                    elif kind.startswith("register") and in_register_window(beat_at):
                        beat_kind = f"{kind}_window"
                    else:
                        beat_kind = kind
                    earliest = EARLIEST[kind] if done == 0 else previous + 1
                await self._rising

                # sample what the device drove in this cycle
                ready = self._ready_level()
                lad = self._device_drives_lad()
                here = (cycle, kind, address, done)
                if ready not in ("0", "1"):
                    self._fail(f"READY_N {ready} in {self._place(*here)}, it must be driven "
                               f"during the access")
                if ready == "0":
                    if cycle < earliest:
                        self._fail(f"beat completed early in {self._place(*here)}, the earliest is cycle "
                                   f"{earliest}")
                    if write:
                        if lad != "no":
                            self._fail(f"LAD driven by the device in {self._place(*here)} of a write")
                    else:
                        if lad != "data":
                            self._fail(f"LAD not driven with known data in {self._place(*here)}")
                        data.append(self._lad_value())
                    waits = cycle - earliest
                    self.wait_cycles.add(beat_kind, waits)
                    self.last_cycles.append(cycle)
                    previous = cycle
                    reference = cycle
                    done += 1
                    continue

                # a wait state
                if beat_kind.endswith("_window"):
                    if cycle >= earliest + WINDOW_LIMIT:
                        self._fail(f"no beat in {self._place(*here)}, a beat of the core register window "
                                   f"completes within {WINDOW_LIMIT} cycles of cycle {earliest}")
                elif beat_kind.startswith("register") and cycle >= earliest:
                    self._fail(f"no beat in {self._place(*here)}, a register beat completes in cycle "
                               f"{earliest} without wait states")
                if write or done == 0:
                    if lad != "no":
                        self._fail(f"LAD driven by the device in {self._place(*here)}")
                elif lad == "no":
                    self._fail(f"LAD released between beats in {self._place(*here)}")
                if beat_kind.startswith("register"):
                    continue
                if self._datapath_ready():
                    if cycle >= reference + WAIT_LIMIT:
                        self._fail(f"no beat in {self._place(*here)}, more than {WAIT_LIMIT} cycles after "
                                   f"cycle {reference} while DATAPATH_READY is 1")
                else:
                    reference = cycle
                    if cycle - previous > self.stall_limit:
                        self._fail(f"no beat in {self._place(*here)} for {self.stall_limit} cycles while "
                                   f"DATAPATH_READY is 0")

            if expect_beats is not None and expect_beats < count:
                await self._abandoned(write, beats, masks, done, count, address, abandon_cycles)
                return data

            # idle cycle k+1
            self._release_bus()
            await self._rising
            ready = self._ready_level()
            if ready != "1":
                self._fail(f"READY_N {ready} in the idle cycle after the last beat of the {kind} "
                           f"at 0x{address:08X}, it must be driven high")
            if self._device_drives_lad() != "no":
                self._fail(f"LAD driven in the idle cycle after the {kind} at 0x{address:08X}")
            self._finish()
            if self.access_log is not None:
                self.access_log.append(Access(started, self._edge_time, kind, address, count,
                                              tuple(self.last_cycles)))
            return data

    async def _abandoned(self, write, beats, masks, done, count, address, cycles):
        # The host keeps offering the next beat, and the device must stay silent.
        self._present(write, beats, masks, done, count)
        for cycle in range(1, cycles + 1):
            await self._rising
            ready = self._ready_level()
            if ready == "0":
                self._fail(f"beat {done} completed at 0x{address:08X} although the access should "
                           f"have been abandoned after {done} beats")
        ready = self._ready_level()
        if ready == "0" or (self.ready_tristate and ready != "Z"):
            self._fail(f"READY_N {ready} {cycles} cycles into the abandoned access at "
                       f"0x{address:08X}, it must be released")
        if self._device_drives_lad() != "no":
            self._fail(f"LAD still driven {cycles} cycles into the abandoned access at "
                       f"0x{address:08X}")
        self._release_bus()
        self._finish()

    @staticmethod
    def _place(cycle, kind, address, beat):
        return f"cycle {cycle} of the {kind} at 0x{address:08X}, beat {beat}"

    def _finish(self):
        self._edge_time = get_sim_time()
        self._active = False
        cocotb.start_soon(self._after_access())

    # Pin drive

    def _drive_address(self, address, write, chip_select):
        self.ads_n.value = 0
        self.cs_n.value = 0 if chip_select else 1
        self.w_r_n.value = 1 if write else 0
        self.blast_n.value = 1
        self.lbe_n.value = 0
        self._drive_lad(address & 0xFFFF_FFFF)

    def _present(self, write, beats, masks, index, count):
        self.ads_n.value = 1
        self.cs_n.value = 1
        self.blast_n.value = 0 if index == count - 1 else 1
        if write:
            self._drive_lad(beats[index] & (2 ** 64 - 1))
            self.lbe_n.value = ~masks[index] & 0xFF
        else:
            self._drive_lad(None)
            self.lbe_n.value = 0

    def _release_bus(self):
        self.ads_n.value = 1
        self.cs_n.value = 1
        self.blast_n.value = 1
        self.w_r_n.value = 0
        self.lbe_n.value = 0xFF
        self._drive_lad(None)

    def _drive_lad(self, value):
        self._host_lad = value
        if value is not None:
            self.lad_in.value = value
        elif self.shared_lad:
            self.lad_in.value = self._released
        else:
            self.lad_in.value = POISON

    async def _align(self):
        if self._edge_time != get_sim_time():
            await self._rising

    # Pin checks

    def _ready_level(self):
        return str(self.ready_n.value).upper()

    def _device_drives_lad(self):
        # Returns "no", "data" (driven and known) or "unknown" (driven, some bits X).
        if not self.shared_lad:
            enable = str(self.lad_oe.value).upper()
            if enable == "0":
                return "no"
            if enable != "1":
                return "unknown"
            return "data" if self.lad_out.value.is_resolvable else "unknown"
        value = self.lad_out.value
        if self._host_lad is not None:
            if value.is_resolvable and value.to_unsigned() == self._host_lad:
                return "no"
            return "unknown"
        text = str(value).upper()
        if text.count("Z") == len(text):
            return "no"
        if "Z" in text or not value.is_resolvable:
            return "unknown"
        return "data"

    def _lad_value(self):
        return self.lad_out.value.to_unsigned()

    def _check_cycle_zero(self, address):
        if not self.checking:
            return
        ready = self._ready_level()
        if ready == "0" or (self.ready_tristate and ready != "Z"):
            self._fail(f"READY_N {ready} in the address phase at 0x{address:08X}, it must be "
                       f"released")
        if self._device_drives_lad() != "no":
            self._fail(f"LAD driven by the device in the address phase at 0x{address:08X}")

    def _datapath_ready(self):
        source = self.datapath_ready
        if callable(source):
            return bool(source())
        if hasattr(source, "value"):
            return str(source.value) == "1"
        return bool(source)

    async def _after_access(self):
        # READY_N must be released from cycle k+2, which no value change may show.
        await self._rising
        if not self.checking:
            return
        ready = self._ready_level()
        if ready == "0" or (self.ready_tristate and ready != "Z"):
            self._fail(f"READY_N {ready} two cycles after the last beat, it must be released",
                       self.raise_in_background)
        if not self._active and self._device_drives_lad() != "no":
            self._fail("LAD driven two cycles after the last beat", self.raise_in_background)

    async def _watch(self):
        changes = [self.ready_n.value_change, self.lad_oe.value_change]
        while True:
            await First(*changes)
            if self._active or not self.checking:
                continue
            ready = self._ready_level()
            if ready == "0" or (self.ready_tristate and ready != "Z"):
                self._fail(f"READY_N {ready} while the device is not selected",
                           self.raise_in_background)
            if self._device_drives_lad() != "no":
                self._fail("LAD driven by the device while it is not selected",
                           self.raise_in_background)

    def _fail(self, text, throw=True):
        message = f"host bus at {get_sim_time('ns'):.0f} ns: {text}"
        self.errors.append(message)
        self.log.log(self.report_level, message)
        if throw:
            raise HostBusError(message)

    def _raise_pending(self):
        if self.errors:
            raise HostBusError(self.errors[0])
