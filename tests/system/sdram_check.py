# SDRAM pin trace check
import sdram_model
from sdram_model import FULL, Pins, SdramModel, byte_bits

TRACE_DEPTH = 4096
MASK32 = (1 << 32) - 1


class SdramTraceError(AssertionError):
    pass


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


class ChannelCheck:
    """Replays the harness trace of one channel into the project's SDRAM model.

    The harness records every cycle that is not idle. The cycles in between
    are handed to the model as idle pins, so the model still sees every edge.
    """

    def __init__(self, name, storage, log):
        self.name = name
        self.storage = storage
        self.log = log
        self.model = SdramModel(log=log, raise_on_violation=False)
        self.read_index = 0
        self.next_cycle = 0
        self.reset = True
        self.cke = 0
        self.drive_mismatches = []
        self.mark()

    def mark(self):
        # Later problems are reported against the test that is running
        self.writes_marked = len(self.model.writes)
        self.marked = (len(self.model.violations), len(self.drive_mismatches),
                       int(self.storage.out_of_window.value),
                       self.storage.read_errors.value.to_unsigned(),
                       int(self.storage.capture_phase_error.value))

    def _idle(self, cycle):
        pins = Pins(cycle=cycle, reset=self.reset, cke=self.cke)
        drive = self.model.edge(pins)
        if drive[1]:
            self._mismatch(cycle, drive, (0, 0))

    def _mismatch(self, cycle, model_drive, harness_drive):
        if len(self.drive_mismatches) < 10:
            text = (f"channel {self.name} cycle {cycle}: model drives {model_drive[0]:016x}/"
                    f"{model_drive[1]:02x}, harness storage drives {harness_drive[0]:016x}/"
                    f"{harness_drive[1]:02x}")
            self.log.error("sdram check: %s", text)
        self.drive_mismatches.append(cycle)

    def drain(self):
        count = self.storage.trace_count.value.to_unsigned()
        if count - self.read_index > TRACE_DEPTH:
            raise SdramTraceError(f"channel {self.name}: trace overrun, {count - self.read_index} "
                                  f"entries behind")
        trace = self.storage.trace
        while self.read_index < count:
            entry = trace[self.read_index % TRACE_DEPTH].value.to_unsigned()
            self.read_index += 1
            cycle = field(entry, 0, 32)
            while self.next_cycle < cycle:
                self._idle(self.next_cycle)
                self.next_cycle += 1
            if cycle != self.next_cycle:
                raise SdramTraceError(f"channel {self.name}: trace cycle {cycle} after "
                                      f"{self.next_cycle - 1}")
            self.next_cycle = cycle + 1

            # Unpack the entry
            self.reset = bool(field(entry, 32, 1))
            self.cke = field(entry, 33, 1)
            bus = field(entry, 64, 64)
            controller = field(entry, 128, 64)
            next_value = field(entry, 192, 64)
            next_enable = field(entry, 256, 8)
            current_enable = field(entry, 264, 8)
            harness_bits = byte_bits(current_enable)
            pins = Pins(cycle=cycle, reset=self.reset, cke=self.cke,
                        cs_n=field(entry, 34, 1), ras_n=field(entry, 35, 1),
                        cas_n=field(entry, 36, 1), we_n=field(entry, 37, 1),
                        ba=field(entry, 38, 2), addr=field(entry, 40, 13),
                        dqm=field(entry, 53, 8), dq=bus,
                        floating=FULL & ~(controller | harness_bits),
                        unknown=controller & harness_bits,
                        clocks_apart=field(entry, 61, 1))
            drive = self.model.edge(pins)
            mask = byte_bits(drive[1])
            if drive[1] != next_enable or (drive[0] ^ next_value) & mask:
                self._mismatch(cycle, drive, (next_value, next_enable))

    def problems(self):
        found = []
        rules = {}
        for message in self.model.violations[self.marked[0]:]:
            rule = message.split(": ", 1)[1]
            rule = "".join("#" if char.isdigit() else char for char in rule)
            rules.setdefault(rule, []).append(message)
        for messages in rules.values():
            found.append(f"channel {self.name}: {len(messages)} x {messages[0]}")
        mismatches = self.drive_mismatches[self.marked[1]:]
        if mismatches:
            found.append(f"channel {self.name}: read data of the harness storage differs from "
                         f"the model in {len(mismatches)} cycles, first {mismatches[0]}")
        if int(self.storage.out_of_window.value) and not self.marked[2]:
            found.append(f"channel {self.name}: access to row "
                         f"{self.storage.out_of_window_row.value.to_unsigned()}, beyond the "
                         f"stored rows")
        read_errors = self.storage.read_errors.value.to_unsigned() - self.marked[3]
        if read_errors:
            kind = ["", "beat never on read_data", "read_data differs from the word driven",
                    "read_data_valid low when the beat was due",
                    "read_data_valid with no beat due"][
                self.storage.first_read_error_kind.value.to_unsigned()]
            found.append(f"channel {self.name}: {read_errors} read beats not on read_data "
                         f"5 + k cycles after their READ, first in sys125 cycle "
                         f"{self.storage.first_read_error_cycle.value.to_unsigned()} ({kind})")
        if int(self.storage.capture_phase_error.value) and not self.marked[4]:
            found.append(f"channel {self.name}: falling capture edge "
                         f"{self.storage.capture_phase_ps.value.to_unsigned()} ps after sys125, "
                         f"outside 45 to 180 degrees")
        return found

    def write_commands(self):
        return len(self.model.writes)


def set_power_up(cycles):
    # The model's power-up figure follows the top's SDRAM_POWER_UP_CYCLES,
    # which the short runs cut to keep the data path reset affordable.
    sdram_model.POWER_UP = cycles
