#!/usr/bin/env bash
# Out-of-context timing of the port arbiter
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_ROOT:-$root}
out=${OUT_DIR:-$root/build/arbiter/ooc}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"
status=0

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "ooc_arbiter: missing tool $tool" >&2; exit 1; }
done

# Synthesize, unless only the reports are to be checked again
if [ "${CHECK_ONLY:-0}" != 1 ]; then
    echo "ooc_arbiter: $rtl into $out"
    source "$root/syn/ooc_synth.sh"
    ooc_synthesize ooc_arbiter port_arbiter "$out" \
        $rtl/rtl/common/ebr_sdp.v $rtl/rtl/arbiter/connection_enable.v $rtl/rtl/arbiter/port_arbiter.v

    # Place and route every seed side by side, core90 a third above 90 MHz
    pids=""
    for seed in $seeds; do
        echo "ooc_arbiter: place and route at 120 MHz, seed $seed"
        rm -f "$out/report_$seed.json"
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
            --threads 1 --freq 120 --seed "$seed" --json "$out/port_arbiter_ooc.json" \
            --report "$out/report_$seed.json" -l "$out/nextpnr_$seed.log" --quiet &
        pids="$pids $!"
    done
    for pid in $pids; do
        wait "$pid" || { echo "ooc_arbiter: nextpnr process $pid failed"; status=1; }
    done
fi

# Check every report
echo "ooc_arbiter: checking reports in $out"
python3 - "$out" $seeds <<'PY' || { echo "ooc_arbiter: FAILED"; exit 1; }
import json
import re
import sys
from pathlib import Path

out = Path(sys.argv[1])
target = 120.0
failed = False
for seed in sys.argv[2:]:
    path = out / f"report_{seed}.json"
    try:
        report = json.loads(path.read_text())
        used = {name: cell["used"] for name, cell in report["utilization"].items()}
        achieved = report["fmax"]["clk"]["achieved"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"seed {seed}: FAIL, no usable report ({type(error).__name__}: {error})")
        failed = True
        continue
    verdict = "pass" if achieved >= target else "FAIL"
    failed |= achieved < target
    print(f"seed {seed}: clk {achieved:.1f} MHz, {verdict} at {target:.0f} MHz, "
          f"LUT {used.get('TRELLIS_COMB', 0)} FF {used.get('TRELLIS_FF', 0)} "
          f"EBR {used.get('DP16KD', 0)}")

    # Show the end points of the limiting path
    log = out / f"nextpnr_{seed}.log"
    lines = log.read_text().splitlines() if log.exists() else []
    path_lines = [line for line in lines if re.search(r"(clk-to-q|setup) +[0-9.]+ +[0-9.]+ Source", line)]
    for line in path_lines[-2:]:
        print("    " + line.split("Info:", 1)[-1].strip())
    if not path_lines:
        print(f"seed {seed}: FAIL, no critical path in {log}")
        failed = True
sys.exit(1 if failed else 0)
PY
if [ "$status" -ne 0 ]; then
    echo "ooc_arbiter: FAILED"
    exit 1
fi
echo "ooc_arbiter: every seed meets 120 MHz (seeds $seeds)"
