#!/usr/bin/env python3
# Lane result check
import argparse
import re
import sys
from pathlib import Path
from xml.etree import ElementTree


def expected_tests(module):
    text = Path(module).read_text()
    return re.findall(r"@cocotb\.test\(\)\s*\nasync def (\w+)", text)


def read_misses(path, lane):
    # one miss a line: test name, optional lane=N, then its reason
    misses = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            raise ValueError(f"{path}:{number}: a known miss needs a reason")
        name, reason = words
        if reason.startswith("lane="):
            only, _, reason = reason.partition(" ")
            if lane is None:
                raise ValueError(f"{path}:{number}: lane-specific miss needs --lane")
            if int(only[5:]) != lane:
                continue
        if not reason.strip():
            raise ValueError(f"{path}:{number}: a known miss needs a reason")
        misses[name] = reason.strip()
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("--tests", required=True, help="test module with the cocotb tests")
    parser.add_argument("--known-misses", metavar="FILE",
                        help="listed misses, each of which must run and fail")
    parser.add_argument("--lane", type=int, help="lane of the run, for lane-specific misses")
    args = parser.parse_args()

    names = expected_tests(args.tests)
    if not names:
        print(f"check: no tests found in {args.tests}", file=sys.stderr)
        return 1
    misses = {}
    if args.known_misses:
        try:
            misses = read_misses(args.known_misses, args.lane)
        except (OSError, ValueError) as error:
            print(f"check: cannot read the known misses: {error}", file=sys.stderr)
            return 1
    for name in sorted(set(misses) - set(names)):
        print(f"check: known miss {name} is not a test", file=sys.stderr)
        return 1
    try:
        tree = ElementTree.parse(args.results)
    except (OSError, ElementTree.ParseError) as error:
        print(f"check: cannot read {args.results}: {error}", file=sys.stderr)
        return 1

    # every test ran once and passed, every listed miss ran and failed
    seen = {}
    for case in tree.iter("testcase"):
        name = case.get("name", "")
        failed = any(True for _ in case.iter("failure")) or any(True for _ in case.iter("error"))
        skipped = any(True for _ in case.iter("skipped"))
        seen[name] = "failed" if failed else "skipped" if skipped else "passed"
    problems = []
    for name in names:
        state = seen.get(name, "missing")
        if name in misses:
            print(f"check: {name:36s} KNOWN MISS {state}: {misses[name]}")
            if state == "passed":
                print(f"check: {name} no longer fails, take it off the known misses")
                problems.append(name)
            elif state != "failed":
                problems.append(name)
            continue
        print(f"check: {name:36s} {state}")
        if state != "passed":
            problems.append(name)
    for name in sorted(set(seen) - set(names)):
        print(f"check: {name:36s} unexpected")
        problems.append(name)
    if problems:
        print(f"check: {len(problems)} of {len(names)} tests not as expected: "
              f"{', '.join(problems)}", file=sys.stderr)
        return 1
    print(f"check: {len(names) - len(misses)} tests passed, {len(misses)} known misses failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
