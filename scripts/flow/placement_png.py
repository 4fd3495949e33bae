#!/usr/bin/env python3
# ==============================================================================
# placement_png.py         Placement picture from a routed nextpnr netlist
# ==============================================================================

import argparse
import collections
import json
import re
import struct
import sys
import zlib

COLUMNS = 127
ROWS = 96
SCALE = 5
BACKGROUND = (24, 24, 28)
EMPTY_SITE = (44, 44, 52)
PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
]
OTHER = (150, 150, 150)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name, depth):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return "top level"
    if parts[0] == "u_tile" and len(parts) > 2:
        return ".".join(parts[:depth])
    return parts[0]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="draw cell placement by unit")
    parser.add_argument("--routed", required=True, help="nextpnr --write JSON")
    parser.add_argument("--png", required=True)
    parser.add_argument("--legend", required=True, help="text file naming each colour")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels per tile unit")
    args = parser.parse_args()

    with open(args.routed) as handle:
        modules = json.load(handle)["modules"]
    if len(modules) != 1:
        print("placement_png: expected one module, found %d" % len(modules))
        return 1
    cells = next(iter(modules.values()))["cells"]

    sites = collections.defaultdict(collections.Counter)
    units = collections.Counter()
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel or "")
        if not match:
            continue
        unit = unit_of(name, args.depth)
        units[unit] += 1
        sites[(int(match.group(1)), int(match.group(2)))][unit] += 1
    if not sites:
        print("placement_png: no placed cells in %s" % args.routed)
        return 1

    ranked = [unit for unit, _ in units.most_common()]
    colour = {unit: PALETTE[index] if index < len(PALETTE) else OTHER
              for index, unit in enumerate(ranked)}

    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [[value for _ in range(width) for value in BACKGROUND] for _ in range(height)]
    for x in range(COLUMNS):
        for y in range(ROWS):
            fill = EMPTY_SITE
            if (x, y) in sites:
                fill = colour[sites[(x, y)].most_common(1)[0][0]]
            for dy in range(1, SCALE):
                row = pixels[y * SCALE + dy]
                for dx in range(1, SCALE):
                    row[3 * (x * SCALE + dx):3 * (x * SCALE + dx) + 3] = fill
    write_png(args.png, width, height, pixels)

    with open(args.legend, "w") as handle:
        handle.write("Colour (RGB)     Cells  Unit\n")
        for unit in ranked:
            red, green, blue = colour[unit]
            handle.write("%3d %3d %3d  %9d  %s\n" % (red, green, blue, units[unit], unit))
    print("placement_png: %d cells in %d units, %d sites drawn"
          % (sum(units.values()), len(units), len(sites)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
