// =============================================================================
// sb_handshake_cdc.v  Held-data request and acknowledge crossing
// =============================================================================
// The source holds the value and toggles a request. The destination captures
// the value once the request has crossed and returns the toggle. One reset
// clears both toggles together, so any transfer in flight is dropped.

module sb_handshake_cdc #(
    parameter WIDTH = 32
) (
    input  wire             reset,

    input  wire             source_clock,
    input  wire             source_valid,
    output wire             source_ready,
    input  wire [WIDTH-1:0] source_data,

    input  wire             destination_clock,
    output reg              destination_valid,
    output reg  [WIDTH-1:0] destination_data
);

    wire source_reset;
    wire destination_reset;

    sb_reset_sync u_source_reset      (.clock(source_clock),      .reset_in(reset), .reset_out(source_reset));
    sb_reset_sync u_destination_reset (.clock(destination_clock), .reset_in(reset), .reset_out(destination_reset));

    // -------------------------------------------------------------------------
    // Source
    // -------------------------------------------------------------------------
    reg  [WIDTH-1:0] held_data;
    reg              request_toggle;
    wire             acknowledge_synced;

    assign source_ready = !source_reset && (acknowledge_synced == request_toggle);

    always @(posedge source_clock or posedge source_reset) begin
        if (source_reset) begin
            request_toggle <= 1'b0;
            held_data      <= {WIDTH{1'b0}};
        end else if (source_valid && source_ready) begin
            request_toggle <= ~request_toggle;
            held_data      <= source_data;
        end
    end

    // -------------------------------------------------------------------------
    // Destination
    // -------------------------------------------------------------------------
    wire request_synced;
    reg  acknowledge_toggle;

    sb_sync u_request_sync (
        .clock    (destination_clock),
        .reset    (destination_reset),
        .data_in  (request_toggle),
        .data_out (request_synced)
    );

    always @(posedge destination_clock or posedge destination_reset) begin
        if (destination_reset) begin
            acknowledge_toggle <= 1'b0;
            destination_valid  <= 1'b0;
            destination_data   <= {WIDTH{1'b0}};
        end else begin
            destination_valid <= request_synced != acknowledge_toggle;
            if (request_synced != acknowledge_toggle) begin
                acknowledge_toggle <= request_synced;
                destination_data   <= held_data;
            end
        end
    end

    sb_sync u_acknowledge_sync (
        .clock    (source_clock),
        .reset    (source_reset),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_synced)
    );

endmodule
