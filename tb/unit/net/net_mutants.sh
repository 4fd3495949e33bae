#!/bin/sh
# ==============================================================================
# net_mutants.sh           Planted bugs that the net testbenches must catch
# ==============================================================================
#
# net_mutants.sh OUTPUT_DIR
# Each mutant is a copy of one source file with one change. The script fails
# if a change does not apply or if its testbench still passes.
set -eu

out=$1
mkdir -p "$out"

common="rtl/common/sb_sync.v rtl/common/sb_reset_sync.v rtl/common/sb_async_fifo.v rtl/asic/sb_sram_2c.v"
io="rtl/shell/net/sb_rgmii_io.v fpga/io/sb_iddr.v fpga/io/sb_oddr.v"
models="tb/models/ecp5_ddr_model.v tb/models/rgmii_phy_model.v"
mac="rtl/shell/net/sb_crc32_byte.v rtl/shell/net/sb_mac_rx.v rtl/shell/net/sb_mac_tx.v \
     rtl/shell/net/sb_net_rx_buffer.v rtl/shell/net/sb_net_link_monitor.v rtl/shell/net/sb_net_mac.v"
link="$mac rtl/shell/net/sb_host_link.v rtl/shell/net/sb_net_core.v rtl/shell/net/sb_net.v \
      rtl/shell/sb_register_bus.v"
console="rtl/shell/sb_uart_console.v rtl/shell/sb_register_bus.v rtl/shell/sb_flash_master.v \
         rtl/shell/sb_usrmclk.v"

caught=0
survived=0

# mutant NAME FILE SED_EXPRESSION TESTBENCH PLUSARGS
mutant() {
    name=$1 file=$2 expression=$3 bench=$4 arguments=$5
    dir=$out/$name
    mkdir -p "$dir"
    sed "$expression" "$file" > "$dir/$(basename "$file")"
    if cmp -s "$file" "$dir/$(basename "$file")"; then
        echo "net_mutants: $name does not apply to $file"
        exit 1
    fi

    case $bench in
        tb_net_mac)      sources="$mac $io $common $models tb/unit/net/tb_net_mac.v" ;;
        tb_net_link)     sources="$link $io $common $models tb/unit/net/net_memory_stub.v tb/unit/net/tb_net_link.v" ;;
        tb_uart_console) sources="$console rtl/common/sb_sync.v tb/models/usrmclk_model.v tb/unit/net/tb_uart_console.v" ;;
    esac
    mutated=""
    for source in $sources; do
        if [ "$source" = "$file" ]; then
            mutated="$mutated $dir/$(basename "$file")"
        else
            mutated="$mutated $source"
        fi
    done

    iverilog -g2012 -o "$dir/sim.vvp" -s "$bench" $mutated
    vvp -n "$dir/sim.vvp" $arguments > "$dir/sim.log" 2>&1 || true
    if grep -q '^PASS' "$dir/sim.log"; then
        echo "SURVIVED $name: $bench still passes"
        survived=$((survived + 1))
    else
        echo "caught   $name: $(grep -m1 -E 'ERROR|FAIL' "$dir/sim.log" || echo 'no PASS line')"
        caught=$((caught + 1))
    fi
}

mutant write_twice rtl/shell/net/sb_host_link.v \
    '0,/end else if (is_next) begin/s//end else begin/' tb_net_link "+test=rules"
mutant no_reload rtl/shell/net/sb_net_rx_buffer.v \
    's/if (receive_reset || (frame_end \&\& !commit))/if (receive_reset)/' tb_net_mac "+frames=40"
mutant no_fcs_check rtl/shell/net/sb_mac_rx.v \
    's/frame_good    <= (crc == CRC_RESIDUE) \&\& !line_fault \&\&/frame_good    <= !line_fault \&\&/' \
    tb_net_mac "+frames=40"
mutant no_link_loss rtl/shell/net/sb_net_link_monitor.v \
    's/wire healthy = running \&\&.*/wire healthy = 1'"'"'b1;/' tb_net_mac "+frames=40"
mutant unaligned_console rtl/shell/sb_uart_console.v \
    's/if (bus_address\[1:0\] != 2.d0) begin/if (1'"'"'b0) begin/' tb_uart_console ""

echo "net_mutants: $caught caught, $survived survived"
[ "$survived" -eq 0 ]
