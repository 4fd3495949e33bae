// =============================================================================
// sb_input_register.v      Input flip-flops placed in the I/O cells
// =============================================================================

module sb_input_register #(
    parameter WIDTH = 1
) (
    input  wire             clock,
    input  wire             reset,
    input  wire             enable,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // Every d bit must come straight from a top-level input with no other
    // load, or nextpnr leaves the flop in a slice.
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : bit_cell
            IFS1P3DX u_register (
                .SCLK (clock),
                .CD   (reset),
                .SP   (enable),
                .D    (d[i]),
                .Q    (q[i])
            );
        end
    endgenerate

endmodule
