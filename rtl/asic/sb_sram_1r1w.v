// =============================================================================
// sb_sram_1r1w.v           Single-clock one-read one-write SRAM model
// =============================================================================

module sb_sram_1r1w #(
    parameter WIDTH = 72,
    parameter DEPTH = 512
) (
    input  wire                     clock,
    input  wire                     write_enable,
    input  wire [$clog2(DEPTH)-1:0] write_address,
    input  wire [WIDTH-1:0]         write_data,
    input  wire                     read_enable,
    input  wire [$clog2(DEPTH)-1:0] read_address,
    output reg  [WIDTH-1:0]         read_data
);

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    // A read of the address written in the same cycle returns the old word.
    always @(posedge clock) begin
        if (write_enable)
            memory[write_address] <= write_data;
        if (read_enable)
            read_data <= memory[read_address];
    end

endmodule
