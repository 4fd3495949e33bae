// =============================================================================
// sdram_model.v  32-bit SDR SDRAM model with timing checks
// =============================================================================
// Every figure below is assumed for the board part and marked so in the
// interface timing budget. Times are in ps.
`timescale 1ps/1ps

module sdram_model #(
    parameter POWER_UP_TIME    = 100000000,
    parameter T_RCD            = 18000,
    parameter T_RP             = 18000,
    parameter T_RAS            = 42000,
    parameter T_RAS_MAX        = 100000000,
    parameter T_RC             = 60000,
    parameter T_RFC            = 70000,
    parameter T_REFI           = 7812500,
    parameter REFRESH_POSTPONE = 8,
    parameter RRD_CYCLES       = 2,
    parameter WR_CYCLES        = 2,
    parameter MRD_CYCLES       = 2,
    parameter T_AC             = 5400,
    parameter T_OH             = 2700,
    parameter T_LZ             = 1000,
    parameter T_HZ             = 5400,
    parameter T_IS             = 1500,
    parameter T_IH             = 800,
    parameter VERBOSE          = 0
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq,
    output reg  [31:0] error_count,
    output reg         driving
);

    localparam BANKS   = 4;
    localparam ROWS    = 8192;
    localparam COLUMNS = 512;
    localparam BURST   = 8;

    // -------------------------------------------------------------------------
    // Storage
    // -------------------------------------------------------------------------
    // Rows are filled with a pattern of their own address on first use, so
    // unwritten words read the same in every simulator.
    reg [31:0] storage [0:BANKS*ROWS*COLUMNS-1];
    reg        row_filled [0:BANKS*ROWS-1];

    integer fill_index;
    initial
        for (fill_index = 0; fill_index < BANKS * ROWS; fill_index = fill_index + 1)
            row_filled[fill_index] = 1'b0;

    function [31:0] unwritten_word;
        input [1:0]  bank;
        input [12:0] row;
        input [8:0]  column;
        unwritten_word = {8'hA5, bank, row, column};
    endfunction

    task fill_row;
        input [1:0]  bank;
        input [12:0] row;
        integer column;
        begin
            if (!row_filled[{bank, row}]) begin
                for (column = 0; column < COLUMNS; column = column + 1)
                    storage[{bank, row, column[8:0]}] = unwritten_word(bank, row, column[8:0]);
                row_filled[{bank, row}] = 1'b1;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Backdoor access by system byte address
    // -------------------------------------------------------------------------
    // The system map is the controller's: burst b = address[25:5], column
    // {b[5:0], beat}, row b[20:8], bank b[7:6] hashed with the row bits.
    function [1:0] hashed_bank;
        input [20:0] burst;
        hashed_bank = burst[7:6] ^ burst[9:8] ^ burst[11:10] ^ burst[13:12] ^
                      burst[15:14] ^ burst[17:16] ^ burst[19:18] ^ {1'b0, burst[20]};
    endfunction

    function [23:0] physical_word;
        input [31:0] byte_address;
        reg   [20:0] burst;
        begin
            burst         = byte_address[25:5];
            physical_word = {hashed_bank(burst), burst[20:8], burst[5:0], byte_address[4:2]};
        end
    endfunction

    task backdoor_write;
        input [31:0] byte_address;
        input [31:0] data;
        reg   [23:0] word;
        begin
            word = physical_word(byte_address);
            fill_row(word[23:22], word[21:9]);
            storage[word] = data;
        end
    endtask

    task backdoor_read;
        input  [31:0] byte_address;
        output [31:0] data;
        reg    [23:0] word;
        begin
            word = physical_word(byte_address);
            fill_row(word[23:22], word[21:9]);
            data = storage[word];
        end
    endtask

    // -------------------------------------------------------------------------
    // Error reporting
    // -------------------------------------------------------------------------
    integer cycle = 0;

    initial begin
        error_count = 0;
        driving     = 1'b0;
    end

    task report;
        input [8*64-1:0] message;
        begin
            $display("SDRAM ERROR %0t ps cycle %0d: %0s", $time, cycle, message);
            error_count = error_count + 1;
        end
    endtask

    // -------------------------------------------------------------------------
    // Input setup and hold
    // -------------------------------------------------------------------------
    time last_input_change = 0;
    time last_dq_change    = 0;
    time last_edge         = 0;

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
        if ($time > POWER_UP_TIME / 2 && $time - last_edge < T_IH && last_edge != 0)
            report("command or address hold time");
        last_input_change = $time;
    end

    always @(dq)
        if (!driving)
            last_dq_change = $time;

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------
    reg          bank_active [0:BANKS-1];
    reg  [12:0]  bank_row    [0:BANKS-1];
    time         act_time    [0:BANKS-1];
    time         pre_time    [0:BANKS-1];
    integer      read_cycle  [0:BANKS-1];
    integer      write_cycle [0:BANKS-1];
    reg          ras_max_reported [0:BANKS-1];

    time    refresh_time     = 0;
    time    interval_start   = 0;
    time    init_done_time   = 0;
    integer refresh_count    = 0;
    integer refreshes_in_init = 0;
    integer act_cycle_any    = -100;
    integer mode_cycle       = -100;
    integer column_cycle     = -100;
    reg     column_was_write = 1'b0;
    reg     precharged_all   = 1'b0;
    reg     mode_loaded      = 1'b0;
    reg     initialized      = 1'b0;
    reg     postpone_reported = 1'b0;
    integer cas_latency      = 3;
    integer postponed        = 0;

    // statistics for rate reports
    integer activate_count   = 0;
    integer precharge_count  = 0;
    integer read_bursts      = 0;
    integer write_bursts     = 0;

    // write burst in progress
    reg     write_burst      = 1'b0;
    integer write_beat       = 0;
    reg [1:0]  write_bank;
    reg [8:0]  write_column;

    // read data slots, indexed by cycle modulo 16
    reg        slot_valid [0:15];
    reg [23:0] slot_word  [0:15];
    reg [3:0]  dqm_history [0:3];

    integer index;
    initial begin
        for (index = 0; index < BANKS; index = index + 1) begin
            bank_active[index]      = 1'b0;
            bank_row[index]         = 13'd0;
            act_time[index]         = 0;
            pre_time[index]         = 0;
            read_cycle[index]       = -100;
            write_cycle[index]      = -100;
            ras_max_reported[index] = 1'b0;
        end
        for (index = 0; index < 16; index = index + 1) begin
            slot_valid[index] = 1'b0;
            slot_word[index]  = 24'd0;
        end
        for (index = 0; index < 4; index = index + 1)
            dqm_history[index] = 4'd0;
    end

    // -------------------------------------------------------------------------
    // Data output
    // -------------------------------------------------------------------------
    // Between tOH and tAC the pins carry the complement of the next word, so
    // a capture outside the valid window reads wrong data in any simulator.
    reg [31:0] dq_value = 32'd0;
    assign dq = driving ? dq_value : 32'bz;

    task drive_next_beat;
        reg [3:0]  slot;
        reg [31:0] word_value;
        begin
            slot = cycle[3:0] + 4'd1;
            if (slot_valid[slot] && dqm_history[1] != 4'hf) begin
                word_value = storage[slot_word[slot]];
                if (dqm_history[1] != 4'h0)
                    report("partial read mask not modelled");
                dq_value <= #(driving ? T_OH : T_LZ) ~word_value;
                dq_value <= #(T_AC) word_value;
                driving  <= #(driving ? T_OH : T_LZ) 1'b1;
            end else if (driving) begin
                dq_value <= #(T_OH) ~dq_value;
                driving  <= #(T_HZ) 1'b0;
            end
            slot_valid[slot] = 1'b0;
        end
    endtask

    // -------------------------------------------------------------------------
    // Command decode
    // -------------------------------------------------------------------------
    wire [3:0] command = {cs_n, ras_n, cas_n, we_n};

    localparam COMMAND_NOP       = 4'b0111;
    localparam COMMAND_ACTIVE    = 4'b0011;
    localparam COMMAND_READ      = 4'b0101;
    localparam COMMAND_WRITE     = 4'b0100;
    localparam COMMAND_TERMINATE = 4'b0110;
    localparam COMMAND_PRECHARGE = 4'b0010;
    localparam COMMAND_REFRESH   = 4'b0001;
    localparam COMMAND_MODE      = 4'b0000;

    task check_precharge;
        input integer bank;
        begin
            if (bank_active[bank]) begin
                if ($time - act_time[bank] < T_RAS)
                    report("tRAS violated by PRECHARGE");
                if (cycle - read_cycle[bank] < BURST)
                    report("PRECHARGE truncates a read burst");
                if (cycle - (write_cycle[bank] + BURST - 1) < WR_CYCLES)
                    report("tWR violated by PRECHARGE");
                bank_active[bank] = 1'b0;
                pre_time[bank]    = $time;
                precharge_count   = precharge_count + 1;
            end
        end
    endtask

    task check_all_idle;
        input [8*32-1:0] what;
        integer bank;
        begin
            for (bank = 0; bank < BANKS; bank = bank + 1) begin
                if (bank_active[bank])
                    report({what, " with a bank active"});
                else if ($time - pre_time[bank] < T_RP && pre_time[bank] != 0)
                    report({what, " inside tRP"});
            end
            if ($time - refresh_time < T_RFC && refresh_time != 0)
                report({what, " inside tRFC"});
        end
    endtask

    integer bank_index;
    reg [1:0]  command_bank;
    reg [8:0]  command_column;
    integer    beat_index;
    reg [23:0] word;
    reg [31:0] merged;

    always @(posedge clk) begin
        cycle     = cycle + 1;
        last_edge = $time;

        // setup of command, address and write data
        if ($time > POWER_UP_TIME / 2 && $time - last_input_change < T_IS)
            report("command or address setup time");
        if (write_burst && $time - last_dq_change < T_IS)
            report("write data setup time");

        // write data beats of a burst in progress
        if (write_burst) begin
            word   = {write_bank, bank_row[write_bank], write_column[8:3],
                      write_column[2:0] + write_beat[2:0]};
            fill_row(write_bank, bank_row[write_bank]);
            merged = storage[word];
            if (dqm[0] == 1'b0) merged[7:0]   = dq[7:0];
            if (dqm[1] == 1'b0) merged[15:8]  = dq[15:8];
            if (dqm[2] == 1'b0) merged[23:16] = dq[23:16];
            if (dqm[3] == 1'b0) merged[31:24] = dq[31:24];
            if (^(dq & ~{{8{dqm[3]}}, {8{dqm[2]}}, {8{dqm[1]}}, {8{dqm[0]}}}) === 1'bx)
                report("unknown write data");
            if (driving)
                report("write data while the model drives DQ");
            storage[word] = merged;
            write_beat    = write_beat + 1;
            if (write_beat == BURST)
                write_burst = 1'b0;
        end

        // read data mask pipeline
        dqm_history[1] = dqm_history[0];
        dqm_history[0] = dqm;

        // postponed refreshes
        postponed = ($time - init_done_time) / T_REFI;
        postponed = postponed - refresh_count;
        if (initialized && !postpone_reported && postponed > REFRESH_POSTPONE) begin
            report("more refreshes postponed than allowed");
            postpone_reported = 1'b1;
        end

        // tRAS maximum
        for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1)
            if (bank_active[bank_index] && !ras_max_reported[bank_index] &&
                $time - act_time[bank_index] > T_RAS_MAX) begin
                report("tRAS maximum exceeded");
                ras_max_reported[bank_index] = 1'b1;
            end

        command_bank   = ba;
        command_column = a[8:0];

        if (!cke) begin
            if ($time > POWER_UP_TIME)
                report("CKE low is not modelled");
        end else if (^{cs_n, ras_n, cas_n, we_n} === 1'bx) begin
            if ($time > POWER_UP_TIME / 2)
                report("unknown command");
        end else if (!cs_n && command != COMMAND_NOP && $time < POWER_UP_TIME) begin
            report("command before the power-up wait ended");
        end else if (!cs_n) begin
            case (command)
                COMMAND_NOP: ;

                COMMAND_ACTIVE: begin
                    if (!initialized)
                        report("ACTIVE before initialization");
                    if (^{ba, a} === 1'bx)
                        report("unknown address on ACTIVE");
                    if (bank_active[command_bank])
                        report("ACTIVE to an active bank");
                    if ($time - pre_time[command_bank] < T_RP && pre_time[command_bank] != 0)
                        report("tRP violated by ACTIVE");
                    if ($time - act_time[command_bank] < T_RC && act_time[command_bank] != 0)
                        report("tRC violated by ACTIVE");
                    if (cycle - act_cycle_any < RRD_CYCLES)
                        report("tRRD violated by ACTIVE");
                    if ($time - refresh_time < T_RFC && refresh_time != 0)
                        report("tRFC violated by ACTIVE");
                    if (cycle - mode_cycle < MRD_CYCLES)
                        report("tMRD violated by ACTIVE");
                    bank_active[command_bank]      = 1'b1;
                    bank_row[command_bank]         = a;
                    act_time[command_bank]         = $time;
                    ras_max_reported[command_bank] = 1'b0;
                    act_cycle_any                  = cycle;
                    activate_count                 = activate_count + 1;
                    fill_row(command_bank, a);
                    if (VERBOSE) $display("sdram %0d ACT bank %0d row %0d", cycle, command_bank, a);
                end

                COMMAND_READ, COMMAND_WRITE: begin
                    if (^{ba, a[10], command_column} === 1'bx)
                        report("unknown address on READ or WRITE");
                    if (!bank_active[command_bank])
                        report("READ or WRITE to an idle bank");
                    else if ($time - act_time[command_bank] < T_RCD)
                        report("tRCD violated");
                    if (a[10])
                        report("auto precharge is not modelled");
                    if (cycle - column_cycle < BURST)
                        report("burst interrupted by READ or WRITE");
                    if (command == COMMAND_WRITE && !column_was_write &&
                        cycle <= column_cycle + cas_latency + BURST - 1)
                        report("WRITE while read data is on DQ");
                    column_cycle     = cycle;
                    column_was_write = command == COMMAND_WRITE;

                    if (command == COMMAND_READ) begin
                        read_cycle[command_bank] = cycle;
                        read_bursts = read_bursts + 1;
                        for (beat_index = 0; beat_index < BURST; beat_index = beat_index + 1) begin
                            slot_valid[(cycle + cas_latency + beat_index) % 16] = 1'b1;
                            slot_word[(cycle + cas_latency + beat_index) % 16] =
                                {command_bank, bank_row[command_bank], command_column[8:3],
                                 command_column[2:0] + beat_index[2:0]};
                        end
                        if (VERBOSE) $display("sdram %0d READ bank %0d column %0d", cycle, command_bank, command_column);
                    end else begin
                        write_cycle[command_bank] = cycle;
                        write_bursts = write_bursts + 1;
                        write_bank   = command_bank;
                        write_column = command_column;
                        write_beat   = 0;
                        write_burst  = 1'b1;
                        if (VERBOSE) $display("sdram %0d WRITE bank %0d column %0d", cycle, command_bank, command_column);

                        // beat 0 is taken at this edge
                        word   = {write_bank, bank_row[write_bank], write_column};
                        merged = storage[word];
                        if (dqm[0] == 1'b0) merged[7:0]   = dq[7:0];
                        if (dqm[1] == 1'b0) merged[15:8]  = dq[15:8];
                        if (dqm[2] == 1'b0) merged[23:16] = dq[23:16];
                        if (dqm[3] == 1'b0) merged[31:24] = dq[31:24];
                        if (^(dq & ~{{8{dqm[3]}}, {8{dqm[2]}}, {8{dqm[1]}}, {8{dqm[0]}}}) === 1'bx)
                            report("unknown write data");
                        if ($time - last_dq_change < T_IS)
                            report("write data setup time");
                        if (driving)
                            report("write data while the model drives DQ");
                        storage[word] = merged;
                        write_beat    = 1;
                    end
                end

                COMMAND_TERMINATE:
                    report("BURST TERMINATE is not used by the controller");

                COMMAND_PRECHARGE: begin
                    if (a[10]) begin
                        for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1)
                            check_precharge(bank_index);
                        if (!mode_loaded)
                            precharged_all = 1'b1;
                    end else begin
                        check_precharge(command_bank);
                    end
                    if (VERBOSE) $display("sdram %0d PRE bank %0d all %0d", cycle, command_bank, a[10]);
                end

                COMMAND_REFRESH: begin
                    check_all_idle("REFRESH");
                    if (!precharged_all)
                        report("REFRESH before PRECHARGE ALL in initialization");
                    if (initialized && $time - interval_start > (REFRESH_POSTPONE + 1) * T_REFI)
                        report("refresh interval longer than allowed");
                    refresh_time   = $time;
                    interval_start = $time;
                    if (initialized)
                        refresh_count = refresh_count + 1;
                    else
                        refreshes_in_init = refreshes_in_init + 1;
                    if (VERBOSE) $display("sdram %0d REFRESH", cycle);
                end

                COMMAND_MODE: begin
                    check_all_idle("LOAD MODE");
                    if (refreshes_in_init < 2)
                        report("LOAD MODE before two refreshes");
                    if (a[2:0] != 3'b011) report("burst length is not 8");
                    if (a[3])             report("interleaved bursts are not modelled");
                    if (a[6:4] != 3'd2 && a[6:4] != 3'd3)
                        report("CAS latency is not 2 or 3");
                    if (a[9] || a[8:7] != 2'b00 || a[12:10] != 3'b000)
                        report("reserved or single-write mode bits set");
                    cas_latency    = a[6:4];
                    mode_cycle     = cycle;
                    mode_loaded    = 1'b1;
                    initialized    = refreshes_in_init >= 2;
                    init_done_time = $time;
                    interval_start = $time;
                    if (VERBOSE) $display("sdram %0d LOAD MODE %h", cycle, a);
                end

                default: ;
            endcase
        end

        drive_next_beat;
    end

endmodule
