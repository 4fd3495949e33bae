#!/usr/bin/env python3
# ==============================================================================
# wire_demand.py     Estimated wire demand of a placed design, by device band
# ==============================================================================
#
# Reads a placed or routed nextpnr json (--write after placement) and spreads
# each net's wire over its bounding box: a net w tiles wide and h tiles high
# adds (w - 1) / (w h) of horizontal and (h - 1) / (w h) of vertical wire to
# every tile of its box, scaled up for nets of many loads as a half-perimeter
# underestimates their trees. This is the usual RUDY estimate. It needs no
# routing, so placements can be compared before router2 is run on them.
#
# Prints the mean demand per tile in bands of the device, then the units whose
# nets make up the demand in the busiest tenth of the tiles. A unit is named
# from the driving cell's hierarchical name.

import argparse
import json
import re
import sys

# Net lengths relative to the half-perimeter, by load count (Cheng, 1994)
FANOUT_FACTOR = [1.0, 1.0, 1.0, 1.0828, 1.1536, 1.2206, 1.2823, 1.3385, 1.3991,
                 1.4493, 1.4974, 1.5455, 1.5937, 1.6418, 1.6899, 1.7304]

# Clock and other global nets are not on general routing
GLOBAL_LOADS = 2000

UNIT_PATTERNS = [
    (r"u_tile\.u_crossbar\.(engine_port|destination|output_link|source_link)\[", r"crossbar \1"),
    (r"u_tile\.streaming_engines\[\d+\]\.(\w+)", r"\1"),
    (r"u_tile\.(channels|aggregation|matchers|unit_gates)\[", r"\1"),
    (r"u_tile\.(u_\w+|\w+)", r"tile \1"),
    (r"u_shell\.(u_\w+)", r"shell \1"),
]


def fanout_factor(loads):
    if loads < len(FANOUT_FACTOR):
        return FANOUT_FACTOR[loads]
    if loads < 50:
        return 1.7304 + 0.0454 * (loads - 15)
    return 2.79 + 0.02616 * (loads - 50)


def unit_of(name):
    name = name.replace("\\", "")
    for pattern, label in UNIT_PATTERNS:
        match = re.match(pattern, name)
        if match:
            return match.expand(label)
    return "other"


def read_nets(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top")] or list(design["modules"].values())
    cells = tops[0]["cells"]
    location = {}
    for name, cell in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            location[name] = (int(match.group(1)), int(match.group(2)))
    if not location:
        raise ValueError("%s holds no placed cells" % path)
    drivers, loads = {}, {}
    for name, cell in cells.items():
        if name not in location:
            continue
        for port, bits in cell["connections"].items():
            output = cell["port_directions"].get(port) == "output"
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if output:
                    drivers[bit] = name
                else:
                    loads.setdefault(bit, []).append(name)
    nets = []
    for bit, driver in drivers.items():
        sinks = loads.get(bit, [])
        if not sinks or len(sinks) > GLOBAL_LOADS:
            continue
        points = [location[driver]] + [location[sink] for sink in sinks]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        nets.append((min(xs), max(xs), min(ys), max(ys), len(sinks), unit_of(driver)))
    width = max(point[0] for point in location.values()) + 1
    height = max(point[1] for point in location.values()) + 1
    return nets, width, height


def add_box(grid, x0, x1, y0, y1, value):
    # Difference array: one corner update per net, prefix sums at the end
    grid[y0][x0] += value
    grid[y0][x1 + 1] -= value
    grid[y1 + 1][x0] -= value
    grid[y1 + 1][x1 + 1] += value


def integrate(grid, width, height):
    result = [[0.0] * width for _ in range(height)]
    for y in range(height):
        running = 0.0
        for x in range(width):
            running += grid[y][x]
            result[y][x] = running + (result[y - 1][x] if y else 0.0)
    return result


def main():
    parser = argparse.ArgumentParser(description="RUDY wire demand of a placed nextpnr design")
    parser.add_argument("placed", help="json written by nextpnr --write after placement")
    parser.add_argument("--band", type=int, default=8, help="band size in tiles")
    arguments = parser.parse_args()
    try:
        nets, width, height = read_nets(arguments.placed)
    except (OSError, ValueError, KeyError) as error:
        print("wire_demand: %s" % error, file=sys.stderr)
        return 1

    total = [[0.0] * (width + 1) for _ in range(height + 1)]
    per_unit = {}
    for x0, x1, y0, y1, loads, unit in nets:
        w, h = x1 - x0 + 1, y1 - y0 + 1
        value = fanout_factor(loads + 1) * ((w - 1) + (h - 1)) / (w * h)
        if value == 0.0:
            continue
        add_box(total, x0, x1, y0, y1, value)
        if unit not in per_unit:
            per_unit[unit] = [[0.0] * (width + 1) for _ in range(height + 1)]
        add_box(per_unit[unit], x0, x1, y0, y1, value)
    demand = integrate(total, width, height)

    band = arguments.band
    tiles = [demand[y][x] for y in range(height) for x in range(width)]
    mean = sum(tiles) / len(tiles)
    print("wire demand per tile: mean %.1f, peak %.1f; mean per %d x %d band, rows down"
          % (mean, max(tiles), band, band))
    print("rows  " + "".join("%5d" % x for x in range(0, width, band)))
    for y in range(0, height, band):
        cells = []
        for x in range(0, width, band):
            block = [demand[j][i] for j in range(y, min(y + band, height))
                     for i in range(x, min(x + band, width))]
            cells.append("%5.0f" % (sum(block) / len(block)))
        print("%-5d " % y + "".join(cells))

    threshold = sorted(tiles)[int(0.9 * len(tiles))]
    hot = [(x, y) for y in range(height) for x in range(width) if demand[y][x] >= threshold]
    print("busiest tenth of the tiles: demand %.1f and over, %.1f%% of all demand"
          % (threshold, 100.0 * sum(demand[y][x] for x, y in hot) / sum(tiles)))
    shares = []
    for unit, grid in per_unit.items():
        unit_demand = integrate(grid, width, height)
        in_hot = sum(unit_demand[y][x] for x, y in hot)
        overall = sum(sum(row) for row in unit_demand)
        shares.append((in_hot, overall, unit))
    hot_total = sum(share[0] for share in shares)
    all_total = sum(share[1] for share in shares)
    print("%-30s %8s %8s" % ("unit", "busiest", "all"))
    for in_hot, overall, unit in sorted(shares, reverse=True)[:14]:
        print("%-30s %7.1f%% %7.1f%%" % (unit, 100.0 * in_hot / hot_total, 100.0 * overall / all_total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
