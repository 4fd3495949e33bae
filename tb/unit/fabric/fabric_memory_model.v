// =============================================================================
// fabric_memory_model.v  Fixed-latency tile memory port model
// =============================================================================
`timescale 1ns/1ps

module fabric_memory_model #(
    parameter LATENCY      = 16,
    parameter ADDRESS_BITS = 14
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        mem_req_valid,
    input  wire        mem_req_write,
    input  wire [20:0] mem_req_address,
    input  wire [63:0] mem_wdata,
    input  wire [7:0]  mem_wmask,
    output reg         mem_rvalid,
    output reg  [63:0] mem_rdata
);

    localparam BEATS = 4 << ADDRESS_BITS;
    localparam SLOTS = 64;

    reg [63:0] memory [0:BEATS-1];
    reg [63:0] return_data  [0:SLOTS-1];
    reg        return_valid [0:SLOTS-1];

    integer    errors;
    integer    cycle;
    integer    idle_cycles;
    integer    write_beat;
    integer    write_base;
    integer    reads;
    integer    writes;
    integer    i, byte_index;

    initial begin
        errors      = 0;
        cycle       = 0;
        idle_cycles = 4;
        write_beat  = 4;
        reads       = 0;
        writes      = 0;
        mem_rvalid  = 1'b0;
        mem_rdata   = 64'd0;
        for (i = 0; i < SLOTS; i = i + 1)
            return_valid[i] = 1'b0;
    end

    task write_beat_now(input integer index);
        begin
            for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                if (mem_wmask[byte_index])
                    memory[index][8*byte_index +: 8] = mem_wdata[8*byte_index +: 8];
        end
    endtask

    always @(posedge clock) begin
        if (!reset) begin
            // Beats 1 to 3 of a write in the three cycles after its request
            if (write_beat < 4) begin
                write_beat_now(write_base + write_beat);
                write_beat = write_beat + 1;
            end

            if (mem_req_valid) begin
                if (idle_cycles < 3) begin
                    $display("ERROR: memory model: request %0d cycles after the previous one at %0t",
                             idle_cycles + 1, $time);
                    errors = errors + 1;
                end
                if (mem_req_address >= (1 << ADDRESS_BITS)) begin
                    $display("ERROR: memory model: address %h out of range at %0t", mem_req_address, $time);
                    errors = errors + 1;
                end
                if (mem_req_write) begin
                    writes     = writes + 1;
                    write_base = 4 * (mem_req_address % (1 << ADDRESS_BITS));
                    write_beat_now(write_base);
                    write_beat = 1;
                end else begin
                    reads = reads + 1;
                    for (i = 0; i < 4; i = i + 1) begin
                        return_valid[(cycle + LATENCY + i) % SLOTS] = 1'b1;
                        return_data[(cycle + LATENCY + i) % SLOTS]  =
                            memory[4 * (mem_req_address % (1 << ADDRESS_BITS)) + i];
                    end
                end
                idle_cycles = 0;
            end else begin
                idle_cycles = idle_cycles + 1;
            end

            // Drive the next cycle's return beat
            mem_rvalid <= return_valid[(cycle + 1) % SLOTS];
            mem_rdata  <= return_data[(cycle + 1) % SLOTS];
            return_valid[(cycle + 1) % SLOTS] = 1'b0;
            cycle = cycle + 1;
        end
    end

endmodule
