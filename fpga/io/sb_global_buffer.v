// =============================================================================
// sb_global_buffer.v       High-fanout net onto a global network (DCCA)
// =============================================================================

module sb_global_buffer (
    input  wire in,
    output wire out
);

    DCCA u_buffer (
        .CLKI (in),
        .CE   (1'b1),
        .CLKO (out)
    );

endmodule
