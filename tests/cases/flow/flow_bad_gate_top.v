// =============================================================================
// flow_bad_gate_top.v      Gated clock used as data and on a falling edge
// =============================================================================

// Negative test of the gated-clock conversion, which must stop with an error
// and name both loads.
module flow_bad_gate_top (
    input  wire       clock,
    input  wire       enable,
    input  wire [7:0] data_in,
    output reg  [7:0] data_out,
    output reg        sampled
);

    wire gated_clock;

    sb_clock_gate u_gate (
        .clock       (clock),
        .enable      (enable),
        .test_enable (1'b0),
        .gated_clock (gated_clock)
    );

    always @(negedge gated_clock)
        data_out <= data_in;

    always @(posedge clock)
        sampled <= gated_clock;

endmodule
