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

`ifndef SYNTHESIS
    // -------------------------------------------------------------------------
    // Collision report
    // -------------------------------------------------------------------------

    // Only edges of the two clocks in one time step are caught, which covers
    // one clock net on both ports and clocks in phase from one PLL. Each side
    // looks for the other side's access, because their order in a time step
    // is free. The records are blocking for the same reason.
    integer                 collision_count;
    realtime                write_time;
    realtime                read_time;
    reg [$clog2(DEPTH)-1:0] last_write_address;
    reg [$clog2(DEPTH)-1:0] last_read_address;

    initial begin
        collision_count    = 0;
        write_time         = -1.0;
        read_time          = -1.0;
        last_write_address = {$clog2(DEPTH){1'b0}};
        last_read_address  = {$clog2(DEPTH){1'b0}};
    end

    /* verilator lint_off BLKSEQ */
    always @(posedge write_clock)
        if (write_enable) begin
            if (read_time == $realtime && last_read_address == write_address) begin
                collision_count = collision_count + 1;
                $display("SRAM COLLISION %m address %0d at %0t", write_address, $realtime);
            end
            write_time         = $realtime;
            last_write_address = write_address;
        end

    always @(posedge read_clock)
        if (read_enable) begin
            if (write_time == $realtime && last_write_address == read_address) begin
                collision_count = collision_count + 1;
                $display("SRAM COLLISION %m address %0d at %0t", read_address, $realtime);
            end
            read_time         = $realtime;
            last_read_address = read_address;
        end
    /* verilator lint_on BLKSEQ */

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
