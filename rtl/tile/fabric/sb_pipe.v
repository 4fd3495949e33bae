// =============================================================================
// sb_pipe.v  Pipe FIFO between two engines
// =============================================================================

module sb_pipe #(
    parameter WIDTH   = 67,
    parameter CREDITS = 8
) (
    input  wire             clock,
    input  wire             reset,
    input  wire             flush,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_word,
    output reg              credit_return,

    output reg              head_valid,
    output wire [WIDTH-1:0] head_word,
    input  wire             head_take
);

    localparam DEPTH = 512;
    localparam [10:0] BASE_LIMIT = DEPTH - CREDITS - 1;

    reg             stage_valid;
    reg [WIDTH-1:0] stage_word;
    reg [9:0]       write_pointer;
    reg [9:0]       read_pointer;
    reg [3:0]       owed;

    wire [9:0]  occupancy = write_pointer - read_pointer;
    wire        not_empty = write_pointer != read_pointer;
    wire        read_now  = not_empty && (!head_valid || head_take);
    // The memory is 72 bits wide and the word 67, so the top bits are spare.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Input buffer carved from the memory
    // The last CREDITS entries stand for the input buffer. A credit is returned
    // only while the memory can still take every word the sender may hold a
    // credit for, so occupancy never passes DEPTH.
    wire [10:0] credit_limit  = BASE_LIMIT + {7'd0, owed};
    wire        return_credit = owed != 4'd0 && {1'b0, occupancy} <= credit_limit;

    sb_sram_1r1w #(.WIDTH(72), .DEPTH(DEPTH)) storage (
        .clock         (clock),
        .write_enable  (stage_valid),
        .write_address (write_pointer[8:0]),
        .write_data    ({{(72 - WIDTH){1'b0}}, stage_word}),
        .read_enable   (read_now),
        .read_address  (read_pointer[8:0]),
        .read_data     (read_data)
    );

    assign head_word = read_data[WIDTH-1:0];

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            stage_valid   <= 1'b0;
            stage_word    <= {WIDTH{1'b0}};
            write_pointer <= 10'd0;
            read_pointer  <= 10'd0;
            owed          <= 4'd0;
            credit_return <= 1'b0;
            head_valid    <= 1'b0;
        end else if (flush) begin
            stage_valid   <= 1'b0;
            write_pointer <= 10'd0;
            read_pointer  <= 10'd0;
            owed          <= 4'd0;
            credit_return <= 1'b0;
            head_valid    <= 1'b0;
        end else begin
            stage_valid <= in_valid;
            if (in_valid)
                stage_word <= in_word;
            if (stage_valid)
                write_pointer <= write_pointer + 10'd1;
            owed          <= owed + {3'd0, stage_valid} - {3'd0, return_credit};
            credit_return <= return_credit;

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
        if (!flush && stage_valid && occupancy == 10'd512 && !read_now)
            $display("ERROR: %m pipe overflow at %0t", $time);
`endif

endmodule
