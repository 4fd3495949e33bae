// =============================================================================
// held_top.v               Held-data crossings for the crossing check
// =============================================================================

module held_top (
    input  wire mem_clock,
    input  wire tile_clock,
    input  wire reset,
    input  wire serial_in,
    output reg  serial_out
);

    wire mem_reset;
    wire tile_reset;

    sb_reset_sync u_mem_reset  (.clock(mem_clock),  .reset_in(reset), .reset_out(mem_reset));
    sb_reset_sync u_tile_reset (.clock(tile_clock), .reset_in(reset), .reset_out(tile_reset));

    // -------------------------------------------------------------------------
    // Command to tile_clk through the handshake cell
    // -------------------------------------------------------------------------
    reg  [15:0] pattern;
    reg         waiting;
    wire        command_ready;
    wire        command_arrived;
    wire [7:0]  command;

    always @(posedge mem_clock or posedge mem_reset)
        if (mem_reset)
            pattern <= 16'h0001;
        else
            pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10] ^ serial_in};

    sb_handshake_cdc #(.WIDTH(8)) u_command_cdc (
        .reset             (reset),
        .source_clock      (mem_clock),
        .source_valid      (pattern[15] && !waiting),
        .source_ready      (command_ready),
        .source_data       (pattern[7:0]),
        .destination_clock (tile_clock),
        .destination_valid (command_arrived),
        .destination_data  (command)
    );

    // -------------------------------------------------------------------------
    // Reply held behind a toggle, read as the register bus reads the tile
    // -------------------------------------------------------------------------
    reg  [7:0] reply;
    reg        reply_toggle;
    wire       reply_toggle_synced;

    always @(posedge tile_clock or posedge tile_reset)
        if (tile_reset) begin
            reply        <= 8'd0;
            reply_toggle <= 1'b0;
        end else if (command_arrived) begin
            reply        <= {reply[6:0], reply[7]} ^ command;
            reply_toggle <= ~reply_toggle;
        end

    sb_sync u_reply_sync (
        .clock    (mem_clock),
        .reset    (mem_reset),
        .data_in  (reply_toggle),
        .data_out (reply_toggle_synced)
    );

    // The select is registered, so the reply is sampled on the third mem_clock
    // edge after the toggle's first synchronizer stage.
    reg       reply_seen;
    reg       select_reply;
    reg [7:0] read_data;

    always @(posedge mem_clock or posedge mem_reset)
        if (mem_reset) begin
            waiting      <= 1'b0;
            reply_seen   <= 1'b0;
            select_reply <= 1'b0;
            read_data    <= 8'd0;
            serial_out   <= 1'b0;
        end else begin
            reply_seen   <= reply_toggle_synced;
            select_reply <= reply_toggle_synced != reply_seen;
            read_data    <= select_reply ? reply : read_data ^ pattern[15:8];
            serial_out   <= ^read_data;
            if (pattern[15] && command_ready && !waiting)
                waiting <= 1'b1;
            else if (select_reply)
                waiting <= 1'b0;
        end

endmodule
