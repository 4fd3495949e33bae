#!/bin/sh
# ==============================================================================
# ooc.sh                   Out-of-context synthesis and timing of one unit
# ==============================================================================
#
# ooc.sh <unit> <target MHz> <output dir> <source files...>
# The clock is constrained a third above its target.
set -eu

unit=$1
target=$2
out=$3
shift 3
flow=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"

# Synthesis
SYNTH_TOP=$unit SYNTH_SOURCES="$*" SYNTH_JSON=$out/$unit.json SYNTH_OUT_OF_CONTEXT=1 \
    TMPDIR=/tmp yosys -q -l "$out/synth.log" -c "$flow/synth.tcl"

# Place and route
constraint=$(python3 -c "print(round($target * 4.0 / 3.0, 2))")
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --freq "$constraint" --json "$out/$unit.json" --report "$out/report.json" \
    --detailed-timing-report -l "$out/pnr.log" > /dev/null 2>&1 || true

# Report
python3 - "$unit" "$target" "$constraint" "$out" <<'PYTHON'
import json, re, sys
unit, target, constraint, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
stat = open(out + "/" + unit + ".stat").read()
def count(kind):
    match = re.search(r"^\s+(\d+)\s+%s$" % kind, stat, re.M)
    return int(match.group(1)) if match else 0
lines = ["Unit            %s" % unit,
         "Target          %.2f MHz, constrained at %.2f MHz" % (target, constraint),
         "LUT4            %d (%d LUT4 cells, %d CCU2C)" % (count("LUT4") + 2 * count("CCU2C"),
                                                           count("LUT4"), count("CCU2C")),
         "FF              %d" % count("TRELLIS_FF"),
         "EBR             %d" % count("DP16KD"),
         "MULT18          %d" % count("MULT18X18D")]
try:
    report = json.load(open(out + "/report.json"))
    fmax = report["fmax"]
except (OSError, ValueError, KeyError):
    fmax = None
if not fmax:
    lines.append("Fmax            not reported, place and route failed (see pnr.log)")
    status = 1
else:
    worst = min(item["achieved"] for item in fmax.values())
    status = 0 if worst >= constraint else 1
    for name, item in sorted(fmax.items()):
        lines.append("Fmax            %.2f MHz on %s" % (item["achieved"], name.replace("$glbnet$", "")))
    lines.append("Result          %s" % ("meets the margin" if status == 0 else "MISSES the margin"))
open(out + "/report.txt", "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(status)
PYTHON
