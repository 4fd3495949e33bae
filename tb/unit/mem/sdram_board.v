// =============================================================================
// sdram_board.v  Board wiring between the SDRAM pads and the model
// =============================================================================
// Pad and trace delays are transport delays, so the model's short invalid
// window between tOH and tAC reaches the capture registers intact. The
// figures are the assumed ones of the interface timing budget.
`timescale 1ps/1ps

module sdram_board #(
    parameter CLOCK_OUT_DELAY   = 4500,
    parameter COMMAND_OUT_DELAY = 4500,
    parameter DATA_BACK_DELAY   = 1000,
    parameter POWER_UP_TIME     = 100000000
) (
    input  wire        sdram_clk,
    input  wire        sdram_cke,
    input  wire        sdram_cs_n,
    input  wire        sdram_ras_n,
    input  wire        sdram_cas_n,
    input  wire        sdram_we_n,
    input  wire [1:0]  sdram_ba,
    input  wire [12:0] sdram_a,
    input  wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    // the PHY's own drive, seen before the pad
    input  wire        fpga_dq_oe,
    input  wire [31:0] fpga_dq_out,

    output wire [31:0] error_count
);

    // -------------------------------------------------------------------------
    // FPGA to SDRAM
    // -------------------------------------------------------------------------
    reg        clk_at_part = 1'b0;
    reg        cke_at_part = 1'b0;
    reg [3:0]  command_at_part = 4'b1111;
    reg [1:0]  ba_at_part = 2'd0;
    reg [12:0] a_at_part = 13'd0;
    reg [3:0]  dqm_at_part = 4'd0;
    reg        oe_at_part = 1'b0;
    reg [31:0] data_at_part = 32'd0;

    always @(sdram_clk)   clk_at_part     <= #(CLOCK_OUT_DELAY) sdram_clk;
    always @(sdram_cke)   cke_at_part     <= #(COMMAND_OUT_DELAY) sdram_cke;
    always @(sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n)
        command_at_part <= #(COMMAND_OUT_DELAY) {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    always @(sdram_ba)    ba_at_part      <= #(COMMAND_OUT_DELAY) sdram_ba;
    always @(sdram_a)     a_at_part       <= #(COMMAND_OUT_DELAY) sdram_a;
    always @(sdram_dqm)   dqm_at_part     <= #(COMMAND_OUT_DELAY) sdram_dqm;
    always @(fpga_dq_oe)  oe_at_part      <= #(COMMAND_OUT_DELAY) fpga_dq_oe;
    always @(fpga_dq_out) data_at_part    <= #(COMMAND_OUT_DELAY) fpga_dq_out;

    wire [31:0] part_dq;
    wire        part_driving;
    assign part_dq = oe_at_part ? data_at_part : 32'bz;

    sdram_model #(.POWER_UP_TIME(POWER_UP_TIME)) u_part (
        .clk         (clk_at_part),
        .cke         (cke_at_part),
        .cs_n        (command_at_part[3]),
        .ras_n       (command_at_part[2]),
        .cas_n       (command_at_part[1]),
        .we_n        (command_at_part[0]),
        .ba          (ba_at_part),
        .a           (a_at_part),
        .dqm         (dqm_at_part),
        .dq          (part_dq),
        .error_count (error_count),
        .driving     (part_driving)
    );

    // -------------------------------------------------------------------------
    // SDRAM to FPGA
    // -------------------------------------------------------------------------
    reg        driving_at_fpga = 1'b0;
    reg [31:0] data_at_fpga = 32'd0;

    always @(part_driving)      driving_at_fpga <= #(DATA_BACK_DELAY) part_driving;
    always @(u_part.dq_value)   data_at_fpga    <= #(DATA_BACK_DELAY) u_part.dq_value;

    assign sdram_dq = driving_at_fpga ? data_at_fpga : 32'bz;

    // -------------------------------------------------------------------------
    // Bus contention
    // -------------------------------------------------------------------------
    integer contention_count = 0;

    always @(part_driving or oe_at_part)
        if (part_driving && oe_at_part) begin
            $display("SDRAM ERROR %0t ps: DQ driven from both ends at the part", $time);
            contention_count = contention_count + 1;
        end

    always @(driving_at_fpga or fpga_dq_oe)
        if (driving_at_fpga && fpga_dq_oe) begin
            $display("SDRAM ERROR %0t ps: DQ driven from both ends at the FPGA", $time);
            contention_count = contention_count + 1;
        end

endmodule
