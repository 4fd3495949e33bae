#!/usr/bin/env python3
# =============================================================================
# netlist_pads.py  Open T pins of pad cells tied for simulation
# =============================================================================

import re
import sys

CELL = re.compile(r"  TRELLIS_IO #\(\s*\.DIR\(\"(\w+)\"\)\s*\) \S+ \((.*?)\n  \);", re.S)


def tie(match):
    """Yosys leaves T of an output pad open, and the TRELLIS_IO model settles
    T only when it changes, so an open T is tied low."""
    cell = match.group(0)
    if ".B(" not in cell:
        raise ValueError(f"pad cell without B: {cell}")
    if ".T(" in cell:
        return cell
    return cell.replace(".B(", ".T(1'b0),\n    .B(", 1)


def main():
    source, target = sys.argv[1:3]
    try:
        tied, count = CELL.subn(tie, open(source).read())
    except ValueError as error:
        print(f"netlist_pads: {error}")
        sys.exit(1)
    if count == 0:
        print(f"netlist_pads: no TRELLIS_IO cell in {source}")
        sys.exit(1)
    open(target, "w").write(tied)
    print(f"netlist_pads: {count} pad cells")


if __name__ == "__main__":
    main()
