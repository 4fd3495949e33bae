#!/bin/sh
# ==============================================================================
# run.sh                   Held-data crossing check on a routed design
# ==============================================================================
#
# run.sh <output dir>
set -eu

out=$(mkdir -p "$1" && cd "$1" && pwd)
case_dir=tests/cases/flow/held_crossing
cd "$(dirname "$0")/../../../.."
check="python3 scripts/flow/check_crossings.py --routed $out/routed.json"

# Synthesis from the checkout root, so that each flop names its source file
# as the crossing list does
TMPDIR=/tmp yosys -q -l "$out/synth.log" \
    -p "read_verilog $case_dir/held_top.v rtl/common/sb_handshake_cdc.v rtl/common/sb_sync.v \
        rtl/common/sb_reset_sync.v; synth_ecp5 -top held_top -json $out/synth.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --threads 1 --seed 1 \
    --json "$out/synth.json" --lpf "$case_dir/held.lpf" --report "$out/report.json" \
    --detailed-timing-report --write "$out/routed.json" -l "$out/pnr.log" > /dev/null 2>&1

# Both buses bounded, eight endpoints each
$check --report "$out/report.json" --list "$case_dir/held_crossings.list" > "$out/good.txt" || {
    cat "$out/good.txt"; echo "run.sh: good case failed" >&2; exit 1; }
grep -q "check_crossings: pass" "$out/good.txt"
grep -Eq "^rtl/common/sb_handshake_cdc.v:\* +2 +8 +8 tile_clock\S* +40.000 " "$out/good.txt"
grep -Eq "^tests/cases/flow/held_crossing/held_top.v:\* +3 +8 +8 mem_clock\S* +30.000 " "$out/good.txt"

# Each bad input must fail for its own reason
expect() {
    name=$1
    report=$2
    reason=$3
    if $check --report "$report" --list "$out/$name.list" > "$out/$name.txt" 2>&1; then
        echo "run.sh: $name was accepted" >&2
        exit 1
    fi
    grep -q -- "$reason" "$out/$name.txt" || {
        cat "$out/$name.txt"; echo "run.sh: $name failed without: $reason" >&2; exit 1; }
    echo "$name: $reason"
}

# A held entry naming the toggle's synchronizer instead of the bus
sed 's|^held  2  rtl/common/sb_handshake_cdc.v|held  2  rtl/common/sb_sync.v|' \
    "$case_dir/held_crossings.list" > "$out/synchronizer.list"
expect synchronizer "$out/report.json" "held rtl/common/sb_sync.v:\* matches no crossing"

# The reply bus left out of the list
grep -v held_top.v "$case_dir/held_crossings.list" > "$out/unlisted.list"
expect unlisted "$out/report.json" "unlisted crossing from $case_dir/held_top.v, tile_clock\$TRELLIS_IO_IN to mem_clock"

# A stage count of zero
sed 's|^held  3 |held  0 |' "$case_dir/held_crossings.list" > "$out/zero.list"
expect zero "$out/report.json" "not understood: held  0"

# Every routed arrival 40 ns later, beyond both bounds
python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
for net in report["detailed_net_timings"]:
    for endpoint in net["endpoints"]:
        endpoint["delay"][1] += 40.0
json.dump(report, open(sys.argv[2], "w"))
' "$out/report.json" "$out/slow.json"
cp "$case_dir/held_crossings.list" "$out/slow.list"
expect slow "$out/slow.json" "held tests/cases/flow/held_crossing/held_top.v:\*: .* exceeds 30.000 ns"
grep -q "held rtl/common/sb_handshake_cdc.v:\*: .* exceeds 40.000 ns" "$out/slow.txt"

echo "held crossing check: pass"
