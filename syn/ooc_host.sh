#!/usr/bin/env bash
# Out-of-context timing of the host bus target
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT_DIR:-$root/build/host-target/ooc}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "ooc_host: missing tool $tool" >&2; exit 1; }
done

# Targets a third above 100, 125 and 90 MHz
cat > "$out/clocks.py" <<'PY'
ctx.addClock("host_clock", 133)
ctx.addClock("sys_clock", 167)
ctx.addClock("core_clock", 120)
PY

# synthesize inside a register on every port
source "$root/syn/ooc_synth.sh"
ooc_synthesize ooc_host host_target "$out" \
    $root/rtl/common/sync_bit.v $root/rtl/common/toggle_handshake.v $root/rtl/common/async_fifo.v \
    $root/rtl/common/ebr_sdp.v $(ls "$root"/rtl/host/*.v)

# place and route the three seeds side by side
pids=""
for seed in $seeds; do
    echo "ooc_host: place and route, seed $seed"
    rm -f "$out/report_$seed.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 \
        --json "$out/host_target_ooc.json" --pre-pack "$out/clocks.py" --seed "$seed" \
        --report "$out/report_$seed.json" -l "$out/nextpnr_$seed.log" --quiet &
    pids="$pids $!"
done
status=0
for pid in $pids; do
    wait "$pid" || { echo "ooc_host: a nextpnr run failed"; status=1; }
done

# every clock must appear in every report and meet its target
echo "ooc_host: checking reports"
python3 - "$out" $seeds <<'PY' || status=1
import json
import sys
from pathlib import Path

out = Path(sys.argv[1])
targets = {"host_clock": 133, "sys_clock": 167, "core_clock": 120}
failed = False
for seed in sys.argv[2:]:
    path = out / f"report_{seed}.json"
    if not path.exists():
        print(f"seed {seed}: no report")
        failed = True
        continue
    report = json.loads(path.read_text())
    used = {name: cell["used"] for name, cell in report["utilization"].items()}
    line = (f"seed {seed}: LUT {used.get('TRELLIS_COMB', 0)} FF {used.get('TRELLIS_FF', 0)} "
            f"EBR {used.get('DP16KD', 0)} RAMW {used.get('TRELLIS_RAMW', 0)}")
    for clock, target in targets.items():
        if clock not in report.get("fmax", {}):
            print(f"seed {seed}: clock {clock} missing from the report")
            failed = True
            continue
        achieved = report["fmax"][clock]["achieved"]
        verdict = "pass" if achieved >= target else "FAIL"
        failed |= achieved < target
        line += f", {clock} {achieved:.1f} MHz ({verdict} at {target})"
    print(line)
sys.exit(1 if failed else 0)
PY

if [ "$status" -ne 0 ]; then
    echo "ooc_host: FAILED"
    exit 1
fi
echo "ooc_host: every clock met on seeds $seeds"
