#!/usr/bin/env python3
# ==============================================================================
# seed_summary.py          Pass rule and table over the place-and-route seeds
# ==============================================================================

import argparse
import json
import os
import sys


def read_status(path):
    try:
        with open(path) as handle:
            return int(handle.read().strip())
    except (OSError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser(description="summarize the seed runs")
    parser.add_argument("--committed", required=True, help="committed seed number")
    parser.add_argument("--runs", nargs="+", required=True, help="seed run directories")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lines = ["%-8s %-9s %-7s %-10s %-32s %s" % ("Seed", "nextpnr", "Timing", "Crossings",
                                              "Worst clock", "Hold")]
    passed = {}
    for run in args.runs:
        seed = os.path.basename(run.rstrip("/")).replace("seed", "")
        nextpnr = read_status(os.path.join(run, "nextpnr.status"))
        timing = read_status(os.path.join(run, "timing.status"))
        crossings = read_status(os.path.join(run, "crossings.status"))
        worst, hold = "-", "-"
        try:
            with open(os.path.join(run, "timing.json")) as handle:
                summary = json.load(handle)
            margins = [(clock["fmax_mhz"] / clock["target_mhz"], clock) for clock in summary["clocks"]]
            if margins:
                clock = min(margins, key=lambda item: item[0])[1]
                worst = "%s %.1f/%.1f MHz" % (clock["clock"][:16], clock["fmax_mhz"],
                                             clock["target_mhz"])
            if summary["hold_violations"] is not None:
                hold = str(summary["hold_violations"])
        except (OSError, ValueError, KeyError):
            pass
        ok = nextpnr == 0 and timing == 0 and crossings == 0
        passed[seed] = ok
        lines.append("%-8s %-9s %-7s %-10s %-32s %s" % (
            seed + (" *" if seed == args.committed else ""),
            "ok" if nextpnr == 0 else "exit %s" % nextpnr,
            "pass" if timing == 0 else "FAIL", "pass" if crossings == 0 else "FAIL", worst, hold))

    others = [seed for seed in passed if seed != args.committed]
    verdict = passed.get(args.committed, False) and any(passed[seed] for seed in others)
    lines.append("")
    lines.append("* committed seed. Release rule: committed seed and at least one other pass.")
    lines.append("Result: %s" % ("pass" if verdict else "FAIL"))
    text = "\n".join(lines) + "\n"
    with open(args.summary, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
