// =============================================================================
// sb_reset_sync.v  Reset synchronizer, asynchronous assert
// =============================================================================

module sb_reset_sync #(
    parameter STAGES = 2
) (
    input  wire clock,
    input  wire reset_in,
    output wire reset_out
);

    wire running;

    sb_sync #(.WIDTH(1), .STAGES(STAGES)) u_sync (
        .clock    (clock),
        .reset    (reset_in),
        .data_in  (1'b1),
        .data_out (running)
    );

    assign reset_out = ~running;

endmodule
