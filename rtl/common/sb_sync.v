// =============================================================================
// sb_sync.v  Multi-flop synchronizer
// =============================================================================
// Every bit is synchronized on its own. A multi-bit value must be gray coded or
// otherwise change one bit at a time.

module sb_sync #(
    parameter WIDTH  = 1,
    parameter STAGES = 2
) (
    input  wire             clock,
    input  wire             reset,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    localparam REST_WIDTH = WIDTH * (STAGES - 1);

    // Kept, so that synthesis never merges two synchronizers of one signal and
    // each copy can be placed beside its own loads.
    (* async_reg = "true", keep *) reg [WIDTH-1:0]      sync_stage0;
    (* async_reg = "true", keep *) reg [REST_WIDTH-1:0] sync_stage_rest;

    wire [REST_WIDTH-1:0] shifted;

    generate
        if (STAGES > 2) begin : g_long
            assign shifted = {sync_stage_rest[REST_WIDTH-WIDTH-1:0], sync_stage0};
        end else begin : g_short
            assign shifted = sync_stage0;
        end
    endgenerate

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            sync_stage0     <= {WIDTH{1'b0}};
            sync_stage_rest <= {REST_WIDTH{1'b0}};
        end else begin
            sync_stage0     <= data_in;
            sync_stage_rest <= shifted;
        end
    end

    assign data_out = sync_stage_rest[REST_WIDTH-1 -: WIDTH];

endmodule
