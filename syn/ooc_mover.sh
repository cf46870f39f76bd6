#!/usr/bin/env bash
# Out-of-context timing of the payload mover
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT_DIR:-$root/build/mover/ooc}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "ooc_mover: missing tool $tool" >&2; exit 1; }
done

# Targets a third above 90 and 125 MHz
cat > "$out/clocks.py" <<'PY'
ctx.addClock("core_clock", 120)
ctx.addClock("sys_clock", 167)
PY

# synthesize inside a register on every port
source "$root/syn/ooc_synth.sh"
ooc_synthesize ooc_mover payload_mover "$out" \
    $root/rtl/common/sync_bit.v $root/rtl/common/async_fifo.v \
    $root/rtl/mover/mover_pass.v $root/rtl/mover/payload_mover.v

# place and route every seed side by side
pids=""
for seed in $seeds; do
    echo "ooc_mover: place and route, seed $seed"
    rm -f "$out/report_$seed.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 \
        --json "$out/payload_mover_ooc.json" --pre-pack "$out/clocks.py" --seed "$seed" \
        --report "$out/report_$seed.json" -l "$out/nextpnr_$seed.log" --quiet &
    pids="$pids $!"
done
status=0
for pid in $pids; do
    wait "$pid" || { echo "ooc_mover: a nextpnr run failed"; status=1; }
done

# every clock must appear in every report and meet its target
echo "ooc_mover: checking reports"
python3 - "$out" $seeds <<'PY' || status=1
import json
import sys
from pathlib import Path

out = Path(sys.argv[1])
targets = {"core_clock": 120, "sys_clock": 167}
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
    echo "ooc_mover: FAILED"
    exit 1
fi
echo "ooc_mover: every clock met on seeds $seeds"
