// =============================================================================
// flow_replicate_tb.v      Stimulus and trace for the replication test
// =============================================================================

`timescale 1ns / 1ps

// Runs on the RTL and on the synthesized netlist, and the two traces are
// compared line by line. The read address always differs from the write
// address, so no read in the trace is undefined.
module flow_replicate_tb;

    reg         clock = 1'b0;
    reg         reset = 1'b1;
    reg         clear = 1'b1;
    reg         enable_early = 1'b1;
    reg  [1:0]  unit_request = 2'b11;
    reg  [7:0]  data_in = 8'h81;
    reg         write_enable = 1'b0;
    reg  [8:0]  write_address = 9'd0;
    reg         read_enable = 1'b0;
    reg  [8:0]  read_address = 9'd1;
    wire [35:0] read_data;
    wire [31:0] observe;

    integer trace;
    integer cycle;
    integer seed;

    flow_replicate_top dut (
        .clock         (clock),
        .reset         (reset),
        .clear         (clear),
        .enable_early  (enable_early),
        .unit_request  (unit_request),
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
    // Clear, fill every SRAM word, then random traffic
    // -------------------------------------------------------------------------

    reg [8*256-1:0] trace_name;

    initial begin
        seed = 7;
        if (!$value$plusargs("trace=%s", trace_name)) begin
            $display("flow_replicate_tb: +trace=<file> is required");
            $finish(1);
        end
        trace = $fopen(trace_name, "w");

        repeat (3) @(negedge clock);
        reset = 1'b0;
        repeat (8) @(negedge clock);
        clear = 1'b0;

        write_enable = 1'b1;
        for (cycle = 0; cycle < 512; cycle = cycle + 1) begin
            write_address = cycle;
            data_in       = cycle;
            @(negedge clock);
        end
        write_enable = 1'b0;
        read_enable  = 1'b1;
        repeat (4) @(negedge clock);

        for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
            reset         = ($random(seed) % 89) == 0;
            clear         = ($random(seed) % 29) == 0;
            enable_early  = ($random(seed) % 4) != 0;
            unit_request  = $random(seed);
            data_in       = $random(seed);
            write_enable  = $random(seed);
            read_enable   = $random(seed);
            write_address = $random(seed);
            read_address  = $random(seed);
            if (read_address == write_address)
                read_address = read_address ^ 9'd1;
            @(posedge clock);
            #1;
            $fdisplay(trace, "%0d %h %h", cycle, read_data, observe);
            @(negedge clock);
        end

        $display("flow_replicate_tb: %0d cycles traced", cycle);
        $fclose(trace);
        $finish;
    end

endmodule
