// =============================================================================
// sb_shell.v  Prototype shell around the tile
// =============================================================================

module sb_shell #(
    parameter POWER_UP_CYCLES = 10000,
    parameter PHY_RESET_LOG2  = 20
) (
    input  wire        mem_clk,
    input  wire        mem_reset,
    input  wire        tile_clk,
    input  wire        tile_power_reset,
    input  wire        eth_tx_clk,
    input  wire        eth_tx_clk90,
    input  wire        eth_tx_reset,

    // tile side
    output wire        tile_reset,
    output wire        enable_early,
    input  wire        mem_req_valid,
    input  wire        mem_req_write,
    input  wire [20:0] mem_req_address,
    input  wire [63:0] mem_wdata,
    input  wire [7:0]  mem_wmask,
    output wire        mem_rvalid,
    output wire [63:0] mem_rdata,
    output wire        reg_request_toggle,
    output wire        reg_write,
    output wire [9:0]  reg_address,
    output wire [31:0] reg_write_data,
    input  wire        reg_ack_toggle,
    input  wire [31:0] reg_read_data,
    output wire [12:0] trace_read_address,
    output wire        trace_read_enable,
    input  wire [71:0] trace_read_data,

    // board
    output wire        link_up,
    output wire        sdram_ready,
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
    // Local resets
    // -------------------------------------------------------------------------
    // The mem_clk units span the device from the SDRAM pins to the PHY pins,
    // so each unit takes its own copy of mem_reset through a synchronizer and
    // a kept register that the placer keeps beside it. The register drives the
    // unit's reset inputs, so that no LUT of another unit's reset sits on the
    // way. Every copy is asserted with mem_reset and leaves reset in the same
    // cycle, three cycles after it.
    wire sdram_reset_synced;
    wire bridge_reset_synced;
    wire request_reset_synced;
    wire net_reset_synced;
    wire bus_reset_synced;

    sb_reset_sync u_sdram_reset (
        .clock     (mem_clk),
        .reset_in  (mem_reset),
        .reset_out (sdram_reset_synced)
    );

    sb_reset_sync u_bridge_reset (
        .clock     (mem_clk),
        .reset_in  (mem_reset),
        .reset_out (bridge_reset_synced)
    );

    sb_reset_sync u_request_reset (
        .clock     (mem_clk),
        .reset_in  (mem_reset),
        .reset_out (request_reset_synced)
    );

    sb_reset_sync u_net_reset (
        .clock     (mem_clk),
        .reset_in  (mem_reset),
        .reset_out (net_reset_synced)
    );

    sb_reset_sync u_bus_reset (
        .clock     (mem_clk),
        .reset_in  (mem_reset),
        .reset_out (bus_reset_synced)
    );

    (* keep *) reg sdram_reset;
    (* keep *) reg bridge_reset;
    (* keep *) reg request_reset;
    (* keep *) reg net_reset;
    (* keep *) reg bus_reset;

    always @(posedge mem_clk or posedge mem_reset) begin
        if (mem_reset) begin
            sdram_reset   <= 1'b1;
            bridge_reset  <= 1'b1;
            request_reset <= 1'b1;
            net_reset     <= 1'b1;
            bus_reset     <= 1'b1;
        end else begin
            sdram_reset   <= sdram_reset_synced;
            bridge_reset  <= bridge_reset_synced;
            request_reset <= request_reset_synced;
            net_reset     <= net_reset_synced;
            bus_reset     <= bus_reset_synced;
        end
    end

    // -------------------------------------------------------------------------
    // Speed bridge
    // -------------------------------------------------------------------------

    wire        bridge_req_valid;
    wire        bridge_req_ready;
    wire        bridge_req_write;
    wire [20:0] bridge_req_address;
    wire        bridge_wdata_ready;
    wire [31:0] bridge_wdata;
    wire [3:0]  bridge_wmask;
    wire        bridge_rdata_valid;
    wire [31:0] bridge_rdata;
    wire        bridge_write_done;
    wire        tile_reset_request;
    wire        tile_reset_done;
    wire        tile_reset_busy;
    wire        tile_enable;

    sb_speed_bridge u_bridge (
        .tile_clock         (tile_clk),
        .tile_power_reset   (tile_power_reset),
        .mem_req_valid      (mem_req_valid),
        .mem_req_write      (mem_req_write),
        .mem_req_address    (mem_req_address),
        .mem_wdata          (mem_wdata),
        .mem_wmask          (mem_wmask),
        .mem_rdata          (mem_rdata),
        .mem_rvalid         (mem_rvalid),
        .tile_enable_early  (enable_early),
        .tile_enable        (tile_enable),
        .tile_reset         (tile_reset),
        .mem_clock          (mem_clk),
        .mem_reset          (bridge_reset),
        .req_valid          (bridge_req_valid),
        .req_ready          (bridge_req_ready),
        .req_write          (bridge_req_write),
        .req_address        (bridge_req_address),
        .wdata_ready        (bridge_wdata_ready),
        .wdata              (bridge_wdata),
        .wmask              (bridge_wmask),
        .rdata_valid        (bridge_rdata_valid),
        .rdata              (bridge_rdata),
        .write_done         (bridge_write_done),
        .tile_reset_request (tile_reset_request),
        .tile_reset_done    (tile_reset_done),
        .tile_reset_busy    (tile_reset_busy)
    );

    // -------------------------------------------------------------------------
    // Arbiter and SDRAM controller
    // -------------------------------------------------------------------------

    wire        host_req_valid;
    wire        host_req_ready;
    wire        host_req_write;
    wire [20:0] host_req_address;
    wire        link_req_valid;
    wire        link_req_ready;
    wire        link_req_write;
    wire [20:0] link_req_address;
    wire        host_wdata_ready;
    wire [31:0] host_wdata;
    wire [3:0]  host_wmask;
    wire        host_rdata_valid;
    wire [31:0] host_rdata;
    wire        host_write_done;
    wire        host_frame_pending;

    wire        sdram_req_valid;
    wire        sdram_req_ready;
    wire        sdram_req_write;
    wire [20:0] sdram_req_address;
    wire        sdram_req_port;
    wire        sdram_wdata_ready;
    wire        sdram_wdata_port;
    wire [31:0] sdram_wdata;
    wire [3:0]  sdram_wmask;
    wire        sdram_rdata_valid;
    wire        sdram_rdata_port;
    wire [31:0] sdram_rdata;
    wire        sdram_write_done;
    wire        sdram_write_done_port;

    // The host link sits by the PHY and the arbiter by the SDRAM, so its
    // requests cross the device through this register slice and the
    // arbiter's own. Each slice's ready is one gate of its own flops and this
    // slice takes its own reset copy, so no accept crosses the device.
    sb_request_slice #(.WIDTH(22)) u_host_request_slice (
        .clock     (mem_clk),
        .reset     (request_reset),
        .in_valid  (link_req_valid),
        .in_ready  (link_req_ready),
        .in_data   ({link_req_write, link_req_address}),
        .out_valid (host_req_valid),
        .out_ready (host_req_ready),
        .out_data  ({host_req_write, host_req_address})
    );

    sb_memory_arbiter u_arbiter (
        .clock              (mem_clk),
        .reset              (sdram_reset),
        .bridge_req_valid   (bridge_req_valid),
        .bridge_req_ready   (bridge_req_ready),
        .bridge_req_write   (bridge_req_write),
        .bridge_req_address (bridge_req_address),
        .bridge_wdata_ready (bridge_wdata_ready),
        .bridge_wdata       (bridge_wdata),
        .bridge_wmask       (bridge_wmask),
        .bridge_rdata_valid (bridge_rdata_valid),
        .bridge_rdata       (bridge_rdata),
        .bridge_write_done  (bridge_write_done),
        .host_req_valid     (host_req_valid),
        .host_req_ready     (host_req_ready),
        .host_req_write     (host_req_write),
        .host_req_address   (host_req_address),
        .host_wdata_ready   (host_wdata_ready),
        .host_wdata         (host_wdata),
        .host_wmask         (host_wmask),
        .host_rdata_valid   (host_rdata_valid),
        .host_rdata         (host_rdata),
        .host_write_done    (host_write_done),
        .host_frame_pending (host_frame_pending),
        .req_valid          (sdram_req_valid),
        .req_ready          (sdram_req_ready),
        .req_write          (sdram_req_write),
        .req_address        (sdram_req_address),
        .req_port           (sdram_req_port),
        .wdata_ready        (sdram_wdata_ready),
        .wdata_port         (sdram_wdata_port),
        .wdata              (sdram_wdata),
        .wmask              (sdram_wmask),
        .rdata_valid        (sdram_rdata_valid),
        .rdata_port         (sdram_rdata_port),
        .rdata              (sdram_rdata),
        .write_done         (sdram_write_done),
        .write_done_port    (sdram_write_done_port)
    );

    wire [3:0]  phy_command;
    wire [1:0]  phy_bank;
    wire [12:0] phy_address;
    wire [31:0] phy_dq_out;
    wire [3:0]  phy_dqm;
    wire [3:0]  phy_dq_release;
    wire [31:0] phy_dq_in;

    sb_sdram_controller #(
        .POWER_UP_CYCLES (POWER_UP_CYCLES)
    ) u_sdram_controller (
        .clock           (mem_clk),
        .reset           (sdram_reset),
        .req_valid       (sdram_req_valid),
        .req_ready       (sdram_req_ready),
        .req_write       (sdram_req_write),
        .req_address     (sdram_req_address),
        .req_port        (sdram_req_port),
        .wdata_ready     (sdram_wdata_ready),
        .wdata_port      (sdram_wdata_port),
        .wdata           (sdram_wdata),
        .wmask           (sdram_wmask),
        .rdata_valid     (sdram_rdata_valid),
        .rdata_port      (sdram_rdata_port),
        .rdata           (sdram_rdata),
        .write_done      (sdram_write_done),
        .write_done_port (sdram_write_done_port),
        .phy_command     (phy_command),
        .phy_bank        (phy_bank),
        .phy_address     (phy_address),
        .phy_dq_out      (phy_dq_out),
        .phy_dqm         (phy_dqm),
        .phy_dq_release  (phy_dq_release),
        .phy_dq_in       (phy_dq_in),
        .initialized     (sdram_ready)
    );

    sb_sdram_phy u_sdram_phy (
        .clock       (mem_clk),
        .command     (phy_command),
        .bank        (phy_bank),
        .address     (phy_address),
        .dq_out      (phy_dq_out),
        .dqm         (phy_dqm),
        .dq_release  (phy_dq_release),
        .dq_in       (phy_dq_in),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

    // -------------------------------------------------------------------------
    // Burst and refresh counters
    // -------------------------------------------------------------------------

    localparam COMMAND_REFRESH = 4'b0001;

    reg [31:0] tile_bursts;
    reg [31:0] host_bursts;
    reg [31:0] refreshes;

    always @(posedge mem_clk or posedge bus_reset) begin
        if (bus_reset) begin
            tile_bursts <= 32'd0;
            host_bursts <= 32'd0;
            refreshes   <= 32'd0;
        end else begin
            if (bridge_req_valid && bridge_req_ready)
                tile_bursts <= tile_bursts + 32'd1;
            if (host_req_valid && host_req_ready)
                host_bursts <= host_bursts + 32'd1;
            if (phy_command == COMMAND_REFRESH)
                refreshes <= refreshes + 32'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Ethernet MAC and host link
    // -------------------------------------------------------------------------

    wire        link_bus_request;
    wire        link_bus_write;
    wire        link_bus_trace;
    wire [15:0] link_bus_address;
    wire [31:0] link_bus_write_data;
    wire        link_bus_ack;
    wire [31:0] bus_read_data;
    wire [71:0] bus_trace_data;
    wire [15:0] session;
    wire [31:0] rx_frames;
    wire [31:0] rx_dropped;
    wire [31:0] tx_frames;

    sb_net #(
        .PHY_RESET_LOG2 (PHY_RESET_LOG2)
    ) u_net (
        .clock              (mem_clk),
        .reset              (net_reset),
        .tx_clock           (eth_tx_clk),
        .tx_clock90         (eth_tx_clk90),
        .tx_reset           (eth_tx_reset),
        .rgmii_rxc          (rgmii_rxc),
        .rgmii_rx_ctl       (rgmii_rx_ctl),
        .rgmii_rxd          (rgmii_rxd),
        .rgmii_txc          (rgmii_txc),
        .rgmii_tx_ctl       (rgmii_tx_ctl),
        .rgmii_txd          (rgmii_txd),
        .phy_mdc            (phy_mdc),
        .phy_mdio           (phy_mdio),
        .phy_reset_n        (phy_reset_n),
        .phy_int_n          (phy_int_n),
        .host_req_valid     (link_req_valid),
        .host_req_ready     (link_req_ready),
        .host_req_write     (link_req_write),
        .host_req_address   (link_req_address),
        .host_wdata_ready   (host_wdata_ready),
        .host_wdata         (host_wdata),
        .host_wmask         (host_wmask),
        .host_rdata_valid   (host_rdata_valid),
        .host_rdata         (host_rdata),
        .host_write_done    (host_write_done),
        .host_frame_pending (host_frame_pending),
        .bus_request        (link_bus_request),
        .bus_write          (link_bus_write),
        .bus_trace          (link_bus_trace),
        .bus_address        (link_bus_address),
        .bus_write_data     (link_bus_write_data),
        .bus_ack            (link_bus_ack),
        .bus_read_data      (bus_read_data),
        .bus_trace_data     (bus_trace_data),
        .link_up            (link_up),
        .session            (session),
        .rx_frames          (rx_frames),
        .rx_dropped         (rx_dropped),
        .tx_frames          (tx_frames)
    );

    // -------------------------------------------------------------------------
    // Tile reset state for SHELL_STATUS
    // -------------------------------------------------------------------------

    wire tile_in_reset;

    sb_sync #(.WIDTH(1)) u_tile_reset_sync (
        .clock    (mem_clk),
        .reset    (bus_reset),
        .data_in  (tile_reset),
        .data_out (tile_in_reset)
    );

    // -------------------------------------------------------------------------
    // Console, flash and register bus
    // -------------------------------------------------------------------------

    wire        console_request;
    wire        console_write;
    wire [15:0] console_address;
    wire [31:0] console_write_data;
    wire        console_ack;

    // The receive pin is sampled in its I/O cell before the console's
    // synchronizer, so the route across the device ends at a synchronizer
    // stage with a whole cycle to settle. nextpnr packs the register only as
    // the pad's one load, so it samples the pin uninverted. It has no reset,
    // which would have to reach the pin from the console.
    wire uart_rx_sampled;

    sb_input_register u_uart_rx_register (
        .clock  (mem_clk),
        .reset  (1'b0),
        .enable (1'b1),
        .d      (uart_rx),
        .q      (uart_rx_sampled)
    );

    sb_uart_console u_console (
        .clock          (mem_clk),
        .reset          (bus_reset),
        .uart_rx        (uart_rx_sampled),
        .uart_tx        (uart_tx),
        .bus_request    (console_request),
        .bus_write      (console_write),
        .bus_address    (console_address),
        .bus_write_data (console_write_data),
        .bus_ack        (console_ack),
        .bus_read_data  (bus_read_data)
    );

    wire       flash_select;
    wire       flash_start;
    wire [7:0] flash_write_data;
    wire       flash_busy;
    wire [7:0] flash_read_data;

    sb_flash_master u_flash (
        .clock        (mem_clk),
        .reset        (bus_reset),
        .select       (flash_select),
        .start        (flash_start),
        .write_data   (flash_write_data),
        .busy         (flash_busy),
        .read_data    (flash_read_data),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (flash_miso),
        .flash_wp_n   (flash_wp_n),
        .flash_hold_n (flash_hold_n)
    );

    sb_register_bus u_register_bus (
        .clock                   (mem_clk),
        .reset                   (bus_reset),
        .link_request            (link_bus_request),
        .link_write              (link_bus_write),
        .link_trace              (link_bus_trace),
        .link_address            (link_bus_address),
        .link_write_data         (link_bus_write_data),
        .link_ack                (link_bus_ack),
        .console_request         (console_request),
        .console_write           (console_write),
        .console_address         (console_address),
        .console_write_data      (console_write_data),
        .console_ack             (console_ack),
        .read_data               (bus_read_data),
        .trace_data              (bus_trace_data),
        .sdram_ready             (sdram_ready),
        .link_up                 (link_up),
        .tile_in_reset           (tile_in_reset),
        .tile_reset_running      (tile_reset_busy),
        .session                 (session),
        .rx_frames               (rx_frames),
        .rx_dropped              (rx_dropped),
        .tx_frames               (tx_frames),
        .tile_bursts             (tile_bursts),
        .host_bursts             (host_bursts),
        .refreshes               (refreshes),
        .tile_reset_request      (tile_reset_request),
        .flash_select            (flash_select),
        .flash_start             (flash_start),
        .flash_write_data        (flash_write_data),
        .flash_busy              (flash_busy),
        .flash_read_data         (flash_read_data),
        .trace_read_address      (trace_read_address),
        .trace_read_enable       (trace_read_enable),
        .trace_read_data         (trace_read_data),
        .tile_clock              (tile_clk),
        .tile_reset              (tile_reset),
        .tile_reg_request_toggle (reg_request_toggle),
        .tile_reg_write          (reg_write),
        .tile_reg_address        (reg_address),
        .tile_reg_write_data     (reg_write_data),
        .tile_reg_ack_toggle     (reg_ack_toggle),
        .tile_reg_read_data      (reg_read_data)
    );

endmodule
