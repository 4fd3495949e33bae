// =============================================================================
// flow_board_top.v         Board-level flow test on the real pin plan
// =============================================================================

// Same ports as starboard_top, with a small tile and a stand-in shell that
// drives every pin through the I/O cells the shell will use.
module flow_board_top (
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

    wire tile_clk, mem_clk, eth_tx_clk, eth_tx_clk90;
    wire sys_locked, eth_locked;
    wire mem_reset, tile_power_reset, eth_tx_reset;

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
    // Tile domain
    // -------------------------------------------------------------------------

    reg  [15:0] tile_stimulus;
    reg  [3:0]  tile_count;
    wire [31:0] tile_observe;
    wire [8:0]  trace_read_address;
    wire [71:0] trace_read_data;

    always @(posedge tile_clk or posedge tile_power_reset)
        if (tile_power_reset) begin
            tile_stimulus <= 16'hace1;
            tile_count    <= 4'd0;
        end else begin
            tile_stimulus <= {tile_stimulus[14:0],
                              tile_stimulus[15] ^ tile_stimulus[13] ^ tile_stimulus[12] ^ tile_stimulus[10]};
            tile_count    <= tile_count + {3'd0, ^tile_observe};
        end

    flow_board_tile u_tile (
        .clock              (tile_clk),
        .reset              (tile_power_reset),
        .stimulus           (tile_stimulus),
        .observe            (tile_observe),
        .trace_read_clock   (mem_clk),
        .trace_read_address (trace_read_address),
        .trace_read_data    (trace_read_data)
    );

    // Gray count crossing to mem_clk
    wire [3:0] tile_count_gray = tile_count ^ (tile_count >> 1);
    wire [3:0] tile_count_mem;

    sb_sync #(.WIDTH(4)) u_count_sync (
        .clock    (mem_clk),
        .reset    (mem_reset),
        .data_in  (tile_count_gray),
        .data_out (tile_count_mem)
    );

    // -------------------------------------------------------------------------
    // Memory domain
    // -------------------------------------------------------------------------

    // UART receive pin sampled in its I/O cell ahead of the synchronizer,
    // inverted between the two as in the console
    wire uart_rx_sampled;
    wire uart_rx_mem;

    sb_input_register u_uart_rx_register (
        .clock  (mem_clk),
        .reset  (1'b0),
        .enable (1'b1),
        .d      (uart_rx),
        .q      (uart_rx_sampled)
    );

    sb_sync u_uart_sync (
        .clock    (mem_clk),
        .reset    (mem_reset),
        .data_in  (!uart_rx_sampled),
        .data_out (uart_rx_mem)
    );

    reg [31:0] mem_pattern;
    reg [8:0]  trace_address;

    always @(posedge mem_clk or posedge mem_reset)
        if (mem_reset) begin
            mem_pattern   <= 32'h1;
            trace_address <= 9'd0;
        end else begin
            mem_pattern   <= {mem_pattern[30:0], mem_pattern[31] ^ mem_pattern[21] ^
                              mem_pattern[1] ^ mem_pattern[0] ^ uart_rx_mem};
            trace_address <= trace_address + 9'd1;
        end

    assign trace_read_address = trace_address;

    // SDRAM pins through I/O registers
    wire [31:0] sdram_dq_in;
    wire [31:0] dq_out = mem_pattern ^ trace_read_data[31:0] ^ sdram_dq_in;
    wire [31:0] dq_tristate;

    sb_oddr u_sdram_clock (
        .clock (mem_clk),
        .data0 (1'b0),
        .data1 (1'b1),
        .q     (sdram_clk)
    );

    sb_output_register #(.WIDTH(24)) u_command (
        .clock  (mem_clk),
        .reset  (mem_reset),
        .enable (1'b1),
        .d      ({mem_pattern[23:0] ^ trace_read_data[71:48]}),
        .q      ({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                  sdram_ba, sdram_a, sdram_dqm})
    );

    // The tristate register holds the inverted enable, so that it feeds the
    // T input of the I/O buffer without an inverter and stays in the IOLOGIC.
    sb_output_register #(.WIDTH(32)) u_dq_tristate (
        .clock  (mem_clk),
        .reset  (mem_reset),
        .enable (1'b1),
        .d      ({32{mem_pattern[5]}}),
        .q      (dq_tristate)
    );

    // The three registers of a DQ pin share one IOLOGIC, so they must share
    // clock, reset and enable.
    wire [31:0] dq_out_register;

    sb_output_register #(.WIDTH(32)) u_dq_out (
        .clock  (mem_clk),
        .reset  (mem_reset),
        .enable (1'b1),
        .d      (dq_out),
        .q      (dq_out_register)
    );

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : dq_pin
            assign sdram_dq[i] = dq_tristate[i] ? 1'bz : dq_out_register[i];
        end
    endgenerate

    sb_input_register #(.WIDTH(32)) u_dq_in (
        .clock  (mem_clk),
        .reset  (mem_reset),
        .enable (1'b1),
        .d      (sdram_dq),
        .q      (sdram_dq_in)
    );

    // Console, PHY management and flash
    reg [7:0] console;

    always @(posedge mem_clk or posedge mem_reset)
        if (mem_reset)
            console <= 8'd0;
        else
            console <= {console[6:0], ^{tile_count_mem, trace_read_data[47:32], phy_int_n,
                                         flash_miso, phy_mdio, receive_toggle_mem}};

    assign uart_tx      = console[7];
    assign led          = {console[3:2], eth_locked, sys_locked};
    assign phy_mdc      = console[1];
    assign phy_mdio     = console[0] ? console[2] : 1'bz;
    assign phy_reset_n  = !mem_reset;
    assign flash_cs_n   = console[4];
    assign flash_mosi   = console[5];
    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

    USRMCLK u_flash_clock (
        .USRMCLKI  (console[6]),
        .USRMCLKTS (1'b0)
    );

    // -------------------------------------------------------------------------
    // Ethernet
    // -------------------------------------------------------------------------

    wire [4:0] receive_pins = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] transmit_pins;
    wire [4:0] receive_rise, receive_fall;
    reg  [4:0] receive_sum;
    reg        receive_toggle;
    wire       receive_toggle_mem;

    genvar j;
    generate
        for (j = 0; j < 5; j = j + 1) begin : rgmii_in
            sb_iddr u_iddr (
                .clock (rgmii_rxc),
                .d     (receive_pins[j]),
                .q0    (receive_rise[j]),
                .q1    (receive_fall[j])
            );
        end
    endgenerate

    always @(posedge rgmii_rxc) begin
        receive_sum    <= receive_sum + (receive_rise ^ receive_fall);
        receive_toggle <= receive_toggle ^ (receive_sum == 5'h1f);
    end

    sb_sync u_receive_sync (
        .clock    (mem_clk),
        .reset    (mem_reset),
        .data_in  (receive_toggle),
        .data_out (receive_toggle_mem)
    );

    reg [9:0] transmit_count;

    always @(posedge eth_tx_clk or posedge eth_tx_reset)
        if (eth_tx_reset)
            transmit_count <= 10'd0;
        else
            transmit_count <= transmit_count + 10'd1;

    sb_oddr u_txc (
        .clock (eth_tx_clk90),
        .data0 (1'b1),
        .data1 (1'b0),
        .q     (rgmii_txc)
    );

    generate
        for (j = 0; j < 5; j = j + 1) begin : rgmii_out
            sb_oddr u_oddr (
                .clock (eth_tx_clk),
                .data0 (transmit_count[j]),
                .data1 (transmit_count[j + 5]),
                .q     (transmit_pins[j])
            );
        end
    endgenerate

    assign {rgmii_tx_ctl, rgmii_txd} = transmit_pins;

endmodule
