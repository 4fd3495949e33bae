#!/usr/bin/env python3
# ==============================================================================
# placed_timing.py         Timing estimate of a placed, unrouted netlist
# ==============================================================================

import argparse
import collections
import json
import os
import re
import sys

TIMING_DATABASES = ("/usr/local/share/trellis/database", "/usr/share/trellis/database")
SPEED_GRADE = "8"

# Net delay model in ns, fitted on the routed seed 1 of tests/cases/flow/placed_timing
NET_INTERCEPT = 0.570
NET_PER_TILE = 0.0396
SAME_TILE = 0.332
BLOCK_PIN = 0.136
CARRY_LINK = 0.0
DIRECT_LINK = 0.112
WIDE_MUX_LINK = 0.0

BEL = re.compile(r"^X(\d+)/Y(\d+)/(.*)$")
FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(NET|PORT)\s+"?([^"\s]+)"?\s+([0-9.]+)\s*MHZ', re.IGNORECASE)
FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz")
ASYNC = "<async>"


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell timing from the Trellis database
# ------------------------------------------------------------------------------

class CellLibrary:
    # Read-address pins of the LUT RAM are named after the LUT inputs they share.
    PORT_RENAME = {"RAD0": "D0", "RAD1": "B0", "RAD2": "C0", "RAD3": "A0"}

    def __init__(self, root):
        path = os.path.join(root, "ECP5", "timing", "speed_" + SPEED_GRADE, "cells.json")
        if not os.path.exists(path):
            raise InputError("no ECP5 timing database at %s" % path)
        with open(path) as handle:
            raw = json.load(handle)
        self.path = path
        self.delay = {}
        self.setup = {}
        for cell, entries in raw.items():
            delays = self.delay.setdefault(cell, {})
            setups = self.setup.setdefault(cell, {})
            for entry in entries:
                if entry["type"] == "IOPath":
                    source = entry["from_pin"]
                    source = source[1] if isinstance(source, list) else source
                    source = self.PORT_RENAME.get(source, source)
                    target = self.PORT_RENAME.get(entry["to_pin"], entry["to_pin"])
                    worst = min(entry["rising"][2], entry["falling"][2]) / 1000.0
                    delays.setdefault((source, target), worst)
                elif entry["type"] == "SetupHold" and not isinstance(entry["pin"], list):
                    setups.setdefault((entry["pin"], entry["clock"][1]), entry["setup"][2] / 1000.0)
        self.split_slices()

    def split_slices(self):
        logic = self.delay["SLOGICB"]
        carry = self.delay["SCCU2C"]
        comb = {}
        for pin in "ABCD":
            comb[(pin, "F")] = logic[(pin + "0", "F0")]
            comb[(pin, "OFX")] = logic[(pin + "0", "OFX0")]
        comb[("M", "OFX")] = logic[("M0", "OFX0")]
        comb[("F1", "OFX")] = logic[("A1", "OFX0")] - logic[("A1", "F1")]
        comb[("FXA", "OFX")] = logic[("FXA", "OFX1")]
        comb[("FXB", "OFX")] = logic[("FXB", "OFX1")]
        self.delay["TRELLIS_COMB"] = comb

        # Lower and upper half of a CCU2C; the upper half's FCI to FCO is inside the lower one.
        for half in (0, 1):
            table = {}
            for pin in "ABCD":
                table[(pin, "F")] = carry[("%s%d" % (pin, half), "F%d" % half)]
                table[(pin, "FCO")] = carry[("%s%d" % (pin, half), "FCO")]
            if half == 0:
                table[("FCI", "F")] = carry[("FCI", "F0")]
                table[("FCI", "FCO")] = carry[("FCI", "FCO")]
            else:
                table[("FCI", "F")] = carry[("FCI", "F1")] - carry[("FCI", "FCO")]
                table[("FCI", "FCO")] = 0.0
            self.delay["TRELLIS_COMB_CARRY%d" % half] = table


# ------------------------------------------------------------------------------
# Timing view of one placed cell
# ------------------------------------------------------------------------------

class CellTiming:
    def __init__(self):
        self.arcs = []
        self.clocks = {}
        self.launch = {}
        self.capture = {}
        self.starts = set()
        self.ends = set()


def connected(cell, port):
    return any(isinstance(bit, int) for bit in cell["connections"].get(port, []))


def edge_of(params, mux_name):
    return "negedge" if params.get(mux_name, "").strip() == "INV" else "posedge"


def bus_port(name, letters):
    return len(name) > 1 and name[0] in letters and name[1:].isdigit()


RAMW_ARCS = (("A0", "WADO0"), ("A1", "WDO0"), ("B0", "WADO1"), ("B1", "WDO1"),
             ("C0", "WADO2"), ("C1", "WDO2"), ("D0", "WADO3"), ("D1", "WDO3"))
SYSTEM_CELLS = ("DTR", "USRMCLK", "SEDGA", "GSR", "JTAGG")
IGNORED_CELLS = ("EHXPLLL", "OSCG", "EXTREFB", "PCSCLKDIV", "DCUA", "ALU54B")


def mult_timing_key(params):
    inputs = [params.get(name, "NONE").strip() != "NONE" for name in ("REG_INPUTA_CLK", "REG_INPUTB_CLK")]
    output = params.get("REG_OUTPUT_CLK", "NONE").strip() != "NONE"
    if all(inputs):
        return "MULT18X18D:REGS=ALL" if output else "MULT18X18D:REGS=INPUT"
    return "MULT18X18D:REGS=OUTPUT" if output else "MULT18X18D:REGS=NONE"


def describe_cell(name, cell, library):
    kind = cell["type"]
    params = cell.get("parameters", {})
    directions = cell.get("port_directions", {})
    timing = CellTiming()

    if kind == "TRELLIS_COMB":
        mode = params.get("MODE", "LOGIC")
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        if mode == "CCU2":
            table = library.delay["TRELLIS_COMB_CARRY1" if bel.endswith("K1") else "TRELLIS_COMB_CARRY0"]
        else:
            table = library.delay["TRELLIS_COMB"]
        if not any(connected(cell, pin) for pin in ("A", "B", "C", "D", "FCI", "M", "F1", "FXA", "FXB")):
            return timing
        for (source, target), delay in table.items():
            if connected(cell, source) and connected(cell, target):
                timing.arcs.append((source, target, delay))
        if connected(cell, "WCK"):
            timing.clocks["WCK"] = edge_of(params, "WCKMUX")
            for pin in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                if connected(cell, pin):
                    key = "WD0" if pin == "WD" else pin
                    timing.capture[pin] = ("WCK", library.setup["SDPRAME"].get((key, "WCK"), 0.0))

    elif kind == "TRELLIS_FF":
        timing.clocks["CLK"] = edge_of(params, "CLKMUX")
        setups = library.setup["SLOGICB"]
        for pin, key in (("DI", "DI0"), ("M", "M0"), ("CE", "CE"), ("LSR", "LSR")):
            if connected(cell, pin):
                timing.capture[pin] = ("CLK", setups.get((key, "CLK"), 0.0))
        timing.launch["Q"] = ("CLK", library.delay["SLOGICB"][("CLK", "Q0")])

    elif kind == "TRELLIS_RAMW":
        for source, target in RAMW_ARCS:
            if connected(cell, source) and connected(cell, target):
                timing.arcs.append((source, target, 0.0))

    elif kind == "DP16KD":
        table = "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (params.get("REGMODE_A", "NOREG").strip(),
                                                      params.get("REGMODE_B", "NOREG").strip())
        delays, setups = library.delay[table], library.setup[table]
        pdp = int(params.get("DATA_WIDTH_A", "0").strip() or "0", 2) == 36
        for clock, mux in (("CLKA", "CLKAMUX"), ("CLKB", "CLKBMUX")):
            if connected(cell, clock):
                timing.clocks[clock] = edge_of(params, mux)
        pdp_read = {"OCEB", "CEB"} | {"ADB%d" % bit for bit in range(5, 14)}
        for port, direction in directions.items():
            if port in ("CLKA", "CLKB") or not connected(cell, port):
                continue
            half = "CLK" + port.rstrip("0123456789")[-1]
            clock = half
            if pdp:
                clock = "CLKB" if direction == "output" or port in pdp_read else "CLKA"
            if direction == "output":
                timing.launch[port] = (clock, delays.get((half, port), 0.0))
            else:
                timing.capture[port] = (clock, setups.get((port, half), 0.0))

    elif kind == "MULT18X18D":
        table = mult_timing_key(params)
        delays, setups = library.delay[table], library.setup[table]
        clocked = table != "MULT18X18D:REGS=NONE"
        clock_port = next((port for port in ("CLK0", "CLK1", "CLK2", "CLK3") if connected(cell, port)), None)
        if clocked and clock_port is None:
            raise InputError("clocked multiplier %s has no clock" % name)
        if clocked:
            timing.clocks[clock_port] = "posedge"
        inputs, outputs = [], []
        for port in directions:
            if not connected(cell, port):
                continue
            if bus_port(port, "AB"):
                inputs.append((port, port[0]))
            elif bus_port(port, "P"):
                outputs.append((port, "P"))
            elif port.startswith("CE") or port.startswith("RST") or port.startswith("SIGNED"):
                group = port if port.startswith("SIGNED") else port.rstrip("0123") + "0"
                inputs.append((port, group))
        for port, group in inputs:
            if clocked:
                timing.capture[port] = (clock_port, setups.get((group, "CLK0"), 0.0))
        for port, group in outputs:
            if clocked:
                timing.launch[port] = (clock_port, delays.get(("CLK0", "P"), 0.0))
        if not clocked:
            for port, group in inputs:
                delay = delays.get((group, "P"))
                if delay is None:
                    continue
                for output, _ in outputs:
                    timing.arcs.append((port, output, delay))

    elif kind in ("IOLOGIC", "SIOLOGIC"):
        ignored = {"IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"}
        if connected(cell, "CLK"):
            timing.clocks["CLK"] = "posedge"
            for port, direction in directions.items():
                if port in ignored or port in ("CLK", "ECLK") or not connected(cell, port):
                    continue
                if direction == "output":
                    timing.launch[port] = ("CLK", 0.5)
                else:
                    timing.capture[port] = ("CLK", 0.1)

    elif kind == "TRELLIS_IO":
        if connected(cell, "O"):
            timing.starts.add("O")
        for port in ("I", "T"):
            if connected(cell, port):
                timing.ends.add(port)

    elif kind in ("DCCA", "DCSC"):
        for source in ("CLKI", "CLK0", "CLK1"):
            for target in ("CLKO", "DCSOUT"):
                if connected(cell, source) and connected(cell, target):
                    timing.arcs.append((source, target, 0.0))

    elif kind in SYSTEM_CELLS:
        for port, direction in directions.items():
            if connected(cell, port):
                (timing.starts if direction == "output" else timing.ends).add(port)

    elif kind in IGNORED_CELLS:
        pass

    else:
        raise InputError("unknown cell type %s (cell %s)" % (kind, name))
    return timing


# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

def location(name, cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if bel is None:
        return None
    match = BEL.match(bel)
    if not match:
        raise InputError("cell %s has an unreadable bel %s" % (name, bel))
    return int(match.group(1)), int(match.group(2)), match.group(3)


def top_module(design):
    modules = design.get("modules", {})
    for name, module in modules.items():
        if module.get("attributes", {}).get("top"):
            return name, module
    if len(modules) == 1:
        return next(iter(modules.items()))
    raise InputError("netlist has no top module")


def slice_of(bel):
    return bel.split(".")[0]


class Design:
    def __init__(self, path, library):
        with open(path) as handle:
            design = json.load(handle)
        self.name, module = top_module(design)
        self.settings = module.get("settings", {})
        self.cells = module.get("cells", {})
        if not self.cells:
            raise InputError("%s holds no cells" % path)

        # Placement
        self.location = {}
        unplaced = []
        for name, cell in self.cells.items():
            place = location(name, cell)
            if place is None:
                unplaced.append(name)
            else:
                self.location[name] = place
        if not self.location:
            raise InputError("%s has no placement (no cell carries NEXTPNR_BEL); "
                             "write it with nextpnr --no-route --write" % path)
        if unplaced:
            raise InputError("%d cells are not placed, for example %s" % (len(unplaced), unplaced[0]))

        # Net names, preferring visible and short ones
        self.bit_names = collections.defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    self.bit_names[bit].append((net.get("hide_name", 0), len(name), name))
        for names in self.bit_names.values():
            names.sort()
        self.port_bits = collections.defaultdict(list)
        for name, port in module.get("ports", {}).items():
            for bit in port.get("bits", []):
                if isinstance(bit, int):
                    self.port_bits[bit].append(name)

        # Drivers and sinks
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        self.timing = {name: describe_cell(name, cell, library) for name, cell in self.cells.items()}

    def net_name(self, bit):
        names = self.bit_names.get(bit)
        return names[0][2] if names else "net %d" % bit

    def bit_of(self, name, port):
        for bit in self.cells[name]["connections"].get(port, []):
            if isinstance(bit, int):
                return bit
        return None

    def src(self, name):
        text = self.cells[name].get("attributes", {}).get("src", "")
        first = text.split("|")[0]
        return re.sub(r"(:\d+)\.\d+-\d+\.\d+$", r"\1", first) if first else "no src"

    # Follows a clock net back through global buffers to the net that names it.
    def clock_root(self, bit):
        aliases = []
        frequency = None
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            aliases.extend(name for _, _, name in self.bit_names.get(bit, []))
            aliases.extend(self.port_bits.get(bit, []))
            driver = self.driver.get(bit)
            if driver is None:
                break
            cell = self.cells[driver[0]]
            if cell["type"] == "DCCA":
                bit = self.bit_of(driver[0], "CLKI")
            elif cell["type"] == "TRELLIS_IO":
                bit = self.bit_of(driver[0], "B")
            elif cell["type"] == "EHXPLLL":
                value = cell.get("attributes", {}).get("FREQUENCY_PIN_" + driver[1])
                if value is not None:
                    frequency = float(value.strip())
                break
            else:
                break
        display = aliases[-1] if aliases else "clock net %s" % bit
        return display.replace("$glbnet$", ""), aliases, frequency


def read_lpf(path):
    constraints = {}
    with open(path) as handle:
        for line in handle:
            match = FREQUENCY.match(line)
            if match:
                constraints[(match.group(1).upper(), match.group(2))] = float(match.group(3))
    return constraints


# ------------------------------------------------------------------------------
# Delay model
# ------------------------------------------------------------------------------

def net_delay(design, driver, sink, model, routed):
    intercept, per_tile = model
    (dx, dy, dbel), (sx, sy, sbel) = design.location[driver[0]], design.location[sink[0]]
    distance = abs(dx - sx) + abs(dy - sy)
    if routed is not None:
        if (driver, sink) not in routed:
            raise InputError("no routed delay for %s/%s -> %s/%s" % (driver + sink))
        return routed[(driver, sink)], distance
    if driver[1] == "FCO" and sink[1] == "FCI":
        return CARRY_LINK, distance
    if sink[1] in ("FXA", "FXB"):
        return WIDE_MUX_LINK, distance
    if driver[1] == "F" and sink[1] == "DI" and distance == 0 and slice_of(dbel) == slice_of(sbel):
        return DIRECT_LINK, distance
    if distance == 0:
        delay = SAME_TILE
    else:
        delay = intercept + per_tile * distance

    # Block RAM and multiplier pins sit on tiles away from the bel location, so routes to them run longer.
    for cell in (driver[0], sink[0]):
        if design.cells[cell]["type"] in ("DP16KD", "MULT18X18D"):
            return delay + BLOCK_PIN, distance
    return delay, distance


# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

class Analysis:
    def __init__(self, design, frequencies, model, routed=None):
        self.design = design
        self.model = model
        self.routed = routed
        self.node_of = {}
        self.nodes = []
        self.edges = collections.defaultdict(list)
        self.clock_names = {}
        self.clock_period = {}
        self.build(frequencies)
        self.propagate()

    def node(self, cell, port):
        key = (cell, port)
        index = self.node_of.get(key)
        if index is None:
            index = len(self.nodes)
            self.node_of[key] = index
            self.nodes.append(key)
        return index

    def clock_of(self, cell, port, frequencies):
        bit = self.design.bit_of(cell, port)
        if bit in self.clock_names:
            return self.clock_names[bit]
        display, aliases, pll_frequency = self.design.clock_root(bit)
        frequency = None
        for alias in aliases:
            for kind in ("NET", "PORT"):
                if (kind, alias) in frequencies:
                    frequency = frequencies[(kind, alias)]
        if frequency is None and display in frequencies.get("override", {}):
            frequency = frequencies["override"][display]
        if frequency is None:
            frequency = pll_frequency
        if frequency is None:
            raise InputError("clock %s has no frequency constraint; give --clock %s=MHZ" % (display, display))
        self.clock_period[display] = 1000.0 / frequency
        self.clock_names[bit] = (display, tuple(aliases))
        return self.clock_names[bit]

    def build(self, frequencies):
        design = self.design
        self.launch = {}
        self.capture = {}
        self.async_ends = set()
        self.aliases = {}
        clock_pins = set()
        for name, timing in design.timing.items():
            for port, edge in timing.clocks.items():
                clock_pins.add((name, port))
            for port, (clock_port, delay) in timing.launch.items():
                clock, aliases = self.clock_of(name, clock_port, frequencies)
                self.aliases[clock] = aliases
                edge = timing.clocks[clock_port]
                self.launch[self.node(name, port)] = ((clock, edge), delay)
            for port, (clock_port, setup) in timing.capture.items():
                clock, aliases = self.clock_of(name, clock_port, frequencies)
                self.aliases[clock] = aliases
                edge = timing.clocks[clock_port]
                self.capture[self.node(name, port)] = ((clock, edge), setup)
            for port in timing.starts:
                self.launch[self.node(name, port)] = ((ASYNC, "posedge"), 0.0)
            for port in timing.ends:
                self.async_ends.add(self.node(name, port))
            for source, target, delay in timing.arcs:
                self.edges[self.node(name, source)].append((self.node(name, target), delay, None))

        # Net arcs, leaving out clock pins
        for bit, driver in design.driver.items():
            if driver[1] in design.timing[driver[0]].clocks:
                continue
            source = self.node(*driver)
            for sink in design.sinks.get(bit, []):
                if sink in clock_pins:
                    continue
                delay, distance = net_delay(design, driver, sink, self.model, self.routed)
                self.edges[source].append((self.node(*sink), delay, (bit, distance)))

    def propagate(self):
        count = len(self.nodes)
        incoming = [0] * count
        for source, targets in self.edges.items():
            for target, _, _ in targets:
                incoming[target] += 1
        self.arrival = [None] * count
        for index, (domain, delay) in self.launch.items():
            self.arrival[index] = {domain: (delay, None, None)}
        ready = [index for index in range(count) if incoming[index] == 0]
        done = 0
        while ready:
            source = ready.pop()
            done += 1
            times = self.arrival[source]
            for target, delay, net in self.edges.get(source, ()):
                incoming[target] -= 1
                if incoming[target] == 0:
                    ready.append(target)
                if times is None:
                    continue
                slot = self.arrival[target]
                if slot is None:
                    slot = self.arrival[target] = {}
                for domain, (time, _, _) in times.items():
                    total = time + delay
                    current = slot.get(domain)
                    if current is None or total > current[0]:
                        slot[domain] = (total, source, (delay, net))
        if done != count:
            raise InputError("combinational loop through %s" % self.describe_loop(incoming))

    # Every unfinished node has an unfinished predecessor, so walking backwards must close a loop.
    def describe_loop(self, incoming):
        remaining = {index for index in range(len(self.nodes)) if incoming[index] > 0}
        predecessor = {}
        for source, targets in self.edges.items():
            if source in remaining:
                for target, _, _ in targets:
                    if target in remaining:
                        predecessor[target] = source
        current = min(remaining)
        seen = {}
        path = []
        while current not in seen:
            seen[current] = len(path)
            path.append(current)
            current = predecessor[current]
        cycle = list(reversed(path[seen[current]:]))
        cells = []
        for index in cycle:
            cell = self.nodes[index][0]
            if not cells or cells[-1] != cell:
                cells.append(cell)
        return " -> ".join(cells[:8]) + (" ..." if len(cells) > 8 else "")

    def trace(self, index, domain):
        steps = []
        while index is not None:
            time, previous, how = self.arrival[index][domain]
            steps.append((index, time, how))
            index = previous
        steps.reverse()
        return steps

    def endpoints(self):
        results = collections.defaultdict(list)
        crossings = {}
        for index, ((clock, edge), setup) in self.capture.items():
            times = self.arrival[index]
            if not times:
                continue
            for (launch_clock, launch_edge), (time, _, _) in times.items():
                total = time + setup
                if launch_clock == clock:
                    fraction = 1.0 if launch_edge == edge else 0.5
                    slack = self.clock_period[clock] * fraction - total
                    results[clock].append((slack, total / fraction, index, (launch_clock, launch_edge), setup))
                else:
                    key = (launch_clock, clock)
                    crossings[key] = max(crossings.get(key, 0.0), total)
        for index in self.async_ends:
            for (launch_clock, _), (time, _, _) in (self.arrival[index] or {}).items():
                key = (launch_clock, ASYNC)
                crossings[key] = max(crossings.get(key, 0.0), time)
        return results, crossings


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def leaf_pattern(name):
    parts = name.split(".")
    leaf = re.sub(r"\[\d+\]", "[*]", parts[-1])
    leaf = re.sub(r"_\d+$", "", leaf)
    return ".".join(parts[:-1] + [leaf])


def hierarchy_prefix(name):
    parts = name.split(".")
    return ".".join(parts[:min(3, max(len(parts) - 1, 1))])


def rule(title, out):
    out.append("")
    out.append("=" * 100)
    out.append(title)
    out.append("=" * 100)


def nextpnr_fmax(path):
    with open(path) as handle:
        text = handle.read()
    blocks = []
    for chunk in re.split(r"\n\s*\n", text):
        found = {name.replace("$glbnet$", ""): float(value) for name, value in FMAX_LINE.findall(chunk)}
        if found:
            blocks.append((chunk, found))
    if not blocks:
        raise InputError("%s has no Max frequency lines" % path)
    placed = blocks[0][1]
    routed = None
    if "Routing complete" in text:
        after = text.split("Routing complete")[-1]
        found = {name.replace("$glbnet$", ""): float(value) for name, value in FMAX_LINE.findall(after)}
        routed = found or None
    return placed, routed


def lookup_clock(figures, clock, aliases):
    if figures is None:
        return None
    for name in (clock,) + tuple(alias.replace("$glbnet$", "") for alias in aliases):
        if name in figures:
            return figures[name]
    return None


def shorten(name, width=90):
    if len(name) <= width:
        return name
    half = (width - 3) // 2
    return name[:half] + "..." + name[-half:]


def format_path(analysis, steps, domain, setup, out):
    design = analysis.design
    out.append("    %8s %8s %5s  %-14s %-11s %s" % ("delay", "arrival", "tiles", "type", "pins", "cell or net"))
    previous_cell = None
    for position, (index, time, how) in enumerate(steps):
        cell, port = analysis.nodes[index]
        kind = design.cells[cell]["type"]
        if how is None:
            out.append("    %8.3f %8.3f %5s  %-14s %-11s %s" % (time, time, "", kind, "clk->" + port, shorten(cell)))
        elif how[1] is None:
            source_port = analysis.nodes[steps[position - 1][0]][1]
            out.append("    %8.3f %8.3f %5s  %-14s %-11s %s" % (how[0], time, "", kind,
                                                               source_port + "->" + port, shorten(cell)))
        else:
            bit, distance = how[1]
            out.append("    %8.3f %8.3f %5d  %-14s %-11s %s" % (how[0], time, distance, "net", "",
                                                               shorten(design.net_name(bit))))
        previous_cell = cell
    last = steps[-1][1]
    out.append("    %8.3f %8.3f %5s  %-14s %-11s %s" % (setup, last + setup, "", design.cells[previous_cell]["type"],
                                                       "setup " + analysis.nodes[steps[-1][0]][1], shorten(previous_cell)))


def report(args):
    library = CellLibrary(find_database(args.timing_database))
    design = Design(args.placed, library)

    frequencies = {}
    lpf = args.lpf or design.settings.get("input/lpf")
    if lpf:
        if not os.path.exists(lpf):
            raise InputError("constraint file %s not found; give --lpf" % lpf)
        frequencies.update(read_lpf(lpf))
    overrides = {}
    for item in args.clock:
        name, _, value = item.partition("=")
        overrides[name] = float(value)
    for name, value in overrides.items():
        frequencies[("NET", name)] = value
    frequencies["override"] = overrides

    model = (args.net_model[0], args.net_model[1]) if args.net_model else (NET_INTERCEPT, NET_PER_TILE)
    routed = read_sdf(args.sdf) if args.sdf else None
    analysis = Analysis(design, frequencies, model, routed)
    results, crossings = analysis.endpoints()

    placer = routed = None
    if args.nextpnr_log:
        placer, routed = nextpnr_fmax(args.nextpnr_log)

    out = []
    rule("placed_timing  %s" % args.placed, out)
    out.append("Cell delays: %s, speed grade %s" % (library.path, SPEED_GRADE))
    if routed is None:
        out.append("Net delay: %.3f + %.4f ns per tile of Manhattan distance, %.3f ns within a tile, "
                   "carry link %.3f ns, LUT to own flop %.3f ns, %.3f ns added at block RAM and multiplier pins"
                   % (model[0], model[1], SAME_TILE, CARRY_LINK, DIRECT_LINK, BLOCK_PIN))
    else:
        out.append("Net delay: routed, from %s" % args.sdf)
    out.append("Cells %d, timing pins %d" % (len(design.cells), len(analysis.nodes)))

    # Per-clock summary
    rule("Clocks", out)
    header = "%-28s %8s %9s %9s %10s %9s" % ("clock", "target", "estimate", "worst ns", "failing", "endpoints")
    if placer:
        header += " %9s %9s" % ("placer", "routed")
    out.append(header)
    clocks = sorted(analysis.clock_period, key=lambda name: min((row[0] for row in results[name]), default=0.0))
    for clock in clocks:
        rows = results.get(clock, [])
        target = 1000.0 / analysis.clock_period[clock]
        if rows:
            worst = max(row[1] for row in rows)
            fmax = "%9.2f" % (1000.0 / worst)
            slack = "%9.3f" % min(row[0] for row in rows)
        else:
            fmax, slack = "%9s" % "no paths", "%9s" % "-"
        failing = sum(1 for row in rows if row[0] < 0)
        line = "%-28s %8.2f %s %s %10d %9d" % (clock, target, fmax, slack, failing, len(rows))
        if placer:
            aliases = analysis.aliases.get(clock, ())
            values = [lookup_clock(figures, clock, aliases) for figures in (placer, routed)]
            line += "".join(" %9s" % ("%.2f" % value if value is not None else "-") for value in values)
        out.append(line)

    rule("Largest delay between domains (ns)", out)
    for (source, target), delay in sorted(crossings.items()):
        out.append("%-28s -> %-28s %8.3f" % (source, target, delay))

    # Trace every failing endpoint and enough others to fill the path groups
    traced = {}
    for clock in clocks:
        rows = sorted(results.get(clock, []), key=lambda row: row[0])
        groups = collections.OrderedDict()
        prefixes = collections.Counter()
        sources = collections.Counter()
        for slack, needed, index, domain, setup in rows:
            if slack >= 0 and len(groups) >= args.paths:
                break
            steps = analysis.trace(index, domain)
            start = analysis.nodes[steps[0][0]][0]
            end = analysis.nodes[index][0]
            if slack < 0:
                prefixes[hierarchy_prefix(start)] += 1
                sources[design.src(start).split(":")[0]] += 1
            shape = [design.cells[analysis.nodes[step[0]][0]]["type"] for step in steps if step[2] is None or step[2][1] is None]
            collapsed = tuple(kind for position, kind in enumerate(shape) if position == 0 or kind != shape[position - 1])
            signature = (leaf_pattern(start), leaf_pattern(end), collapsed)
            if signature in groups:
                groups[signature][1] += 1
            elif len(groups) < args.paths:
                groups[signature] = [(slack, steps, domain, setup, start, end), 1]
        traced[clock] = (groups, prefixes, sources)

    rule("Failing endpoints by source hierarchy (first three name components)", out)
    for clock in clocks:
        groups, prefixes, sources = traced[clock]
        if not prefixes:
            continue
        out.append("%s" % clock)
        for prefix, count in prefixes.most_common(args.prefixes):
            out.append("    %7d  %s" % (count, prefix))
        if len(prefixes) > args.prefixes:
            out.append("    %7d  in %d other prefixes" % (sum(prefixes.values()) - sum(
                count for _, count in prefixes.most_common(args.prefixes)), len(prefixes) - args.prefixes))
    rule("Failing endpoints by source file of the start cell", out)
    for clock in clocks:
        groups, prefixes, sources = traced[clock]
        if not sources:
            continue
        out.append("%s" % clock)
        for source, count in sources.most_common(args.prefixes):
            out.append("    %7d  %s" % (count, source))

    for clock in clocks:
        groups, prefixes, sources = traced[clock]
        rule("Worst paths of %s (period %.3f ns), buses counted once" % (clock, analysis.clock_period[clock]), out)
        for rank, (signature, ((slack, steps, domain, setup, start, end), members)) in enumerate(groups.items(), 1):
            out.append("")
            out.append("%2d  slack %.3f ns, %d endpoints of this shape%s" % (
                rank, slack, members, "" if domain[1] == "posedge" else ", launched on the falling edge"))
            out.append("    from %s" % start)
            out.append("         %s" % design.src(start))
            out.append("    to   %s" % end)
            out.append("         %s" % design.src(end))
            format_path(analysis, steps, domain, setup, out)
    print("\n".join(out))


# ------------------------------------------------------------------------------
# Net delay fit against a routed netlist
# ------------------------------------------------------------------------------

SDF_INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([^)]*)\)\s*\(([^)]*)\)")


def split_pin(text):
    position = max(index for index, char in enumerate(text) if char == "/" and (index == 0 or text[index - 1] != "\\"))
    return text[:position].replace("\\", ""), text[position + 1:].replace("\\", "")


def read_sdf(path):
    arcs = {}
    with open(path) as handle:
        for match in SDF_INTERCONNECT.finditer(handle.read()):
            source, sink = split_pin(match.group(1)), split_pin(match.group(2))
            arcs[(source, sink)] = max(float(field.split(":")[-1]) for field in (match.group(3), match.group(4))) / 1000.0
    if not arcs:
        raise InputError("%s has no INTERCONNECT entries" % path)
    return arcs


def linear_fit(rows):
    count = len(rows)
    mean_x = sum(x for x, _ in rows) / count
    mean_y = sum(y for _, y in rows) / count
    slope = sum((x - mean_x) * (y - mean_y) for x, y in rows) / sum((x - mean_x) ** 2 for x, _ in rows)
    return mean_y - slope * mean_x, slope


def error_line(name, rows, predict):
    errors = [predict(x) - y for x, y in rows]
    rms = (sum(error * error for error in errors) / len(errors)) ** 0.5
    relative = sum(abs(error) for error in errors) / sum(y for _, y in rows)
    return "%-22s %6d %9.3f %9.3f %+9.3f %+9.3f %8.1f%%" % (
        name, len(rows), sum(y for _, y in rows) / len(rows), rms, sum(errors) / len(errors),
        max(errors, key=abs), 100.0 * relative)


def fit(args):
    cells = {}
    places = {}
    arcs = {}
    for routed, sdf in zip(args.routed, args.sdf):
        with open(routed) as handle:
            _, module = top_module(json.load(handle))
        for name, cell in module["cells"].items():
            place = location(name, cell)
            if place is None:
                raise InputError("%s is not placed" % routed)
            cells[(routed, name)] = cell
            places[(routed, name)] = place
        for ((source, source_port), (sink, sink_port)), delay in read_sdf(sdf).items():
            arcs[((routed, source), source_port), ((routed, sink), sink_port)] = delay

    # Routing steps of the reported critical paths must agree with the SDF
    for routed, report in zip(args.routed, args.report):
        with open(report) as handle:
            paths = json.load(handle).get("critical_paths")
        if not paths:
            raise InputError("%s has no critical paths" % report)
        largest = 0.0
        compared = 0
        for path in paths:
            for step in path["path"]:
                if step["type"] != "routing":
                    continue
                key = (((routed, step["from"]["cell"]), step["from"]["port"]),
                       ((routed, step["to"]["cell"]), step["to"]["port"]))
                if key not in arcs:
                    raise InputError("report arc %s -> %s is not in the SDF" % (key[0][0][1], key[1][0][1]))
                largest = max(largest, abs(arcs[key] - step["delay"]))
                compared += 1
        print("report check %s: %d routed arcs, largest difference from the SDF %.4f ns" % (report, compared, largest))

    classes = collections.defaultdict(list)
    for ((source, source_port), (sink, sink_port)), delay in arcs.items():
        kinds = (cells[source]["type"], cells[sink]["type"])
        if kinds[0] == "DCCA" or sink_port.startswith("CLK") or sink_port == "WCK":
            continue
        (sx, sy, sbel), (tx, ty, tbel) = places[source], places[sink]
        distance = abs(sx - tx) + abs(sy - ty)
        if source_port == "FCO" and sink_port == "FCI":
            classes["carry"].append((distance, delay))
        elif sink_port in ("FXA", "FXB"):
            classes["wide mux"].append((distance, delay))
        elif source_port == "F" and sink_port == "DI" and distance == 0 and slice_of(sbel) == slice_of(tbel):
            classes["direct"].append((distance, delay))
        elif "TRELLIS_IO" in kinds:
            classes["io"].append((distance, delay))
        elif "DP16KD" in kinds or "MULT18X18D" in kinds:
            classes["block pin"].append((distance, delay))
        elif distance == 0:
            classes["same tile"].append((distance, delay))
        else:
            classes["between tiles"].append((distance, delay))

    between = classes["between tiles"]
    if len(between) < 20 or not classes["same tile"]:
        raise InputError("too few routed arcs to fit (%d between tiles)" % len(between))
    intercept, slope = linear_fit(between)
    same_tile = sum(y for _, y in classes["same tile"]) / len(classes["same tile"])
    fabric = between + classes["same tile"]
    plain_intercept, plain_slope = linear_fit(fabric)

    def model(x):
        return same_tile if x == 0 else intercept + slope * x

    print("fit: %.4f + %.5f ns per tile between tiles (%d arcs, %d to %d tiles), %.4f ns in one tile (%d arcs)"
          % (intercept, slope, len(between), min(x for x, _ in between), max(x for x, _ in between),
             same_tile, len(classes["same tile"])))
    print("single line over both: %.4f + %.5f ns per tile" % (plain_intercept, plain_slope))
    print("%-22s %6s %9s %9s %9s %9s %9s" % ("arcs", "count", "mean ns", "rms err", "mean err", "worst", "rel err"))
    print(error_line("fabric, fitted model", fabric, model))
    print(error_line("fabric, single line", fabric, lambda x: plain_intercept + plain_slope * x))
    for name in ("block pin", "io"):
        if classes.get(name):
            print(error_line(name + ", fitted model", classes[name], model))
    if classes.get("block pin"):
        offset = sum(y - model(x) for x, y in classes["block pin"]) / len(classes["block pin"])
        print(error_line("block pin, %+.3f ns" % offset, classes["block pin"], lambda x: model(x) + offset))
    for low, high in ((0, 0), (1, 5), (6, 20), (21, 60), (61, 400)):
        rows = [(x, y) for x, y in fabric if low <= x <= high]
        if rows:
            print(error_line("  tiles %d to %d" % (low, high), rows, model))
    for name in ("carry", "direct", "wide mux"):
        rows = classes.get(name, [])
        if rows:
            print("%-22s %6d arcs, mean %.4f ns, largest %.4f ns" % (
                name, len(rows), sum(y for _, y in rows) / len(rows), max(y for _, y in rows)))


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def find_database(given):
    for root in ([given] if given else []) + list(TIMING_DATABASES):
        if os.path.isdir(os.path.join(root, "ECP5", "timing")):
            return root
    raise InputError("no Trellis database found; give --timing-database")


def main():
    parser = argparse.ArgumentParser(description="timing estimate of a placed ECP5 netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    estimate = commands.add_parser("report", help="estimate timing of a placed netlist")
    estimate.add_argument("placed", help="nextpnr JSON written after placement")
    estimate.add_argument("--lpf", help="constraint file, default from the netlist settings")
    estimate.add_argument("--clock", action="append", default=[], metavar="NAME=MHZ",
                          help="frequency of a clock without a constraint")
    estimate.add_argument("--nextpnr-log", help="nextpnr log to compare Fmax against")
    estimate.add_argument("--paths", type=int, default=20, help="path groups per clock")
    estimate.add_argument("--prefixes", type=int, default=12, help="hierarchy rows per clock")
    estimate.add_argument("--net-model", type=float, nargs=2, metavar=("INTERCEPT", "PER_TILE"))
    estimate.add_argument("--sdf", help="use the routed net delays of this SDF instead of the model")
    estimate.add_argument("--timing-database", help="Trellis database root")

    fitting = commands.add_parser("fit", help="fit the net delay model to a routed netlist")
    fitting.add_argument("--routed", required=True, action="append", help="nextpnr JSON written after routing")
    fitting.add_argument("--sdf", required=True, action="append", help="SDF written by nextpnr for that netlist")
    fitting.add_argument("--report", required=True, action="append", help="nextpnr --report JSON of that run")

    args = parser.parse_args()
    if args.command == "fit" and not len(args.routed) == len(args.sdf) == len(args.report):
        parser.error("give one --sdf and one --report per --routed")
    try:
        if args.command == "report":
            report(args)
        else:
            fit(args)
    except InputError as error:
        print("placed_timing: error: %s" % error, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
