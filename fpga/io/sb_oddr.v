// =============================================================================
// sb_oddr.v                Output DDR register on ODDRX1F
// =============================================================================

module sb_oddr (
    input  wire clock,
    input  wire data0,
    input  wire data1,
    output wire q
);

    // data0 leaves while clock is high and data1 while it is low. q must drive
    // a top-level output and nothing else.
    ODDRX1F u_oddr (
        .SCLK (clock),
        .RST  (1'b0),
        .D0   (data0),
        .D1   (data1),
        .Q    (q)
    );

endmodule
