// =============================================================================
// flow_gate_tb.v           Stimulus and trace for the conversion test
// =============================================================================

`timescale 1ns / 1ps

// The same testbench runs on the RTL and on the synthesized netlist, and the
// two traces are compared line by line.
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
            $fdisplay(trace, "%0d %h %h", cycle, read_data, observe);
            @(negedge clock);
        end

        $fclose(trace);
        $finish;
    end

endmodule
