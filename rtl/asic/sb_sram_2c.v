// =============================================================================
// sb_sram_2c.v             Two-clock one-read one-write SRAM model
// =============================================================================

module sb_sram_2c #(
    parameter WIDTH = 72,
    parameter DEPTH = 512
) (
    input  wire                     write_clock,
    input  wire                     write_enable,
    input  wire [$clog2(DEPTH)-1:0] write_address,
    input  wire [WIDTH-1:0]         write_data,
    input  wire                     read_clock,
    input  wire                     read_enable,
    input  wire [$clog2(DEPTH)-1:0] read_address,
    output reg  [WIDTH-1:0]         read_data
);

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    always @(posedge write_clock)
        if (write_enable)
            memory[write_address] <= write_data;

    // The user must not read an address while it is being written from the
    // other clock. The model then returns the old or the new word.
    always @(posedge read_clock)
        if (read_enable)
            read_data <= memory[read_address];

endmodule
