// =============================================================================
// tb_top.v  Board around the prototype for the top-level tests
// =============================================================================
`timescale 1ps/1fs

module tb_top #(
    parameter SDRAM_POWER_UP_CYCLES = 10000,
    parameter POWER_UP_TIME         = 100000000,
    parameter RESET_TIME            = 1000000,
    parameter CLOCK_OUT_DELAY       = 4500,
    parameter COMMAND_OUT_DELAY     = 4500,
    parameter DATA_BACK_DELAY       = 1000,
    parameter CHECK_AFTER           = 100
) ();

    // -------------------------------------------------------------------------
    // Oscillator and reset pin
    // -------------------------------------------------------------------------
    reg clk25   = 1'b0;
    reg reset_n = 1'b0;

    always #20000 clk25 = !clk25;

    initial #(RESET_TIME) reset_n = 1'b1;

    // -------------------------------------------------------------------------
    // Prototype
    // -------------------------------------------------------------------------
    wire [3:0]  led;
    wire        uart_tx;
    wire        sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        rgmii_rxc;
    wire        rgmii_rx_ctl;
    wire [3:0]  rgmii_rxd;
    wire        phy_mdc;
    wire        phy_mdio;
    wire        phy_reset_n;
    wire        flash_cs_n;
    wire        flash_mosi;
    wire        flash_wp_n;
    wire        flash_hold_n;

    // The flash data lines are looped back, so a transfer reads what it sent.
    reg uart_rx_line = 1'b1;

    pullup (phy_mdio);

    // A synthesized netlist has no parameters left and keeps the full wait.
`ifdef NETLIST
    starboard_top dut (
`else
    starboard_top #(
        .POWER_UP_CYCLES (SDRAM_POWER_UP_CYCLES)
    ) dut (
`endif
        .clk25        (clk25),
        .reset_n      (reset_n),
        .led          (led),
        .uart_tx      (uart_tx),
        .uart_rx      (uart_rx_line),
        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .sdram_dqm    (sdram_dqm),
        .sdram_dq     (sdram_dq),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .phy_mdc      (phy_mdc),
        .phy_mdio     (phy_mdio),
        .phy_reset_n  (phy_reset_n),
        .phy_int_n    (1'b1),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (flash_mosi),
        .flash_wp_n   (flash_wp_n),
        .flash_hold_n (flash_hold_n)
    );

    // -------------------------------------------------------------------------
    // SDRAM and board traces
    // -------------------------------------------------------------------------
    // Trace delays are transport delays with the assumed figures of the
    // interface timing budget. The pin value is forwarded to the part
    // whenever the part does not drive, because a board-level testbench
    // cannot see the FPGA's own output enable. The part samples DQ only in
    // write bursts, where the FPGA must drive it.
    reg        clk_at_part     = 1'b0;
    reg        cke_at_part     = 1'b0;
    reg [3:0]  command_at_part = 4'b1111;
    reg [1:0]  ba_at_part      = 2'd0;
    reg [12:0] a_at_part       = 13'd0;
    reg [3:0]  dqm_at_part     = 4'd0;
    reg [31:0] pin_at_part     = 32'd0;

    always @(sdram_clk) clk_at_part <= #(CLOCK_OUT_DELAY) sdram_clk;
    always @(sdram_cke) cke_at_part <= #(COMMAND_OUT_DELAY) sdram_cke;
    always @(sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n)
        command_at_part <= #(COMMAND_OUT_DELAY) {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    always @(sdram_ba)  ba_at_part  <= #(COMMAND_OUT_DELAY) sdram_ba;
    always @(sdram_a)   a_at_part   <= #(COMMAND_OUT_DELAY) sdram_a;
    always @(sdram_dqm) dqm_at_part <= #(COMMAND_OUT_DELAY) sdram_dqm;
    always @(sdram_dq)  pin_at_part <= #(COMMAND_OUT_DELAY) sdram_dq;

    wire [31:0] part_dq;
    wire        part_driving;
    wire [31:0] sdram_errors;

    assign part_dq = part_driving ? 32'bz : pin_at_part;

    sdram_model #(
        .POWER_UP_TIME (POWER_UP_TIME)
    ) u_sdram (
        .clk         (clk_at_part),
        .cke         (cke_at_part),
        .cs_n        (command_at_part[3]),
        .ras_n       (command_at_part[2]),
        .cas_n       (command_at_part[1]),
        .we_n        (command_at_part[0]),
        .ba          (ba_at_part),
        .a           (a_at_part),
        .dqm         (dqm_at_part),
        .dq          (part_dq),
        .error_count (sdram_errors),
        .driving     (part_driving)
    );

    reg        driving_at_fpga = 1'b0;
    reg [31:0] data_at_fpga    = 32'd0;

    always @(part_driving)     driving_at_fpga <= #(DATA_BACK_DELAY) part_driving;
    always @(u_sdram.dq_value) data_at_fpga    <= #(DATA_BACK_DELAY) u_sdram.dq_value;

    assign sdram_dq = driving_at_fpga ? data_at_fpga : 32'bz;

    // A pin that differs from the part's drive while the part drives it is
    // driven from both ends.
    integer dq_contention = 0;

    always @(posedge sdram_clk)
        if (driving_at_fpga && sdram_dq !== data_at_fpga) begin
            if (dq_contention < 8)
                $display("BOARD ERROR %0t ps: DQ driven from both ends", $time);
            dq_contention = dq_contention + 1;
        end

    // -------------------------------------------------------------------------
    // Ethernet PHY
    // -------------------------------------------------------------------------
    rgmii_phy_model phy (
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd)
    );

    // Frames toward the board, byte i in bits 8i+7:8i, without FCS
    reg [8*2048-1:0] host_send_data   = 0;
    integer          host_send_length = 0;
    reg              host_send_bad    = 1'b0;
    reg              host_send_toggle = 1'b0;
    integer          send_index;

    always @(host_send_toggle) begin
        for (send_index = 0; send_index < host_send_length; send_index = send_index + 1)
            phy.send_buffer[send_index] = host_send_data[8 * send_index +: 8];
        phy.send_length  = host_send_length;
        phy.send_bad_fcs = host_send_bad;
        phy.send_request = !phy.send_request;
    end

    // Next frame from the board, without FCS; length -1 when none is waiting
    reg [8*2048-1:0] host_take_data   = 0;
    integer          host_take_length = -1;
    reg              host_take_good   = 1'b0;
    reg              host_take_toggle = 1'b0;
    integer          take_index;

    always @(host_take_toggle) begin
        phy.take_frame(host_take_length, host_take_good, 0);
        for (take_index = 0; take_index < 2048; take_index = take_index + 1)
            host_take_data[8 * take_index +: 8] =
                (take_index < host_take_length) ? phy.frame_out[take_index] : 8'h00;
    end

    // Link loss and receive clock offset
    integer link_stop_ns      = 2000;
    integer link_down_cycles  = 1000;
    reg     link_drop_toggle  = 1'b0;
    integer rx_ppm_offset     = 0;
    integer rx_drift_ppm      = 0;
    integer rx_drift_cycles   = 20000;

    always @(link_drop_toggle)
        phy.drop_link(link_stop_ns, link_down_cycles);

    always @(rx_ppm_offset or rx_drift_ppm or rx_drift_cycles) begin
        phy.ppm_offset   = rx_ppm_offset;
        phy.drift_ppm    = rx_drift_ppm;
        phy.drift_cycles = rx_drift_cycles;
    end

    // Loss of PLL_ETH lock, which stops eth_tx_clk
    integer eth_unlock_ns     = 10000;
    reg     eth_unlock_toggle = 1'b0;

`ifndef NETLIST
    always @(eth_unlock_toggle)
        dut.u_clock_reset.u_pll_eth.lose_lock(eth_unlock_ns);
`endif

    // Loss of PLL_SYS lock, which stops mem_clk and tile_clk, and its LOCK
    // held low while the outputs run again
    integer sys_unlock_ns        = 1000;
    reg     sys_unlock_toggle    = 1'b0;
    integer sys_lock_late_ns     = 0;
    reg     sys_lock_late_toggle = 1'b0;

`ifndef NETLIST
    always @(sys_unlock_toggle)
        dut.u_clock_reset.u_pll_sys.lose_lock(sys_unlock_ns);

    always @(sys_lock_late_toggle)
        dut.u_clock_reset.u_pll_sys.hold_lock(sys_lock_late_ns);
`endif

    // -------------------------------------------------------------------------
    // SDRAM backdoor read, for the unknown-value check of status words
    // -------------------------------------------------------------------------
    reg [31:0] backdoor_address = 32'd0;
    reg [31:0] backdoor_data    = 32'd0;
    reg        backdoor_toggle  = 1'b0;

    always @(backdoor_toggle)
        u_sdram.backdoor_read(backdoor_address, backdoor_data);

    // -------------------------------------------------------------------------
    // Unknown values on control outputs after reset
    // -------------------------------------------------------------------------
    // Checking starts CHECK_AFTER SDRAM clocks after the reset pin is
    // released, when every output register has been loaded.
    wire [47:0] board_controls = {led, uart_tx, sdram_clk, sdram_cke, sdram_cs_n,
                                  sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
                                  sdram_dqm, rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc,
                                  phy_reset_n, flash_cs_n, flash_mosi, flash_wp_n,
                                  flash_hold_n, 5'd0};

    integer clocks_after_reset = 0;
    reg     controls_checked   = 1'b0;
    integer unknown_controls   = 0;

    always @(posedge sdram_clk)
        if (reset_n && clocks_after_reset < CHECK_AFTER) begin
            clocks_after_reset = clocks_after_reset + 1;
            if (clocks_after_reset == CHECK_AFTER)
                controls_checked = 1'b1;
        end

    always @(board_controls or controls_checked)
        if (controls_checked && ^board_controls === 1'bx) begin
            if (unknown_controls < 8)
                $display("BOARD ERROR %0t ps: unknown control output %b", $time, board_controls);
            unknown_controls = unknown_controls + 1;
        end

    // -------------------------------------------------------------------------
    // Planted fault and end of run
    // -------------------------------------------------------------------------
    // A fault is planted only by a testbench define that names a module of
    // tests/cases/top_plants. The runner requires the END line, which shows
    // that the log reaches the final blocks of the SRAM models.
`ifdef TOP_PLANT
    `TOP_PLANT plant ();
`endif

    final
        $display("END tb_top at %0t ps", $time);

endmodule
