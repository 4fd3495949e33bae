#!/bin/sh
# ==============================================================================
# netlist_sim.sh           RTL and synthesized netlist traces compared
# ==============================================================================
#
# netlist_sim.sh <work dir> <testbench> <netlist.v> <rtl files...>
# Both simulations write a trace through +trace=, and the traces must match
# line for line.
set -eu

work=$1
testbench=$2
netlist=$3
shift 3
models=$(yosys-config --datdir)/ecp5
repo=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"

# Yosys leaves T of an output buffer open, and the Icarus model of TRELLIS_IO
# only settles T when it changes. The copy for simulation ties it low.
python3 - "$netlist" "$work/netlist_tied.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
def tie(match):
    body = match.group(0)
    return body if ".T(" in body else body.replace(".B(", ".T(1'b0),\n    .B(", 1)
open(sys.argv[2], "w").write(re.sub(r"TRELLIS_IO #\(.*?\);", tie, text, flags=re.S))
PYTHON

printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > "$work/ecp5_cells.v"

iverilog -g2005 -o "$work/rtl.vvp" "$testbench" "$@"
vvp -n "$work/rtl.vvp" +trace="$work/rtl.trace" > "$work/rtl.log"

iverilog -g2005 -I"$models" -o "$work/netlist.vvp" "$testbench" "$work/netlist_tied.v" \
    "$work/ecp5_cells.v" "$repo/tb/models/dp16kd_model.v" 2> "$work/netlist_build.log"
vvp -n "$work/netlist.vvp" +trace="$work/netlist.trace" > "$work/netlist.log"

lines=$(wc -l < "$work/rtl.trace")
if [ "$lines" -eq 0 ]; then
    echo "netlist_sim: empty RTL trace"
    exit 1
fi
if grep -q x "$work/rtl.trace"; then
    echo "netlist_sim: unknown values in the RTL trace"
    exit 1
fi
if ! cmp -s "$work/rtl.trace" "$work/netlist.trace"; then
    echo "netlist_sim: traces differ, first difference:"
    diff "$work/rtl.trace" "$work/netlist.trace" | head -4
    exit 1
fi
echo "netlist_sim: $lines cycles match"
