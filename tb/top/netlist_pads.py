#!/usr/bin/env python3
# =============================================================================
# netlist_pads.py  Pad cells of a netlist prepared for simulation
# =============================================================================

import argparse
import re
import sys

CELL = re.compile(r"  TRELLIS_IO #\(\s*\.DIR\(\"(\w+)\"\)\s*\) \S+ \((.*?)\n  \);", re.S)
PIN = re.compile(r"^\s*\.([BIOT])\((.*)\),?\s*$")


def pins(body):
    found = {}
    for line in body.splitlines():
        match = PIN.match(line)
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


def tie(match):
    """Icarus: the TRELLIS_IO model settles T only when it changes, so an open T is tied low."""
    cell = match.group(0)
    if "B" not in pins(match.group(2)):
        raise ValueError(f"pad cell without B: {cell}")
    if ".T(" in cell:
        return cell
    return cell.replace(".B(", ".T(1'b0),\n    .B(", 1)


def assign(match):
    """Verilator: the pad becomes assignments, since it cannot take the model's tristate pins.

    The space before each semicolon ends an escaped identifier.
    """
    direction, connected = match.group(1), pins(match.group(2))
    pad = connected.get("B")
    if pad is None:
        raise ValueError(f"pad cell without B: {match.group(0)}")
    lines = []
    if direction in ("OUTPUT", "BIDIR"):
        drive = connected.get("I", "1'b0")
        if "T" in connected:
            drive = f"{connected['T']} ? 1'bz : {drive}"
        lines.append(f"  assign {pad} = {drive} ;")
    if direction in ("INPUT", "BIDIR") and "O" in connected:
        lines.append(f"  assign {connected['O']} = {pad} ;")
    if direction not in ("INPUT", "OUTPUT", "BIDIR"):
        raise ValueError(f"pad direction {direction}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True, choices=("tie", "assign"))
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    try:
        result, count = CELL.subn(tie if arguments.mode == "tie" else assign, text)
    except ValueError as error:
        print(f"netlist_pads: {error}")
        sys.exit(1)
    if count == 0 or (arguments.mode == "assign" and "TRELLIS_IO #(" in result):
        print(f"netlist_pads: {count} pad cells in {arguments.source}, or some left unconverted")
        sys.exit(1)
    open(arguments.target, "w").write(result)
    print(f"netlist_pads: {count} pad cells, mode {arguments.mode}")


if __name__ == "__main__":
    main()
