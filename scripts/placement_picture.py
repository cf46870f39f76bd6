#!/usr/bin/env python3
# Placement picture of a full-device run

import argparse
import json
import re
import runpy
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

# Colour of every top-level instance group
COLOURS = {
    "receive[0]": (40, 150, 40), "receive[1]": (90, 190, 60), "receive[2]": (20, 110, 60),
    "receive[3]": (140, 210, 100),
    "transmit": (170, 230, 170),
    "placement[0]": (220, 60, 40), "placement[1]": (240, 150, 30),
    "enable_follow": (250, 200, 120),
    "arbiter": (200, 200, 40), "pool": (140, 90, 40), "writer": (200, 90, 160),
    "mover": (20, 90, 90),
    "channel_a_requests": (120, 160, 240), "channel_b_requests": (120, 220, 230),
    "sdram_a": (40, 110, 220), "sdram_b": (40, 180, 200),
    "host": (0, 0, 0), "host_io": (90, 90, 140), "core_register_window": (160, 160, 210),
    "acknowledge": (230, 120, 120), "transmit_counter": (250, 170, 170),
    "transmit_count_crossing": (200, 150, 150),
    "settings_scan": (180, 120, 60),
    "clocks": (150, 60, 200),
    "other": (110, 110, 110),
}
BACKGROUND = (250, 250, 250)
OUTLINE = (255, 0, 255)
SCALE = 4


def group_of(cell_name):
    first = cell_name.lstrip("\\").split(".")[0]
    if first in COLOURS:
        return first
    base = re.sub(r"\[\d+\]$", "", first)
    return base if base in COLOURS else "other"


def chunk(kind, data):
    return (struct.pack(">I", len(data)) + kind + data
            + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser(description="Placement picture of a full-device run")
    parser.add_argument("placed", help="netlist written by nextpnr --write")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--floorplan", help="floorplan whose regions are outlined")
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.placed).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"placement: cannot read {arguments.placed}: {error}")
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"placement: {len(tops)} top modules in {arguments.placed}")

    # Place every cell on its tile, the last cell of a tile giving its colour
    tiles = {}
    where = defaultdict(list)
    for name, cell in tops[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"placement: cannot parse BEL {bel}")
        x, y = int(match.group(1)), int(match.group(2))
        group = group_of(name)
        tiles[(x, y)] = COLOURS[group]
        where[group].append((x, y))
    if not tiles:
        sys.exit("placement: no placed cells")

    regions = []
    if arguments.floorplan:
        regions = runpy.run_path(arguments.floorplan)["REGIONS"]

    width = (max([x for x, _ in tiles] + [region[4] for region in regions]) + 2) * SCALE
    height = (max([y for _, y in tiles] + [region[5] for region in regions]) + 2) * SCALE
    pixels = [[tiles.get((column // SCALE, row // SCALE), BACKGROUND) for column in range(width)]
              for row in range(height)]

    # Outline the regions of the floorplan
    for _, _, x0, y0, x1, y1 in regions:
        left, top = x0 * SCALE, y0 * SCALE
        right, bottom = (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
        for column in range(left, min(right, width - 1) + 1):
            pixels[top][column] = OUTLINE
            pixels[min(bottom, height - 1)][column] = OUTLINE
        for row in range(top, min(bottom, height - 1) + 1):
            pixels[row][left] = OUTLINE
            pixels[row][min(right, width - 1)] = OUTLINE

    rows = [b"\x00" + b"".join(bytes(pixel) for pixel in line) for line in pixels]
    with open(arguments.picture, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
        image.write(chunk(b"IEND", b""))
    print(f"placement: {len(tiles)} tiles in use, {width} x {height} pixels, "
          f"regions outlined in magenta: {len(regions)}")

    # List where each group sits
    print(f"placement: {'group':24s} {'colour':13s} {'cells':>6s} {'centre':>9s}  columns and rows of the middle 90 %")
    for group, spots in sorted(where.items()):
        xs = sorted(x for x, _ in spots)
        ys = sorted(y for _, y in spots)
        low, high = len(xs) // 20, len(xs) - 1 - len(xs) // 20
        colour = "#%02x%02x%02x" % COLOURS[group]
        print(f"placement: {group:24s} {colour:13s} {len(spots):6d} "
              f"{sum(xs) // len(xs):4d},{sum(ys) // len(ys):3d}  "
              f"{xs[low]:3d}-{xs[high]:3d}  {ys[low]:2d}-{ys[high]:2d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
