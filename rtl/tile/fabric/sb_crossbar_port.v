// =============================================================================
// sb_crossbar_port.v  Engine input port, stage and skid register
// =============================================================================

module sb_crossbar_port #(
    parameter WIDTH = 67
) (
    input  wire             clock,
    input  wire             reset,
    input  wire             flush,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_word,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_word,

    output reg              credit_return
);

    reg             stage_valid;
    reg [WIDTH-1:0] stage_word;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_word;

    // Every word lands in the stage register. A word still waiting there when
    // the next one lands moves to the skid register, which is therefore the
    // older of the two and is read first.
    assign out_valid = stage_valid;
    assign out_word  = skid_valid ? skid_word : stage_word;

    wire take = stage_valid && out_ready;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            stage_valid   <= 1'b0;
            stage_word    <= {WIDTH{1'b0}};
            skid_valid    <= 1'b0;
            skid_word     <= {WIDTH{1'b0}};
            credit_return <= 1'b0;
        end else if (flush) begin
            stage_valid   <= 1'b0;
            skid_valid    <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            credit_return <= take;

            if (in_valid) begin
                stage_valid <= 1'b1;
                stage_word  <= in_word;
            end else if (take && !skid_valid) begin
                stage_valid <= 1'b0;
            end

            if (in_valid && stage_valid && (skid_valid == take)) begin
                skid_valid <= 1'b1;
                skid_word  <= stage_word;
            end else if (take) begin
                skid_valid <= 1'b0;
            end
        end
    end

`ifdef SIMULATION
    always @(posedge clock)
        if (!flush && in_valid && skid_valid && !take)
            $display("ERROR: %m word arrived at a full port at %0t", $time);
`endif

endmodule
