#!/bin/sh
# ==============================================================================
# run.sh                   Unit attribution on a small synthesized netlist
# ==============================================================================
#
# run.sh <output dir>
set -eu

out=$1
case_dir=$(cd "$(dirname "$0")" && pwd)
script=$case_dir/../../../../scripts/flow/unit_utilization.py
mkdir -p "$out"

expect_cell() {
    if ! grep -qxF "$(printf '%s\t%s\t%s\t%s' "$1" "$2" "$3" "$4")" "$out/cells.txt"; then
        cat "$out/cells.txt"
        echo "run.sh: $1 is not in $3 by $4" >&2
        exit 1
    fi
}

# Good netlist
python3 "$script" "$case_dir/netlist.json" --label tiny --cells "$out/cells.txt" > "$out/good.txt" 2>&1 || \
    { cat "$out/good.txt"; echo "run.sh: good netlist failed" >&2; exit 1; }
cat "$out/good.txt"

# A dispatcher-named LUT between aggregation registers, and a LUT-only chain
# from a dispatcher register through trace-named LUTs
expect_cell "u_tile.u_dispatcher.store_b_write_data_LUT4_Z" LUT4 "Aggregation units" connectivity
expect_cell "u_tile.u_dispatcher.grant_LUT4_Z" LUT4 "Job queues, dispatcher, registers" connectivity
expect_cell "u_tile.u_trace.level_LUT4_Z" LUT4 "Job queues, dispatcher, registers" connectivity
expect_cell "u_tile.u_trace.level_LUT4_Z_1" LUT4 "Job queues, dispatcher, registers" connectivity

# Carry by its source, shared source and LUT RAM by name, lone LUT by name
expect_cell "u_tile.u_dispatcher.count_CCU2C_A0" CCU2C "Column stream channels" source
expect_cell "u_tile.configuration_data_lower_TRELLIS_FF_Q" TRELLIS_FF "Job queues, dispatcher, registers" name
expect_cell "u_tile.matchers[0].u_engine.table_entries.storage.0.0" TRELLIS_DPR16X4 \
    "Regular-expression matchers" name
expect_cell "u_shell.u_console.spare_LUT4_Z" LUT4 Shell name
grep -q "^Total  *53,000  *13  *4  *1  *0  *0$" "$out/good.txt"
grep -q "^Connectivity  *4  *4$" "$out/good.txt"

# Each bad netlist must fail for its own reason
expect_failure() {
    name=$1
    reason=$2
    shift 2
    if python3 "$script" "${@:-$out/$name.json}" > "$out/$name.txt" 2>&1; then
        cat "$out/$name.txt"
        echo "run.sh: $name was accepted" >&2
        exit 1
    fi
    grep -qF -- "$reason" "$out/$name.txt" || {
        cat "$out/$name.txt"
        echo "run.sh: $name failed without: $reason" >&2
        exit 1
    }
}

sed 's/"TRELLIS_DPR16X4"/"ALU54B"/' "$case_dir/netlist.json" > "$out/unknown_type.json"
expect_failure unknown_type "unknown cell types ALU54B (1)"

sed 's/"u_shell\.u_console\.spare_LUT4_Z"/"spare_LUT4_Z"/' "$case_dir/netlist.json" > "$out/stray_lut.json"
expect_failure stray_lut "spare_LUT4_Z (LUT4)"

sed 's|rtl/tile/fabric/sb_column_channel.v|rtl/tile/fabric/sb_column_cache.v|' "$case_dir/netlist.json" \
    > "$out/new_source.json"
expect_failure new_source "source rtl/tile/fabric/sb_column_cache.v belongs to no unit"

printf '{"modules": {"\\\\flow_top": {"num_cells_by_type": {}},
             "\\\\flow_top_spare": {"num_cells_by_type": {"LUT4": 1}}}}\n' > "$out/stray_module.json"
expect_failure stray_module "modules of no unit flow_top_spare" --stat "$out/stray_module.json" --top flow_top

echo "run.sh: pass"
