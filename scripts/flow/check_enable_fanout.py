#!/usr/bin/env python3
# ==============================================================================
# check_enable_fanout.py   Enable register copies and their fanout
# ==============================================================================

import argparse
import collections
import json
import os
import re
import sys

SUMMARY = re.compile(r"^Enable replication at (\d+) bits: (\d+) groups, (\d+) copies, "
                     r"largest group (\d+), widest load (\d+)$", re.M)
COPY_ATTRIBUTE = "sb_enable_copy"
WIDEST_ATTRIBUTE = "sb_enable_widest"
REGISTER_TYPES = ("TRELLIS_FF",)


def top_module(netlist):
    for name, module in netlist.get("modules", {}).items():
        if int(str(module.get("attributes", {}).get("top", "0")), 2):
            return module
    raise SystemExit("check_enable_fanout: no top module in the netlist")


def short_labels(module):
    labels = {}
    for name, info in module["netnames"].items():
        for index, bit in enumerate(info["bits"]):
            label = name if len(info["bits"]) == 1 else "%s[%d]" % (name, index)
            if bit not in labels or (labels[bit].startswith("$"), len(labels[bit])) > \
                    (label.startswith("$"), len(label)):
                labels[bit] = label
    return labels


def main():
    parser = argparse.ArgumentParser(description="check the enable register copies")
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist")
    parser.add_argument("--log", required=True, help="Yosys log with the sb_convert_gates summary")
    args = parser.parse_args()

    for path in (args.netlist, args.log):
        if not os.path.isfile(path):
            print("FAIL missing input %s" % path)
            return 1
    with open(args.log) as handle:
        summaries = SUMMARY.findall(handle.read())
    if len(summaries) != 1:
        print("FAIL %d enable replication summaries in %s, expected one" % (len(summaries), args.log))
        return 1
    max_fanout, groups, copies, largest, widest = (int(value) for value in summaries[0])

    with open(args.netlist) as handle:
        module = top_module(json.load(handle))

    # Drivers and loads
    fanout = collections.Counter()
    clock_enables = collections.Counter()
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) != "output":
                    fanout[bit] += 1
                    if cell["type"] in REGISTER_TYPES and port == "CE":
                        clock_enables[bit] += 1

    # Leaf registers marked by the conversion. A group may pass the limit by
    # its widest load, because a register is never split between groups.
    failures = []
    per_gate = collections.defaultdict(list)
    for name, cell in sorted(module["cells"].items()):
        attributes = cell.get("attributes", {})
        gate = attributes.get(COPY_ATTRIBUTE)
        if gate is None:
            continue
        if cell["type"] not in REGISTER_TYPES:
            failures.append("%s is a %s, not a flip-flop" % (name, cell["type"]))
            continue
        try:
            group_widest = int(str(attributes.get(WIDEST_ATTRIBUTE)).strip())
        except ValueError:
            failures.append("%s has no readable %s attribute" % (name, WIDEST_ATTRIBUTE))
            continue
        bit = cell["connections"]["Q"][0]
        if fanout[bit] > max_fanout + group_widest:
            failures.append("%s drives %d loads, above %d + %d" % (name, fanout[bit], max_fanout,
                                                                   group_widest))
        per_gate[gate].append((fanout[bit], name))

    found = sum(len(leaves) for leaves in per_gate.values())
    if found != groups:
        failures.append("%d enable groups in the log, %d leaf registers in the netlist"
                        % (groups, found))

    print("%-40s %6s %8s %8s" % ("Gate", "Leaves", "Largest", "Total"))
    for gate, leaves in sorted(per_gate.items()):
        print("%-40s %6d %8d %8d" % (gate, len(leaves), max(leaves)[0],
                                     sum(count for count, _ in leaves)))
    print()
    print("Groups           %d of at most %d bits, widest load %d, largest group %d"
          % (groups, max_fanout, widest, largest))
    if per_gate:
        most, most_name = max(item for leaves in per_gate.values() for item in leaves)
        print("Leaf registers   %d (%d copies), largest fanout %d on %s"
              % (found, copies, most, most_name))
    labels = short_labels(module)
    if clock_enables:
        bit, count = clock_enables.most_common(1)[0]
        print("Largest CE net   %d flip-flops on %s" % (count, labels.get(bit, "net %d" % bit)))

    if failures:
        print()
        for failure in failures[:100]:
            print("FAIL " + failure)
        print("check_enable_fanout: %d failure(s)" % len(failures))
        return 1
    print("check_enable_fanout: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
