#!/usr/bin/env python3
# Host unit planted faults
import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path
from xml.etree import ElementTree

# Holding register for the mover's invalidations
# It completes the mover's handshake at once, and host_memory is changed to
# let an invalidation in only once no line read is in flight, as a first
# version did. The invalidation then reaches the read-ahead long after the
# handshake, which breaks the time bound of the read ordering.
EARLY_HANDSHAKE = """    // sys125 side
    reg        early_valid;
    reg [23:0] early_entry;
    wire       early_ready;

    assign invalidate_ready = !early_valid;

    always @(posedge sys_clock)
        if (sys_reset)
            early_valid <= 1'b0;
        else if (invalidate_valid && !early_valid) begin
            early_valid <= 1'b1;
            early_entry <= {invalidate_all, invalidate_line};
        end else if (early_valid && early_ready)
            early_valid <= 1'b0;

"""

# Each fault changes a copy of rtl/host, one line unless it says more, and its test must fail.
# An edit of three items names its own file. A fault with a fifth item must also
# put that text in the failure, because its test fails on the clean design too.
FAULTS = [
    ("doorbell_early", "host_memory.v",
     [("wire doorbell_clear = gather_empty && !own_pending_a && !own_pending_b && !doorbell_blocked;",
       "wire doorbell_clear = gather_empty && !doorbell_blocked;")],
     "test_doorbell_ordering"),
    ("host_write_kept", "host_read_ahead.v",
     [("wire [63:0] clear = write_clear | return_clear;",
       "wire [63:0] clear = return_clear;")],
     "test_host_write_invalidates"),
    ("write_keeps_fill", "host_read_ahead.v",
     [("pending_next = pending_next & ~write_clear & ~start_clear;",
       "pending_next = pending_next & ~start_clear;")],
     "test_host_write_invalidates"),
    ("invalidation_ignored", "host_read_ahead.v",
     [("wire [63:0] clear = write_clear | return_clear;",
       "wire [63:0] clear = write_clear;")],
     "test_mover_invalidates"),
    ("stale_unmarked", "host_memory.v",
     [("else if (push_invalidation && (invalidate_entry[23] || flight_line_a[entry] == invalidate_entry[22:0]))",
       "else if (1'b0)"),
      ("else if (push_invalidation && (invalidate_entry[23] || flight_line_b[entry] == invalidate_entry[22:0]))",
       "else if (1'b0)")],
     "test_mover_invalidates"),
    ("fifth_read", "host_memory.v",
     [("wire       room_a = lines_a != 3'd4;", "wire       room_a = lines_a != 3'd5;"),
      ("wire       room_b = lines_b != 3'd4;", "wire       room_b = lines_b != 3'd5;")],
     "test_mover_invalidates"),
    ("ring_full_as_no_buffer", "host_statistics.v",
     [("nak_counters[operation_queue] <= {nak_word[63:32] + 32'd1, nak_word[31:0]};",
       "nak_counters[operation_queue] <= {nak_word[63:32], nak_word[31:0] + 32'd1};")],
     "test_statistics"),
    ("open_lost_in_clear", "host_statistics.v",
     [(".write_enable(open_valid),", ".write_enable(open_valid && ready),")],
     "test_statistics_open_early"),
    ("lad_before_beat", "host_bus.v",
     [("wire lad_more = !bus_reset && reading && (ready_hold || ready_continue || lad_drive);",
       "wire lad_more = !bus_reset && reading;"),
      ("wire lad_last = !bus_reset && reading && (ready_hold || (lad_drive && !beat_done));",
       "wire lad_last = !bus_reset && reading;")],
     "test_reset_values"),
    ("result_any_sequence", "host_registers.v",
     [("wire result_arrived = command_busy && command_sent && result_word[195:194] == command_sequence;",
       "wire result_arrived = command_busy && command_sent;")],
     "test_command_after_device_reset", "1 command before the reset: BUSY fell"),
    ("read_context_kept", "host_core.v",
     [("if (opcode == OPCODE_READ)", "if (1'b0)")],
     "test_command_after_device_reset", "1 command before the reset: once the lane answered the first command"),
    ("result_kept_in_reset", "host_core.v",
     [("        if (device_reset)\n            result_word <= 196'd0;\n",
       "        if (1'b0)\n            result_word <= 196'd0;\n")],
     "test_command_after_device_reset", "1 command before the reset"),
    ("invalidation_held", "host_target.v",
     [("    // sys125 side\n", EARLY_HANDSHAKE),
      ("        .invalidate_valid(invalidate_valid),\n"
       "        .invalidate_ready(invalidate_ready),\n"
       "        .invalidate_all(invalidate_all),\n"
       "        .invalidate_line(invalidate_line),\n",
       "        .invalidate_valid(early_valid),\n"
       "        .invalidate_ready(early_ready),\n"
       "        .invalidate_all(early_entry[23]),\n"
       "        .invalidate_line(early_entry[22:0]),\n"),
      ("host_memory.v", "wire invalidate_pending = invalidate_valid || !record_empty || record_overflow;",
       "wire invalidate_pending = (invalidate_valid && lines_a == 3'd0 && lines_b == 3'd0) || !record_empty || "
       "record_overflow;"),
      ("host_memory.v", "assign invalidate_ready = !return_full;",
       "assign invalidate_ready = !return_full && lines_a == 3'd0 && lines_b == 3'd0;")],
     "test_invalidation_ordering"),
]


def copy_design(root, target):
    if target.exists():
        shutil.rmtree(target)
    for folder in ("rtl/host", "rtl/common"):
        shutil.copytree(root / folder, target / folder)


def outcome(results, name):
    try:
        tree = ElementTree.parse(results)
    except (OSError, ElementTree.ParseError):
        return None, ""
    for case in tree.iter("testcase"):
        if case.get("name") == name:
            for kind in ("failure", "error"):
                for element in case.iter(kind):
                    return True, element.get("error_msg") or kind
            return False, ""
    return None, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    arguments = parser.parse_args()
    bench = arguments.root / "tests" / "host_unit"

    survivors = 0
    for name, source_name, edits, test, *expected in FAULTS:
        work = arguments.build / name
        copy_design(arguments.root, work / "design")

        # plant the fault
        edits = [edit if len(edit) == 3 else (source_name,) + edit for edit in edits]
        missing = False
        for file_name, original, mutated in edits:
            source = work / "design" / "rtl" / "host" / file_name
            text = source.read_text()
            if text.count(original) != 1:
                print(f"fault {name}: the text to change is not found once in {file_name}, FAILED")
                missing = True
                break
            source.write_text(text.replace(original, mutated))
        if missing:
            survivors += 1
            continue

        # run the test that should catch it
        print(f"fault {name}: running {test}", flush=True)
        # A listed miss would pass the nested run, so the list is emptied.
        command = ["make", "--no-print-directory", "-C", str(bench), "tests",
                   f"RTL_ROOT={work / 'design'}", f"BUILD_DIR={work}", f"ONLY={test}", "KNOWN_MISSES="]
        environment = {key: value for key, value in os.environ.items()
                       if key not in ("SIM_BUILD", "COCOTB_RESULTS_FILE", "MAKEFLAGS", "MAKELEVEL")}
        with open(work / "make.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    env=environment).returncode
        failed, cause = outcome(work / "results.xml", test)
        if failed is None:
            print(f"fault {name}: {test} did not run, see {work / 'make.log'}, FAILED")
            survivors += 1
        elif failed and status != 0 and expected and expected[0] not in cause:
            print(f"fault {name}: {test} failed without '{expected[0]}': {cause[:140]}")
            survivors += 1
        elif failed and status != 0:
            shown = cause[cause.find(expected[0]):] if expected else cause
            print(f"fault {name}: caught by {test}: {shown[:140]}")
        else:
            print(f"fault {name}: NOT caught by {test}")
            survivors += 1

    if survivors:
        print(f"faults: {survivors} of {len(FAULTS)} not caught")
        return 1
    print(f"faults: all {len(FAULTS)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
