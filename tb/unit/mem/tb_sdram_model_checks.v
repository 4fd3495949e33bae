// =============================================================================
// tb_sdram_model_checks.v  Deliberate violations against the SDRAM model
// =============================================================================
// A legal sequence must give no error, and every violation exactly the one
// error it aims at.
`timescale 1ps/1ps

module tb_sdram_model_checks;

    localparam PERIOD = 10000;

    reg         clk = 1'b0;
    reg         cke = 1'b1;
    reg  [3:0]  command = 4'b0111;
    reg  [1:0]  ba = 2'd0;
    reg  [12:0] a = 13'd0;
    reg  [3:0]  dqm = 4'd0;
    reg         dq_oe = 1'b0;
    reg  [31:0] dq_out = 32'd0;
    wire [31:0] dq;
    wire [31:0] error_count;
    wire        driving;

    always #(PERIOD / 2) clk = ~clk;
    assign dq = dq_oe ? dq_out : 32'bz;

    sdram_model #(.POWER_UP_TIME(1000000), .T_REFI(781250)) u_part (
        .clk (clk), .cke (cke), .cs_n (command[3]), .ras_n (command[2]),
        .cas_n (command[1]), .we_n (command[0]), .ba (ba), .a (a), .dqm (dqm),
        .dq (dq), .error_count (error_count), .driving (driving)
    );

    localparam NOP       = 4'b0111;
    localparam ACTIVE    = 4'b0011;
    localparam READ      = 4'b0101;
    localparam WRITE     = 4'b0100;
    localparam PRECHARGE = 4'b0010;
    localparam REFRESH   = 4'b0001;
    localparam MODE      = 4'b0000;

    integer failures = 0;
    integer errors_before;

    // one command per cycle, changed in the middle of the cycle
    task issue;
        input [3:0]  kind;
        input [1:0]  bank;
        input [12:0] address;
        begin
            @(negedge clk);
            command = kind;
            ba      = bank;
            a       = address;
            @(posedge clk);
            #(PERIOD / 4) command = NOP;
        end
    endtask

    task write_burst;
        input [1:0] bank;
        integer beat;
        begin
            @(negedge clk);
            command = WRITE;
            ba      = bank;
            a       = 13'd0;
            dq_oe   = 1'b1;
            dq_out  = 32'h1000;
            @(posedge clk);
            #(PERIOD / 4) command = NOP;
            for (beat = 1; beat < 8; beat = beat + 1) begin
                @(negedge clk);
                dq_out = 32'h1000 + beat;
            end
            @(posedge clk);
            #(PERIOD / 4) dq_oe = 1'b0;
        end
    endtask

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(negedge clk);
        end
    endtask

    // a negative count asks for at least one error
    task expect_errors;
        input integer count;
        input [8*40-1:0] what;
        integer seen;
        begin
            #1;
            seen = error_count - errors_before;
            if ((count >= 0 && seen != count) || (count < 0 && seen == 0)) begin
                $display("CHECK FAILED %0s: %0d errors, expected %0d", what, seen, count);
                failures = failures + 1;
            end else
                $display("check %0s: %0d error(s) as expected", what, seen);
            errors_before = error_count;
        end
    endtask

    task initialize;
        begin
            issue(PRECHARGE, 0, 13'h0400); idle(2);
            issue(REFRESH, 0, 0);          idle(7);
            issue(REFRESH, 0, 0);          idle(7);
            issue(MODE, 0, 13'h0033);      idle(2);
        end
    endtask

    initial begin
        errors_before = 0;

        // too early
        #(20 * PERIOD);
        issue(ACTIVE, 0, 0);
        expect_errors(1, "command before power-up");
        #(1000000);

        // legal initialization and traffic
        initialize;
        issue(ACTIVE, 0, 5);  idle(1);
        issue(ACTIVE, 1, 6);
        write_burst(0);       idle(1);
        issue(READ, 0, 0);    idle(7);
        issue(PRECHARGE, 0, 0); idle(2);
        issue(PRECHARGE, 1, 0); idle(2);
        expect_errors(0, "legal sequence");

        // timing violations
        issue(ACTIVE, 2, 1);
        issue(READ, 2, 0);
        expect_errors(1, "tRCD");
        idle(8);
        issue(PRECHARGE, 2, 0);
        issue(ACTIVE, 2, 1);
        expect_errors(1, "tRP");
        idle(2);
        issue(PRECHARGE, 2, 0);
        expect_errors(1, "tRAS");
        idle(6);
        issue(ACTIVE, 2, 1);  idle(3);
        issue(PRECHARGE, 2, 0);
        issue(ACTIVE, 2, 1);
        expect_errors(3, "tRAS, tRP and tRC");
        idle(6);
        issue(ACTIVE, 3, 1);
        issue(ACTIVE, 0, 1);
        expect_errors(1, "tRRD");
        idle(4);
        write_burst(0);
        issue(PRECHARGE, 0, 0);
        expect_errors(1, "tWR");
        idle(4);
        issue(READ, 3, 0);
        issue(READ, 3, 8);
        expect_errors(1, "burst interrupted");
        idle(12);
        issue(READ, 3, 0);    idle(2);
        issue(WRITE, 3, 0);   idle(12);
        expect_errors(-1, "write over read data");
        issue(REFRESH, 0, 0);
        expect_errors(2, "refresh with two banks active");
        idle(2);
        issue(PRECHARGE, 0, 13'h0400); idle(10);
        issue(MODE, 0, 13'h0032);
        expect_errors(1, "burst length 4");
        idle(4);
        issue(ACTIVE, 0, 1);  idle(4);
        issue(READ, 0, 13'h0400);
        expect_errors(1, "auto precharge");
        idle(10);
        issue(PRECHARGE, 0, 13'h0400);

        // refresh starved for more than nine intervals
        idle(800);
        expect_errors(1, "refresh postponed too long");
        issue(REFRESH, 0, 0);
        expect_errors(1, "refresh interval too long");

        if (failures == 0)
            $display("PASS tb_sdram_model_checks");
        else
            $display("FAIL tb_sdram_model_checks: %0d checks failed", failures);
        $finish;
    end

endmodule
