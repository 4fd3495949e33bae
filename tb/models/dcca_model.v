// =============================================================================
// dcca_model.v  Simulation model of DCCA
// =============================================================================
`timescale 1ps/1ps

module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign CLKO = CLKI & CE;

endmodule
