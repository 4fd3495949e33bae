// =============================================================================
// ecp5_ddr_model.v  Simulation models of IDDRX1F and ODDRX1F
// =============================================================================
`timescale 1ps/1ps

// -----------------------------------------------------------------------------
// IDDRX1F
// -----------------------------------------------------------------------------
// Both samples come out together at the rising edge after the falling one:
// Q0 is the rising-edge sample, Q1 the falling-edge sample that followed it.
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_sample = 1'b0;
    reg fall_sample = 1'b0;

    initial begin
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    always @(negedge SCLK)
        fall_sample <= D;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_sample <= 1'b0;
            Q0          <= 1'b0;
            Q1          <= 1'b0;
        end else begin
            rise_sample <= D;
            Q0          <= rise_sample;
            Q1          <= fall_sample;
        end
    end

endmodule

// -----------------------------------------------------------------------------
// ODDRX1F
// -----------------------------------------------------------------------------
// D0 leaves while SCLK is high and D1 while it is low, both taken at the
// rising edge.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg rise_data = 1'b0;
    reg fall_data = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_data <= 1'b0;
            fall_data <= 1'b0;
        end else begin
            rise_data <= D0;
            fall_data <= D1;
        end
    end

    assign Q = SCLK ? rise_data : fall_data;

endmodule
