// =============================================================================
// sb_pipe.v  Pipe FIFO between two engines
// =============================================================================

module sb_pipe #(
    parameter WIDTH = 67
) (
    input  wire             clock,
    input  wire             reset,
    input  wire             flush,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_word,
    output reg              almost_full,

    output reg              head_valid,
    output wire [WIDTH-1:0] head_word,
    input  wire             head_take
);

    localparam DEPTH = 512;

    // The flag is registered from the count of stored and incoming words, so
    // one more word can be sent in the cycle the count reaches the threshold.
    // The threshold is therefore one below the 512 entries.
    localparam [9:0] ALMOST_FULL = DEPTH - 1;

    reg             input_valid;
    reg [WIDTH-1:0] input_word;
    reg [9:0]       write_pointer;
    reg [9:0]       read_pointer;

    wire [9:0]  stored    = write_pointer - read_pointer;
    // Stored plus incoming words at the threshold. Stored never passes
    // ALMOST_FULL + 1, so equality tests stand in for an adder and comparator.
    wire        reaches   = stored == ALMOST_FULL || stored == ALMOST_FULL + 10'd1 ||
                            (input_valid && stored == ALMOST_FULL - 10'd1);
    wire        not_empty = write_pointer != read_pointer;
    wire        read_now  = not_empty && (!head_valid || head_take);
    // The memory is 72 bits wide and the word 67, so the top bits are spare.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Storage, head word in the read register
    sb_sram_1r1w #(.WIDTH(72), .DEPTH(DEPTH)) storage (
        .clock         (clock),
        .write_enable  (input_valid),
        .write_address (write_pointer[8:0]),
        .write_data    ({{(72 - WIDTH){1'b0}}, input_word}),
        .read_enable   (read_now),
        .read_address  (read_pointer[8:0]),
        .read_data     (read_data)
    );

    assign head_word = read_data[WIDTH-1:0];

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            input_valid   <= 1'b0;
            input_word    <= {WIDTH{1'b0}};
            write_pointer <= 10'd0;
            read_pointer  <= 10'd0;
            almost_full   <= 1'b0;
            head_valid    <= 1'b0;
        end else if (flush) begin
            input_valid   <= 1'b0;
            write_pointer <= 10'd0;
            read_pointer  <= 10'd0;
            almost_full   <= 1'b0;
            head_valid    <= 1'b0;
        end else begin
            input_valid <= in_valid;
            if (in_valid)
                input_word <= in_word;
            if (input_valid)
                write_pointer <= write_pointer + 10'd1;
            almost_full <= reaches;

            if (read_now)
                read_pointer <= read_pointer + 10'd1;
            if (read_now)
                head_valid <= 1'b1;
            else if (head_take)
                head_valid <= 1'b0;
        end
    end

`ifdef SIMULATION
    always @(posedge clock)
        if (!flush && input_valid && stored == 10'd512)
            $display("ERROR: %m pipe overflow at %0t", $time);
`endif

endmodule
