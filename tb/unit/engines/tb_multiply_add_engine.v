// =============================================================================
// tb_multiply_add_engine.v Self-checking testbench for the multiply-add engine
// =============================================================================
`timescale 1ns/1ps

module tb_multiply_add_engine;

    parameter SEED = 23;
    parameter JOBS = 300;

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
    wire [63:0]  in0_data, in1_data, out_data;
    wire [1:0]   in0_slot_valid, in1_slot_valid, out_slot_valid;
    wire         out_valid, out_ready, out_last;
    wire [31:0]  taken0, taken1, received, sink_errors, register_errors;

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
        .duty (duty_out), .valid (out_valid), .ready (out_ready), .data (out_data),
        .slot_valid (out_slot_valid), .last (out_last), .received (received),
        .errors (sink_errors));

    engines_configuration_bus #(.SEED(SEED * 11 + 4)) bus (
        .clock (clock), .config_write (config_write), .config_index (config_index),
        .config_data (config_data));

    // Inputs reach the engine 1 ns after the edge
    wire [67:0] in0_late, in1_late;
    wire [39:0] control_late;
    assign #1 in0_late     = {in0_valid, in0_last, in0_slot_valid, in0_data};
    assign #1 in1_late     = {in1_valid, in1_last, in1_slot_valid, in1_data};
    assign #1 control_late = {config_write, config_index, config_data, start, abort, free, out_ready};

    sb_multiply_add_engine dut (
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
    // Golden model, in 128-bit arithmetic
    // -------------------------------------------------------------------------
    function [31:0] golden_result;
        input [31:0] a, b, c, x, y;
        input [5:0]  s;
        reg signed [127:0] total;
        begin
            total = $signed(a) * $signed(x) + $signed(b) * $signed(y) + $signed(c);
            total = total >>> s;
            if (total > 128'sd2147483647)
                golden_result = 32'h7fff_ffff;
            else if (total < -128'sd2147483648)
                golden_result = 32'h8000_0000;
            else
                golden_result = total[31:0];
        end
    endfunction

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
            kind = {$random(seed)} % 12;
            case (kind)
                0:       value = 32'h0000_0000;
                1:       value = 32'h0000_0001;
                2:       value = 32'hffff_ffff;
                3:       value = 32'h7fff_ffff;
                4:       value = 32'h8000_0000;
                5:       value = 32'h8000_0001;
                6, 7:    value = $random(seed) % 100;
                default: value = $random(seed);
            endcase
        end
    endtask

    task random_shift;
        output [5:0] shift;
        integer kind;
        begin
            kind = {$random(seed)} % 8;
            case (kind)
                0:       shift = 6'd0;
                1:       shift = 6'd63;
                2:       shift = 6'd31;
                3:       shift = 6'd32;
                4:       shift = 6'd62;
                default: shift = $random(seed);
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
                check(in0_ready && (!port1_connected || in1_ready), "input not drained during abort");
                check(busy, "busy low before free");
                if (held)
                    check(finished && error == held_error, "end flags not held during abort");
            end
            release_engine;
        end
    endtask

    // -------------------------------------------------------------------------
    // One job: mode 0 normal, 1 stream mismatch, 2 abort midway
    // -------------------------------------------------------------------------
    // With exchanged set the job is sent as the dispatcher sends a stage whose
    // port 1 takes a stage output: words 1 and 2 swapped and the streams on
    // the other ports. The expected output is that of the job as written.
    reg  [31:0] coefficient_a, coefficient_b, constant_c;
    reg  [5:0]  shift;
    reg  [31:0] fixed_x, fixed_y;
    integer     stall_cycles, first_take, last_take, cycle;

    task run_job;
        input integer words;
        input integer mode;
        input integer directed;
        integer w, slot, limit, done_seen, abort_at, t, old_errors, larger;
        reg [66:0] swap;
        reg [31:0] control;
        reg [31:0] x [0:1];
        reg [31:0] y [0:1];
        reg [1:0]  x_valid, y_valid;
        reg [63:0] expected_data;
        begin
            if (!directed) begin
                port1_connected = {$random(seed)} % 4 != 0;
                random_value(coefficient_a);
                random_value(coefficient_b);
                random_value(constant_c);
                random_shift(shift);
            end
            configuration = {$random(seed), $random(seed), $random(seed), $random(seed),
                             $random(seed), $random(seed), $random(seed)};
            configuration[31:0]   = coefficient_a;
            configuration[63:32]  = coefficient_b;
            configuration[95:64]  = constant_c;
            configuration[127:96] = {26'd0, shift};
            control = {$random(seed)} & ~32'd1 | {31'd0, port1_connected};

            count0 = words;
            count1 = words;
            if (mode == 1) begin
                port1_connected = 1'b1;
                control[0] = 1'b1;
                if ($random(seed) & 1) count0 = words + 1 + {$random(seed)} % 3;
                else                   count1 = words + 1 + {$random(seed)} % 3;
            end
            for (w = 0; w < count0 || w < count1; w = w + 1) begin
                for (slot = 0; slot < 2; slot = slot + 1) begin
                    if (directed) begin
                        x[slot] = fixed_x;
                        y[slot] = fixed_y;
                    end else begin
                        random_value(x[slot]);
                        random_value(y[slot]);
                    end
                end
                x_valid = ({$random(seed)} % 3 != 0) ? 2'b11 : $random(seed);
                y_valid = ({$random(seed)} % 3 != 0) ? 2'b11 : $random(seed);
                source0.words[w] = {w == count0 - 1, x_valid, x[1], x[0]};
                source1.words[w] = {w == count1 - 1, y_valid, y[1], y[0]};
                for (slot = 0; slot < 2; slot = slot + 1)
                    expected_data[32*slot +: 32] = golden_result(coefficient_a, coefficient_b,
                        constant_c, x[slot], port1_connected ? y[slot] : 32'd0, shift);
                sink.expected[w] = {w == words - 1,
                                    x_valid & (port1_connected ? y_valid : 2'b11),
                                    expected_data};
            end
            expected_count = (mode == 1) ? words - 1 : words;

            if (exchanged && port1_connected) begin
                exchanged_jobs = exchanged_jobs + 1;
                larger = count0 > count1 ? count0 : count1;
                for (w = 0; w < larger; w = w + 1) begin
                    swap = source0.words[w];
                    source0.words[w] = source1.words[w];
                    source1.words[w] = swap;
                end
                t = count0; count0 = count1; count1 = t;
                configuration[63:0] = {coefficient_a, coefficient_b};
            end

            duty0    = (directed || {$random(seed)} % 4 == 0) ? 100 : 10 + {$random(seed)} % 91;
            duty1    = (directed || {$random(seed)} % 4 == 0) ? 100 : 10 + {$random(seed)} % 91;
            duty_out = (directed || {$random(seed)} % 4 == 0) ? 100 : 10 + {$random(seed)} % 91;

            bus.send(control, configuration);
            old_errors = sink_errors;
            @(posedge clock);
            bus.quiet;
            start      <= 1'b1;
            streams_on <= 1'b1;
            @(posedge clock);
            start <= 1'b0;
            abort_at     = (mode == 2) ? {$random(seed)} % (words + 8) : -1;
            limit        = 200 + words * 40;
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
                // abort whatever is in flight
                drain_and_free(done_seen, error);
            end else begin
                check(done_seen, "no finished");
                @(negedge clock);
                check(busy, "busy low before free");
                if (mode == 1) begin
                    check(error == 8'd8, "no STREAM_MISMATCH");
                    hold_end(8'd8);
                    drain_and_free(1'b1, 8'd8);
                end else begin
                    check(error == 8'd0, "error on a good job");
                    check(received == words, "output word count");
                    check(taken0 == words && (!port1_connected || taken1 == words), "input word count");
                    if (duty0 == 100 && duty1 == 100 && duty_out == 100)
                        check(stall_cycles == 0 && last_take - first_take == words - 1,
                              "not one word per cycle");
                    hold_end(8'd0);
                    release_engine;
                end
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
    // Directed and random jobs
    // -------------------------------------------------------------------------
    integer job;

    task directed_job;
        input [31:0] a, b, c, x_value, y_value;
        input [5:0]  s;
        begin
            coefficient_a = a;
            coefficient_b = b;
            constant_c    = c;
            shift         = s;
            fixed_x       = x_value;
            fixed_y       = y_value;
            port1_connected = 1'b1;
            exchanged       = 1'b0;
            run_job(8, 0, 1);
            exchanged       = 1'b1;
            run_job(8, 0, 1);
        end
    endtask

    initial begin
        repeat (3) @(posedge clock);
        reset <= 1'b0;
        repeat (2) @(posedge clock);
        check((^{busy, finished, error, in0_ready, in1_ready, out_valid}) !== 1'bx,
              "unknown control output after reset");

        // a*x + b*y = 2^63 needs the 66-bit intermediate
        directed_job(32'h8000_0000, 32'h8000_0000, 32'd0, 32'h8000_0000, 32'h8000_0000, 6'd0);
        check(sink.expected[0][31:0] == 32'h7fff_ffff, "golden of the 2^63 case");
        directed_job(32'h8000_0000, 32'h8000_0000, 32'd0, 32'h8000_0000, 32'h8000_0000, 6'd63);
        check(sink.expected[0][31:0] == 32'd1, "golden of 2^63 >>> 63");
        directed_job(32'h8000_0000, 32'h8000_0000, 32'h7fff_ffff, 32'h8000_0000, 32'h8000_0000, 6'd32);
        directed_job(32'h7fff_ffff, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h7fff_ffff, 6'd63);
        check(sink.expected[0][31:0] == 32'hffff_ffff, "golden of a negative >>> 63");
        directed_job(32'h7fff_ffff, 32'h7fff_ffff, 32'h7fff_ffff, 32'h7fff_ffff, 32'h7fff_ffff, 6'd0);
        directed_job(32'h8000_0000, 32'h7fff_ffff, 32'h8000_0000, 32'h7fff_ffff, 32'h7fff_ffff, 6'd0);
        check(sink.expected[0][31:0] == 32'h8000_0000, "golden of negative saturation");
        directed_job(32'h8000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0001, 32'h0000_0000, 6'd0);
        directed_job(32'h0000_0003, 32'hffff_fffd, 32'hffff_ffff, 32'hffff_fff9, 32'h0000_0005, 6'd1);
        directed_job(32'h0001_0000, 32'h0001_0000, 32'h0000_0000, 32'h0000_8000, 32'h0000_8000, 6'd1);

        // The first sum that saturates, for every shift that can reach it
        for (job = 0; job <= 30; job = job + 1) begin
            directed_job(32'd1 << job, 32'd0, 32'd1 << job, 32'h7fff_ffff, 32'd0, job);
            check(sink.expected[0][31:0] == 32'h7fff_ffff, "golden of 2^(31+s)");
            directed_job(32'd1 << job, 32'd0, -(32'd1 << job) - 32'd1, 32'h8000_0001, 32'd0, job);
            check(sink.expected[0][31:0] == 32'h8000_0000, "golden of -2^(31+s) - 1");
        end
        directed_job(32'h8000_0000, 32'd0, 32'd0, 32'h8000_0000, 32'd0, 6'd31);
        directed_job(32'h8000_0000, 32'h0000_0001, 32'hffff_ffff, 32'h7fff_ffff, 32'h8000_0000, 6'd31);
        directed_job(32'h8000_0000, 32'h8000_0000, 32'd0, 32'h8000_0000, 32'h8000_0000, 6'd32);

        for (job = 0; job < JOBS; job = job + 1) begin
            exchanged = {$random(seed)} % 4 == 0;
            run_job(1 + {$random(seed)} % 60, ({$random(seed)} % 8 == 0) ? 1 + (job & 1) : 0, 0);
        end

        $display("configuration words written %0d, left standing %0d, exchanged jobs %0d",
                 bus.writes, bus.kept, exchanged_jobs);
        if (failures == 0 && sink_errors == 0 && register_errors == 0)
            $display("PASS tb_multiply_add_engine: %0d jobs, %0d checks", JOBS + 148, checks);
        else
            $display("FAIL tb_multiply_add_engine: %0d failures, %0d sink errors, %0d register errors",
                     failures, sink_errors, register_errors);
        $finish;
    end

endmodule
