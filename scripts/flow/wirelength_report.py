#!/usr/bin/env python3
# ==============================================================================
# wirelength_report.py     Placed wirelength by the unit that drives it
# ==============================================================================

import argparse
import collections
import json
import re
import sys

LOCATION = re.compile(r"X(\d+)/Y(\d+)/")


def source_unit(cell):
    for part in cell.get("attributes", {}).get("src", "").split("|"):
        name = part.split(":")[0]
        if name.startswith("rtl/") or name.startswith("fpga/"):
            return name.split("/")[-1].rsplit(".", 1)[0]
    return None


def main():
    parser = argparse.ArgumentParser(description="half-perimeter wirelength of a placed netlist by unit")
    parser.add_argument("netlist", help="JSON written by nextpnr --write after placement")
    parser.add_argument("--rows", type=int, default=20, help="units listed")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))

    locations = collections.defaultdict(list)
    driver = {}
    loads = collections.defaultdict(list)
    placed = 0
    for cell in module["cells"].values():
        match = LOCATION.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        placed += 1
        where = (int(match.group(1)), int(match.group(2)))
        for port, bits in cell["connections"].items():
            output = cell["port_directions"].get(port) == "output"
            for bit in bits:
                if isinstance(bit, str):
                    continue
                locations[bit].append(where)
                if output:
                    driver[bit] = cell
                else:
                    loads[bit].append(cell)
    if placed == 0:
        print("wirelength_report: %s has no placed cells" % arguments.netlist, file=sys.stderr)
        return 1

    # LUTs lose their source attribute in mapping, so each takes the unit that
    # most of its loads belong to, repeated to follow chains of LUTs.
    unit = {id(cell): source_unit(cell) for cell in module["cells"].values() if source_unit(cell)}
    for _ in range(6):
        found = {}
        for bit, cell in driver.items():
            if id(cell) in unit:
                continue
            votes = collections.Counter(unit[id(load)] for load in loads[bit] if id(load) in unit)
            if votes:
                found[id(cell)] = votes.most_common(1)[0][0]
        unit.update(found)

    length = collections.Counter()
    nets = collections.Counter()
    for bit, where in locations.items():
        if len(where) < 2 or bit not in driver:
            continue
        xs = [x for x, _ in where]
        ys = [y for _, y in where]
        name = unit.get(id(driver[bit]), "unattributed " + driver[bit]["type"])
        length[name] += max(xs) - min(xs) + max(ys) - min(ys)
        nets[name] += 1

    total = sum(length.values())
    print("%-28s %9s %6s %7s" % ("unit", "HPWL", "share", "nets"))
    for name, value in length.most_common(arguments.rows):
        print("%-28s %9d %5.1f%% %7d" % (name, value, 100.0 * value / total, nets[name]))
    print("%-28s %9d" % ("total", total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
