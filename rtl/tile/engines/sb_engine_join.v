// =============================================================================
// sb_engine_join.v         Two-port input join for engines
// =============================================================================

module sb_engine_join (
    input  wire        port1_connected,
    input  wire        abort,
    input  wire        accept,

    input  wire        in0_valid,
    output wire        in0_ready,
    input  wire        in0_last,

    input  wire        in1_valid,
    output wire        in1_ready,
    input  wire [63:0] in1_data,
    input  wire [1:0]  in1_slot_valid,
    input  wire        in1_last,

    output wire        take,
    output wire        mismatch,
    output wire [63:0] b_data,
    output wire [1:0]  b_slot_valid
);

    // An unconnected port 1 reads as zero rows, both slots valid
    wire in1_present = in1_valid || !port1_connected;

    assign take      = accept && !abort && in0_valid && in1_present;
    assign in0_ready = abort || (accept && in1_present);
    assign in1_ready = abort || (accept && in0_valid && port1_connected);

    assign mismatch     = port1_connected && (in0_last != in1_last);
    assign b_data       = port1_connected ? in1_data       : 64'd0;
    assign b_slot_valid = port1_connected ? in1_slot_valid : 2'b11;

endmodule
