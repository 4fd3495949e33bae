#!/usr/bin/env python3
# ==============================================================================
# net_ooc_report.py        Per-clock summary of an out-of-context run
# ==============================================================================
import json
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: net_ooc_report.py STAT REPORT_JSON name=MHz...")
    stat_file, report_file = sys.argv[1], sys.argv[2]
    targets = dict(pair.split("=") for pair in sys.argv[3:])

    stat = open(stat_file).read()

    def count(kind):
        match = re.search(r"^\s+(\d+)\s+%s$" % kind, stat, re.M)
        return int(match.group(1)) if match else 0

    print("LUT4   %6d" % (count("LUT4") + 2 * count("CCU2C")))
    print("FF     %6d" % count("TRELLIS_FF"))
    print("EBR    %6d" % count("DP16KD"))
    print("LUTRAM %6d" % count("TRELLIS_DPR16X4"))

    try:
        fmax = json.load(open(report_file))["fmax"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("no timing in %s: %s" % (report_file, error))

    failed = False
    for name, constraint in sorted(targets.items()):
        matches = [item for key, item in fmax.items()
                   if key.replace("$glbnet$", "") == name]
        if not matches:
            print("%-10s missing from the report" % name)
            failed = True
            continue
        achieved = matches[0]["achieved"]
        verdict = "meets" if achieved >= float(constraint) else "MISSES"
        failed |= achieved < float(constraint)
        print("%-10s %7.2f MHz achieved, %7.2f MHz constrained, %s" %
              (name, achieved, float(constraint), verdict))
    sys.exit(1 if failed else 0)


main()
