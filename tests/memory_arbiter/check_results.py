#!/usr/bin/env python3
# Memory arbiter result check
import argparse
import re
import sys
from pathlib import Path
from xml.etree import ElementTree

SUMMARY = re.compile(r"TESTS=(\d+) PASS=(\d+) FAIL=(\d+) SKIP=(\d+)")
RUNNING = re.compile(r"running \S*?\.?(test_\w+) \(\d+/\d+\)")
FAILED_CHECKS = re.compile(r"checks failed: (.*)")
BROKEN_RUNS = ("failed", "missing", "empty", "short", "crashed", "error_report",
               "miss_passed", "miss_other_check")


def declared_tests(module):
    text = Path(module).read_text()
    return re.findall(r"@cocotb\.test\([^)]*\)\s*\nasync def (\w+)", text)


def outcome(case):
    if any(True for _ in case.iter("failure")) or any(True for _ in case.iter("error")):
        return "failed"
    if any(True for _ in case.iter("skipped")):
        return "skipped"
    return "passed"


# the log lines of each test, found between the regression's "running" lines
def log_by_test(log):
    current = ""
    sections = {}
    for line in log.splitlines():
        started = RUNNING.search(line)
        if started:
            current = started.group(1)
        sections.setdefault(current, []).append(line.strip())
    return sections


def failed_checks(lines):
    for line in lines:
        found = FAILED_CHECKS.search(line)
        if found:
            return {item.split(" x")[0].strip() for item in found.group(1).split(",")}
    return None


def parse_misses(entries):
    misses = {}
    for entry in entries:
        name, _, checks = entry.partition(":")
        misses[name] = set(checks.split("+")) if checks else set()
    return misses


def check(results, tests, log_path, only="", known_misses=()):
    names = declared_tests(tests)
    if only:
        names = [name for name in names if name in only.split(",")]
    if not names:
        print(f"check: no tests declared in {tests}")
        return 1
    misses = parse_misses(known_misses)
    try:
        tree = ElementTree.parse(results)
        log = Path(log_path).read_text(errors="replace")
    except (OSError, ElementTree.ParseError) as error:
        print(f"check: cannot read the results: {error}")
        return 1

    # record each test once
    seen = {}
    for case in tree.iter("testcase"):
        name = case.get("name", "")
        seen[name] = "ran twice" if name in seen else outcome(case)
    sections = log_by_test(log)

    # every declared test passed, or failed exactly on its listed checks
    problems = 0
    expected_failures = 0
    for name in names:
        state = seen.get(name, "missing")
        if name in misses:
            checks = failed_checks(sections.get(name, []))
            print(f"check: {name:28s} {state}, a known miss on {'+'.join(sorted(misses[name]))}")
            if state != "failed":
                print(f"check: {name} no longer fails, take it off the known misses")
                problems += 1
            elif checks is None or not checks <= misses[name]:
                print(f"check: {name} failed on {sorted(checks or ['no named check'])}, "
                      "not on its known miss alone")
                problems += 1
            expected_failures += 1
            continue
        print(f"check: {name:28s} {state}")
        problems += state != "passed"
    for name in sorted(set(seen) - set(names)):
        if only and seen[name] == "skipped":
            continue
        print(f"check: {name:28s} not declared")
        problems += 1

    # the regression reached its summary and agrees
    summary = SUMMARY.findall(log)
    if not summary:
        print(f"check: {log_path} has no regression summary, the run did not finish")
        problems += 1
    else:
        total, passed, failed, _ = (int(value) for value in summary[-1])
        if failed > expected_failures or passed < len(names) - expected_failures \
                or total < len(names):
            print(f"check: summary says {passed} of {total} passed, {failed} failed")
            problems += 1

    # The bench logs every failed check as ERROR, so only a known miss may have them.
    for test, lines in sorted(sections.items()):
        errors = [line for line in lines if re.search(r"\bERROR\b", line)]
        if errors and test not in misses:
            print(f"check: {len(errors)} error reports in {test or 'the log'}, first: {errors[0]}")
            problems += 1

    if problems:
        print(f"check: FAILED with {problems} problems")
        return 1
    print(f"check: {len(names) - expected_failures} tests passed, "
          f"{expected_failures} known misses failed as listed")
    return 0


# reject every broken sample run and accept the clean ones
def self_test(cases):
    tests = cases / "declared_tests.py"
    misses = ["test_gamma:reset_ready"]
    accepted = 0
    for name in BROKEN_RUNS:
        print(f"check self-test: {name} run")
        if check(cases / f"results_{name}.xml", tests, cases / f"sim_{name}.log",
                 known_misses=misses) == 0:
            print(f"check self-test: the {name} run was accepted")
            accepted += 1
    rejected = 0
    print("check self-test: clean run")
    if check(cases / "results_passed.xml", tests, cases / "sim_passed.log") != 0:
        print("check self-test: the clean run was rejected")
        rejected += 1
    print("check self-test: clean run with its known miss")
    if check(cases / "results_miss.xml", tests, cases / "sim_miss.log", known_misses=misses) != 0:
        print("check self-test: the run with its known miss was rejected")
        rejected += 1
    if accepted or rejected:
        return 1
    print(f"check self-test: {len(BROKEN_RUNS)} broken runs rejected, two clean runs accepted")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="?")
    parser.add_argument("--tests")
    parser.add_argument("--log")
    parser.add_argument("--only", default="")
    parser.add_argument("--known-miss", action="append", default=[], metavar="TEST:CHECK",
                        help="TEST must run and fail on CHECK alone (several joined by +)")
    parser.add_argument("--self-test", type=Path)
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.self_test)
    if not (arguments.results and arguments.tests and arguments.log):
        parser.error("give the results file, --tests and --log")
    return check(arguments.results, arguments.tests, arguments.log, arguments.only,
                 arguments.known_miss)


if __name__ == "__main__":
    sys.exit(main())
