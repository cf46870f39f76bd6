#!/usr/bin/env python3
# Planted faults in the reference model
import argparse
import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCE = ROOT / "model" / "refmodel"
WORK = ROOT / "build" / "model-tests" / "planted"
TESTS = ROOT / "tests" / "model"

# Name, file, original text, planted text
FAULTS = [
    ("window-63", "receiver.py",
     "if distance >= WINDOW:\n            return self._nak(",
     "if distance >= WINDOW - 1:\n            return self._nak("),
    ("strides-rounded-down", "receiver.py",
     "strides = -(-op.length // config.stride)",
     "strides = max(1, op.length // config.stride)"),
    ("base-timer-while-idle", "receiver.py",
     "if (context.ahead and _age(op.tick, context.base_stamp)",
     "if (_age(op.tick, context.base_stamp)"),
    ("base-timer-restamped-by-later-msn", "receiver.py",
     "            if context.ahead == 0:\n                context.base_stamp",
     "            if True:\n                context.base_stamp"),
    ("base-stamp-restarted-on-advance", "receiver.py",
     "context.base_stamp = context.high_stamp",
     "context.base_stamp = tick & 0xFF"),
    ("base-stamp-kept-on-advance", "receiver.py",
     "context.base_stamp = context.high_stamp",
     "context.base_stamp = context.base_stamp"),
    ("idle-age-8-bits", "receiver.py",
     "return ((now >> 8) - stamp) & 0xF",
     "return ((now >> 8) - stamp) & 0xFF"),
    ("idle-timeout-15-accepted", "receiver.py",
     "not 1 <= idle_timeout <= 14",
     "not 1 <= idle_timeout <= 15"),
    ("sweep-stamps-not-held", "receiver.py",
     "        if context.ahead:\n            context.base_stamp = self._held_stamp",
     "        if False:\n            context.base_stamp = self._held_stamp"),
    ("drain-idle-stamp-not-held", "receiver.py",
     "            if context.state in (State.DRAINING, State.ERROR):\n"
     "                self._hold_idle_age",
     "            if False:\n                self._hold_idle_age"),
    ("open-leaves-high-stamp", "receiver.py",
     "high_stamp=op.tick & 0xFF, idle_stamp",
     "high_stamp=0, idle_stamp"),
    ("lost-despite-entry", "receiver.py",
     "and self._lookup(connection, context.base) is None):",
     "):"),
    ("close-ignores-overflow-set", "receiver.py",
     "if context.ahead or self._lookup(connection, context.base):",
     "if context.ahead or (self._lookup(connection, context.base) or ('overflow',))[0] == 'home':"),
    ("close-retries-unmoved-base", "receiver.py",
     "if op.close_base is not None and op.close_base != context.base:",
     "if op.close_base is not None:"),
    ("close-ignores-moved-base", "receiver.py",
     "if op.close_base is not None and op.close_base != context.base:",
     "if False:"),
    ("highest-free-way", "receiver.py",
     "        for way, entry in enumerate(ways):\n            if entry is None:",
     "        for way, entry in reversed(list(enumerate(ways))):\n            if entry is None:"),
    ("no-close-on-exact-fill", "receiver.py",
     "full = fill == buffer_units",
     "full = False"),
    ("overflow-set-unrotated", "formats.py",
     "rotated = ((low << rotation) | (low >> (8 - rotation))) & 0xFF",
     "rotated = low"),
    ("record-queue-shift", "formats.py",
     '(_field(self.queue, 4, "queue") << 7)',
     '(_field(self.queue, 4, "queue") << 8)'),
    ("stale-probe-unanswered", "receiver.py",
     "            if immediate:\n                result.ack = self._ack(connection, context, True)\n",
     ""),
    ("sender-ignores-skew", "sender.py",
     "arrival_ns=end + self.skew_ns[link],",
     "arrival_ns=end,"),
    ("sender-resends-lost", "sender.py",
     'and item.fate == "delivered"',
     'and item.fate != "corrupt"'),
]


def run_suite(label):
    """Run the model tests against the planted copy and return the failing test ids."""
    report = WORK / f"{label}.xml"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, PYTHONPATH=str(WORK), PYTHONDONTWRITEBYTECODE="1")

    # Confirm that the copy, not model/, is the one imported
    where = subprocess.run([sys.executable, "-c", "import refmodel; print(refmodel.__file__)"],
                           cwd=ROOT, env=environment, capture_output=True, text=True)
    imported = Path(where.stdout.strip()).resolve() if where.returncode == 0 else None
    if imported is None or WORK.resolve() not in imported.parents:
        raise RuntimeError(f"{label}: refmodel imported from {imported}, not {WORK}")

    completed = subprocess.run(
        [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
         f"--junitxml={report}", str(TESTS)],
        cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)
    if completed.returncode not in (0, 1) or not report.exists():
        print(completed.stdout[-3000:], completed.stderr[-3000:])
        raise RuntimeError(f"{label}: pytest exited with {completed.returncode}")

    # Read the JUnit report
    failing = set()
    total = 0
    for case in ElementTree.parse(report).getroot().iter("testcase"):
        total += 1
        if case.find("failure") is not None or case.find("error") is not None:
            failing.add(f"{case.get('classname')}::{case.get('name')}")
        if case.find("skipped") is not None:
            raise RuntimeError(f"{label}: {case.get('name')} was skipped")
    if total == 0:
        raise RuntimeError(f"{label}: no tests ran")
    return failing, total


def plant(fault):
    """Copy the model and apply one fault, which must match exactly once."""
    name, filename, original, planted = fault
    target = WORK / "refmodel"
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(SOURCE, target, ignore=shutil.ignore_patterns("__pycache__"))
    if original is None:
        return
    path = target / filename
    text = path.read_text()
    count = text.count(original)
    if count != 1:
        raise RuntimeError(f"{name}: original text found {count} times in {filename}")
    path.write_text(text.replace(original, planted))


def main():
    global WORK
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", action="append", default=[],
                        help="run only the named fault (repeatable)")
    parser.add_argument("--plant", nargs=3, action="append", default=[],
                        metavar=("FILE", "ORIGINAL", "PLANTED"),
                        help="add a fault of your own")
    parser.add_argument("--work", type=Path, default=WORK,
                        help=f"scratch directory for the planted copies (default {WORK})")
    arguments = parser.parse_args()
    WORK = arguments.work.resolve()

    faults = [fault for fault in FAULTS if not arguments.only or fault[0] in arguments.only]
    faults += [(f"custom-{index}", *custom) for index, custom in enumerate(arguments.plant)]
    if not faults:
        print("plant_faults: no fault selected")
        return 1
    WORK.mkdir(parents=True, exist_ok=True)

    # Run the clean copy first, so tests that already fail are not counted
    print("plant_faults: running the clean model")
    plant(("clean", None, None, None))
    baseline, total = run_suite("clean")
    print(f"plant_faults: clean model fails {len(baseline)} of {total} tests")
    for test in sorted(baseline):
        print(f"  already failing: {test}")

    missed = []
    for fault in faults:
        name, filename, original, planted = fault
        print(f"plant_faults: {name}: {filename}: {original.strip()!r} -> {planted.strip()!r}")
        plant(fault)
        failing, _ = run_suite(name)
        caught = sorted(failing - baseline)
        if caught:
            print(f"  caught by {len(caught)} tests, first {', '.join(caught[:4])}")
        else:
            print("  NOT CAUGHT")
            missed.append(name)

    shutil.rmtree(WORK / "refmodel", ignore_errors=True)
    if missed:
        print(f"plant_faults: FAIL, not caught: {', '.join(missed)}")
        return 1
    print(f"plant_faults: all {len(faults)} planted faults caught")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"plant_faults: ERROR {error}")
        sys.exit(2)
