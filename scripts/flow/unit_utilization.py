#!/usr/bin/env python3
# ==============================================================================
# unit_utilization.py      Logic cells per unit of a routed netlist
# ==============================================================================

import argparse
import collections
import json
import re
import sys

# Unit, specification estimate (LUT4), and the cell-name prefixes that form it
UNITS = [
    ("Column stream channels",             8000,  [r"u_tile\.channels\["]),
    ("Selection units",                    6000,  [r"u_tile\.streaming_engines\[[0-3]\]\."]),
    ("Multiply-add units",                 8400,  [r"u_tile\.streaming_engines\[[4-9]\]\."]),
    ("Aggregation units",                  4800,  [r"u_tile\.aggregation\["]),
    ("Regular-expression matchers",        13600, [r"u_tile\.matchers\["]),
    ("Stream crossbar and FIFOs",          3000,  [r"u_tile\.u_crossbar\."]),
    ("Job queues, dispatcher, registers",  2000,  [r"u_tile\.u_dispatcher\.", r"u_tile\.u_registers\.",
                                                   r"u_tile\.u_arbiter\.", r"u_tile\.configuration_",
                                                   r"u_tile\.pattern_", r"u_tile\.unit_(start|abort|free)"]),
    ("Trace capture",                      1200,  [r"u_tile\.u_trace\."]),
    ("Tile enable tree and other",         None,  [r"u_tile\."]),
    ("Shell",                              6000,  [r"u_shell\.", r"u_"]),
]
KINDS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]


def unit_of(name):
    for unit, _, prefixes in UNITS:
        if any(re.match(prefix, name) for prefix in prefixes):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each unit in a routed netlist.")
    parser.add_argument("routed", help="routed netlist (nextpnr --write)")
    parser.add_argument("--label", default="", help="run named in the title line")
    args = parser.parse_args()

    try:
        netlist = json.load(open(args.routed))
        module = next(iter(netlist["modules"].values()))
        cells = module["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit("unit_utilization: cannot read %s: %s" % (args.routed, error))
    if not cells:
        sys.exit("unit_utilization: %s holds no cells" % args.routed)

    # A cell named by the tools alone (a carry chain, for one) takes the unit
    # that most of the attributed cells on its nets belong to, repeated so
    # that a chain of such cells is reached from its named ends
    cell_unit = {name: unit_of(name) for name in cells}
    for _ in range(8):
        bit_unit = collections.defaultdict(collections.Counter)
        for name, cell in cells.items():
            if cell_unit[name] is not None:
                for bits in cell.get("connections", {}).values():
                    for bit in bits:
                        if isinstance(bit, int):
                            bit_unit[bit][cell_unit[name]] += 1
        changed = False
        for name, cell in cells.items():
            if cell_unit[name] is not None:
                continue
            votes = collections.Counter()
            for bits in cell.get("connections", {}).values():
                for bit in bits:
                    if isinstance(bit, int) and bit in bit_unit:
                        votes.update(bit_unit[bit])
            if votes:
                cell_unit[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break

    counts = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        if cell["type"] in KINDS:
            counts[cell_unit[name] or "Unattributed"][cell["type"]] += 1

    total = collections.Counter()
    rows = []
    for unit, estimate, _ in UNITS + [("Unattributed", None, [])]:
        if unit not in counts:
            continue
        count = counts[unit]
        total.update(count)
        rows.append((unit, "-" if estimate is None else "{:,}".format(estimate),
                     *["{:,}".format(count[kind]) for kind in KINDS]))
    rows.append(("Total", "53,000", *["{:,}".format(total[kind]) for kind in KINDS]))

    header = ("Unit", "Estimate", "Logic", "FF", "LUT RAM", "EBR", "MULT18")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    if args.label:
        print("Cells per unit, %s" % args.label)
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i])
                        for i, cell in enumerate(row)).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
