#!/bin/sh
# ==============================================================================
# run.sh                   I/O timing check on synthetic routed pins
# ==============================================================================
#
# run.sh <output dir>
set -eu

out=$1
case_dir=$(cd "$(dirname "$0")" && pwd)
root=$case_dir/../../../..
mkdir -p "$out"

check() {
    python3 "$root/scripts/flow/io_timing.py" --routed "$1/routed.json" --sdf "$1/routed.sdf" \
        --lpf "$root/fpga/starboard.lpf" --sdram-budget "${2:-$root/doc/sdram_timing.rst}" \
        --rgmii-budget "$root/doc/rgmii_timing.rst" --label "$(basename "$1")"
}

# Pins as the budgets assume them
python3 "$case_dir/make_case.py" "$out/good"
check "$out/good" > "$out/good.txt" 2>&1 || { cat "$out/good.txt"; echo "run.sh: good case failed" >&2; exit 1; }
grep -q "io_timing good: pass" "$out/good.txt"
test "$(grep -c '^sdram_\|^rgmii_\|^uart_' "$out/good.txt")" -eq 69
grep -q "console pin cells and clocks .* pass" "$out/good.txt"

# Each bad input must fail for its own reason
expect() {
    name=$1
    variant=$2
    reason=$3
    if [ "$variant" != good ]; then
        python3 "$case_dir/make_case.py" --variant "$variant" "$out/$variant"
    fi
    if check "$out/$variant" "${4:-}" > "$out/$name.txt" 2>&1; then
        cat "$out/$name.txt"
        echo "run.sh: $name was accepted" >&2
        exit 1
    fi
    grep -q -- "$reason" "$out/$name.txt" || {
        cat "$out/$name.txt"
        echo "run.sh: $name failed without '$reason'" >&2
        exit 1
    }
    echo "$name: $(grep -- "$reason" "$out/$name.txt" | head -1)"
}

expect slow_enable     slow_enable     "sdram fabric to I/O enable input .* FAIL"
expect fabric_enable   fabric_enable   "sdram_dq\[0\] .* cells ddr/register/-, budget assumes ddr/register/register"
expect fabric_register fabric_register "sdram_a\[3\] .* cells -/-/-, budget assumes register/-/-"
expect skew            skew            "sdram clock skew .* FAIL"
expect receive_skew    receive_skew    "rgmii receive clock over data .* FAIL"
expect wrong_clock     wrong_clock     "clocked by eth_tx_clk90, budget assumes eth_tx_clk"
expect missing_arc     missing_arc     "the SDF has no arc sdram_we_n_launch_0/Q"
expect bad_line        bad_line        "unreadable INTERCONNECT line"
expect unrouted        unrouted        "is not routed"
expect fabric_input    fabric_input    "uart_rx .* cells -/-/-, budget assumes -/register/-"

grep -v "Clock skew between left-edge I/O cells" "$root/doc/sdram_timing.rst" > "$out/no_row.rst"
expect no_row          good            "has no row 'Clock skew between left-edge I/O cells'" "$out/no_row.rst"

echo "io_timing run.sh: pass"
