#!/usr/bin/env python3
# Summary of full-device runs

import argparse
import re
import sys
from pathlib import Path

# Every clock of the device with its target in MHz
CLOCKS = {"clk25_global": 25.0, "sys_clock": 125.0, "txc_clock": 125.0, "capture_a_clock": 125.0,
          "capture_b_clock": 125.0, "core_clock": 90.0, "host_clock": 100.0, "rgmii_rxc[0]": 125.0,
          "rgmii_rxc[1]": 125.0, "rgmii_rxc[2]": 125.0, "rgmii_rxc[3]": 125.0}

# Clocks that nextpnr leaves out of its timing summary, each with its reason.
# nextpnr must report that each has no interior paths, and any other clock
# missing from the summary fails.
UNTIMED = {"txc_clock": "clocks only the four rgmii_txc ODDRX1F cells, whose D0, D1 and RST "
                        "are constant"}

CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "DCCA",
         "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "MULT18X18D"]


class SummaryError(Exception):
    pass


def summarize(folder, mode, seed):
    log_path = folder / "nextpnr.log"
    if not log_path.exists():
        raise SummaryError(f"seed {seed}: no log {log_path}")
    log = log_path.read_text().splitlines()
    lines = [f"alder_rnic_top, nextpnr {mode}, seed {seed}"]

    # Take the last utilisation block of the log
    starts = [i for i, text in enumerate(log) if text.startswith("Info: Device utilisation:")]
    if not starts:
        raise SummaryError(f"seed {seed}: no utilisation section in {log_path}")
    used = {}
    for text in log[starts[-1] + 1:]:
        match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text)
        if not match:
            break
        used[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    for cell in CELLS:
        if cell not in used:
            raise SummaryError(f"seed {seed}: {cell} missing from the utilisation section")
        count, total, percent = used[cell]
        lines.append(f"{cell:13s} {count:6d} of {total:6d}  {percent:3d} %")

    # Constraint of every clock, from the LPF or derived through a PLL
    problems = []
    constraints = {}
    for text in log:
        match = re.match(r"Info: constraining clock net '([^']+)' to ([0-9.]+) MHz", text)
        if match:
            constraints[match.group(1)] = float(match.group(2))
        match = re.match(r"Info:\s+Derived frequency constraint of ([0-9.]+) MHz for net (\S+)", text)
        if match:
            constraints[match.group(2)] = float(match.group(1))
    constrained = 0
    for clock, target in CLOCKS.items():
        found = [frequency for net, frequency in constraints.items() if clock in net]
        if not found:
            problems.append(f"clock {clock} has no frequency constraint")
        elif any(abs(frequency - target) > 0.005 for frequency in found):
            problems.append(f"clock {clock} is constrained to {found[0]:.2f} MHz, "
                            f"not to {target:.2f} MHz")
        else:
            constrained += 1
    lines.append(f"{constrained} of {len(CLOCKS)} clocks constrained to their targets")

    # Per-clock Fmax from the last timing summary, the one after routing
    fmax = {}
    if mode != "pack":
        marks = [i for i, text in enumerate(log) if "Max frequency for clock" in text]
        if not marks:
            raise SummaryError(f"seed {seed}: no Fmax lines in {log_path}")
        first = marks[-1]
        while first - 1 in marks:
            first -= 1
        for text in log[first:marks[-1] + 1]:
            match = re.search(r"clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text)
            if not match:
                raise SummaryError(f"seed {seed}: cannot parse '{text}'")
            fmax[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
        for net, (achieved, verdict, target) in sorted(fmax.items()):
            lines.append(f"clock {net}: {achieved:.2f} MHz, {verdict} at {target:.2f} MHz")

        # Match the summary against the clocks and their targets
        for net, (_, _, target) in sorted(fmax.items()):
            clocks = [clock for clock in CLOCKS if clock in net]
            if len(clocks) != 1:
                problems.append(f"clock {net} of the timing summary is not one clock of the list")
            elif abs(target - CLOCKS[clocks[0]]) > 0.005:
                problems.append(f"clock {net} is timed at {target:.2f} MHz, not at its "
                                f"{CLOCKS[clocks[0]]:.2f} MHz")
        timed = 0
        for clock in CLOCKS:
            present = any(clock in net for net in fmax)
            if present and clock in UNTIMED:
                problems.append(f"clock {clock} is timed, but the list of untimed clocks has it")
            elif present:
                timed += 1
            elif clock in UNTIMED and not any(f"Clock '{clock}' has no interior paths" in text
                                              for text in log[first:]):
                problems.append(f"clock {clock} is absent from the timing summary without "
                                f"nextpnr's line that it has no interior paths")
            elif clock in UNTIMED:
                lines.append(f"clock {clock}: not timed, as expected, because it {UNTIMED[clock]}")
            else:
                problems.append(f"clock {clock} is absent from the timing summary")
        lines.append(f"{timed} of {len(CLOCKS)} clocks timed")
    lines += [f"FAIL: {problem}" for problem in problems]

    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return fmax, problems


def main():
    parser = argparse.ArgumentParser(description="Summary of full-device runs")
    parser.add_argument("--mode", choices=["full", "pack"], default="full")
    parser.add_argument("runs", nargs="+", metavar="SEED:FOLDER")
    arguments = parser.parse_args()

    failed = False
    results = {}
    for run in arguments.runs:
        seed, _, folder = run.partition(":")
        try:
            results[seed], problems = summarize(Path(folder), arguments.mode, seed)
        except SummaryError as error:
            print(f"summary: {error}", flush=True)
            failed = True
            results[seed] = None
            continue
        failed |= bool(problems)
        failed |= any(verdict != "PASS" for _, verdict, _ in results[seed].values())

    # Every clock of every seed
    if arguments.mode != "pack" and len(results) > 1:
        nets = sorted({net for fmax in results.values() if fmax for net in fmax})
        print(f"\n{'clock':24s}" + "".join(f"{'seed ' + seed:>22s}" for seed in results))
        for net in nets:
            cells = []
            for fmax in results.values():
                if fmax is None:
                    cells.append("no result")
                elif net not in fmax:
                    cells.append("NOT TIMED")
                else:
                    achieved, verdict, target = fmax[net]
                    cells.append(f"{achieved:.2f} {verdict} @{target:.0f}")
            print(f"{net:24s}" + "".join(f"{cell:>22s}" for cell in cells))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
