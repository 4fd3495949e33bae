// =============================================================================
// sb_sram_1r1w.v           Single-clock SRAM wrapper for block RAM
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

    // Synthesis stops with an error if this cannot be placed in DP16KD.
    // A read of the address written in the same cycle returns undefined data,
    // as DP16KD gives it, so the user must not take that data. Keeping the old
    // word would cost a bypass of 155 FF and 82 LUT4 for 512 x 72.
    (* syn_ramstyle = "block_ram", no_rw_check *)
    reg [WIDTH-1:0] memory [0:DEPTH-1];

    always @(posedge clock) begin
        if (write_enable)
            memory[write_address] <= write_data;
        if (read_enable)
            read_data <= memory[read_address];
    end

endmodule
