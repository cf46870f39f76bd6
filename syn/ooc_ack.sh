#!/usr/bin/env bash
# Out-of-context timing of the ACK and NAK builder
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT_DIR:-$root/build/ack-builder/ooc}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "ooc_ack: missing tool $tool" >&2; exit 1; }
done

# Targets a third above 90 and 125 MHz, host100 at its own rate plus a third
cat > "$out/clocks.py" <<'PY'
ctx.addClock("core_clock", 120)
ctx.addClock("sys_clock", 167)
ctx.addClock("host_clock", 133)
PY

# synthesize inside a register on every port
rm -f "$out/ack_builder_ooc.json"
source "$root/syn/ooc_synth.sh"
ooc_synthesize ooc_ack ack_builder "$out" \
    $root/rtl/common/sync_bit.v $root/rtl/common/async_fifo.v $(ls "$root"/rtl/ack/*.v)

# place and route the seeds, two at a time
status=0
pids=""
for seed in $seeds; do
    echo "ooc_ack: place and route, seed $seed"
    rm -f "$out/report_$seed.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 \
        --json "$out/ack_builder_ooc.json" --pre-pack "$out/clocks.py" --seed "$seed" \
        --report "$out/report_$seed.json" -l "$out/nextpnr_$seed.log" --quiet &
    pids="$pids $!"
    if [ "$(echo $pids | wc -w)" -ge 2 ]; then
        for pid in $pids; do
            wait "$pid" || { echo "ooc_ack: a nextpnr run failed"; status=1; }
        done
        pids=""
    fi
done
for pid in $pids; do
    wait "$pid" || { echo "ooc_ack: a nextpnr run failed"; status=1; }
done

# every clock must appear in every report and meet its target, within budget
echo "ooc_ack: checking reports"
python3 - "$out" $seeds <<'PY' || status=1
import json
import sys
from pathlib import Path

out = Path(sys.argv[1])
targets = {"core_clock": 120, "sys_clock": 167, "host_clock": 133}
budget = {"TRELLIS_COMB": 2500, "DP16KD": 4}
failed = False
for seed in sys.argv[2:]:
    path = out / f"report_{seed}.json"
    try:
        report = json.loads(path.read_text())
        used = {name: cell["used"] for name, cell in report["utilization"].items()}
        fmax = report["fmax"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"seed {seed}: unreadable report {path} ({error})")
        failed = True
        continue
    line = (f"seed {seed}: LUT {used.get('TRELLIS_COMB', 0)} FF {used.get('TRELLIS_FF', 0)} "
            f"EBR {used.get('DP16KD', 0)} RAMW {used.get('TRELLIS_RAMW', 0)}")
    for cell, limit in budget.items():
        if used.get(cell, 0) > limit:
            line += f", {cell} over the budget of {limit}"
            failed = True
    for clock, target in targets.items():
        if clock not in fmax:
            line += f", {clock} missing from the report"
            failed = True
            continue
        achieved = fmax[clock]["achieved"]
        verdict = "pass" if achieved >= target else "FAIL"
        failed |= achieved < target
        line += f", {clock} {achieved:.1f} MHz ({verdict} at {target})"
    print(line)
sys.exit(1 if failed else 0)
PY

if [ "$status" -ne 0 ]; then
    echo "ooc_ack: FAILED"
    exit 1
fi
echo "ooc_ack: every clock met within budget on seeds $seeds"
