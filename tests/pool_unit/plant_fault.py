#!/usr/bin/env python3
# Planted faults for the pool testbench
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path
from xml.etree import ElementTree

FAULTS = [
    {
        "name": "lane1_takes_older_head",
        "file": "rtl/pool/descriptor_pool.v",
        "find": "wire bank1 = head_first[lane1_claim_queue] ^ pass1;",
        "replace": "wire bank1 = head_first[lane1_claim_queue];",
        "tests": ["test_head_timing", "test_shared_pops"],
    },
    {
        "name": "lane1_offered_on_a_tie",
        "file": "rtl/pool/descriptor_pool.v",
        "find": "heads1 > offered1 &&\n                   !(answer0 && lane0_claim_next_queue == lane1_claim_next_queue);",
        "replace": "heads1 > offered1;",
        "tests": ["test_head_timing"],
    },
    {
        "name": "lane1_slots_ignore_offers_in_c2",
        "file": "rtl/completion/completion_writer.v",
        "find": "(early_c[1][0] ? {1'b0, offer0} : 3'd0) + (early_c[1][1] ? {1'b0, offer1} : 3'd0);",
        "replace": "(early_c[1][0] ? {1'b0, offer0} : 3'd0);",
        "tests": ["test_slot_answers", "test_slots_refused_ahead"],
    },
    {
        "name": "lane1_slots_ignore_tie",
        "file": "rtl/completion/completion_writer.v",
        "find": "slots_after(left1, {1'b0, shared});\n"
                "            lane1_slots_after_two <= lane1_claim_next_queue != early_queue[1] ? 2'd0 :\n"
                "                                     slots_after(left1, {shared, 1'b0});",
        "replace": "slots(left1);\n"
                   "            lane1_slots_after_two <= lane1_claim_next_queue != early_queue[1] ? 2'd0 :\n"
                   "                                     slots(left1);",
        "tests": ["test_slot_answers"],
    },
    {
        "name": "lane1_slots_net_two_on_tie",
        "file": "rtl/completion/completion_writer.v",
        "find": "2'd0 : slots(left1);\n"
                "            lane1_slots_after_one <= lane1_claim_next_queue != early_queue[1] ? 2'd0 :\n"
                "                                     slots_after(left1, {1'b0, shared});",
        "replace": "2'd0 : slots_after(left1, {shared, 1'b0});\n"
                   "            lane1_slots_after_one <= lane1_claim_next_queue != early_queue[1] ? 2'd0 :\n"
                   "                                     slots_after(left1, {shared, 1'b0});",
        "tests": ["test_slot_answers"],
    },
    {
        "name": "lane1_slots_net_one_on_tie",
        "file": "rtl/completion/completion_writer.v",
        "find": "2'd0 : slots(left1);\n"
                "            lane1_slots_after_one <= lane1_claim_next_queue != early_queue[1] ? 2'd0 :\n"
                "                                     slots_after(left1, {1'b0, shared});\n"
                "            lane1_slots_after_two <= lane1_claim_next_queue != early_queue[1] ? 2'd0 :\n"
                "                                     slots_after(left1, {shared, 1'b0});",
        "replace": "2'd0 : slots_after(left1, {1'b0, shared});\n"
                   "            lane1_slots_after_one <= lane1_claim_next_queue != early_queue[1] ? 2'd0 :\n"
                   "                                     slots_after(left1, {1'b0, shared});\n"
                   "            lane1_slots_after_two <= lane1_claim_next_queue != early_queue[1] ? 2'd0 :\n"
                   "                                     slots_after(left1, {1'b0, shared});",
        "tests": ["test_lane1_slots_refused"],
    },
    {
        "name": "select_ignores_void",
        "file": "rtl/common/slot_select.v",
        "find": "wire takes_one = !lane0_claim_void && (refused ? lane0_claim_close : lane0_claim_records == 2'd1);",
        "replace": "wire takes_one = refused ? lane0_claim_close : lane0_claim_records == 2'd1;",
        "tests": ["test_lane0_void_beside_lane1"],
    },
    {
        "name": "select_refuses_only_claimed_pops",
        "file": "rtl/common/slot_select.v",
        "find": "wire refused = !lane0_pop_available && (lane0_claim_pop || lane0_claim_close);",
        "replace": "wire refused = !lane0_pop_available && lane0_claim_pop;",
        "tests": ["test_lane0_set_full_beside_lane1"],
    },
    {
        "name": "writer_nets_offers_in_c2",
        "file": "rtl/completion/completion_writer.v",
        "find": ("slots_taken = nothing ? 2'd0 :\n"
                 "                          refused ? {1'b0, close && offered != 2'd0} :\n"
                 "                          offered >= records ? records : 2'd0;"),
        "replace": "slots_taken = offered < records ? offered : records;",
        "tests": ["test_slots_refused_ahead", "test_descriptor_refused_ahead", "test_void_ahead"],
    },
    {
        "name": "pool_holds_heads_for_claims_without_pop",
        "file": "rtl/pool/descriptor_pool.v",
        "find": ("wire taking0 = lane0_claim_pop && lane0_pop_available && !lane0_claim_void &&\n"
                 "                   lane0_slots_available >= lane0_claim_records;\n"
                 "    wire taking1 = lane1_claim_pop && lane1_pop_available && !lane1_claim_void &&"),
        "replace": ("wire taking0 = lane0_pop_available && !lane0_claim_void &&\n"
                    "                   lane0_slots_available >= lane0_claim_records;\n"
                    "    wire taking1 = lane1_pop_available && !lane1_claim_void &&"),
        "tests": ["test_head_timing"],
    },
    {
        "name": "pool_holds_heads_for_void_and_short_claims",
        "file": "rtl/pool/descriptor_pool.v",
        "find": ("wire taking0 = lane0_claim_pop && lane0_pop_available && !lane0_claim_void &&\n"
                 "                   lane0_slots_available >= lane0_claim_records;\n"
                 "    wire taking1 = lane1_claim_pop && lane1_pop_available && !lane1_claim_void &&\n"
                 "                   lane1_slots >= lane1_claim_records;"),
        "replace": ("wire taking0 = lane0_claim_pop && lane0_pop_available;\n"
                    "    wire taking1 = lane1_claim_pop && lane1_pop_available;"),
        "tests": ["test_void_ahead", "test_head_not_held"],
    },
    {
        "name": "lane0_slots_ignore_corrected_queue",
        "file": "rtl/completion/completion_writer.v",
        "find": "lane0_slots_available <= lane0_claim_next_queue != early_queue[0] ? 2'd0 :",
        "replace": "lane0_slots_available <=",
        "tests": ["test_slot_answers"],
    },
    {
        "name": "record_crossing_ignores_reset_count",
        "file": "rtl/completion/completion_writer.v",
        "find": ".record_current      (crossed_record[220:217] == sys_epoch),",
        "replace": ".record_current      (1'b1),",
        "tests": ["test_reset_mid_traffic"],
    },
    {
        "name": "release_one_move_early",
        "file": "rtl/completion/record_release.v",
        "find": "stream_committed[16 * p +: 16] - snapshot[16 * p +: 16];",
        "replace": "stream_committed[16 * p +: 16] - snapshot[16 * p +: 16] + 16'd1;",
        "tests": ["test_move_commit_hold"],
    },
    {
        "name": "writer_ignores_record_pop",
        "file": "rtl/completion/completion_writer.v",
        "find": "x_record[0] <= with_buffer(lane0_record_data, lane0_record_pop, lane0_pop_buffer);",
        "replace": "x_record[0] <= lane0_record_data;",
        "tests": ["test_conn_lost"],
    },
    {
        "name": "writer_record2_takes_record_pop",
        "file": "rtl/completion/completion_writer.v",
        "find": "x_record[3] <= with_buffer(lane1_record2_data, lane1_record2_pop, lane1_pop_buffer);",
        "replace": "x_record[3] <= with_buffer(lane1_record2_data, lane1_record_pop, lane1_pop_buffer);",
        "tests": ["test_shared_pops"],
    },
    {
        "name": "copy_keeps_fresh_buffer_closed_at_once",
        "file": "rtl/pool/handle_copy.v",
        "find": "update_data <= pop_valid ? {!fresh_closed, pop_queue, pop_buffer}",
        "replace": "update_data <= pop_valid ? {1'b1, pop_queue, pop_buffer}",
        "tests": ["test_conn_lost"],
    },
    {
        "name": "phase_inverted",
        "file": "rtl/completion/completion_writer.v",
        "find": "wire         s1_phase = !s1_index[s1_log2];",
        "replace": "wire         s1_phase = s1_index[s1_log2];",
        "tests": ["test_tiny_ring_slow_host"],
    },
]


def run_tests(root, build, rtl_root, tests):
    build.mkdir(parents=True, exist_ok=True)
    command = ["make", "--no-print-directory", "-C", str(root / "tests" / "pool_unit"), "tests",
               "SIM=icarus", f"RTL_ROOT={rtl_root}", f"BUILD_DIR={build}", f"SIM_BUILD={build}/sim",
               f"COCOTB_RESULTS_FILE={build}/results.xml", f"ONLY={','.join(tests)}"]
    log = build / "make.log"
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=900)
    return result.returncode, build / "results.xml"


def outcomes(results, tests):
    # every selected test must have run, or the run says nothing
    try:
        tree = ElementTree.parse(results)
    except (OSError, ElementTree.ParseError) as error:
        return None, f"no results ({error})"
    states = {}
    for case in tree.iter("testcase"):
        failed = any(True for _ in case.iter("failure")) or any(True for _ in case.iter("error"))
        skipped = any(True for _ in case.iter("skipped"))
        states[case.get("name")] = "skipped" if skipped else "failed" if failed else "passed"
    missing = [name for name in tests if states.get(name) not in ("passed", "failed")]
    if missing:
        return None, f"tests did not run: {', '.join(missing)}"
    return {name: states[name] for name in tests}, ""


def plant(root, target, fault):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(root / "rtl", target / "rtl")
    path = target / fault["file"]
    text = path.read_text()
    hits = len(re.findall(re.escape(fault["find"]), text))
    if hits != 1:
        raise RuntimeError(f"{fault['file']} holds the fault site {hits} times, expected once")
    path.write_text(text.replace(fault["find"], fault["replace"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, type=Path)
    parser.add_argument("--build", required=True, type=Path)
    args = parser.parse_args()
    root = args.root.resolve()
    build = args.build.resolve()
    problems = 0

    # the selected tests must pass on the unchanged RTL
    selected = sorted({name for fault in FAULTS for name in fault["tests"]})
    print(f"faults: baseline run of {', '.join(selected)} in Icarus", flush=True)
    _, results = run_tests(root, build / "fault-baseline", root, selected)
    states, reason = outcomes(results, selected)
    if states is None or any(state != "passed" for state in states.values()):
        print(f"faults: baseline does not pass ({reason or states}), planted faults cannot be judged")
        return 1

    # each planted fault must fail at least one of its tests
    for fault in FAULTS:
        target = build / f"fault-{fault['name']}"
        try:
            plant(root, target, fault)
        except (OSError, RuntimeError) as error:
            print(f"faults: {fault['name']}: cannot plant: {error}")
            problems += 1
            continue
        print(f"faults: {fault['name']}: running {', '.join(fault['tests'])}", flush=True)
        _, results = run_tests(root, target, target, fault["tests"])
        states, reason = outcomes(results, fault["tests"])
        if states is None:
            print(f"faults: {fault['name']}: run failed, {reason}")
            problems += 1
        elif all(state == "passed" for state in states.values()):
            print(f"faults: {fault['name']}: NOT caught")
            problems += 1
        else:
            failed = [name for name, state in states.items() if state == "failed"]
            print(f"faults: {fault['name']}: caught by {', '.join(failed)}")

    if problems:
        print(f"faults: FAILED, {problems} of {len(FAULTS)} faults not shown")
        return 1
    print(f"faults: all {len(FAULTS)} planted faults caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
