// =============================================================================
// flow_gate_tb.v           Stimulus and trace for the conversion test
// =============================================================================

`timescale 1ns / 1ps

// The same testbench runs on the RTL and on the synthesized netlist, and the
// two traces are compared line by line. A read of the address written at the
// same edge is undefined in the FPGA mapping, so its data is left out of both
// traces until the next read.
module flow_gate_tb;

    reg         clock = 1'b0;
    reg         reset = 1'b1;
    reg         clear = 1'b1;
    reg         scan_mode = 1'b0;
    reg         stall_enable = 1'b1;
    reg  [1:0]  unit_enable = 2'b11;
    reg  [7:0]  data_in = 8'h80;
    reg         write_enable = 1'b0;
    reg  [8:0]  write_address = 9'd0;
    reg         read_enable = 1'b0;
    reg  [8:0]  read_address = 9'd0;
    wire [35:0] read_data;
    wire [31:0] observe;

    integer trace;
    integer cycle;
    integer seed;
    integer collisions;
    integer unknown_reads;
    reg     read_undefined;

    flow_gate_top dut (
        .clock         (clock),
        .reset         (reset),
        .clear         (clear),
        .scan_mode     (scan_mode),
        .stall_enable  (stall_enable),
        .unit_enable   (unit_enable),
        .data_in       (data_in),
        .write_enable  (write_enable),
        .write_address (write_address),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .observe       (observe)
    );

    always #5 clock = ~clock;

    // -------------------------------------------------------------------------
    // Fill every register and SRAM word, then random traffic
    // -------------------------------------------------------------------------

    reg [8*256-1:0] trace_name;

    initial begin
        seed = 1;
        if (!$value$plusargs("trace=%s", trace_name)) begin
            $display("flow_gate_tb: +trace=<file> is required");
            $finish(1);
        end
        trace = $fopen(trace_name, "w");

        repeat (3) @(negedge clock);
        reset = 1'b0;
        clear = 1'b0;
        repeat (4) @(negedge clock);

        write_enable = 1'b1;
        for (cycle = 0; cycle < 512; cycle = cycle + 1) begin
            write_address = cycle;
            data_in       = cycle;
            @(negedge clock);
        end
        write_enable = 1'b0;
        read_enable  = 1'b1;
        @(negedge clock);

        collisions     = 0;
        unknown_reads  = 0;
        read_undefined = 1'b0;
        for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
            reset         = ($random(seed) % 97) == 0;
            clear         = ($random(seed) % 31) == 0;
            scan_mode     = ($random(seed) % 13) == 0;
            stall_enable  = ($random(seed) % 4) != 0;
            unit_enable   = $random(seed);
            data_in       = $random(seed);
            write_enable  = $random(seed);
            read_enable   = $random(seed);
            write_address = $random(seed) & 9'h107;
            read_address  = $random(seed) & 9'h107;
            @(posedge clock);
            #1;

            // SRAM read at this edge
            if ((stall_enable || scan_mode) && unit_enable[0] && read_enable) begin
                read_undefined = write_enable && write_address == read_address;
                if (read_undefined) begin
                    collisions = collisions + 1;
                    if (^read_data === 1'bx)
                        unknown_reads = unknown_reads + 1;
                end
            end

            if (read_undefined)
                $fdisplay(trace, "%0d undefined %h", cycle, observe);
            else
                $fdisplay(trace, "%0d %h %h", cycle, read_data, observe);
            @(negedge clock);
        end

        // The count of unknown reads differs between the RTL and the netlist,
        // so it goes to the log and not to the trace.
        $fdisplay(trace, "collisions %0d", collisions);
        $display("flow_gate_tb: %0d collisions, %0d of them read unknown data",
                 collisions, unknown_reads);
        $fclose(trace);
        $finish;
    end

endmodule
