#!/usr/bin/env bash
# Out-of-context timing of the placement lane
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/ooc_lane}
seeds=${SEEDS:-"1 2 3"}
freq=${FREQ:-120}
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "ooc_lane: missing tool $tool" >&2; exit 1; }
done

# synthesize inside a register on every port
source "$root/syn/ooc_synth.sh"
ooc_synthesize ooc_lane placement_lane "$out" \
    $root/rtl/common/secded_72_64.v $root/rtl/common/ebr_sdp.v $root/rtl/common/slot_select.v \
    $root/rtl/lane/lane_queue_config.v $root/rtl/lane/lane_expire_queue.v \
    $root/rtl/lane/placement_lane.v

# place and route every seed side by side
echo "ooc_lane: place and route at $freq MHz, seeds $seeds"
pids=""
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
        --threads 1 --freq "$freq" --seed "$seed" --json "$out/placement_lane_ooc.json" \
        --report "$out/report_$seed.json" >"$out/nextpnr_$seed.log" 2>&1 &
    pids="$pids $!"
done
for pid in $pids; do
    wait "$pid" || true
done

# every seed must route and meet the clock
status=0
for seed in $seeds; do
    log="$out/nextpnr_$seed.log"
    if ! grep -q "Program finished normally\|Max frequency for clock" "$log"; then
        echo "ooc_lane: seed $seed: no timing report in $log" >&2
        status=1
        continue
    fi
    line=$(grep "Max frequency for clock 'clk'" "$log" | tail -1 || true)
    if [ -z "$line" ]; then
        echo "ooc_lane: seed $seed: no Fmax line for clk in $log" >&2
        status=1
        continue
    fi
    fmax=$(echo "$line" | sed -n 's/.*: \([0-9.]*\) MHz.*/\1/p')
    if [ -z "$fmax" ]; then
        echo "ooc_lane: seed $seed: cannot read '$line'" >&2
        status=1
        continue
    fi
    verdict=$(awk -v f="$fmax" -v t="$freq" 'BEGIN { print (f >= t) ? "pass" : "FAIL" }')
    echo "ooc_lane: seed $seed: Fmax $fmax MHz, $verdict at $freq MHz"
    [ "$verdict" = pass ] || status=1
done

if [ "$status" -ne 0 ]; then
    echo "ooc_lane: FAILED" >&2
else
    echo "ooc_lane: all seeds meet $freq MHz"
fi
exit "$status"
