#!/usr/bin/env python3
# Memory arbiter planted faults
import argparse
import os
import shutil
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path
from xml.etree import ElementTree

from check_results import failed_checks, log_by_test

# name, line in the RTL, the line with the fault, test that must catch it, checks it must name
# The read register fault changes two lines, because the read ready and the load are separate.
FAULTS = [
    ("grant_every_beat",
     "end else if (beat_taken && beat_last)",
     "end else if (beat_taken)",
     "test_rotation", {"interleave"}),
    ("grant_held",
     "end else if (beat_taken && beat_last)\n            granted <= 1'b0;",
     "end else if (beat_taken && beat_last)\n            granted <= 1'b1;",
     "test_latency_alone", {"undelivered", "coverage"}),
    ("record_ungranted",
     "assign record_ready = take_record && !spare_full && !reset;",
     "assign record_ready = !spare_full && !reset;",
     "test_rotation", {"one_grant"}),
    ("mover_keeps_turn",
     "MOVER:   choice = record_valid ? RECORD : host_valid ? HOST : MOVER;",
     "MOVER:   choice = mover_valid ? MOVER : record_valid ? RECORD : HOST;",
     "test_starvation", {"starvation"}),
    ("mover_keeps_turn_order",
     "MOVER:   choice = record_valid ? RECORD : host_valid ? HOST : MOVER;",
     "MOVER:   choice = mover_valid ? MOVER : record_valid ? RECORD : HOST;",
     "test_rotation", {"rotation", "wait_cycles"}),
    ("ready_follows_valid",
     "assign mover_ready = take_mover && !spare_full && !reset;",
     "assign mover_ready = take_mover && !spare_full && !reset && mover_valid;",
     "test_latency_alone", {"ready_comb"}),
    ("grant_waits_for_skid",
     "end else if (!granted) begin",
     "end else if (!granted && !main_full) begin",
     "test_latency_alone", {"latency"}),
    ("valid_follows_ready",
     "assign write_valid = main_full;",
     "assign write_valid = main_full && write_ready;",
     "test_write_stalls", {"port_comb"}),
    ("stall_ignored",
     "wire beat_sent = main_full && write_ready;",
     "wire beat_sent = main_full;",
     "test_write_stalls", {"beat_match", "hold"}),
    ("pulse_at_controller",
     "assign last_accepted = beat_taken && beat_last;",
     "assign last_accepted = beat_sent && write_last;",
     "test_write_stalls", {"last_accepted", "transfer_number"}),
    ("record_pulse_any_master",
     "assign record_last_accepted = last_accepted && owner == RECORD;",
     "assign record_last_accepted = last_accepted;",
     "test_rotation", {"record_written"}),
    ("record_line_shifted",
     "assign record_line = record_address[27:6];",
     "assign record_line = record_address[26:5];",
     "test_rotation", {"record_written"}),
    ("grant_not_reset",
     "            granted <= 1'b0;\n            owner <= HOST;",
     "            granted <= granted;\n            owner <= HOST;",
     "test_latency_alone", {"unknown"}),
    ("skid_not_reset",
     "            main_full <= 1'b0;\n            spare_full <= 1'b0;",
     "            main_full <= main_full;\n            spare_full <= 1'b0;",
     "test_reset_mid_traffic", {"beat_match"}),
    ("read_tags_equal",
     "localparam FETCH_TAG = 4'd1;",
     "localparam FETCH_TAG = 4'd0;",
     "test_reads", {"read_tag"}),
    ("read_address_crossed",
     "read_address <= read_turn_host ? host_read_address : fetch_read_address;",
     "read_address <= host_read_address;",
     "test_reads", {"read_match"}),
    ("read_register_overwritten",
     ("wire read_open = !read_valid && !reset;",
      "end else if (read_valid) begin"),
     ("wire read_open = !reset;",
      "end else if (read_valid && !(read_turn_host ? host_read_valid : fetch_read_valid)) begin"),
     "test_reads", {"read_held"}),
    ("fetch_priority",
     "read_turn_host <= !read_turn_host;",
     "read_turn_host <= !fetch_read_valid;",
     "test_reads", {"read_alternation", "read_starvation"}),
]

output_lock = threading.Lock()


# print whole lines, since the faults run in threads
def say(text):
    with output_lock:
        print(text, flush=True)


def test_state(results, name):
    try:
        tree = ElementTree.parse(results)
    except (OSError, ElementTree.ParseError):
        return None
    for case in tree.iter("testcase"):
        if case.get("name") == name:
            broken = any(True for _ in case.iter("failure")) or any(True for _ in case.iter("error"))
            return "failed" if broken else "passed"
    return None


def run_fault(fault, root, build, original_source):
    name, original, mutated, test, checks = fault
    bench = root / "tests" / "memory_arbiter"
    work = build / name
    if work.exists():
        shutil.rmtree(work)
    (work / "design" / "rtl" / "top").mkdir(parents=True)

    # plant the fault in a copy of the arbiter
    if isinstance(original, str):
        original, mutated = (original,), (mutated,)
    faulty_source = original_source
    for line, faulty_line in zip(original, mutated):
        if faulty_source.count(line) != 1:
            return False, f"fault {name}: the line to change is not found once, FAILED"
        faulty_source = faulty_source.replace(line, faulty_line)
    source = work / "design" / "rtl" / "top" / "memory_arbiter.v"
    source.write_text(faulty_source)

    # run the test that should catch it
    say(f"fault {name}: running {test}")
    command = ["make", "--no-print-directory", "-C", str(bench), "tests",
               f"RTL_ROOT={work / 'design'}", f"BUILD_DIR={work}", f"ONLY={test}"]
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("SIM_BUILD", "COCOTB_RESULTS_FILE", "MAKEFLAGS", "MAKELEVEL")}
    with open(work / "make.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                env=environment).returncode
    state = test_state(work / "results.xml", test)
    try:
        lines = log_by_test((work / "sim.log").read_text(errors="replace")).get(test, [])
    except OSError:
        lines = []
    named = failed_checks(lines) or set()
    if state is None:
        return False, f"fault {name}: {test} did not run, see {work / 'make.log'}, FAILED"
    if state == "failed" and status != 0 and checks <= named:
        return True, f"fault {name}: caught by {test} on {', '.join(sorted(named))}"
    return False, (f"fault {name}: NOT caught as expected by {test}: {state}, "
                   f"checks named {sorted(named)}, expected {sorted(checks)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    arguments.root = arguments.root.resolve()
    arguments.build = arguments.build.resolve()
    original_source = (arguments.root / "rtl" / "top" / "memory_arbiter.v").read_text()

    # run the faults side by side, each in its own folder
    survivors = 0
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        runs = [pool.submit(run_fault, fault, arguments.root, arguments.build, original_source)
                for fault in FAULTS]
        for run in as_completed(runs):
            caught, text = run.result()
            say(text)
            survivors += not caught

    if survivors:
        print(f"faults: {survivors} of {len(FAULTS)} not caught")
        return 1
    print(f"faults: all {len(FAULTS)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
