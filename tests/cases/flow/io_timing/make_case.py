#!/usr/bin/env python3
# ==============================================================================
# make_case.py             Synthetic routed pins for the I/O timing check
# ==============================================================================

import argparse
import json
import os

WIDTHS = {
    "sdram_clk": 1, "sdram_cke": 1, "sdram_cs_n": 1, "sdram_ras_n": 1, "sdram_cas_n": 1,
    "sdram_we_n": 1, "sdram_ba": 2, "sdram_a": 13, "sdram_dqm": 4, "sdram_dq": 32,
    "rgmii_txc": 1, "rgmii_tx_ctl": 1, "rgmii_txd": 4,
    "rgmii_rxc": 1, "rgmii_rx_ctl": 1, "rgmii_rxd": 4, "uart_rx": 1,
}
VARIANTS = ("good", "slow_enable", "fabric_enable", "fabric_register", "skew", "receive_skew",
            "wrong_clock", "missing_arc", "bad_line", "unrouted", "fabric_input")


class Case:
    def __init__(self):
        self.next_bit = 2
        self.cells = {}
        self.netnames = {}
        self.ports = {}
        self.arcs = {}
        self.paths = {}
        self.settings = {"route": "00000000000000000000000000000001", "arch.speed": "8"}

    def net(self, name):
        bit = self.next_bit
        self.next_bit += 1
        self.netnames[name] = {"hide_name": 0, "bits": [bit], "attributes": {"ROUTING": "X0/Y0/wire;;1"}}
        return bit

    def cell(self, name, kind, inputs, outputs, parameters=None, place="X1/Y1/SLICEA"):
        directions = {port: "input" for port in inputs}
        directions.update({port: "output" for port in outputs})
        connections = dict(inputs)
        connections.update(outputs)
        self.cells[name] = {"type": kind, "parameters": parameters or {},
                            "attributes": {"NEXTPNR_BEL": place}, "port_directions": directions,
                            "connections": {port: [bit] for port, bit in connections.items()}}

    def wire(self, source, sink, delay):
        self.arcs[(source, sink)] = delay

    def flop(self, name, clock, delay=0.36):
        q = self.net(name + "_q")
        self.cell(name, "TRELLIS_FF", {"CLK": clock}, {"Q": q})
        self.paths[(name, "CLK", "Q")] = delay
        return q


def build():
    case = Case()

    # Constants
    vcc, gnd = case.net("vcc"), case.net("gnd")
    case.cell("$PACKER_VCC", "TRELLIS_COMB", {}, {"F": vcc})
    case.cell("$PACKER_GND", "TRELLIS_COMB", {}, {"F": gnd})

    # Clocks
    clk25 = case.net("clk25")
    case.cell("pll_sys", "EHXPLLL", {"CLKI": clk25}, {"CLKOP": case.net("mem_clk")})
    case.cell("pll_eth", "EHXPLLL", {"CLKI": clk25},
              {"CLKOP": case.net("eth_tx_clk"), "CLKOS": case.net("eth_tx_clk90")})
    clock_nets = {}
    for clock, source in (("mem_clk", ("pll_sys", "CLKOP")), ("eth_tx_clk", ("pll_eth", "CLKOP")),
                          ("eth_tx_clk90", ("pll_eth", "CLKOS"))):
        clock_nets[clock] = case.net("$glbnet$" + clock)
        buffer = "$gbuf$" + clock
        case.cell(buffer, "DCCA", {"CLKI": case.netnames[clock]["bits"][0]}, {"CLKO": clock_nets[clock]})
        case.wire(source, (buffer, "CLKI"), 0.15)
        case.paths[(buffer, "CLKI", "CLKO")] = 0.0

    # Ports and pads
    for port, width in WIDTHS.items():
        direction = "input" if "rx" in port else "inout" if port == "sdram_dq" else "output"
        bits = [case.net(port if width == 1 else "%s[%d]" % (port, index)) for index in range(width)]
        case.ports[port] = {"direction": direction, "bits": bits}

    def pad(port, index, **pins):
        bit = case.ports[port]["bits"][index]
        name = "%s_TRELLIS_IO_B_%d" % (port, index)
        inputs = {"B": bit}
        outputs = {}
        for pin, value in pins.items():
            (outputs if pin == "O" else inputs)[pin] = value
        case.cell(name, "TRELLIS_IO", inputs, outputs, {"DIR": "BIDIR"}, "X0/Y%d/PIOA" % (10 + index))
        return name

    receive_pad_out = case.net("rgmii_rxc_pad")
    pad("rgmii_rxc", 0, O=receive_pad_out)
    case.cell("$gbuf$rgmii_rxc", "DCCA", {"CLKI": receive_pad_out}, {"CLKO": case.net("$glbnet$rgmii_rxc")})
    case.wire(("rgmii_rxc_TRELLIS_IO_B_0", "O"), ("$gbuf$rgmii_rxc", "CLKI"), 0.25)
    case.paths[("$gbuf$rgmii_rxc", "CLKI", "CLKO")] = 0.0
    clock_nets["rgmii_rxc"] = case.netnames["$glbnet$rgmii_rxc"]["bits"][0]

    # Output enable of DQ, the controller's register and an inverter
    oe_q = case.flop("phy_dq_oe", clock_nets["mem_clk"])
    release = case.net("u_dq_release.d_LUT4_Z_F")
    case.cell("u_dq_release.d_LUT4_Z", "TRELLIS_COMB", {"A": oe_q}, {"F": release})
    case.wire(("phy_dq_oe", "Q"), ("u_dq_release.d_LUT4_Z", "A"), 0.6)
    case.paths[("u_dq_release.d_LUT4_Z", "A", "F")] = 0.17

    for port, width in WIDTHS.items():
        if port == "rgmii_rxc":
            continue
        clock = "eth_tx_clk90" if port == "rgmii_txc" else "eth_tx_clk" if "rgmii_t" in port else \
            "rgmii_rxc" if "rgmii_r" in port else "mem_clk"
        for index in range(width):
            logic = "%s_TRELLIS_IO_B_%d$IOL" % (port, index)
            pad_name = "%s_TRELLIS_IO_B_%d" % (port, index)
            place = "X0/Y%d/IOLOGICA" % (10 + index)
            if port == "uart_rx":
                pad_out = case.net(pad_name + "_o")
                pad(port, index, O=pad_out)
                case.cell(logic, "IOLOGIC", {"CLK": clock_nets[clock], "PADDI": pad_out},
                          {"INFF": case.net(logic + "_inff")},
                          {"MODE": "IREG_OREG", "FF.INREGMODE": "FF"}, place)
                case.wire((pad_name, "O"), (logic, "PADDI"), 0.05)
            elif "rgmii_r" in port:
                pad_out = case.net(pad_name + "_o")
                pad(port, index, O=pad_out)
                case.cell(logic, "IOLOGIC", {"CLK": clock_nets[clock], "PADDI": pad_out},
                          {"RXDATA0": case.net(logic + "_q0"), "RXDATA1": case.net(logic + "_q1")},
                          {"MODE": "IDDRX1_ODDRX1"}, place)
                case.wire((pad_name, "O"), (logic, "PADDI"), 0.05)
            else:
                to_pad = case.net(logic + "_ioldo")
                ddr = port in ("sdram_clk", "sdram_dq") or "rgmii" in port
                if port in ("sdram_clk", "rgmii_txc"):
                    data = {"TXDATA0": vcc if port == "rgmii_txc" else gnd,
                            "TXDATA1": gnd if port == "rgmii_txc" else vcc}
                    drivers = {"TXDATA0": ("$PACKER_VCC" if port == "rgmii_txc" else "$PACKER_GND", "F"),
                               "TXDATA1": ("$PACKER_GND" if port == "rgmii_txc" else "$PACKER_VCC", "F")}
                else:
                    launch = "%s_launch_%d" % (port, index)
                    q = case.flop(launch, clock_nets[clock])
                    data = {"TXDATA0": q, "TXDATA1": q} if ddr else {"TXDATA0": q}
                    drivers = {pin: (launch, "Q") for pin in data}
                inputs = {"CLK": clock_nets[clock]}
                inputs.update(data)
                outputs = {"IOLDO": to_pad}
                parameters = {"MODE": "IDDRX1_ODDRX1"} if ddr else \
                    {"MODE": "IREG_OREG", "OUTREG.OUTREGMODE": "FF"}
                if port == "sdram_dq":
                    pad_out = case.net(pad_name + "_o")
                    to_tristate = case.net(logic + "_iolto")
                    inputs["PADDI"] = pad_out
                    inputs["TSDATA0"] = release
                    outputs["INFF"] = case.net(logic + "_inff")
                    outputs["IOLTO"] = to_tristate
                    parameters["FF.INREGMODE"] = "FF"
                    parameters["TSREG.OUTREGMODE"] = "FF"
                    pad(port, index, IOLDO=to_pad, IOLTO=to_tristate, O=pad_out)
                    case.wire((pad_name, "O"), (logic, "PADDI"), 0.05)
                    case.wire(("u_dq_release.d_LUT4_Z", "F"), (logic, "TSDATA0"), 3.0 + 0.03 * index)
                else:
                    pad(port, index, IOLDO=to_pad)
                case.cell(logic, "IOLOGIC", inputs, outputs, parameters, place)
                for pin, driver in drivers.items():
                    case.wire(driver, (logic, pin), 1.0 + 0.01 * index)
            case.wire(("$gbuf$" + clock, "CLKO"), (logic, "CLK"), 0.0)
    return case


def mutate(case, variant):
    if variant == "slow_enable":
        case.arcs[(("u_dq_release.d_LUT4_Z", "F"), ("sdram_dq_TRELLIS_IO_B_7$IOL", "TSDATA0"))] = 9.5
    elif variant == "fabric_enable":
        # The inverter drives T of every pad, as with the enable register in a slice
        for index in range(WIDTHS["sdram_dq"]):
            logic = case.cells["sdram_dq_TRELLIS_IO_B_%d$IOL" % index]
            pad = case.cells["sdram_dq_TRELLIS_IO_B_%d" % index]
            release = logic["connections"].pop("TSDATA0")
            del logic["port_directions"]["TSDATA0"], logic["parameters"]["TSREG.OUTREGMODE"]
            del logic["connections"]["IOLTO"], logic["port_directions"]["IOLTO"]
            del pad["connections"]["IOLTO"], pad["port_directions"]["IOLTO"]
            pad["connections"]["T"] = release
            pad["port_directions"]["T"] = "input"
            delay = case.arcs.pop((("u_dq_release.d_LUT4_Z", "F"), ("sdram_dq_TRELLIS_IO_B_%d$IOL" % index,
                                                                      "TSDATA0")))
            case.arcs[(("u_dq_release.d_LUT4_Z", "F"), ("sdram_dq_TRELLIS_IO_B_%d" % index, "T"))] = delay
    elif variant == "fabric_register":
        logic = case.cells.pop("sdram_a_TRELLIS_IO_B_3$IOL")
        pad = case.cells["sdram_a_TRELLIS_IO_B_3"]
        q = logic["connections"]["TXDATA0"]
        del pad["connections"]["IOLDO"], pad["port_directions"]["IOLDO"]
        pad["connections"]["I"] = q
        pad["port_directions"]["I"] = "input"
        case.arcs = {key: value for key, value in case.arcs.items() if key[1][0] != "sdram_a_TRELLIS_IO_B_3$IOL"}
    elif variant == "skew":
        case.arcs[(("$gbuf$mem_clk", "CLKO"), ("sdram_dq_TRELLIS_IO_B_20$IOL", "CLK"))] = 0.45
    elif variant == "receive_skew":
        case.arcs[(("rgmii_rxc_TRELLIS_IO_B_0", "O"), ("$gbuf$rgmii_rxc", "CLKI"))] = 0.9
    elif variant == "wrong_clock":
        case.cells["rgmii_txd_TRELLIS_IO_B_2$IOL"]["connections"]["CLK"] = \
            case.netnames["$glbnet$eth_tx_clk90"]["bits"]
        del case.arcs[(("$gbuf$eth_tx_clk", "CLKO"), ("rgmii_txd_TRELLIS_IO_B_2$IOL", "CLK"))]
        case.arcs[(("$gbuf$eth_tx_clk90", "CLKO"), ("rgmii_txd_TRELLIS_IO_B_2$IOL", "CLK"))] = 0.0
    elif variant == "missing_arc":
        del case.arcs[(("sdram_we_n_launch_0", "Q"), ("sdram_we_n_TRELLIS_IO_B_0$IOL", "TXDATA0"))]
    elif variant == "unrouted":
        case.settings["route"] = "00000000000000000000000000000000"
    elif variant == "fabric_input":
        # The receive register left in a slice, behind the pad's net
        logic = case.cells.pop("uart_rx_TRELLIS_IO_B_0$IOL")
        pad_out = logic["connections"]["PADDI"]
        case.cell("uart_rx_register", "TRELLIS_FF", {"CLK": logic["connections"]["CLK"][0], "DI": pad_out[0]},
                  {"Q": logic["connections"]["INFF"][0]})
        case.arcs = {key: value for key, value in case.arcs.items() if key[1][0] != "uart_rx_TRELLIS_IO_B_0$IOL"}


def escape(name):
    return name.replace("$", "\\$").replace("[", "\\[").replace("]", "\\]")


def delay_text(delay):
    picoseconds = int(round(delay * 1000))
    low = int(round(picoseconds * 0.9))
    return "(%d:%d:%d) (%d:%d:%d)" % (low, picoseconds, picoseconds, low, picoseconds, picoseconds)


def write(case, directory, variant):
    os.makedirs(directory, exist_ok=True)
    module = {"attributes": {"top": "00000000000000000000000000000001"}, "settings": case.settings,
              "ports": case.ports, "cells": case.cells, "netnames": case.netnames}
    with open(os.path.join(directory, "routed.json"), "w") as handle:
        json.dump({"creator": "make_case.py", "modules": {"top": module}}, handle, indent=1)

    lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (DESIGN "top")', "  (TIMESCALE 1ps)",
             "  (CELL", '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
    for ((source, source_port), (sink, sink_port)), delay in sorted(case.arcs.items()):
        lines.append("        (INTERCONNECT %s/%s %s/%s %s)" % (
            escape(source), source_port, escape(sink), sink_port, delay_text(delay)))
    lines += ["      )", "    )", "    )"]
    by_cell = {}
    for (cell, source, target), delay in sorted(case.paths.items()):
        by_cell.setdefault(cell, []).append((source, target, delay))
    for cell, paths in sorted(by_cell.items()):
        lines += ["  (CELL", '    (CELLTYPE "%s")' % case.cells[cell]["type"], "    (INSTANCE %s)" % escape(cell),
                  "    (DELAY", "      (ABSOLUTE"]
        lines += ["        (IOPATH %s %s %s)" % (source, target, delay_text(delay)) for source, target, delay in paths]
        lines += ["      )", "    )", "    )"]
    lines.append(")")
    if variant == "bad_line":
        lines = [line.replace("(INTERCONNECT phy_dq_oe/Q", "(INTERCONNECT phy_dq_oe/Q ?")
                 for line in lines]
    with open(os.path.join(directory, "routed.sdf"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write a synthetic routed netlist and SDF")
    parser.add_argument("--variant", choices=VARIANTS, default="good")
    parser.add_argument("directory")
    args = parser.parse_args()
    case = build()
    mutate(case, args.variant)
    write(case, args.directory, args.variant)


if __name__ == "__main__":
    main()
