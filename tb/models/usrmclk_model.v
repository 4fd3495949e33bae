// =============================================================================
// usrmclk_model.v  Simulation model of USRMCLK
// =============================================================================
`timescale 1ps/1ps

// The primitive has no output port. A testbench reads the pin as the
// hierarchical signal pad.
module USRMCLK (
    input  wire USRMCLKI,
    input  wire USRMCLKTS
);

    wire pad = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
