#!/usr/bin/env bash
# Host bus check against its own cases
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/host_bus
out=${OUT_DIR:-$root/build/host-bus-check/cases}
check="python3 $root/scripts/check_host_bus.py"
rtl="$root/rtl/common/sync_reset.v $root/rtl/host/host_bus.v $root/rtl/host/host_bus_pins.v
     $root/rtl/top/host_bus_io.v"
device="--85k --package CABGA756 --speed 8"
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "host bus cases: missing tool $tool"; exit 1; }
done

# Take the host bus balls of the pin plan
grep -E '"host_' "$root/constraints/alder_rnic.lpf" > "$out/host_bus.lpf"
[ -s "$out/host_bus.lpf" ] || { echo "host bus cases: no host bus pins in the pin plan"; exit 1; }

# Synthesize the three designs
for name in good target fabric_enable; do
    echo "host bus cases: synthesis of $name"
    yosys -q -l "$out/$name.yosys.log" -p "read_verilog -DSYNTHESIS $(echo $rtl) $cases/$name.v;
        synth_ecp5 -nowidelut -top host_bus_$name; write_json $out/$name.json" \
        || { echo "host bus cases: synthesis of $name failed"; exit 1; }
done

# Route two designs and write their SDF, and pack the third
for name in good target; do
    echo "host bus cases: place and route of $name"
    nextpnr-ecp5 $device --lpf "$out/host_bus.lpf" --placer static --seed 1 --json "$out/$name.json" \
        --write "$out/$name.placed.json" --sdf "$out/$name.sdf" -l "$out/$name.nextpnr.log" --quiet \
        || { echo "host bus cases: nextpnr failed on $name"; exit 1; }
done
echo "host bus cases: pack of fabric_enable"
nextpnr-ecp5 $device --lpf "$out/host_bus.lpf" --json "$out/fabric_enable.json" --pack-only \
    --write "$out/fabric_enable.packed.json" -l "$out/fabric_enable.nextpnr.log" --quiet \
    || { echo "host bus cases: nextpnr failed on fabric_enable"; exit 1; }

# Run each case
suite="host bus cases"
source "$root/tests/cases/expect.sh"

# Make two plans from the real one: a host output 4.0 ns later, and no budget heading
plan=$root/doc/clocking.rst
sed 's/^\(Host clock to output, minimum and maximum  *\)1\.0, 5\.0/\11.0, 9.0/' "$plan" \
    > "$out/plan_late_host.rst"
sed 's/^Host bus timing$/Host bus/' "$plan" > "$out/plan_no_section.rst"
if cmp -s "$plan" "$out/plan_late_host.rst" || cmp -s "$plan" "$out/plan_no_section.rst"; then
    echo "host bus cases: the plan no longer has the host output figure or the budget heading"
    exit 1
fi

good="--placed $out/good.placed.json --sdf $out/good.sdf --clock-net host_clk"
expect good 0 "host bus check: PASS" $good --plan "$plan"
expect target 1 "exceeds the budget" --placed "$out/target.placed.json" --sdf "$out/target.sdf" \
    --clock-net host_clk --plan "$plan"
expect structure-only 0 "routed delays NOT checked" --placed "$out/good.placed.json" --clock-net host_clk \
    --plan "$plan" --structure-only
expect fabric-enable 1 "FAIL host_ready_n: its enable does not come from the tristate register" \
    --placed "$out/fabric_enable.packed.json" --clock-net host_clk --plan "$plan" --structure-only
expect late-host-output 1 "pins taken by I/O registers: slacks" $good --plan "$out/plan_late_host.rst"
expect no-budget-section 1 "no 'Host bus timing' section" $good --plan "$out/plan_no_section.rst"
expect missing-sdf 1 "cannot read the SDF" --placed "$out/good.placed.json" --clock-net host_clk \
    --plan "$plan" --sdf "$out/absent.sdf"
expect no-sdf 1 "no SDF given" --placed "$out/good.placed.json" --clock-net host_clk --plan "$plan"
expect wrong-clock 1 "does not run on" --placed "$out/good.placed.json" --sdf "$out/good.sdf" \
    --clock-net core_clock --plan "$plan"

# Cut the SDF short so that its last line is incomplete
head -c 30000 "$out/good.sdf" > "$out/truncated.sdf"
expect truncated-sdf 1 "cannot parse" --placed "$out/good.placed.json" --sdf "$out/truncated.sdf" \
    --clock-net host_clk --plan "$plan"

finish
