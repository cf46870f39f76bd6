#!/usr/bin/env bash
# Out-of-context timing of one receive port and the calibration engine
set -euo pipefail

root=${RTL_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
out=${OUT_DIR:-$root/build/mac-rx/ooc}
seeds=${SEEDS:-"1 2 3 4"}
mkdir -p "$out"

# Replace the input stage with rising-edge fabric registers of the same ports,
# because IDDRX1F and DELAYF are placed only next to a constrained pad. The
# path from the pads into the fabric is timed in the full-device run, and the
# tap controls, which have no fabric load here, are left unread.
cat > "$out/rgmii_rx_phy_fabric.v" <<'EOF'
`default_nettype none
module rgmii_rx_phy (
    input  wire       rxc,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    input  wire       tap_load_n,
    input  wire       tap_move,
    input  wire       tap_direction,
    output reg        rx_dv,
    output reg        rx_er,
    output reg  [7:0] rx_data
);
    reg [4:0] rise;
    reg [4:0] fall;
    always @(posedge rxc) begin
        rise <= {rgmii_rx_ctl, rgmii_rxd};
        fall <= {rgmii_rx_ctl, rgmii_rxd};
        rx_dv <= rise[4];
        rx_er <= rise[4] ^ fall[4];
        rx_data <= {fall[3:0], rise[3:0]};
    end
endmodule
EOF

# Targets a third above 125, 90 and 100 MHz
cat > "$out/clocks.py" <<'EOF'
ctx.addClock("rgmii_rxc", 167)
ctx.addClock("sys_clock", 167)
ctx.addClock("core_clock", 120)
ctx.addClock("host_clock", 133)
EOF

cat > "$out/clocks_calibration.py" <<'EOF'
ctx.addClock("core_clock", 120)
EOF

# Synthesize inside a register on every port
echo "ooc_mac: rx_port from $root"
source "$(dirname "$0")/ooc_synth.sh"
ooc_synthesize ooc_mac rx_port "$out" \
    $root/rtl/common/sync_bit.v $root/rtl/common/sync_reset.v \
    $root/rtl/common/toggle_handshake.v $root/rtl/common/async_fifo.v \
    $root/rtl/mac/mac_rx.v $root/rtl/mac/frame_parser.v \
    $root/rtl/mac/store_forward.v $root/rtl/mac/training_check.v $root/rtl/mac/rx_port.v \
    $out/rgmii_rx_phy_fabric.v

# Rename the engine's clock port to core_clock, because the port table
# reserves the word clock for marking a clock row
cat > "$out/rx_calibration_core.v" <<'EOF'
`default_nettype none
module rx_calibration_core (
    input  wire        core_clock,
    input  wire        reset,
    input  wire        device_reset,
    input  wire [3:0]  port_in_reset,
    input  wire        register_valid,
    input  wire        register_write,
    input  wire [1:0]  register_port,
    input  wire [6:2]  register_offset,
    input  wire [31:0] register_write_data,
    output wire        register_done,
    output wire [31:0] register_read_data,
    output wire [3:0]  calibration_mode,
    output wire [3:0]  tap_load_n,
    output wire [3:0]  tap_move,
    output wire [3:0]  tap_direction,
    input  wire [3:0]  calibration_seen,
    input  wire [31:0] training_good,
    input  wire [31:0] training_bad,
    output wire        training_valid,
    output wire [1:0]  training_port,
    input  wire        training_ready,
    output wire [3:0]  port_calibrating,
    output wire        interrupt_toggle,
    output wire        log_valid,
    input  wire        log_ready,
    output wire [3:0]  log_code,
    output wire [1:0]  log_index
);
    rx_calibration engine (
        .clock(core_clock), .reset(reset), .device_reset(device_reset),
        .port_in_reset(port_in_reset), .register_valid(register_valid),
        .register_write(register_write), .register_port(register_port),
        .register_offset(register_offset), .register_write_data(register_write_data),
        .register_done(register_done), .register_read_data(register_read_data),
        .calibration_mode(calibration_mode), .tap_load_n(tap_load_n), .tap_move(tap_move),
        .tap_direction(tap_direction), .calibration_seen(calibration_seen),
        .training_good(training_good), .training_bad(training_bad),
        .training_valid(training_valid), .training_port(training_port),
        .training_ready(training_ready), .port_calibrating(port_calibrating),
        .interrupt_toggle(interrupt_toggle), .log_valid(log_valid), .log_ready(log_ready),
        .log_code(log_code), .log_index(log_index)
    );
endmodule
EOF

ooc_synthesize ooc_mac rx_calibration_core "$out" \
    $root/rtl/mac/calibration_engine.v $root/rtl/mac/rx_calibration.v $out/rx_calibration_core.v

status=0
for seed in $seeds; do
    echo "ooc_mac: place and route of rx_port, seed $seed"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 \
        --json "$out/rx_port_ooc.json" --pre-pack "$out/clocks.py" --seed "$seed" \
        --report "$out/report_$seed.json" -l "$out/nextpnr_$seed.log" --quiet \
        || { echo "ooc_mac: nextpnr failed on rx_port, seed $seed"; status=1; }

    echo "ooc_mac: place and route of rx_calibration, seed $seed"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 \
        --json "$out/rx_calibration_core_ooc.json" --pre-pack "$out/clocks_calibration.py" --seed "$seed" \
        --report "$out/report_calibration_$seed.json" -l "$out/nextpnr_calibration_$seed.log" \
        --quiet || { echo "ooc_mac: nextpnr failed on rx_calibration, seed $seed"; status=1; }
done

# Every clock must appear in every report and meet its target
echo "ooc_mac: checking reports"
python3 - "$out" $seeds <<'EOF' || status=1
import json
import sys
from pathlib import Path

out = Path(sys.argv[1])
units = [
    ("rx_port", "report_", {"rgmii_rxc": 167, "sys_clock": 167, "core_clock": 120,
                            "host_clock": 133}),
    ("rx_calibration", "report_calibration_", {"core_clock": 120}),
]
failed = False
for unit, prefix, clocks in units:
    for seed in sys.argv[2:]:
        path = out / f"{prefix}{seed}.json"
        if not path.exists():
            print(f"{unit} seed {seed}: no report")
            failed = True
            continue
        report = json.loads(path.read_text())
        used = {name: cell["used"] for name, cell in report["utilization"].items()}
        figures = []
        for clock, target in clocks.items():
            if clock not in report.get("fmax", {}):
                print(f"{unit} seed {seed}: clock {clock} missing from the report")
                failed = True
                continue
            achieved = report["fmax"][clock]["achieved"]
            verdict = "pass" if achieved >= target else "FAIL"
            failed |= achieved < target
            figures.append(f"{clock} {achieved:.1f} MHz ({verdict} at {target})")
        print(f"{unit} seed {seed}: LUT {used.get('TRELLIS_COMB', 0)} FF {used.get('TRELLIS_FF', 0)} "
              f"EBR {used.get('DP16KD', 0)} RAMW {used.get('TRELLIS_RAMW', 0)}")
        for figure in figures:
            print(f"    {figure}")
sys.exit(1 if failed else 0)
EOF

if [ "$status" -ne 0 ]; then
    echo "ooc_mac: FAILED"
    exit 1
fi
echo "ooc_mac: all clocks met on seeds $seeds"
