// =============================================================================
// sb_net_mac.v  Receive and transmit MAC with frame buffers
// =============================================================================

module sb_net_mac #(
    parameter [47:0] STATION_ADDRESS   = 48'h02_53_42_00_00_01,
    parameter        USE_INBAND_STATUS = 1,
    parameter        RX_DEPTH_LOG2     = 12,
    parameter        TX_DEPTH_LOG2     = 10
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

    // received frames (mem_clk)
    output wire                   frame_valid,
    output wire [10:0]            frame_bytes,
    input  wire                   frame_pop,
    input  wire                   word_read,
    output wire [31:0]            word_read_data,
    output wire                   host_frame_pending,

    // frames to send (mem_clk)
    input  wire                   tx_data_valid,
    input  wire [31:0]            tx_data,
    output wire [TX_DEPTH_LOG2:0] tx_data_level,
    input  wire                   tx_length_valid,
    output wire                   tx_length_ready,
    input  wire [10:0]            tx_length,

    // status (mem_clk)
    output wire                   link_up,
    output wire [31:0]            rx_frames,
    output wire [31:0]            rx_dropped
);

    // -------------------------------------------------------------------------
    // Receive domain resets
    // -------------------------------------------------------------------------
    // The link-loss reset is applied synchronously to eth_rx_clk. Without RXC
    // the domain does nothing, and a synchronous reset cannot catch the
    // commit of a frame between two clock edges.
    // The request crosses inverted, so that the synchronizer's cleared state
    // holds the domain in reset until the request itself has been sampled.
    // Without that the domain ran for two RXC cycles after the power reset
    // while the link monitor still asked for reset.
    wire rx_power_reset;
    wire receive_reset_request;
    wire receive_run_synced;
    wire receive_reset = rx_power_reset || !receive_run_synced;

    sb_reset_sync u_rx_power_reset (
        .clock     (rx_clock),
        .reset_in  (reset),
        .reset_out (rx_power_reset)
    );

    sb_sync u_receive_reset_sync (
        .clock    (rx_clock),
        .reset    (rx_power_reset),
        .data_in  (!receive_reset_request),
        .data_out (receive_run_synced)
    );

    // -------------------------------------------------------------------------
    // Receive MAC and buffer
    // -------------------------------------------------------------------------
    wire        word_valid;
    wire [31:0] word_data;
    wire        frame_start;
    wire        frame_end;
    wire        frame_good;
    wire        frame_counted;
    wire [10:0] frame_length;
    wire        inband_link_up;
    wire        alive_toggle;

    sb_mac_rx #(
        .STATION_ADDRESS (STATION_ADDRESS)
    ) u_mac_rx (
        .clock           (rx_clock),
        .power_reset     (rx_power_reset),
        .receive_reset   (receive_reset),
        .rx_control_rise (rx_control_rise),
        .rx_control_fall (rx_control_fall),
        .rx_byte         (rx_byte),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .frame_start     (frame_start),
        .frame_end       (frame_end),
        .frame_good      (frame_good),
        .frame_counted   (frame_counted),
        .frame_bytes     (frame_length),
        .inband_link_up  (inband_link_up),
        .alive_toggle    (alive_toggle)
    );

    sb_net_link_monitor #(
        .USE_INBAND_STATUS (USE_INBAND_STATUS)
    ) u_link_monitor (
        .clock                 (clock),
        .reset                 (reset),
        .alive_toggle          (alive_toggle),
        .inband_link_up        (inband_link_up),
        .link_up               (link_up),
        .receive_reset_request (receive_reset_request)
    );

    sb_net_rx_buffer #(
        .DEPTH_LOG2 (RX_DEPTH_LOG2)
    ) u_rx_buffer (
        .rx_clock           (rx_clock),
        .rx_power_reset     (rx_power_reset),
        .receive_reset      (receive_reset),
        .word_valid         (word_valid),
        .word_data          (word_data),
        .frame_start        (frame_start),
        .frame_end          (frame_end),
        .frame_good         (frame_good),
        .frame_counted      (frame_counted),
        .frame_bytes        (frame_length),
        .clock              (clock),
        .reset              (reset),
        .frame_valid        (frame_valid),
        .frame_bytes_out    (frame_bytes),
        .frame_pop          (frame_pop),
        .word_read          (word_read),
        .word_read_data     (word_read_data),
        .host_frame_pending (host_frame_pending),
        .rx_frames          (rx_frames),
        .rx_dropped         (rx_dropped)
    );

    // -------------------------------------------------------------------------
    // Transmit buffer and MAC
    // -------------------------------------------------------------------------
    // Both transmit FIFOs are reset with the MAC from the transmit domain's
    // reset, so a frame cut by a loss of PLL_ETH lock leaves no words behind
    // and the MAC starts again on a frame boundary.
    wire transmit_reset = reset || tx_reset;

    // The host link engine checks for room once per response and then pushes
    // it without looking at the FIFOs again. A response with a word pushed
    // while the write side is in reset is therefore dropped up to and
    // including its length entry, so no part of it enters the FIFOs after
    // the reset.
    wire data_write_reset;
    wire length_write_reset;
    wire transmit_closed = data_write_reset || length_write_reset;
    reg  response_open;
    reg  response_cut;
    wire response_pass = !transmit_closed && !response_cut;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            response_open <= 1'b0;
            response_cut  <= 1'b0;
        end else if (tx_length_valid) begin
            response_open <= 1'b0;
            response_cut  <= 1'b0;
        end else begin
            if (tx_data_valid)
                response_open <= 1'b1;
            if (transmit_closed && (response_open || tx_data_valid))
                response_cut <= 1'b1;
        end
    end

    wire                   send_data_valid;
    wire [31:0]            send_data;
    wire [TX_DEPTH_LOG2:0] send_data_level;
    wire                   send_data_take;
    wire                   send_length_valid;
    wire [10:0]            send_length;
    wire                   send_length_take;

    sb_async_fifo #(.WIDTH(32), .DEPTH_LOG2(TX_DEPTH_LOG2), .USE_SRAM(1)) u_tx_data (
        .reset              (transmit_reset),
        .write_clock        (clock),
        .write_valid        (tx_data_valid && response_pass),
        .write_ready        (),
        .write_data         (tx_data),
        .write_level        (tx_data_level),
        .write_reset_active (data_write_reset),
        .read_clock         (tx_clock),
        .read_valid         (send_data_valid),
        .read_ready         (send_data_take),
        .read_data          (send_data),
        .read_level         (send_data_level),
        .read_reset_active  ()
    );

    sb_async_fifo #(.WIDTH(11), .DEPTH_LOG2(3)) u_tx_length (
        .reset              (transmit_reset),
        .write_clock        (clock),
        .write_valid        (tx_length_valid && response_pass),
        .write_ready        (tx_length_ready),
        .write_data         (tx_length),
        .write_level        (),
        .write_reset_active (length_write_reset),
        .read_clock         (tx_clock),
        .read_valid         (send_length_valid),
        .read_ready         (send_length_take),
        .read_data          (send_length),
        .read_level         (),
        .read_reset_active  ()
    );

    sb_mac_tx #(
        .DEPTH_LOG2 (TX_DEPTH_LOG2)
    ) u_mac_tx (
        .clock        (tx_clock),
        .reset        (tx_reset),
        .length_valid (send_length_valid),
        .length_data  (send_length),
        .length_take  (send_length_take),
        .data_valid   (send_data_valid),
        .data_word    (send_data),
        .data_level   (send_data_level),
        .data_take    (send_data_take),
        .tx_enable    (tx_enable),
        .tx_byte      (tx_byte),
        .frame_sent   ()
    );

endmodule
