#!/usr/bin/env bash
# Out-of-context timing of one SDRAM channel controller
set -euo pipefail

root=${RTL_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
out=${OUT_DIR:-$root/build/ooc_sdram}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"

# Replace the pin cells with fabric registers of the same ports, because
# I/O registers, ODDRX1F and BB are placed only next to a constrained pad.
# The data pins drive and read one net so that no tristate reaches nextpnr.
cat > "$out/sdram_phy_fabric.v" <<'VERILOG'
`default_nettype none
module sdram_phy (
    input  wire        sys_clock,
    input  wire        sys_reset,
    input  wire        capture_clock,
    input  wire        pin_cke,
    input  wire        pin_cs_n,
    input  wire        pin_ras_n,
    input  wire        pin_cas_n,
    input  wire        pin_we_n,
    input  wire [1:0]  pin_ba,
    input  wire [12:0] pin_addr,
    input  wire [7:0]  pin_dqm,
    input  wire        pin_dq_enable,
    input  wire [63:0] pin_dq,
    output reg  [63:0] read_data,
    output reg  [1:0]  sdram_clk,
    output reg         sdram_cke,
    output reg         sdram_cs_n,
    output reg         sdram_ras_n,
    output reg         sdram_cas_n,
    output reg         sdram_we_n,
    output reg  [1:0]  sdram_ba,
    output reg  [12:0] sdram_addr,
    output reg  [7:0]  sdram_dqm,
    inout  wire [63:0] sdram_dq
);
    reg [63:0] drive;
    reg        enable;
    reg [63:0] capture_rise;
    reg [63:0] capture_fall;

    assign sdram_dq = drive ^ {64{enable}};

    always @(posedge sys_clock) begin
        sdram_clk <= ~sdram_clk;
        {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_addr, sdram_dqm} <=
            {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_ba, pin_addr, pin_dqm};
        read_data <= capture_fall;
    end

    always @(posedge capture_clock) begin
        drive <= pin_dq;
        enable <= pin_dq_enable && !sys_reset;
        capture_rise <= sdram_dq;
    end

    always @(negedge capture_clock)
        capture_fall <= capture_rise;
endmodule
VERILOG

# Targets a third above 125 MHz
cat > "$out/clocks.py" <<'PYTHON'
ctx.addClock("sys_clock", 167)
ctx.addClock("capture_clock", 167)
PYTHON

# Synthesize inside a register on every port
echo "ooc_sdram: sdram_controller from $root"
source "$(dirname "$0")/ooc_synth.sh"
ooc_synthesize ooc_sdram sdram_controller "$out" \
    $out/sdram_phy_fabric.v $root/rtl/sdram/sdram_write_buffer.v \
    $root/rtl/sdram/sdram_scheduler.v $root/rtl/sdram/sdram_controller.v

# Place and route the seeds side by side
status=0
pids=""
for seed in $seeds; do
    echo "ooc_sdram: place and route, seed $seed"
    rm -f "$out/report_$seed.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 \
        --json "$out/sdram_controller_ooc.json" --pre-pack "$out/clocks.py" --seed "$seed" \
        --report "$out/report_$seed.json" -l "$out/nextpnr_$seed.log" --quiet &
    pids="$pids $!"
done
set -- $seeds
for pid in $pids; do
    wait "$pid" || { echo "ooc_sdram: nextpnr failed on seed $1"; status=1; }
    shift
done

# Every clock must appear in every report and meet its target
echo "ooc_sdram: checking reports"
python3 - "$out" $seeds <<'PYTHON' || status=1
import json
import sys
from pathlib import Path

out = Path(sys.argv[1])
seeds = sys.argv[2:]
clocks = {"sys_clock": 167, "capture_clock": 167}

# Hand budgets of the two crossings at a capture phase of 333 degrees
crossings = {
    ("negedge capture_clock", "posedge sys_clock"): 4.3,
    ("posedge sys_clock", "posedge capture_clock"): 7.1,
}

failed = False
rows = {}
for seed in seeds:
    path = out / f"report_{seed}.json"
    if not path.exists():
        print(f"seed {seed}: no report")
        failed = True
        continue
    report = json.loads(path.read_text())
    used = {name: cell["used"] for name, cell in report["utilization"].items()}
    column = [f"{used.get('TRELLIS_COMB', 0)}", f"{used.get('TRELLIS_FF', 0)}", f"{used.get('DP16KD', 0)}"]
    for clock, target in clocks.items():
        if clock not in report.get("fmax", {}):
            print(f"seed {seed}: clock {clock} missing from the report")
            failed = True
            column.append("missing")
            continue
        achieved = report["fmax"][clock]["achieved"]
        failed |= achieved < target
        column.append(f"{achieved:.1f} {'pass' if achieved >= target else 'FAIL'}")
    found = {(p["from"], p["to"]): sum(step["delay"] for step in p["path"])
             for p in report.get("critical_paths", [])}
    for crossing, budget in crossings.items():
        if crossing not in found:
            print(f"seed {seed}: crossing {crossing[0]} -> {crossing[1]} missing from the report")
            failed = True
            column.append("missing")
            continue
        delay = found[crossing]
        failed |= delay > budget
        column.append(f"{delay:.2f} {'pass' if delay <= budget else 'FAIL'}")
    rows[seed] = column

labels = ["comb cells", "flip-flops", "DP16KD"] + [f"{c} MHz (>= {t})" for c, t in clocks.items()] \
    + [f"{a} -> {b} ns (<= {v})" for (a, b), v in crossings.items()]
print(f"{'seed':48s}" + "".join(f"{seed:>14s}" for seed in rows))
for index, label in enumerate(labels):
    print(f"{label:48s}" + "".join(f"{rows[seed][index]:>14s}" for seed in rows))
sys.exit(1 if failed else 0)
PYTHON

if [ "$status" -ne 0 ]; then
    echo "ooc_sdram: FAILED"
    exit 1
fi
echo "ooc_sdram: all clocks met on seeds $seeds"
