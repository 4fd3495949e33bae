// =============================================================================
// sb_link_source.v  Crossbar link sending end with credits
// =============================================================================

module sb_link_source #(
    parameter WIDTH   = 67,
    parameter CREDITS = 8
) (
    input  wire             clock,
    input  wire             reset,
    input  wire             flush,
    input  wire             connected,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_word,

    input  wire             credit_return,
    output reg              stage_valid,
    output reg  [WIDTH-1:0] stage_word
);

    reg [3:0] credits;
    reg       credit_stage;

    // A flush holds the producer off for its cycle, so no word is taken and lost.
    assign in_ready = connected && !flush && credits != 4'd0;

    wire take = in_valid && in_ready;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            credits      <= CREDITS;
            credit_stage <= 1'b0;
            stage_valid  <= 1'b0;
            stage_word   <= {WIDTH{1'b0}};
        end else if (flush) begin
            credits      <= CREDITS;
            credit_stage <= 1'b0;
            stage_valid  <= 1'b0;
        end else begin
            credit_stage <= credit_return;
            credits      <= credits - {3'd0, take} + {3'd0, credit_stage};
            stage_valid  <= take;
            if (take)
                stage_word <= in_word;
        end
    end

`ifdef SIMULATION
    always @(posedge clock)
        if (!flush && credit_stage && !take && credits == CREDITS)
            $display("ERROR: %m credit overflow at %0t", $time);
`endif

endmodule
