// =============================================================================
// sb_usrmclk.v  Configuration clock pin driver (ECP5 USRMCLK)
// =============================================================================

module sb_usrmclk (
    input  wire clock_out
);

    USRMCLK u_usrmclk (
        .USRMCLKI  (clock_out),
        .USRMCLKTS (1'b0)
    );

endmodule
