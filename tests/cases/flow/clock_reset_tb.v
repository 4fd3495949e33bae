// =============================================================================
// clock_reset_tb.v         Self-checking test of PLLs and reset release
// =============================================================================

`timescale 1ps / 1ps

module clock_reset_tb;

    reg  clk25 = 1'b0;
    reg  reset_n = 1'b0;
    wire tile_clk, mem_clk, eth_tx_clk, eth_tx_clk90;
    wire sys_locked, eth_locked;
    wire mem_reset, tile_power_reset, eth_tx_reset;

    integer errors = 0;

    sb_clock_reset dut (
        .clk25            (clk25),
        .reset_n          (reset_n),
        .tile_clk         (tile_clk),
        .mem_clk          (mem_clk),
        .eth_tx_clk       (eth_tx_clk),
        .eth_tx_clk90     (eth_tx_clk90),
        .sys_locked       (sys_locked),
        .eth_locked       (eth_locked),
        .mem_reset        (mem_reset),
        .tile_power_reset (tile_power_reset),
        .eth_tx_reset     (eth_tx_reset)
    );

    always #20000 clk25 = ~clk25;

    // -------------------------------------------------------------------------
    // Measurement helpers
    // -------------------------------------------------------------------------

    realtime edge_time;
    realtime mem_edge = 0.0;

    always @(posedge mem_clk)
        mem_edge = $realtime;

    task check_close;
        input [8*24-1:0] label;
        input realtime   value;
        input realtime   expected;
        begin
            if (value < expected - 2.0 || value > expected + 2.0) begin
                $display("FAIL %0s: %0.1f ps, expected %0.1f ps", label, value, expected);
                errors = errors + 1;
            end else
                $display("ok   %0s: %0.1f ps", label, value);
        end
    endtask

    task check_order;
        input [8*24-1:0] label;
        input realtime   delay;
        begin
            if (delay <= 0.0) begin
                $display("FAIL %0s: %0.1f ps", label, delay);
                errors = errors + 1;
            end else
                $display("ok   %0s: %0.1f ps later", label, delay);
        end
    endtask

    task check_level;
        input [8*24-1:0] label;
        input            value;
        input            expected;
        begin
            if (value !== expected) begin
                $display("FAIL %0s: %b, expected %b", label, value, expected);
                errors = errors + 1;
            end else
                $display("ok   %0s: %b", label, value);
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        #1000;
        check_level("mem_reset before lock", mem_reset, 1'b1);
        check_level("tile reset before lock", tile_power_reset, 1'b1);
        check_level("eth reset before lock", eth_tx_reset, 1'b1);

        wait (sys_locked && eth_locked);
        #200000;
        check_level("mem_reset with pin low", mem_reset, 1'b1);
        reset_n = 1'b1;
        @(negedge mem_reset) edge_time = $realtime;
        fork
            @(negedge eth_tx_reset) check_order("eth after mem", $realtime - edge_time);
            @(negedge tile_power_reset) check_order("tile after mem", $realtime - edge_time);
        join
        #200000;
        check_level("mem_reset released", mem_reset, 1'b0);
        check_level("tile reset released", tile_power_reset, 1'b0);
        check_level("eth reset released", eth_tx_reset, 1'b0);

        @(posedge mem_clk) edge_time = $realtime;
        @(posedge mem_clk) check_close("mem_clk period", $realtime - edge_time, 10000.0);
        @(posedge tile_clk) edge_time = $realtime;
        @(posedge tile_clk) check_close("tile_clk period", $realtime - edge_time, 20000.0);
        @(posedge tile_clk) edge_time = $realtime;
        #1 check_close("mem edge at tile edge", mem_edge - edge_time, 0.0);
        @(posedge eth_tx_clk) edge_time = $realtime;
        @(posedge eth_tx_clk) check_close("eth_tx_clk period", $realtime - edge_time, 8000.0);
        @(posedge eth_tx_clk) edge_time = $realtime;
        @(posedge eth_tx_clk90) check_close("eth_tx_clk90 lag", $realtime - edge_time, 2000.0);

        // loss of PLL_ETH lock alone
        edge_time = $realtime;
        dut.u_pll_eth.lose_lock(2000);
        #1000;
        check_level("eth unlocked", eth_locked, 1'b0);
        check_level("eth reset on unlock", eth_tx_reset, 1'b1);
        check_level("mem_reset on unlock", mem_reset, 1'b0);
        check_level("tile reset on unlock", tile_power_reset, 1'b0);
        @(posedge eth_tx_clk) check_order("eth clock after hold", $realtime - edge_time - 2000000.0);
        @(negedge eth_tx_reset);
        check_level("eth relocked", eth_locked, 1'b1);
        check_level("tile reset after relock", tile_power_reset, 1'b0);

        reset_n = 1'b0;
        #1000;
        check_level("mem_reset on pin", mem_reset, 1'b1);
        check_level("tile reset on pin", tile_power_reset, 1'b1);
        check_level("eth reset on pin", eth_tx_reset, 1'b1);

        if (errors == 0)
            $display("clock_reset_tb: PASS");
        else
            $display("clock_reset_tb: FAIL (%0d errors)", errors);
        $finish(errors != 0);
    end

endmodule
