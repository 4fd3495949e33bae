#!/usr/bin/env python3
# ==============================================================================
# check_crossings.py       Routed delay bound on listed clock crossings
# ==============================================================================
#
# The crossing list has one entry per line:
#   net  <glob>   a net whose name matches
#   sink <glob>   a net that drives the data input (DI or M) of a matching cell
# Only endpoints whose clock differs from the driver's clock are crossings.
# Each must have a routed delay within one period of the faster of the two
# clocks, and every entry must match at least one crossing.

import argparse
import fnmatch
import json
import sys

DATA_PORTS = ("DI", "M")


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("net", "sink"):
                raise SystemExit("check_crossings: %s:%d not understood: %s"
                                 % (path, number, raw.strip()))
            entries.append((fields[0], fields[1]))
    return entries


def clock_of(event):
    return None if event == "<async>" else event.split(" ", 1)[-1]


def main():
    parser = argparse.ArgumentParser(description="bound routed delays of clock crossings")
    parser.add_argument("--report", required=True, help="nextpnr report with detailed timing")
    parser.add_argument("--list", required=True, help="crossing list")
    args = parser.parse_args()

    entries = read_list(args.list)
    with open(args.report) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        print("FAIL report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
        return 1
    frequency = {name: item["constraint"] for name, item in report.get("fmax", {}).items()}

    failures = []
    rows = []
    for kind, pattern in entries:
        matched = 0
        for net in report["detailed_net_timings"]:
            source = clock_of(net["event"])
            for endpoint in net["endpoints"]:
                if kind == "net" and not fnmatch.fnmatchcase(net["net"], pattern):
                    continue
                if kind == "sink" and not (endpoint["port"] in DATA_PORTS and
                                           fnmatch.fnmatchcase(endpoint["cell"], pattern)):
                    continue
                target = clock_of(endpoint["event"])
                if source == target:
                    continue
                clocks = [clock for clock in (source, target) if clock is not None]
                known = [frequency[clock] for clock in clocks if clock in frequency]
                matched += 1
                if not known:
                    failures.append("%s -> %s: no constrained clock" % (net["net"], endpoint["cell"]))
                    continue
                bound = 1000.0 / max(known)
                delay = endpoint["delay"][1]
                rows.append((net["net"], endpoint["cell"], source or "async",
                             target or "async", delay, bound))
                if delay > bound:
                    failures.append("%s -> %s: %.3f ns exceeds %.3f ns"
                                    % (net["net"], endpoint["cell"], delay, bound))
        if matched == 0:
            failures.append("%s %s matches no crossing in the routed design" % (kind, pattern))

    print("%-40s %-44s %-14s %-14s %8s %8s" % ("Net", "Sink", "From", "To", "Delay", "Bound"))
    for row in sorted(set(rows)):
        print("%-40s %-44s %-14s %-14s %8.3f %8.3f"
              % (row[0][:40], row[1][:44], row[2].replace("$glbnet$", "")[:14],
                 row[3].replace("$glbnet$", "")[:14], row[4], row[5]))
    print("%d crossing endpoints checked" % len(set(rows)))
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        return 1
    print("check_crossings: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
