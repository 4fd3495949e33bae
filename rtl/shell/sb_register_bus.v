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
    output reg         link_ack,

    // master 1, UART console
    input  wire        console_request,
    input  wire        console_write,
    input  wire [15:0] console_address,
    input  wire [31:0] console_write_data,
    output reg         console_ack,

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
    output reg         trace_read_enable,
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
                     B_DECODE    = 3'd1,
                     B_ROUTE     = 3'd2,
                     B_TRACE     = 3'd3,
                     B_TILE      = 3'd4,
                     B_TILE_WAIT = 3'd5,
                     B_TILE_READ = 3'd6,
                     B_ACK       = 3'd7;

    // Read sources, one select bit each
    localparam SOURCE_ID            = 0,
               SOURCE_SHELL_STATUS  = 1,
               SOURCE_SESSION       = 2,
               SOURCE_SCRATCH       = 3,
               SOURCE_RX_FRAMES     = 4,
               SOURCE_RX_DROPPED    = 5,
               SOURCE_TX_FRAMES     = 6,
               SOURCE_TILE_BURSTS   = 7,
               SOURCE_HOST_BURSTS   = 8,
               SOURCE_REFRESHES     = 9,
               SOURCE_FLASH_CONTROL = 10,
               SOURCE_FLASH_DATA    = 11,
               SOURCE_TRACE_INDEX   = 12,
               SOURCE_TRACE_DATA0   = 13,
               SOURCE_TRACE_DATA1   = 14,
               SOURCE_TRACE_DATA2   = 15,
               SOURCE_TILE          = 16,
               SOURCES              = 17;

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

    // -------------------------------------------------------------------------
    // Shell registers
    // -------------------------------------------------------------------------
    reg [31:0] scratch;
    reg [12:0] trace_index;

    // State and counters come from across the shell, so they are registered
    // here and a read returns them one cycle old.
    reg        sdram_ready_seen;
    reg        link_up_seen;
    reg        tile_in_reset_seen;
    reg        tile_reset_running_seen;
    reg [15:0] session_seen;
    reg [31:0] rx_frames_seen;
    reg [31:0] rx_dropped_seen;
    reg [31:0] tx_frames_seen;
    reg [31:0] tile_bursts_seen;
    reg [31:0] host_bursts_seen;
    reg [31:0] refreshes_seen;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            sdram_ready_seen        <= 1'b0;
            link_up_seen            <= 1'b0;
            tile_in_reset_seen      <= 1'b0;
            tile_reset_running_seen <= 1'b0;
            session_seen            <= 16'd0;
            rx_frames_seen          <= 32'd0;
            rx_dropped_seen         <= 32'd0;
            tx_frames_seen          <= 32'd0;
            tile_bursts_seen        <= 32'd0;
            host_bursts_seen        <= 32'd0;
            refreshes_seen          <= 32'd0;
        end else begin
            sdram_ready_seen        <= sdram_ready;
            link_up_seen            <= link_up;
            tile_in_reset_seen      <= tile_in_reset;
            tile_reset_running_seen <= tile_reset_running;
            session_seen            <= session;
            rx_frames_seen          <= rx_frames;
            rx_dropped_seen         <= rx_dropped;
            tx_frames_seen          <= tx_frames;
            tile_bursts_seen        <= tile_bursts;
            host_bursts_seen        <= host_bursts;
            refreshes_seen          <= refreshes;
        end
    end

    // The tile reset sequence is seen a cycle late. Its request comes from
    // this bus, at least four cycles before the next tile access can start.
    wire tile_blocked = tile_in_reset || tile_reset_running_seen;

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
    // Read multiplexer
    // -------------------------------------------------------------------------
    // The sources are selected by registered one-hot bits and read_data loads
    // on a registered strobe, so the address decode and the tile acknowledge
    // each end in a register of their own.
    reg  [SOURCES-1:0] source;
    reg                select_tile_reset;
    reg                tile_space;
    reg                trace_space;
    reg                read_load;

    wire [32*SOURCES-1:0] source_values = {
        tile_reg_read_data,
        {24'd0, trace_read_held[71:64]},
        trace_read_held[63:32],
        trace_read_held[31:0],
        {19'd0, trace_index},
        {23'd0, flash_busy, flash_read_data},
        {31'd0, flash_select},
        refreshes_seen,
        host_bursts_seen,
        tile_bursts_seen,
        tx_frames_seen,
        rx_dropped_seen,
        rx_frames_seen,
        scratch,
        {16'd0, session_seen},
        {28'd0, tile_reset_running_seen, tile_in_reset_seen, link_up_seen, sdram_ready_seen},
        ID_VALUE
    };

    reg [31:0] read_value;
    integer    i;

    always @(*) begin
        read_value = 32'd0;
        for (i = 0; i < SOURCES; i = i + 1)
            read_value = read_value | ({32{source[i]}} & source_values[32 * i +: 32]);
    end

    // -------------------------------------------------------------------------
    // Access sequence
    // -------------------------------------------------------------------------
    wire register_access = !access_trace;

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
            source              <= {SOURCES{1'b0}};
            select_tile_reset   <= 1'b0;
            tile_space          <= 1'b0;
            trace_space         <= 1'b0;
            read_load           <= 1'b0;
            link_ack            <= 1'b0;
            console_ack         <= 1'b0;
            read_data           <= 32'd0;
            trace_data          <= 72'd0;
            scratch             <= 32'd0;
            trace_index         <= 13'd0;
            trace_read_address  <= 13'd0;
            trace_read_enable   <= 1'b0;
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
            read_load          <= 1'b0;
            link_ack           <= 1'b0;
            console_ack        <= 1'b0;
            if (tile_in_reset)
                request_toggle <= 1'b0;

            if (read_load)
                read_data <= read_value;

            // shell register writes
            if (state == B_ROUTE && access_write) begin
                if (select_tile_reset)
                    tile_reset_request <= access_data[0];
                if (source[SOURCE_SCRATCH])
                    scratch <= access_data;
                if (source[SOURCE_FLASH_CONTROL])
                    flash_select <= access_data[0];
                if (source[SOURCE_TRACE_INDEX])
                    trace_index <= access_data[12:0];
                if (source[SOURCE_FLASH_DATA]) begin
                    flash_write_data <= access_data[7:0];
                    flash_start      <= !flash_busy;
                end
            end

            // The buffer is read only for a trace access, so that no read
            // meets the capture writing the same entry
            trace_read_enable <= (state == B_ROUTE && (access_trace || trace_space)) ||
                                 (state == B_TRACE && trace_wait == 2'd0);

            case (state)
                B_IDLE: begin
                    trace_read_address <= trace_index;
                    source             <= {SOURCES{1'b0}};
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
                        state <= B_DECODE;
                    end
                end

                // Only shell addresses select a source here, so the value
                // loaded at the end of B_ROUTE is 0 for every other access.
                B_DECODE: begin
                    source[SOURCE_ID]            <= register_access && access_address == ADDRESS_ID;
                    source[SOURCE_SHELL_STATUS]  <= register_access && access_address == ADDRESS_SHELL_STATUS;
                    source[SOURCE_SESSION]       <= register_access && access_address == ADDRESS_SESSION;
                    source[SOURCE_SCRATCH]       <= register_access && access_address == ADDRESS_SCRATCH;
                    source[SOURCE_RX_FRAMES]     <= register_access && access_address == ADDRESS_RX_FRAMES;
                    source[SOURCE_RX_DROPPED]    <= register_access && access_address == ADDRESS_RX_DROPPED;
                    source[SOURCE_TX_FRAMES]     <= register_access && access_address == ADDRESS_TX_FRAMES;
                    source[SOURCE_TILE_BURSTS]   <= register_access && access_address == ADDRESS_TILE_BURSTS;
                    source[SOURCE_HOST_BURSTS]   <= register_access && access_address == ADDRESS_HOST_BURSTS;
                    source[SOURCE_REFRESHES]     <= register_access && access_address == ADDRESS_REFRESHES;
                    source[SOURCE_FLASH_CONTROL] <= register_access && access_address == ADDRESS_FLASH_CONTROL;
                    source[SOURCE_FLASH_DATA]    <= register_access && access_address == ADDRESS_FLASH_DATA;
                    source[SOURCE_TRACE_INDEX]   <= register_access && access_address == ADDRESS_TRACE_INDEX;
                    select_tile_reset <= register_access && access_address == ADDRESS_TILE_RESET;
                    tile_space        <= register_access && access_address[15:12] == 4'h1;
                    trace_space       <= register_access && !access_write &&
                                         (access_address == ADDRESS_TRACE_DATA0 ||
                                          access_address == ADDRESS_TRACE_DATA1 ||
                                          access_address == ADDRESS_TRACE_DATA2);
                    read_load <= 1'b1;
                    state     <= B_ROUTE;
                end

                B_ROUTE: begin
                    trace_wait <= 2'd0;
                    if (access_trace || trace_space) begin
                        source[SOURCE_TRACE_DATA0] <= access_address[3:2] == 2'd1;
                        source[SOURCE_TRACE_DATA1] <= access_address[3:2] == 2'd2;
                        source[SOURCE_TRACE_DATA2] <= access_address[3:2] != 2'd1 &&
                                                      access_address[3:2] != 2'd2;
                        if (access_trace)
                            trace_read_address <= access_address[12:0];
                        state <= B_TRACE;
                    end else if (tile_space) begin
                        state <= B_TILE;
                    end else begin
                        link_ack    <= !owner;
                        console_ack <= owner;
                        state       <= B_ACK;
                    end
                end

                // address, SRAM read, register, capture
                B_TRACE: begin
                    trace_wait <= trace_wait + 1'b1;
                    read_load  <= trace_wait == 2'd2;
                    if (trace_wait == 2'd3) begin
                        trace_data  <= trace_read_held;
                        link_ack    <= !owner;
                        console_ack <= owner;
                        state       <= B_ACK;
                    end
                end

                B_TILE: begin
                    if (tile_blocked) begin
                        link_ack    <= !owner;
                        console_ack <= owner;
                        state       <= B_ACK;
                    end else if (ack_toggle_synced == request_toggle) begin
                        tile_reg_write      <= access_write;
                        tile_reg_address    <= access_address[11:2];
                        tile_reg_write_data <= access_data;
                        request_toggle      <= ~request_toggle;
                        state               <= B_TILE_WAIT;
                    end
                end

                // The tile holds its read data until the next request, so it
                // is taken one cycle after the acknowledge.
                B_TILE_WAIT: begin
                    if (tile_blocked) begin
                        link_ack    <= !owner;
                        console_ack <= owner;
                        state       <= B_ACK;
                    end else if (ack_toggle_synced == request_toggle) begin
                        source[SOURCE_TILE] <= 1'b1;
                        read_load           <= 1'b1;
                        state               <= B_TILE_READ;
                    end
                end

                B_TILE_READ: begin
                    link_ack    <= !owner;
                    console_ack <= owner;
                    state       <= B_ACK;
                end

                default: begin
                    state <= B_IDLE;
                end
            endcase
        end
    end

endmodule
