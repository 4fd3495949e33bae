// =============================================================================
// tb_aggregate_extremes.v  Aggregation minimum and maximum, from model vectors
// =============================================================================
`timescale 1ns/1ps

module tb_aggregate_extremes;

    parameter SEED         = 53;
    parameter MAX_JOBS     = 1024;
    parameter JOB_WORDS    = 32;
    parameter STREAM_DEPTH = 1048576;
    parameter RESULT_DEPTH = 131072;
    parameter TIMING_DEPTH = 256;
    parameter RESET_CYCLES = 16;
    parameter AFTER_END    = 32'hFFFF_FFFF;

    reg oscillator = 1'b0;
    always #5 oscillator = ~oscillator;

    // -------------------------------------------------------------------------
    // Tile enable
    // -------------------------------------------------------------------------
    // The engine has no enable input. The tile stalls it by gating its clock,
    // so the whole bench runs on the gated clock and a stall stops the streams
    // and the checks with the engine.
    reg  tile_enable = 1'b1;
    reg  enable_latched = 1'b1;
    wire clock;

    always @(oscillator or tile_enable)
        if (!oscillator)
            enable_latched = tile_enable;
    assign clock = oscillator & enable_latched;

    // -------------------------------------------------------------------------
    // Device and streams
    // -------------------------------------------------------------------------
    reg          reset = 1'b1;
    reg          start = 1'b0;
    reg          abort = 1'b0;
    reg          free  = 1'b0;
    wire         busy, finished;
    wire [7:0]   error;
    wire         config_write;
    wire [2:0]   config_index;
    wire [31:0]  config_data;

    reg          streams_on = 1'b0;
    reg          port1_on   = 1'b0;
    reg  [31:0]  count0 = 0, count1 = 0, expected_count = 0;
    reg  [7:0]   duty0 = 100, duty1 = 100, duty_out = 100;
    integer      gap_cycles = 0, gap_left0 = 0, gap_left1 = 0;
    wire         take0, take1;
    wire [7:0]   duty0_now, duty1_now;

    wire         in0_valid, in0_ready, in0_last, in1_valid, in1_ready, in1_last;
    wire [63:0]  in0_data, in1_data, result_data;
    wire [1:0]   in0_slot_valid, in1_slot_valid;
    wire         result_valid, result_ready, result_last;
    wire [31:0]  taken0, taken1, received, sink_errors;

    engines_stream_source #(.SEED(SEED * 3 + 1)) source0 (
        .clock (clock), .enable (streams_on), .word_count (count0), .duty (duty0_now),
        .valid (in0_valid), .ready (in0_ready), .data (in0_data),
        .slot_valid (in0_slot_valid), .last (in0_last), .taken (taken0));

    engines_stream_source #(.SEED(SEED * 5 + 2)) source1 (
        .clock (clock), .enable (streams_on && port1_on), .word_count (count1),
        .duty (duty1_now),
        .valid (in1_valid), .ready (in1_ready), .data (in1_data),
        .slot_valid (in1_slot_valid), .last (in1_last), .taken (taken1));

    engines_stream_sink #(.SEED(SEED * 7 + 3)) sink (
        .clock (clock), .enable (streams_on), .relaxed (abort || reset), .expected_count (expected_count),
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

    // Gaps after every take. A source offers no word for gap_cycles cycles
    // after one is taken, so the rows of a word issue while none waits.
    assign take0     = in0_late[67] && in0_ready && gap_cycles != 0;
    assign take1     = in1_late[67] && in1_ready && gap_cycles != 0;
    assign duty0_now = (take0 || gap_left0 != 0) ? 8'd0 : duty0;
    assign duty1_now = (take1 || gap_left1 != 0) ? 8'd0 : duty1;

    always @(posedge clock) begin
        gap_left0 <= take0 ? gap_cycles - 1 : (gap_left0 != 0 ? gap_left0 - 1 : 0);
        gap_left1 <= take1 ? gap_cycles - 1 : (gap_left1 != 0 ? gap_left1 - 1 : 0);
    end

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
    // Tile enable stalls
    // -------------------------------------------------------------------------
    // Mode 1 drops the enable for stall_length cycles once stall_offset
    // enabled cycles have passed after a take at port 0. Offset 1 falls
    // between the issue and the table write of the word's first row, offset 0
    // between those of the row issued in the take cycle. Mode 2 drops it at
    // random. The decision is made while the oscillator is low.
    integer stall_mode = 0, stall_offset = 0, stall_length = 0;
    integer since_take = -1, takes = 0, stalled_take = 0, stall_left = 0, stalls = 0;
    integer stall_seed = SEED * 13 + 5;

    always @(posedge clock)
        if (in0_late[67] && in0_ready) begin
            since_take <= 0;
            takes      <= takes + 1;
        end else if (since_take >= 0) begin
            since_take <= since_take + 1;
        end

    always @(negedge oscillator) begin
        if (stall_left > 0) begin
            stall_left  = stall_left - 1;
            tile_enable = 1'b0;
        end else if (!tile_enable) begin
            tile_enable = 1'b1;
        end else if (stall_mode == 1 && since_take == stall_offset && stalled_take != takes) begin
            tile_enable  = 1'b0;
            stall_left   = stall_length - 1;
            stalled_take = takes;
            stalls       = stalls + 1;
        end else if (stall_mode == 2 && {$random(stall_seed)} % 4 == 0) begin
            tile_enable = 1'b0;
            stall_left  = {$random(stall_seed)} % 3;
            stalls      = stalls + 1;
        end
    end

    // -------------------------------------------------------------------------
    // Vectors
    // -------------------------------------------------------------------------
    reg [31:0] jobs        [0:MAX_JOBS*JOB_WORDS-1];
    reg [66:0] port0_words [0:STREAM_DEPTH-1];
    reg [66:0] port1_words [0:STREAM_DEPTH-1];
    reg [66:0] result_words[0:RESULT_DEPTH-1];
    reg [31:0] timing      [0:TIMING_DEPTH*4-1];
    reg [31:0] counts      [0:4];
    integer    measured    [0:MAX_JOBS-1];
    integer    first_take  [0:MAX_JOBS-1];
    reg        case_failed [0:MAX_JOBS-1];
    string     folder;

    task load_vectors;
        begin
            if (!$value$plusargs("vectors=%s", folder)) begin
                $display("FAIL tb_aggregate_extremes: no +vectors= folder");
                $finish;
            end
            $readmemh({folder, "/counts.hex"}, counts);
            if (counts[0] == 0 || counts[0] > MAX_JOBS || counts[1] > STREAM_DEPTH ||
                counts[2] > STREAM_DEPTH || counts[3] > RESULT_DEPTH || counts[4] > TIMING_DEPTH) begin
                $display("FAIL tb_aggregate_extremes: vector counts %0d %0d %0d %0d %0d out of range",
                         counts[0], counts[1], counts[2], counts[3], counts[4]);
                $finish;
            end
            $readmemh({folder, "/jobs.hex"}, jobs, 0, counts[0] * JOB_WORDS - 1);
            if (counts[1] != 0) $readmemh({folder, "/port0.hex"}, port0_words, 0, counts[1] - 1);
            if (counts[2] != 0) $readmemh({folder, "/port1.hex"}, port1_words, 0, counts[2] - 1);
            if (counts[3] != 0) $readmemh({folder, "/results.hex"}, result_words, 0, counts[3] - 1);
            if (counts[4] != 0) $readmemh({folder, "/timing.hex"}, timing, 0, counts[4] * 4 - 1);
        end
    endtask

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------
    integer         seed = SEED;
    integer         failures = 0;
    integer         checks = 0;
    integer         job;
    reg [8*32-1:0]  name;

    task check;
        input condition;
        input [8*48-1:0] message;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                case_failed[job] = 1'b1;
                $display("%0t FAIL %0s: %0s", $time, name, message);
            end
        end
    endtask

    task check_idle;
        input [8*48-1:0] message;
        begin
            check(!busy && !finished && error == 8'd0 && !in0_ready && !in1_ready && !result_valid,
                  message);
        end
    endtask

    // -------------------------------------------------------------------------
    // End of a job: held flags, drain, free and reset
    // -------------------------------------------------------------------------
    task hold_end;
        input [7:0] held_error;
        integer t;
        begin
            for (t = {$random(seed)} % 8; t > 0; t = t - 1) begin
                @(negedge clock);
                check(busy && finished && error == held_error, "end flags not held before free");
                check(!result_valid, "result after finished");
            end
        end
    endtask

    task release_engine;
        begin
            @(posedge clock);
            free <= 1'b1;
            // Abort may fall with the free pulse or after it
            if ($random(seed) & 1)
                abort <= 1'b0;
            @(posedge clock);
            free  <= 1'b0;
            abort <= 1'b0;
            @(posedge clock);
            @(negedge clock);
            check(!busy && !finished && error == 8'd0, "not idle after free");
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
            @(posedge clock);
            abort <= 1'b1;
            @(posedge clock);
            for (t = 0; t < length; t = t + 1) begin
                @(negedge clock);
                check(!result_valid, "result during abort");
                check(in0_ready && (!port1_on || in1_ready), "input not drained during abort");
                check(busy, "busy low before free");
                if (held)
                    check(finished && error == held_error, "end flags not held during abort");
            end
            release_engine;
        end
    endtask

    // Reset is asserted between edges and held for RESET_CYCLES; no input
    // word may be taken and no result offered meanwhile
    task reset_engine;
        integer t;
        reg [31:0] taken0_before, taken1_before;
        begin
            @(posedge clock);
            #3 reset = 1'b1;
            taken0_before = taken0;
            taken1_before = taken1;
            #1 check_idle("outputs not cleared by reset");
            for (t = 0; t < RESET_CYCLES; t = t + 1) begin
                @(negedge clock);
                check_idle("port active in reset");
            end
            check(taken0 == taken0_before && taken1 == taken1_before, "word taken in reset");
            streams_on <= 1'b0;
            @(posedge clock);
        end
    endtask

    // Reset ends at an edge, and words 1 and 0 are written in the first two
    // cycles after it. Words 2 to 7 are never sent to aggregation.
    task release_reset_and_configure;
        input [31:0] control;
        input [31:0] word1;
        integer k;
        begin
            reset               <= 1'b0;
            bus.config_write    <= 1'b1;
            bus.config_index    <= 3'd1;
            bus.config_data     <= word1;
            @(posedge clock);
            bus.config_index    <= 3'd0;
            bus.config_data     <= control;
            bus.held[0]  = control;
            bus.held[1]  = word1;
            bus.known[0] = 1'b1;
            bus.known[1] = 1'b1;
            for (k = 2; k < 8; k = k + 1)
                bus.known[k] = 1'b0;
            @(negedge clock);
            check_idle("not idle in the first cycle after reset");
        end
    endtask

    // -------------------------------------------------------------------------
    // One case
    // -------------------------------------------------------------------------
    reg after_reset = 1'b0;

    task run_case;
        integer       base, w, cycles, limit, done_seen, old_errors, late, stalls_before;
        reg  [31:0]   control, word1, offset0, offset1, mode, mode_cycle;
        reg  [7:0]    expected_error;
        reg  [223:0]  stage;
        begin
            base    = job * JOB_WORDS;
            control = jobs[base + 0];
            word1   = jobs[base + 1];
            count0  = jobs[base + 2];
            count1  = jobs[base + 3];
            offset0 = jobs[base + 4];
            offset1 = jobs[base + 5];
            expected_count = jobs[base + 6];
            expected_error = jobs[base + 8];
            mode       = jobs[base + 9];
            mode_cycle = jobs[base + 10];
            duty0      = jobs[base + 11];
            duty1      = jobs[base + 12];
            duty_out   = jobs[base + 13];
            late       = jobs[base + 14];
            gap_cycles = jobs[base + 15];
            name = name_of(job);
            case_failed[job] = 1'b0;
            measured[job]    = -1;
            first_take[job]  = -1;
            port1_on = control[0];

            for (w = 0; w < count0; w = w + 1)
                source0.words[w] = port0_words[offset0 + w];
            for (w = 0; w < count1; w = w + 1)
                source1.words[w] = port1_words[offset1 + w];
            for (w = 0; w < expected_count; w = w + 1)
                sink.expected[w] = result_words[jobs[base + 7] + w];

            // Configuration, then the streams one cycle ahead of start or late
            // cycles after it
            if (after_reset) begin
                release_reset_and_configure(control, word1);
                after_reset = 1'b0;
            end else begin
                stage = {$random(seed), $random(seed), $random(seed), $random(seed),
                         $random(seed), $random(seed), word1};
                bus.send(control, stage);
            end
            old_errors = sink_errors;
            @(posedge clock);
            bus.quiet;
            streams_on <= (late == 0);
            @(posedge clock);
            start <= 1'b1;
            @(posedge clock);
            start <= 1'b0;
            stalls_before = stalls;
            stall_mode    = jobs[base + 24];
            stall_offset  = jobs[base + 25];
            stall_length  = jobs[base + 26];

            // Run until finished, or the cycle of an abort or a reset
            limit     = 4000 + 200 * (word1 & 32'h3ff) + 8 * (count0 + count1);
            done_seen = 0;
            cycles    = 0;
            while (!done_seen && cycles < limit && !(mode != 0 && cycles == mode_cycle)) begin
                @(negedge clock);
                if (first_take[job] < 0 && in0_late[67] && in0_ready)
                    first_take[job] = cycles;
                if (finished) begin
                    done_seen = 1;
                    measured[job] = cycles;
                end else begin
                    check(busy, "busy low before finished");
                    // The first word is offered in the cycle numbered late
                    if (late != 0 && cycles == late - 1)
                        streams_on <= 1'b1;
                    @(posedge clock);
                    cycles = cycles + 1;
                end
            end

            if (stall_mode != 0) begin
                check(stalls > stalls_before, "no tile enable stall");
                $display("     %0d tile enable stalls", stalls - stalls_before);
            end
            stall_mode = 0;

            // Results and code of a job that ended, then abort, reset or free
            if (done_seen) begin
                check(busy, "busy low at finished");
                check(error == expected_error, "error code");
                if (error != expected_error)
                    $display("     code %0d, expected %0d", error, expected_error);
                if (expected_error != 8'd0) begin
                    check(received == 0, "result words before a run-time error");
                end else begin
                    check(received == expected_count, "result word count");
                    if (received != expected_count)
                        $display("     %0d result words, expected %0d", received, expected_count);
                    check(taken0 == count0 && (!port1_on || taken1 == count1), "input word count");
                end
            end else if (mode == 0 || mode_cycle == AFTER_END) begin
                check(1'b0, "no finished");
            end

            if (mode == 2) begin
                reset_engine;
                after_reset = 1'b1;
            end else if (!done_seen) begin
                drain_and_free(1'b0, 8'd0);
            end else begin
                hold_end(expected_error);
                if (expected_error != 8'd0 || mode == 1)
                    drain_and_free(1'b1, expected_error);
                else
                    release_engine;
            end

            if (!after_reset) begin
                @(posedge clock);
                streams_on <= 1'b0;
                @(posedge clock);
                @(negedge clock);
                check_idle("not idle between jobs");
            end
            check(sink_errors == old_errors, "result words differ");
            $display("%0s %0s cycles %0d, first take %0d", case_failed[job] ? "FAIL" : "ok  ", name,
                     measured[job], first_take[job]);
        end
    endtask

    // -------------------------------------------------------------------------
    // Cycle counts against the release 1.0 figures and the rate rules
    // -------------------------------------------------------------------------
    function [8*32-1:0] name_of;
        input integer index;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1)
                name_of[32 * (7 - k) +: 32] = jobs[index * JOB_WORDS + 16 + k];
        end
    endfunction

    // Base 1 counts a job from the take of its first word, base 2 compares
    // only the cycles up to that take
    task check_timing;
        integer r, which, reference, expected, from_take, ours, theirs;
        reg [8*32-1:0] reference_name;
        begin
            for (r = 0; r < counts[4]; r = r + 1) begin
                which     = timing[4 * r];
                reference = timing[4 * r + 1];
                expected  = $signed(timing[4 * r + 2]);
                from_take = timing[4 * r + 3];
                job  = which;
                name = name_of(which);
                if (reference == -1) begin
                    check(measured[which] == expected, "cycles differ from release 1.0");
                    $display("timing %0s: %0d cycles, release 1.0 %0d", name, measured[which], expected);
                end else begin
                    reference_name = name_of(reference);
                    ours   = measured[which];
                    theirs = measured[reference];
                    if (from_take == 1) begin
                        ours   = ours - first_take[which];
                        theirs = theirs - first_take[reference];
                    end else if (from_take == 2) begin
                        ours   = first_take[which];
                        theirs = first_take[reference];
                    end
                    if (from_take != 0)
                        check(first_take[which] >= 0 && first_take[reference] >= 0, "no first take");
                    check(measured[which] >= 0 && measured[reference] >= 0 && ours - theirs == expected,
                          "cycles off the rate rules");
                    $display("timing %0s - %0s: %0d - %0d = %0d, rules give %0d%0s", name, reference_name,
                             ours, theirs, ours - theirs, expected,
                             from_take == 1 ? " from first take" : from_take == 2 ? " to first take" : "");
                end
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Directed and random cases
    // -------------------------------------------------------------------------
    integer passed;

    initial begin
        load_vectors;
        repeat (3) @(posedge clock);
        reset <= 1'b0;
        repeat (2) @(posedge clock);
        job  = 0;
        name = "reset";
        @(negedge clock);
        check((^{busy, finished, error, in0_ready, in1_ready, result_valid}) !== 1'bx,
              "unknown control output after reset");

        for (job = 0; job < counts[0]; job = job + 1)
            run_case;
        if (after_reset) begin
            reset <= 1'b0;
            @(posedge clock);
        end
        check_timing;

        passed = 0;
        for (job = 0; job < counts[0]; job = job + 1)
            if (!case_failed[job])
                passed = passed + 1;
        $display("configuration words written %0d, left standing %0d", bus.writes, bus.kept);
        if (failures == 0 && sink_errors == 0)
            $display("PASS tb_aggregate_extremes: %0d cases, %0d checks", counts[0], checks);
        else
            $display("FAIL tb_aggregate_extremes: %0d of %0d cases passed, %0d failures, %0d sink reports",
                     passed, counts[0], failures, sink_errors);
        $finish;
    end

endmodule
