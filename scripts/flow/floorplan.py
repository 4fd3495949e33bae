# ==============================================================================
# floorplan.py             Hard block and register placement from the floorplan
# ==============================================================================
#
# Run by nextpnr-ecp5 --pre-place, with SB_FLOORPLAN naming the table, or from
# the command line to check a synthesized netlist against the table.

import argparse
import json
import os
import re
import sys

HARD_TYPES = ("MULT18X18D", "DP16KD")
REGISTER_TYPES = ("TRELLIS_FF",)
TABLE_TYPES = HARD_TYPES + REGISTER_TYPES


class FloorplanError(Exception):
    pass


def read_table(path):
    lines = []
    with open(path) as table:
        for number, text in enumerate(table, 1):
            text = text.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 5 or fields[1] not in TABLE_TYPES:
                raise FloorplanError(f"{path}:{number}: cannot parse '{text}'")
            pattern, cell_type, row, first, last = fields
            try:
                lines.append({
                    "where":   f"{path}:{number}",
                    "pattern": re.compile(pattern),
                    "type":    cell_type,
                    "row":     int(row),
                    "first":   int(first),
                    "last":    int(last),
                })
            except (re.error, ValueError) as error:
                raise FloorplanError(f"{path}:{number}: {error}")
    if not lines:
        raise FloorplanError(f"{path}: no floorplan lines")
    return lines


# Every hard block must match exactly one line, a register at most one, and
# every line some cell
def match_cells(lines, cells):
    matched = {index: [] for index in range(len(lines))}
    for name, cell_type in sorted(cells):
        if cell_type not in TABLE_TYPES:
            continue
        owners = [index for index, line in enumerate(lines)
                  if line["type"] == cell_type and line["pattern"].search(name)]
        if cell_type in REGISTER_TYPES and not owners:
            continue
        if len(owners) != 1:
            where = ", ".join(lines[index]["where"] for index in owners) or "no line"
            raise FloorplanError(f"{cell_type} {name} matches {where}")
        matched[owners[0]].append(name)
    for index, names in matched.items():
        if not names:
            raise FloorplanError(f"{lines[index]['where']}: matches no cell")
    return matched


def place(ctx, table_path):
    lines = read_table(table_path)
    # The cell map's iterator works in a for statement but not in a comprehension
    cells = []
    for name, cell in ctx.cells:
        cells.append((name, cell.type))
    matched = match_cells(lines, cells)

    sites = {}
    for bel in ctx.getBels():
        bel_type = ctx.getBelType(bel)
        if bel_type in TABLE_TYPES:
            location = ctx.getBelLocation(bel)
            sites.setdefault((bel_type, location.y), []).append((location.x, location.z, bel))
    taken = set()
    for index, line in enumerate(lines):
        row = sorted(sites.get((line["type"], line["row"]), []))
        free = [bel for x, z, bel in row
                if line["first"] <= x <= line["last"] and bel not in taken]
        names = matched[index]
        if len(names) > len(free):
            raise FloorplanError(f"{line['where']}: {len(names)} cells for {len(free)} sites")
        for name, bel in zip(names, free):
            ctx.cells[name].setAttr("BEL", bel)
            taken.add(bel)
        print(f"floorplan: {line['where']}: {len(names)} {line['type']} in row {line['row']}")


# nextpnr packs a register with the LUT or carry in front of it, and cannot
# place the pair from a site given to the register alone, so a held register
# must be loaded straight from another register.
def check_registers(lines, matched, top):
    drivers = {}
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, cell["type"])
    for index, line in enumerate(lines):
        if line["type"] not in REGISTER_TYPES:
            continue
        for name in matched[index]:
            data = top["cells"][name]["connections"].get("DI", [])
            sources = [drivers.get(bit, ("a port or constant", None)) for bit in data]
            if len(sources) != 1 or sources[0][1] not in REGISTER_TYPES:
                found = ", ".join(f"{source} ({source_type})" for source, source_type in sources) or "nothing"
                raise FloorplanError(f"{line['where']}: {name} is loaded from {found}, "
                                     "not from a register")


def check(netlist_path, table_path):
    lines = read_table(table_path)
    with open(netlist_path) as netlist:
        design = json.load(netlist)
    top = [module for module in design["modules"].values()
           if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        raise FloorplanError(f"{netlist_path}: no single top module")
    cells = [(name, cell["type"]) for name, cell in top[0]["cells"].items()]
    matched = match_cells(lines, cells)
    check_registers(lines, matched, top[0])
    for index, line in enumerate(lines):
        print(f"{line['where']}: {len(matched[index])} {line['type']}")


if "ctx" in globals():
    place(ctx, os.environ["SB_FLOORPLAN"])  # noqa: F821
elif __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True)
    arguments = parser.parse_args()
    try:
        check(arguments.netlist, arguments.floorplan)
    except (FloorplanError, OSError, ValueError) as error:
        print(f"floorplan: {error}", file=sys.stderr)
        sys.exit(1)
