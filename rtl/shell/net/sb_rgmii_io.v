// =============================================================================
// sb_rgmii_io.v  RGMII DDR input and output cells
// =============================================================================

module sb_rgmii_io (
    // receive pins and byte view (eth_rx_clk)
    input  wire       rgmii_rxc,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    output wire       rx_clock,
    output wire       rx_control_rise,
    output wire       rx_control_fall,
    output wire [7:0] rx_byte,

    // transmit pins and byte view (eth_tx_clk)
    input  wire       tx_clock,
    input  wire       tx_clock90,
    input  wire       tx_enable,
    input  wire [7:0] tx_byte,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd
);

    genvar i;

    // -------------------------------------------------------------------------
    // Receive
    // -------------------------------------------------------------------------
    assign rx_clock = rgmii_rxc;

    sb_iddr u_rx_control (
        .clock (rx_clock),
        .d     (rgmii_rx_ctl),
        .q0    (rx_control_rise),
        .q1    (rx_control_fall)
    );

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_rx_data
            sb_iddr u_rx_data (
                .clock (rx_clock),
                .d     (rgmii_rxd[i]),
                .q0    (rx_byte[i]),
                .q1    (rx_byte[i + 4])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Transmit
    // -------------------------------------------------------------------------
    sb_oddr u_tx_control (
        .clock (tx_clock),
        .data0 (tx_enable),
        .data1 (tx_enable),
        .q     (rgmii_tx_ctl)
    );

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_tx_data
            sb_oddr u_tx_data (
                .clock (tx_clock),
                .data0 (tx_byte[i]),
                .data1 (tx_byte[i + 4]),
                .q     (rgmii_txd[i])
            );
        end
    endgenerate

    // TXC comes from the 90 degree clock so that its edges fall in the middle
    // of each nibble at the PHY.
    sb_oddr u_tx_clock (
        .clock (tx_clock90),
        .data0 (1'b1),
        .data1 (1'b0),
        .q     (rgmii_txc)
    );

endmodule
