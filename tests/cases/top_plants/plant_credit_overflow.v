// =============================================================================
// plant_credit_overflow.v  Credit returned to an idle crossbar link
// =============================================================================

module plant_credit_overflow;

    // Pipe 7 is idle in the Q6 job, so its link holds every credit when the
    // extra one arrives.
    initial begin
        wait (tb_top.reset_n === 1'b1);
        repeat (400) @(posedge tb_top.dut.u_tile.u_crossbar.source_link[15].link.clock);
        force tb_top.dut.u_tile.u_crossbar.source_link[15].link.credit_stage = 1'b1;
        @(posedge tb_top.dut.u_tile.u_crossbar.source_link[15].link.clock);
        #1 release tb_top.dut.u_tile.u_crossbar.source_link[15].link.credit_stage;
    end

endmodule
