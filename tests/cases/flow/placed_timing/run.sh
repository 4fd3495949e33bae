#!/bin/sh
# ==============================================================================
# run.sh                   Fit and check of the placed timing estimate
# ==============================================================================
#
# run.sh <output dir> [seed...]
set -eu

out=$1
shift
seeds=${*:-1 2}
case_dir=$(cd "$(dirname "$0")" && pwd)
estimate="python3 $case_dir/../../../../scripts/flow/placed_timing.py"
device="--85k --package CABGA554 --speed 8 --placer static --threads 1"
mkdir -p "$out"

# Synthesis
TMPDIR=/tmp yosys -q -l "$out/synth.log" \
    -p "read_verilog $case_dir/placed_timing_top.v; synth_ecp5 -top placed_timing_top -json $out/synth.json"

# Place only, and place and route, on each seed
for seed in $seeds; do
    nextpnr-ecp5 $device --seed "$seed" --json "$out/synth.json" --lpf "$case_dir/placed_timing.lpf" \
        --pre-place "$case_dir/regions.py" --no-route --write "$out/placed_$seed.json" \
        -l "$out/placed_$seed.log" > /dev/null 2>&1 &
    nextpnr-ecp5 $device --seed "$seed" --json "$out/synth.json" --lpf "$case_dir/placed_timing.lpf" \
        --pre-place "$case_dir/regions.py" --write "$out/routed_$seed.json" --sdf "$out/routed_$seed.sdf" \
        --report "$out/report_$seed.json" --detailed-timing-report -l "$out/routed_$seed.log" > /dev/null 2>&1
    wait
done

# Net delay fit on every seed
for seed in $seeds; do
    $estimate fit --routed "$out/routed_$seed.json" --sdf "$out/routed_$seed.sdf" \
        --report "$out/report_$seed.json" > "$out/fit_$seed.txt"
done

# Estimate against the placer and the router, and with routed net delays
for seed in $seeds; do
    $estimate report "$out/placed_$seed.json" --nextpnr-log "$out/routed_$seed.log" > "$out/estimate_$seed.txt"
    $estimate report "$out/routed_$seed.json" --sdf "$out/routed_$seed.sdf" \
        --nextpnr-log "$out/routed_$seed.log" > "$out/routed_check_$seed.txt"
done

# Bad inputs must fail
for bad in "$out/synth.json" "$case_dir/unknown_cell.json" "$case_dir/comb_loop.json"; do
    if $estimate report "$bad" --clock clock=100 > /dev/null 2> "$out/bad.txt"; then
        echo "run.sh: $bad was accepted" >&2
        exit 1
    fi
    cat "$out/bad.txt"
done

# With routed net delays the estimate must give nextpnr's own routed Fmax
for seed in $seeds; do
    awk '/^clock /{table=1; next} table && NF==0 {exit}
         table { if ($3 == "" || $8 == "" || $3 - $8 > 0.01 * $8 || $8 - $3 > 0.01 * $8) bad=1; rows++ }
         END { exit (bad || rows == 0) }' "$out/routed_check_$seed.txt" || {
        echo "run.sh: seed $seed estimate with routed delays differs from nextpnr" >&2
        exit 1
    }
done

for seed in $seeds; do
    echo "seed $seed"
    sed -n '1,2p' "$out/fit_$seed.txt"
    grep -A4 '^clock ' "$out/estimate_$seed.txt"
    grep -A4 '^clock ' "$out/routed_check_$seed.txt"
done
