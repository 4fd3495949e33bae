// =============================================================================
// plant_credit_overflow.v  Credit returned to a crossbar source holding two
// =============================================================================

module plant_credit_overflow;

    // Once a channel has sent the last word of its column and holds both
    // credits again, one more credit is forced back to it. Its stream has
    // ended, so nothing else in the job changes.
    localparam CREDITS = 2;

    reg       planted = 1'b0;
    reg [7:0] ended   = 8'd0;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : sources
            always @(posedge tb_top.dut.u_tile.u_crossbar.clock) begin
                if (tb_top.dut.u_tile.u_crossbar.source_send[s] && tb_top.dut.u_tile.u_crossbar.channel_last[s])
                    ended[s] <= 1'b1;
                if (!planted && ended[s] && tb_top.dut.u_tile.u_crossbar.source_connected[s] &&
                    tb_top.dut.u_tile.u_crossbar.source_credits[s].credits == CREDITS) begin
                    planted <= 1'b1;
                    force tb_top.dut.u_tile.u_crossbar.source_credit[s] = 1'b1;
                    @(posedge tb_top.dut.u_tile.u_crossbar.clock);
                    #1 release tb_top.dut.u_tile.u_crossbar.source_credit[s];
                end
            end
        end
    endgenerate

endmodule
