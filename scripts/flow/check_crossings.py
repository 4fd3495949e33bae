#!/usr/bin/env python3
# ==============================================================================
# check_crossings.py       Routed delay bound on listed clock crossings
# ==============================================================================
#
# The crossing list has one entry per line:
#   net  <glob>            a net whose name matches
#   sink <glob>            a net that drives the data input (DI or M) of a matching cell
#   held <stages> <glob>   a bus held in flip-flops whose RTL source (file:line) matches
#   stage <glob>           the data input of a matching cell, driven by an input
#                          register in an I/O cell, directly or through logic
# Only paths that start on another clock are crossings, and every entry must
# match at least one. A net or sink crossing must arrive within one period of
# the faster of the two clocks. A held bus is followed through logic to every
# register that samples it, and must arrive there within <stages> periods of
# that register's clock. <stages> counts the edges of that clock from the
# first synchronizer stage of the bus's toggle to the edge that samples the bus.
# A stage entry names the first synchronizer stage behind a pin that is
# sampled in its I/O cell. The path into it does not cross clocks, but it is
# the route that the stage must settle after. It must be launched by I/O cell
# registers alone, on the stage's own clock, and arrive within one period.
# Logic on the way, such as an inverter, is allowed.
#
# Every path from a register into a register on another clock must be covered
# by an entry. Reset inputs and output pins are left to the reset
# synchronizers and the I/O budgets.

import argparse
import collections
import fnmatch
import json
import sys

DATA_PORTS = ("DI", "M")
RESET_PORTS = ("LSR", "RSTA", "RSTB")
IO_REGISTERS = ("IOLOGIC", "SIOLOGIC")

# Inputs through which a path goes on within the cycle, and the outputs it
# reaches, None for every input or output. The LUT RAM write slice is followed
# pin by pin, because nextpnr does not time the RAM inputs that an unused pin
# feeds (address bit 3 of a memory of 8 words, the data of an unused bit).
COMB_INPUTS = ("A", "B", "C", "D", "M", "F1", "FCI", "FXA", "FXB")
THROUGH = {
    "TRELLIS_COMB": {port: None for port in COMB_INPUTS},
    "TRELLIS_RAMW": {"D0": ("WADO0",), "B0": ("WADO1",), "C0": ("WADO2",), "A0": ("WADO3",),
                     "C1": ("WDO0",), "A1": ("WDO1",), "D1": ("WDO2",), "B1": ("WDO3",)},
    "MULT18X18D":   None,
}

# Cells that launch data, with the clock of each output
LAUNCH = {
    "TRELLIS_FF": (("CLK", ""),),
    "IOLOGIC":    (("CLK", ""),),
    "DP16KD":     (("CLKA", "DOA"), ("CLKB", "DOB")),
}


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("net", "sink", "stage"):
                entries.append((fields[0], fields[1], None))
            elif len(fields) == 3 and fields[0] == "held" and fields[1].isdigit() and int(fields[1]) > 0:
                entries.append((fields[0], fields[2], int(fields[1])))
            else:
                raise SystemExit("check_crossings: %s:%d not understood: %s"
                                 % (path, number, raw.strip()))
    return entries


def clock_of(event):
    return None if event == "<async>" else event.split(" ", 1)[-1]


def clock_label(clock):
    return "async" if clock is None else clock.replace("$glbnet$", "")


def source_of(cell):
    return cell.get("attributes", {}).get("src", "").split("|")[0]


# nextpnr gives an endpoint reached from several clocks once per launching
# clock, all under the event of the net's first entry. A repeated endpoint is
# therefore a crossing even where that event names its own clock, and its
# worst arrival is taken.
def report_endpoints(report):
    endpoints = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            item = endpoints.setdefault(key, {"net": net["net"], "driver": net.get("driver"),
                                              "source": clock_of(net["event"]),
                                              "target": clock_of(endpoint["event"]), "delays": []})
            item["delays"].append(endpoint["delay"][1])
    return endpoints


def read_netlist(path):
    with open(path) as handle:
        module = json.load(handle)["modules"]["top"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, name)
    sinks = collections.defaultdict(list)
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"].get(port) == "input":
                    sinks[bit].append((name, port))
                elif cell["port_directions"].get(port) == "output":
                    drivers[bit] = name
    return module["cells"], names, sinks, drivers


# Registers and pads whose outputs reach a cell's output through logic within
# the cycle. A logic cell with no connected input is a constant.
def launching_cells(cells, drivers, cell, seen=None):
    seen = set() if seen is None else seen
    if cell in seen:
        return set()
    seen.add(cell)
    if cells.get(cell, {}).get("type") != "TRELLIS_COMB":
        return {cell}
    found = set()
    for port in COMB_INPUTS:
        for bit in cells[cell]["connections"].get(port, []):
            if isinstance(bit, int) and bit in drivers:
                found |= launching_cells(cells, drivers, drivers[bit], seen)
    return found


def width(cell, parameter):
    value = str(cell.get("parameters", {}).get(parameter, "0")).strip()
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


# Launching outputs of every register, with the clock net of each. A block RAM
# 36 bits wide reads on port B through both output buses, as nextpnr times it.
def launches(cells, names):
    for name, cell in cells.items():
        ports = LAUNCH.get(cell["type"], ())
        if cell["type"] == "DP16KD" and width(cell, "DATA_WIDTH_A") == 36:
            ports = (("CLKB", "DO"),)
        for clock_port, prefix in ports:
            clock_bits = cell["connections"].get(clock_port, [])
            if not clock_bits or not isinstance(clock_bits[0], int):
                continue
            bits = [bit for port, port_bits in cell["connections"].items()
                    if cell["port_directions"].get(port) == "output" and port.startswith(prefix)
                    for bit in port_bits if isinstance(bit, int)]
            yield name, names.get(clock_bits[0]), bits


def clock_net(cell, names):
    for port in ("CLK", "WCK", "CLKA", "CLKB"):
        bits = cell["connections"].get(port, [])
        if bits and isinstance(bits[0], int):
            return names.get(bits[0])
    return None


# Timed endpoints, and sinks that nextpnr does not time, reached within the cycle
def reach(cells, sinks, timed, bits):
    found, untimed, seen = set(), set(), set()
    pending = list(bits)
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, port in sinks.get(bit, ()):
            if (name, port) in timed:
                found.add((name, port))
                continue
            cell = cells[name]
            through = THROUGH.get(cell["type"], {})
            if through is not None and port not in through:
                untimed.add((name, port))
                continue
            outputs = None if through is None else through[port]
            for out_port, out_bits in cell["connections"].items():
                if cell["port_directions"].get(out_port) == "output" and (outputs is None or out_port in outputs):
                    pending.extend(bit for bit in out_bits if isinstance(bit, int))
    return found, untimed


def main():
    parser = argparse.ArgumentParser(description="bound routed delays of clock crossings")
    parser.add_argument("--report", required=True, help="nextpnr report with detailed timing")
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr")
    parser.add_argument("--list", required=True, help="crossing list")
    args = parser.parse_args()

    entries = read_list(args.list)
    with open(args.report) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        print("FAIL report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
        return 1
    frequency = {name: item["constraint"] for name, item in report.get("fmax", {}).items()}
    timed = report_endpoints(report)
    cells, names, sinks, drivers = read_netlist(args.routed)
    registers = list(launches(cells, names))

    failures = []
    rows = {}
    covered = set()

    # Synchronizer inputs and listed nets
    for kind, pattern, _ in entries:
        if kind not in ("net", "sink"):
            continue
        matched = 0
        for (cell, port), item in timed.items():
            source, target = item["source"], item["target"]
            if source == target and len(item["delays"]) == 1:
                continue
            if kind == "net" and not fnmatch.fnmatchcase(item["net"], pattern):
                continue
            if kind == "sink" and not (port in DATA_PORTS and fnmatch.fnmatchcase(cell, pattern)):
                continue
            matched += 1
            covered.add((cell, port))
            name = "%s.%s" % (cell, port)
            known = [frequency[clock] for clock in (source, target) if clock in frequency]
            if not known:
                failures.append("%s -> %s: no constrained clock" % (item["net"], name))
                continue
            bound = 1000.0 / max(known)
            delay = max(item["delays"])
            from_label = clock_label(source) if len(item["delays"]) == 1 else "several"
            if name not in rows or bound < rows[name][5]:
                rows[name] = (kind, item["net"], from_label, clock_label(target), delay, bound)
            if delay > bound:
                failures.append("%s %s: %s -> %s %.3f ns exceeds %.3f ns"
                                % (kind, pattern, item["net"], name, delay, bound))
        if not matched:
            failures.append("%s %s matches no crossing in the routed design" % (kind, pattern))

    # First synchronizer stages behind I/O cell input registers
    for kind, pattern, _ in entries:
        if kind != "stage":
            continue
        matched = 0
        for (cell, port), item in timed.items():
            if port not in DATA_PORTS or not fnmatch.fnmatchcase(cell, pattern):
                continue
            matched += 1
            covered.add((cell, port))
            name = "%s.%s" % (cell, port)
            launchers = launching_cells(cells, drivers, item["driver"])
            others = sorted((launcher, cells.get(launcher, {}).get("type", "no cell")) for launcher in launchers
                            if cells.get(launcher, {}).get("type") not in IO_REGISTERS)
            if others or not launchers:
                launcher, launcher_type = others[0] if others else (item["driver"], "no register")
                failures.append("stage %s: %s is driven from %s (%s), not by a register in an I/O cell"
                                % (pattern, name, launcher, launcher_type))
                continue
            source, target = item["source"], item["target"]
            if source != target or len(item["delays"]) != 1:
                failures.append("stage %s: %s is on %s, its I/O register %s on %s"
                                % (pattern, name, clock_label(target), sorted(launchers)[0], clock_label(source)))
                continue
            if target not in frequency:
                failures.append("stage %s: %s is on an unconstrained clock" % (pattern, name))
                continue
            bound = 1000.0 / frequency[target]
            delay = item["delays"][0]
            rows[name] = (kind, item["net"], clock_label(source), clock_label(target), delay, bound)
            if delay > bound:
                failures.append("stage %s: %s -> %s %.3f ns exceeds %.3f ns"
                                % (pattern, item["net"], name, delay, bound))
        if not matched:
            failures.append("stage %s matches no cell input in the routed design" % pattern)

    # Held buses, from their flip-flops to every register that samples them
    held = []
    held_registers = set()
    for kind, pattern, stages in entries:
        if kind != "held":
            continue
        holders = [(name, clock, bits) for name, clock, bits in registers
                   if cells[name]["type"] == "TRELLIS_FF" and fnmatch.fnmatchcase(source_of(cells[name]), pattern)]
        held_registers.update(name for name, _, _ in holders)
        samplers = set()
        crossing = set()
        for name, clock, bits in holders:
            found, untimed = reach(cells, sinks, timed, bits)
            for cell, port in sorted(untimed):
                if clock_net(cells[cell], names) != clock:
                    failures.append("held %s: %s reaches %s.%s, which nextpnr does not time"
                                    % (pattern, name, cell, port))
            for key in found:
                item = timed[key]
                if item["target"] in (clock, None) or key in covered or key[1] in RESET_PORTS:
                    continue
                samplers.add(key)
                crossing.add(name)
        results = []
        for cell, port in sorted(samplers):
            item = timed[(cell, port)]
            name = "%s.%s" % (cell, port)
            if item["target"] not in frequency:
                failures.append("held %s: %s is on an unconstrained clock" % (pattern, name))
                continue
            bound = stages * 1000.0 / frequency[item["target"]]
            delay = max(item["delays"])
            results.append((bound - delay, name, item["target"], delay, bound))
            if delay > bound:
                failures.append("held %s: %s %.3f ns exceeds %.3f ns" % (pattern, name, delay, bound))
        if not results:
            failures.append("held %s matches no crossing in the routed design (%d flip-flops)"
                            % (pattern, len(holders)))
        held.append((pattern, stages, len(crossing), sorted(results)))

    # Every register-to-register crossing is listed
    unlisted = collections.defaultdict(list)
    for name, clock, bits in registers:
        if name in held_registers:
            continue
        found, _ = reach(cells, sinks, timed, bits)
        for key in found:
            target = timed[key]["target"]
            if target is None or target == clock or key in covered or key[1] in RESET_PORTS:
                continue
            unlisted[(source_of(cells[name]).split(":")[0], clock, target)].append("%s.%s" % key)
    for (source, clock, target), keys in sorted(unlisted.items()):
        failures.append("unlisted crossing from %s, %s to %s: %d endpoints, %s"
                        % (source or "?", clock_label(clock), clock_label(target), len(keys), sorted(keys)[0]))

    # Synchronizer and net table
    print("%-5s %-40s %-56s %-8s %-8s %8s %8s %8s"
          % ("Kind", "Net", "Sink", "From", "To", "Delay", "Bound", "Slack"))
    for name, (kind, net, source, target, delay, bound) in sorted(rows.items(), key=lambda row: row[1][1]):
        print("%-5s %-40s %-56s %-8s %-8s %8.3f %8.3f %8.3f"
              % (kind, net[-40:], name[-56:], source[:8], target[:8], delay, bound, bound - delay))

    # Held bus table and the worst endpoints of each bus
    if held:
        print()
        print("%-44s %6s %6s %9s %-14s %8s %8s %8s"
              % ("Held bus", "Stages", "Flops", "Endpoints", "To", "Bound", "Worst", "Slack"))
        for pattern, stages, flops, results in held:
            for target in sorted({result[2] for result in results}, key=str) or [None]:
                part = [result for result in results if result[2] == target]
                print("%-44s %6d %6d %9d %-14s %8.3f %8.3f %8.3f"
                      % (pattern[-44:], stages, flops, len(part), clock_label(target)[:14],
                         part[0][4] if part else 0.0, max((r[3] for r in part), default=0.0),
                         part[0][0] if part else 0.0))
        for pattern, stages, flops, results in held:
            for slack, name, target, delay, bound in results[:3]:
                print("  worst %-40s %-60s %8.3f %8.3f %8.3f" % (pattern[-40:], name[-60:], delay, bound, slack))

    held_count = sum(len(results) for _, _, _, results in held)
    slacks = [row[5] - row[4] for row in rows.values()] + \
             [result[0] for _, _, _, results in held for result in results]
    print("%d synchronizer and net endpoints, %d held-bus endpoints checked, worst slack %.3f ns"
          % (len(rows), held_count, min(slacks, default=0.0)))
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        return 1
    print("check_crossings: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
