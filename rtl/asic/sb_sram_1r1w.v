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

`ifndef SYNTHESIS
    // -------------------------------------------------------------------------
    // Collision report
    // -------------------------------------------------------------------------

    // The FPGA block RAM returns undefined data for a read of the address
    // written in the same cycle. Every such read is reported and counted, so
    // that each user can show that it never takes the data.
    integer collision_count;

    initial collision_count = 0;

    always @(posedge clock)
        if (write_enable && read_enable && write_address == read_address) begin
            collision_count <= collision_count + 1;
            $display("SRAM COLLISION %m address %0d at %0t", read_address, $realtime);
        end

    // The count is repeated at the end of the run for the testbench log
    // checks. It needs SIMULATION, because some netlist checks compile this
    // model as Verilog-2005, which has no final block.
`ifdef SIMULATION
    final
        if (collision_count != 0)
            $display("SRAM COLLISION COUNT %m %0d", collision_count);
`endif
`endif

endmodule
