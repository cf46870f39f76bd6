#!/usr/bin/env python3
# Host unit result check
import argparse
import re
import sys
from pathlib import Path
from xml.etree import ElementTree

SUMMARY = re.compile(r"TESTS=(\d+) PASS=(\d+) FAIL=(\d+) SKIP=(\d+)")
ERROR_LINE = re.compile(r"\bERROR\b")
BROKEN_RUNS = ("missing", "empty", "short", "failed", "crashed", "rtl_error", "twice")


def declared_tests(module):
    text = Path(module).read_text()
    return re.findall(r"@cocotb\.test\([^)]*\)\s*\nasync def (\w+)", text)


def outcome(case):
    for kind in ("failure", "error"):
        for element in case.iter(kind):
            return "failed", element.get("error_msg") or element.get("message") or kind
    if any(True for _ in case.iter("skipped")):
        return "skipped", ""
    return "passed", ""


def check(results, tests, log_path, only="", known_misses=()):
    names = declared_tests(tests)
    if only:
        names = [name for name in names if name in only.split(",")]
    if not names:
        print(f"check: no tests declared in {tests}")
        return 1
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
        seen[name] = ("ran twice", "") if name in seen else outcome(case)

    # every declared test passed, or failed as a listed miss
    problems = 0
    for name in names:
        state, cause = seen.get(name, ("missing", ""))
        if name in known_misses:
            print(f"check: {name:34s} KNOWN MISS, {state}")
            if state != "failed":
                print(f"check: {name} no longer fails, take it off the known misses")
                problems += 1
            continue
        print(f"check: {name:34s} {state}")
        if cause:
            print(f"check:     cause: {cause}")
        problems += state != "passed"
    for name in sorted(set(seen) - set(names)):
        if only and seen[name][0] == "skipped":
            continue
        print(f"check: {name:34s} not declared")
        problems += 1

    # the regression reached its summary and agrees with the file
    summary = SUMMARY.findall(log)
    if not summary:
        print(f"check: {log_path} has no regression summary, the run did not finish")
        problems += 1
    else:
        total, passed, failed, _ = (int(value) for value in summary[-1])
        misses = sum(1 for name in names if name in known_misses)
        if passed + misses < len(names) or total < len(names) or failed > misses:
            print(f"check: the summary says {passed} of {total} passed and {failed} failed")
            problems += 1

    # An ERROR line from the RTL or the bench fails the run even when every test passed.
    reports = [line for line in log.splitlines() if ERROR_LINE.search(line)]
    if reports:
        print(f"check: the log holds {len(reports)} error reports, the first: {reports[0].strip()[:160]}")
        problems += 1

    if problems:
        print(f"check: FAILED with {problems} problems")
        return 1
    misses = sum(1 for name in names if name in known_misses)
    print(f"check: all {len(names) - misses} tests passed" +
          (f", {misses} listed misses failed as expected" if misses else ""))
    return 0


# reject every broken sample run and accept the clean one
def self_test(cases):
    tests = cases / "declared_tests.py"
    accepted = 0
    for name in BROKEN_RUNS:
        print(f"check self-test: {name} run")
        if check(cases / f"results_{name}.xml", tests, cases / f"sim_{name}.log") == 0:
            print(f"check self-test: the {name} run was accepted")
            accepted += 1
    print("check self-test: clean run")
    if check(cases / "results_passed.xml", tests, cases / "sim_passed.log") != 0:
        print("check self-test: the clean run was rejected")
        return 1
    if accepted:
        return 1
    print(f"check self-test: {len(BROKEN_RUNS)} broken runs rejected, the clean run accepted")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="?")
    parser.add_argument("--tests")
    parser.add_argument("--log")
    parser.add_argument("--only", default="")
    parser.add_argument("--known-miss", action="append", default=[], metavar="TEST")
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
