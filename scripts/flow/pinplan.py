#!/usr/bin/env python3
# ==============================================================================
# pinplan.py               Board pin plan to LPF and pin table
# ==============================================================================

import argparse
import json
import os
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/%s/iodb.json" % DEVICE

VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5"}
BANK_VCCIO = {0: None, 1: None, 2: "2.5", 3: None, 4: None, 6: "3.3", 7: "3.3", 8: "3.3"}

# ------------------------------------------------------------------------------
# Board signals
# ------------------------------------------------------------------------------
#
# Each group lists its ports in placement order, the I/O standard, an optional
# fixed pin per port, and the pin pool it draws from. A pool is a list of
# (bank, DQS group or None), tried in order.

def bus(name, width):
    return ["%s[%d]" % (name, index) for index in range(width)]


def lane(index):
    return bus("sdram_dq", 32)[8 * index:8 * index + 8] + ["sdram_dqm[%d]" % index]


GROUPS = [
    {"name": "Oscillator", "ports": ["clk25"], "standard": "LVCMOS33",
     "fixed": {"clk25": "W2"}, "function": {"clk25": "LLC_GPLL0T_IN"}},
    {"name": "Flash", "standard": "LVCMOS33",
     "ports": ["flash_cs_n", "flash_mosi", "flash_miso", "flash_wp_n", "flash_hold_n"],
     "function": {"flash_cs_n": "CSSPIN", "flash_mosi": "MOSI", "flash_miso": "MISO",
                  "flash_wp_n": "D2/IO2", "flash_hold_n": "D3/IO3"}},
    {"name": "RGMII receive", "standard": "LVCMOS25",
     "ports": ["rgmii_rxc", "rgmii_rx_ctl"] + bus("rgmii_rxd", 4),
     "function": {"rgmii_rxc": "PCLKT2_0"}, "pool": [(2, "RDQ41")]},
    {"name": "RGMII transmit", "standard": "LVCMOS25",
     "ports": ["rgmii_txc", "rgmii_tx_ctl"] + bus("rgmii_txd", 4), "pool": [(2, "RDQ17")]},
    {"name": "PHY management", "standard": "LVCMOS25",
     "ports": ["phy_mdc", "phy_mdio", "phy_reset_n", "phy_int_n"],
     "pool": [(2, "RDQ17"), (2, "RDQ41")]},
    {"name": "SDRAM lane 0", "standard": "LVCMOS33", "ports": lane(0), "pool": [(6, "LDQ89")]},
    {"name": "SDRAM lane 1", "standard": "LVCMOS33", "ports": lane(1), "pool": [(6, "LDQ77")]},
    {"name": "SDRAM lane 2", "standard": "LVCMOS33", "ports": lane(2), "pool": [(6, "LDQ53")]},
    {"name": "SDRAM lane 3", "standard": "LVCMOS33", "ports": lane(3), "pool": [(7, "LDQ41")]},
    {"name": "SDRAM command", "standard": "LVCMOS33",
     "ports": ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n",
               "sdram_we_n"] + bus("sdram_ba", 2) + bus("sdram_a", 13),
     "pool": [(7, "LDQ17"), (7, "LDQ41"), (6, "LDQ53"), (6, "LDQ77"), (6, "LDQ89")]},
    {"name": "Console", "standard": "LVCMOS33",
     "ports": ["reset_n", "uart_tx", "uart_rx"] + bus("led", 4),
     "pool": [(7, "LDQ17"), (7, "LDQ41"), (6, "LDQ53"), (6, "LDQ77"), (6, "LDQ89")]},
]

# Special pins are taken last, so they stay free for later clocks and VREF.
SPECIAL_ORDER = ("", "GR_PCLK", "PCLKC", "PCLKT", "GPLL", "VREF")

INPUTS = {"clk25", "reset_n", "uart_rx", "rgmii_rxc", "rgmii_rx_ctl", "phy_int_n",
          "flash_miso"} | set(bus("rgmii_rxd", 4))
BIDIRECTIONAL = {"phy_mdio"} | set(bus("sdram_dq", 32))
CLOCKS = [("PORT", "clk25", 25.0), ("NET", "mem_clk", 100.0), ("NET", "tile_clk", 50.0),
          ("NET", "eth_tx_clk", 125.0), ("NET", "eth_tx_clk90", 125.0),
          ("PORT", "rgmii_rxc", 125.0)]


# ------------------------------------------------------------------------------
# Device pins
# ------------------------------------------------------------------------------

def load_pins(iodb_file):
    with open(iodb_file) as handle:
        iodb = json.load(handle)
    metadata = {(item["row"], item["col"], item["pio"]): item for item in iodb["pio_metadata"]}
    pins = {}
    for pin, location in iodb["packages"][PACKAGE].items():
        item = metadata[(location["row"], location["col"], location["pio"])]
        pins[pin] = {"pin": pin, "bank": item["bank"], "function": item.get("function", ""),
                     "dqs": item.get("dqs", ""), "row": location["row"],
                     "col": location["col"], "pio": location["pio"]}
    return pins


def special_rank(pin):
    function = pin["function"]
    if not function:
        return 0
    for rank, marker in enumerate(SPECIAL_ORDER):
        if marker and marker in function:
            return rank
    return len(SPECIAL_ORDER)


def dqs_group(name):
    # LDQS89 and LDQSN89 are the strobe pins of group LDQ89.
    return name.replace("DQSN", "DQ").replace("DQS", "DQ")


def function_matches(pin, wanted):
    return wanted in pin["function"].split("/") or pin["function"] == wanted


def plan(pins):
    used = {}
    assignment = {}
    for group in GROUPS:
        fixed = group.get("fixed", {})
        wanted_function = group.get("function", {})
        for port in group["ports"]:
            if port in fixed:
                choice = fixed[port]
            elif port in wanted_function:
                matches = [name for name, pin in pins.items()
                           if function_matches(pin, wanted_function[port]) and name not in used]
                if len(matches) != 1:
                    raise SystemExit("pinplan: %d free pins with function %s for %s"
                                     % (len(matches), wanted_function[port], port))
                choice = matches[0]
            else:
                candidates = []
                for order, (bank, dqs) in enumerate(group["pool"]):
                    candidates += [(special_rank(pin), order, pin["row"], pin["col"],
                                    pin["pio"], name) for name, pin in pins.items()
                                   if pin["bank"] == bank and name not in used and
                                   dqs_group(pin["dqs"]) == dqs_group(dqs)]
                if not candidates:
                    raise SystemExit("pinplan: no free pin for %s" % port)
                choice = min(candidates)[-1]
            if choice in used:
                raise SystemExit("pinplan: %s wanted by %s and %s" % (choice, used[choice], port))
            used[choice] = port
            assignment[port] = {"pin": choice, "standard": group["standard"],
                                "group": group["name"]}
    return assignment


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

def direction(port):
    if port in INPUTS:
        return "input"
    if port in BIDIRECTIONAL:
        return "inout"
    return "output"


def write_lpf(path, assignment, pins):
    lines = ["# " + "=" * 78,
             "# starboard.lpf            Pins, I/O standards and clocks of the board",
             "# " + "=" * 78,
             "# Generated by scripts/flow/pinplan.py from the Trellis database. Do not edit.",
             "",
             "BLOCK RESETPATHS;",
             "BLOCK ASYNCPATHS;",
             "SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON MASTER_SPI_PORT=DISABLE "
             "SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;",
             "",
             "# Clocks"]
    for kind, name, frequency in CLOCKS:
        lines.append('FREQUENCY %-4s "%s" %.1f MHz;' % (kind, name, frequency))
    group = None
    for port, item in assignment.items():
        if item["group"] != group:
            group = item["group"]
            lines += ["", "# %s" % group]
        pin = pins[item["pin"]]
        lines.append('LOCATE COMP "%s" SITE "%s";' % (port, item["pin"]))
        attributes = "IO_TYPE=%s" % item["standard"]
        # Trellis sets DRIVE on 3.3 V pins only.
        if direction(port) != "input":
            attributes += " DRIVE=8" if item["standard"] == "LVCMOS33" else ""
            attributes += " SLEWRATE=FAST" if pin["bank"] != 8 else ""
        lines.append('IOBUF PORT "%s" %s;' % (port, attributes))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(path, assignment, pins):
    rows = []
    for port, item in assignment.items():
        pin = pins[item["pin"]]
        rows.append((port, direction(port), item["pin"], str(pin["bank"]),
                     VCCIO[item["standard"]], item["standard"], pin["function"] or "-"))
    header = ("Port", "Direction", "Pin", "Bank", "VCCIO", "I/O standard", "Pin function")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    text = [".. " + "=" * 76,
            ".. pinout.rst  Pin table of the board",
            ".. " + "=" * 76,
            ".. Generated by scripts/flow/pinplan.py from the Trellis database. Do not edit.",
            "",
            "The pin assignment of the %s in the %s package is listed below. "
            "Bank 2 is supplied at 2.5 V, banks 6, 7 and 8 at 3.3 V." % (DEVICE, PACKAGE),
            "", rule, line(header), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="generate the board pin plan")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--json", help="also write the assignment as JSON")
    args = parser.parse_args()

    pins = load_pins(args.iodb)
    assignment = plan(pins)
    write_lpf(args.lpf, assignment, pins)
    write_table(args.table, assignment, pins)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({port: dict(item, bank=pins[item["pin"]]["bank"])
                       for port, item in assignment.items()}, handle, indent=1)
    print("pinplan: %d ports placed, written %s and %s"
          % (len(assignment), os.path.basename(args.lpf), os.path.basename(args.table)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
