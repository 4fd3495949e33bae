// =============================================================================
// tb_aggregate_engine.v    Self-checking testbench for the aggregation engine
// =============================================================================
`timescale 1ns/1ps

module tb_aggregate_engine;

    parameter SEED = 37;
    parameter JOBS = 200;

    reg clock = 1'b0;
    always #5 clock = ~clock;

    // -------------------------------------------------------------------------
    // Device and streams
    // -------------------------------------------------------------------------
    reg          reset = 1'b1;
    reg          start = 1'b0;
    reg          abort = 1'b0;
    reg          free  = 1'b0;
    reg  [223:0] configuration = 224'd0;
    reg          port1_connected = 1'b0;
    reg          exchanged = 1'b0;
    wire         busy, finished;
    wire [7:0]   error;
    wire         config_write;
    wire [2:0]   config_index;
    wire [31:0]  config_data;

    reg          streams_on = 1'b0;
    reg  [31:0]  count0 = 0, count1 = 0, expected_count = 0;
    reg  [7:0]   duty0 = 100, duty1 = 100, duty_out = 100;

    wire         in0_valid, in0_ready, in0_last, in1_valid, in1_ready, in1_last;
    wire [63:0]  in0_data, in1_data, result_data;
    wire [1:0]   in0_slot_valid, in1_slot_valid;
    wire         result_valid, result_ready, result_last;
    wire [31:0]  taken0, taken1, received, sink_errors;

    engines_stream_source #(.SEED(SEED * 3 + 1)) source0 (
        .clock (clock), .enable (streams_on), .word_count (count0), .duty (duty0),
        .valid (in0_valid), .ready (in0_ready), .data (in0_data),
        .slot_valid (in0_slot_valid), .last (in0_last), .taken (taken0));

    engines_stream_source #(.SEED(SEED * 5 + 2)) source1 (
        .clock (clock), .enable (streams_on && port1_connected), .word_count (count1), .duty (duty1),
        .valid (in1_valid), .ready (in1_ready), .data (in1_data),
        .slot_valid (in1_slot_valid), .last (in1_last), .taken (taken1));

    engines_stream_sink #(.SEED(SEED * 7 + 3)) sink (
        .clock (clock), .enable (streams_on), .relaxed (abort), .expected_count (expected_count),
        .duty (duty_out), .valid (result_valid), .ready (result_ready), .data (result_data),
        .slot_valid (2'b11), .last (result_last), .received (received),
        .errors (sink_errors));

    engines_configuration_bus #(.SEED(SEED * 11 + 4)) bus (
        .clock (clock), .config_write (config_write), .config_index (config_index),
        .config_data (config_data));

    // Inputs reach the engine 1 ns after the edge
    wire [67:0] in0_late, in1_late;
    wire [39:0] control_late;
    assign #1 in0_late     = {in0_valid, in0_last, in0_slot_valid, in0_data};
    assign #1 in1_late     = {in1_valid, in1_last, in1_slot_valid, in1_data};
    assign #1 control_late = {config_write, config_index, config_data, start, abort, free, result_ready};

    sb_aggregate_engine dut (
        .clock           (clock),
        .reset           (reset),
        .config_write    (control_late[39]),
        .config_index    (control_late[38:36]),
        .config_data     (control_late[35:4]),
        .start           (control_late[3]),
        .abort           (control_late[2]),
        .free            (control_late[1]),
        .busy            (busy),
        .finished        (finished),
        .error           (error),
        .in0_valid       (in0_late[67]),
        .in0_ready       (in0_ready),
        .in0_data        (in0_late[63:0]),
        .in0_slot_valid  (in0_late[65:64]),
        .in0_last        (in0_late[66]),
        .in1_valid       (in1_late[67]),
        .in1_ready       (in1_ready),
        .in1_data        (in1_late[63:0]),
        .in1_slot_valid  (in1_late[65:64]),
        .in1_last        (in1_late[66]),
        .result_valid    (result_valid),
        .result_ready    (control_late[0]),
        .result_data     (result_data),
        .result_last     (result_last)
    );

    // -------------------------------------------------------------------------
    // Golden model
    // -------------------------------------------------------------------------
    reg signed [63:0] golden_sum   [0:511];
    reg        [31:0] golden_count [0:511];
    reg        [7:0]  golden_error;

    function [31:0] golden_average;
        input signed [63:0] sum;
        input        [31:0] count;
        reg   signed [63:0] quotient;
        begin
            if (count == 32'd0)
                golden_average = 32'd0;
            else begin
                quotient = sum / $signed({32'd0, count});
                golden_average = quotient[31:0];
            end
        end
    endfunction

    // Rows in order, stopping at the first error
    task golden_run;
        input integer words;
        input [9:0]   groups;
        integer w, slot, g;
        reg [31:0] value, group;
        reg        value_valid, group_valid;
        reg signed [63:0] next_sum;
        begin
            golden_error = 8'd0;
            for (g = 0; g < 512; g = g + 1) begin
                golden_sum[g]   = 64'sd0;
                golden_count[g] = 32'd0;
            end
            for (w = 0; w < words && golden_error == 8'd0; w = w + 1) begin
                if (port1_connected && source0.words[w][66] != source1.words[w][66]) begin
                    golden_error = 8'd8;
                end else begin
                    for (slot = 0; slot < 2 && golden_error == 8'd0; slot = slot + 1) begin
                        value       = source0.words[w][32*slot +: 32];
                        value_valid = source0.words[w][64 + slot];
                        group       = port1_connected ? source1.words[w][32*slot +: 32] : 32'd0;
                        group_valid = port1_connected ? source1.words[w][64 + slot] : 1'b1;
                        if (groups != 10'd0 && group_valid && group >= groups) begin
                            golden_error = 8'd5;
                        end else if (value_valid && group_valid) begin
                            g = (groups == 10'd0) ? 0 : group;
                            next_sum = golden_sum[g] + $signed(value);
                            if (groups != 10'd0 && (next_sum > 64'sh7fff_ffff_ffff ||
                                                    next_sum < -64'sh8000_0000_0000))
                                golden_error = 8'd6;
                            golden_sum[g]   = next_sum;
                            golden_count[g] = golden_count[g] + 1;
                        end
                    end
                end
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Stimulus helpers
    // -------------------------------------------------------------------------
    integer seed = SEED;
    integer failures = 0;
    integer checks = 0;
    integer exchanged_jobs = 0;

    task random_value;
        output [31:0] value;
        integer kind;
        begin
            kind = {$random(seed)} % 10;
            case (kind)
                0:       value = 32'h7fff_ffff;
                1:       value = 32'h8000_0000;
                2:       value = 32'hffff_ffff;
                3, 4:    value = $random(seed) % 1000;
                default: value = $random(seed);
            endcase
        end
    endtask

    task check;
        input condition;
        input [8*48-1:0] message;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("%0t FAIL %0s", $time, message);
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // End of a job: held flags, drain and free
    // -------------------------------------------------------------------------
    task release_engine;
        begin
            free <= 1'b1;
            // Abort may fall with the free pulse or after it
            if ($random(seed) & 1)
                abort <= 1'b0;
            @(posedge clock);
            free  <= 1'b0;
            abort <= 1'b0;
            @(negedge clock);
            check(!busy && !finished && error == 8'd0, "not idle after free");
        end
    endtask

    task hold_end;
        input [7:0] held_error;
        integer t;
        begin
            for (t = {$random(seed)} % 8; t > 0; t = t - 1) begin
                @(posedge clock);
                check(busy && finished && error == held_error, "end flags not held before free");
                check(!result_valid, "result after finished");
            end
        end
    endtask

    // The dispatcher holds abort for L + 8 cycles; shorter and longer drains
    // are tried as well
    task drain_and_free;
        input       held;
        input [7:0] held_error;
        integer t, length;
        begin
            length = ({$random(seed)} % 3 == 0) ? 24 : 1 + {$random(seed)} % 30;
            abort <= 1'b1;
            for (t = 0; t < length; t = t + 1) begin
                @(posedge clock);
                check(!result_valid, "result during abort");
                check(in0_ready && (!port1_connected || in1_ready), "input not drained during abort");
                check(busy, "busy low before free");
                if (held)
                    check(finished && error == held_error, "end flags not held during abort");
            end
            release_engine;
        end
    endtask

    // -------------------------------------------------------------------------
    // One job
    // -------------------------------------------------------------------------
    // mode: 0 normal, 1 stream mismatch, 2 abort midway, 3 a group id out of range
    // fill: 0 random, 1 to 4 the signed 48-bit edges, 5 alternating hot groups
    // With exchanged set the values go to port 1 and the group ids or mask to
    // port 0, with control bit 1 set. The expected result is that of the job
    // as written.
    reg  [9:0]  groups;
    integer     stall_cycles, first_take, last_take, cycle;

    task run_job;
        input integer words;
        input integer mode;
        input integer fill;
        integer w, slot, limit, done_seen, abort_at, t, old_errors, g, hot, bad_word, larger;
        reg [66:0] swap;
        reg [31:0] control;
        reg [31:0] value [0:1];
        reg [31:0] group [0:1];
        reg [1:0]  value_valid, group_valid;
        begin
            configuration = {$random(seed), $random(seed), $random(seed), $random(seed),
                             $random(seed), $random(seed), $random(seed)};
            configuration[31:0] = {22'd0, groups};
            // Bits 3:2 would request minimum and maximum, which this bench leaves off
            control = {$random(seed)} & ~32'hf | {30'd0, exchanged, port1_connected};

            count0 = words;
            count1 = words;
            if (mode == 1) begin
                port1_connected = 1'b1;
                control[0] = 1'b1;
                if ($random(seed) & 1) count0 = words + 1 + {$random(seed)} % 3;
                else                   count1 = words + 1 + {$random(seed)} % 3;
            end
            hot      = {$random(seed)} % 4;
            bad_word = (mode == 3) ? {$random(seed)} % words : -1;
            for (w = 0; w < count0 || w < count1; w = w + 1) begin
                for (slot = 0; slot < 2; slot = slot + 1) begin
                    case (fill)
                        1, 2:    value[slot] = 32'h7fff_ffff;
                        3, 4:    value[slot] = 32'h8000_0000;
                        default: random_value(value[slot]);
                    endcase
                    // Few distinct groups make back-to-back hazards common
                    if (groups == 10'd0)
                        group[slot] = $random(seed);
                    else if (fill == 5)
                        group[slot] = (2 * w + slot) % 3 == 2 ? 1 : 0;
                    else if (hot != 0)
                        group[slot] = {$random(seed)} % (hot < groups ? hot : groups);
                    else
                        group[slot] = {$random(seed)} % groups;
                    if (fill >= 1 && fill <= 4)
                        group[slot] = 0;
                end
                value_valid = ({$random(seed)} % 3 != 0 || fill != 0) ? 2'b11 : $random(seed);
                group_valid = ({$random(seed)} % 3 != 0 || fill != 0) ? 2'b11 : $random(seed);
                // An invalid group slot may hold any id and is never checked
                if (groups != 10'd0 && fill == 0)
                    for (slot = 0; slot < 2; slot = slot + 1)
                        if (!group_valid[slot] && ($random(seed) & 1))
                            group[slot] = $random(seed);
                // A valid group slot is checked even when its value slot is not
                if (w == bad_word) begin
                    slot = $random(seed) & 1;
                    case ({$random(seed)} % 3)
                        0:       group[slot] = groups;
                        1:       group[slot] = 32'h8000_0000 | groups;
                        default: group[slot] = 32'h0000_0400 + ($random(seed) & 32'h1ff);
                    endcase
                    group_valid[slot] = 1'b1;
                    if (fill == 0)
                        value_valid[slot] = $random(seed);
                end
                // The signed 48-bit edges: 65,536 extreme rows, then one step
                if (fill >= 1 && fill <= 4 && w == words - 1) begin
                    value_valid = 2'b01;
                    case (fill)
                        1: value[0] = 32'd65535;
                        2: value[0] = 32'd65536;
                        3: value[0] = 32'd0;
                        4: value[0] = 32'hffff_ffff;
                    endcase
                end
                source0.words[w] = {w == count0 - 1, value_valid, value[1], value[0]};
                source1.words[w] = {w == count1 - 1, group_valid, group[1], group[0]};
            end

            golden_run(count0 < count1 ? count0 : count1, groups);
            if (groups == 10'd0) begin
                sink.expected[0] = {3'b011, 32'd0, golden_count[0]};
                sink.expected[1] = {3'b011, golden_sum[0]};
                sink.expected[2] = {3'b011, 32'd0, golden_average(golden_sum[0], golden_count[0])};
                sink.expected[3] = {3'b111, 64'd0};
                expected_count = 4;
            end else begin
                for (g = 0; g < groups; g = g + 1) begin
                    sink.expected[2 * g]     = {3'b011, golden_sum[g][31:0], golden_count[g]};
                    sink.expected[2 * g + 1] = {g == groups - 1, 2'b11,
                                                golden_average(golden_sum[g], golden_count[g]),
                                                {16{golden_sum[g][47]}}, golden_sum[g][47:32]};
                end
                expected_count = 2 * groups;
            end
            if (golden_error != 8'd0)
                expected_count = 0;

            if (exchanged) begin
                exchanged_jobs = exchanged_jobs + 1;
                larger = count0 > count1 ? count0 : count1;
                for (w = 0; w < larger; w = w + 1) begin
                    swap = source0.words[w];
                    source0.words[w] = source1.words[w];
                    source1.words[w] = swap;
                end
                t = count0; count0 = count1; count1 = t;
            end

            duty0    = (fill != 0 || {$random(seed)} % 4 == 0) ? 100 : 10 + {$random(seed)} % 91;
            duty1    = (fill != 0 || {$random(seed)} % 4 == 0) ? 100 : 10 + {$random(seed)} % 91;
            duty_out = (fill != 0 || {$random(seed)} % 4 == 0) ? 100 : 10 + {$random(seed)} % 91;

            bus.send(control, configuration);
            old_errors = sink_errors;
            @(posedge clock);
            bus.quiet;
            start      <= 1'b1;
            streams_on <= 1'b1;
            @(posedge clock);
            start <= 1'b0;
            abort_at     = (mode == 2) ? {$random(seed)} % (words * 2 + groups * 8 + 8) : -1;
            limit        = 1000 + groups * 80 + words * 40;
            done_seen    = 0;
            stall_cycles = 0;
            first_take   = -1;
            last_take    = -1;
            cycle        = 0;
            while (!done_seen && cycle < limit && !(mode == 2 && cycle == abort_at)) begin
                @(posedge clock);
                if (in0_valid && in0_ready) begin
                    if (first_take < 0) first_take = cycle;
                    last_take = cycle;
                end
                if (first_take >= 0 && taken0 < count0 && in0_valid && !in0_ready)
                    stall_cycles = stall_cycles + 1;
                check(busy || finished, "busy low before finished");
                if (finished) done_seen = 1;
                cycle = cycle + 1;
            end

            if (mode == 2) begin
                drain_and_free(done_seen, error);
            end else begin
                check(done_seen, "no finished");
                @(negedge clock);
                check(busy, "busy low before free");
                check(error == golden_error, "error code");
                if (error != golden_error)
                    $display("     error %0d, expected %0d", error, golden_error);
                if (golden_error != 8'd0) begin
                    hold_end(golden_error);
                    drain_and_free(1'b1, golden_error);
                end else begin
                    check(received == expected_count, "result word count");
                    check(taken0 == count0 && (!port1_connected || taken1 == count1), "input word count");
                    if (duty0 == 100 && duty1 == 100 && groups == 10'd0)
                        check(stall_cycles == 0 && last_take - first_take == words - 1,
                              "ungrouped not one word per cycle");
                    if (duty0 == 100 && duty1 == 100 && groups != 10'd0)
                        check(last_take - first_take <= 2 * words - 2,
                              "grouped not one row per cycle");
                    hold_end(8'd0);
                    release_engine;
                end
            end

            @(posedge clock);
            streams_on <= 1'b0;
            @(posedge clock);
            @(negedge clock);
            check(!busy && !finished && !in0_ready && !result_valid, "not idle between jobs");
            check(sink_errors == old_errors, "sink reported errors");
        end
    endtask

    // -------------------------------------------------------------------------
    // Directed and random jobs
    // -------------------------------------------------------------------------
    integer job, mode;

    initial begin
        repeat (3) @(posedge clock);
        reset <= 1'b0;
        repeat (2) @(posedge clock);
        check((^{busy, finished, error, in0_ready, in1_ready, result_valid}) !== 1'bx,
              "unknown control output after reset");

        // signed 48-bit edges: 2^47 - 1, 2^47, -2^47, -2^47 - 1
        port1_connected = 1'b1;
        groups = 10'd2;
        run_job(32769, 0, 1);
        check(golden_error == 0 && golden_sum[0] == 64'sh7fff_ffff_ffff, "golden of 2^47 - 1");
        run_job(32769, 0, 2);
        check(golden_error == 8'd6, "golden of 2^47");
        run_job(32769, 0, 3);
        check(golden_error == 0 && golden_sum[0] == -64'sh8000_0000_0000, "golden of -2^47");
        run_job(32769, 0, 4);
        check(golden_error == 8'd6, "golden of -2^47 - 1");

        // back-to-back and every-other-row hazards on one and two groups
        groups = 10'd1;   run_job(200, 0, 5);
        groups = 10'd2;   run_job(200, 0, 5);
        groups = 10'd512; run_job(300, 0, 5);

        // out of range, ungrouped with and without port 1
        groups = 10'd3;   run_job(50, 3, 5);
        groups = 10'd0;   port1_connected = 1'b0; run_job(100, 0, 0);
        groups = 10'd0;   port1_connected = 1'b1; run_job(1, 0, 0);

        // Exchanged: ungrouped masked, grouped, a 48-bit overflow, a group out
        // of range and a stream mismatch
        exchanged = 1'b1;
        port1_connected = 1'b1;
        groups = 10'd0;   run_job(100, 0, 0);
        groups = 10'd0;   run_job(1, 0, 0);
        groups = 10'd7;   run_job(150, 0, 0);
        groups = 10'd512; run_job(300, 0, 5);
        groups = 10'd2;   run_job(32769, 0, 2);
        check(golden_error == 8'd6, "golden of 2^47 exchanged");
        groups = 10'd3;   run_job(50, 3, 5);
        groups = 10'd5;   run_job(40, 1, 0);
        groups = 10'd0;   run_job(40, 1, 0);

        for (job = 0; job < JOBS; job = job + 1) begin
            case ({$random(seed)} % 16)
                0, 1, 2, 3, 4:
                         groups = 10'd0;
                5:       groups = 10'd512;
                6:       groups = 1 + {$random(seed)} % 512;
                7, 8, 9: groups = 1 + {$random(seed)} % 4;
                default: groups = 1 + {$random(seed)} % 64;
            endcase
            port1_connected = (groups != 10'd0) || ($random(seed) & 1);
            exchanged = port1_connected && {$random(seed)} % 3 == 0;
            mode = {$random(seed)} % 10;
            if (mode == 3 && groups == 10'd0) mode = 0;
            if (mode == 1) exchanged = {$random(seed)} % 3 == 0;
            run_job(1 + {$random(seed)} % 80, mode < 4 ? mode : 0, 0);
        end

        $display("configuration words written %0d, left standing %0d, exchanged jobs %0d",
                 bus.writes, bus.kept, exchanged_jobs);
        if (failures == 0 && sink_errors == 0)
            $display("PASS tb_aggregate_engine: %0d jobs, %0d checks", JOBS + 18, checks);
        else
            $display("FAIL tb_aggregate_engine: %0d failures, %0d sink errors", failures, sink_errors);
        $finish;
    end

endmodule
