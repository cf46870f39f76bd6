#!/usr/bin/env python3
# Host bus timing check

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_crossings import CheckError, say, split_pin, unescape

INPUTS = ["host_lad", "host_lbe_n", "host_ads_n", "host_w_r_n", "host_blast_n", "host_cs_n"]
OUTPUTS = ["host_lad", "host_ready_n"]

# Assumed figures of the budget, by the labels of their rows
FIGURES = {
    "host": "Host clock to output, minimum and maximum",
    "board": "Board flight time, minimum and maximum",
    "jitter": "PLL phase error and jitter at the I/O cells",
    "buffer": "ECP5 input buffer, pad to routing, minimum and maximum",
    "register": "ECP5 input setup and hold at the pad",
}


# Budget from the clock and reset plan

def read_figures(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the clock and reset plan: {error}")
    section = re.search(r"\nHost bus timing\n-+\n(.*?)\n\S[^\n]*\n-{3,}\n", text, re.S)
    if not section:
        raise CheckError(f"{path}: no 'Host bus timing' section")
    body = section.group(1)
    period = re.search(r"The period is (\d+\.\d+) ns", body)
    if not period:
        raise CheckError(f"{path}: the host bus section gives no period")

    figures = {"period": (float(period.group(1)),)}
    for key, label in FIGURES.items():
        row = re.search(rf"^{re.escape(label)}\s+(\d+\.\d+)(?:, (\d+\.\d+))?\s*$", body, re.M)
        if not row:
            raise CheckError(f"{path}: the host bus figures have no row '{label}'")
        figures[key] = tuple(float(value) for value in row.groups() if value is not None)
    for key in ("host", "board", "buffer", "register"):
        if len(figures[key]) != 2:
            raise CheckError(f"{path}: row '{FIGURES[key]}' needs two values")

    # Derive the budget of a path from an input pad, and the slacks of an I/O register
    period, jitter = figures["period"][0], figures["jitter"][0]
    setup = period - figures["host"][1] - figures["board"][1] - jitter - figures["buffer"][1]
    hold = figures["host"][0] + figures["board"][0] + figures["buffer"][0] - jitter
    register = (period - figures["host"][1] - figures["board"][1] - figures["register"][0] - jitter,
                figures["host"][0] + figures["board"][0] - figures["register"][1] - jitter)
    return setup, hold, register


# Routed design

class Design:
    def __init__(self, path):
        try:
            data = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read the placed design: {error}")
        modules = list(data.get("modules", {}).values())
        if len(modules) != 1:
            raise CheckError(f"{path}: {len(modules)} modules, expected one placed top level")
        module = modules[0]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                self.names[bit].append(name)
        self.pads = {}
        self.connected = defaultdict(list)
        for name, cell in self.cells.items():
            connections = cell["connections"]
            if cell["type"] == "TRELLIS_IO" and connections.get("B"):
                self.pads[connections["B"][0]] = name
            for port, bits in connections.items():
                for bit in bits:
                    self.connected[bit].append((name, port))

    def pins(self, port):
        if port not in self.ports:
            raise CheckError(f"the design has no port {port}")
        bits = self.ports[port]["bits"]
        for index, bit in enumerate(bits):
            label = f"{port}[{index}]" if len(bits) > 1 else port
            if bit not in self.pads:
                raise CheckError(f"{label} has no I/O cell")
            yield label, self.pads[bit]

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and not isinstance(bits[0], str) else None

    def net_name(self, bit):
        names = sorted(self.names.get(bit, []), key=lambda name: (name.startswith("$"), len(name)))
        return names[0] if names else f"net {bit}"

    # Name the clock of a register input, by the port side of a block RAM
    def clock_of(self, cell, pin):
        if cell not in self.cells:
            return None
        side = re.fullmatch(r"[A-Z]+?([AB])\d*", pin) if self.cells[cell]["type"] == "DP16KD" else None
        clock = self.net(cell, f"CLK{side.group(1)}" if side else "CLK")
        return self.net_name(clock) if clock is not None else None

    def iologic(self, pad):
        for port in ("IOLDO", "IOLTO"):
            bit = self.net(pad, port)
            for cell, pin in self.connected.get(bit, []):
                if self.cells[cell]["type"] in ("IOLOGIC", "SIOLOGIC") and pin == port:
                    return cell
        return None


def check_outputs(design, clock_net):
    say("Output and enable registers")
    failures = 0
    resets = set()
    count = 0
    for port in OUTPUTS:
        for label, pad in design.pins(port):
            count += 1
            pad_parameters = design.cells[pad]["parameters"]
            logic = design.iologic(pad)
            problems = []
            if pad_parameters.get("DATAMUX_OREG") != "IOLDO":
                problems.append("its data do not come from the output register of its I/O cell")
            if pad_parameters.get("TRIMUX_TSREG") != "IOLTO":
                problems.append("its enable does not come from the tristate register of its I/O cell")
            if logic is None:
                problems.append("it has no IOLOGIC")
            else:
                parameters = design.cells[logic]["parameters"]
                reset = design.net(logic, "LSR")
                clock = design.clock_of(logic, "CLK")
                if parameters.get("TSREG.REGSET") != "SET" or parameters.get("SRMODE") != "ASYNC" \
                        or parameters.get("LSROMUX") != "LSRMUX" or reset is None:
                    problems.append("its tristate register is not preset asynchronously")
                else:
                    resets.add(design.net_name(reset))
                if clock is None or clock_net not in clock:
                    problems.append(f"its I/O cell does not run on {clock_net}")
            for problem in problems:
                say(f"  FAIL {label}: {problem}")
            failures += len(problems)
    if len(resets) > 1:
        say(f"  FAIL the enable registers have {len(resets)} resets: {', '.join(sorted(resets))}")
        failures += 1
    say(f"host bus check: {count} output pins, enables preset by {', '.join(sorted(resets)) or 'nothing'}")
    return failures


# Routed delays

def triple(text, scale):
    values = [float(value) for value in text.strip("()").split(":") if value]
    if not values:
        return 0.0, 0.0
    return min(values) * scale, max(values) * scale


class Timing:
    def __init__(self, path):
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read the SDF: {error}")
        self.fanout = defaultdict(list)
        self.outputs = set()
        self.checks = {}
        self.instances = set()
        scale = None
        instance = None
        arc = r"(\(\S*\))(?: \(\S*\))?"
        patterns = [
            ("scale", re.compile(r"\(TIMESCALE (\d+)\s*(ps|ns)\)")),
            ("instance", re.compile(r"\(INSTANCE ?(.*)\)")),
            ("wire", re.compile(rf"\(INTERCONNECT (\S+) (\S+) {arc}\)")),
            ("cell", re.compile(rf"\(IOPATH (\(\w+ \w+\)|\w+) (\w+) {arc}\)")),
            ("check", re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\w+)\) \((?:posedge|negedge) (\w+)\) "
                                 r"(\(\S*\)) (\(\S*\))\)")),
        ]
        for number, line in enumerate(lines, start=1):
            text = line.strip()
            kind, match = next(((kind, pattern.fullmatch(text)) for kind, pattern in patterns
                                if pattern.fullmatch(text)), (None, None))
            if kind == "scale":
                scale = float(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
            elif kind == "instance":
                instance = unescape(match.group(1).strip())
                self.instances.add(instance)
            elif kind == "wire":
                self.fanout[split_pin(match.group(1))].append((split_pin(match.group(2)),
                                                               triple(match.group(3), scale)))
            elif kind == "cell":
                pin = match.group(1).strip("()").split()[-1]
                if pin not in ("CLK", "SCLK", "CLKA", "CLKB", "WCK", "CLKW", "CLKR", "ECLK"):
                    self.fanout[(instance, pin)].append(((instance, match.group(2)),
                                                         triple(match.group(3), scale)))
                    self.outputs.add((instance, match.group(2)))
            elif kind == "check":
                setup, hold = triple(match.group(3), scale), triple(match.group(4), scale)
                key = (instance, match.group(1))
                old = self.checks.get(key, (0.0, 0.0))
                self.checks[key] = (max(old[0], setup[1]), max(old[1], hold[1]))
            elif re.match(r"\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|CELL|CELLTYPE|DELAY|"
                          r"ABSOLUTE|TIMINGCHECK)", text) or text in ("", ")"):
                continue
            else:
                raise CheckError(f"{path}:{number}: cannot parse '{text}'")
            if kind in ("wire", "cell", "check") and scale is None:
                raise CheckError(f"{path}:{number}: delay before the TIMESCALE")
        if scale is None:
            raise CheckError(f"{path}: no TIMESCALE")

    # Find the latest and earliest arrival at every register input behind a pin
    def paths_from(self, start):
        latest = {start: 0.0}
        earliest = {start: 0.0}
        order = []
        state = {}
        stack = [(start, iter(self.fanout.get(start, [])))]
        state[start] = 1
        while stack:
            node, remaining = stack[-1]
            for end, _ in remaining:
                if state.get(end) == 1:
                    raise CheckError(f"SDF loop through {end[0]}/{end[1]}")
                if end not in state:
                    state[end] = 1
                    stack.append((end, iter(self.fanout.get(end, []))))
                    break
            else:
                stack.pop()
                state[node] = 2
                order.append(node)
        for node in reversed(order):
            for end, (low, high) in self.fanout.get(node, []):
                latest[end] = max(latest.get(end, float("-inf")), latest[node] + high)
                earliest[end] = min(earliest.get(end, float("inf")), earliest[node] + low)
        # A cell output without loads ends a path harmlessly, an input without a check does not
        ends = [node for node in order if node in self.checks]
        loose = [node for node in order if node != start and not self.fanout.get(node)
                 and node not in self.checks and node not in self.outputs]
        return [(node, latest[node], earliest[node]) for node in ends], loose


def check_inputs(design, timing, budget, clock_net):
    say("Input paths")
    setup_budget, hold_margin, register = budget
    failures = 0
    worst = []
    registered = {}
    for port in INPUTS:
        for label, pad in design.pins(port):
            if pad not in timing.instances:
                say(f"  FAIL {label}: I/O cell {pad} is not in the SDF")
                failures += 1
                continue
            ends, loose = timing.paths_from((pad, "O"))
            if not ends and not loose:
                say(f"  FAIL {label}: no routed path to a register")
                failures += 1
            for cell, pin in loose:
                kind = design.cells[cell]["type"] if cell in design.cells else None
                if kind in ("IOLOGIC", "SIOLOGIC") and pin == "PADDI" \
                        and design.net(cell, "PADDI") == design.net(pad, "O"):
                    clock = design.clock_of(cell, "CLK")
                    if clock is None or clock_net not in clock:
                        say(f"  FAIL {label}: its I/O register does not run on {clock_net}")
                        failures += 1
                    registered[label] = cell
                elif kind == "TRELLIS_IO":
                    say(f"  FAIL {label}: combinational path to the pad {cell}")
                    failures += 1
                else:
                    say(f"  FAIL {label}: path ends at {cell}.{pin}, which has no timing check")
                    failures += 1
            for (cell, pin), latest, earliest in ends:
                setup_time, hold_time = timing.checks[(cell, pin)]
                clock = design.clock_of(cell, pin)
                if clock is None or clock_net not in clock:
                    say(f"  FAIL {label} -> {cell}.{pin}: the register does not run on {clock_net}")
                    failures += 1
                    continue
                setup = latest + setup_time
                hold = hold_margin + earliest - hold_time
                worst.append((setup, hold, label, f"{cell}.{pin}"))
                if setup > setup_budget:
                    say(f"  FAIL {label} -> {cell}.{pin}: {setup:.2f} ns exceeds the budget of "
                        f"{setup_budget:.2f} ns")
                    failures += 1
                if hold < 0.0:
                    say(f"  FAIL {label} -> {cell}.{pin}: hold slack {hold:.2f} ns")
                    failures += 1

    # Report the worst path of each pin
    by_pin = {}
    for setup, hold, label, end in worst:
        old = by_pin.get(label)
        if old is None or setup > old[0]:
            by_pin[label] = (setup, min(hold, old[1]) if old else hold, end)
        else:
            by_pin[label] = (old[0], min(hold, old[1]), old[2])
    say(f"host bus check: {len(worst)} input paths timed, setup budget {setup_budget:.2f} ns, "
        f"{len(registered)} pins taken by their I/O registers")
    say(f"{'pin':16s} {'routed ns':>9} {'setup slack':>11} {'hold slack':>10}  latest register input")
    for label, (setup, hold, end) in sorted(by_pin.items(), key=lambda item: -item[1][0]):
        say(f"{label:16s} {setup:9.2f} {setup_budget - setup:11.2f} {hold:10.2f}  {end}")
    for label, cell in sorted(registered.items()):
        say(f"{label:16s} {'-':>9} {register[0]:11.2f} {register[1]:10.2f}  {cell} (I/O register)")
    if registered and min(register) < 0.0:
        say(f"  FAIL {len(registered)} pins taken by I/O registers: slacks {register[0]:.2f} and "
            f"{register[1]:.2f} ns")
        failures += len(registered)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the host bus pins of a placed or routed design "
                                                 "against the budget of the clock and reset plan")
    parser.add_argument("--placed", required=True, help="nextpnr --write JSON of the packed or routed design")
    parser.add_argument("--sdf", help="nextpnr --sdf file of the routed design")
    parser.add_argument("--plan", default="doc/clocking.rst", help="clock and reset plan with the budget")
    parser.add_argument("--clock-net", default="host_clock", help="name of the host100 clock net")
    parser.add_argument("--structure-only", action="store_true",
                        help="check the I/O registers only, before any routed design exists")
    args = parser.parse_args()

    try:
        if not args.structure_only and not args.sdf:
            raise CheckError("no SDF given (use --sdf, or --structure-only before routing)")
        say(f"host bus check: plan {args.plan}")
        budget = read_figures(args.plan)
        say(f"host bus check: input budget {budget[0]:.2f} ns from pad routing to register setup, "
            f"hold margin {budget[1]:.2f} ns, I/O register slacks {budget[2][0]:.2f} and {budget[2][1]:.2f} ns")
        say(f"host bus check: design {args.placed}")
        design = Design(args.placed)
        failures = check_outputs(design, args.clock_net)
        if args.sdf:
            say(f"host bus check: SDF {args.sdf}")
            timing = Timing(args.sdf)
            failures += check_inputs(design, timing, budget, args.clock_net)
    except CheckError as error:
        say(f"host bus check: FAIL: {error}")
        return 1

    if failures:
        say(f"host bus check: FAIL ({failures} findings)")
        return 1
    if args.structure_only:
        say("host bus check: PASS of the I/O registers only, routed delays NOT checked")
    else:
        say("host bus check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
