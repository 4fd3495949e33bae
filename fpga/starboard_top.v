// =============================================================================
// starboard_top.v          Board top level of the prototype
// =============================================================================

module starboard_top #(
    parameter POWER_UP_CYCLES = 10000,
    parameter PHY_RESET_LOG2  = 20,
    parameter REGEX_ENGINES   = 8
) (
    input  wire        clk25,
    input  wire        reset_n,
    output wire [3:0]  led,
    output wire        uart_tx,
    input  wire        uart_rx,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,
    input  wire        phy_int_n,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        flash_wp_n,
    output wire        flash_hold_n
);

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    wire tile_clk;
    wire mem_clk;
    wire eth_tx_clk;
    wire eth_tx_clk90;
    wire sys_locked;
    wire eth_locked;
    wire mem_reset;
    wire tile_power_reset;
    wire eth_tx_reset;

    sb_clock_reset u_clock_reset (
        .clk25            (clk25),
        .reset_n          (reset_n),
        .tile_clk         (tile_clk),
        .mem_clk          (mem_clk),
        .eth_tx_clk       (eth_tx_clk),
        .eth_tx_clk90     (eth_tx_clk90),
        .sys_locked       (sys_locked),
        .eth_locked       (eth_locked),
        .mem_reset        (mem_reset),
        .tile_power_reset (tile_power_reset),
        .eth_tx_reset     (eth_tx_reset)
    );

    // -------------------------------------------------------------------------
    // Shell
    // -------------------------------------------------------------------------

    wire        tile_reset;
    wire        enable_early;
    wire        mem_req_valid;
    wire        mem_req_write;
    wire [20:0] mem_req_address;
    wire [63:0] mem_wdata;
    wire [7:0]  mem_wmask;
    wire        mem_rvalid;
    wire [63:0] mem_rdata;
    wire        reg_request_toggle;
    wire        reg_write;
    wire [9:0]  reg_address;
    wire [31:0] reg_write_data;
    wire        reg_ack_toggle;
    wire [31:0] reg_read_data;
    wire [12:0] trace_read_address;
    wire        trace_read_enable;
    wire [71:0] trace_read_data;
    wire        link_up;
    wire        sdram_ready;

    sb_shell #(
        .POWER_UP_CYCLES (POWER_UP_CYCLES),
        .PHY_RESET_LOG2  (PHY_RESET_LOG2)
    ) u_shell (
        .mem_clk            (mem_clk),
        .mem_reset          (mem_reset),
        .tile_clk           (tile_clk),
        .tile_power_reset   (tile_power_reset),
        .eth_tx_clk         (eth_tx_clk),
        .eth_tx_clk90       (eth_tx_clk90),
        .eth_tx_reset       (eth_tx_reset),
        .tile_reset         (tile_reset),
        .enable_early       (enable_early),
        .mem_req_valid      (mem_req_valid),
        .mem_req_write      (mem_req_write),
        .mem_req_address    (mem_req_address),
        .mem_wdata          (mem_wdata),
        .mem_wmask          (mem_wmask),
        .mem_rvalid         (mem_rvalid),
        .mem_rdata          (mem_rdata),
        .reg_request_toggle (reg_request_toggle),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_ack_toggle     (reg_ack_toggle),
        .reg_read_data      (reg_read_data),
        .trace_read_address (trace_read_address),
        .trace_read_enable  (trace_read_enable),
        .trace_read_data    (trace_read_data),
        .link_up            (link_up),
        .sdram_ready        (sdram_ready),
        .uart_tx            (uart_tx),
        .uart_rx            (uart_rx),
        .sdram_clk          (sdram_clk),
        .sdram_cke          (sdram_cke),
        .sdram_cs_n         (sdram_cs_n),
        .sdram_ras_n        (sdram_ras_n),
        .sdram_cas_n        (sdram_cas_n),
        .sdram_we_n         (sdram_we_n),
        .sdram_ba           (sdram_ba),
        .sdram_a            (sdram_a),
        .sdram_dqm          (sdram_dqm),
        .sdram_dq           (sdram_dq),
        .rgmii_txc          (rgmii_txc),
        .rgmii_tx_ctl       (rgmii_tx_ctl),
        .rgmii_txd          (rgmii_txd),
        .rgmii_rxc          (rgmii_rxc),
        .rgmii_rx_ctl       (rgmii_rx_ctl),
        .rgmii_rxd          (rgmii_rxd),
        .phy_mdc            (phy_mdc),
        .phy_mdio           (phy_mdio),
        .phy_reset_n        (phy_reset_n),
        .phy_int_n          (phy_int_n),
        .flash_cs_n         (flash_cs_n),
        .flash_mosi         (flash_mosi),
        .flash_miso         (flash_miso),
        .flash_wp_n         (flash_wp_n),
        .flash_hold_n       (flash_hold_n)
    );

    // -------------------------------------------------------------------------
    // Tile
    // -------------------------------------------------------------------------

    // The tile reset reaches every tile flip-flop, about 26,000 slices, so it
    // is carried on a global network instead of general routing.
    wire tile_reset_global;

    sb_global_buffer u_tile_reset_buffer (
        .in  (tile_reset),
        .out (tile_reset_global)
    );

    sb_tile #(
        .REGEX_ENGINES (REGEX_ENGINES)
    ) u_tile (
        .clock              (tile_clk),
        .reset              (tile_reset_global),
        .enable_early       (enable_early),
        .mem_req_valid      (mem_req_valid),
        .mem_req_write      (mem_req_write),
        .mem_req_address    (mem_req_address),
        .mem_wdata          (mem_wdata),
        .mem_wmask          (mem_wmask),
        .mem_rvalid         (mem_rvalid),
        .mem_rdata          (mem_rdata),
        .reg_request_toggle (reg_request_toggle),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_ack_toggle     (reg_ack_toggle),
        .reg_read_data      (reg_read_data),
        .trace_read_clock   (mem_clk),
        .trace_read_address (trace_read_address),
        .trace_read_enable  (trace_read_enable),
        .trace_read_data    (trace_read_data)
    );

    // -------------------------------------------------------------------------
    // Status lights
    // -------------------------------------------------------------------------

    assign led = {link_up, sdram_ready, eth_locked, sys_locked};

endmodule
