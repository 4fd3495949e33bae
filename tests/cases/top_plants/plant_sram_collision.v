// =============================================================================
// plant_sram_collision.v  Group table read of the address being written
// =============================================================================

module plant_sram_collision;

    // Aggregation unit 3 is idle in the Q6 job, so the word written here is
    // never read.
    initial begin
        wait (tb_top.reset_n === 1'b1);
        repeat (400) @(posedge tb_top.dut.u_tile.aggregation[3].u_engine.group_table.clock);
        force tb_top.dut.u_tile.aggregation[3].u_engine.group_table.write_enable = 1'b1;
        force tb_top.dut.u_tile.aggregation[3].u_engine.group_table.read_enable  = 1'b1;
        force tb_top.dut.u_tile.aggregation[3].u_engine.group_table.read_address =
            tb_top.dut.u_tile.aggregation[3].u_engine.group_table.write_address;
        @(posedge tb_top.dut.u_tile.aggregation[3].u_engine.group_table.clock);
        #1;
        release tb_top.dut.u_tile.aggregation[3].u_engine.group_table.write_enable;
        release tb_top.dut.u_tile.aggregation[3].u_engine.group_table.read_enable;
        release tb_top.dut.u_tile.aggregation[3].u_engine.group_table.read_address;
    end

endmodule
