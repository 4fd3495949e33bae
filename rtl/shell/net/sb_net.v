// =============================================================================
// sb_net.v  Ethernet MAC over RGMII with the host link
// =============================================================================

module sb_net #(
    parameter [47:0] STATION_ADDRESS   = 48'h02_53_42_00_00_01,
    parameter        USE_INBAND_STATUS = 1,
    parameter        PHY_RESET_LOG2    = 20
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        tx_clock,
    input  wire        tx_clock90,
    input  wire        tx_reset,

    // PHY pins
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output reg         phy_reset_n,
    /* verilator lint_off UNUSEDSIGNAL */
    // no management logic reads the PHY interrupt
    input  wire        phy_int_n,
    /* verilator lint_on UNUSEDSIGNAL */

    // host burst port
    output wire        host_req_valid,
    input  wire        host_req_ready,
    output wire        host_req_write,
    output wire [20:0] host_req_address,
    input  wire        host_wdata_ready,
    output wire [31:0] host_wdata,
    output wire [3:0]  host_wmask,
    input  wire        host_rdata_valid,
    input  wire [31:0] host_rdata,
    input  wire        host_write_done,
    output wire        host_frame_pending,

    // register bus master
    output wire        bus_request,
    output wire        bus_write,
    output wire        bus_trace,
    output wire [15:0] bus_address,
    output wire [31:0] bus_write_data,
    input  wire        bus_ack,
    input  wire [31:0] bus_read_data,
    input  wire [71:0] bus_trace_data,

    // status
    output wire        link_up,
    output wire [15:0] session,
    output wire [31:0] rx_frames,
    output wire [31:0] rx_dropped,
    output wire [31:0] tx_frames
);

    // -------------------------------------------------------------------------
    // Management pins
    // -------------------------------------------------------------------------
    // MDIO is not used. The PHY relies on its strapping, which must select
    // RGMII with the receive clock delay inside the PHY.
    assign phy_mdc  = 1'b0;
    assign phy_mdio = 1'bz;

    reg [PHY_RESET_LOG2:0] phy_reset_count;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            phy_reset_count <= {(PHY_RESET_LOG2+1){1'b0}};
            phy_reset_n     <= 1'b0;
        end else if (!phy_reset_count[PHY_RESET_LOG2]) begin
            phy_reset_count <= phy_reset_count + 1'b1;
        end else begin
            phy_reset_n <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // I/O cells and core
    // -------------------------------------------------------------------------
    wire       rx_clock;
    wire       rx_control_rise;
    wire       rx_control_fall;
    wire [7:0] rx_byte;
    wire       tx_enable;
    wire [7:0] tx_byte;

    sb_rgmii_io u_io (
        .rgmii_rxc       (rgmii_rxc),
        .rgmii_rx_ctl    (rgmii_rx_ctl),
        .rgmii_rxd       (rgmii_rxd),
        .rx_clock        (rx_clock),
        .rx_control_rise (rx_control_rise),
        .rx_control_fall (rx_control_fall),
        .rx_byte         (rx_byte),
        .tx_clock        (tx_clock),
        .tx_clock90      (tx_clock90),
        .tx_enable       (tx_enable),
        .tx_byte         (tx_byte),
        .rgmii_txc       (rgmii_txc),
        .rgmii_tx_ctl    (rgmii_tx_ctl),
        .rgmii_txd       (rgmii_txd)
    );

    sb_net_core #(
        .STATION_ADDRESS   (STATION_ADDRESS),
        .USE_INBAND_STATUS (USE_INBAND_STATUS)
    ) u_core (
        .clock              (clock),
        .reset              (reset),
        .rx_clock           (rx_clock),
        .rx_control_rise    (rx_control_rise),
        .rx_control_fall    (rx_control_fall),
        .rx_byte            (rx_byte),
        .tx_clock           (tx_clock),
        .tx_reset           (tx_reset),
        .tx_enable          (tx_enable),
        .tx_byte            (tx_byte),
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
        .bus_request        (bus_request),
        .bus_write          (bus_write),
        .bus_trace          (bus_trace),
        .bus_address        (bus_address),
        .bus_write_data     (bus_write_data),
        .bus_ack            (bus_ack),
        .bus_read_data      (bus_read_data),
        .bus_trace_data     (bus_trace_data),
        .link_up            (link_up),
        .session            (session),
        .rx_frames          (rx_frames),
        .rx_dropped         (rx_dropped),
        .tx_frames          (tx_frames)
    );

endmodule
