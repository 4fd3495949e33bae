// =============================================================================
// sb_iddr.v                Input DDR register on IDDRX1F
// =============================================================================

module sb_iddr (
    input  wire clock,
    input  wire d,
    output wire q0,
    output wire q1
);

    // q0 is sampled at a rising edge and q1 at the falling edge after it, and
    // both appear after the next rising edge. d must come straight from a
    // top-level input with no other load.
    IDDRX1F u_iddr (
        .SCLK (clock),
        .RST  (1'b0),
        .D    (d),
        .Q0   (q0),
        .Q1   (q1)
    );

endmodule
