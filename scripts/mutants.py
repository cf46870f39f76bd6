#!/usr/bin/env python3
# Planted-fault check
import argparse
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants" / "table.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "note"]

# Fault operators, applied to the first match in the line
VERILOG_OPERATORS = [
    ("eq-to-ne", r"(?<![=!<>])==(?!=)", "!="),
    ("ne-to-eq", r"!=(?!=)", "=="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("lt-to-le", r"(?<![<=])<(?![<=])", "<="),
    ("ge-to-gt", r">=", ">"),
    ("plus-to-minus", r"(?<=[\w)\]] )\+(?= )", "-"),
    ("minus-to-plus", r"(?<=[\w)\]] )-(?= )", "+"),
    ("bit-one-to-zero", r"1'b1", "1'b0"),
    ("bit-zero-to-one", r"1'b0", "1'b1"),
    ("drop-not", r"!(?=[\w(])", ""),
    ("drop-invert", r"~(?=[\w(])", ""),
    ("decimal-plus-one", r"(?<![\w'.])([1-9][0-9]*)(?![\w'.])", None),
]

LPF_OPERATORS = [
    ("io-type-swap", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    ("io-type-swap", r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS18"),
    ("io-type-swap", r"IO_TYPE=LVCMOS18", "IO_TYPE=LVCMOS33"),
    ("frequency-down", r"FREQUENCY PORT (\S+) ([0-9.]+) MHZ", None),
    ("site-shift", r'SITE "([A-Z]+)([0-9]+)"', None),
]

PYTHON_OPERATORS = [
    ("eq-to-ne", r"(?<![=!<>])==(?!=)", "!="),
    ("ne-to-eq", r"!=(?!=)", "=="),
    ("and-to-or", r"\band\b", "or"),
    ("or-to-and", r"\bor\b", "and"),
    ("lt-to-le", r"(?<![<=])<(?![<=])", "<="),
    ("ge-to-gt", r">=", ">"),
    ("plus-to-minus", r"(?<=[\w)\]] )\+(?= )", "-"),
    ("minus-to-plus", r"(?<=[\w)\]] )-(?= )", "+"),
    ("drop-not", r"\bnot ", ""),
    ("decimal-plus-one", r"(?<![\w'.])([1-9][0-9]*)(?![\w'.])", None),
]

# Check that must catch a fault in each place
CHECKS = [
    ("rtl/lane/", "make test-lane"),
    ("rtl/mac/", "make test-mac"),
    ("rtl/sdram/", "make test-sdram"),
    ("rtl/pool/", "make test-pool"),
    ("rtl/completion/", "make test-pool"),
    ("rtl/mover/", "make test-mover"),
    ("rtl/arbiter/", "make test-arbiter"),
    ("rtl/host/", "make test-host"),
    ("rtl/ack/", "make test-ack"),
    ("model/refmodel/", "make test-model"),
    ("constraints/", "make check-pins"),
]


def check_for(relative):
    for prefix, command in CHECKS:
        if str(relative).startswith(prefix):
            return command
    sys.exit(f"mutants: no check covers {relative}")


def apply_operator(name, pattern, replacement, line):
    match = re.search(pattern, line)
    if not match:
        return None
    if name == "decimal-plus-one":
        value = int(match.group(1)) + 1
        return line[:match.start(1)] + str(value) + line[match.end(1):]
    if name == "frequency-down":
        value = float(match.group(2)) * 0.5
        return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]
    if name == "site-shift":
        number = int(match.group(2)) + 1
        return line[:match.start(2)] + str(number) + line[match.end(2):]
    return line[:match.start()] + replacement + line[match.end():]


QUOTES = ('"' * 3, "'" * 3)


def eligible_lines(path):
    lines = path.read_text().splitlines()
    result = []
    in_block = False
    for index, text in enumerate(lines, start=1):
        stripped = text.strip()
        if path.suffix == ".v":
            if in_block:
                if "*/" in stripped:
                    in_block = False
                continue
            if stripped.startswith("/*"):
                in_block = "*/" not in stripped
                continue
            if not stripped or stripped.startswith("//") or stripped.startswith("`"):
                continue
            if re.match(r"(module|endmodule|input|output|inout|parameter|localparam|wire|reg|integer|genvar)\b", stripped):
                continue
        elif path.suffix == ".py":
            if (not stripped or stripped.startswith("#") or stripped.startswith(QUOTES)
                    or re.match(r"(def|class|import|from)\b", stripped)):
                continue
        else:
            if not stripped or stripped.startswith("#"):
                continue
        result.append((index, text))
    return result


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open(newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    generator = random.Random(args.seed)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    files = [Path(name) for name in args.files]
    added = 0
    attempts = 0
    while added < args.count:
        attempts += 1
        if attempts > 10000:
            sys.exit("mutants: could not draw enough faults")
        relative = generator.choice(files)
        path = ROOT / relative
        operators = {".v": VERILOG_OPERATORS, ".py": PYTHON_OPERATORS}.get(path.suffix, LPF_OPERATORS)
        candidates = eligible_lines(path)
        if not candidates:
            continue
        number, text = generator.choice(candidates)
        name, pattern, replacement = generator.choice(operators)
        mutated = apply_operator(name, pattern, replacement, text)
        if mutated is None or mutated == text:
            continue
        if any(row["file"] == str(relative) and row["original"] == text for row in rows):
            continue
        rows.append({
            "id": str(next_id), "file": str(relative), "line": str(number),
            "operator": name, "original": text, "mutated": mutated,
            "check": check_for(relative), "note": "",
        })
        print(f"mutants: drew {next_id} {relative}:{number} {name}")
        next_id += 1
        added += 1
    write_table(rows)


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    listed = subprocess.run(
        ["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
        capture_output=True, text=True, check=True).stdout.split()
    for name in listed:
        if name.startswith("build/"):
            continue
        source = ROOT / name
        if not source.is_file():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)


RUNNING = set()
STOPPING = threading.Event()
STARTING = threading.Lock()


def stop_running(signal_number, frame):
    with STARTING:
        STOPPING.set()
        for process in list(RUNNING):
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
    sys.exit(f"mutants: stopped by signal {signal_number}")


def check(row, position, timeout):
    workspace = ROOT / "build" / "mutants" / row["id"]
    copy_tree(workspace)
    target = workspace / row["file"]
    mutated_lines = target.read_text().splitlines()
    mutated_lines[position] = row["mutated"]
    target.write_text("\n".join(mutated_lines) + "\n")

    # Start the check in its own process group to let a time-out or an
    # interrupt end every simulator it started. The group does not receive
    # the terminal's Ctrl-C, and stop_running passes it on.
    log = workspace / "check.log"
    start = time.monotonic()
    with log.open("w") as handle:
        with STARTING:
            if STOPPING.is_set():
                raise RuntimeError("stopped before the check started")
            process = subprocess.Popen(row["check"], shell=True, cwd=workspace, stdout=handle,
                                       stderr=subprocess.STDOUT, process_group=0)
            RUNNING.add(process)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
        finally:
            RUNNING.discard(process)
    return code, time.monotonic() - start, log


def run(args):
    rows = read_table()
    if len(rows) < 3:
        sys.exit(f"mutants: table has {len(rows)} rows, at least 3 are required")
    constraint_rows = [row for row in rows if row["file"].endswith(".lpf")]
    if not constraint_rows:
        sys.exit("mutants: no fault in constraints or flow settings")
    selected = [row for row in rows if not args.only or row["id"] in args.only]
    unknown = sorted(set(args.only) - {row["id"] for row in rows})
    if unknown:
        sys.exit(f"mutants: no fault with id {', '.join(unknown)} in the table")
    failures = []
    live = [row for row in rows if not row.get("note", "").startswith("equivalent")]
    if len(live) < 3:
        sys.exit(f"mutants: only {len(live)} faults that are not equivalent, at least 3 are required")

    # find the line of every fault before any check starts
    planned = []
    for row in selected:
        if row.get("note", "").startswith("equivalent"):
            print(f"mutants: {row['id']} listed as {row['note']}, not run", flush=True)
            continue
        path = ROOT / row["file"]
        if not path.exists():
            failures.append(f"{row['id']}: file {row['file']} is gone, remove the row")
            continue
        lines = path.read_text().splitlines()
        positions = [index for index, text in enumerate(lines) if text == row["original"]]
        if not positions:
            failures.append(f"{row['id']}: line gone from {row['file']}, remove the row")
            continue
        line_number = int(row["line"]) - 1
        position = line_number if line_number in positions else positions[0]
        planned.append((row, position))

    if not planned and not failures:
        sys.exit("mutants: the selection leaves no fault to run")

    # run the checks side by side, each in its own copy of the tree
    jobs = max(1, min(args.jobs, len(planned)))
    print(f"mutants: running {len(planned)} faults, {jobs} at a time", flush=True)
    signal.signal(signal.SIGTERM, stop_running)
    signal.signal(signal.SIGINT, stop_running)
    pool = ThreadPoolExecutor(max_workers=jobs)
    try:
        futures = {}
        for row, position in planned:
            print(f"mutants: {row['id']} {row['file']}:{position + 1} {row['operator']} -> {row['check']}",
                  flush=True)
            futures[pool.submit(check, row, position, args.timeout)] = row
        for future in as_completed(futures):
            row = futures[future]
            try:
                code, seconds, log = future.result()
            except Exception as error:
                failures.append(f"{row['id']}: check could not run ({error!r})")
                print(f"mutants: {row['id']} could not run", flush=True)
                continue
            if code is None:
                failures.append(f"{row['id']}: {row['check']} timed out after {args.timeout} s (log {log})")
                print(f"mutants: {row['id']} TIMED OUT after {seconds:.0f} s", flush=True)
            elif code == 0:
                failures.append(f"{row['id']}: fault survived {row['check']} (log {log})")
                print(f"mutants: {row['id']} SURVIVED in {seconds:.0f} s", flush=True)
            else:
                print(f"mutants: {row['id']} caught (exit {code}) in {seconds:.0f} s", flush=True)
    finally:
        pool.shutdown(wait=True, cancel_futures=True)

    if failures:
        for failure in failures:
            print("mutants: FAIL " + failure)
        sys.exit(1)
    print(f"mutants: all {len(planned)} planted faults caught")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--timeout", type=int, default=1200)
    run_parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    run_parser.add_argument("only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
