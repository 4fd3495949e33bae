// =============================================================================
// tb_select_engine.v       Self-checking testbench for the selection engine
// =============================================================================
`timescale 1ns/1ps

module tb_select_engine;

    parameter SEED = 11;
    parameter JOBS = 400;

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

    sb_select_engine dut (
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
    // Golden model
    // -------------------------------------------------------------------------
    function golden_predicate;
        input [3:0]  operator;
        input [31:0] value;
        input [31:0] low;
        input [31:0] high;
        input        signed_mode;
        reg          below, equal, above;
        begin
            if (signed_mode) begin
                below = $signed(value) <  $signed(low);
                above = $signed(value) >  $signed(high);
            end else begin
                below = value < low;
                above = value > high;
            end
            equal = value == low;
            case (operator)
                4'd0: golden_predicate = 1'b1;
                4'd1: golden_predicate = below;
                4'd2: golden_predicate = below | equal;
                4'd3: golden_predicate = !below && !equal;
                4'd4: golden_predicate = !below;
                4'd5: golden_predicate = equal;
                4'd6: golden_predicate = !equal;
                4'd7: golden_predicate = !below && !above;
                default: golden_predicate = 1'b0;
            endcase
        end
    endfunction

    // -------------------------------------------------------------------------
    // Stimulus helpers
    // -------------------------------------------------------------------------
    integer seed = SEED;
    integer failures = 0;
    integer checks = 0;
    integer exchanged_jobs = 0;
    reg [31:0] constants [0:3];

    task random_value;
        output [31:0] value;
        integer kind;
        begin
            kind = {$random(seed)} % 16;
            case (kind)
                0:       value = 32'h0000_0000;
                1:       value = 32'h0000_0001;
                2:       value = 32'hffff_ffff;
                3:       value = 32'h7fff_ffff;
                4:       value = 32'h8000_0000;
                5:       value = 32'h8000_0001;
                6:       value = 32'h7fff_fffe;
                7, 8:    value = $random(seed) % 8;
                9, 10, 11, 12:
                         value = constants[{$random(seed)} % 4] + ($random(seed) % 2);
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
    // port 1 takes a stage output: operand bits inverted, output A and B
    // swapped, the streams on the other ports. The expected output is that of
    // the job as written.
    reg  [3:0]  operator [1:2];
    reg         operand_b [1:2];
    reg         combine_or, signed_mode;
    reg  [1:0]  output_select;
    integer     stall_cycles, first_take, last_take, cycle;

    task run_job;
        input integer words;
        input integer mode;
        input integer directed;
        integer w, slot, limit, done_seen, mismatch_word, abort_at, t, old_errors, larger;
        reg [31:0] a, b, value, row, row_index;
        reg [1:0]  a_valid, b_valid, keep;
        reg [63:0] expected_data;
        reg [66:0] swap;
        reg [31:0] control;
        reg        result1, result2;
        begin
            // configuration
            if (!directed) begin
                port1_connected = {$random(seed)} % 4 != 0;
                for (t = 1; t <= 2; t = t + 1) begin
                    operator[t]  = {$random(seed)} % 8;
                    operand_b[t] = port1_connected && ($random(seed) & 1);
                end
                combine_or    = $random(seed) & 1;
                signed_mode   = $random(seed) & 1;
                output_select = {$random(seed)} % (port1_connected ? 3 : 2);
                if (!port1_connected && output_select == 2'd1)
                    output_select = 2'd2;
                for (t = 0; t < 4; t = t + 1)
                    random_value(constants[t]);
            end
            configuration = 224'd0;
            configuration[3:0]     = operator[1];
            configuration[4]       = operand_b[1];
            configuration[11:8]    = operator[2];
            configuration[12]      = operand_b[2];
            configuration[16]      = combine_or;
            configuration[17]      = signed_mode;
            configuration[21:20]   = output_select;
            configuration[63:32]   = constants[0];
            configuration[95:64]   = constants[1];
            configuration[127:96]  = constants[2];
            configuration[159:128] = constants[3];
            // Unused fields carry noise, which the engine must ignore
            configuration[223:160] = {$random(seed), $random(seed)};
            configuration[31:22]   = $random(seed);
            configuration[19:18]   = $random(seed);
            configuration[15:13]   = $random(seed);
            configuration[7:5]     = $random(seed);
            control = {$random(seed)} & ~32'd1 | {31'd0, port1_connected};

            // streams and expected output
            count0 = words;
            count1 = words;
            mismatch_word = -1;
            if (mode == 1) begin
                port1_connected = 1'b1;
                control[0] = 1'b1;
                if ($random(seed) & 1) count0 = words + 1 + {$random(seed)} % 3;
                else                   count1 = words + 1 + {$random(seed)} % 3;
                mismatch_word = words - 1;
            end
            for (w = 0; w < count0 || w < count1; w = w + 1) begin
                random_value(a[31:0]);
                random_value(value);
                random_value(b);
                random_value(row);
                a_valid = ({$random(seed)} % 3 != 0) ? 2'b11 : $random(seed);
                if (directed == 2)
                    a_valid = 2'b00;
                b_valid = ({$random(seed)} % 3 != 0) ? 2'b11 : $random(seed);
                source0.words[w] = {w == count0 - 1, a_valid, value, a};
                source1.words[w] = {w == count1 - 1, b_valid, row, b};

                row_index = 2 * w;
                keep = 2'b00;
                for (slot = 0; slot < 2; slot = slot + 1) begin
                    result1 = golden_predicate(operator[1],
                        operand_b[1] ? source1.words[w][32*slot +: 32] : source0.words[w][32*slot +: 32],
                        constants[0], constants[1], signed_mode);
                    result2 = golden_predicate(operator[2],
                        operand_b[2] ? source1.words[w][32*slot +: 32] : source0.words[w][32*slot +: 32],
                        constants[2], constants[3], signed_mode);
                    keep[slot] = a_valid[slot] && (!port1_connected || b_valid[slot]) &&
                                 (combine_or ? (result1 || result2) : (result1 && result2));
                end
                case (output_select)
                    2'd1:    expected_data = source1.words[w][63:0];
                    2'd2:    expected_data = {row_index + 32'd1, row_index};
                    default: expected_data = source0.words[w][63:0];
                endcase
                sink.expected[w] = {w == words - 1, keep, expected_data};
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
                configuration[4]  = !configuration[4];
                configuration[12] = !configuration[12];
                if (output_select != 2'd2)
                    configuration[21:20] = {1'b0, !output_select[0]};
            end

            // rates
            duty0    = (directed || {$random(seed)} % 4 == 0) ? 100 : 10 + {$random(seed)} % 91;
            duty1    = (directed || {$random(seed)} % 4 == 0) ? 100 : 10 + {$random(seed)} % 91;
            duty_out = (directed || {$random(seed)} % 4 == 0) ? 100 : 10 + {$random(seed)} % 91;

            // run
            bus.send(control, configuration);
            old_errors = sink_errors;
            @(posedge clock);
            bus.quiet;
            start      <= 1'b1;
            streams_on <= 1'b1;
            @(posedge clock);
            start <= 1'b0;
            abort_at     = (mode == 2) ? {$random(seed)} % (words + 4) : -1;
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

    initial begin
        repeat (3) @(posedge clock);
        reset <= 1'b0;
        repeat (2) @(posedge clock);
        check((^{busy, finished, error, in0_ready, in1_ready, out_valid}) !== 1'bx,
              "unknown control output after reset");

        // RANGE at the extremes, signed and unsigned
        port1_connected = 1'b1;
        operand_b[1] = 1'b0; operand_b[2] = 1'b1;
        combine_or = 1'b0; output_select = 2'd0;
        operator[1] = 4'd7; operator[2] = 4'd7;
        constants[0] = 32'h8000_0000; constants[1] = 32'h7fff_ffff;
        constants[2] = 32'h0000_0000; constants[3] = 32'hffff_ffff;
        signed_mode = 1'b1; run_job(40, 0, 1);
        signed_mode = 1'b0; run_job(40, 0, 1);
        constants[0] = 32'h8000_0000; constants[1] = 32'h8000_0000;
        constants[2] = 32'h7fff_ffff; constants[3] = 32'h7fff_ffff;
        signed_mode = 1'b1; run_job(40, 0, 1);
        signed_mode = 1'b0; run_job(40, 0, 1);
        constants[0] = 32'hffff_ffff; constants[1] = 32'h0000_0001;
        constants[2] = 32'h7fff_ffff; constants[3] = 32'h8000_0000;
        combine_or = 1'b1;
        signed_mode = 1'b1; run_job(40, 0, 1);
        signed_mode = 1'b0; run_job(40, 0, 1);

        // row index output, zero rows
        operator[1] = 4'd0; operator[2] = 4'd0; output_select = 2'd2;
        run_job(1, 0, 2);
        run_job(64, 0, 1);

        // Exchanged operands: each output code and operand on both predicates
        exchanged = 1'b1;
        port1_connected = 1'b1;
        combine_or = 1'b0; signed_mode = 1'b1;
        constants[0] = 32'd0; constants[1] = 32'd100; constants[2] = 32'hffff_fff0; constants[3] = 32'd5;
        operator[1] = 4'd7; operator[2] = 4'd3;
        for (job = 0; job < 12; job = job + 1) begin
            output_select = job % 3;
            operand_b[1]  = job[0];
            operand_b[2]  = job[1];
            run_job(30, 0, 1);
        end

        for (job = 0; job < JOBS; job = job + 1) begin
            exchanged = {$random(seed)} % 4 == 0;
            run_job(1 + {$random(seed)} % 60, ({$random(seed)} % 8 == 0) ? 1 + (job & 1) : 0, 0);
        end

        $display("configuration words written %0d, left standing %0d, exchanged jobs %0d",
                 bus.writes, bus.kept, exchanged_jobs);
        if (failures == 0 && sink_errors == 0 && register_errors == 0)
            $display("PASS tb_select_engine: %0d jobs, %0d checks", JOBS + 20, checks);
        else
            $display("FAIL tb_select_engine: %0d failures, %0d sink errors, %0d register errors",
                     failures, sink_errors, register_errors);
        $finish;
    end

endmodule
