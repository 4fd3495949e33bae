#!/usr/bin/env python3
# =============================================================================
# engines_check.py         Verdicts on engine simulation and timing logs
# =============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Simulation log
# ------------------------------------------------------------------------------

def check_simulation(bench, log_path):
    with open(log_path) as log:
        lines = log.read().splitlines()

    problems = []
    passes = [line for line in lines if line.startswith(f"PASS {bench}:")]
    if len(passes) != 1:
        problems.append(f"{len(passes)} PASS lines for {bench}, expected 1")
    for line in lines:
        if re.search(r"\b(FAIL|ERROR|Error|error|WARNING)\b|SRAM COLLISION", line):
            problems.append(f"failure line: {line.strip()}")
    if not any("$finish called" in line for line in lines):
        problems.append("the simulation did not reach $finish")
    if not lines or lines[-1].strip() != "exit 0":
        problems.append("the simulator did not exit with status 0")

    if problems:
        for problem in problems[:20]:
            print(f"{bench}: {problem}", file=sys.stderr)
        if len(problems) > 20:
            print(f"{bench}: {len(problems) - 20} more problems", file=sys.stderr)
        return 1
    print(passes[0])
    return 0

# ------------------------------------------------------------------------------
# Out-of-context place and route log
# ------------------------------------------------------------------------------

STAT_CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D")

def read_statistics(stat_path):
    """Cell counts of the bare engine from the yosys stat report."""
    with open(stat_path) as stat:
        text = stat.read()
    if not re.search(r"^\s+\d+\s+cells$", text, re.MULTILINE):
        raise ValueError("no cell count in the stat report")
    counts = {}
    for cell in STAT_CELLS:
        found = re.findall(rf"^\s+(\d+)\s+{cell}$", text, re.MULTILINE)
        if len(found) > 1:
            raise ValueError(f"{cell} is listed {len(found)} times")
        counts[cell] = int(found[0]) if found else 0
    if counts["TRELLIS_FF"] == 0 or counts["LUT4"] == 0:
        raise ValueError("no LUT4 or TRELLIS_FF in the stat report")
    return counts

def check_timing(engine, stat_path, log_path, target_mhz, mult18, summary_path):
    problems = []
    try:
        cells = read_statistics(stat_path)
    except ValueError as problem:
        print(f"{engine}: {problem}", file=sys.stderr)
        return 1

    with open(log_path) as log:
        text = log.read()
    frequencies = re.findall(
        r"Max frequency for clock '([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text)
    fmax = 0.0
    if not frequencies:
        problems.append("no Fmax line")
    else:
        clock, fmax, verdict, constraint = frequencies[-1]
        fmax = float(fmax)
        if abs(float(constraint) - target_mhz) > 0.01:
            problems.append(f"constrained at {constraint} MHz, not {target_mhz}")
        if verdict != "PASS" or fmax < target_mhz:
            problems.append(f"Fmax {fmax} MHz below {target_mhz} MHz")
    placed = re.findall(r"^Info:\s+MULT18X18D:\s+(\d+)/", text, re.MULTILINE)
    if not placed:
        problems.append("no MULT18X18D utilisation line")
    elif int(placed[-1]) != cells["MULT18X18D"]:
        problems.append(f"{placed[-1]} MULT18X18D placed, {cells['MULT18X18D']} synthesized")
    if mult18 is not None and cells["MULT18X18D"] != mult18:
        problems.append(f"{cells['MULT18X18D']} MULT18X18D, expected {mult18}")

    if problems:
        for problem in problems:
            print(f"{engine}: {problem}", file=sys.stderr)
        return 1
    lut4 = cells["LUT4"] + 2 * cells["CCU2C"]
    line = (f"{engine:<14} {lut4:>6} {cells['TRELLIS_FF']:>6} {cells['DP16KD']:>4} "
            f"{cells['MULT18X18D']:>6} {fmax:>8.2f}")
    with open(summary_path, "w") as summary:
        summary.write(line + "\n")
    print(line)
    return 0

# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    simulation = commands.add_parser("simulation")
    simulation.add_argument("bench")
    simulation.add_argument("log")

    timing = commands.add_parser("timing")
    timing.add_argument("engine")
    timing.add_argument("stat")
    timing.add_argument("log")
    timing.add_argument("summary")
    timing.add_argument("--target-mhz", type=float, required=True)
    timing.add_argument("--mult18", type=int)

    arguments = parser.parse_args()
    try:
        if arguments.command == "simulation":
            return check_simulation(arguments.bench, arguments.log)
        return check_timing(arguments.engine, arguments.stat, arguments.log,
                            arguments.target_mhz, arguments.mult18, arguments.summary)
    except OSError as problem:
        print(f"cannot read a log: {problem}", file=sys.stderr)
        return 1

if __name__ == "__main__":
    sys.exit(main())
