#!/usr/bin/env python3
# Planted faults for the Murphi replays of the lane testbench
import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path
from xml.etree import ElementTree

LANE_FILE = "rtl/lane/placement_lane.v"

# Each fault is the RTL form of a planted fault of the Murphi models
# (doc/models.rst), and the replay of that fault's counterexample must fail.
FAULTS = [
    {
        "name": "no_interlock",
        "find": "collides = older_valid && (",
        "replace": "collides = 1'b0 && older_valid && (",
        "test": "murphi_lane_back_to_back",
    },
    {
        "name": "interlock_misses_c",
        "find": "wire [5:0] staying_valid = {c2_valid, c1_valid, e_valid,",
        "replace": "wire [5:0] staying_valid = {1'b0, 1'b0, e_valid,",
        "test": "murphi_lane_interlock_c",
    },
    {
        "name": "interlock_no_connection",
        "find": "(younger[OP_CONN_LOCK] && older[OP_CONN_LOCK] &&",
        "replace": "(younger[OP_CONN_LOCK] && older[OP_CONN_LOCK] &&\n"
                   "                 younger[OP_KIND +: 3] != KIND_SWEEP_CONN &&\n"
                   "                 older[OP_KIND +: 3] != KIND_SWEEP_CONN &&",
        "test": "murphi_lane_sweep_conn_interlock",
    },
    {
        "name": "lane_ignores_pop_available",
        "find": "wire c2_pop_fail = c2_needs_pop && !pop_available;",
        "replace": "wire c2_pop_fail = 1'b0 && c2_needs_pop && !pop_available;",
        "test": "murphi_lane_other_lane_pops",
    },
    {
        "name": "lane_ignores_slots_available",
        "find": "slots_cover = available >= needed;",
        "replace": "slots_cover = 1'b1 || available >= needed;",
        "test": "murphi_lane_ring_reserve",
    },
    {
        "name": "stale_probe_not_answered",
        "find": "c2_p_duplicate || c2_p_stale && c2_ack_flag ||",
        "replace": "c2_p_duplicate || 1'b0 && c2_p_stale && c2_ack_flag ||",
        "test": "murphi_message_ack_lost",
    },
    {
        "name": "base_timer_free_running",
        "find": "wire c1_base_expired = c1_ahead != 6'd0 &&",
        "replace": "wire c1_base_expired = 1'b1 &&",
        "test": "murphi_message_base_timer_idle",
    },
    {
        "name": "base_timer_no_restart",
        "find": "c2_ahead_done = c2_move_base ? c2_ahead_moved :",
        "replace": "c2_ahead_done = c2_move_base ? 6'd0 :",
        "test": "murphi_message_base_timer_restart",
    },
    {
        "name": "base_timer_ignores_entry",
        "find": "c1_base_expired && !c1_home_holds_base;",
        "replace": "c1_base_expired;",
        "also": [("wire c2_completes = c2_hit ? c2_hit_end :",
                  "wire c2_completes = c2_hit && !(c2_expire && c2_at_base) ? c2_hit_end :"),
                 ("wire c2_x_lost = c2_x_live && !c2_hit && c2_completes;",
                  "wire c2_x_lost = c2_x_live && (!c2_hit || c2_at_base) && c2_completes;")],
        "test": "murphi_message_base_with_entry",
    },
]


def plant(root, target, fault):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(root / "rtl", target / "rtl")
    path = target / LANE_FILE
    text = path.read_text()
    for find, replace in [(fault["find"], fault["replace"])] + fault.get("also", []):
        hits = len(re.findall(re.escape(find), text))
        if hits != 1:
            raise RuntimeError(f"{LANE_FILE} holds the fault site {hits} times, expected once")
        text = text.replace(find, replace)
    path.write_text(text)


def run_test(root, build, rtl_root, test, lane):
    # the sim target alone, so that only the selected test runs
    build.mkdir(parents=True, exist_ok=True)
    sources = " ".join(str(rtl_root / name) for name in
                       ("rtl/common/secded_72_64.v", "rtl/common/ebr_sdp.v", "rtl/common/slot_select.v",
                        "rtl/lane/lane_expire_queue.v", "rtl/lane/lane_queue_config.v",
                        "rtl/lane/placement_lane.v"))
    results = build / f"results{lane}.xml"
    results.unlink(missing_ok=True)
    command = ["make", "--no-print-directory", "-C", str(root / "tests" / "lane"), "sim",
               f"LANE={lane}", f"BUILD_DIR={build}", f"LANE_SOURCES={sources}",
               f"COCOTB_TEST_FILTER={test}"]
    with open(build / f"make{lane}.log", "w") as output:
        subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=1200)
    try:
        tree = ElementTree.parse(results)
    except (OSError, ElementTree.ParseError) as error:
        return None, f"no results ({error})"
    for case in tree.iter("testcase"):
        if case.get("name") != test:
            continue
        if any(True for _ in case.iter("skipped")):
            return None, "skipped"
        failed = any(True for _ in case.iter("failure")) or any(True for _ in case.iter("error"))
        return ("failed" if failed else "passed"), ""
    return None, f"{test} did not run"


def judge(root, build, fault, lane):
    line, caught = plant_and_run(root, build, fault, lane)
    print(line, flush=True)
    return caught


def plant_and_run(root, build, fault, lane):
    target = build / fault["name"]
    try:
        plant(root, target, fault)
    except (OSError, RuntimeError) as error:
        return f"faults: {fault['name']}: cannot plant: {error}", False
    state, reason = run_test(root, target, target, fault["test"], lane)
    if state is None:
        return f"faults: {fault['name']}: run failed, {reason}", False
    if state == "passed":
        return f"faults: {fault['name']}: NOT caught by {fault['test']}", False
    return f"faults: {fault['name']}: caught by {fault['test']}", True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, type=Path)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--lane", type=int, default=1, choices=(0, 1))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", action="append", default=[], metavar="FAULT")
    args = parser.parse_args()
    root = args.root.resolve()
    build = args.build.resolve()
    faults = [fault for fault in FAULTS if not args.only or fault["name"] in args.only]
    if not faults:
        print("faults: no fault selected")
        return 1

    # every selected test must pass on the unchanged RTL first
    tests = sorted({fault["test"] for fault in faults})
    print(f"faults: baseline run on lane {args.lane} of {', '.join(tests)}", flush=True)
    failed = []
    for test in tests:
        state, reason = run_test(root, build / "baseline", root, test, args.lane)
        print(f"faults: baseline {test}: {state or reason}", flush=True)
        if state != "passed":
            failed.append(test)
    if failed:
        print(f"faults: baseline does not pass ({', '.join(failed)}), faults cannot be judged")
        return 1

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda fault: judge(root, build, fault, args.lane), faults))
    missed = sum(1 for caught in outcomes if not caught)
    if missed:
        print(f"faults: FAILED, {missed} of {len(faults)} faults not shown")
        return 1
    print(f"faults: all {len(faults)} planted faults caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
