// =============================================================================
// sb_request_slice.v       Two-entry register slice for a request channel
// =============================================================================

module sb_request_slice #(
    parameter WIDTH = 22
) (
    input  wire             clock,
    input  wire             reset,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    // The head register drives the output and the spare holds a request taken
    // while the head stalls, so neither ready crosses the slice.
    reg             head_valid;
    reg [WIDTH-1:0] head_data;
    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    // Held low in reset, so that a request offered then is refused, not lost.
    assign in_ready  = !spare_valid && !reset;
    assign out_valid = head_valid;
    assign out_data  = head_data;

    wire take = in_valid && in_ready;
    wire give = head_valid && out_ready;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            head_valid  <= 1'b0;
            head_data   <= {WIDTH{1'b0}};
            spare_valid <= 1'b0;
            spare_data  <= {WIDTH{1'b0}};
        end else begin
            if (!head_valid || give) begin
                head_valid <= spare_valid || take;
                if (spare_valid)
                    head_data <= spare_data;
                else if (take)
                    head_data <= in_data;
            end
            if (spare_valid) begin
                if (!head_valid || give) begin
                    spare_valid <= take;
                    if (take)
                        spare_data <= in_data;
                end
            end else if (take && head_valid && !give) begin
                spare_valid <= 1'b1;
                spare_data  <= in_data;
            end
        end
    end

endmodule
