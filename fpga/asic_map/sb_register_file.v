// =============================================================================
// sb_register_file.v       Register file wrapper for LUT RAM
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

    // Sixteen entries map onto TRELLIS_DPR16X4, four bits per cell. The read
    // is asynchronous, as the register file of the tile gives it.
    (* syn_ramstyle = "distributed" *)
    reg [WIDTH-1:0] memory [0:DEPTH-1];

    always @(posedge clock)
        if (write_enable)
            memory[write_address] <= write_data;

    assign read_data = memory[read_address];

endmodule
