// =============================================================================
// flow_bad_clock_top.v     Tile with a flop on a divided clock
// =============================================================================

// Negative test of the tile clock checks. Both the check in synthesis and the
// one on the netlist must reject this design.
module flow_bad_clock_top (
    input  wire       clock,
    input  wire       reset,
    input  wire [7:0] data_in,
    output wire [7:0] data_out
);

    flow_bad_clock_tile u_tile (
        .clock    (clock),
        .reset    (reset),
        .data_in  (data_in),
        .data_out (data_out)
    );

endmodule

module flow_bad_clock_tile (
    input  wire       clock,
    input  wire       reset,
    input  wire [7:0] data_in,
    output reg  [7:0] data_out
);

    reg       half_clock;
    reg [7:0] slow_data;

    always @(posedge clock or posedge reset)
        if (reset)
            half_clock <= 1'b0;
        else
            half_clock <= !half_clock;

    always @(posedge half_clock)
        slow_data <= data_in;

    always @(posedge clock)
        data_out <= slow_data ^ data_in;

endmodule
