#!/usr/bin/env python3
# ==============================================================================
# check_netlist.py         Block RAM and tile clock checks on a netlist
# ==============================================================================

import argparse
import collections
import json
import math
import os
import sys

EBR_BITS = 18432


def load_module(netlist_file, top):
    with open(netlist_file) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if top not in modules:
        raise SystemExit("check_netlist: module %s not in %s" % (top, netlist_file))
    return modules[top]


def net_labels(module):
    labels = {}
    for name, info in module["netnames"].items():
        if name.startswith("$"):
            continue
        bits = info["bits"]
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            label = name if len(bits) == 1 else "%s[%d]" % (name, index)
            if bit not in labels or len(label) < len(labels[bit]):
                labels[bit] = label
    return labels


def clock_bit(cell, port):
    bits = cell["connections"].get(port, [])
    if len(bits) != 1 or not isinstance(bits[0], int):
        return None
    return bits[0]


# ------------------------------------------------------------------------------
# Register clocks of one mapped cell
# ------------------------------------------------------------------------------

def cell_clocks(name, cell):
    """List of (clock bit, inverted, port kind) for every clocked element."""
    kind = cell["type"]
    parameters = cell.get("parameters", {})
    result = []
    if kind == "TRELLIS_FF":
        bit = clock_bit(cell, "CLK")
        if bit is not None:
            result.append((bit, parameters.get("CLKMUX") == "INV", "flip-flop"))
    elif kind == "TRELLIS_DPR16X4":
        bit = clock_bit(cell, "WCK")
        if bit is not None:
            result.append((bit, parameters.get("WCKMUX") == "INV", "LUT RAM"))
    elif kind == "DP16KD":
        pseudo_dual = int(str(parameters.get("DATA_WIDTH_A", "0")), 2) == 36
        for port in ("A", "B"):
            bit = clock_bit(cell, "CLK" + port)
            if bit is None:
                continue
            write_enable = cell["connections"].get("WE" + port, ["0"])
            reads = (port == "B") if pseudo_dual else write_enable == ["0"]
            result.append((bit, parameters.get("CLK%sMUX" % port) == "INV",
                           "EBR read" if reads else "EBR write"))
    elif kind in ("MULT18X18D", "ALU54B"):
        used = set()
        for key, value in parameters.items():
            if key.startswith("REG_") and key.endswith("_CLK") and value != "NONE":
                used.add(value)
        for port in sorted(used):
            bit = clock_bit(cell, port)
            if bit is not None:
                result.append((bit, False, "DSP register"))
    elif kind in ("IDDRX1F", "ODDRX1F", "IDDRX2F", "ODDRX2F"):
        bit = clock_bit(cell, "SCLK")
        if bit is not None:
            result.append((bit, False, "I/O register"))
    return result


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_block_ram(module, scope):
    failures = []
    cells = module["cells"]
    print("%-48s %-14s %6s %6s %5s" % ("SRAM wrapper", "Type", "Width", "Depth", "EBR"))
    for wrapper in sorted(scope["wrappers"], key=lambda item: item["path"]):
        prefix = wrapper["path"] + ".memory."
        blocks = [name for name, cell in cells.items()
                  if cell["type"] == "DP16KD" and name.startswith(prefix)]
        lut_ram = [name for name, cell in cells.items()
                   if cell["type"] == "TRELLIS_DPR16X4" and name.startswith(prefix)]
        print("%-48s %-14s %6s %6s %5d" % (wrapper["path"], wrapper["type"], wrapper["width"],
                                         wrapper["depth"], len(blocks)))
        # Register files belong in LUT RAM, four bits per cell
        if wrapper["type"] == "sb_register_file":
            if blocks or not lut_ram:
                failures.append("%s has %d EBR and %d LUT RAM cells, LUT RAM only expected"
                                % (wrapper["path"], len(blocks), len(lut_ram)))
            continue
        # Synthesis drops data bits that are never read, so the nominal count
        # is shown but only a wrapper without any block RAM fails.
        nominal = math.ceil(wrapper["width"] * wrapper["depth"] / EBR_BITS)
        if lut_ram:
            failures.append("%s mapped to %d LUT RAM cells" % (wrapper["path"], len(lut_ram)))
        if not blocks:
            failures.append("%s has no EBR (LUT RAM or flip-flops used)" % wrapper["path"])
        elif len(blocks) < nominal:
            print("%-48s %d EBR for %d nominal, unread bits removed"
                  % ("", len(blocks), nominal))
    return failures


def source_files(cell):
    files = []
    for part in cell.get("attributes", {}).get("src", "").split("|"):
        path = part.rsplit(":", 1)[0]
        if not path or "share/yosys" in path:
            continue
        if os.path.isabs(path) and path.startswith(os.getcwd() + os.sep):
            path = os.path.relpath(path)
        files.append(path)
    return files


def check_tile_clock(module, scope, instance, clock_name, source_dirs, outside_dirs):
    failures = []
    labels = net_labels(module)
    clock_bits = module["netnames"].get(clock_name, {}).get("bits", [])
    if len(clock_bits) != 1:
        return ["no single-bit net %s in the netlist" % clock_name]
    tile_clock = clock_bits[0]
    # A clock from a top-level port reaches the fabric through its I/O buffer.
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B") == [tile_clock]:
            tile_clock = cell["connections"]["O"][0]
    two_clock = tuple(wrapper["path"] + ".memory" for wrapper in scope["wrappers"]
                      if wrapper["type"] == "sb_sram_2c" and
                      wrapper["path"].startswith(instance + "."))

    # Cell names made up by autoname can start with the tile path although the
    # cell comes from the shell, so a source file outranks the name.
    def in_tile(name, cell):
        files = source_files(cell)
        if source_dirs and any(path.startswith(source_dirs) for path in files):
            return True
        if outside_dirs and any(path.startswith(outside_dirs) for path in files):
            return False
        return name.startswith(instance + ".")

    counts = collections.Counter()
    tile_total = 0
    for name, cell in module["cells"].items():
        tile = in_tile(name, cell)
        for bit, inverted, kind in cell_clocks(name, cell):
            label = labels.get(bit, "net %s" % bit)
            if inverted:
                label = "~" + label
            # The read side of a two-clock SRAM, including the block select
            # registers of a deep one, runs on the read clock.
            exempt = bool(two_clock) and name.startswith(two_clock) and \
                (kind == "EBR read" or (bit != tile_clock and kind == "flip-flop"))
            if tile and exempt:
                kind = "sb_sram_2c read"
            counts[(label, kind, "tile" if tile else "outside")] += 1
            if tile:
                tile_total += 1
                if (bit != tile_clock or inverted) and not exempt:
                    failures.append("%s %s (%s) on %s" % (cell["type"], name, kind, label))

    print()
    print("%-32s %-16s %-8s %8s" % ("Clock", "Element", "Where", "Count"))
    for (label, kind, where), count in sorted(counts.items()):
        print("%-32s %-16s %-8s %8d" % (label, kind, where, count))
    if tile_total == 0:
        failures.append("no registers found under %s" % instance)
    return failures


def main():
    parser = argparse.ArgumentParser(description="check EBR mapping and tile clocks")
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist")
    parser.add_argument("--scope", required=True, help="scope JSON from sb_write_scope")
    parser.add_argument("--tile-instance", default="u_tile")
    parser.add_argument("--tile-clock", default="tile_clk")
    parser.add_argument("--tile-source", action="append", default=[],
                        help="source path prefix whose registers belong to the tile")
    parser.add_argument("--outside-source", action="append", default=[],
                        help="source path prefix whose registers are outside the tile")
    parser.add_argument("--no-tile", action="store_true",
                        help="skip the tile clock check (out-of-context units)")
    args = parser.parse_args()

    for path in (args.scope, args.netlist):
        if not os.path.isfile(path):
            print("FAIL missing input %s" % path)
            print("check_netlist: 1 failure(s)")
            return 1
    with open(args.scope) as handle:
        scope = json.load(handle)
    module = load_module(args.netlist, scope["top"])

    failures = check_block_ram(module, scope)
    if not args.no_tile:
        failures += check_tile_clock(module, scope, args.tile_instance, args.tile_clock,
                                     tuple(args.tile_source), tuple(args.outside_source))
    if failures:
        print()
        for failure in failures[:100]:
            print("FAIL " + failure)
        print("check_netlist: %d failure(s)" % len(failures))
        return 1
    print()
    print("check_netlist: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
