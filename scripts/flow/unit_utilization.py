#!/usr/bin/env python3
# ==============================================================================
# unit_utilization.py      Logic cells per unit of a netlist
# ==============================================================================

import argparse
import collections
import json
import re
import sys

# Unit, specification estimate (LUT4), module key, and the name prefixes that form it
UNITS = [
    ("Column stream channels",             8000,  "channels",     [r"u_tile\.channels\["]),
    ("Selection units",                    6000,  "selection",    [r"u_tile\.streaming_engines\[[0-3]\]\."]),
    ("Multiply-add units",                 8400,  "multiply_add", [r"u_tile\.streaming_engines\[[4-9]\]\."]),
    ("Aggregation units",                  4800,  "aggregation",  [r"u_tile\.aggregation\["]),
    ("Regular-expression matchers",        13600, "matchers",     [r"u_tile\.matchers\["]),
    ("Stream crossbar and FIFOs",          3000,  "crossbar",     [r"u_tile\.u_crossbar\."]),
    ("Job queues, dispatcher, registers",  2000,  "control",      [r"u_tile\.u_dispatcher\.", r"u_tile\.u_registers\.",
                                                                   r"u_tile\.u_arbiter\.", r"u_tile\.configuration_",
                                                                   r"u_tile\.pattern_", r"u_tile\.unit_(start|abort|free)"]),
    ("Trace capture",                      1200,  "trace",        [r"u_tile\.u_trace\."]),
    ("Tile enable tree and other",         None,  "tile_other",   [r"u_tile\."]),
    ("Shell",                              6000,  "shell",        [r"u_shell\.", r"u_"]),
]
SHELL = "Shell"

# Tile sources and their units. sb_tile.v holds the enable tree and the
# configuration copies, which the name prefixes share out.
TILE_FILES = {
    "sb_column_channel.v":       "Column stream channels",
    "sb_select_engine.v":        "Selection units",
    "sb_multiply_add_engine.v":  "Multiply-add units",
    "sb_aggregate_engine.v":     "Aggregation units",
    "sb_regex_engine.v":         "Regular-expression matchers",
    "sb_crossbar.v":             "Stream crossbar and FIFOs",
    "sb_crossbar_port.v":        "Stream crossbar and FIFOs",
    "sb_pipe.v":                 "Stream crossbar and FIFOs",
    "sb_dispatcher.v":           "Job queues, dispatcher, registers",
    "sb_dispatch_placer.v":      "Job queues, dispatcher, registers",
    "sb_tile_registers.v":       "Job queues, dispatcher, registers",
    "sb_tile_memory_arbiter.v":  "Job queues, dispatcher, registers",
    "sb_trace.v":                "Trace capture",
    "sb_tile.v":                 None,
    "sb_engine_join.v":          None,
}
SHARED_DIRECTORIES = ("rtl/common/", "rtl/asic/", "fpga/asic_map/")
SHELL_DIRECTORIES = ("rtl/shell/", "fpga/")

# Cell types: logic cells, flip-flops, LUT RAM write ports, EBR, multipliers
# as nextpnr counts them. A DPR16X4 becomes four DPRAM cells and a RAMW slice,
# whose two LUT positions nextpnr also counts as logic.
COUNTS = {
    "LUT4":            (1, 0, 0, 0, 0),
    "PFUMX":           (0, 0, 0, 0, 0),
    "L6MUX21":         (0, 0, 0, 0, 0),
    "CCU2C":           (2, 0, 0, 0, 0),
    "TRELLIS_DPR16X4": (6, 0, 1, 0, 0),
    "TRELLIS_COMB":    (1, 0, 0, 0, 0),
    "TRELLIS_RAMW":    (0, 0, 1, 0, 0),
    "TRELLIS_FF":      (0, 1, 0, 0, 0),
    "DP16KD":          (0, 0, 0, 1, 0),
    "MULT18X18D":      (0, 0, 0, 0, 1),
}
OTHER_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "ODDRX1F", "IDDRX1F", "DCCA", "EHXPLLL",
               "USRMCLK", "GSR")
COLUMNS = ("Logic", "FF", "LUT RAM", "EBR", "MULT18")
LOGIC_MODES = ("", "LOGIC", "CCU2")


def unit_of(name):
    for unit, _, _, prefixes in UNITS:
        if any(re.match(prefix, name) for prefix in prefixes):
            return unit
    return None


def source_unit(src):
    """Unit named by a src attribute, "shared" for shared files, or None."""
    units = set()
    for part in src.split("|"):
        path = part.rsplit(":", 1)[0]
        if "/share/yosys/" in path:
            continue
        if "rtl/tile/" in path:
            name = path.rsplit("/", 1)[-1]
            if name not in TILE_FILES:
                raise KeyError("source %s belongs to no unit" % path)
            units.add(TILE_FILES[name] or "shared")
        elif any(directory in path for directory in SHARED_DIRECTORIES):
            units.add("shared")
        elif any(directory in path for directory in SHELL_DIRECTORIES):
            units.add(SHELL)
    if len(units) > 1:
        return "shared"
    return units.pop() if units else None


def is_lut(cell):
    if cell["type"] == "TRELLIS_COMB":
        return cell.get("parameters", {}).get("MODE", "") in LOGIC_MODES
    return cell["type"] in ("LUT4", "PFUMX", "L6MUX21", "CCU2C")


def neighbours(cells):
    """Cells driving the inputs and loading the outputs of every cell."""
    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            direction = directions.get(port, "input")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction in ("output", "inout"):
                    drivers[bit].add(name)
                if direction in ("input", "inout"):
                    loads[bit].add(name)
    result = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        near = set()
        for port, bits in cell.get("connections", {}).items():
            direction = directions.get(port, "input")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction in ("input", "inout"):
                    near |= drivers[bit]
                if direction in ("output", "inout"):
                    near |= loads[bit]
        near.discard(name)
        result[name] = near
    return result


def vote(name, near, cell_unit, counted):
    votes = collections.Counter(cell_unit[other] for other in near[name]
                                if other in counted and cell_unit[other] is not None)
    if not votes:
        return None
    best = max(votes.values())
    tied = [unit for unit, count in votes.items() if count == best]
    preferred = unit_of(name)
    if preferred in tied:
        return preferred
    order = [unit for unit, _, _, _ in UNITS]
    return min(tied, key=order.index)


def propagate(names, near, cell_unit, method, sources):
    """Attribute names by the units of their neighbours in sources, repeated
    until no cell changes, each pass adding the cells attributed before it."""
    pending = [name for name in names if cell_unit[name] is None]
    sources = set(sources)
    while pending:
        found = {}
        for name in pending:
            unit = vote(name, near, cell_unit, sources)
            if unit is not None:
                found[name] = unit
        if not found:
            break
        for name, unit in found.items():
            cell_unit[name] = unit
            method[name] = "connectivity"
        sources |= set(found)
        pending = [name for name in pending if name not in found]


def attribute(cells):
    cell_unit = {}
    method = {}
    shared = set()
    for name, cell in cells.items():
        unit = source_unit(cell.get("attributes", {}).get("src", ""))
        if unit == "shared":
            shared.add(name)
            unit = None
        cell_unit[name] = unit
        if unit is not None:
            method[name] = "source"

    # Cells of shared sources, and fixed cells without a source, go by name
    for name, cell in cells.items():
        if cell_unit[name] is None and (name in shared or not is_lut(cell)):
            cell_unit[name] = unit_of(name)
            if cell_unit[name] is not None:
                method[name] = "name"
    anchors = [name for name in cells if cell_unit[name] is not None]

    # LUTs by the flip-flops, carries, RAM and multipliers they touch, then
    # by the LUTs so attributed, so that a LUT-only chain takes the unit of its ends
    near = neighbours(cells)
    luts = [name for name in cells if is_lut(cells[name])]
    propagate(luts, near, cell_unit, method, anchors)

    # Names, then any attributed neighbour, for what is left
    for name in cells:
        if cell_unit[name] is None:
            cell_unit[name] = unit_of(name)
            if cell_unit[name] is not None:
                method[name] = "name"
    propagate(list(cells), near, cell_unit, method, [name for name in cells if cell_unit[name] is not None])
    return cell_unit, method


def print_table(title, header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    if title:
        print(title)
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i])
                        for i, cell in enumerate(row)).rstrip())


def number(value):
    return "{:,}".format(value)


def netlist_report(path, label, listing):
    try:
        netlist = json.load(open(path))
        modules = [module for module in netlist["modules"].values()
                   if "top" in module.get("attributes", {})]
        if not modules:
            modules = [module for module in netlist["modules"].values() if module.get("cells")]
        cells = modules[0]["cells"] if len(modules) == 1 else None
    except (OSError, ValueError, KeyError) as error:
        sys.exit("unit_utilization: cannot read %s: %s" % (path, error))
    if not cells:
        sys.exit("unit_utilization: %s has no single top module with cells" % path)
    cells = {name: cell for name, cell in cells.items() if cell["type"] != "$scopeinfo"}

    unknown = collections.Counter(cell["type"] for cell in cells.values()
                                  if cell["type"] not in COUNTS and cell["type"] not in OTHER_TYPES)
    if unknown:
        sys.exit("unit_utilization: unknown cell types %s" % ", ".join(
            "%s (%d)" % item for item in sorted(unknown.items())))
    try:
        cell_unit, method = attribute(cells)
    except KeyError as error:
        sys.exit("unit_utilization: %s" % error.args[0])

    if listing:
        with open(listing, "w") as out:
            for name in sorted(cells):
                out.write("%s\t%s\t%s\t%s\n" % (name, cells[name]["type"], cell_unit[name] or "-",
                                                method.get(name, "-")))

    counts = collections.defaultdict(lambda: [0] * len(COLUMNS))
    by_method = collections.defaultdict(lambda: [0, 0])
    for name, cell in cells.items():
        weights = COUNTS.get(cell["type"], (0,) * len(COLUMNS))
        unit = cell_unit[name] or "Unattributed"
        for index, weight in enumerate(weights):
            counts[unit][index] += weight
        by_method[method.get(name, "none")][0] += 1
        by_method[method.get(name, "none")][1] += weights[0]

    total = [0] * len(COLUMNS)
    rows = []
    for unit, estimate, _, _ in UNITS + [("Unattributed", None, None, [])]:
        if unit not in counts:
            continue
        total = [a + b for a, b in zip(total, counts[unit])]
        rows.append((unit, "-" if estimate is None else number(estimate), *map(number, counts[unit])))
    rows.append(("Total", "53,000", *map(number, total)))
    print_table("Cells per unit, %s" % label if label else "",
                ("Unit", "Estimate") + COLUMNS, rows)

    print()
    rows = [(title, number(by_method[key][0]), number(by_method[key][1]))
            for key, title in (("source", "Source file"), ("connectivity", "Connectivity"),
                               ("name", "Name"), ("none", "Unattributed"))]
    print_table("", ("Attributed by", "Cells", "Logic"), rows)

    missing = sorted(name for name in cells if cell_unit[name] is None)
    if missing:
        print("\nunit_utilization: %d cells could not be attributed:" % len(missing))
        for name in missing[:20]:
            print("  %s (%s)" % (name, cells[name]["type"]))
        return 1
    return 0


def stat_report(path, top, label):
    try:
        modules = json.load(open(path))["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("unit_utilization: cannot read %s: %s" % (path, error))

    kinds = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")
    modules = {name.lstrip("\\"): module.get("num_cells_by_type", {}) for name, module in modules.items()}
    if top not in modules:
        sys.exit("unit_utilization: %s has no module %s" % (path, top))
    rows = []
    total = collections.Counter()
    for unit, estimate, key, _ in UNITS:
        found = modules.get("%s_%s" % (top, key), {})
        if unit == SHELL:
            found = collections.Counter(found) + collections.Counter(modules[top])
        count = collections.Counter({kind: found.get(kind, 0) for kind in kinds})
        count["Logic"] = sum(found.get(kind, 0) * COUNTS[kind][0] for kind in COUNTS)
        total.update(count)
        rows.append((unit, "-" if estimate is None else number(estimate),
                     *[number(count[kind]) for kind in ("Logic",) + kinds]))
    rows.append(("Total", "53,000", *[number(total[kind]) for kind in ("Logic",) + kinds]))

    print_table("Cells per unit, hierarchical synthesis%s" % (", " + label if label else ""),
                ("Unit", "Estimate", "Logic", "LUT4", "CCU2C", "DPR16X4", "FF", "EBR", "MULT18"), rows)

    # Every module is a unit and every cell type is known. The shell's tristate
    # drivers ($_TBUF_) are let through, as the flat synthesis folds them into its pads.
    units = {top} | {"%s_%s" % (top, key) for _, _, key, _ in UNITS}
    strays = sorted(set(modules) - units)
    known = set(COUNTS) | set(OTHER_TYPES) | units | {"$scopeinfo", "$_TBUF_"}
    unknown = sorted({kind for cells in modules.values() for kind in cells if kind not in known})
    if strays:
        print("unit_utilization: modules of no unit %s" % ", ".join(strays))
    if unknown:
        print("unit_utilization: unknown cell types %s" % ", ".join(unknown))
    return 1 if strays or unknown else 0


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each unit in a netlist.")
    parser.add_argument("netlist", nargs="?",
                        help="synthesized netlist, or routed netlist (nextpnr --write)")
    parser.add_argument("--stat", help="stat -json of the synthesis split by unit, in place of a netlist")
    parser.add_argument("--top", default="starboard_top", help="top module of the --stat synthesis")
    parser.add_argument("--label", default="", help="run named in the title line")
    parser.add_argument("--cells", help="file to list every cell with its unit and method")
    args = parser.parse_args()
    if (args.netlist is None) == (args.stat is None):
        parser.error("give a netlist or --stat")
    if args.stat:
        return stat_report(args.stat, args.top, args.label)
    return netlist_report(args.netlist, args.label, args.cells)


if __name__ == "__main__":
    sys.exit(main())
