#!/usr/bin/env bash
# Out-of-context timing of the descriptor pool and the completion writer
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT_DIR:-$root/build/pool-completion/ooc}
seeds=${SEEDS:-"1 2 3"}
units=${UNITS:-"descriptor_pool completion_writer"}
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "ooc_pool: missing tool $tool" >&2; exit 1; }
done

# Targets a third above 90 and 125 MHz
cat > "$out/clocks.py" <<'PY'
ctx.addClock("core_clock", 120)
ctx.addClock("sys_clock", 167)
PY

common="$root/rtl/common/sync_bit.v $root/rtl/common/async_fifo.v $root/rtl/common/ebr_sdp.v
        $root/rtl/common/slot_select.v"
pool_sources="$common $root/rtl/pool/descriptor_fetch.v $root/rtl/pool/handle_copy.v $root/rtl/pool/pool_ram.v
              $root/rtl/pool/descriptor_pool.v"
writer_sources="$common $root/rtl/completion/completion_fifo.v $root/rtl/completion/record_release.v
                $root/rtl/completion/completion_writer.v"

# synthesize each unit inside a register on every port
source "$root/syn/ooc_synth.sh"
for unit in $units; do
    case $unit in
        descriptor_pool) sources=$pool_sources ;;
        completion_writer) sources=$writer_sources ;;
        *) echo "ooc_pool: unknown unit $unit" >&2; exit 1 ;;
    esac
    ooc_synthesize ooc_pool "$unit" "$out" $sources
done

# place and route every unit and seed side by side
pids=""
for unit in $units; do
    for seed in $seeds; do
        echo "ooc_pool: place and route of $unit, seed $seed"
        rm -f "$out/$unit.report_$seed.json"
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 \
            --json "$out/${unit}_ooc.json" --pre-pack "$out/clocks.py" --seed "$seed" \
            --report "$out/$unit.report_$seed.json" -l "$out/$unit.nextpnr_$seed.log" --quiet &
        pids="$pids $!"
    done
done
status=0
for pid in $pids; do
    wait "$pid" || { echo "ooc_pool: a nextpnr run failed"; status=1; }
done

# every clock must appear in every report and meet its target
echo "ooc_pool: checking reports"
python3 - "$out" "$units" $seeds <<'PY' || status=1
import json
import sys
from pathlib import Path

out = Path(sys.argv[1])
units = sys.argv[2].split()
targets = {"core_clock": 120, "sys_clock": 167}
failed = False
for unit in units:
    for seed in sys.argv[3:]:
        path = out / f"{unit}.report_{seed}.json"
        if not path.exists():
            print(f"{unit} seed {seed}: no report")
            failed = True
            continue
        report = json.loads(path.read_text())
        used = {name: cell["used"] for name, cell in report["utilization"].items()}
        line = (f"{unit} seed {seed}: LUT {used.get('TRELLIS_COMB', 0)} FF {used.get('TRELLIS_FF', 0)} "
                f"EBR {used.get('DP16KD', 0)} RAMW {used.get('TRELLIS_RAMW', 0)}")
        for clock, target in targets.items():
            if clock not in report.get("fmax", {}):
                print(f"{unit} seed {seed}: clock {clock} missing from the report")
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
    echo "ooc_pool: FAILED"
    exit 1
fi
echo "ooc_pool: every clock met on seeds $seeds"
