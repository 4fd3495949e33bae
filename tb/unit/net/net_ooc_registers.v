// =============================================================================
// net_ooc_registers.v  Register bus with the console, for timing alone
// =============================================================================

module net_ooc_registers (
    input  wire        clock,
    input  wire        reset,
    input  wire        uart_rx,
    output wire        uart_tx,

    input  wire        link_request,
    input  wire        link_write,
    input  wire        link_trace,
    input  wire [15:0] link_address,
    input  wire [31:0] link_write_data,
    output wire        link_ack,
    output wire [31:0] read_data,
    output wire [71:0] trace_data,

    input  wire        sdram_ready,
    input  wire        link_up,
    input  wire        tile_in_reset,
    input  wire        tile_reset_running,
    input  wire [15:0] session,
    input  wire [31:0] rx_frames,
    input  wire [31:0] rx_dropped,
    input  wire [31:0] tx_frames,
    input  wire [31:0] tile_bursts,
    input  wire [31:0] host_bursts,
    input  wire [31:0] refreshes,
    output wire        tile_reset_request,
    output wire        flash_select,
    output wire        flash_start,
    output wire [7:0]  flash_write_data,
    input  wire        flash_busy,
    input  wire [7:0]  flash_read_data,
    output wire [12:0] trace_read_address,
    output wire        trace_read_enable,
    input  wire [71:0] trace_read_data,

    input  wire        tile_clock,
    input  wire        tile_reset,
    output wire        tile_reg_request_toggle,
    output wire        tile_reg_write,
    output wire [9:0]  tile_reg_address,
    output wire [31:0] tile_reg_write_data,
    input  wire        tile_reg_ack_toggle,
    input  wire [31:0] tile_reg_read_data
);

    wire        console_request;
    wire        console_write;
    wire [15:0] console_address;
    wire [31:0] console_write_data;
    wire        console_ack;

    sb_uart_console u_console (
        .clock          (clock),
        .reset          (reset),
        .uart_rx        (uart_rx),
        .uart_tx        (uart_tx),
        .bus_request    (console_request),
        .bus_write      (console_write),
        .bus_address    (console_address),
        .bus_write_data (console_write_data),
        .bus_ack        (console_ack),
        .bus_read_data  (read_data)
    );

    sb_register_bus u_bus (
        .clock                   (clock),
        .reset                   (reset),
        .link_request            (link_request),
        .link_write              (link_write),
        .link_trace              (link_trace),
        .link_address            (link_address),
        .link_write_data         (link_write_data),
        .link_ack                (link_ack),
        .console_request         (console_request),
        .console_write           (console_write),
        .console_address         (console_address),
        .console_write_data      (console_write_data),
        .console_ack             (console_ack),
        .read_data               (read_data),
        .trace_data              (trace_data),
        .sdram_ready             (sdram_ready),
        .link_up                 (link_up),
        .tile_in_reset           (tile_in_reset),
        .tile_reset_running      (tile_reset_running),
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
        .tile_clock              (tile_clock),
        .tile_reset              (tile_reset),
        .tile_reg_request_toggle (tile_reg_request_toggle),
        .tile_reg_write          (tile_reg_write),
        .tile_reg_address        (tile_reg_address),
        .tile_reg_write_data     (tile_reg_write_data),
        .tile_reg_ack_toggle     (tile_reg_ack_toggle),
        .tile_reg_read_data      (tile_reg_read_data)
    );

endmodule
