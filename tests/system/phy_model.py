# PHY management model
from dataclasses import dataclass, field

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

# Clause 22 frame layout, in MDC periods
FRAME_BITS = 64
TURNAROUND = 46
DATA_FIRST = 48

# MDC timing of the host and port interface, in ns
MDC_PERIOD_NS = 400.0
MDC_HALF_NS = 200.0
CORE_CYCLE_NS = 1000.0 / 90
TOLERANCE_NS = 0.5

# Basic status with link (bit 2) clear, and control after a PHY reset
STATUS_BASE = 0x7949
CONTROL_RESET = 0x1140
CONTROL_LOOPBACK = 1 << 14
LINK_STATUS = 1 << 2


def now_ns():
    return get_sim_time("ns")


@dataclass
class Phy:
    address: int
    port: int
    control: int = CONTROL_RESET
    link: bool = True
    latched: bool = True
    reads: int = 0
    writes: list = field(default_factory=list)
    registers: dict = field(default_factory=dict)

    @property
    def loopback(self):
        return bool(self.control & CONTROL_LOOPBACK)

    def link_now(self):
        # Many PHYs report the link down in loopback
        return self.link and not self.loopback

    def read(self, register):
        self.reads += 1
        if register == 0:
            return self.control
        if register == 1:
            value = STATUS_BASE | (LINK_STATUS if self.latched else 0)
            self.latched = self.link_now()
            return value
        return self.registers.get(register, 0)

    def write(self, register, value):
        self.writes.append((register, value))
        if register == 0:
            self.control = value & 0x7FFF
            if not self.link_now():
                self.latched = False
        elif register != 1:
            self.registers[register] = value

    def set_link(self, up):
        self.link = up
        if not self.link_now():
            self.latched = False


@dataclass
class Frame:
    start_ns: float
    rises: list = field(default_factory=list)
    falls: list = field(default_factory=list)
    bits: list = field(default_factory=list)
    opcode: int = 0
    phy: int = 0
    register: int = 0
    data: int = 0
    answered: bool = False
    problems: list = field(default_factory=list)

    def bits_value(self, first, count):
        value = 0
        for bit in self.bits[first:first + count]:
            value = value << 1 | bit
        return value


class PhyManagement:
    """Clause 22 slaves of the four PHYs on phy_mdc and phy_mdio.

    Each read bit is driven only inside window_ns after the rising MDC edge
    that launches it, and its inverse outside, so a sample taken at another
    point than the specification's reads wrong data. With window_ns None the
    PHY drives each bit delay_ns after the edge and holds it, as a real PHY.

    With strict set, the PHYs take each rising MDC edge as clause 22 does: a
    frame starts only at a 0 after 32 or more ones, runs its 32 bits from the
    start bits on whatever MDC does in between, and a write takes effect at
    its last data bit. The frames at the pins are then split at idle gaps and
    only checked for timing.
    """

    def __init__(self, dut, links, addresses, log, window_ns=(346.0, 366.0), delay_ns=300.0,
                 strict=False):
        self.dut = dut
        self.links = links
        self.log = log
        self.window_ns = window_ns
        self.delay_ns = delay_ns
        self.phys = {address: Phy(address, port) for port, address in enumerate(addresses)}
        self.frames = []
        self.problems = []
        self.frame = None
        self.last_fall = None
        self.nic_drive = []
        self.driving = False
        self.plant_sample_shift_ns = 0.0
        self.strict = strict
        self.ones = 0
        self.shift = None
        self.answer = None
        self.received = []
        self.phy_drive = []
        dut.phy_mdio_drive.value = 0
        dut.phy_mdio_value.value = 1
        self.tasks = [cocotb.start_soon(self._clock()), cocotb.start_soon(self._drive_probe())]

    def phy_of_port(self, port):
        return next(phy for phy in self.phys.values() if phy.port == port)

    def problem(self, text):
        message = f"{now_ns():.1f} ns: MDIO {text}"
        if len(self.problems) < 40:
            self.log.error("phy model: %s", message)
        self.problems.append(message)

    def stop(self):
        for task in self.tasks:
            task.cancel()
        self.dut.phy_mdio_drive.value = 0

    # Pins
    def _mdio(self):
        return int(self.dut.phy_mdio.value)

    async def _drive_probe(self):
        # record every start and end of the device's own drive of MDIO
        while True:
            await self.dut.mdio_nic_drives.value_change
            self.nic_drive.append((now_ns(), int(self.dut.mdio_nic_drives.value)))

    def nic_drives_between(self, start, end):
        """Whether the device drove MDIO at any time in [start, end]."""
        level = 0
        for time, value in self.nic_drive:
            if time > end:
                break
            if time <= start:
                level = value
            elif value:
                return True
        return bool(level)

    def nic_drives_through(self, start, end):
        """Whether the device drove MDIO for the whole of [start, end]."""
        level = 0
        for time, value in self.nic_drive:
            if time > end:
                break
            if time <= start:
                level = value
            elif not value:
                return False
        return bool(level)

    def drive_overlaps(self, since_ns=0.0):
        """Spans from since_ns in which the device and a PHY drove MDIO together."""
        events = sorted([(time, 0, value) for time, value in self.nic_drive]
                        + [(time, 1, value) for time, value in self.phy_drive])
        levels = [0, 0]
        spans = []
        begin = None
        for time, who, value in events:
            levels[who] = value
            both = levels[0] and levels[1]
            if both and begin is None:
                begin = time
            elif not both and begin is not None:
                if time > begin:
                    spans.append((begin, time))
                begin = None
        if begin is not None:
            spans.append((begin, now_ns()))
        return [(begin, end) for begin, end in spans if end > since_ns]

    async def _clock(self):
        while True:
            await self.dut.phy_mdc.value_change
            if int(self.dut.phy_mdc.value):
                self._rise(now_ns())
            else:
                self._fall(now_ns())

    # MDC edges
    def _rise(self, time):
        frame = self.frame
        last = frame.rises[-1] if frame is not None and frame.rises else None
        gap = last is not None and time - last > 1.5 * MDC_PERIOD_NS
        if frame is None or len(frame.rises) >= FRAME_BITS or (self.strict and gap):
            frame = Frame(start_ns=time - MDC_HALF_NS)
            self.frame = frame
            self.frames.append(frame)
            if self.last_fall is not None and time - self.last_fall < 3 * MDC_HALF_NS - TOLERANCE_NS:
                self.problem(f"frame starts {time - self.last_fall:.1f} ns after the last falling "
                             f"MDC edge, the gap of 400 ns and a low phase need 600 ns")
        index = len(frame.rises)
        if index:
            period = time - frame.rises[-1]
            if abs(period - MDC_PERIOD_NS) > TOLERANCE_NS:
                self.problem(f"MDC period {period:.1f} ns at bit {index}")
        if frame.falls and abs(time - frame.falls[-1] - MDC_HALF_NS) > TOLERANCE_NS:
            self.problem(f"MDC low for {time - frame.falls[-1]:.1f} ns before bit {index}")
        frame.rises.append(time)
        frame.bits.append(self._mdio())
        if self.strict:
            self._receive(frame.bits[-1])

        # decode the header once the register address is in
        if index == TURNAROUND - 1:
            self._header(frame)
        if frame.answered and TURNAROUND <= index < FRAME_BITS - 1:
            bit = 0 if index == TURNAROUND else (frame.data >> (FRAME_BITS - 2 - index)) & 1
            cocotb.start_soon(self._launch(bit))
        if frame.answered and index == FRAME_BITS - 1:
            cocotb.start_soon(self._release())
        if index == FRAME_BITS - 1:
            self._end(frame)

    def _fall(self, time):
        frame = self.frame
        self.last_fall = time
        if frame is None or not frame.rises:
            self.problem("falling MDC edge outside a frame")
            return
        high = time - frame.rises[-1]
        if abs(high - MDC_HALF_NS) > TOLERANCE_NS:
            self.problem(f"MDC high for {high:.1f} ns at bit {len(frame.rises) - 1}")
        frame.falls.append(time)
        if len(frame.falls) < FRAME_BITS and self.nic_drives_between(time, time):
            cocotb.start_soon(self._stable(frame, len(frame.falls)))

    async def _stable(self, frame, index):
        # The device changes MDIO with the falling edge, so the bit holds from
        # 1 ns after it to 1 ns before the next falling edge
        samples = []
        for step in (1.0, 198.0, 2.0, 197.0):
            await Timer(step, "ns")
            if self.driving:
                return
            samples.append(self._mdio())
        if len(set(samples)) > 1:
            frame.problems.append(f"bit {index} driven by the device changes between falling MDC "
                                  f"edges ({samples})")

    # Frame contents
    def _header(self, frame):
        frame.opcode = frame.bits_value(34, 2)
        frame.phy = frame.bits_value(36, 5)
        frame.register = frame.bits_value(41, 5)
        phy = self.phys.get(frame.phy)
        if frame.opcode == 0b10 and phy is not None and not self.strict:
            frame.answered = True
            frame.data = phy.read(frame.register)

    async def _launch(self, bit):
        self.driving = True
        if self.window_ns is None:
            await Timer(self.delay_ns, "ns")
            self.dut.phy_mdio_value.value = bit
            self._drive(1)
            return
        early, late = self.window_ns
        early += self.plant_sample_shift_ns
        late += self.plant_sample_shift_ns
        await Timer(5, "ns")
        self.dut.phy_mdio_value.value = 1 - bit
        self._drive(1)
        await Timer(early - 5, "ns")
        self.dut.phy_mdio_value.value = bit
        await Timer(late - early, "ns")
        self.dut.phy_mdio_value.value = 1 - bit

    async def _release(self):
        await Timer(5 if self.window_ns else self.delay_ns, "ns")
        self._drive(0)
        self.dut.phy_mdio_value.value = 1
        self.driving = False

    def _drive(self, level):
        if not self.phy_drive or self.phy_drive[-1][1] != level:
            self.phy_drive.append((now_ns(), level))
        self.dut.phy_mdio_drive.value = level

    # Clause 22 receiver of strict mode
    def _receive(self, bit):
        if self.shift is None:
            if bit:
                self.ones += 1
            elif self.ones >= 32:
                self.shift = [0]
                self.answer = None
            else:
                self.ones = 0
            return
        self.shift.append(bit)
        index = 31 + len(self.shift)
        value = 0
        for each in self.shift:
            value = value << 1 | each

        # check the start bits and opcode, else hunt for a preamble again
        if index == 33 and value != 0b01 or index == 35 and value & 3 not in (0b01, 0b10):
            self.shift = None
            self.ones = 0
            return

        # answer a read from the second turnaround bit
        if index == TURNAROUND - 1 and value >> 10 & 3 == 0b10:
            phy = self.phys.get(value >> 5 & 0x1F)
            if phy is not None:
                self.answer = phy.read(value & 0x1F)
        if self.answer is not None and TURNAROUND <= index < FRAME_BITS - 1:
            data = 0 if index == TURNAROUND else (self.answer >> (FRAME_BITS - 2 - index)) & 1
            cocotb.start_soon(self._launch(data))
        if index < FRAME_BITS - 1:
            return

        # end the frame at its last data bit, where a write takes effect
        opcode, address, register = value >> 28 & 3, value >> 23 & 0x1F, value >> 18 & 0x1F
        data = self.answer if self.answer is not None else value & 0xFFFF
        self.received.append((now_ns(), opcode, address, register, data))
        phy = self.phys.get(address)
        if self.answer is not None:
            cocotb.start_soon(self._release())
        elif opcode == 0b01 and phy is not None:
            phy.write(register, data)
            if register == 0:
                self.links[phy.port].source.loopback.value = int(phy.loopback)
        self.shift = None
        self.answer = None
        self.ones = 0

    def _end(self, frame):
        problems = frame.problems
        if frame.bits_value(0, 32) != 0xFFFF_FFFF:
            problems.append(f"preamble {frame.bits_value(0, 32):08x}")
        if frame.bits_value(32, 2) != 0b01:
            problems.append(f"start bits {frame.bits_value(32, 2):02b}")
        if frame.opcode not in (0b01, 0b10):
            problems.append(f"opcode {frame.opcode:02b}")
        first = frame.rises[0] - MDC_HALF_NS
        last = frame.rises[-1] + MDC_HALF_NS
        turnaround = frame.rises[TURNAROUND] - MDC_HALF_NS
        if frame.opcode == 0b01:
            frame.data = frame.bits_value(DATA_FIRST, 16)
            if frame.bits_value(TURNAROUND, 2) != 0b10:
                problems.append(f"write turnaround {frame.bits_value(TURNAROUND, 2):02b}")
            if not self.nic_drives_through(first + 1, last - 1):
                problems.append("device released MDIO inside a write frame")
            phy = self.phys.get(frame.phy)
            if phy is not None and not self.strict:
                phy.write(frame.register, frame.data)
                if frame.register == 0:
                    self.links[phy.port].source.loopback.value = int(phy.loopback)
        elif frame.opcode == 0b10:
            if not self.nic_drives_through(first + 1, turnaround - 1):
                problems.append("device released MDIO before the turnaround of a read")
            if self.nic_drives_between(turnaround + 1, last):
                problems.append("device drove MDIO after the first turnaround bit of a read")
        for text in problems:
            self.problem(f"frame at {frame.start_ns:.0f} ns (opcode {frame.opcode:02b}, PHY "
                         f"{frame.phy}, register {frame.register}): {text}")
        self.frame = frame

    def transactions(self, since_ns=0.0):
        return [frame for frame in self.frames
                if frame.start_ns >= since_ns and len(frame.rises) == FRAME_BITS]

    async def check_idle(self, duration_ns):
        """MDC low and MDIO released for the whole duration."""
        start = now_ns()
        rises = len(self.frames[-1].rises) if self.frames else 0
        count = len(self.frames)
        await Timer(duration_ns, "ns")
        moved = len(self.frames) != count or (self.frames and len(self.frames[-1].rises) != rises)
        return not moved and not self.nic_drives_between(start, now_ns())
