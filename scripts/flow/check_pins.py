#!/usr/bin/env python3
# ==============================================================================
# check_pins.py            LPF against top-level ports and bank rules
# ==============================================================================

import argparse
import collections
import json
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
STANDARD_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8",
                  "LVCMOS15": "1.5", "LVCMOS12": "1.2", "LVTTL33": "3.3"}
# Bank supplies fixed by the board
BOARD_VCCIO = {2: "2.5", 6: "3.3", 7: "3.3", 8: "3.3"}

LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)\s*;$')
FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+[0-9.]+\s+MHz\s*;$')
OTHER = re.compile(r'^(BLOCK\s+\w+|SYSCONFIG(\s+\w+=[\w.]+)+)\s*;$')


def top_ports(netlist_file):
    with open(netlist_file) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values()
            if int(str(module.get("attributes", {}).get("top", "0")), 2) == 1]
    if len(tops) != 1:
        raise SystemExit("check_pins: %d top modules in %s" % (len(tops), netlist_file))
    ports = []
    for name, port in tops[0]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and offset == 0 and not port.get("upto"):
            ports.append(name)
        else:
            ports += ["%s[%d]" % (name, offset + index) for index in range(width)]
    return ports


def main():
    parser = argparse.ArgumentParser(description="check an LPF against the top-level ports")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--netlist", required=True, help="JSON netlist with the top module")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    args = parser.parse_args()

    with open(args.iodb) as handle:
        iodb = json.load(handle)
    metadata = {(item["row"], item["col"], item["pio"]): item for item in iodb["pio_metadata"]}
    bank_of = {pin: metadata[(where["row"], where["col"], where["pio"])]["bank"]
               for pin, where in iodb["packages"][PACKAGE].items()}

    failures = []
    locates = collections.defaultdict(list)
    iobufs = collections.defaultdict(list)
    frequency_ports = []
    with open(args.lpf) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            match = LOCATE.match(line)
            if match:
                locates[match.group(1)].append(match.group(2))
                continue
            match = IOBUF.match(line)
            if match:
                attributes = dict(item.split("=") for item in match.group(2).split())
                iobufs[match.group(1)].append(attributes)
                continue
            match = FREQUENCY.match(line)
            if match:
                if match.group(1) == "PORT":
                    frequency_ports.append(match.group(2))
                continue
            if OTHER.match(line):
                continue
            failures.append("line %d not understood: %s" % (number, raw.strip()))

    ports = top_ports(args.netlist)
    port_set = set(ports)

    # Ports
    for port in ports:
        if len(locates.get(port, [])) != 1:
            failures.append("%s has %d LOCATE lines" % (port, len(locates.get(port, []))))
        if len(iobufs.get(port, [])) != 1:
            failures.append("%s has %d IOBUF lines" % (port, len(iobufs.get(port, []))))
        elif "IO_TYPE" not in iobufs[port][0]:
            failures.append("%s has no IO_TYPE" % port)
    for name in sorted(set(locates) | set(iobufs) | set(frequency_ports)):
        if name not in port_set:
            failures.append("%s is constrained but is not a top-level port" % name)

    # Pins and banks
    users = collections.defaultdict(list)
    bank_voltage = collections.defaultdict(set)
    for port, sites in locates.items():
        for site in sites:
            users[site].append(port)
            if site not in bank_of:
                failures.append("%s on %s, which is not a %s pin" % (port, site, PACKAGE))
                continue
            standard = iobufs.get(port, [{}])[0].get("IO_TYPE")
            if standard not in STANDARD_VCCIO:
                failures.append("%s has unknown IO_TYPE %s" % (port, standard))
                continue
            bank = bank_of[site]
            bank_voltage[bank].add(STANDARD_VCCIO[standard])
            if bank in BOARD_VCCIO and BOARD_VCCIO[bank] != STANDARD_VCCIO[standard]:
                failures.append("%s is %s on bank %d, which the board supplies at %s V"
                                % (port, standard, bank, BOARD_VCCIO[bank]))
            elif bank not in BOARD_VCCIO:
                failures.append("%s on bank %d, which has no supply on the board" % (port, bank))
    for site, names in users.items():
        if len(names) > 1:
            failures.append("pin %s used by %s" % (site, ", ".join(sorted(names))))
    for bank, voltages in bank_voltage.items():
        if len(voltages) > 1:
            failures.append("bank %d mixes VCCIO %s" % (bank, ", ".join(sorted(voltages))))

    print("%-6s %-6s %6s" % ("Bank", "VCCIO", "Pins"))
    counts = collections.Counter(bank_of[sites[0]] for sites in locates.values()
                                 if sites and sites[0] in bank_of)
    for bank in sorted(counts):
        print("%-6d %-6s %6d" % (bank, "/".join(sorted(bank_voltage[bank])), counts[bank]))
    print("%-13s %6d" % ("Total", sum(counts.values())))
    print("%d top-level port bits, %d constrained" % (len(ports), len(locates)))

    if failures:
        for failure in failures:
            print("FAIL " + failure)
        print("check_pins: %d failure(s)" % len(failures))
        return 1
    print("check_pins: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
