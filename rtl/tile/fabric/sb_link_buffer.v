// =============================================================================
// sb_link_buffer.v  Crossbar link receiving end with eight-word buffer
// =============================================================================

module sb_link_buffer #(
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
    reg [WIDTH-1:0] entries [0:7];
    reg [2:0]       write_pointer;
    reg [2:0]       read_pointer;
    reg [3:0]       count;

    assign out_valid = count != 4'd0;
    assign out_word  = entries[read_pointer];

    wire pop = out_valid && out_ready;

    // Buffer storage, no reset so it maps to distributed RAM
    always @(posedge clock)
        if (stage_valid)
            entries[write_pointer] <= stage_word;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            stage_valid   <= 1'b0;
            stage_word    <= {WIDTH{1'b0}};
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
            credit_return <= 1'b0;
        end else if (flush) begin
            stage_valid   <= 1'b0;
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
            credit_return <= 1'b0;
        end else begin
            stage_valid <= in_valid;
            if (in_valid)
                stage_word <= in_word;
            if (stage_valid)
                write_pointer <= write_pointer + 3'd1;
            if (pop)
                read_pointer <= read_pointer + 3'd1;
            count         <= count + {3'd0, stage_valid} - {3'd0, pop};
            credit_return <= pop;
        end
    end

`ifdef SIMULATION
    always @(posedge clock)
        if (!flush && stage_valid && !pop && count == 4'd8)
            $display("ERROR: %m buffer overflow at %0t", $time);
`endif

endmodule
