// =============================================================================
// tb_tile_reset.v          Known tile outputs after reset, four-state
// =============================================================================
`timescale 1ns/1ps

module tb_tile_reset;

    reg          clock = 1'b0;
    reg          trace_clock = 1'b0;
    reg          reset = 1'b1;
    reg          enable_early = 1'b0;
    reg          reg_request_toggle = 1'b0;
    reg          reg_write = 1'b0;
    reg  [9:0]   reg_address = 10'd0;
    reg  [31:0]  reg_write_data = 32'd0;
    reg  [12:0]  trace_read_address = 13'd0;
    reg  [31:0]  errors = 32'd0;
    integer      cycle;

    wire         mem_req_valid;
    wire         mem_req_write;
    wire [20:0]  mem_req_address;
    wire [63:0]  mem_wdata;
    wire [7:0]   mem_wmask;
    wire         reg_ack_toggle;
    wire [31:0]  reg_read_data;
    wire [71:0]  trace_read_data;

    always #10 clock = ~clock;
    always #7  trace_clock = ~trace_clock;

    sb_tile dut (
        .clock              (clock),
        .reset              (reset),
        .enable_early       (enable_early),
        .mem_req_valid      (mem_req_valid),
        .mem_req_write      (mem_req_write),
        .mem_req_address    (mem_req_address),
        .mem_wdata          (mem_wdata),
        .mem_wmask          (mem_wmask),
        .mem_rvalid         (1'b0),
        .mem_rdata          (64'd0),
        .reg_request_toggle (reg_request_toggle),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_ack_toggle     (reg_ack_toggle),
        .reg_read_data      (reg_read_data),
        .trace_read_clock   (trace_clock),
        .trace_read_address (trace_read_address),
        .trace_read_enable  (1'b0),
        .trace_read_data    (trace_read_data)
    );

    // Every control output must be 0 or 1 once reset has been seen
    task check_outputs;
        begin
            if (^{mem_req_valid, mem_req_write, mem_req_address, mem_wdata, mem_wmask,
                  reg_ack_toggle, reg_read_data} === 1'bx) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("ERROR: unknown tile output at %0t", $time);
            end
        end
    endtask

    initial begin
        repeat (4) @(negedge clock) check_outputs;
        reset = 1'b0;

        // Stalled and enabled cycles alternate in bursts
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(negedge clock);
            enable_early = (cycle % 7) != 3;
            check_outputs;
        end

        // One read of TILE_CONTROL, which leaves reset as 1
        reg_address = 10'd0;
        reg_request_toggle = 1'b1;
        for (cycle = 0; cycle < 40 && reg_ack_toggle !== 1'b1; cycle = cycle + 1) begin
            @(negedge clock);
            check_outputs;
        end
        if (reg_ack_toggle !== 1'b1 || reg_read_data !== 32'd1) begin
            errors = errors + 1;
            $display("ERROR: TILE_CONTROL read gave %h, acknowledge %b", reg_read_data, reg_ack_toggle);
        end
        if (mem_req_valid !== 1'b0) begin
            errors = errors + 1;
            $display("ERROR: the tile requested memory with HOLD set and every queue disabled");
        end

        if (errors == 0)
            $display("PASS tb_tile_reset");
        $finish;
    end

endmodule
