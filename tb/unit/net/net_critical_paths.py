#!/usr/bin/env python3
# ==============================================================================
# net_critical_paths.py    Short form of nextpnr critical path reports
# ==============================================================================
import re
import sys

log = open(sys.argv[1]).read()
parts = re.split(r"Info: Critical path report for clock '(\S+)' \(posedge -> posedge\):", log)
if len(parts) < 3:
    sys.exit("no critical path report in %s" % sys.argv[1])
for index in range(1, len(parts), 2):
    body = parts[index + 1].split("Info: Critical path report")[0]
    print("%s:" % parts[index])
    for line in body.splitlines():
        match = re.search(r"(clk-to-q|logic|setup)\s+([\d.]+)\s+([\d.]+)\s+Source (\S+)", line)
        if match:
            print("  %-8s %6s  %s" % (match.group(1), match.group(3), match.group(4)[:100]))
