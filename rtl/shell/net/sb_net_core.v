// =============================================================================
// sb_net_core.v  MAC, frame buffers and host link engine
// =============================================================================

module sb_net_core #(
    parameter [47:0] STATION_ADDRESS   = 48'h02_53_42_00_00_01,
    parameter        USE_INBAND_STATUS = 1,
    parameter        RX_DEPTH_LOG2     = 12,
    parameter        TX_DEPTH_LOG2     = 10,
    parameter        TX_WAIT_LOG2      = 16
) (
    input  wire        clock,
    input  wire        reset,

    // receive byte stream (eth_rx_clk)
    input  wire        rx_clock,
    input  wire        rx_control_rise,
    input  wire        rx_control_fall,
    input  wire [7:0]  rx_byte,

    // transmit byte stream (eth_tx_clk)
    input  wire        tx_clock,
    input  wire        tx_reset,
    output wire        tx_enable,
    output wire [7:0]  tx_byte,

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

    // status (mem_clk)
    output wire        link_up,
    output wire [15:0] session,
    output wire [31:0] rx_frames,
    output wire [31:0] rx_dropped,
    output wire [31:0] tx_frames
);

    wire                   frame_valid;
    wire [10:0]            frame_bytes;
    wire                   frame_pop;
    wire                   word_read;
    wire [31:0]            word_read_data;
    wire                   tx_data_valid;
    wire [31:0]            tx_data;
    wire [TX_DEPTH_LOG2:0] tx_data_level;
    wire                   tx_length_valid;
    wire                   tx_length_ready;
    wire [10:0]            tx_length;

    sb_net_mac #(
        .STATION_ADDRESS   (STATION_ADDRESS),
        .USE_INBAND_STATUS (USE_INBAND_STATUS),
        .RX_DEPTH_LOG2     (RX_DEPTH_LOG2),
        .TX_DEPTH_LOG2     (TX_DEPTH_LOG2)
    ) u_mac (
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
        .frame_valid        (frame_valid),
        .frame_bytes        (frame_bytes),
        .frame_pop          (frame_pop),
        .word_read          (word_read),
        .word_read_data     (word_read_data),
        .host_frame_pending (host_frame_pending),
        .tx_data_valid      (tx_data_valid),
        .tx_data            (tx_data),
        .tx_data_level      (tx_data_level),
        .tx_length_valid    (tx_length_valid),
        .tx_length_ready    (tx_length_ready),
        .tx_length          (tx_length),
        .link_up            (link_up),
        .rx_frames          (rx_frames),
        .rx_dropped         (rx_dropped)
    );

    // -------------------------------------------------------------------------
    // Host link engine
    // -------------------------------------------------------------------------
    sb_host_link #(
        .STATION_ADDRESS (STATION_ADDRESS),
        .TX_DEPTH_LOG2   (TX_DEPTH_LOG2),
        .TX_WAIT_LOG2    (TX_WAIT_LOG2)
    ) u_host_link (
        .clock            (clock),
        .reset            (reset),
        .frame_valid      (frame_valid),
        .frame_bytes      (frame_bytes),
        .frame_pop        (frame_pop),
        .word_read        (word_read),
        .word_read_data   (word_read_data),
        .tx_data_valid    (tx_data_valid),
        .tx_data          (tx_data),
        .tx_data_level    (tx_data_level),
        .tx_length_valid  (tx_length_valid),
        .tx_length_ready  (tx_length_ready),
        .tx_length        (tx_length),
        .host_req_valid   (host_req_valid),
        .host_req_ready   (host_req_ready),
        .host_req_write   (host_req_write),
        .host_req_address (host_req_address),
        .host_wdata_ready (host_wdata_ready),
        .host_wdata       (host_wdata),
        .host_wmask       (host_wmask),
        .host_rdata_valid (host_rdata_valid),
        .host_rdata       (host_rdata),
        .host_write_done  (host_write_done),
        .bus_request      (bus_request),
        .bus_write        (bus_write),
        .bus_trace        (bus_trace),
        .bus_address      (bus_address),
        .bus_write_data   (bus_write_data),
        .bus_ack          (bus_ack),
        .bus_read_data    (bus_read_data),
        .bus_trace_data   (bus_trace_data),
        .session          (session),
        .expected         (),
        .tx_frames        (tx_frames)
    );

endmodule
