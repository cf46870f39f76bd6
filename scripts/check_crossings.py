#!/usr/bin/env python3
# Clock crossing check

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCKS = ["clk25", "sys125", "txc90", "capture_a", "capture_b", "core90", "host100",
          "rxc[0]", "rxc[1]", "rxc[2]", "rxc[3]"]

# Root nets of the clocks
CLOCK_NETS = {
    "clk25": "clk25",
    "sys_clock": "sys125",
    "txc_clock": "txc90",
    "capture_a_clock": "capture_a",
    "capture_b_clock": "capture_b",
    "core_clock": "core90",
    "host_clock": "host100",
    "rgmii_rxc[0]": "rxc[0]",
    "rgmii_rxc[1]": "rxc[1]",
    "rgmii_rxc[2]": "rxc[2]",
    "rgmii_rxc[3]": "rxc[3]",
}

# Input pins that change at any time. Every other pin belongs to a board
# interface with its own timing budget and is not a crossing.
ASYNC_PINS = {"host_reset_n", "phy_int_n", "phy_mdio"}

PLL_OUTPUTS = {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}
IO_REGISTERS = {"IFS1P3BX", "IFS1P3DX", "IFS1P3IX", "IFS1P3JX",
                "OFS1P3BX", "OFS1P3DX", "OFS1P3IX", "OFS1P3JX"}
IO_CELLS = IO_REGISTERS | {"IDDRX1F", "ODDRX1F"}
PAD_CELLS = {"BB", "IB", "TRELLIS_IO", "BBPU", "BBPD", "IBPU", "IBPD"}
OUTPUT_ONLY = {"OBZ", "OB", "OBZPU", "OBZPD", "OBCO"}
IGNORED = {"$scopeinfo", "VHI", "VLO", "GSR", "SGSR", "PUR"}
SDF_CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "CLKW", "CLKR", "ECLK"}


class CheckError(Exception):
    pass


def say(text=""):
    print(text, flush=True)


# Crossing table

def parse_clock_list(text, where):
    names = set()
    for part in re.split(r",\s*|\s+and\s+", text.strip()):
        part = part.strip()
        if part == "rxc[n]":
            names |= {f"rxc[{n}]" for n in range(4)}
        elif part in CLOCKS:
            names.add(part)
        elif part == "every domain":
            names |= set(CLOCKS)
        elif part == "the port's delay line":
            names.add("delay line")
        elif part in ("Pins", "host_reset_n"):
            names.add("pins")
        else:
            raise CheckError(f"{where}: unknown clock '{part}'")
    return names


def parse_kind(text, where):
    for prefix, kind in (("None", "none"), ("Dual-clock EBR", "ebr"), ("Fixed phase", "fixed"),
                         ("Reset synchronizer", "reset"), ("Two-flop", "two-flop"),
                         ("Held value", "held")):
        if text.startswith(prefix):
            return kind
    if "Gray" in text or "FIFO" in text:
        return "fifo"
    raise CheckError(f"{where}: unknown synchronizer '{text}'")


def read_table(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the crossing table: {error}")

    # Find the table
    heading = [i for i in range(len(lines) - 1)
               if lines[i].strip() == "Crossing table" and lines[i + 1].startswith("---")]
    if len(heading) != 1:
        raise CheckError(f"{path}: no single 'Crossing table' section")
    start = next((i for i in range(heading[0], len(lines)) if lines[i].startswith(".. list-table::")),
                 None)
    if start is None:
        raise CheckError(f"{path}: the 'Crossing table' section has no list-table")

    # Split it into rows
    rows = []
    index = start + 1
    while index < len(lines) and (lines[index].startswith("   :") or not lines[index].strip()):
        index += 1
    while index < len(lines):
        line = lines[index]
        if line.startswith("   * - "):
            rows.append({"line": index + 1, "cells": [line[7:].strip()]})
        elif line.startswith("     - ") and rows:
            rows[-1]["cells"].append(line[7:].strip())
        elif line.startswith("       ") and rows and line.strip():
            rows[-1]["cells"][-1] += " " + line.strip()
        elif line.strip():
            if not line.startswith(" "):
                break
            raise CheckError(f"{path}:{index + 1}: cannot parse '{line.strip()}'")
        index += 1

    header = ["From, to", "Signals", "Synchronizer", "Bound (ns)", "Checked by"]
    if not rows or rows[0]["cells"] != header:
        raise CheckError(f"{path}: the crossing table header is not {header}")

    table = []
    for number, row in enumerate(rows[1:], start=1):
        where = f"{path}:{row['line']}"
        if len(row["cells"]) != 5:
            raise CheckError(f"{where}: row has {len(row['cells'])} cells, not 5")
        pair, signals, synchronizer, bound, _ = row["cells"]
        match = re.fullmatch(r"(.+?) to (.+)", pair)
        if not match:
            raise CheckError(f"{where}: cannot parse '{pair}'")
        if bound == "none":
            value = None
        elif re.fullmatch(r"\d+(\.\d+)?", bound):
            value = float(bound)
        else:
            raise CheckError(f"{where}: cannot parse the bound '{bound}'")
        table.append({
            "number": number, "line": row["line"], "pair": pair, "signals": signals,
            "synchronizer": synchronizer, "kind": parse_kind(synchronizer, where), "bound": value,
            "sources": parse_clock_list(match.group(1), where),
            "dests": parse_clock_list(match.group(2), where),
        })

    # Read the periods of the bounds
    text = " ".join(line.strip() for line in lines)
    match = re.search(r"The bounds use these periods[^:]*:(.*?ns)\.", text)
    if not match:
        raise CheckError(f"{path}: no sentence giving the periods of the bounds")
    periods = {}
    for name, value in re.findall(r"(\S+) (\d+\.\d+) ns", match.group(1)):
        for clock in parse_clock_list(name, f"{path}: periods"):
            periods[clock] = float(value)

    # Read the margin of the capture bound
    match = re.search(r"The capture bound is the time from the falling capture edge to the next "
                      r"sys125 edge less (\d+(?:\.\d+)?) ns", text)
    margin = float(match.group(1)) if match else None
    return table, periods, margin


# Netlist

def is_constant(bit):
    return isinstance(bit, str)


def lut_inputs(cell):
    init = cell["parameters"].get("INIT", "")
    pins = ["A", "B", "C", "D"]
    if not re.fullmatch(r"[01]{16}", init):
        return pins
    bits = init[::-1]
    used = []
    for position, pin in enumerate(pins):
        if any(bits[i] != bits[i ^ (1 << position)] for i in range(16)):
            used.append(pin)
    return used


class Netlist:
    def __init__(self, path, clock_names):
        try:
            data = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read the netlist: {error}")
        tops = [(name, module) for name, module in data.get("modules", {}).items()
                if self.flag(module.get("attributes", {}).get("top"))]
        if len(tops) != 1:
            raise CheckError(f"{path}: {len(tops)} top modules, expected 1")
        self.top, module = tops[0]
        self.cells = module["cells"]
        self.clock_names = clock_names

        # Index drivers and loads
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        for name, port in module["ports"].items():
            self.ports[name] = port
            for index, bit in enumerate(port["bits"]):
                if port["direction"] in ("input", "inout") and not is_constant(bit):
                    self.driver[bit] = ("port", name, index)
        unknown = set()
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if not self.known(kind):
                unknown.add(kind)
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for index, bit in enumerate(bits):
                    if is_constant(bit):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.loads[bit].append((name, port, index))
        if unknown:
            raise CheckError(f"{path}: cell types without a timing model: {', '.join(sorted(unknown))}")

        # Index net names
        self.aliases = defaultdict(list)
        for name, net in module["netnames"].items():
            hdlname = net.get("attributes", {}).get("hdlname")
            for index, bit in enumerate(net["bits"]):
                if not is_constant(bit):
                    self.aliases[bit].append((name, index, hdlname, net.get("hide_name", 0)))

        # Index instances
        self.scopes = {(): (self.top, self.source_file(module.get("attributes", {})))}
        for name, cell in self.cells.items():
            if cell["type"] != "$scopeinfo":
                continue
            attributes = cell.get("attributes", {})
            parts = tuple(attributes["hdlname"].split(" ")) if "hdlname" in attributes else (name,)
            kind = attributes.get("module_hdlname") or attributes.get("module", "")
            match = re.match(r"\$paramod\\([^\\]+)\\", kind)
            kind = match.group(1) if match else kind
            self.scopes[parts] = (kind, attributes.get("module_src", "").split(":")[0])
        self.dotted_scopes = {".".join(parts): parts for parts in self.scopes if parts}

        self.cone_memo = {}
        self.sources = []
        self.source_ids = {}
        self.clock_memo = {}
        self.role_memo = {}
        self.register_memo = {}

    @staticmethod
    def flag(value):
        if value is None:
            return False
        if isinstance(value, int):
            return value != 0
        try:
            return int(value, 2) != 0
        except ValueError:
            return False

    @staticmethod
    def source_file(attributes):
        return attributes.get("src", "").split("|")[0].split(":")[0]

    @staticmethod
    def known(kind):
        return (kind in ("TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4", "IDDRX1F", "ODDRX1F",
                         "LUT4", "CCU2C", "PFUMX", "L6MUX21", "INV", "DELAYF", "DELAYG", "DCCA",
                         "DCSC", "EHXPLLL")
                or kind in IO_REGISTERS or kind in PAD_CELLS or kind in OUTPUT_ONLY)

    def bits(self, cell_name, port):
        return self.cells[cell_name]["connections"].get(port, [])

    # List clock, inputs and outputs
    def groups(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        directions = cell["port_directions"]
        inputs = [port for port, direction in directions.items() if direction == "input"]
        outputs = [port for port, direction in directions.items() if direction == "output"]
        if kind == "TRELLIS_FF":
            return [("CLK", [p for p in ("DI", "CE", "LSR", "M") if p in directions], ["Q"])]
        if kind == "DP16KD":
            return [(f"CLK{side}",
                     [p for p in inputs if re.fullmatch(rf"(DI|AD|CS){side}\d+|(CE|OCE|WE|RST){side}", p)],
                     [p for p in outputs if re.fullmatch(rf"DO{side}\d+", p)]) for side in "AB"]
        if kind == "PDPW16KD":
            return [("CLKW", [p for p in inputs if re.fullmatch(r"DI\d+|ADW\d+|BE\d|CEW|CSW\d", p)], []),
                    ("CLKR", [p for p in inputs if re.fullmatch(r"ADR\d+|CER|OCER|CSR\d|RST", p)],
                     [p for p in outputs if re.fullmatch(r"DO\d+", p)])]
        if kind == "TRELLIS_DPR16X4":
            return [("WCK", ["DI", "WAD", "WRE"], [])]
        if kind in ("IDDRX1F", "ODDRX1F") or kind in IO_REGISTERS:
            return [("SCLK", [p for p in inputs if p != "SCLK"], outputs)]
        return []

    # Trace a clock to its root
    def clock_of(self, cell_name, pin):
        bits = self.bits(cell_name, pin)
        if not bits:
            return None
        bit = bits[0]
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        start = bit
        for _ in range(16):
            if is_constant(bit):
                return None
            driver = self.driver.get(bit)
            if driver is None:
                raise CheckError(f"clock of {cell_name}.{pin} is undriven")
            if driver[0] == "port":
                _, port, index = driver
                name = f"{port}[{index}]" if len(self.ports[port]["bits"]) > 1 else port
                clock = self.name_clock([name], f"pin {name}")
                self.clock_memo[start] = (clock, None)
                return self.clock_memo[start]
            source, port, _ = driver
            kind = self.cells[source]["type"]
            if kind == "DCCA" and port == "CLKO":
                bit = self.bits(source, "CLKI")[0]
                continue
            if kind in PAD_CELLS and port == "O":
                pad = self.bits(source, "B") or self.bits(source, "I")
                bit = pad[0]
                continue
            if kind == "EHXPLLL" and port in PLL_OUTPUTS:
                names = [name for name, _, _, _ in self.aliases[bit]]
                clock = self.name_clock(names, f"{source}.{port}")
                self.clock_memo[start] = (clock, source)
                return self.clock_memo[start]
            # Name a clock select after its output net, since it carries either input
            if kind == "DCSC" and port == "DCSOUT":
                names = [name for name, _, _, _ in self.aliases[bit]]
                clock = self.name_clock(names, f"{source}.{port}")
                self.clock_memo[start] = (clock, None)
                return self.clock_memo[start]
            raise CheckError(f"clock of {cell_name}.{pin} cannot be traced: it is driven by "
                             f"{kind} {source}.{port}")
        raise CheckError(f"clock of {cell_name}.{pin} passes more than 16 buffers")

    def name_clock(self, names, where):
        found = set()
        for name in names:
            for candidate in (name, name.split(".")[-1]):
                if candidate in self.clock_names:
                    found.add(self.clock_names[candidate])
        if len(found) != 1:
            listed = ", ".join(sorted(names)[:6])
            raise CheckError(f"clock from {where} (nets {listed}) matches {len(found)} clock names")
        return found.pop()

    # Sources
    def source_id(self, key, record):
        if key not in self.source_ids:
            self.source_ids[key] = len(self.sources)
            self.sources.append(record)
        return self.source_ids[key]

    # Step back from one bit
    def expand(self, bit):
        driver = self.driver.get(bit)
        if driver is None:
            return [], []
        if driver[0] == "port":
            _, port, index = driver
            return [], [self.source_id(("pin", port, index),
                                       {"kind": "pin", "cell": port, "port": port, "bit": bit,
                                        "clock": "pins" if port in ASYNC_PINS else None})]
        name, port, index = driver
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "LUT4":
            return [self.bits(name, pin)[0] for pin in lut_inputs(cell)], []
        if kind == "CCU2C":
            first = ["A0", "B0", "C0", "D0", "CIN"]
            pins = first if port == "S0" else first + ["A1", "B1", "C1", "D1"]
            return [b for pin in pins for b in self.bits(name, pin)], []
        if kind == "PFUMX":
            return [b for pin in ("ALUT", "BLUT", "C0") for b in self.bits(name, pin)], []
        if kind == "L6MUX21":
            return [b for pin in ("D0", "D1", "SD") for b in self.bits(name, pin)], []
        if kind == "INV":
            return self.bits(name, "A"), []
        if kind in ("DELAYF", "DELAYG"):
            return self.bits(name, "A"), []
        if kind == "DCCA":
            return self.bits(name, "CLKI"), []
        if kind in PAD_CELLS:
            pad = self.bits(name, "B") or self.bits(name, "I")
            ports = [p for p, port_data in self.ports.items() if pad and pad[0] in port_data["bits"]]
            label = ports[0] if ports else name
            return [], [self.source_id(("pin", label, name),
                                       {"kind": "pin", "cell": name, "port": label, "bit": bit,
                                        "clock": "pins" if label in ASYNC_PINS else None})]
        if kind == "EHXPLLL":
            if port in PLL_OUTPUTS:
                clock, _ = self.pll_clock(name, port)
                return [], [self.source_id(("clock", name, port),
                                           {"kind": "clock", "cell": name, "port": port, "bit": bit,
                                            "clock": clock})]
            return [], [self.source_id(("lock", name, port),
                                       {"kind": "lock", "cell": name, "port": port, "bit": bit,
                                        "clock": "pins"})]
        if kind == "TRELLIS_DPR16X4":
            clock = self.clock_of(name, "WCK")
            storage = self.source_id(("ram", name), {"kind": "ram", "cell": name, "port": "DO",
                                                     "bit": None,
                                                     "clock": clock[0] if clock else None})
            return list(self.bits(name, "RAD")), [storage]
        for clock_pin, _, outputs in self.groups(name):
            if port in outputs:
                clock = self.clock_of(name, clock_pin)
                return [], [self.source_id(("register", name, clock_pin),
                                           {"kind": "register", "cell": name, "port": clock_pin,
                                            "bit": bit, "clock": clock[0] if clock else None})]
        raise CheckError(f"net driven by {kind} {name}.{port} has no timing model")

    def pll_clock(self, name, port):
        bit = self.bits(name, port)[0]
        names = [alias for alias, _, _, _ in self.aliases[bit]]
        return self.name_clock(names, f"{name}.{port}"), name

    # Collect the sources of a bit
    def cone(self, bit):
        if is_constant(bit):
            return frozenset()
        if bit in self.cone_memo:
            return self.cone_memo[bit]
        pending = {}
        inputs, own = self.expand(bit)
        pending[bit] = (inputs, own)
        stack = [(bit, iter(inputs))]
        path = {bit}
        while stack:
            node, remaining = stack[-1]
            descended = False
            for child in remaining:
                if is_constant(child) or child in self.cone_memo:
                    continue
                if child in path:
                    raise CheckError(f"combinational loop through net {self.net_name(child)}")
                child_inputs, child_own = self.expand(child)
                pending[child] = (child_inputs, child_own)
                path.add(child)
                stack.append((child, iter(child_inputs)))
                descended = True
                break
            if descended:
                continue
            stack.pop()
            path.discard(node)
            node_inputs, node_own = pending.pop(node)
            result = set(node_own)
            for child in node_inputs:
                if not is_constant(child):
                    result |= self.cone_memo[child]
            self.cone_memo[node] = frozenset(result)
        return self.cone_memo[bit]

    def net_name(self, bit):
        names = [name for name, _, _, hidden in self.aliases.get(bit, []) if not hidden]
        names = names or [name for name, _, _, _ in self.aliases.get(bit, [])]
        return min(names, key=len) if names else f"bit {bit}"

    # Names of a register
    def scope_of_name(self, name):
        best = ()
        for position in [i for i, char in enumerate(name) if char == "."]:
            parts = self.dotted_scopes.get(name[:position])
            if parts and len(parts) > len(best):
                best = parts
        return best

    def role(self, cell_name):
        if cell_name in self.role_memo:
            return self.role_memo[cell_name]
        cell = self.cells.get(cell_name)
        result = None
        if cell is not None and cell["type"] == "TRELLIS_FF":
            source = self.source_file(cell.get("attributes", {}))
            candidates = []
            for name, index, hdlname, hidden in self.aliases[self.bits(cell_name, "Q")[0]]:
                if hdlname:
                    parts = hdlname.split(" ")
                    scope, register = tuple(parts[:-1]), parts[-1]
                else:
                    scope = self.scope_of_name(name)
                    register = name[len(".".join(scope)) + 1:] if scope else name
                module, module_file = self.scopes.get(scope, ("", ""))
                score = (module_file == source, register in self.registers(module_file),
                         bool(hdlname), not hidden, len(scope))
                candidates.append((score, scope, register, index))
            if candidates:
                score, scope, register, index = max(candidates, key=lambda item: item[0])
                result = (scope, register, index)
                if not score[0]:
                    # Take the instance from the names of the other pins, because synthesis can
                    # leave a register output without a name of its own module.
                    counts = defaultdict(int)
                    for bits in cell["connections"].values():
                        for bit in bits:
                            if is_constant(bit):
                                continue
                            for _, _, hdlname, _ in self.aliases[bit]:
                                parts = tuple(hdlname.split(" ")[:-1]) if hdlname else None
                                if parts is not None and self.scopes.get(parts, ("", ""))[1] == source:
                                    counts[parts] += 1
                    if counts:
                        result = (max(counts, key=counts.get), "?", None)
        if result is None:
            scope = self.scope_of_name(cell_name)
            register = cell_name[len(".".join(scope)) + 1:] if scope else cell_name
            result = (scope, register, None)
        self.role_memo[cell_name] = result
        return result

    # Read reg names of a source file
    def registers(self, source):
        if source not in self.register_memo:
            names = set()
            try:
                text = re.sub(r"//[^\n]*", "", Path(source).read_text())
            except OSError:
                text = ""
            for declaration in re.findall(r"\breg\b([^;]*);", text):
                declaration = re.sub(r"\[[^\]]*\]|=[^,]*|\bsigned\b", " ", declaration)
                names |= {name.strip() for name in declaration.split(",") if name.strip()}
            self.register_memo[source] = names
        return self.register_memo[source]

    def module(self, scope):
        return self.scopes.get(scope, ("", ""))[0]

    def register_name(self, cell_name):
        scope, register, index = self.role(cell_name)
        text = ".".join(scope + (register,))
        return text if index is None else f"{text}[{index}]"

    def port_label(self, port, index):
        return f"{port}[{index}]" if len(self.ports[port]["bits"]) > 1 else port

    # Test for an I/O register, which nextpnr can merge into an IOLOGIC
    def is_io_register(self, cell_name):
        cell = self.cells[cell_name]
        return cell["type"] in IO_CELLS or (cell["type"] == "TRELLIS_FF"
                                            and self.flag(cell.get("attributes", {}).get("syn_useioff")))

    # Find the IOLOGIC of an I/O register and its pins there
    # nextpnr names the IOLOGIC after the pad cell, or after the port with
    # $tr_io when the netlist has no pad cell, and the SDF knows only that name.
    def io_site(self, cell_name):
        cell = self.cells[cell_name]
        kind = cell["type"]
        data = "DI" if kind == "TRELLIS_FF" else "D"
        controls = {"SP": "CE", "CE": "CE", "CD": "LSR", "PD": "LSR", "RST": "LSR", "LSR": "LSR"}
        direction = cell.get("attributes", {}).get("ioff_dir")
        pad = None
        if kind.startswith("IFS1P3") or kind == "IDDRX1F" or (kind == "TRELLIS_FF" and direction == "input"):
            bits = self.bits(cell_name, data)
            bit = bits[0] if bits and not is_constant(bits[0]) else None
            driver = self.driver.get(bit) if bit is not None else None

            # Step back through a delay line, which shares the IOLOGIC
            if driver and driver[0] != "port" and self.cells[driver[0]]["type"] in ("DELAYF", "DELAYG"):
                bit = self.bits(driver[0], "A")[0]
                driver = self.driver.get(bit)
            if driver and driver[0] == "port":
                pad = f"{self.port_label(driver[1], driver[2])}$tr_io"
            elif driver and self.cells[driver[0]]["type"] in PAD_CELLS and driver[1] == "O":
                pad = driver[0]
            inputs = dict(controls, **{data: "PADDI"})
            outputs = {"Q": "INFF"} if kind != "IDDRX1F" else {"Q0": "RXDATA0", "Q1": "RXDATA1"}
            return (f"{pad}$IOL" if pad else None), inputs, outputs

        # Find the pad pin of an output or tristate register
        bits = self.bits(cell_name, "Q")
        bit = bits[0] if bits and not is_constant(bits[0]) else None
        pin = None
        for load, load_port, _ in self.loads.get(bit, []):
            if self.cells[load]["type"] in PAD_CELLS | OUTPUT_ONLY and load_port in ("I", "T"):
                pad, pin = load, load_port
        if pad is None:
            for port, port_data in self.ports.items():
                if port_data["direction"] in ("output", "inout") and bit in port_data["bits"]:
                    pad, pin = f"{self.port_label(port, port_data['bits'].index(bit))}$tr_io", "I"
        if kind == "ODDRX1F":
            inputs = dict(controls, D0="TXDATA0", D1="TXDATA1")
        else:
            inputs = dict(controls, **{data: "TSDATA0" if pin == "T" else "TXDATA0"})
        outputs = {"Q": "IOLTO" if pin == "T" else "IOLDO"}
        return (f"{pad}$IOL" if pad else None), inputs, outputs


# Structural check

# Test for a direct connection
def direct(netlist, source, bit):
    if source["bit"] is None:
        return False
    if bit == source["bit"]:
        return True
    driver = netlist.driver.get(bit)
    if driver and driver[0] != "port" and netlist.cells[driver[0]]["type"] == "LUT4":
        used = lut_inputs(netlist.cells[driver[0]])
        return len(used) == 1 and netlist.bits(driver[0], used[0])[0] == source["bit"]
    return False


# Test for a plain second stage
def inline_pair(netlist, cell_name, clock):
    loads = netlist.loads.get(netlist.bits(cell_name, "Q")[0], [])
    if len(loads) != 1:
        return False
    load, port, _ = loads[0]
    if netlist.cells[load]["type"] != "TRELLIS_FF" or port != "DI":
        return False
    return netlist.clock_of(load, "CLK")[0] == clock


# Recognize the synchronizer
def classify(netlist, source, cell_name, pin, bit, clock, periods):
    kind = netlist.cells[cell_name]["type"]
    scope, register, _ = netlist.role(cell_name)
    module = netlist.module(scope)
    parent = netlist.module(scope[:-1]) if scope else ""
    if source["kind"] == "register":
        source_scope, source_register, _ = netlist.role(source["cell"])
    else:
        source_scope, source_register = netlist.scope_of_name(source["cell"]), ""
    source_module = netlist.module(source_scope)

    if kind == "TRELLIS_FF" and module == "sync_bit" and pin == "DI":
        if not direct(netlist, source, bit):
            return "synchronizer input is logic, not one register"
        if parent == "async_fifo":
            if source_scope == scope[:-1] and source_register in ("write_gray", "read_gray"):
                return ("async_fifo Gray pointer", {"fifo"}, None)
            return "async_fifo pointer synchronizer fed by another register"
        if parent in ("toggle_handshake", "ack_frame_crossing"):
            if source_scope == scope[:-1] and source_register == "request":
                return (f"{parent} request", {"held"}, periods.get(clock))
            if source_scope == scope[:-1] and source_register == "acknowledge":
                return (f"{parent} acknowledge", {"held"}, periods.get(clock), True)
            return f"{parent} synchronizer fed by another register"
        return ("sync_bit", {"two-flop"}, None)
    if kind == "TRELLIS_FF" and module == "sync_reset" and pin == "LSR":
        return ("sync_reset", {"reset"}, None)
    if module == "toggle_handshake" and register == "dest_data":
        if source_scope == scope and source_register == "held":
            return ("toggle_handshake held value", {"held"}, None)
        return "toggle_handshake destination fed by another register"
    if source_module == "ack_frame_crossing" and source_register == "held":
        return ("ack_frame_crossing held frame", {"held"}, None)
    if source_module == "async_fifo" and (source["kind"] == "ram" or source_register == "memory"):
        period = periods.get(clock)
        return ("async_fifo storage read", {"fifo"}, 2 * period if period else None)
    if source["kind"] in ("register", "clock"):
        source_pll = netlist.clock_of(source["cell"], source["port"])[1] \
            if source["kind"] == "register" else source["cell"]
        destination_pll = netlist.clock_of(cell_name, netlist_clock_pin(netlist, cell_name, pin))[1]
        if source_pll and source_pll == destination_pll:
            return ("fixed-phase transfer", {"fixed"}, None)
    if kind == "TRELLIS_FF" and pin == "DI" and inline_pair(netlist, cell_name, clock):
        if direct(netlist, source, bit):
            return ("two-flop synchronizer (inline)", {"two-flop"}, None)
        return "synchronizer input is logic, not one register"
    return "no synchronizer"


def netlist_clock_pin(netlist, cell_name, pin):
    for clock_pin, inputs, _ in netlist.groups(cell_name):
        if pin in inputs:
            return clock_pin
    return None


def pick_row(table, source_clock, destination_clock, kinds):
    rows = [row for row in table if source_clock in row["sources"]
            and destination_clock in row["dests"] and row["kind"] in kinds]
    if not rows:
        return None
    return min(rows, key=lambda row: (row["bound"] is None, row["bound"] or 0.0, row["number"]))


def structural_check(netlist, table, periods):
    say("crossing check: tracing every register input to its sources")
    crossings = []
    endpoints = 0
    delay_lines = []
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in ("DELAYF", "DELAYG"):
            delay_lines.append(name)
        for clock_pin, inputs, _ in netlist.groups(name):
            clock = netlist.clock_of(name, clock_pin)
            if clock is None:
                if any(not is_constant(b) for pin in inputs for b in netlist.bits(name, pin)):
                    raise CheckError(f"{kind} {name} has inputs but its {clock_pin} is a constant")
                continue
            clock = clock[0]
            for pin in inputs:
                for bit in netlist.bits(name, pin):
                    if is_constant(bit):
                        continue
                    endpoints += 1
                    for source_id in netlist.cone(bit):
                        source = netlist.sources[source_id]
                        if source["clock"] is None or source["clock"] == clock:
                            continue
                        crossings.append((source, name, pin, bit, clock))

    # Add delay line controls
    for name in delay_lines:
        out = netlist.bits(name, "Z")[0]
        registers = [(load, port) for load, port, _ in netlist.loads.get(out, [])
                     if netlist.groups(load)]
        if not registers:
            continue
        load, port = registers[0]
        clock = netlist.clock_of(load, netlist_clock_pin(netlist, load, port))[0]
        for pin in ("LOADN", "MOVE", "DIRECTION"):
            for bit in netlist.bits(name, pin):
                if is_constant(bit):
                    continue
                endpoints += 1
                for source_id in netlist.cone(bit):
                    source = netlist.sources[source_id]
                    if source["clock"] is not None and source["clock"] != clock:
                        crossings.append((source, name, pin, bit, "delay line"))

    clocks = sorted({clock for clock, _ in netlist.clock_memo.values()})
    say(f"crossing check: {endpoints} register inputs, {len(netlist.sources)} sources, "
        f"clocks {', '.join(clocks)}")
    say(f"crossing check: {len(crossings)} paths start and end in different clocks")

    # Add dual-clock block RAMs
    for name, cell in netlist.cells.items():
        if cell["type"] != "DP16KD":
            continue
        clocks = {side: netlist.clock_of(name, f"CLK{side}") for side in "AB"}
        if not clocks["A"] or not clocks["B"] or clocks["A"][0] == clocks["B"][0]:
            continue
        for writer, reader in (("A", "B"), ("B", "A")):
            if not all(is_constant(b) for b in netlist.bits(name, f"WE{writer}")):
                source = {"kind": "register", "cell": name, "port": f"CLK{writer}", "bit": None,
                          "clock": clocks[writer][0]}
                crossings.append((source, name, f"port {reader}", None, clocks[reader][0]))

    # Classify and find rows
    results = []
    for source, name, pin, bit, clock in crossings:
        if pin.startswith("port "):
            verdict = ("dual-clock EBR", {"ebr"}, None)
        elif clock == "delay line":
            verdict = ("delay line control", {"none"}, None)
        else:
            verdict = classify(netlist, source, name, pin, bit, clock, periods)
        entry = {"source": source, "cell": name, "pin": pin, "clock": clock}
        if isinstance(verdict, str):
            entry.update(structure=None, reason=verdict, row=None, bound=None)
        else:
            structure, kinds, bound = verdict[:3]
            destination = "delay line" if clock == "delay line" else clock
            if len(verdict) > 3:
                # An acknowledge belongs to the row of the value it acknowledges
                row = pick_row(table, destination, source["clock"], kinds)
            else:
                row = pick_row(table, source["clock"], destination, kinds)
            entry.update(structure=structure, row=row,
                         reason=None if row else f"{structure} from {source['clock']} to "
                                                  f"{destination} has no row in the crossing table",
                         bound=bound if bound is not None else (row["bound"] if row else None))
        results.append(entry)

    # Refuse a register of several bits through inline synchronizers, which can tear it
    inline = defaultdict(set)
    for entry in results:
        if entry["structure"] == "two-flop synchronizer (inline)":
            scope, register, _ = netlist.role(entry["source"]["cell"])
            inline[(scope, register)].add(entry["source"]["cell"])
    for entry in results:
        if entry["structure"] == "two-flop synchronizer (inline)":
            scope, register, _ = netlist.role(entry["source"]["cell"])
            if len(inline[(scope, register)]) > 1:
                entry.update(row=None, bound=None,
                             reason="several bits of one register through separate synchronizers")
    return results


# Capture bound from the PLL phases

def pll_parameter(netlist, pll, name):
    raw = netlist.cells[pll]["parameters"].get(name)
    try:
        if isinstance(raw, int):
            return raw
        return int(raw, 2) if re.fullmatch(r"[01]+", raw.strip()) else int(raw.strip())
    except (AttributeError, ValueError):
        raise CheckError(f"PLL {pll}: cannot read {name} ({raw!r})")


def pll_output(netlist, pll, clock):
    # Match names without pll_clock, which fails on an output that only feeds a clock select
    ports = []
    for port in sorted(PLL_OUTPUTS):
        bits = netlist.bits(pll, port)
        names = [name for name, _, _, _ in netlist.aliases[bits[0]]] if bits else []
        if any(netlist.clock_names.get(candidate) == clock
               for name in names for candidate in (name, name.split(".")[-1])):
            ports.append(port)
    if len(ports) != 1:
        raise CheckError(f"PLL {pll} has {len(ports)} outputs named {clock}")
    return ports[0]


# Phase of one PLL output against another, in degrees
def pll_phase(netlist, pll, port, reference):
    divider = pll_parameter(netlist, pll, f"{port}_DIV")
    if divider != pll_parameter(netlist, pll, f"{reference}_DIV"):
        raise CheckError(f"PLL {pll}: {port} and {reference} run at different frequencies")

    # A coarse step is one VCO period and a fine step an eighth of one
    steps = [pll_parameter(netlist, pll, f"{name}_CPHASE")
             + pll_parameter(netlist, pll, f"{name}_FPHASE") / 8 for name in (port, reference)]
    return ((steps[0] - steps[1]) / divider * 360.0) % 360.0


def capture_rows(table):
    return [row for row in table if row["kind"] == "fixed" and row["dests"] == {"sys125"}
            and row["sources"] and row["sources"] <= {"capture_a", "capture_b"}]


def check_capture_bounds(netlist, table, periods, margin, results):
    rows = capture_rows(table)
    if not rows:
        return 0
    say("")
    say("Capture bounds from the PLL phases")
    if margin is None:
        raise CheckError("the table has a capture row but no sentence giving the capture bound")
    if "sys125" not in periods:
        raise CheckError("no sys125 period for the capture bound")
    period = periods["sys125"]
    numbers = {row["number"] for row in rows}
    derived = {}
    for entry in results:
        if entry["row"] is None or entry["row"]["number"] not in numbers:
            continue
        source = entry["source"]
        if source["kind"] != "register" or netlist.cells[source["cell"]]["type"] != "TRELLIS_FF":
            raise CheckError(f"capture transfer from {describe_source(netlist, source)} does not start "
                             f"at a fabric register")

        # Time from the launching edge to the next sys125 edge
        pll = netlist.clock_of(source["cell"], source["port"])[1]
        falling = netlist.cells[source["cell"]]["parameters"].get("CLKMUX", "CLK").strip() == "INV"
        key = (entry["row"]["number"], source["clock"], falling)
        if key in derived:
            continue
        phase = pll_phase(netlist, pll, pll_output(netlist, pll, source["clock"]),
                          pll_output(netlist, pll, "sys125"))
        edge = (phase + (180.0 if falling else 0.0)) % 360.0
        window = ((360.0 - edge) % 360.0 or 360.0) / 360.0 * period
        bound = int((window - margin) * 10 + 1e-6) / 10
        derived[key] = (entry["row"], phase, edge, window, bound)

    failures = 0
    for (_, clock, falling), (row, phase, edge, window, bound) in sorted(derived.items()):
        text = (f"{clock} to sys125 at {phase:.1f} deg, {'falling' if falling else 'rising'} edge at "
                f"{edge:.1f} deg, {window:.2f} ns to the next sys125 edge, bound {bound:.1f} ns")
        if row["bound"] is None or abs(bound - row["bound"]) > 0.05:
            say(f"  FAIL row {row['number']} (line {row['line']}): {text}, the table gives "
                f"{row['bound'] if row['bound'] is None else format(row['bound'], '.1f')} ns")
            failures += 1
        else:
            say(f"  pass row {row['number']}: {text}, as the table gives")
    return failures


def describe_source(netlist, source):
    if source["kind"] == "register":
        return f"{netlist.register_name(source['cell'])} ({source['cell']})"
    if source["kind"] == "ram":
        return f"LUT RAM {source['cell']}"
    return f"{source['kind']} {source['cell']}.{source['port']}"


def report_structure(netlist, table, results):
    failures = 0

    # Print counts per row
    say("")
    say("Crossings per row of the crossing table")
    say(f"{'row':>4}  {'from, to':34s} {'synchronizer':24s} {'bound':>6}  {'paths':>6} {'ends':>6}")
    by_row = defaultdict(list)
    for entry in results:
        if entry["row"]:
            by_row[entry["row"]["number"]].append(entry)
    empty = []
    for row in table:
        entries = by_row.get(row["number"], [])
        ends = {(entry["cell"], entry["pin"]) for entry in entries}
        bound = "none" if row["bound"] is None else f"{row['bound']:.1f}"
        say(f"{row['number']:4d}  {row['pair'][:34]:34s} {row['synchronizer'][:24]:24s} {bound:>6}  "
            f"{len(entries):6d} {len(ends):6d}")
        if not entries:
            empty.append(row)

    # Print structures
    say("")
    say("Structures found")
    structures = defaultdict(int)
    for entry in results:
        if entry["row"]:
            key = (entry["structure"], entry["source"]["clock"], entry["clock"], entry["row"]["number"])
            structures[key] += 1
    for (structure, source_clock, clock, number), count in sorted(structures.items()):
        say(f"  {structure:34s} {source_clock:>9s} -> {clock:10s} row {number:2d}  {count:6d} paths")

    # Print unlisted crossings
    unlisted = [entry for entry in results if entry["row"] is None]
    say("")
    say(f"Unlisted crossings: {len(unlisted)}")
    groups = defaultdict(list)
    for entry in unlisted:
        groups[(entry["source"]["clock"], entry["clock"], entry["reason"])].append(entry)
    for (source_clock, clock, reason), entries in sorted(groups.items()):
        say(f"  {len(entries):5d} paths {source_clock} -> {clock}: {reason}")
    say("")
    for entry in sorted(unlisted, key=lambda e: (e["source"]["clock"], e["clock"], e["cell"])):
        say(f"  UNLISTED {entry['source']['clock']} -> {entry['clock']}: "
            f"{describe_source(netlist, entry['source'])} -> "
            f"{netlist.register_name(entry['cell'])} ({entry['cell']}.{entry['pin']}): {entry['reason']}")
    failures += len(unlisted)

    # Print rows without paths
    say("")
    say(f"Rows of the crossing table with no crossing in this netlist: {len(empty)}")
    for row in empty:
        say(f"  NO PATH row {row['number']} (line {row['line']}): {row['pair']}, {row['signals']}")
    failures += len(empty)
    return failures


# Routed delays from the nextpnr report

class ClockLookup:
    def __init__(self, netlist):
        self.netlist = netlist
        self.by_name = {}
        self.by_last = defaultdict(set)
        for bit, names in netlist.aliases.items():
            for alias, _, _, _ in names:
                self.by_name.setdefault(alias, bit)
                self.by_last[alias.split(".")[-1]].add(bit)

    def __call__(self, net):
        # nextpnr renames promoted clocks ($glbnet$sys_clock) and input buffers (...$TRELLIS_IO_IN)
        bare = re.sub(r"^\$glbnet\$", "", net)
        for name in (net, bare, bare.split("$")[0]):
            if name in self.netlist.clock_names:
                return self.netlist.clock_names[name]
            bit = self.by_name.get(name)
            if bit is None and len(self.by_last.get(name, ())) == 1:
                bit = next(iter(self.by_last[name]))
            if bit is None:
                continue
            load = next(((cell, port) for cell, port, _ in self.netlist.loads.get(bit, [])
                         if port in ("CLK", "CLKA", "CLKB", "WCK", "SCLK", "CLKI")), None)
            if load:
                if self.netlist.cells[load[0]]["type"] == "DCCA":
                    out = self.netlist.bits(load[0], "CLKO")[0]
                    load = next(((cell, port) for cell, port, _ in self.netlist.loads.get(out, [])
                                 if port in ("CLK", "CLKA", "CLKB", "WCK", "SCLK")), None)
                if load:
                    clock = self.netlist.clock_of(*load)
                    if clock:
                        return clock[0]
        raise CheckError(f"clock net '{net}' of the report cannot be traced to a clock")


def check_report(path, netlist, table, results, pairs=None):
    say("")
    say(f"Routed delays, worst path of each clock pair in {path}")
    say("nextpnr reports only the worst path of each pair of clocks. A pass covers every path of")
    say("the pair. A breach must be examined, because that path may belong to a row with a larger")
    say("bound than the smallest one of the pair, which is what it is compared with. nextpnr has")
    say("no arc from the write clock of a LUT RAM to its output, so reads of async_fifo storage")
    say("are never among these paths.")
    try:
        report = json.loads(Path(path).read_text())
        paths = report["critical_paths"]
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the report: {error}")
    except (KeyError, TypeError):
        raise CheckError(f"{path}: no critical_paths section")
    lookup = ClockLookup(netlist)
    failures = 0
    seen = set()

    # Collect bounds per pair
    # Acknowledges take the row of the opposite direction and FIFO storage reads carry their
    # own bound, so both count besides the rows of the pair.
    listed = defaultdict(list)
    for entry in results:
        if entry["row"] is not None:
            listed[(entry["source"]["clock"], entry["clock"])].append(entry["bound"])

    for number, entry in enumerate(paths):
        # Skip paths to and from pins without a clock, which belong to the board interfaces
        if "<async>" in (entry.get("from"), entry.get("to")):
            say(f"  skip {entry.get('from')} -> {entry.get('to')}: pin without a clock")
            continue
        try:
            source_edge, source_net = entry["from"].split(" ", 1)
            destination_edge, destination_net = entry["to"].split(" ", 1)
            steps = entry["path"]
            delay = sum(float(step["delay"]) for step in steps)
        except (KeyError, TypeError, ValueError, AttributeError):
            raise CheckError(f"{path}: cannot parse critical path {number}")
        source, destination = lookup(source_net), lookup(destination_net)
        if source == destination:
            continue
        label = f"{source_edge} {source} -> {destination_edge} {destination}"
        if pairs is not None and (source, destination) not in pairs:
            say(f"  skip {label}: {delay:.2f} ns, outside the rows checked")
            continue
        seen.add((source, destination))
        rows = [row for row in table if source in row["sources"] and destination in row["dests"]]
        bounds = [row["bound"] for row in rows if row["bound"] is not None]
        bounds += [bound for bound in listed.get((source, destination), []) if bound is not None]
        if not rows and (source, destination) not in listed:
            say(f"  FAIL {label}: {delay:.2f} ns, the pair has no row in the crossing table")
            failures += 1
        elif not bounds:
            say(f"  info {label}: {delay:.2f} ns, no bound in the table")
        elif delay > min(bounds):
            say(f"  FAIL {label}: {delay:.2f} ns exceeds {min(bounds):.1f} ns")
            for step in steps:
                start, end = step.get("from", {}), step.get("to", {})
                say(f"         {step.get('type', ''):9s} {float(step['delay']):5.2f}  "
                    f"{start.get('cell', '')}.{start.get('port', '')} -> "
                    f"{end.get('cell', '')}.{end.get('port', '')}")
            failures += 1
        else:
            say(f"  pass {label}: {delay:.2f} ns within {min(bounds):.1f} ns")
    return failures, seen


# Per-crossing delays from the SDF

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(token):
    match = re.fullmatch(r"((?:\\.|[^/\\])*)/(\S+)", token)
    if not match:
        raise CheckError(f"cannot parse the SDF pin '{token}'")
    return unescape(match.group(1)), match.group(2)


def sdf_delay(text, scale):
    values = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", text)]
    return max(values) * scale if values else 0.0


class Sdf:
    def __init__(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"cannot read the SDF: {error}")
        self.fanin = defaultdict(list)
        self.launch = defaultdict(dict)
        self.setup = defaultdict(dict)
        self.instances = set()
        scale = None
        instance = None
        with handle:
            for number, line in enumerate(handle, start=1):
                text = line.strip()
                if text.startswith("(INTERCONNECT "):
                    match = re.fullmatch(r"\(INTERCONNECT (\S+) (\S+) (\([^)]*\))(?: (\([^)]*\)))?\)",
                                         text)
                    if not match:
                        raise CheckError(f"{path}:{number}: cannot parse '{text}'")
                    start, end = split_pin(match.group(1)), split_pin(match.group(2))
                    delay = max(sdf_delay(match.group(3), scale),
                                sdf_delay(match.group(4) or "", scale))
                    self.fanin[end].append((start, delay))
                elif text.startswith("(IOPATH "):
                    match = re.fullmatch(r"\(IOPATH (\(\w+ \w+\)|\w+) (\w+) (\([^)]*\))(?: (\([^)]*\)))?\)",
                                         text)
                    if not match or instance is None:
                        raise CheckError(f"{path}:{number}: cannot parse '{text}'")
                    pin = match.group(1).strip("()").split()[-1]
                    delay = max(sdf_delay(match.group(3), scale), sdf_delay(match.group(4) or "", scale))
                    output = (instance, match.group(2))
                    if pin in SDF_CLOCK_PINS:
                        self.launch[instance][match.group(2)] = max(
                            delay, self.launch[instance].get(match.group(2), 0.0))
                    else:
                        self.fanin[output].append(((instance, pin), delay))
                elif text.startswith("(SETUPHOLD ") or text.startswith("(SETUP "):
                    match = re.fullmatch(r"\((?:SETUPHOLD|SETUP) \((?:posedge|negedge) (\w+)\) "
                                         r"\((?:posedge|negedge) (\w+)\) (\([^)]*\)).*\)", text)
                    if not match or instance is None:
                        raise CheckError(f"{path}:{number}: cannot parse '{text}'")
                    pin = match.group(1)
                    value = sdf_delay(match.group(3), scale)
                    self.setup[instance][pin] = max(value, self.setup[instance].get(pin, 0.0))
                elif text.startswith("(INSTANCE"):
                    match = re.fullmatch(r"\(INSTANCE ?(.*)\)", text)
                    if not match:
                        raise CheckError(f"{path}:{number}: cannot parse '{text}'")
                    instance = unescape(match.group(1).strip())
                    self.instances.add(instance)
                elif text.startswith("(TIMESCALE"):
                    match = re.fullmatch(r"\(TIMESCALE (\d+)\s*(ps|ns)\)", text)
                    if not match:
                        raise CheckError(f"{path}:{number}: cannot parse '{text}'")
                    scale = float(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
                elif re.match(r"\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|CELL|CELLTYPE|"
                              r"DELAY|ABSOLUTE|TIMINGCHECK|HOLD )", text) or text in ("", ")"):
                    continue
                else:
                    raise CheckError(f"{path}:{number}: cannot parse '{text}'")
        if scale is None:
            raise CheckError(f"{path}: no TIMESCALE")

    def parts(self, cell):
        # nextpnr splits a LUT RAM into four slices, so look for those too.
        if cell in self.instances:
            return [cell]
        return [name for name in (f"{cell}$DPRAM_COMB{k}" for k in range(4)) if name in self.instances]

    # Time the fan-in of a destination
    def arrival_to(self, ends):

        # Order the fan-in cone
        order = []
        state = {}
        for end in ends:
            if end in state:
                continue
            state[end] = 1
            stack = [(end, iter(self.fanin.get(end, [])))]
            while stack:
                node, remaining = stack[-1]
                for start, _ in remaining:
                    if state.get(start) == 1:
                        raise CheckError(f"SDF loop through {start[0]}/{start[1]}")
                    if start not in state:
                        state[start] = 1
                        stack.append((start, iter(self.fanin.get(start, []))))
                        break
                else:
                    stack.pop()
                    state[node] = 2
                    order.append(node)

        # Propagate delays backwards and keep the setup of each worst end
        distance = {(instance, pin): self.setup[instance][pin] for instance, pin in ends}
        setup = dict(distance)
        for node in reversed(order):
            if node not in distance:
                continue
            for start, delay in self.fanin.get(node, []):
                value = distance[node] + delay
                if value > distance.get(start, -1.0):
                    distance[start] = value
                    setup[start] = setup[node]
        return distance, setup


def check_sdf(path, netlist, results):
    say("")
    say(f"Routed delays of every crossing from {path}")
    sdf = Sdf(path)
    say(f"crossing check: SDF has {len(sdf.instances)} instances")
    failures = 0
    partial = 0
    checked = 0
    untimed_listed = 0
    io_timed = 0
    by_cell = defaultdict(list)
    for entry in results:
        if entry["source"]["kind"] in ("pin", "lock") or entry["pin"].startswith("port "):
            continue
        if entry["row"] is not None and entry["bound"] is None:
            continue
        by_cell[entry["cell"]].append(entry)
    worst = {}
    unlisted = {}
    untimed = 0

    # Launch points of a source
    def starts_of(source):
        if source["kind"] == "ram":
            return [((name, "F"), 0.0) for name in sdf.parts(source["cell"])]
        if source["cell"] not in sdf.launch and netlist.is_io_register(source["cell"]):
            site, _, outputs = netlist.io_site(source["cell"])
            return [((site, pin), delay) for pin, delay in sdf.launch.get(site, {}).items()
                    if pin in outputs.values()]
        return [((source["cell"], pin), delay)
                for pin, delay in sdf.launch.get(source["cell"], {}).items()]

    # Time entries that share their ends
    def time_entries(entries, ends, where):
        nonlocal failures, checked, partial, untimed
        distance, setup = sdf.arrival_to(ends)
        for entry in entries:
            source = entry["source"]
            values = [(launch + distance[node], launch, setup[node])
                      for node, launch in starts_of(source) if node in distance]
            if not values and entry["row"] is None:
                untimed += 1
                continue
            if not values:
                say(f"  FAIL {describe_source(netlist, source)} -> {netlist.register_name(entry['cell'])}"
                    f"{where}: no routed path in the SDF")
                failures += 1
                continue
            delay, launch, end_setup = max(values)
            if entry["row"] is None:
                key = (source["clock"], entry["clock"], entry["reason"])
                if key not in unlisted or delay > unlisted[key][0]:
                    unlisted[key] = (delay, entry)
                continue
            checked += 1
            if source["kind"] == "ram":
                partial += 1
            key = (entry["row"]["number"], entry["structure"])
            if key not in worst or delay > worst[key][0]:
                worst[key] = (delay, launch, end_setup, entry, where)
            if delay > entry["bound"]:
                say(f"  FAIL {source['clock']} -> {entry['clock']} {entry['structure']}: "
                    f"{describe_source(netlist, source)} -> {netlist.register_name(entry['cell'])} "
                    f"({entry['cell']}.{entry['pin']}{where}) {delay:.2f} ns (clock to output {launch:.2f}, "
                    f"route {delay - launch - end_setup:.2f}, setup {end_setup:.2f}) "
                    f"exceeds {entry['bound']:.1f} ns")
                failures += 1

    for cell, entries in sorted(by_cell.items()):
        listed = [entry for entry in entries if entry["row"] is not None]

        # Time an I/O register that the SDF does not name at its pin of the IOLOGIC
        instances = sdf.parts(cell)
        if not instances and netlist.is_io_register(cell):
            site, inputs, _ = netlist.io_site(cell)
            by_pin = defaultdict(list)
            for entry in entries:
                by_pin[entry["pin"]].append(entry)
            for pin, group in sorted(by_pin.items()):
                target = inputs.get(pin)
                if site is None:
                    reason = "no pad cell or port found for it in the netlist"
                elif site not in sdf.instances:
                    reason = f"the SDF has no IOLOGIC {site}"
                elif target not in sdf.setup.get(site, {}):
                    reason = f"the SDF has no setup check of {site}/{target}"
                else:
                    io_timed += sum(1 for entry in group if entry["row"] is not None)
                    time_entries(group, [(site, target)], f" at {site}/{target}")
                    continue
                for entry in group:
                    if entry["row"] is None:
                        untimed += 1
                        continue
                    say(f"  NOT TIMED {entry['source']['clock']} -> {entry['clock']}: "
                        f"{describe_source(netlist, entry['source'])} -> I/O register "
                        f"{netlist.register_name(cell)} ({cell}.{pin}): {reason}")
                    untimed_listed += 1
            continue

        if not instances and listed:
            say(f"  FAIL {netlist.register_name(cell)}: cell {cell} is not in the SDF")
            failures += len(listed)
            continue
        if not instances:
            untimed += len(entries)
            continue
        time_entries(entries, [(instance, pin) for instance in instances
                               for pin in sdf.setup.get(instance, {})], "")
    failures += untimed_listed
    say(f"crossing check: {checked} crossing paths timed from the SDF, {io_timed} of them "
        f"at the pins of an IOLOGIC")
    if untimed_listed:
        say(f"crossing check: {untimed_listed} crossing paths into I/O registers NOT TIMED, "
            f"each a finding")
    say(f"{'row':>4}  {'structure':34s} {'worst ns':>8} {'clk-q':>6} {'route':>6} {'setup':>6} "
        f"{'bound':>6}  worst path")
    for (number, structure), (delay, launch, end_setup, entry, where) in sorted(worst.items()):
        say(f"{number:4d}  {structure:34s} {delay:8.2f} {launch:6.2f} {delay - launch - end_setup:6.2f} "
            f"{end_setup:6.2f} {entry['bound']:6.1f}  "
            f"{describe_source(netlist, entry['source'])} -> {netlist.register_name(entry['cell'])}{where}")
    if unlisted:
        say("Unlisted crossings, worst routed path of each kind (for information, already failed)")
        for (source_clock, clock, reason), (delay, entry) in sorted(unlisted.items()):
            say(f"  {source_clock:>9s} -> {clock:10s} {delay:6.2f} ns  {reason}: "
                f"{describe_source(netlist, entry['source'])} -> {netlist.register_name(entry['cell'])}")
    if untimed:
        say(f"  {untimed} unlisted paths have no routed path in the SDF and are not timed")
    if partial:
        say(f"note: {partial} paths start at LUT RAM outputs. The SDF has no write-clock-to-output")
        say("arc for LUT RAM, so their figure covers the read side only.")
    return failures, {(entry["source"]["clock"], entry["clock"])
                      for entries in by_cell.values() for entry in entries if entry["row"]}


# Rows named on the command line

def select_rows(table, names, path):
    selected = []
    for name in names:
        rows = [row for row in table if row["pair"] == name]
        if not rows:
            raise CheckError(f"--row '{name}': no row of {path} has this 'From, to' cell")
        selected += [row for row in rows if row not in selected]
    return selected


def row_list(rows):
    numbers = ", ".join(str(row["number"]) for row in rows)
    return f"row {numbers}" if len(rows) == 1 else f"rows {numbers}"


# Keep the crossings of the named rows, and the unlisted ones between their clocks
def restrict(results, selected):
    numbers = {row["number"] for row in selected}
    pairs = {(source, destination) for row in selected
             for source in row["sources"] for destination in row["dests"]}
    kept = [entry for entry in results
            if (entry["row"] is not None and entry["row"]["number"] in numbers)
            or (entry["row"] is None and (entry["source"]["clock"], entry["clock"]) in pairs)]
    other_rows = sum(1 for entry in results if entry["row"] is not None) \
        - sum(1 for entry in kept if entry["row"] is not None)
    other_unlisted = sum(1 for entry in results if entry["row"] is None) \
        - sum(1 for entry in kept if entry["row"] is None)
    say(f"crossing check: only {row_list(selected)}, "
        f"{len(kept)} crossings kept, {other_rows} crossings of other rows and "
        f"{other_unlisted} unlisted crossings of other clock pairs NOT checked")
    return kept, pairs


def main():
    parser = argparse.ArgumentParser(description="Check every clock crossing of a synthesized "
                                                 "netlist against the crossing table")
    parser.add_argument("--netlist", required=True, help="flattened yosys JSON netlist")
    parser.add_argument("--table", default="doc/clocking.rst", help="document with the crossing table")
    parser.add_argument("--report", help="nextpnr --report JSON of the routed design")
    parser.add_argument("--sdf", help="nextpnr --sdf file of the routed design")
    parser.add_argument("--structure-only", action="store_true",
                        help="check the netlist only, before any routed design exists")
    parser.add_argument("--clock", action="append", default=[], metavar="NET=CLOCK",
                        help="name the clock whose root net is NET (repeatable)")
    parser.add_argument("--row", action="append", default=[], metavar="FROM_TO",
                        help="check only the rows whose 'From, to' cell is FROM_TO, for a design "
                             "that holds part of the device (repeatable)")
    args = parser.parse_args()

    try:
        if not args.structure_only and not args.report:
            raise CheckError("no routed report given (use --report, or --structure-only before routing)")
        clock_names = dict(CLOCK_NETS)
        for item in args.clock:
            net, _, clock = item.partition("=")
            if not net or clock not in CLOCKS:
                raise CheckError(f"--clock {item}: expected NET=CLOCK with CLOCK one of {', '.join(CLOCKS)}")
            clock_names[net] = clock

        # Read the table and the netlist
        say(f"crossing check: table {args.table}")
        table, periods, margin = read_table(Path(args.table))
        say(f"crossing check: {len(table)} rows, periods "
            + ", ".join(f"{clock} {period:.1f} ns" for clock, period in sorted(periods.items())))
        selected = select_rows(table, args.row, args.table) if args.row else None

        say(f"crossing check: netlist {args.netlist}")
        netlist = Netlist(args.netlist, clock_names)
        say(f"crossing check: top {netlist.top}, {len(netlist.cells)} cells")

        # Check the structure
        results = structural_check(netlist, table, periods)
        checked_pairs = None
        if selected:
            results, checked_pairs = restrict(results, selected)
            table = selected
        failures = report_structure(netlist, table, results)
        failures += check_capture_bounds(netlist, table, periods, margin, results)

        # Check the routed delays
        pairs = {(entry["source"]["clock"], entry["clock"]) for entry in results
                 if entry["row"] and entry["bound"] is not None
                 and entry["source"]["kind"] not in ("pin", "lock")}
        covered = set()
        if args.report:
            report_failures, seen = check_report(args.report, netlist, table, results, checked_pairs)
            failures += report_failures
            covered |= seen
        if args.sdf:
            sdf_failures, timed = check_sdf(args.sdf, netlist, results)
            failures += sdf_failures
            covered |= timed
        else:
            say("")
            say("Per-crossing routed delays: not checked (no --sdf given)")
        if not args.structure_only:
            for source, destination in sorted(pairs - covered):
                say(f"  FAIL {source} -> {destination}: bounded crossings with no routed figure")
                failures += 1
    except CheckError as error:
        say(f"crossing check: FAIL: {error}")
        return 1

    say("")
    if failures:
        say(f"crossing check: FAIL ({failures} findings)")
        return 1
    rows = f" of {row_list(selected)} only" if selected else ""
    if args.structure_only:
        say(f"crossing check: PASS of the netlist only{rows}, routed delays NOT checked")
    else:
        say(f"crossing check: PASS{rows}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
