# SDRAM request arbiter bench
import random
from collections import Counter, deque, namedtuple

from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, Timer

CLOCK_NS = 8
BEAT_SPACE = 1 << 25
LINE_SPACE = 1 << 22
WRITE_NAMES = ("mover", "record", "host")
READ_NAMES = ("fetch", "host")
READ_TAGS = {"fetch": 1, "host": 0}
REPORTED_PER_CHECK = 5

Beat = namedtuple("Beat", "address data mask last")

WRITE_READYS = tuple(f"{name}_ready" for name in WRITE_NAMES)
READ_READYS = ("fetch_read_ready", "host_read_ready")
PORT_OUTPUTS = ("write_valid", "write_address", "write_data", "write_mask", "write_last",
                "read_valid", "read_address", "read_tag")
OUTPUTS = WRITE_READYS + READ_READYS + PORT_OUTPUTS + (
    "last_accepted", "record_last_accepted", "record_line")
CONTROL_OUTPUTS = WRITE_READYS + READ_READYS + (
    "write_valid", "read_valid", "last_accepted", "record_last_accepted")


def level(handle):
    value = handle.value
    return int(value) if value.is_resolvable else None


class Traffic:
    def __init__(self, load=0.0, gap=0.0, lengths=((1, 1, 8),)):
        self.load = load
        self.gap = gap
        self.lengths = lengths

    def length(self, rng):
        weights = [weight for weight, _, _ in self.lengths]
        _, low, high = rng.choices(self.lengths, weights)[0]
        return rng.randint(low, high)


class Stalls:
    def __init__(self, ready=1.0, long_stall=0.0, longest=40):
        self.ready = ready
        self.long_stall = long_stall
        self.longest = longest
        self.left = 0

    def decide(self, rng):
        if self.left:
            self.left -= 1
            return 0
        if self.long_stall and rng.random() < self.long_stall:
            self.left = rng.randint(4, self.longest)
            return 0
        return int(rng.random() < self.ready)


class WriteMaster:
    def __init__(self, dut, name):
        self.name = name
        self.valid = getattr(dut, f"{name}_valid")
        self.address = getattr(dut, f"{name}_address")
        self.data = getattr(dut, f"{name}_data")
        self.mask = getattr(dut, f"{name}_mask")
        self.last = getattr(dut, f"{name}_last")
        self.ready_name = f"{name}_ready"
        self.traffic = Traffic()
        self.limit = None
        self.waits = []
        self.beat_waits = []
        self.beats_sent = 0
        self.transfers_sent = 0
        self.clear()

    def clear(self):
        self.beats = deque()
        self.offering = False
        self.first = False
        self.raised = None
        self.offered = None
        self.other_starts = 0
        self.in_flight = deque()
        self.numbers = deque()

    def make_transfer(self, rng):
        if self.name == "record":
            start = rng.randrange(0, BEAT_SPACE, 2)
            return [Beat(start + beat, rng.getrandbits(64), 0xFF, beat == 1) for beat in range(2)]
        length = self.traffic.length(rng)
        start = rng.randrange(BEAT_SPACE - length)
        return [Beat(start + beat, rng.getrandbits(64), rng.randint(1, 255), beat == length - 1)
                for beat in range(length)]

    def drive(self, cycle, rng):
        if not self.offering:
            if not self.beats:
                exhausted = self.limit is not None and self.transfers_sent >= self.limit
                if exhausted or rng.random() >= self.traffic.load:
                    return self.idle(rng)
                self.beats = deque(self.make_transfer(rng))
                self.first = True
            elif rng.random() < self.traffic.gap:
                return self.idle(rng)
            self.offering = True
            self.offered = cycle
            if self.first:
                self.raised = cycle
                self.other_starts = 0
        beat = self.beats[0]
        self.valid.value = 1
        self.address.value = beat.address
        self.data.value = beat.data
        self.mask.value = beat.mask
        self.last.value = int(beat.last)
        return 1

    # Drive junk on the data lines while valid is low, so that a beat captured
    # without valid fails the match.
    def idle(self, rng):
        self.valid.value = 0
        self.address.value = rng.getrandbits(25)
        self.data.value = rng.getrandbits(64)
        self.mask.value = rng.getrandbits(8)
        self.last.value = rng.getrandbits(1)
        return 0

    def accept(self, cycle, transfer_count):
        beat = self.beats.popleft()
        self.offering = False
        self.in_flight.append(beat)
        self.beats_sent += 1
        if self.first:
            self.waits.append((cycle - self.raised, self.other_starts))
            self.first = False
        else:
            self.beat_waits.append(cycle - self.offered)
        if beat.last:
            self.numbers.append(transfer_count)
            self.transfers_sent += 1
        return beat

    def busy(self):
        return self.offering or self.beats or self.in_flight

    def pending(self):
        more = self.limit is not None and self.transfers_sent < self.limit and self.traffic.load
        return self.busy() or more


class ReadMaster:
    def __init__(self, dut, name):
        self.name = name
        self.tag = READ_TAGS[name]
        self.valid = getattr(dut, f"{name}_read_valid")
        self.address = getattr(dut, f"{name}_read_address")
        self.ready_name = f"{name}_read_ready"
        self.load = 0.0
        self.limit = None
        self.waits = []
        self.requests_sent = 0
        self.clear()

    def clear(self):
        self.offering = False
        self.request = None
        self.raised = None
        self.other_accepts = 0
        self.in_flight = deque()

    def drive(self, cycle, rng):
        if not self.offering:
            exhausted = self.limit is not None and self.requests_sent >= self.limit
            if exhausted or rng.random() >= self.load:
                self.valid.value = 0
                self.address.value = rng.getrandbits(22)
                return 0
            self.offering = True
            self.request = rng.randrange(LINE_SPACE)
            self.raised = cycle
            self.other_accepts = 0
        self.valid.value = 1
        self.address.value = self.request
        return 1

    def accept(self, cycle):
        self.offering = False
        self.in_flight.append(self.request)
        self.requests_sent += 1
        self.waits.append((cycle - self.raised, self.other_accepts))

    def busy(self):
        return self.offering or self.in_flight

    def pending(self):
        more = self.limit is not None and self.requests_sent < self.limit and self.load
        return self.busy() or more


class ArbiterBench:
    def __init__(self, dut, seed, title):
        self.dut = dut
        self.title = title
        self.log = dut._log
        self.rng = random.Random(seed)
        self.writers = [WriteMaster(dut, name) for name in WRITE_NAMES]
        self.readers = [ReadMaster(dut, name) for name in READ_NAMES]
        self.write_stalls = Stalls()
        self.read_stalls = Stalls()
        self.failures = Counter()
        self.observations = Counter()
        self.observed_only = {"read_ready_comb", "reset_ready"}
        self.cycle = 0
        self.reset_level = 1
        self.reset_request = 0
        self.reset_seen = False
        self.reset_cycles = []
        self.release_cycle = None
        self.start_order = []
        self.read_order = []
        self.busy_cycles = 0
        self.load_cycles = 0
        self.stalled_beats = 0
        self.stalled_reads = 0
        self.read_ready_followers = 0
        self.clear()

    def clear(self):
        self.transfer_count = 0
        self.controller_count = 0
        self.owner = None
        self.write_offer = None
        self.read_offer = None
        self.held = 0
        for master in self.writers + self.readers:
            master.clear()

    def fail(self, check, text):
        if check in self.observed_only:
            self.observations[check] += 1
            return
        self.failures[check] += 1
        if self.failures[check] <= REPORTED_PER_CHECK:
            self.log.error("%s cycle %d: %s: %s", self.title, self.cycle, check, text)

    def require(self, condition, text):
        if not condition:
            self.fail("coverage", text)

    # start the clock and hold reset for four cycles
    async def start(self):
        self.dut.reset.value = 1
        self.dut.write_ready.value = 0
        self.dut.read_ready.value = 0
        for master in self.writers:
            master.idle(self.rng)
        for master in self.readers:
            master.valid.value = 0
            master.address.value = 0
        Clock(self.dut.clock, CLOCK_NS, unit="ns").start()
        self.reset_request = 4
        await self.run(4)
        self.log.info("%s: out of reset at cycle %d", self.title, self.cycle)

    def sample(self):
        return {name: level(getattr(self.dut, name)) for name in OUTPUTS}

    def invert_valids(self, driven):
        for master in self.writers:
            master.valid.value = 1 - driven[master.name + "_w"]
        for master in self.readers:
            master.valid.value = 1 - driven[master.name + "_r"]

    # Drive each cycle at the falling edge and probe the outputs before the
    # rising edge, so that a combinational path from an input shows up.
    async def step(self):
        await FallingEdge(self.dut.clock)
        self.cycle += 1
        reset = 1 if self.reset_request else 0
        if self.reset_request:
            self.reset_request -= 1
        before = self.sample() if reset == self.reset_level else None
        self.reset_level = reset
        self.dut.reset.value = reset

        # drive the masters and the controller
        driven = {}
        for master in self.writers:
            if reset:
                master.idle(self.rng)
                driven[master.name + "_w"] = self.reset_valid(master)
            else:
                driven[master.name + "_w"] = master.drive(self.cycle, self.rng)
        for master in self.readers:
            if reset:
                driven[master.name + "_r"] = self.rng.getrandbits(1)
                master.valid.value = driven[master.name + "_r"]
            else:
                driven[master.name + "_r"] = master.drive(self.cycle, self.rng)
        write_ready = 0 if reset else self.write_stalls.decide(self.rng)
        read_ready = 0 if reset else self.read_stalls.decide(self.rng)
        self.dut.write_ready.value = write_ready
        self.dut.read_ready.value = read_ready
        await Timer(1, unit="ns")
        outputs = self.sample()

        # invert every valid, then both controller readys
        self.invert_valids(driven)
        await Timer(1, unit="ns")
        valid_probe = self.sample()
        self.restore_valids(driven)
        self.dut.write_ready.value = 1 - write_ready
        self.dut.read_ready.value = 1 - read_ready
        await Timer(1, unit="ns")
        ready_probe = self.sample()
        self.dut.write_ready.value = write_ready
        self.dut.read_ready.value = read_ready

        if self.reset_seen:
            self.check_combinational(before, outputs, valid_probe, ready_probe)
        self.book_edge(reset, driven, outputs, write_ready, read_ready)

    def reset_valid(self, master):
        valid = self.rng.getrandbits(1)
        master.valid.value = valid
        return valid

    def restore_valids(self, driven):
        for master in self.writers:
            master.valid.value = driven[master.name + "_w"]
        for master in self.readers:
            master.valid.value = driven[master.name + "_r"]

    def check_combinational(self, before, outputs, valid_probe, ready_probe):
        for name in WRITE_READYS:
            if valid_probe[name] != outputs[name]:
                self.fail("ready_comb", f"{name} follows the valids in the same cycle")
        for name in READ_READYS:
            if valid_probe[name] != outputs[name]:
                self.fail("read_ready_comb", f"{name} follows the valids in the same cycle")
        for name in WRITE_READYS:
            if before is not None and before[name] != outputs[name]:
                self.fail("ready_comb", f"{name} changed when the new valids were driven")
            if ready_probe[name] != outputs[name]:
                self.fail("ready_comb", f"{name} follows write_ready or read_ready in the same cycle")
        for name in READ_READYS:
            if ready_probe[name] != outputs[name]:
                self.read_ready_followers += 1
        for name in PORT_OUTPUTS:
            changed = [probe for probe in (before, valid_probe, ready_probe)
                       if probe is not None and probe[name] != outputs[name]]
            if changed:
                self.fail("port_comb", f"{name} changed between clock edges")

    def book_edge(self, reset, driven, outputs, write_ready, read_ready):
        if reset:
            self.book_reset(outputs)
            return
        if self.reset_seen:
            for name in CONTROL_OUTPUTS:
                if outputs[name] is None:
                    self.fail("unknown", f"{name} is unknown after reset")
        self.book_write_masters(driven, outputs)
        self.book_write_port(outputs, write_ready)
        self.book_read_masters(driven, outputs)
        self.book_read_port(outputs, read_ready)
        if any(master.busy() for master in self.writers):
            self.load_cycles += 1
            self.busy_cycles += outputs["write_valid"] == 1 and write_ready == 1

    # check the readys in reset and drop everything in flight
    def book_reset(self, outputs):
        if self.reset_seen:
            for name in WRITE_READYS + READ_READYS:
                if outputs[name] != 0:
                    self.fail("reset_ready", f"{name} is {outputs[name]} while reset is asserted")
        self.reset_seen = True
        self.reset_cycles.append(self.cycle)
        self.release_cycle = self.cycle + 1
        self.clear()

    def book_write_masters(self, driven, outputs):
        taken = [master for master in self.writers
                 if driven[master.name + "_w"] and outputs[master.ready_name] == 1]
        if len(taken) > 1:
            self.fail("one_grant", "beats of " + " and ".join(m.name for m in taken)
                      + " taken in one cycle")
        last_beats = []
        for master in taken:
            first = master.first
            if first:
                self.start_order.append((self.cycle, master.name))
                self.count_start(master)
            beat = master.accept(self.cycle, self.transfer_count)
            if beat.last:
                last_beats.append((master, beat))

        # check the transfer pulses
        pulse = outputs["last_accepted"]
        if pulse != (1 if last_beats else 0):
            self.fail("last_accepted", f"last_accepted is {pulse} with "
                      f"{len(last_beats)} last beats taken")
        if pulse == 1:
            self.transfer_count += 1
        record_beats = [beat for master, beat in last_beats if master.name == "record"]
        record_pulse = outputs["record_last_accepted"]
        if record_pulse != (1 if record_beats else 0):
            self.fail("record_written", f"record_last_accepted is {record_pulse} with "
                      f"{len(record_beats)} record last beats taken")
        elif record_beats and outputs["record_line"] != record_beats[0].address >> 3:
            self.fail("record_written", f"record_line {outputs['record_line']} for a record "
                      f"on line {record_beats[0].address >> 3:#x}")

    # Fail a master that sees a third transfer start while it waits, because the
    # rotation lets each other master go once at most.
    def count_start(self, master):
        for other in self.writers:
            if other is not master and other.offering and other.first:
                other.other_starts += 1
                if other.other_starts == 3:
                    self.fail("starvation", f"{other.name} has waited {self.cycle - other.raised} "
                              "cycles while three other transfers started")

    def book_write_port(self, outputs, write_ready):
        valid = outputs["write_valid"]
        beat = None
        if valid == 1:
            beat = Beat(outputs["write_address"], outputs["write_data"], outputs["write_mask"],
                        outputs["write_last"] == 1)
        self.stalled_beats += valid == 1 and not write_ready
        if self.write_offer is not None and beat != self.write_offer:
            self.fail("hold", f"write beat {self.write_offer} withdrawn or changed before taken")
        self.write_offer = beat if valid == 1 and not write_ready else None
        if valid != 1 or not write_ready:
            return

        # match the beat with the next beat of one master
        owners = [master for master in self.writers
                  if master.in_flight and master.in_flight[0] == beat]
        if not owners:
            self.fail("beat_match", f"write beat at {beat.address:#x} is no master's next beat "
                      "(lost, duplicated, changed or out of order)")
            return
        master = owners[0]
        if self.owner is not None and master is not self.owner:
            self.fail("interleave", f"beat of {master.name} inside a transfer of {self.owner.name}")
        master.in_flight.popleft()
        self.owner = master
        if not beat.last:
            return

        # compare the master's transfer number with the controller's
        number = master.numbers.popleft()
        if number != self.controller_count:
            self.fail("transfer_number", f"{master.name} counted {number} for the "
                      f"controller's transfer {self.controller_count}")
        self.controller_count += 1
        self.owner = None

    def book_read_masters(self, driven, outputs):
        taken = [master for master in self.readers
                 if driven[master.name + "_r"] and outputs[master.ready_name] == 1]
        if len(taken) > 1:
            self.fail("read_held", "both read requests taken in one cycle")
        for master in taken:
            for other in self.readers:
                if other is not master and other.offering:
                    other.other_accepts += 1
                    if other.other_accepts == 2:
                        self.fail("read_starvation", f"{other.name} has waited "
                                  f"{self.cycle - other.raised} cycles while two other "
                                  "requests were taken")
            master.accept(self.cycle)
            self.read_order.append((self.cycle, master.name))
        self.held += len(taken)

    def book_read_port(self, outputs, read_ready):
        valid = outputs["read_valid"]
        request = (outputs["read_address"], outputs["read_tag"]) if valid == 1 else None
        self.stalled_reads += valid == 1 and not read_ready
        if self.read_offer is not None and request != self.read_offer:
            self.fail("hold", f"read request {self.read_offer} withdrawn or changed before taken")
        self.read_offer = request if valid == 1 and not read_ready else None
        if valid == 1 and read_ready:
            address, tag = request
            owners = [master for master in self.readers
                      if master.in_flight and master.in_flight[0] == address]
            if not owners:
                self.fail("read_match", f"read of line {address:#x} is no master's next request")
            else:
                master = owners[0]
                master.in_flight.popleft()
                if tag != master.tag:
                    self.fail("read_tag", f"{master.name} read carries tag {tag}, "
                              f"not {master.tag}")
            self.held -= 1
        if self.held > 1:
            self.fail("read_held", f"{self.held} read requests held at once")

    async def run(self, cycles):
        for _ in range(cycles):
            await self.step()

    async def reset(self, cycles):
        self.reset_request = cycles
        await self.run(cycles)
        self.log.info("%s: reset for %d cycles, released at cycle %d", self.title, cycles,
                      self.cycle + 1)

    # stop new work, open the controller and wait for every beat
    async def drain(self, limit=6000):
        for master in self.writers + self.readers:
            master.limit = 0
        self.write_stalls = Stalls()
        self.read_stalls = Stalls()
        start = self.cycle
        while any(master.busy() for master in self.writers + self.readers):
            if self.cycle - start >= limit:
                for master in self.writers + self.readers:
                    if master.busy():
                        self.fail("undelivered", f"{master.name} still has "
                                  f"{len(master.in_flight)} beats or requests in flight "
                                  f"after {limit} cycles")
                return
            await self.step()
        await self.run(20)

    def finish(self):
        for master in self.writers:
            waits = [wait for wait, _ in master.waits]
            self.log.info("%s: %s sent %d transfers, %d beats, longest wait %d cycles",
                          self.title, master.name, master.transfers_sent, master.beats_sent,
                          max(waits, default=0))
        for master in self.readers:
            waits = [wait for wait, _ in master.waits]
            self.log.info("%s: %s read %d lines, longest wait %d cycles", self.title,
                          master.name, master.requests_sent, max(waits, default=0))
        if self.load_cycles:
            self.log.info("%s: write port busy in %d of %d loaded cycles (%.1f %%)", self.title,
                          self.busy_cycles, self.load_cycles,
                          100.0 * self.busy_cycles / self.load_cycles)
        self.log.info("%s: %d cycles with a read ready that follows read_ready", self.title,
                      self.read_ready_followers)
        for check, count in sorted(self.observations.items()):
            self.log.info("%s: %s seen %d times, checked in its own test", self.title, check, count)
        if self.failures:
            summary = ", ".join(f"{check} x{count}" for check, count in sorted(self.failures.items()))
            raise AssertionError(f"{self.title}: checks failed: {summary}")
        self.log.info("%s: every check passed after %d cycles", self.title, self.cycle)
