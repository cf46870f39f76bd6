"""Calibration smoke test: one port and the engine against a skewed loopback."""

import os
import re
import subprocess
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = Path(os.environ.get("RTL_ROOT", HERE.parents[1])).resolve()
BUILD = Path(os.environ.get("BUILD_DIR", ROOT / "build" / "mac-rx" / "calibration")).resolve()

# skew in ps, start in port reset, tap loaded before the START, then the expected result
CASES = {
    "early_data": dict(skew=-2500, in_reset=0, pass_=1, first=(20, 21), last=(127, 127),
                       current=(73, 74)),
    "late_data": dict(skew=1000, in_reset=0, pass_=1, first=(0, 0), last=(39, 40),
                      current=(19, 20)),
    "no_passing_tap": dict(skew=2500, in_reset=0, pass_=0, preload=9),
    "start_in_reset": dict(skew=0, in_reset=1, pass_=0, preload=0),
}


def run_case(name, skew, in_reset, preload):
    sources = [HERE / "calibration_bench.v", ROOT / "sim" / "ecp5_primitives.v"]
    sources += sorted((ROOT / "rtl" / "common").glob("*.v"))
    sources += sorted((ROOT / "rtl" / "mac").glob("*.v"))
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / f"{name}.vvp"
    print(f"test_calibration: {name}: building with skew {skew} ps", flush=True)
    subprocess.run(["iverilog", "-g2005", "-s", "calibration_bench", "-o", str(image),
                    f"-Pcalibration_bench.SKEW={skew}",
                    f"-Pcalibration_bench.START_IN_RESET={in_reset}",
                    f"-Pcalibration_bench.PRELOAD={preload}"]
                   + [str(source) for source in sources], check=True)
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                            timeout=900, check=True)
    (BUILD / f"{name}.log").write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.startswith("calibration bench:")]
    for line in lines:
        print(f"test_calibration: {name}: {line[len('calibration bench: '):]}", flush=True)
    fields = {}
    for line in lines:
        assert "ERROR" not in line, line
        fields.update({key: value for key, value in re.findall(r"(\w+)=([0-9a-fx]+)", line)})
    for key in ("pass", "fail", "first", "last", "current", "time_ns", "sent", "toggles", "logs",
                "headers", "counted", "line", "control", "load_current", "load_pass", "load_line",
                "load_toggles"):
        assert key in fields, f"{name}: no {key} in the bench output"
    return fields


@pytest.mark.parametrize("name", list(CASES))
def test_calibration(name):
    case = CASES[name]
    fields = run_case(name, case["skew"], case["in_reset"], case.get("preload", 0))
    number = {key: int(value) for key, value in fields.items() if key != "control"}

    # Result and events of the calibration
    assert (number["pass"], number["fail"]) == (case["pass_"], 1 - case["pass_"]), fields
    assert number["time_ns"] < 2_000_000, f"calibration took {number['time_ns']} ns"
    assert number["toggles"] == 1, f"{number['toggles']} CAL_DONE toggles"
    assert number["logs"] == 1 - case["pass_"], f"{number['logs']} CAL_FAILED requests"
    assert number["headers"] == 0 and number["counted"] == 0, "a frame was passed on or counted"
    if case["pass_"]:
        for key in ("first", "last", "current"):
            low, high = case[key]
            assert low <= number[key] <= high, f"{key} {number[key]} not in {low} to {high}"
        assert number["sent"] == 512, f"{number['sent']} training frames sent"
    else:
        # FAIL keeps the tap that was in use before the START
        assert (number["first"], number["last"]) == (0, 0), fields
        assert number["current"] == case["preload"], fields
        assert number["sent"] == (0 if case["in_reset"] else 512), f"{number['sent']} frames"
    assert number["line"] == number["current"], "delay line and CURRENT differ"

    # A LOAD sets the tap and leaves the result and CAL_DONE alone
    assert fields["control"] == "00002a00", f"CAL_CONTROL reads {fields['control']}"
    assert (number["load_current"], number["load_line"]) == (42, 42), fields
    assert number["load_pass"] == number["pass"] and number["load_toggles"] == 1, fields
