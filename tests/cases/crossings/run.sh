#!/usr/bin/env bash
# Crossing check against its own cases
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/crossings
out=${OUT_DIR:-$root/build/crossing-check/cases}
check="python3 $root/scripts/check_crossings.py"
common="$root/rtl/common/sync_bit.v $root/rtl/common/sync_reset.v $root/rtl/common/toggle_handshake.v
        $root/rtl/common/async_fifo.v"
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "crossing cases: missing tool $tool"; exit 1; }
done

# Synthesize every case
for name in good bare gated logic_sync bus; do
    echo "crossing cases: synthesis of $name"
    yosys -q -l "$out/$name.yosys.log" -p "read_verilog -DSYNTHESIS $(echo $common) $cases/$name.v;
        synth_ecp5 -nowidelut -top crossing_$name; write_json $out/$name.json" \
        || { echo "crossing cases: synthesis of $name failed"; exit 1; }
done

# Route the good case and write its report and SDF
echo "crossing cases: place and route of good"
cat > "$out/clocks.py" <<'PY'
ctx.addClock("core_clock", 90)
ctx.addClock("sys_clock", 125)
ctx.addClock("host_clock", 100)
PY
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
    --json "$out/good.json" --pre-pack "$out/clocks.py" --report "$out/good.report.json" \
    --sdf "$out/good.sdf" -l "$out/good.nextpnr.log" --quiet \
    || { echo "crossing cases: nextpnr failed on good"; exit 1; }

# Run each case
suite="crossing cases"
source "$root/tests/cases/expect.sh"

table=$cases/table.rst
good="--netlist $out/good.json --report $out/good.report.json --sdf $out/good.sdf"
expect good 0 "crossing check: PASS" $good --table "$table"
expect structure-only 0 "routed delays NOT checked" --netlist "$out/good.json" --table "$table" --structure-only
expect bare-path 1 "UNLISTED core90 -> sys125" --netlist "$out/bare.json" --table "$table" --structure-only
expect gated-clock 1 "cannot be traced" --netlist "$out/gated.json" --table "$table" --structure-only
expect logic-before-synchronizer 1 "synchronizer input is logic" \
    --netlist "$out/logic_sync.json" --table "$table" --structure-only
expect bus-through-inline-synchronizers 1 "several bits of one register" \
    --netlist "$out/bus.json" --table "$table" --structure-only
expect tight-bounds 1 "exceeds 0.1 ns" $good --table "$cases/table_tight.rst"
expect row-without-path 1 "NO PATH row 7" $good --table "$cases/table_extra_row.rst"
expect no-table-section 1 "no single 'Crossing table' section" $good --table "$cases/table_no_section.rst"
expect unknown-synchronizer 1 "unknown synchronizer 'Three flops'" $good \
    --table "$cases/table_unknown_synchronizer.rst"
expect missing-netlist 1 "cannot read the netlist" --netlist "$out/absent.json" --table "$table" \
    --structure-only
expect missing-report 1 "cannot read the report" --netlist "$out/good.json" --table "$table" \
    --report "$out/absent.report.json"
expect no-report 1 "no routed report given" --netlist "$out/good.json" --table "$table"

# Cut the SDF short so that its last line is incomplete
head -c 20000 "$out/good.sdf" > "$out/truncated.sdf"
expect truncated-sdf 1 "cannot parse" --netlist "$out/good.json" --table "$table" \
    --report "$out/good.report.json" --sdf "$out/truncated.sdf"

# Remove the critical paths from the report
python3 -c "import json, sys; r = json.load(open(sys.argv[1])); r.pop('critical_paths'); json.dump(r, open(sys.argv[2], 'w'))" \
    "$out/good.report.json" "$out/no_paths.report.json"
expect report-without-paths 1 "no critical_paths section" --netlist "$out/good.json" --table "$table" \
    --report "$out/no_paths.report.json"

finish
