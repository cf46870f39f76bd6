#!/usr/bin/env bash
# Full-device place and route
# Usage: syn/pnr_full.sh [--pack-only | --report-only]
# --report-only writes the summary and picture of a finished run in OUT again.
# SEED (default 2), LPF, OUT (default build/top), ROUTER (default router1) and THREADS
# may be set in the environment, and
# NETLIST names a netlist of the same commit to place instead of synthesizing.
set -euo pipefail
cd "$(dirname "$0")/.."

mode=full
if [ "${1:-}" = "--pack-only" ]; then
    mode=pack
elif [ "${1:-}" = "--report-only" ]; then
    mode=report
elif [ -n "${1:-}" ]; then
    echo "pnr_full: unknown option $1" >&2
    exit 2
fi

for tool in yosys nextpnr-ecp5 ecppack python3; do
    command -v "$tool" >/dev/null || { echo "pnr_full: missing tool $tool" >&2; exit 1; }
done

out=${OUT:-build/top}
mkdir -p "$out"
seed=${SEED:-2}
lpf=${LPF:-constraints/alder_rnic.lpf}
status=0

if [ "$mode" != report ]; then
    rm -f "$out"/nextpnr.log "$out"/placed.json "$out"/alder_rnic_top.config \
          "$out"/alder_rnic_top.bit "$out"/report.json "$out"/summary.txt

    # Synthesize
    if [ -n "${NETLIST:-}" ]; then
        echo "pnr_full: netlist $NETLIST"
        cp "$NETLIST" "$out/alder_rnic_top.json"
    else
        echo "pnr_full: synthesis, log in $out/yosys.log"
        yosys -q -l "$out/yosys.log" \
            -p "script syn/synth_top.ys; write_json $out/alder_rnic_top.json; tee -q -o $out/synth_stat.txt stat"
    fi

    # Pack, or place and route
    device="--85k --package CABGA756 --speed 8"
    router="--router ${ROUTER:-router1} --threads ${THREADS:-1}"

    if [ "$mode" = pack ]; then
        echo "pnr_full: packing with $lpf"
        nextpnr-ecp5 $device --lpf "$lpf" --placer static --seed "$seed" \
            --json "$out/alder_rnic_top.json" --pack-only -l "$out/nextpnr.log" -q || status=1
    else
        echo "pnr_full: place and route with $lpf, seed $seed"
        nextpnr-ecp5 $device --lpf "$lpf" --placer static $router --seed "$seed" \
            --json "$out/alder_rnic_top.json" --write "$out/placed.json" \
            --textcfg "$out/alder_rnic_top.config" --report "$out/report.json" \
            -l "$out/nextpnr.log" -q || status=1
    fi

    if [ "$status" -ne 0 ]; then
        echo "pnr_full: nextpnr failed, see $out/nextpnr.log" >&2
    fi
fi

# Pack the bitstream and check every port against its ball
# A routed design that misses a clock is still packed and checked, and the
# run fails all the same.
if [ "$mode" != pack ] && [ -f "$out/alder_rnic_top.config" ]; then
    echo "pnr_full: ecppack"
    ecppack --compress "$out/alder_rnic_top.config" "$out/alder_rnic_top.bit" || status=1

    # Compare ball settings rather than cell names, because the I/O cells that
    # the RTL instantiates (BB, OBZ) carry instance names, not port names.
    echo "pnr_full: pin check of the routed design"
    python3 scripts/check_pins.py "$lpf" --top rtl/top/alder_rnic_top.v \
        --config "$out/alder_rnic_top.config" || status=1
fi

# Extract utilization and clock figures
# Every clock of the device is listed. A clock without a register-to-register
# path in the fabric, or without logic after synthesis, is absent from the
# timing summary and is marked NOT TIMED.
echo "pnr_full: summary in $out/summary.txt"
python3 - "$out" "$mode" "$seed" <<'EOF' || status=1
import json
import re
import sys
from pathlib import Path

out, mode, seed = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
log_path = out / "nextpnr.log"
if not log_path.exists():
    sys.exit(f"summary: no log {log_path}")
log = log_path.read_text().splitlines()

clocks = ["clk25_global", "sys_clock", "txc_clock", "capture_a_clock", "capture_b_clock",
          "core_clock", "host_clock", "rgmii_rxc[0]", "rgmii_rxc[1]", "rgmii_rxc[2]",
          "rgmii_rxc[3]"]
lines = [f"alder_rnic_top, nextpnr {mode}, seed {seed}"]
failed = False

# Take the last utilisation block of the log
starts = [i for i, text in enumerate(log) if text.startswith("Info: Device utilisation:")]
if not starts:
    sys.exit("summary: no utilisation section in the log")
used = {}
for text in log[starts[-1] + 1:]:
    match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text)
    if not match:
        break
    used[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "DCCA",
             "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "MULT18X18D"):
    if cell not in used:
        sys.exit(f"summary: {cell} missing from the utilisation section")
    count, total, percent = used[cell]
    lines.append(f"{cell:13s} {count:6d} of {total:6d}  {percent:3d} %")

# Per-clock Fmax from the last timing summary, the one after routing
if mode != "pack":
    marks = [i for i, text in enumerate(log) if "Max frequency for clock" in text]
    if not marks:
        sys.exit("summary: no Fmax lines in the log")
    first = marks[-1]
    while first - 1 in marks:
        first -= 1
    fmax = {}
    for text in log[first:marks[-1] + 1]:
        match = re.search(r"clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text)
        if not match:
            sys.exit(f"summary: cannot parse '{text}'")
        fmax[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    for net, (achieved, verdict, target) in sorted(fmax.items()):
        lines.append(f"clock {net}: {achieved:.2f} MHz, {verdict} at {target:.2f} MHz")
        failed |= verdict != "PASS"
    timed = 0
    for clock in clocks:
        if any(clock in net for net in fmax):
            timed += 1
        else:
            lines.append(f"clock {clock}: NOT TIMED (absent from the timing summary)")
    lines.append(f"{timed} of {len(clocks)} clocks timed")

(out / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
EOF

# Draw the placement
if [ "$mode" != pack ] && [ -f "$out/placed.json" ]; then
    echo "pnr_full: placement picture in $out/placement.png"
    python3 - "$out/placed.json" "$out/placement.png" <<'EOF' || status=1
import json
import re
import struct
import sys
import zlib

design = json.load(open(sys.argv[1]))
top = next(module for module in design["modules"].values()
           if module.get("attributes", {}).get("top"))
colours = {
    "placement[0]": (220, 60, 40), "placement[1]": (240, 150, 30),
    "sdram_a": (40, 110, 220), "sdram_b": (40, 180, 200), "receive": (60, 170, 60),
    "clocks": (150, 60, 200), "arbiter": (200, 200, 40), "pool": (140, 90, 40),
    "writer": (200, 90, 160), "mover": (20, 90, 90), "host": (0, 0, 0),
    "acknowledge": (230, 120, 120), "other": (110, 110, 110),
}
scale = 4
tiles = {}
for name, cell in top["cells"].items():
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        continue
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        sys.exit(f"placement: cannot parse BEL {bel}")
    unit = name.lstrip("\\").split(".")[0]
    unit = "receive" if unit.startswith("receive") else unit
    tiles[(int(match.group(1)), int(match.group(2)))] = colours.get(unit, colours["other"])
if not tiles:
    sys.exit("placement: no placed cells")
width = (max(x for x, _ in tiles) + 2) * scale
height = (max(y for _, y in tiles) + 2) * scale
rows = []
for row in range(height):
    pixels = bytearray(b"\x00")
    for column in range(width):
        pixels += bytes(tiles.get((column // scale, row // scale), (250, 250, 250)))
    rows.append(bytes(pixels))

def chunk(kind, data):
    return (struct.pack(">I", len(data)) + kind + data
            + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

with open(sys.argv[2], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    image.write(chunk(b"IEND", b""))
print(f"placement: {len(tiles)} tiles in use, {width} x {height} pixels")
EOF
fi

if [ "$status" -ne 0 ]; then
    echo "pnr_full: FAILED" >&2
    exit 1
fi
echo "pnr_full: $mode run passed"
