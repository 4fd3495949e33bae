// =============================================================================
// tb_regex_engine.v        Self-checking testbench for the matcher
// =============================================================================
`timescale 1ns/1ps

module tb_regex_engine;

    parameter SEED = 53;
    parameter JOBS = 250;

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
        .clock (clock), .enable (streams_on), .relaxed (abort), .expected_count (expected_count),
        .duty (duty_out), .valid (out_valid), .ready (out_ready), .data (out_data),
        .slot_valid (out_slot_valid), .last (out_last), .received (received),
        .errors (sink_errors));

    engines_configuration_bus #(.SEED(SEED * 11 + 4)) bus (
        .clock (clock), .config_write (config_write), .config_index (config_index),
        .config_data (config_data));

    // Inputs reach the engine 1 ns after the edge
    wire [67:0] in0_late;
    wire [39:0] control_late;
    wire [41:0] pattern_late;
    assign #1 in0_late     = {in0_valid, in0_last, in0_slot_valid, in0_data};
    assign #1 control_late = {config_write, config_index, config_data, start, abort, free, out_ready};
    assign #1 pattern_late = {pattern_write, pattern_address, pattern_data};

    sb_regex_engine dut (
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
                    // without the start anchor a nullable pattern also matches empty at the end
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
    // Vectors from the Python model
    // -------------------------------------------------------------------------
    localparam integer VECTOR_JOBS  = 64;
    localparam integer JOB_WORDS    = 12;
    localparam integer BLOCK_WORDS  = 296;
    localparam integer AREA_DEPTH   = 65536;
    localparam integer RESULT_DEPTH = 16384;

    reg [31:0]     vector_counts [0:2];
    reg [31:0]     vector_jobs   [0:VECTOR_JOBS*JOB_WORDS-1];
    reg [31:0]     vector_blocks [0:VECTOR_JOBS*BLOCK_WORDS-1];
    reg [7:0]      vector_area   [0:AREA_DEPTH-1];
    reg [31:0]     model_results [0:RESULT_DEPTH-1];
    string         folder;
    reg [8*32-1:0] name;
    integer        model_first   = -1;
    integer        model_strings = 0;
    integer        clear_choice  = -1;

    task load_vectors;
        begin
            vector_counts[0] = 0;
            if (!$value$plusargs("vectors=%s", folder)) begin
                $display("FAIL tb_regex_engine: no +vectors= folder");
                $finish;
            end
            $readmemh({folder, "/counts.hex"}, vector_counts);
            if (vector_counts[0] == 0 || vector_counts[0] > VECTOR_JOBS ||
                vector_counts[1] > AREA_DEPTH || vector_counts[2] > RESULT_DEPTH) begin
                $display("FAIL tb_regex_engine: vector counts %0d %0d %0d out of range",
                         vector_counts[0], vector_counts[1], vector_counts[2]);
                $finish;
            end
            $readmemh({folder, "/jobs.hex"}, vector_jobs, 0, vector_counts[0] * JOB_WORDS - 1);
            $readmemh({folder, "/blocks.hex"}, vector_blocks, 0, vector_counts[0] * BLOCK_WORDS - 1);
            if (vector_counts[1] != 0)
                $readmemh({folder, "/area.hex"}, vector_area, 0, vector_counts[1] - 1);
            if (vector_counts[2] != 0)
                $readmemh({folder, "/results.hex"}, model_results, 0, vector_counts[2] - 1);
        end
    endtask

    task load_vector_job;
        input integer index;
        integer base, block, k;
        begin
            base  = index * JOB_WORDS;
            block = index * BLOCK_WORDS;
            for (k = 0; k < 8; k = k + 1)
                name[8*32-1 - 32*k -: 32] = vector_jobs[base + 4 + k];
            positions    = vector_blocks[block][7:0];
            anchor_start = vector_blocks[block][8];
            anchor_end   = vector_blocks[block][9];
            nullable     = vector_blocks[block][10];
            first_set    = vector_blocks[block + 1];
            final_set    = vector_blocks[block + 2];
            for (k = 0; k < 32; k = k + 1)
                follow_set[k] = vector_blocks[block + 8 + k];
            for (k = 0; k < 256; k = k + 1)
                class_set[k] = vector_blocks[block + 40 + k];
            area_length = vector_jobs[base + 1];
            for (k = 0; k < area_length; k = k + 1)
                area[k] = vector_area[vector_jobs[base] + k];
            model_first   = vector_jobs[base + 2];
            model_strings = vector_jobs[base + 3];
        end
    endtask

    // -------------------------------------------------------------------------
    // Stimulus helpers
    // -------------------------------------------------------------------------
    integer seed = SEED;
    integer failures = 0;
    integer checks = 0;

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

    function [7:0] letter;
        input integer r;
        begin
            case (r % 10)
                0, 1, 2: letter = "a";
                3, 4:    letter = "b";
                5, 6:    letter = "c";
                7:       letter = "d";
                8:       letter = 8'h80 + (r % 5);
                default: letter = 8'hff;
            endcase
        end
    endfunction

    task take_model_results;
        integer s;
        begin
            check(strings == model_strings, "string count differs from the model");
            for (s = 0; s < strings && s < model_strings; s = s + 1) begin
                checks = checks + 1;
                if (golden_results[s] !== model_results[model_first + s]) begin
                    failures = failures + 1;
                    $display("%0t FAIL %0s string %0d: bench golden %h, model %h", $time, name, s,
                             golden_results[s], model_results[model_first + s]);
                end
                golden_results[s] = model_results[model_first + s];
            end
        end
    endtask

    task random_pattern;
        integer p, b, density;
        begin
            positions    = {$random(seed)} % 33;
            anchor_start = {$random(seed)} % 4 == 0;
            anchor_end   = {$random(seed)} % 4 == 0;
            nullable     = {$random(seed)} % 5 == 0;
            first_set    = 32'd0;
            final_set    = 32'd0;
            for (p = 0; p < 32; p = p + 1)
                follow_set[p] = 32'd0;
            for (b = 0; b < 256; b = b + 1)
                class_set[b] = 32'd0;
            for (p = 0; p < positions; p = p + 1) begin
                first_set[p] = {$random(seed)} % 4 == 0;
                final_set[p] = {$random(seed)} % 4 == 0;
                for (b = 0; b < positions; b = b + 1)
                    follow_set[p][b] = {$random(seed)} % 8 == 0;
                density = {$random(seed)} % 4;
                for (b = 1; b < 256; b = b + 1)
                    if (density == 0 || ({$random(seed)} % 4 < density && (b == "a" || b == "b" ||
                        b == "c" || b == "d")) || {$random(seed)} % 64 == 0)
                        class_set[b][p] = 1'b1;
            end
            // Noise beyond the position count, which a compiler never sets
            if ({$random(seed)} % 8 == 0)
                class_set[0] = $random(seed);
        end
    endtask

    task random_area;
        integer s, n, k, length;
        begin
            area_length = 0;
            n = {$random(seed)} % 40;
            for (s = 0; s < n; s = s + 1) begin
                case ({$random(seed)} % 4)
                    0:       length = 0;
                    1:       length = 1 + {$random(seed)} % 3;
                    2:       length = {$random(seed)} % 12;
                    default: length = {$random(seed)} % 41;
                endcase
                for (k = 0; k < length; k = k + 1) begin
                    area[area_length] = letter({$random(seed)});
                    area_length = area_length + 1;
                end
                area[area_length] = 8'd0;
                area_length = area_length + 1;
            end
            // A tail without a terminator is ignored
            if ($random(seed) & 1) begin
                length = 1 + {$random(seed)} % 10;
                for (k = 0; k < length; k = k + 1) begin
                    area[area_length] = letter({$random(seed)});
                    area_length = area_length + 1;
                end
            end
        end
    endtask

    task load_pattern;
        integer index, order;
        reg [8:0] map [0:295];
        reg [8:0] swap;
        begin
            for (index = 0; index < 296; index = index + 1)
                map[index] = index;
            for (index = 295; index > 0; index = index - 1) begin
                order = {$random(seed)} % (index + 1);
                swap = map[index]; map[index] = map[order]; map[order] = swap;
            end
            for (index = 0; index < 296; index = index + 1) begin
                @(posedge clock);
                pattern_write   <= 1'b1;
                pattern_address <= map[index];
                pattern_data    <= block_word(map[index]);
                if ({$random(seed)} % 8 == 0) begin
                    @(posedge clock);
                    pattern_write <= 1'b0;
                end
            end
            @(posedge clock);
            pattern_write <= 1'b0;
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
                check(!out_valid, "output after finished");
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
                // One word may still leave in the first cycle, because
                // out_valid comes from a register
                if (t > 0)
                    check(!out_valid, "output during abort");
                check(in0_ready, "input not drained during abort");
                check(busy, "busy low before free");
                if (held)
                    check(finished && error == held_error, "end flags not held during abort");
            end
            release_engine;
        end
    endtask

    // -------------------------------------------------------------------------
    // One job: mode 0 normal, 2 abort midway
    // -------------------------------------------------------------------------
    integer cycle;

    // Follow table build after the last follow-row write
    localparam integer BUILD_CYCLES = 160;
    integer since_row_write = 0;

    always @(posedge clock)
        if (pattern_write && pattern_address >= 9'd8 && pattern_address < 9'd40)
            since_row_write <= 0;
        else
            since_row_write <= since_row_write + 1;

    task run_job;
        input integer mode;
        integer w, k, limit, done_seen, abort_at, t, old_errors, words, pair, build_wait;
        reg        clear_misses;
        reg [63:0] bytes;
        reg [1:0]  keep;
        begin
            load_pattern;
            golden_run;
            if (model_first >= 0)
                take_model_results;
            if ($random(seed) & 1)
                repeat (BUILD_CYCLES + 2) @(posedge clock);

            clear_misses = $random(seed) & 1;
            if (clear_choice >= 0)
                clear_misses = clear_choice;
            configuration = {$random(seed), $random(seed), $random(seed), $random(seed),
                             $random(seed), $random(seed), $random(seed)};
            configuration[63:32] = area_length;
            configuration[64]    = clear_misses;

            // Bytes past the area length are noise
            words = (area_length + 7) / 8;
            if (words == 0 || {$random(seed)} % 8 == 0)
                words = words + 1;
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

            duty0    = ({$random(seed)} % 3 == 0) ? 100 : 10 + {$random(seed)} % 91;
            duty_out = ({$random(seed)} % 3 == 0) ? 100 : 5 + {$random(seed)} % 96;

            bus.send({$random(seed)} & ~32'd1, configuration);
            old_errors = sink_errors;
            @(posedge clock);
            bus.quiet;
            start      <= 1'b1;
            streams_on <= 1'b1;
            build_wait = (since_row_write < BUILD_CYCLES + 2) ? BUILD_CYCLES + 2 - since_row_write : 0;
            @(posedge clock);
            start <= 1'b0;
            abort_at     = (mode == 2) ? {$random(seed)} % (area_length + 8) : -1;
            limit        = 400 + words * 200;
            done_seen    = 0;
            cycle        = 0;
            while (!done_seen && cycle < limit && !(mode == 2 && cycle == abort_at)) begin
                @(posedge clock);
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
                check(error == 8'd0, "error on a good job");
                check(received == expected_count, "output word count");
                check(taken0 == words, "input word count");
                check(string_count == strings, "string count");
                if (duty0 == 100 && duty_out == 100)
                    check(cycle <= 8 * words + 8 + build_wait, "not one byte per cycle");
                hold_end(8'd0);
                release_engine;
            end

            @(posedge clock);
            streams_on <= 1'b0;
            @(posedge clock);
            @(negedge clock);
            check(!busy && !finished && !in0_ready && !out_valid, "not idle between jobs");
            check(sink_errors == old_errors, "sink reported errors");
        end
    endtask

    // -------------------------------------------------------------------------
    // Hand-compiled patterns
    // -------------------------------------------------------------------------
    task clear_pattern;
        integer p, b;
        begin
            positions = 0; anchor_start = 0; anchor_end = 0; nullable = 0;
            first_set = 0; final_set = 0;
            for (p = 0; p < 32; p = p + 1) follow_set[p] = 32'd0;
            for (b = 0; b < 256; b = b + 1) class_set[b] = 32'd0;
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

    integer job, b, model_errors;

    initial begin
        load_vectors;
        repeat (3) @(posedge clock);
        reset <= 1'b0;
        repeat (2) @(posedge clock);
        check((^{busy, finished, error, in0_ready, out_valid, string_count}) !== 1'bx,
              "unknown control output after reset");

        // IT, three strings ending in one word
        clear_pattern;
        positions = 2; first_set = 32'b01; final_set = 32'b10; follow_set[0] = 32'b10;
        class_set["I"] = 32'b01; class_set["T"] = 32'b10;
        set_area("\0IT\0GB\0kiwi\0fig\0IT", 18);
        run_job(0);
        check(strings == 5 && golden_results[1] == 32'h8000_0002 && golden_results[2] == 0,
              "golden of IT");

        // ^a.*b$
        clear_pattern;
        positions = 3; anchor_start = 1; anchor_end = 1;
        first_set = 32'b001; final_set = 32'b100;
        follow_set[0] = 32'b110; follow_set[1] = 32'b110;
        class_set["a"] = 32'b011; class_set["b"] = 32'b110;
        for (b = 1; b < 256; b = b + 1) class_set[b][1] = 1'b1;
        set_area("ab\0axxb\0abx\0xab\0\0aab\0b\0a\0", 25);
        run_job(0);
        check(golden_results[0] == 32'h8000_0002 && golden_results[1] == 32'h8000_0004 &&
              golden_results[2] == 0 && golden_results[3] == 0 && golden_results[4] == 0 &&
              golden_results[5] == 32'h8000_0003, "golden of ^a.*b$");

        // (ab)*, nullable, so every string matches at 0
        clear_pattern;
        positions = 2; nullable = 1;
        first_set = 32'b01; final_set = 32'b10;
        follow_set[0] = 32'b10; follow_set[1] = 32'b01;
        class_set["a"] = 32'b01; class_set["b"] = 32'b10;
        set_area("\0ab\0xyz\0", 8);
        run_job(0);
        check(golden_results[0] == 32'h8000_0000 && golden_results[1] == 32'h8000_0000 &&
              golden_results[2] == 32'h8000_0000, "golden of (ab)*");

        // (ab)*$, nullable with the end anchor alone, so every string matches at its length
        anchor_end = 1;
        set_area("\0ab\0aba\0xab\0abab\0x\0", 19);
        run_job(0);
        check(golden_results[0] == 32'h8000_0000 && golden_results[1] == 32'h8000_0002 &&
              golden_results[2] == 32'h8000_0003 && golden_results[3] == 32'h8000_0003 &&
              golden_results[4] == 32'h8000_0004 && golden_results[5] == 32'h8000_0001,
              "golden of (ab)*$");

        // ^$, an empty pattern
        clear_pattern;
        anchor_start = 1; anchor_end = 1; nullable = 1;
        set_area("\0a\0\0", 4);
        run_job(0);
        check(golden_results[0] == 32'h8000_0000 && golden_results[1] == 0 &&
              golden_results[2] == 32'h8000_0000, "golden of ^$");

        // no strings at all, and an empty area
        set_area("abc", 3);
        run_job(0);
        set_area("", 0);
        run_job(0);

        for (job = 0; job < JOBS; job = job + 1) begin
            random_pattern;
            random_area;
            run_job({$random(seed)} % 8 == 0 ? 2 : 0);
        end

        // model cases, each with and without the clear option
        for (job = 0; job < vector_counts[0]; job = job + 1)
            for (clear_choice = 0; clear_choice < 2; clear_choice = clear_choice + 1) begin
                load_vector_job(job);
                model_errors = failures + sink_errors;
                run_job(0);
                if (failures + sink_errors != model_errors)
                    $display("FAIL case %0s, clear %0d", name, clear_choice);
            end
        model_first  = -1;
        clear_choice = -1;

        $display("configuration words written %0d, left standing %0d", bus.writes, bus.kept);
        if (failures == 0 && sink_errors == 0 && register_errors == 0)
            $display("PASS tb_regex_engine: %0d jobs, %0d of them model cases, %0d checks",
                     JOBS + 7 + 2 * vector_counts[0], 2 * vector_counts[0], checks);
        else
            $display("FAIL tb_regex_engine: %0d failures, %0d sink errors, %0d register errors",
                     failures, sink_errors, register_errors);
        $finish;
    end

endmodule
