#!/usr/bin/env python3
# Resource table per module instance

import argparse
import json
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]
HEADINGS = ["LUT4", "CCU2C", "LUT RAM", "FF", "EBR"]

# Units of the architecture's resource table, with their LUT and EBR estimates
ESTIMATES = [
    ("RGMII MAC, parser, CRC check, store-and-forward buffer", ["rx_port"], 16800, 36),
    ("ACK and selective-NAK builder", ["ack_builder"], 2500, 4),
    ("Connection check and four-port arbiter", ["port_arbiter"], 2000, 8),
    ("Placement lane", ["placement_lane"], 11000, 96),
    ("Descriptor prefetch and buffer pool manager", ["descriptor_pool"], 2500, 14),
    ("Completion writer and interrupt moderation", ["completion_writer"], 2000, 4),
    ("SDRAM controller and the payload mover", ["sdram_controller", "payload_mover"], 4400, 12),
    ("Host bus target", ["host_target"], 3500, 22),
]


class TableError(Exception):
    pass


def say(text):
    print(f"module_table: {text}", flush=True)


def base_name(module):
    match = re.match(r"\$paramod\$[0-9a-f]+\\(.+)$", module) or re.match(r"\$paramod\\([^\\]+)\\", module)
    return match.group(1) if match else module.lstrip("\\")


def synthesize(root, out, name, keep):
    netlist = out / f"{name}.json"
    sources = sorted(str(path) for path in root.glob("rtl/*/*.v"))
    if not sources:
        raise TableError(f"no RTL under {root}/rtl")
    script = (f"read_verilog -DSYNTHESIS {' '.join(sources)}; hierarchy -top alder_rnic_top; {keep}; "
              f"tee -q -o {out}/{name}_stat.txt stat; write_json {netlist}")
    say(f"synthesis for the {name} table, log in {out}/{name}.log")
    result = subprocess.run(["yosys", "-q", "-l", str(out / f"{name}.log"), "-p", script],
                            stdout=subprocess.DEVNULL)
    if result.returncode != 0:
        raise TableError(f"yosys failed, see {out}/{name}.log")
    return netlist


class Design:
    def __init__(self, path):
        try:
            self.modules = json.loads(Path(path).read_text())["modules"]
        except (OSError, ValueError, KeyError) as error:
            raise TableError(f"cannot read {path}: {error}")
        tops = [name for name, module in self.modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0")]
        if len(tops) != 1:
            raise TableError(f"{path}: {len(tops)} top modules")
        self.top = tops[0]
        self.own = {}
        self.children = {}
        unknown = set()
        for name, module in self.modules.items():
            counts = Counter()
            children = []
            for cell_name, cell in module.get("cells", {}).items():
                kind = cell["type"]
                leaf = base_name(kind)
                if leaf in KINDS:
                    counts[leaf] += 1
                elif kind in self.modules and not self.is_library(kind):
                    children.append((cell_name.lstrip("\\"), kind))
                elif leaf not in ("$scopeinfo", "VHI", "VLO"):
                    counts[leaf] += 1
                    unknown.add(leaf)
            self.own[name] = counts
            self.children[name] = children
        self.other_kinds = sorted(unknown)
        self.memo = {}

    def is_library(self, kind):
        attributes = self.modules[kind].get("attributes", {})
        return any(str(attributes.get(flag, "0")).strip("0") for flag in ("blackbox", "whitebox"))

    def total(self, module):
        if module not in self.memo:
            counts = Counter(self.own[module])
            for _, child in self.children[module]:
                counts += self.total(child)
            self.memo[module] = counts
        return self.memo[module]


# LUT positions: a CCU2C takes two and a TRELLIS_DPR16X4 four
def logic(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"]


def row(cells, counts):
    figures = [f"{counts[kind]:,}" for kind in KINDS]
    return "| " + " | ".join(cells + figures + [f"{logic(counts):,}"]) + " |"


def unit_rows(design):
    instances = defaultdict(list)
    for name, module in design.children[design.top]:
        instances[base_name(module)].append((name, module))
    return instances


def write_table(units, modules, commit, flat, out_path):
    lines = ["# Resources per module", ""]
    lines.append(f"Made by `scripts/module_table.py` on commit {commit}, with yosys "
                 "`synth_ecp5 -nowidelut` on every file under `rtl/`. LUT RAM is TRELLIS_DPR16X4 and "
                 "EBR is DP16KD. Logic counts LUT positions, one per LUT4, two per CCU2C and four "
                 "per LUT RAM cell. nextpnr reports more (TRELLIS_COMB), because its "
                 "packer adds a feed-through LUT in front of some flip-flops.")
    lines.append("")
    lines.append("The unit figures come from a synthesis that keeps every instance of the top "
                 "level as its own module and flattens everything inside it, so a unit is mapped as "
                 "in its out-of-context run. No optimization crosses a unit boundary, so an output "
                 "that the top level leaves unused, or an input that it ties to a constant, keeps its "
                 "logic here. The flat synthesis of `syn/synth_top.ys` removes that logic.")
    if flat:
        lines.append("")
        lines.append("| Synthesis | " + " | ".join(HEADINGS) + " | Logic |")
        lines.append("|---" * (len(HEADINGS) + 2) + "|")
        lines.append(row(["units kept"], units.total(units.top)))
        lines.append(row(["flat (`syn/synth_top.ys`)"], flat))
    others = sorted(set(units.other_kinds) | set(modules.other_kinds))
    if others:
        lines.append("")
        lines.append(f"Other cells, not in the columns: {', '.join(others)}.")

    # Units against the estimates
    lines += ["", "## Units against the estimates", ""]
    lines.append("| Unit | Instances | " + " | ".join(HEADINGS) + " | Logic | LUT estimate | "
                 "Logic over estimate | EBR estimate |")
    lines.append("|---" * (len(HEADINGS) + 6) + "|")
    instances = unit_rows(units)
    for title, kinds, lut_estimate, ebr_estimate in ESTIMATES:
        counts = Counter()
        count = 0
        for kind in kinds:
            for _, module in instances.get(kind, []):
                counts += units.total(module)
                count += 1
        if count == 0:
            raise TableError(f"no instance of {', '.join(kinds)} under {units.top}")
        ratio = logic(counts) / lut_estimate
        lines.append(row([title, str(count)], counts)[:-2]
                     + f" | {lut_estimate:,} | {ratio:.2f} x | {ebr_estimate} |")

    # Every instance of the top level
    lines += ["", "## Instances", ""]
    lines.append("| Instance | Module | " + " | ".join(HEADINGS) + " | Logic |")
    lines.append("|---" * (len(HEADINGS) + 3) + "|")
    lines.append(row([units.top, "(whole design)"], units.total(units.top)))
    lines.append(row([units.top, "(own cells)"], units.own[units.top]))
    for name, module in sorted(units.children[units.top], key=lambda item: item[0]):
        lines.append(row([f"`{name}`", base_name(module)], units.total(module)))

    # Submodules, each mapped alone
    lines += ["", "## Submodules", ""]
    lines.append("These figures come from a second synthesis with `-noflatten`, in which every "
                 "module is mapped alone. Logic that the unit's own mapping shares between "
                 "submodules, or removes because an output is unused, is counted here, so a unit's "
                 "submodules can add up to more than its figure above. Submodules of one type are "
                 "grouped (n x means n instances together).")
    lines.append("")
    lines.append("| Instance | Part | " + " | ".join(HEADINGS) + " | Logic |")
    lines.append("|---" * (len(HEADINGS) + 3) + "|")
    for name, module in sorted(modules.children[modules.top], key=lambda item: item[0]):
        if not modules.children[module]:
            continue
        lines.append(row([f"`{name}`", f"{base_name(module)}, whole"], modules.total(module)))
        lines.append(row([f"`{name}`", "own cells"], modules.own[module]))
        grouped = defaultdict(list)
        for _, child in modules.children[module]:
            grouped[base_name(child)].append(child)
        for child_type, children in sorted(grouped.items()):
            counts = Counter()
            for child in children:
                counts += modules.total(child)
            label = f"{len(children)} x {child_type}" if len(children) > 1 else child_type
            lines.append(row([f"`{name}`", label], counts))
    lines.append("")
    out_path.write_text("\n".join(lines))


def read_flat(path):
    counts = Counter()
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    for kind in KINDS:
        found = re.findall(rf"^\s+(\d+)\s+{kind}$", text, re.M)
        if not found:
            raise TableError(f"{path}: no {kind} count")
        counts[kind] = int(found[-1])
    return counts


def main():
    parser = argparse.ArgumentParser(description="Resource table per module instance")
    parser.add_argument("--out", default="build/module_table", help="folder for the syntheses")
    parser.add_argument("--table", default="build/module_table/module_table.md",
                        help="Markdown table to write")
    parser.add_argument("--flat-stat", help="stat output of the flat synthesis to compare with")
    parser.add_argument("--reuse", action="store_true", help="count the netlists of an earlier run")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "rtl"],
                           capture_output=True, text=True).stdout.strip()
    if dirty:
        commit += " with uncommitted RTL changes"
    try:
        if arguments.reuse:
            unit_netlist, module_netlist = out / "units.json", out / "modules.json"
        else:
            unit_netlist = synthesize(root, out, "units", "setattr -mod -set keep_hierarchy 1 "
                                      "alder_rnic_top/* %M; synth_ecp5 -nowidelut -top alder_rnic_top")
            module_netlist = synthesize(root, out, "modules",
                                        "synth_ecp5 -nowidelut -noflatten -top alder_rnic_top")
        say(f"counting {unit_netlist} and {module_netlist}")
        units = Design(unit_netlist)
        modules = Design(module_netlist)
        flat = read_flat(arguments.flat_stat) if arguments.flat_stat else None
        write_table(units, modules, commit, flat, Path(arguments.table))
    except TableError as error:
        say(f"FAILED: {error}")
        return 1
    total = units.total(units.top)
    say(f"whole design: {', '.join(f'{total[kind]:,} {kind}' for kind in KINDS)}")
    say(f"table written to {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
