// =============================================================================
// sb_register_file.v       Small register file, asynchronous read
// =============================================================================

module sb_register_file #(
    parameter WIDTH = 32,
    parameter DEPTH = 16
) (
    input  wire                     clock,
    input  wire                     write_enable,
    input  wire [$clog2(DEPTH)-1:0] write_address,
    input  wire [WIDTH-1:0]         write_data,
    input  wire [$clog2(DEPTH)-1:0] read_address,
    output wire [WIDTH-1:0]         read_data
);

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    always @(posedge clock)
        if (write_enable)
            memory[write_address] <= write_data;

    assign read_data = memory[read_address];

endmodule
