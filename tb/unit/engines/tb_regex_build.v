// =============================================================================
// tb_regex_build.v         Matcher follow table build and job start
// =============================================================================
`timescale 1ns/1ps

module tb_regex_build;

    parameter SEED = 71;

    localparam integer BUILD_CYCLES = 160;
    localparam integer ACCEPT_SLACK = 4;

    reg clock = 1'b0;
    always #5 clock = ~clock;

    // -------------------------------------------------------------------------
    // Device and streams
    // -------------------------------------------------------------------------
    reg          reset = 1'b1;
    reg          start = 1'b0;
    reg          free  = 1'b0;
    reg  [223:0] configuration = 224'd0;
    wire         busy, finished;
    wire [7:0]   error;
    wire         config_write;
    wire [2:0]   config_index;
    wire [31:0]  config_data;
    reg          pattern_write = 1'b0;
    reg  [8:0]   pattern_address = 9'd0;
    reg  [31:0]  pattern_data = 32'd0;
    wire [31:0]  string_count;

    reg          streams_on = 1'b0;
    reg  [31:0]  count0 = 0, expected_count = 0;
    reg  [7:0]   duty0 = 100, duty_out = 100;

    wire         in0_valid, in0_ready, in0_last;
    wire [63:0]  in0_data, out_data;
    wire [1:0]   in0_slot_valid, out_slot_valid;
    wire         out_valid, out_ready, out_last;
    wire [31:0]  taken0, received, sink_errors, register_errors;

    engines_stream_source #(.SEED(SEED * 3 + 1)) source0 (
        .clock (clock), .enable (streams_on), .word_count (count0), .duty (duty0),
        .valid (in0_valid), .ready (in0_ready), .data (in0_data),
        .slot_valid (in0_slot_valid), .last (in0_last), .taken (taken0));

    engines_stream_sink #(.SEED(SEED * 7 + 3)) sink (
        .clock (clock), .enable (streams_on), .relaxed (1'b0), .expected_count (expected_count),
        .duty (duty_out), .valid (out_valid), .ready (out_ready), .data (out_data),
        .slot_valid (out_slot_valid), .last (out_last), .received (received),
        .errors (sink_errors));

    engines_configuration_bus #(.SEED(SEED * 11 + 4)) bus (
        .clock (clock), .config_write (config_write), .config_index (config_index),
        .config_data (config_data));

    // Inputs reach the engine 1 ns after the edge
    wire [67:0] in0_late;
    wire [38:0] control_late;
    wire [41:0] pattern_late;
    assign #1 in0_late     = {in0_valid, in0_last, in0_slot_valid, in0_data};
    assign #1 control_late = {config_write, config_index, config_data, start, free, out_ready};
    assign #1 pattern_late = {pattern_write, pattern_address, pattern_data};

    sb_regex_engine dut (
        .clock           (clock),
        .reset           (reset),
        .config_write    (control_late[38]),
        .config_index    (control_late[37:35]),
        .config_data     (control_late[34:3]),
        .start           (control_late[2]),
        .abort           (1'b0),
        .free            (control_late[1]),
        .busy            (busy),
        .finished        (finished),
        .error           (error),
        .pattern_write   (pattern_late[41]),
        .pattern_address (pattern_late[40:32]),
        .pattern_data    (pattern_late[31:0]),
        .string_count    (string_count),
        .in0_valid       (in0_late[67]),
        .in0_ready       (in0_ready),
        .in0_data        (in0_late[63:0]),
        .in0_slot_valid  (in0_late[65:64]),
        .in0_last        (in0_late[66]),
        .out_valid       (out_valid),
        .out_ready       (control_late[0]),
        .out_data        (out_data),
        .out_slot_valid  (out_slot_valid),
        .out_last        (out_last)
    );

    engines_register_check #(.WIDTH(68)) output_registers (
        .clock (clock), .armed (!reset), .outputs ({out_valid, out_last, out_slot_valid, out_data}),
        .errors (register_errors));

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------
    integer         seed = SEED;
    integer         failures = 0;
    integer         checks = 0;
    integer         jobs = 0;
    reg [8*24-1:0]  scenario = "reset";

    task check;
        input            condition;
        input [8*64-1:0] message;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("%0t FAIL %0s job %0d: %0s", $time, scenario, jobs, message);
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Edge monitor
    // -------------------------------------------------------------------------
    // Edges are counted where the engine samples its inputs. A row write,
    // a start and an accepted word are stamped with the edge that takes them.
    integer edge_count  = 0;
    integer row_edge    = -100000;
    integer start_edge  = -100000;
    integer accept_edge = -1;

    wire row_write_taken = pattern_late[41] && pattern_late[40:32] >= 9'd8 &&
                           pattern_late[40:32] < 9'd40;

    always @(posedge clock) begin : monitor
        integer since_row;
        edge_count <= edge_count + 1;
        since_row = row_write_taken ? 0 : edge_count - row_edge;
        if (row_write_taken)
            row_edge <= edge_count;
        if (control_late[2]) begin
            start_edge  <= edge_count;
            accept_edge <= -1;
        end
        if (in0_late[67] && in0_ready !== 1'b0) begin
            if (accept_edge < 0)
                accept_edge <= edge_count;
            if (reset || in0_ready !== 1'b1) begin
                failures = failures + 1;
                $display("%0t FAIL %0s job %0d: input ready %b during reset %b", $time,
                         scenario, jobs, in0_ready, reset);
            end else if (since_row < BUILD_CYCLES) begin
                failures = failures + 1;
                $display("%0t FAIL %0s job %0d: input word accepted %0d cycles after a row write",
                         $time, scenario, jobs, since_row);
            end
        end
    end

    // Global time-out
    initial begin
        #100_000_000;
        $display("FAIL tb_regex_build: time-out in %0s job %0d", scenario, jobs);
        $finish;
    end

    // -------------------------------------------------------------------------
    // Pattern block and string area
    // -------------------------------------------------------------------------
    reg  [7:0]  positions;
    reg         anchor_start, anchor_end, nullable;
    reg  [31:0] first_set, final_set;
    reg  [31:0] follow_set  [0:31];
    reg  [31:0] class_set   [0:255];
    reg  [7:0]  area        [0:4095];
    integer     area_length;
    integer     strings;
    integer     words;

    function [31:0] block_word;
        input integer index;
        begin
            if (index == 0)
                block_word = {21'd0, nullable, anchor_end, anchor_start, positions};
            else if (index == 1)
                block_word = first_set;
            else if (index == 2)
                block_word = final_set;
            else if (index < 8)
                block_word = 32'd0;
            else if (index < 40)
                block_word = follow_set[index - 8];
            else
                block_word = class_set[index - 40];
        end
    endfunction

    task clear_pattern;
        integer p, b;
        begin
            positions = 0; anchor_start = 0; anchor_end = 0; nullable = 0;
            first_set = 0; final_set = 0;
            for (p = 0; p < 32; p = p + 1) follow_set[p] = 32'd0;
            for (b = 0; b < 256; b = b + 1) class_set[b] = 32'd0;
        end
    endtask

    // Follow density in eighths, classes over the letters a to h
    task make_pattern;
        input integer count;
        input integer density;
        integer p, q, b;
        begin
            clear_pattern;
            positions    = count;
            anchor_start = {$random(seed)} % 4 == 0;
            anchor_end   = {$random(seed)} % 2 == 0;
            nullable     = {$random(seed)} % 8 == 0;
            for (p = 0; p < count; p = p + 1) begin
                first_set[p] = {$random(seed)} % 3 == 0;
                for (q = 0; q < count; q = q + 1)
                    follow_set[p][q] = {$random(seed)} % 8 < density;
                for (b = "a"; b <= "h"; b = b + 1)
                    class_set[b][p] = {$random(seed)} % 3 == 0;
                if ({$random(seed)} % 16 == 0)
                    class_set[8'h80 + {$random(seed)} % 4][p] = 1'b1;
            end
            final_set[{$random(seed)} % count] = 1'b1;
            if ($random(seed) & 1)
                final_set[{$random(seed)} % count] = 1'b1;
        end
    endtask

    task random_area;
        integer s, n, k, length;
        begin
            area_length = 0;
            n = 4 + {$random(seed)} % 36;
            for (s = 0; s < n; s = s + 1) begin
                length = ({$random(seed)} % 4 == 0) ? {$random(seed)} % 3 : {$random(seed)} % 31;
                for (k = 0; k < length; k = k + 1) begin
                    area[area_length] = ({$random(seed)} % 32 == 0) ? 8'h80 + {$random(seed)} % 4
                                                                     : "a" + {$random(seed)} % 8;
                    area_length = area_length + 1;
                end
                area[area_length] = 8'd0;
                area_length = area_length + 1;
            end
        end
    endtask

    task set_area;
        input [8*64-1:0] text;
        input integer    length;
        integer k;
        begin
            for (k = 0; k < length; k = k + 1)
                area[k] = text[8 * (length - 1 - k) +: 8];
            area_length = length;
        end
    endtask

    // -------------------------------------------------------------------------
    // Golden model
    // -------------------------------------------------------------------------
    reg [31:0] golden_results [0:4095];

    task golden_run;
        integer k, i, length;
        reg [31:0] live, next;
        reg        matched, hit;
        reg [23:0] match_end;
        begin
            strings   = 0;
            live      = 32'd0;
            length    = 0;
            matched   = nullable;
            hit       = nullable;
            match_end = 24'd0;
            for (k = 0; k < area_length; k = k + 1) begin
                if (area[k] == 8'd0) begin
                    if (anchor_end) begin
                        hit = hit || (nullable && !anchor_start);
                        golden_results[strings] = {hit, 7'd0, hit ? length[23:0] : 24'd0};
                    end else
                        golden_results[strings] = {matched, 7'd0, match_end};
                    strings   = strings + 1;
                    live      = 32'd0;
                    length    = 0;
                    matched   = nullable;
                    hit       = nullable;
                    match_end = 24'd0;
                end else begin
                    next = (anchor_start && length > 0) ? 32'd0 : first_set;
                    for (i = 0; i < 32; i = i + 1)
                        if (live[i])
                            next = next | follow_set[i];
                    live   = next & class_set[area[k]];
                    length = length + 1;
                    hit    = (live & final_set) != 32'd0;
                    if (hit && !matched) begin
                        matched   = 1'b1;
                        match_end = length;
                    end
                end
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Cycle steps on the pattern port
    // -------------------------------------------------------------------------
    // after_row counts the cycles since the last row write, last_kind is
    // 0 idle, 1 row write, 2 other word
    integer after_row = 1000;
    integer last_kind = 0;

    task cycle_write;
        input [8:0]  index;
        input [31:0] value;
        begin
            @(posedge clock);
            pattern_write   <= 1'b1;
            pattern_address <= index;
            pattern_data    <= value;
            start           <= 1'b0;
            if (index >= 8 && index < 40) begin
                after_row = 0;
                last_kind = 1;
            end else begin
                after_row = after_row + 1;
                last_kind = 2;
            end
        end
    endtask

    task cycle_idle;
        begin
            @(posedge clock);
            pattern_write   <= 1'b0;
            pattern_address <= $random(seed);
            pattern_data    <= $random(seed);
            start           <= 1'b0;
            after_row = after_row + 1;
            last_kind = 0;
        end
    endtask

    // Word order: the 264 header and class words, and the 32 rows
    integer other_words [0:263];
    integer row_order   [0:31];

    task shuffle_words;
        integer i, j, swap;
        begin
            for (i = 0; i < 8; i = i + 1)
                other_words[i] = i;
            for (i = 0; i < 256; i = i + 1)
                other_words[8 + i] = 40 + i;
            for (i = 263; i > 0; i = i - 1) begin
                j = {$random(seed)} % (i + 1);
                swap = other_words[i]; other_words[i] = other_words[j]; other_words[j] = swap;
            end
            shuffle_rows;
        end
    endtask

    task shuffle_rows;
        integer i, j, swap;
        begin
            for (i = 0; i < 32; i = i + 1)
                row_order[i] = i;
            for (i = 31; i > 0; i = i - 1) begin
                j = {$random(seed)} % (i + 1);
                swap = row_order[i]; row_order[i] = row_order[j]; row_order[j] = swap;
            end
        end
    endtask

    task write_others;
        input integer from;
        input integer to;
        integer i;
        begin
            for (i = from; i < to; i = i + 1)
                cycle_write(other_words[i], block_word(other_words[i]));
        end
    endtask

    // Header and class words first except the last tail of them, then the
    // rows with up to gap_max idle cycles between, then the tail
    task load_rows_last;
        input integer tail;
        input integer gap_max;
        integer i, gap;
        begin
            shuffle_words;
            write_others(0, 264 - tail);
            for (i = 0; i < 32; i = i + 1) begin
                if (i > 0 && gap_max > 0)
                    for (gap = {$random(seed)} % (gap_max + 1); gap > 0; gap = gap - 1)
                        cycle_idle;
                cycle_write(8 + row_order[i], follow_set[row_order[i]]);
            end
            write_others(264 - tail, 264);
        end
    endtask

    // All 296 words in one random order
    task load_any_order;
        integer i, j, swap;
        integer order [0:295];
        begin
            for (i = 0; i < 296; i = i + 1)
                order[i] = i;
            for (i = 295; i > 0; i = i - 1) begin
                j = {$random(seed)} % (i + 1);
                swap = order[i]; order[i] = order[j]; order[j] = swap;
            end
            for (i = 0; i < 296; i = i + 1)
                cycle_write(order[i], block_word(order[i]));
        end
    endtask

    // -------------------------------------------------------------------------
    // Job steps
    // -------------------------------------------------------------------------
    integer old_errors;
    integer lateness_min = 1000, lateness_max = -1000;
    integer gated_jobs = 0, open_jobs = 0;
    integer open_min = 1000, open_max = -1000;

    // Streams from the golden results, then the configuration words
    task prepare_job;
        integer w, k, pair;
        reg        clear_misses;
        reg [63:0] bytes;
        reg [1:0]  keep;
        begin
            golden_run;
            clear_misses = $random(seed) & 1;
            configuration = {$random(seed), $random(seed), $random(seed), $random(seed),
                             $random(seed), $random(seed), $random(seed)};
            configuration[63:32] = area_length;
            configuration[64]    = clear_misses;

            words = (area_length + 7) / 8;
            if (words == 0)
                words = 1;
            for (w = 0; w < words; w = w + 1) begin
                for (k = 0; k < 8; k = k + 1)
                    bytes[8*k +: 8] = (8 * w + k < area_length) ? area[8 * w + k] : $random(seed);
                source0.words[w] = {w == words - 1, 2'b11, bytes};
            end
            count0 = words;

            for (pair = 0; 2 * pair < strings || pair == 0; pair = pair + 1) begin
                keep[0] = 2 * pair < strings &&
                          (!clear_misses || golden_results[2 * pair][31]);
                keep[1] = 2 * pair + 1 < strings &&
                          (!clear_misses || golden_results[2 * pair + 1][31]);
                sink.expected[pair] = {2 * pair + 2 >= strings, keep,
                                       golden_results[2 * pair + 1], golden_results[2 * pair]};
            end
            expected_count = pair;

            duty0    = 100;
            duty_out = ({$random(seed)} % 3 == 0) ? 100 : 20 + {$random(seed)} % 81;

            old_errors = sink_errors;
            bus.send({$random(seed)} & ~32'd1, configuration);
            @(posedge clock);
            bus.quiet;
            pattern_write <= 1'b0;
            start         <= 1'b0;
            after_row = after_row + 1;
            last_kind = 0;
        end
    endtask

    // Start in the cycle that comes delay cycles after the last row write,
    // or in the next free cycle when that has passed. A start never shares
    // its cycle with a header or class word.
    task start_after;
        input integer delay;
        begin
            while (after_row < delay)
                cycle_idle;
            if (last_kind == 2)
                cycle_idle;
            start      <= 1'b1;
            streams_on <= 1'b1;
        end
    endtask

    task finish_job;
        integer limit, done_seen, cycle, gate;
        begin
            jobs = jobs + 1;
            @(posedge clock);
            start         <= 1'b0;
            pattern_write <= 1'b0;
            limit     = BUILD_CYCLES + 400 + words * 200;
            done_seen = 0;
            cycle     = 0;
            while (!done_seen && cycle < limit) begin
                @(posedge clock);
                check(busy || finished, "busy low before finished");
                if (finished) done_seen = 1;
                cycle = cycle + 1;
            end

            check(done_seen, "no finished");
            @(negedge clock);
            check(busy, "busy low before free");
            check(error == 8'd0, "error on a good job");
            check(received == expected_count, "output word count");
            check(taken0 == words, "input word count");
            check(string_count == strings, "string count");

            // first word against the build
            gate = row_edge + BUILD_CYCLES;
            check(accept_edge >= 0, "no input word accepted");
            check(accept_edge - row_edge >= BUILD_CYCLES, "first word accepted before the build ended");
            if (start_edge < gate) begin
                gated_jobs = gated_jobs + 1;
                if (accept_edge - gate < lateness_min) lateness_min = accept_edge - gate;
                if (accept_edge - gate > lateness_max) lateness_max = accept_edge - gate;
                check(accept_edge - gate <= ACCEPT_SLACK, "first word late after the build");
            end else begin
                open_jobs = open_jobs + 1;
                if (accept_edge - start_edge < open_min) open_min = accept_edge - start_edge;
                if (accept_edge - start_edge > open_max) open_max = accept_edge - start_edge;
                check(accept_edge - start_edge <= ACCEPT_SLACK, "first word late after the start");
            end

            // free
            @(posedge clock);
            free <= 1'b1;
            @(posedge clock);
            free <= 1'b0;
            @(negedge clock);
            check(!busy && !finished && error == 8'd0, "not idle after free");
            @(posedge clock);
            streams_on <= 1'b0;
            @(posedge clock);
            @(negedge clock);
            check(!busy && !finished && !in0_ready && !out_valid, "not idle between jobs");
            check(sink_errors == old_errors, "sink reported errors");
            after_row = after_row + 4;
            last_kind = 0;
        end
    endtask

    // -------------------------------------------------------------------------
    // Scenarios
    // -------------------------------------------------------------------------
    integer delay, job, i, k, row, gap, hold, tail, corrupt;
    integer pick;

    initial begin
        repeat (3) @(posedge clock);
        reset <= 1'b0;
        repeat (2) @(posedge clock);
        check((^{busy, finished, error, in0_ready, out_valid, string_count}) !== 1'bx,
              "unknown control output after reset");

        // ---------------------------------------------------------------------
        // Start 0 to 170 cycles after the last row write
        // ---------------------------------------------------------------------
        scenario = "start delay";
        for (delay = 0; delay <= BUILD_CYCLES + 10; delay = delay + 1) begin
            pick = {$random(seed)} % 3;
            make_pattern(1 + {$random(seed)} % 32, pick == 0 ? 1 : pick == 1 ? 4 : 7);
            random_area;
            prepare_job;
            tail = (delay == 0) ? 0 : {$random(seed)} % delay;
            load_rows_last(tail > 60 ? 60 : tail, ({$random(seed)} % 4 == 0) ? 2 : 0);
            start_after(delay);
            finish_job;
        end

        // ---------------------------------------------------------------------
        // Rows in any order with gaps, some longer than a build
        // ---------------------------------------------------------------------
        scenario = "row order and gaps";
        for (job = 0; job < 12; job = job + 1) begin
            make_pattern(1 + {$random(seed)} % 32, 1 + {$random(seed)} % 7);
            random_area;
            prepare_job;
            shuffle_words;
            k = 0;
            row = 0;
            while (k < 264 || row < 32) begin
                if (row < 32 && (k == 264 || {$random(seed)} % 9 == 0)) begin
                    cycle_write(8 + row_order[row], follow_set[row_order[row]]);
                    row = row + 1;
                end else begin
                    cycle_write(other_words[k], block_word(other_words[k]));
                    k = k + 1;
                end
                pick = {$random(seed)} % 40;
                gap  = (pick == 0) ? BUILD_CYCLES + {$random(seed)} % 60 :
                       (pick < 20) ? 0 : {$random(seed)} % 12;
                for (i = 0; i < gap; i = i + 1)
                    cycle_idle;
            end
            start_after({$random(seed)} % 8);
            finish_job;
        end

        // ---------------------------------------------------------------------
        // Rows rewritten during a build
        // ---------------------------------------------------------------------
        scenario = "row rewrite";
        for (job = 0; job < 16; job = job + 1) begin
            make_pattern(1 + {$random(seed)} % 32, 1 + {$random(seed)} % 7);
            random_area;
            prepare_job;
            shuffle_words;
            write_others(0, 200);

            // every row wrong first
            for (i = 0; i < 32; i = i + 1)
                cycle_write(8 + row_order[i], follow_set[row_order[i]] ^ ($random(seed) | 32'h1));

            // then right, mostly inside the running build
            shuffle_rows;
            k = 200;
            for (i = 0; i < 32; i = i + 1) begin
                pick = {$random(seed)} % 16;
                gap  = (pick < 6)  ? 0 :
                       (pick < 10) ? 1 + {$random(seed)} % 10 :
                       (pick < 14) ? BUILD_CYCLES - 10 + {$random(seed)} % 10 :
                       (pick < 15) ? BUILD_CYCLES - 1 + {$random(seed)} % 3 :
                                     BUILD_CYCLES + 2 + {$random(seed)} % 20;
                while (gap > 0) begin
                    if (k < 264 && ($random(seed) & 1)) begin
                        cycle_write(other_words[k], block_word(other_words[k]));
                        k = k + 1;
                    end else begin
                        cycle_idle;
                    end
                    gap = gap - 1;
                end
                row = row_order[i];
                if ({$random(seed)} % 8 == 0)
                    cycle_write(8 + row, ~follow_set[row]);
                cycle_write(8 + row, follow_set[row]);
            end
            write_others(k, 264);
            start_after({$random(seed)} % (BUILD_CYCLES + 11));
            finish_job;
        end

        // One row changed after a finished build, start close to it
        for (job = 0; job < 6; job = job + 1) begin
            make_pattern(1 + {$random(seed)} % 32, 1 + {$random(seed)} % 7);
            random_area;
            prepare_job;
            row = {$random(seed)} % 32;
            corrupt = $random(seed) | 32'h1;
            follow_set[row] = follow_set[row] ^ corrupt;
            load_rows_last(0, 0);
            follow_set[row] = follow_set[row] ^ corrupt;
            repeat (BUILD_CYCLES + 20)
                cycle_idle;
            cycle_write(8 + row, follow_set[row]);
            pick = {$random(seed)} % 4;
            start_after(pick == 0 ? 0 : pick == 1 ? 1 : BUILD_CYCLES - 1 + pick);
            finish_job;
        end

        // ---------------------------------------------------------------------
        // A full pattern, then a smaller one over its stale entries
        // ---------------------------------------------------------------------
        scenario = "fewer positions";
        for (job = 0; job < 12; job = job + 1) begin
            make_pattern(32, ($random(seed) & 1) ? 8 : 7);
            for (i = "a"; i <= "h"; i = i + 1)
                class_set[i] = class_set[i] | $random(seed);
            random_area;
            prepare_job;
            load_rows_last(0, 0);
            start_after({$random(seed)} % (BUILD_CYCLES + 11));
            finish_job;

            make_pattern(1 + {$random(seed)} % 31, {$random(seed)} % 2);
            random_area;
            prepare_job;
            if ($random(seed) & 1) begin
                load_any_order;
                start_after(0);
            end else begin
                tail = {$random(seed)} % 40;
                load_rows_last(tail, 0);
                start_after(tail + {$random(seed)} % (BUILD_CYCLES + 11));
            end
            finish_job;
        end

        // ---------------------------------------------------------------------
        // Reset in the middle of a build
        // ---------------------------------------------------------------------
        scenario = "reset in build";
        for (job = 0; job < 16; job = job + 1) begin
            make_pattern(1 + {$random(seed)} % 32, 1 + {$random(seed)} % 7);
            random_area;
            prepare_job;
            load_rows_last(0, 0);
            pick  = {$random(seed)} % 6;
            delay = (pick == 0) ? 0 : (pick == 1) ? 1 : (pick == 2) ? BUILD_CYCLES - 2 :
                    (pick == 3) ? BUILD_CYCLES - 1 : 2 + {$random(seed)} % (BUILD_CYCLES - 4);
            while (after_row < delay)
                cycle_idle;

            // assert at the edge or between edges
            if ($random(seed) & 1) begin
                reset <= 1'b1;
            end else begin
                #3;
                reset = 1'b1;
            end
            hold = 1 + {$random(seed)} % 16;
            for (i = 0; i < hold; i = i + 1) begin
                cycle_idle;
                @(negedge clock);
                check(in0_ready === 1'b0 && busy === 1'b0 && finished === 1'b0,
                      "engine not held in reset");
            end
            for (i = 0; i < 8; i = i + 1)
                bus.known[i] = 1'b0;

            // new pattern, first word in the first cycle after the reset
            make_pattern(1 + {$random(seed)} % 32, 1 + {$random(seed)} % 7);
            random_area;
            @(posedge clock);
            reset           <= 1'b0;
            pattern_write   <= 1'b1;
            pattern_address <= 9'd0;
            pattern_data    <= block_word(0);
            after_row = after_row + 1;
            last_kind = 2;
            @(negedge clock);
            check((^{busy, finished, error, in0_ready, out_valid, string_count}) !== 1'bx,
                  "unknown control output after reset");
            cycle_idle;
            prepare_job;
            tail = {$random(seed)} % 40;
            load_rows_last(tail, 0);
            start_after(tail + {$random(seed)} % (BUILD_CYCLES + 11));
            finish_job;
        end

        // ---------------------------------------------------------------------
        // Every row full, 32 positions
        // ---------------------------------------------------------------------
        scenario = "full rows";
        clear_pattern;
        positions = 32; first_set = 32'h0000_0001; final_set = 32'h8000_0000;
        for (i = 0; i < 32; i = i + 1) follow_set[i] = 32'hffff_ffff;
        class_set["a"] = 32'h0000_0001; class_set["b"] = 32'h7fff_fffe; class_set["z"] = 32'h8000_0000;
        set_area("az\0z\0bz\0abbz\0xaz\0", 17);
        prepare_job;
        check(strings == 5 && golden_results[0] == 32'h8000_0002 && golden_results[1] == 0 &&
              golden_results[2] == 0 && golden_results[3] == 32'h8000_0004 &&
              golden_results[4] == 32'h8000_0003, "golden of full rows");
        load_rows_last(0, 0);
        start_after(0);
        finish_job;

        for (job = 0; job < 8; job = job + 1) begin
            make_pattern(32, 8);
            if (job & 1)
                for (i = "a"; i <= "h"; i = i + 1)
                    class_set[i] = $random(seed) & $random(seed);
            random_area;
            prepare_job;
            tail = {$random(seed)} % 20;
            load_rows_last(tail, job & 2);
            start_after(tail + {$random(seed)} % (BUILD_CYCLES + 11));
            finish_job;
        end

        $display("first word after the build: %0d jobs, %0d to %0d cycles after it ended",
                 gated_jobs, lateness_min, lateness_max);
        $display("first word after the start: %0d jobs, %0d to %0d cycles", open_jobs,
                 open_min, open_max);
        if (failures == 0 && sink_errors == 0 && register_errors == 0)
            $display("PASS tb_regex_build: %0d jobs, %0d checks", jobs, checks);
        else
            $display("FAIL tb_regex_build: %0d failures, %0d sink errors, %0d register errors",
                     failures, sink_errors, register_errors);
        $finish;
    end

endmodule
