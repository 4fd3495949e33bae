// =============================================================================
// ifs1p3dx_model.v         IFS1P3DX model for RTL simulation
// =============================================================================

`timescale 1ps / 1ps

/* verilator lint_off DECLFILENAME */
module IFS1P3DX (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q
);

    // Accepted for port compatibility, the model has no global reset
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED";
    /* verilator lint_on UNUSEDPARAM */

    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;

endmodule
