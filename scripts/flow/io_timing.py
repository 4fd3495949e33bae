#!/usr/bin/env python3
# ==============================================================================
# io_timing.py             Routed SDRAM and RGMII pin delays against budgets
# ==============================================================================

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placed_timing import SDF_INTERCONNECT, InputError, find_database, read_lpf, split_pin, top_module  # noqa: E402

# Port: interface, clock, output cell, input cell, output enable cell
PINS = {
    "sdram_clk":    ("sdram", "mem_clk", "ddr", None, None),
    "sdram_cke":    ("sdram", "mem_clk", "register", None, None),
    "sdram_cs_n":   ("sdram", "mem_clk", "register", None, None),
    "sdram_ras_n":  ("sdram", "mem_clk", "register", None, None),
    "sdram_cas_n":  ("sdram", "mem_clk", "register", None, None),
    "sdram_we_n":   ("sdram", "mem_clk", "register", None, None),
    "sdram_ba":     ("sdram", "mem_clk", "register", None, None),
    "sdram_a":      ("sdram", "mem_clk", "register", None, None),
    "sdram_dqm":    ("sdram", "mem_clk", "register", None, None),
    "sdram_dq":     ("sdram", "mem_clk", "ddr", "register", "register"),
    "rgmii_txc":    ("rgmii transmit", "eth_tx_clk90", "ddr", None, None),
    "rgmii_tx_ctl": ("rgmii transmit", "eth_tx_clk", "ddr", None, None),
    "rgmii_txd":    ("rgmii transmit", "eth_tx_clk", "ddr", None, None),
    "rgmii_rx_ctl": ("rgmii receive", "rgmii_rxc", None, "ddr", None),
    "rgmii_rxd":    ("rgmii receive", "rgmii_rxc", None, "ddr", None),
    "uart_rx":      ("console", "mem_clk", None, "register", None),
}
INTERFACES = ("sdram", "rgmii transmit", "rgmii receive", "console")
RECEIVE_CLOCK_PORT = "rgmii_rxc"

# Budget rows by interface: document, row label
SKEW_FIGURES = {
    "sdram":          ("sdram", "Clock skew between left-edge I/O cells"),
    "rgmii transmit": ("rgmii", "Clock skew between bank 2 I/O cells"),
    "rgmii receive":  ("rgmii", "Clock skew between bank 2 I/O cells"),
}
RECEIVE_FIGURE = ("rgmii", "Receive clock over data delay at the IDDR")

SPEED_GRADE = "8"
MAX_LEVELS = 12
RULE = re.compile(r"^\s*=+( +=+)+\s*$")
FIGURE = re.compile(r"^(-?\d+(?:\.\d+)?)(?:\s+to\s+(-?\d+(?:\.\d+)?))?\s*ns$")
SDF_IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+\(([^)]*)\)\s*\(([^)]*)\)\s*\)")
SDF_INSTANCE = re.compile(r"\(INSTANCE\s*([^)\s]*)\s*\)")


# ------------------------------------------------------------------------------
# Budget documents
# ------------------------------------------------------------------------------

def read_figures(path):
    if not os.path.exists(path):
        raise InputError("no budget document %s" % path)
    figures = {}
    starts = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if RULE.match(line):
                starts = [match.start() for match in re.finditer(r"=+", line)]
                continue
            if not line.strip():
                starts = None
                continue
            if starts is None or len(starts) < 2:
                continue
            label = line[:starts[1]].strip()
            value = line[starts[1]:starts[2] if len(starts) > 2 else None].strip()
            figures.setdefault(label, value)
    return figures


def figure_range(figures, document, label, upper_only=False):
    if label not in figures:
        raise InputError("%s has no row '%s'" % (document, label))
    match = FIGURE.match(figures[label])
    if not match:
        raise InputError("%s row '%s' has an unreadable value '%s'" % (document, label, figures[label]))
    low, high = float(match.group(1)), match.group(2)
    if upper_only:
        if high is not None:
            raise InputError("%s row '%s' must be a single bound, not '%s'" % (document, label, figures[label]))
        return 0.0, low
    if high is None:
        raise InputError("%s row '%s' must be a range, not '%s'" % (document, label, figures[label]))
    return low, float(high)


def trellis_setup(mode, pin):
    path = os.path.join(find_database(None), "ECP5", "timing", "speed_" + SPEED_GRADE, "cells.json")
    with open(path) as handle:
        cells = json.load(handle)
    for entry in cells.get("IOLOGIC:MODE=" + mode, []):
        if entry["type"] == "SetupHold" and entry["pin"] == pin:
            return max(entry["setup"]) / 1000.0
    raise InputError("%s has no setup time for IOLOGIC %s pin %s" % (path, mode, pin))


# ------------------------------------------------------------------------------
# Routed netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        if not os.path.exists(path):
            raise InputError("no routed netlist %s" % path)
        with open(path) as handle:
            try:
                design = json.load(handle)
            except ValueError as error:
                raise InputError("%s is not JSON (%s)" % (path, error))
        _, module = top_module(design)
        settings = module.get("settings", {})
        if settings.get("route", "").strip("0 ") != "1":
            raise InputError("%s is not routed (no route setting)" % path)
        if settings.get("arch.speed", "").strip() != SPEED_GRADE:
            raise InputError("%s is for speed grade %s, the budgets for %s"
                             % (path, settings.get("arch.speed", "?").strip(), SPEED_GRADE))
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})

        self.names = collections.defaultdict(list)
        self.routed = set()
        for name, net in module.get("netnames", {}).items():
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    self.names[bit].append((net.get("hide_name", 0), len(name), name))
                    if net.get("attributes", {}).get("ROUTING"):
                        self.routed.add(bit)
        self.port_of_bit = {}
        for name, port in self.ports.items():
            bits = port.get("bits", [])
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.port_of_bit[bit] = name if len(bits) == 1 else "%s[%d]" % (name, index)

        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))

    def bit(self, cell, port):
        bits = [bit for bit in self.cells[cell]["connections"].get(port, []) if isinstance(bit, int)]
        return bits[0] if bits else None

    def net_name(self, bit):
        names = sorted(self.names.get(bit, []))
        return names[0][2] if names else "net %d" % bit

    def site(self, cell):
        attributes = self.cells[cell].get("attributes", {})
        return attributes.get("LOC") or attributes.get("NEXTPNR_BEL", "?")

    def require_routed(self, bit, what):
        if bit not in self.routed:
            raise InputError("net %s (%s) carries no routing" % (self.net_name(bit), what))


class Pin:
    def __init__(self, name, port, io_cell):
        self.name = name
        self.port = port
        self.interface, self.clock, self.want_output, self.want_input, self.want_enable = PINS[port]
        self.io_cell = io_cell
        self.site = None
        self.logic_cell = None
        self.output = None
        self.input = None
        self.enable = None
        self.clock_name = None
        self.clock_delay = None
        self.data_delay = None
        self.enable_delay = None
        self.receive_skew = None
        self.problems = []


def io_logic_of(netlist, io_cell):
    found = set()
    for port in ("IOLDO", "IOLTO"):
        bit = netlist.bit(io_cell, port)
        if bit is not None and bit in netlist.driver:
            found.add(netlist.driver[bit][0])
    bit = netlist.bit(io_cell, "O")
    if bit is not None:
        found.update(cell for cell, port in netlist.sinks[bit] if port == "PADDI")
    found = {cell for cell in found if netlist.cells[cell]["type"] in ("IOLOGIC", "SIOLOGIC")}
    if len(found) > 1:
        raise InputError("pad cell %s meets %d I/O logic cells" % (io_cell, len(found)))
    return found.pop() if found else None


def classify(netlist, pin):
    if pin.logic_cell is None:
        return
    cell = netlist.cells[pin.logic_cell]
    parameters = {key: str(value).strip() for key, value in cell.get("parameters", {}).items()}
    mode = parameters.get("MODE", "")
    wired = {port for port, bits in cell["connections"].items() if any(isinstance(bit, int) for bit in bits)}
    if "IOLDO" in wired and "TXDATA0" in wired:
        if "ODDRX1" in mode:
            pin.output = "ddr"
        elif parameters.get("OUTREG.OUTREGMODE") == "FF":
            pin.output = "register"
    if "RXDATA0" in wired and "IDDRX1" in mode:
        pin.input = "ddr"
    elif "INFF" in wired and parameters.get("FF.INREGMODE") == "FF":
        pin.input = "register"
    if "IOLTO" in wired and "TSDATA0" in wired and parameters.get("TSREG.OUTREGMODE") == "FF":
        pin.enable = "register"


def find_pins(netlist):
    pins = []
    io_of_bit = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == "TRELLIS_IO":
            bit = netlist.bit(name, "B")
            if bit is not None:
                io_of_bit[bit] = name
    for port in sorted(PINS) + [RECEIVE_CLOCK_PORT]:
        if port not in netlist.ports:
            raise InputError("the netlist has no port %s" % port)
        bits = netlist.ports[port]["bits"]
        for index, bit in enumerate(bits):
            label = port if len(bits) == 1 else "%s[%d]" % (port, index)
            if bit not in io_of_bit:
                raise InputError("port %s has no pad cell" % label)
            if port == RECEIVE_CLOCK_PORT:
                continue
            pin = Pin(label, port, io_of_bit[bit])
            pin.site = netlist.site(pin.io_cell)
            pin.logic_cell = io_logic_of(netlist, pin.io_cell)
            classify(netlist, pin)
            pins.append(pin)
    return pins, io_of_bit


# ------------------------------------------------------------------------------
# Cells whose input arcs are needed
# ------------------------------------------------------------------------------

def fan_in_cone(netlist, cell, port, cone, levels=0):
    bit = netlist.bit(cell, port)
    if bit is None:
        raise InputError("%s/%s is not connected" % (cell, port))
    netlist.require_routed(bit, "%s/%s" % (cell, port))
    cone.add(cell)
    if bit not in netlist.driver:
        raise InputError("%s/%s has no driver" % (cell, port))
    source, _ = netlist.driver[bit]
    kind = netlist.cells[source]["type"]
    if kind == "TRELLIS_FF":
        cone.add(source)
    elif kind == "TRELLIS_COMB":
        if source in cone:
            return
        if levels >= MAX_LEVELS:
            raise InputError("more than %d logic levels in front of %s/%s" % (MAX_LEVELS, cell, port))
        cone.add(source)
        directions = netlist.cells[source]["port_directions"]
        for input_port in comb_inputs(netlist, source, directions):
            fan_in_cone(netlist, source, input_port, cone, levels + 1)
    else:
        raise InputError("%s/%s is driven by %s cell %s, which the check cannot time"
                         % (cell, port, kind, source))


def comb_inputs(netlist, cell, directions):
    clocked = ("WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3")
    return [port for port, direction in directions.items()
            if direction == "input" and port not in clocked and netlist.bit(cell, port) is not None]


def clock_chain(netlist, cell):
    bit = netlist.bit(cell, "CLK")
    if bit is None:
        raise InputError("I/O logic %s has no clock" % cell)
    netlist.require_routed(bit, "%s/CLK" % cell)
    buffer, port = netlist.driver.get(bit, (None, None))
    if buffer is None or netlist.cells[buffer]["type"] != "DCCA" or port != "CLKO":
        raise InputError("the clock of %s does not come from a global buffer" % cell)
    source_bit = netlist.bit(buffer, "CLKI")
    netlist.require_routed(source_bit, "%s/CLKI" % buffer)
    source = netlist.driver.get(source_bit)
    if source is None:
        raise InputError("global buffer %s has no driver" % buffer)
    return buffer, source


# ------------------------------------------------------------------------------
# SDF, both corners
# ------------------------------------------------------------------------------

def corners(rise, fall, where):
    try:
        triples = [[float(field) for field in text.split(":")] for text in (rise, fall)]
    except ValueError:
        raise InputError("%s: unreadable delay (%s) (%s)" % (where, rise, fall))
    if any(len(triple) != 3 for triple in triples):
        raise InputError("%s: delay is not min:typ:max (%s) (%s)" % (where, rise, fall))
    return min(triple[0] for triple in triples) / 1000.0, max(triple[2] for triple in triples) / 1000.0


# The INTERCONNECT pattern and pin split are placed_timing.py's; its read_sdf
# keeps the slow corner only, and the budgets need both.
def read_sdf(path, wanted):
    if not os.path.exists(path):
        raise InputError("no SDF %s" % path)
    arcs = {}
    iopaths = collections.defaultdict(dict)
    instance = None
    timescale = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = "%s:%d" % (path, number)
            if number == 1 and not line.startswith("(DELAYFILE"):
                raise InputError("%s is not an SDF file" % path)
            if "(INTERCONNECT" in line:
                match = SDF_INTERCONNECT.search(line)
                if not match:
                    raise InputError("%s: unreadable INTERCONNECT line" % where)
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                if sink[0] in wanted:
                    arcs[(source, sink)] = corners(match.group(3), match.group(4), where)
            elif "(INSTANCE" in line:
                match = SDF_INSTANCE.search(line)
                if not match:
                    raise InputError("%s: unreadable INSTANCE line" % where)
                instance = match.group(1).replace("\\", "")
            elif "(IOPATH" in line:
                match = SDF_IOPATH.search(line)
                if not match:
                    raise InputError("%s: unreadable IOPATH line" % where)
                if instance in wanted:
                    iopaths[instance][(match.group(1), match.group(2))] = corners(match.group(3), match.group(4), where)
            elif "(TIMESCALE" in line:
                timescale = line.split("TIMESCALE")[1].strip(" )\n")
    if timescale != "1ps":
        raise InputError("%s has timescale %s, not 1ps" % (path, timescale))
    if not arcs:
        raise InputError("%s has no INTERCONNECT entry for the I/O cells" % path)
    return arcs, iopaths


# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------

class Timer:
    def __init__(self, netlist, arcs, iopaths):
        self.netlist = netlist
        self.arcs = arcs
        self.iopaths = iopaths
        self.memo = {}

    def arc(self, source, sink):
        key = (source, sink)
        if key not in self.arcs:
            raise InputError("the SDF has no arc %s/%s -> %s/%s" % (source + sink))
        return self.arcs[key]

    def cell_path(self, cell, source, target):
        delay = self.iopaths.get(cell, {}).get((source, target))
        if delay is None:
            raise InputError("the SDF has no %s -> %s path through %s" % (source, target, cell))
        return delay

    # Earliest and latest arrival at a cell input after the launching clock edge,
    # None for a constant
    def arrival(self, cell, port):
        key = (cell, port)
        if key in self.memo:
            return self.memo[key]
        bit = self.netlist.bit(cell, port)
        source, source_port = self.netlist.driver[bit]
        wire = self.arc((source, source_port), (cell, port))
        kind = self.netlist.cells[source]["type"]
        result = None
        if kind == "TRELLIS_FF":
            launch = self.cell_path(source, "CLK", source_port)
            result = (launch[0] + wire[0], launch[1] + wire[1])
        else:
            directions = self.netlist.cells[source]["port_directions"]
            for input_port in comb_inputs(self.netlist, source, directions):
                through = self.iopaths.get(source, {}).get((input_port, source_port))
                if through is None:
                    continue
                upstream = self.arrival(source, input_port)
                if upstream is None:
                    continue
                total = (upstream[0] + through[0] + wire[0], upstream[1] + through[1] + wire[1])
                result = total if result is None else (min(result[0], total[0]), max(result[1], total[1]))
            if result is None and comb_inputs(self.netlist, source, directions):
                raise InputError("no timed path through %s to %s/%s" % (source, cell, port))
        self.memo[key] = result
        return result

    def clock(self, cell):
        buffer, source = clock_chain(self.netlist, cell)
        to_buffer = self.arc(source, (buffer, "CLKI"))
        through = self.cell_path(buffer, "CLKI", "CLKO")
        to_cell = self.arc((buffer, "CLKO"), (cell, "CLK"))
        return tuple(to_buffer[i] + through[i] + to_cell[i] for i in (0, 1))


def clock_name(netlist, source):
    cell, port = source
    kind = netlist.cells[cell]["type"]
    if kind == "TRELLIS_IO":
        return netlist.port_of_bit.get(netlist.bit(cell, "B"), cell)
    if kind == "EHXPLLL":
        return netlist.net_name(netlist.bit(cell, port))
    return "%s/%s" % (cell, port)


def spread(values):
    return max(max(high for _, high in values) - min(high for _, high in values),
               max(low for low, _ in values) - min(low for low, _ in values))


def span_text(delay):
    if delay is None:
        return "constant"
    return "%.3f-%.3f" % delay


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(args):
    budgets = {"sdram": (args.sdram_budget, read_figures(args.sdram_budget)),
               "rgmii": (args.rgmii_budget, read_figures(args.rgmii_budget))}

    def figure(key, upper_only=False):
        document, label = key
        path, figures = budgets[document]
        return figure_range(figures, path, label, upper_only)

    skew_limits = {interface: figure(key, upper_only=True) for interface, key in SKEW_FIGURES.items()}
    receive_limits = figure(RECEIVE_FIGURE)
    frequencies = read_lpf(args.lpf) if os.path.exists(args.lpf) else None
    if not frequencies:
        raise InputError("no FREQUENCY constraints in %s" % args.lpf)
    register_setup = trellis_setup("OREG", "TXDATA0")
    tristate_setup = trellis_setup("TSREG", "TSDATA0")

    netlist = Netlist(args.routed)
    pins, io_of_bit = find_pins(netlist)
    receive_pad = io_of_bit[netlist.ports[RECEIVE_CLOCK_PORT]["bits"][0]]

    # Cells whose arcs are read from the SDF
    wanted = set()
    for pin in pins:
        if pin.logic_cell is not None:
            wanted.add(pin.logic_cell)
            buffer, source = clock_chain(netlist, pin.logic_cell)
            wanted.update((buffer, source[0]))
            for port in ("TXDATA0", "TXDATA1", "TSDATA0"):
                if netlist.bit(pin.logic_cell, port) is not None:
                    fan_in_cone(netlist, pin.logic_cell, port, wanted)
    arcs, iopaths = read_sdf(args.sdf, wanted)
    timer = Timer(netlist, arcs, iopaths)

    # Per pin
    for pin in pins:
        found = (pin.output, pin.input, pin.enable)
        wanted_cells = (pin.want_output, pin.want_input, pin.want_enable)
        if found != wanted_cells:
            pin.problems.append("cells %s, budget assumes %s in the I/O cell"
                                % (cells_text(found), cells_text(wanted_cells)))
        if pin.logic_cell is None:
            continue
        buffer, source = clock_chain(netlist, pin.logic_cell)
        pin.clock_name = clock_name(netlist, source)
        if pin.clock_name != pin.clock:
            pin.problems.append("clocked by %s, budget assumes %s" % (pin.clock_name, pin.clock))
        pin.clock_delay = timer.clock(pin.logic_cell)

        if pin.output is not None:
            inputs = [timer.arrival(pin.logic_cell, port) for port in ("TXDATA0", "TXDATA1")
                      if netlist.bit(pin.logic_cell, port) is not None]
            timed = [delay for delay in inputs if delay is not None]
            if timed:
                pin.data_delay = (min(low for low, _ in timed), max(high for _, high in timed))

        if pin.enable == "register":
            pin.enable_delay = timer.arrival(pin.logic_cell, "TSDATA0")
            if pin.enable_delay is None:
                pin.problems.append("output enable is a constant")

        if pin.input == "ddr" and source[0] == receive_pad:
            data = timer.arc((pin.io_cell, "O"), (pin.logic_cell, "PADDI"))
            pin.receive_skew = (pin.clock_delay[0] - data[1], pin.clock_delay[1] - data[0])

    # Classes
    results = []

    def judge(name, routed_text, budget_text, good):
        results.append((name, routed_text, budget_text, "info" if good is None else "pass" if good else "FAIL"))

    for interface in INTERFACES:
        group = [pin for pin in pins if pin.interface == interface]
        wrong = [pin for pin in group if pin.problems]
        judge("%s pin cells and clocks" % interface, "%d of %d as assumed" % (len(group) - len(wrong), len(group)),
              "all", not wrong)

        # The console pin is synchronized, so its clock has no budget
        if interface not in SKEW_FIGURES:
            continue

        clocked = [pin.clock_delay for pin in group if pin.clock_delay is not None]
        if len(clocked) != len(group):
            judge("%s clock skew" % interface, "missing", "%.2f ns" % skew_limits[interface][1], False)
        else:
            skew = spread(clocked)
            judge("%s clock skew" % interface, "%.3f ns" % skew, "%.2f ns" % skew_limits[interface][1],
                  skew <= skew_limits[interface][1] + 1e-9)
            judge("%s clock network delay" % interface, "%.3f to %.3f ns" % (
                min(low for low, _ in clocked), max(high for _, high in clocked)), "-", None)

        driven = [pin for pin in group if pin.data_delay is not None]
        if driven:
            limits = {pin.name: 1000.0 / lookup_frequency(frequencies, pin.clock) - register_setup
                      - skew_limits[interface][1] for pin in driven}
            worst = max(pin.data_delay[1] for pin in driven)
            judge("%s fabric to I/O data input" % interface, "%.3f ns" % worst,
                  "%.2f ns" % min(limits.values()),
                  all(pin.data_delay[1] <= limits[pin.name] for pin in driven))

        enabled = [pin for pin in group if pin.want_enable == "register"]
        if enabled:
            limits = {pin.name: 1000.0 / lookup_frequency(frequencies, pin.clock) - tristate_setup
                      - skew_limits[interface][1] for pin in enabled}
            timed = [pin for pin in enabled if pin.enable_delay is not None]
            if len(timed) != len(enabled):
                judge("%s fabric to I/O enable input" % interface, "missing",
                      "%.2f ns" % min(limits.values()), False)
            else:
                judge("%s fabric to I/O enable input" % interface,
                      "%.3f ns" % max(pin.enable_delay[1] for pin in timed),
                      "%.2f ns" % min(limits.values()),
                      all(pin.enable_delay[1] <= limits[pin.name] for pin in timed))

    receiving = [pin for pin in pins if pin.want_input == "ddr"]
    skews = [pin.receive_skew for pin in receiving if pin.receive_skew is not None]
    if len(skews) != len(receiving) or not receiving:
        judge("rgmii receive clock over data", "missing", "%.1f to %.1f ns" % receive_limits, False)
    else:
        low, high = min(low for low, _ in skews), max(high for _, high in skews)
        judge("rgmii receive clock over data", "%.3f to %.3f ns" % (low, high),
              "%.1f to %.1f ns" % receive_limits,
              receive_limits[0] <= low and high <= receive_limits[1])

    report(args, pins, results)
    return sum(1 for result in results if result[3] == "FAIL")


def lookup_frequency(frequencies, clock):
    frequency = frequencies.get(("NET", clock), frequencies.get(("PORT", clock)))
    if frequency is None:
        raise InputError("no FREQUENCY constraint for %s" % clock)
    return frequency


def report(args, pins, results):
    label = args.label or os.path.basename(os.path.dirname(os.path.abspath(args.routed)))
    out = ["io_timing %s: %s with %s" % (label, args.routed, args.sdf), ""]
    out.append("%-14s %-5s %-13s %-13s %-22s %-13s %-13s %-13s %s" % (
        "Pin", "Site", "Clock", "Clock ns", "I/O cells", "Data in ns", "Enable in ns", "RX skew ns", "Problems"))
    for pin in sorted(pins, key=lambda pin: (pin.interface, natural_key(pin.name))):
        cells = cells_text((pin.output, pin.input, pin.enable))
        out.append("%-14s %-5s %-13s %-13s %-22s %-13s %-13s %-13s %s" % (
            pin.name, pin.site, pin.clock_name or "-",
            "-" if pin.clock_delay is None else span_text(pin.clock_delay), cells,
            "-" if pin.output is None else span_text(pin.data_delay),
            "-" if pin.enable is None else span_text(pin.enable_delay),
            "-" if pin.receive_skew is None else span_text(pin.receive_skew),
            "; ".join(pin.problems)))
    out.append("")
    out.append("%-42s %-22s %-14s %s" % ("Path class", "Routed", "Budget", "Result"))
    for name, routed, budget, verdict in results:
        out.append("%-42s %-22s %-14s %s" % (name, routed, budget, verdict))
    judged = [result for result in results if result[3] != "info"]
    failed = sum(1 for result in judged if result[3] == "FAIL")
    out.append("")
    out.append("io_timing %s: %s" % (label, "pass" if not failed else "FAIL, %d of %d path classes outside the budget"
                                     % (failed, len(judged))))
    print("\n".join(out))


def cells_text(cells):
    return "/".join(cell or "-" for cell in cells)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="routed SDRAM and RGMII pin delays against the interface budgets")
    parser.add_argument("--routed", required=True, help="nextpnr JSON written after routing")
    parser.add_argument("--sdf", required=True, help="SDF that nextpnr wrote from that netlist")
    parser.add_argument("--lpf", required=True, help="constraint file with the clock frequencies")
    parser.add_argument("--sdram-budget", required=True, help="SDRAM timing budget document")
    parser.add_argument("--rgmii-budget", required=True, help="RGMII timing budget document")
    parser.add_argument("--label", help="name of the run in the report")
    args = parser.parse_args()
    try:
        failed = check(args)
    except InputError as error:
        print("io_timing: error: %s" % error, file=sys.stderr)
        sys.exit(1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
