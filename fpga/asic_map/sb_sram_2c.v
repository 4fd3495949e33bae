// =============================================================================
// sb_sram_2c.v             Two-clock SRAM wrapper for block RAM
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

    // Synthesis stops with an error if this cannot be placed in DP16KD.
    // Ports on different clocks get no collision bypass. no_rw_check keeps it
    // that way when both clocks are one net.
    (* syn_ramstyle = "block_ram", no_rw_check *)
    reg [WIDTH-1:0] memory [0:DEPTH-1];

    always @(posedge write_clock)
        if (write_enable)
            memory[write_address] <= write_data;

    always @(posedge read_clock)
        if (read_enable)
            read_data <= memory[read_address];

endmodule
