// =============================================================================
// sb_register_bus.v  Shell registers and tile register forwarding
// =============================================================================

module sb_register_bus #(
    parameter [31:0] ID_VALUE = 32'h53420001
) (
    input  wire        clock,
    input  wire        reset,

    // master 0, host link engine
    input  wire        link_request,
    input  wire        link_write,
    input  wire        link_trace,
    input  wire [15:0] link_address,
    input  wire [31:0] link_write_data,
    output wire        link_ack,

    // master 1, UART console
    input  wire        console_request,
    input  wire        console_write,
    input  wire [15:0] console_address,
    input  wire [31:0] console_write_data,
    output wire        console_ack,

    // read data for the acknowledged master
    output reg  [31:0] read_data,
    output reg  [71:0] trace_data,

    // shell state and counters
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
    output reg         tile_reset_request,

    // flash master
    output reg         flash_select,
    output reg         flash_start,
    output reg  [7:0]  flash_write_data,
    input  wire        flash_busy,
    input  wire [7:0]  flash_read_data,

    // trace read port (mem_clk)
    output reg  [12:0] trace_read_address,
    input  wire [71:0] trace_read_data,

    // tile registers, toggle handshake with held data
    input  wire        tile_clock,
    input  wire        tile_reset,
    output wire        tile_reg_request_toggle,
    output reg         tile_reg_write,
    output reg  [9:0]  tile_reg_address,
    output reg  [31:0] tile_reg_write_data,
    input  wire        tile_reg_ack_toggle,
    input  wire [31:0] tile_reg_read_data
);

    localparam [15:0] ADDRESS_ID            = 16'h0000,
                      ADDRESS_SHELL_STATUS  = 16'h0004,
                      ADDRESS_TILE_RESET    = 16'h0008,
                      ADDRESS_SESSION       = 16'h000C,
                      ADDRESS_SCRATCH       = 16'h0010,
                      ADDRESS_RX_FRAMES     = 16'h0014,
                      ADDRESS_RX_DROPPED    = 16'h0018,
                      ADDRESS_TX_FRAMES     = 16'h001C,
                      ADDRESS_TILE_BURSTS   = 16'h0020,
                      ADDRESS_HOST_BURSTS   = 16'h0024,
                      ADDRESS_REFRESHES     = 16'h0028,
                      ADDRESS_FLASH_CONTROL = 16'h0040,
                      ADDRESS_FLASH_DATA    = 16'h0044,
                      ADDRESS_TRACE_INDEX   = 16'h0100,
                      ADDRESS_TRACE_DATA0   = 16'h0104,
                      ADDRESS_TRACE_DATA1   = 16'h0108,
                      ADDRESS_TRACE_DATA2   = 16'h010C;

    localparam [2:0] B_IDLE      = 3'd0,
                     B_SHELL     = 3'd1,
                     B_TRACE     = 3'd2,
                     B_TILE      = 3'd3,
                     B_TILE_WAIT = 3'd4,
                     B_ACK       = 3'd5;

    // -------------------------------------------------------------------------
    // Arbitration, one access per grant, round robin
    // -------------------------------------------------------------------------
    reg  [2:0]  state;
    reg         owner;
    reg         last_owner;
    reg         access_write;
    reg         access_trace;
    reg  [15:0] access_address;
    reg  [31:0] access_data;
    reg  [1:0]  trace_wait;

    wire pick_console = console_request && (!link_request || last_owner == 1'b0);
    wire tile_space   = access_address[15:12] == 4'h1;
    wire trace_space  = access_address == ADDRESS_TRACE_DATA0 ||
                        access_address == ADDRESS_TRACE_DATA1 ||
                        access_address == ADDRESS_TRACE_DATA2;
    wire tile_blocked = tile_in_reset || tile_reset_running;

    assign link_ack    = state == B_ACK && owner == 1'b0;
    assign console_ack = state == B_ACK && owner == 1'b1;

    // -------------------------------------------------------------------------
    // Shell registers
    // -------------------------------------------------------------------------
    reg [31:0] scratch;
    reg [12:0] trace_index;
    reg [31:0] read_data_shell;

    // State and counters come from across the shell, so they are registered
    // here and a read returns them one cycle old.
    reg        sdram_ready_seen;
    reg        link_up_seen;
    reg [15:0] session_seen;
    reg [31:0] rx_frames_seen;
    reg [31:0] rx_dropped_seen;
    reg [31:0] tx_frames_seen;
    reg [31:0] tile_bursts_seen;
    reg [31:0] host_bursts_seen;
    reg [31:0] refreshes_seen;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            sdram_ready_seen <= 1'b0;
            link_up_seen     <= 1'b0;
            session_seen     <= 16'd0;
            rx_frames_seen   <= 32'd0;
            rx_dropped_seen  <= 32'd0;
            tx_frames_seen   <= 32'd0;
            tile_bursts_seen <= 32'd0;
            host_bursts_seen <= 32'd0;
            refreshes_seen   <= 32'd0;
        end else begin
            sdram_ready_seen <= sdram_ready;
            link_up_seen     <= link_up;
            session_seen     <= session;
            rx_frames_seen   <= rx_frames;
            rx_dropped_seen  <= rx_dropped;
            tx_frames_seen   <= tx_frames;
            tile_bursts_seen <= tile_bursts;
            host_bursts_seen <= host_bursts;
            refreshes_seen   <= refreshes;
        end
    end

    always @(*) begin
        case (access_address)
            ADDRESS_ID:            read_data_shell = ID_VALUE;
            ADDRESS_SHELL_STATUS:  read_data_shell = {28'd0, tile_reset_running, tile_in_reset,
                                                      link_up_seen, sdram_ready_seen};
            ADDRESS_SESSION:       read_data_shell = {16'd0, session_seen};
            ADDRESS_SCRATCH:       read_data_shell = scratch;
            ADDRESS_RX_FRAMES:     read_data_shell = rx_frames_seen;
            ADDRESS_RX_DROPPED:    read_data_shell = rx_dropped_seen;
            ADDRESS_TX_FRAMES:     read_data_shell = tx_frames_seen;
            ADDRESS_TILE_BURSTS:   read_data_shell = tile_bursts_seen;
            ADDRESS_HOST_BURSTS:   read_data_shell = host_bursts_seen;
            ADDRESS_REFRESHES:     read_data_shell = refreshes_seen;
            ADDRESS_FLASH_CONTROL: read_data_shell = {31'd0, flash_select};
            ADDRESS_FLASH_DATA:    read_data_shell = {23'd0, flash_busy, flash_read_data};
            ADDRESS_TRACE_INDEX:   read_data_shell = {19'd0, trace_index};
            default:               read_data_shell = 32'd0;
        endcase
    end

    // -------------------------------------------------------------------------
    // Tile handshake
    // -------------------------------------------------------------------------
    // The request toggle returns to 0 while the tile is in reset, where the
    // tile's own acknowledge toggle also starts, so the two agree again when
    // the tile comes out of reset. An access that meets a tile reset ends at
    // once and reads 0.
    reg  request_toggle;
    wire ack_toggle_synced;

    sb_sync u_request_sync (
        .clock    (tile_clock),
        .reset    (tile_reset),
        .data_in  (request_toggle),
        .data_out (tile_reg_request_toggle)
    );

    sb_sync u_ack_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (tile_reg_ack_toggle),
        .data_out (ack_toggle_synced)
    );

    // -------------------------------------------------------------------------
    // Trace buffer read data
    // -------------------------------------------------------------------------
    // The trace buffer sits with the tile, far from this bus, so its data is
    // registered once before the read multiplexer.
    reg [71:0] trace_read_held;

    always @(posedge clock)
        trace_read_held <= trace_read_data;

    // -------------------------------------------------------------------------
    // Access sequence
    // -------------------------------------------------------------------------
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            state               <= B_IDLE;
            owner               <= 1'b0;
            last_owner          <= 1'b1;
            access_write        <= 1'b0;
            access_trace        <= 1'b0;
            access_address      <= 16'd0;
            access_data         <= 32'd0;
            trace_wait          <= 2'd0;
            read_data           <= 32'd0;
            trace_data          <= 72'd0;
            scratch             <= 32'd0;
            trace_index         <= 13'd0;
            trace_read_address  <= 13'd0;
            tile_reset_request  <= 1'b0;
            flash_select        <= 1'b0;
            flash_start         <= 1'b0;
            flash_write_data    <= 8'd0;
            request_toggle      <= 1'b0;
            tile_reg_write      <= 1'b0;
            tile_reg_address    <= 10'd0;
            tile_reg_write_data <= 32'd0;
        end else begin
            tile_reset_request <= 1'b0;
            flash_start        <= 1'b0;
            if (tile_in_reset)
                request_toggle <= 1'b0;

            case (state)
                B_IDLE: begin
                    trace_read_address <= trace_index;
                    if (link_request || console_request) begin
                        owner      <= pick_console;
                        last_owner <= pick_console;
                        if (pick_console) begin
                            access_write   <= console_write;
                            access_trace   <= 1'b0;
                            access_address <= console_address;
                            access_data    <= console_write_data;
                        end else begin
                            access_write   <= link_write;
                            access_trace   <= link_trace;
                            access_address <= link_address;
                            access_data    <= link_write_data;
                        end
                        state <= B_SHELL;
                    end
                end

                // decode
                B_SHELL: begin
                    trace_wait <= 2'd0;
                    if (access_trace) begin
                        trace_read_address <= access_address[12:0];
                        state              <= B_TRACE;
                    end else if (tile_space) begin
                        state <= B_TILE;
                    end else if (trace_space && !access_write) begin
                        state <= B_TRACE;
                    end else begin
                        read_data <= read_data_shell;
                        if (access_write) begin
                            case (access_address)
                                ADDRESS_TILE_RESET:    tile_reset_request <= access_data[0];
                                ADDRESS_SCRATCH:       scratch            <= access_data;
                                ADDRESS_FLASH_CONTROL: flash_select       <= access_data[0];
                                ADDRESS_TRACE_INDEX:   trace_index        <= access_data[12:0];
                                ADDRESS_FLASH_DATA: begin
                                    flash_write_data <= access_data[7:0];
                                    flash_start      <= !flash_busy;
                                end
                                default: ;
                            endcase
                        end
                        state <= B_ACK;
                    end
                end

                // address, SRAM read, register, capture
                B_TRACE: begin
                    trace_wait <= trace_wait + 1'b1;
                    if (trace_wait == 2'd3) begin
                        trace_data <= trace_read_held;
                        case (access_address[3:2])
                            2'd1:    read_data <= trace_read_held[31:0];
                            2'd2:    read_data <= trace_read_held[63:32];
                            default: read_data <= {24'd0, trace_read_held[71:64]};
                        endcase
                        state <= B_ACK;
                    end
                end

                B_TILE: begin
                    read_data <= 32'd0;
                    if (tile_blocked) begin
                        state <= B_ACK;
                    end else if (ack_toggle_synced == request_toggle) begin
                        tile_reg_write      <= access_write;
                        tile_reg_address    <= access_address[11:2];
                        tile_reg_write_data <= access_data;
                        request_toggle      <= ~request_toggle;
                        state               <= B_TILE_WAIT;
                    end
                end

                B_TILE_WAIT: begin
                    if (tile_blocked) begin
                        read_data <= 32'd0;
                        state     <= B_ACK;
                    end else if (ack_toggle_synced == request_toggle) begin
                        read_data <= tile_reg_read_data;
                        state     <= B_ACK;
                    end
                end

                default: begin
                    state <= B_IDLE;
                end
            endcase
        end
    end

endmodule
