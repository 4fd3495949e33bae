// =============================================================================
// flow_board_tile.v        Small tile for the board flow test
// =============================================================================

module flow_board_tile (
    input  wire        clock,
    input  wire        reset,
    input  wire [15:0] stimulus,
    output wire [31:0] observe,
    input  wire        trace_read_clock,
    input  wire [8:0]  trace_read_address,
    output wire [71:0] trace_read_data
);

    wire [35:0] read_data;
    reg  [8:0]  trace_address;

    flow_gate_tile u_core (
        .clock         (clock),
        .reset         (reset),
        .clear         (stimulus[15]),
        .scan_mode     (1'b0),
        .stall_enable  (stimulus[14]),
        .unit_enable   (stimulus[13:12]),
        .data_in       (stimulus[7:0]),
        .write_enable  (stimulus[8]),
        .write_address ({stimulus[11:9], stimulus[5:0]}),
        .read_enable   (stimulus[9]),
        .read_address  ({stimulus[3:0], stimulus[11:7]}),
        .read_data     (read_data),
        .observe       (observe)
    );

    // -------------------------------------------------------------------------
    // Trace buffer, read side on trace_read_clock
    // -------------------------------------------------------------------------

    always @(posedge clock or posedge reset)
        if (reset)
            trace_address <= 9'd0;
        else
            trace_address <= trace_address + 9'd1;

    sb_sram_2c #(.WIDTH(72), .DEPTH(512)) u_trace (
        .write_clock   (clock),
        .write_enable  (1'b1),
        .write_address (trace_address),
        .write_data    ({observe, read_data, stimulus[3:0]}),
        .read_clock    (trace_read_clock),
        .read_enable   (1'b1),
        .read_address  (trace_read_address),
        .read_data     (trace_read_data)
    );

endmodule
