#!/usr/bin/env python3
# Port clock check and registered wrapper for out-of-context runs

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

IGNORED = {"$scopeinfo", "VHI", "VLO"}


class CheckError(Exception):
    pass


def say(text):
    print(f"ooc_wrapper: {text}", flush=True)


def is_constant(bit):
    return isinstance(bit, str)


def lut_inputs(cell):
    init = cell["parameters"].get("INIT", "")
    pins = ["A", "B", "C", "D"]
    if not re.fullmatch(r"[01]{16}", init):
        return pins
    bits = init[::-1]
    return [pin for position, pin in enumerate(pins)
            if any(bits[i] != bits[i ^ (1 << position)] for i in range(16))]


# Pin roles of one cell: ("clock", None), ("data", clock pin) or ("through", outputs)
def pin_role(cell, pin):
    kind = cell["type"]
    if kind == "LUT4":
        return ("through", ["Z"]) if pin in lut_inputs(cell) else ("unused", None)
    if kind == "CCU2C":
        if pin in ("A0", "B0", "C0", "D0", "CIN"):
            return ("through", ["S0", "S1", "COUT"])
        return ("through", ["S1", "COUT"])
    if kind in ("PFUMX", "L6MUX21", "INV"):
        return ("through", ["Z"])
    if kind == "TRELLIS_FF":
        return ("clock", None) if pin == "CLK" else ("data", "CLK")
    if kind == "TRELLIS_DPR16X4":
        if pin == "WCK":
            return ("clock", None)
        if pin.startswith("RAD"):
            return ("through", ["DO"])
        return ("data", "WCK")
    if kind == "DP16KD":
        match = re.fullmatch(r"(?:DI|AD|CS)([AB])\d+|(?:CE|OCE|WE|RST|CLK)([AB])", pin)
        if not match:
            raise CheckError(f"DP16KD pin {pin} has no known side")
        side = match.group(1) or match.group(2)
        return ("clock", None) if pin.startswith("CLK") else ("data", f"CLK{side}")
    raise CheckError(f"cell type {kind} has no port model")


# Inputs behind one driven pin: ("through", input pins) or ("register", clock pin)
def driver_role(cell, pin):
    kind = cell["type"]
    if kind == "LUT4":
        return ("through", lut_inputs(cell))
    if kind == "CCU2C":
        first = ["A0", "B0", "C0", "D0", "CIN"]
        return ("through", first if pin == "S0" else first + ["A1", "B1", "C1", "D1"])
    if kind == "PFUMX":
        return ("through", ["ALUT", "BLUT", "C0"])
    if kind == "L6MUX21":
        return ("through", ["D0", "D1", "SD"])
    if kind == "INV":
        return ("through", ["A"])
    if kind == "TRELLIS_FF":
        return ("register", "CLK")
    if kind == "TRELLIS_DPR16X4":
        # The stored word belongs to the write clock, but the read is
        # combinational from RAD in the reading domain.
        return ("through", ["RAD"])
    if kind == "DP16KD":
        match = re.fullmatch(r"DO([AB])\d+", pin)
        if not match:
            raise CheckError(f"DP16KD output {pin} has no known side")
        return ("register", f"CLK{match.group(1)}")
    raise CheckError(f"cell type {kind} has no port model")


class Unit:
    def __init__(self, path, name, ports_only=False):
        try:
            data = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read the netlist {path}: {error}")
        if name not in data.get("modules", {}):
            raise CheckError(f"{path}: no module {name}")
        module = data["modules"][name]
        self.name = name
        self.ports = module["ports"]
        self.cells = {} if ports_only else {cell_name: cell for cell_name, cell in module["cells"].items()
                                            if cell["type"] not in IGNORED}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_of_bit = {}
        for name, port in self.ports.items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                if is_constant(bit):
                    continue
                label = f"{name}[{index}]" if width > 1 else name
                if port["direction"] in ("input", "inout"):
                    self.driver[bit] = ("port", name)
                    self.port_of_bit[bit] = label
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for index, bit in enumerate(bits):
                    if is_constant(bit):
                        continue
                    pin_name = f"{pin}{index}" if len(bits) > 1 else pin
                    if direction == "output":
                        self.driver[bit] = (name, pin_name)
                    else:
                        self.loads[bit].append((name, pin_name))
        self.output_bits = defaultdict(list)
        for name, port in self.ports.items():
            if port["direction"] in ("output", "inout"):
                for bit in port["bits"]:
                    if not is_constant(bit):
                        self.output_bits[bit].append(name)

    def pin_bits(self, cell_name, pin):
        cell = self.cells[cell_name]
        if pin in cell["connections"]:
            return cell["connections"][pin]
        match = re.fullmatch(r"(.*?)(\d+)", pin)
        if match and match.group(1) in cell["connections"]:
            return [cell["connections"][match.group(1)][int(match.group(2))]]
        return []

    def bus_bits(self, cell_name, pins):
        cell = self.cells[cell_name]
        bits = []
        for pin in pins:
            if pin in cell["connections"]:
                bits += cell["connections"][pin]
            else:
                bits += [b for name, connected in cell["connections"].items()
                         if re.fullmatch(rf"{pin}\d*", name) for b in connected]
        return bits

    def clock_name(self, cell_name, pin):
        bits = self.pin_bits(cell_name, pin)
        if not bits or is_constant(bits[0]):
            return None
        if bits[0] not in self.port_of_bit:
            driver = self.driver.get(bits[0])
            raise CheckError(f"clock of {cell_name}.{pin} is not a unit port (driven by {driver})")
        return self.port_of_bit[bits[0]]

    # Clocks of the registers that an input feeds
    def fan_out(self, port_name):
        clocks, clock_uses, outputs = set(), 0, set()
        pending = [b for b in self.ports[port_name]["bits"] if not is_constant(b)]
        seen = set(pending)
        while pending:
            bit = pending.pop()
            outputs.update(n for n in self.output_bits.get(bit, []) if n != port_name)
            for cell_name, pin in self.loads.get(bit, []):
                cell = self.cells[cell_name]
                role, detail = pin_role(cell, pin)
                if role == "clock":
                    clock_uses += 1
                elif role == "data":
                    clocks.add(self.clock_name(cell_name, detail))
                elif role == "through":
                    for bit_out in self.bus_bits(cell_name, detail):
                        if not is_constant(bit_out) and bit_out not in seen:
                            seen.add(bit_out)
                            pending.append(bit_out)
        clocks.discard(None)
        return clocks, clock_uses, outputs

    # Clocks of the registers that drive an output
    def fan_in(self, port_name):
        clocks, inputs = set(), set()
        pending = [b for b in self.ports[port_name]["bits"] if not is_constant(b)]
        seen = set(pending)
        while pending:
            bit = pending.pop()
            driver = self.driver.get(bit)
            if driver is None:
                continue
            if driver[0] == "port":
                if driver[1] != port_name:
                    inputs.add(driver[1])
                continue
            cell_name, pin = driver
            cell = self.cells[cell_name]
            role, detail = driver_role(cell, pin)
            if role == "register":
                clocks.add(self.clock_name(cell_name, detail))
                continue
            for bit_in in self.bus_bits(cell_name, detail):
                if not is_constant(bit_in) and bit_in not in seen:
                    seen.add(bit_in)
                    pending.append(bit_in)
        clocks.discard(None)
        return clocks, inputs


def read_table(path):
    table, crossings = {}, {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the port table: {error}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = [field.strip() for field in text.split(",")]
        if len(fields) not in (2, 3) or not all(fields):
            raise CheckError(f"{path}:{number}: expected 'port, clock[, crossing clocks]', "
                             f"got '{line.strip()}'")
        if fields[0] in table:
            raise CheckError(f"{path}:{number}: port {fields[0]} listed twice")
        table[fields[0]] = fields[1]
        crossings[fields[0]] = set(fields[2].split()) if len(fields) == 3 else set()
    return table, crossings


def clock_port(label):
    return label.split("[")[0]


def check_table(unit, table, crossings):
    problems = []
    problems += [f"port {name} is not in the table" for name in unit.ports if name not in table]
    problems += [f"table lists {name}, which the unit does not have" for name in table
                 if name not in unit.ports]
    clocks = {name for name, clock in table.items() if clock == "clock"}
    for name, clock in table.items():
        for listed in {clock} | crossings[name]:
            if name in unit.ports and listed != "clock" and listed not in clocks:
                problems.append(f"port {name}: {listed} is not a clock port of the table")
    return problems


def check(unit, table, crossings):
    problems = check_table(unit, table, crossings)
    notes = []
    for name, port in unit.ports.items():
        if name not in table:
            continue
        listed = table[name]
        direction = port["direction"]
        if direction in ("input", "inout"):
            found, clock_uses, outputs = unit.fan_out(name)
            found = {clock_port(c) for c in found}
            if listed == "clock":
                if found:
                    problems.append(f"clock {name} also feeds register data pins "
                                    f"of {', '.join(sorted(found))}")
                if not clock_uses:
                    problems.append(f"clock {name} clocks no register")
                continue
            if clock_uses:
                problems.append(f"input {name} is listed on {listed} but clocks {clock_uses} cell pins")
            if found - {listed} - crossings[name]:
                problems.append(f"input {name} is listed on {listed} but feeds registers "
                                f"on {', '.join(sorted(found))}")
            for crossing in sorted(crossings[name] - found):
                problems.append(f"input {name} is listed as crossing into {crossing}, "
                                f"but feeds no register there")
            if crossings[name] & found:
                notes.append(f"input {name} ({listed}) crosses into "
                             f"{', '.join(sorted(crossings[name] & found))}")
            for output in sorted(outputs):
                if table.get(output) != listed:
                    problems.append(f"input {name} ({listed}) reaches output {output} "
                                    f"({table.get(output)}) through logic only")
                notes.append(f"input {name} reaches output {output} through logic only")
            if not found and not outputs:
                notes.append(f"input {name} feeds no register")
        if direction in ("output", "inout"):
            if listed == "clock":
                problems.append(f"output {name} is listed as a clock")
                continue
            found, inputs = unit.fan_in(name)
            found = {clock_port(c) for c in found}
            if crossings[name]:
                problems.append(f"output {name}: only inputs can cross into another clock")
            if found - {listed}:
                problems.append(f"output {name} is listed on {listed} but comes from registers "
                                f"on {', '.join(sorted(found))}")
            if not found and not inputs:
                notes.append(f"output {name} is driven by no register")
    return problems, notes


def write_wrapper(unit, table, path):
    clashes = [name for name in unit.ports if name.endswith("_held") and name[:-5] in unit.ports]
    if clashes:
        raise CheckError(f"port names clash with the wrapper's registers: {', '.join(clashes)}")
    lines = [f"// Registered ports of {unit.name} for out-of-context timing",
             f"// Generated by scripts/ooc_wrapper.py from the port table, do not edit", "",
             "`default_nettype none", "", f"module {unit.name}_ooc ("]
    declarations = []
    for name, port in unit.ports.items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = {"input": "input  wire", "output": "output reg ", "inout": "inout  wire"}[port["direction"]]
        if port["direction"] == "output" and table[name] == "clock":
            kind = "output wire"
        declarations.append(f"    {kind} {vector}{name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")

    connections = []
    body = []
    for name, port in unit.ports.items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        clock = table[name]
        if port["direction"] == "inout" or clock == "clock":
            connections.append(f"        .{name}({name})")
        elif port["direction"] == "input":
            lines.append(f"    reg  {vector}{name}_held;")
            body.append(f"    always @(posedge {clock}) {name}_held <= {name};")
            connections.append(f"        .{name}({name}_held)")
        else:
            lines.append(f"    wire {vector}{name}_held;")
            body.append(f"    always @(posedge {clock}) {name} <= {name}_held;")
            connections.append(f"        .{name}({name}_held)")
    lines.append("")
    lines += body
    lines.append("")
    lines.append(f"    {unit.name} unit (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("endmodule")
    lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Check a unit's port table or write its wrapper")
    parser.add_argument("action", choices=["wrap", "check"])
    parser.add_argument("--netlist", required=True,
                        help="Yosys JSON: the elaborated unit to wrap, or the synthesized wrapper to check")
    parser.add_argument("--module", required=True, help="the unit's module")
    parser.add_argument("--ports", required=True, help="port table of the unit")
    parser.add_argument("--out", help="wrapper to write")
    arguments = parser.parse_args()

    try:
        table, crossings = read_table(arguments.ports)
        unit = Unit(arguments.netlist, arguments.module, ports_only=arguments.action == "wrap")
        say(f"{unit.name}: {len(unit.ports)} ports, table {arguments.ports}")
        if arguments.action == "wrap":
            problems, notes = check_table(unit, table, crossings), []
        else:
            say(f"{unit.name}: tracing {len(unit.cells)} cells of {arguments.netlist}")
            problems, notes = check(unit, table, crossings)
    except CheckError as error:
        say(f"FAILED: {error}")
        return 1
    for note in notes:
        say(f"{unit.name}: {note}")
    for problem in problems:
        say(f"{unit.name}: {problem}")
    if problems:
        say(f"{unit.name}: FAILED, {len(problems)} disagreements with {arguments.ports}")
        return 1

    if arguments.action == "check":
        say(f"{unit.name}: every port matches its clock in {arguments.ports}")
        return 0
    if not arguments.out:
        say("FAILED: wrap needs --out")
        return 1
    try:
        write_wrapper(unit, table, arguments.out)
    except CheckError as error:
        say(f"FAILED: {error}")
        return 1
    registered = sum(1 for name, port in unit.ports.items()
                     if port["direction"] != "inout" and table[name] != "clock")
    say(f"{unit.name}: {unit.name}_ooc registers {registered} ports, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
