// =============================================================================
// tb_request_slice.v  Handshake checks of the request register slice
// =============================================================================
`timescale 1ns/1ps

module tb_request_slice;

    parameter WIDTH  = 22;
    parameter CYCLES = 8000;

    localparam MAX_ERRORS = 20;

    integer errors   = 0;
    integer run_seed = 1;
    integer seed;

    // =========================================================================
    // Clock and slice
    // =========================================================================
    reg clock = 1'b0;
    reg reset = 1'b1;

    always #5 clock = ~clock;

    reg              in_valid  = 1'b0;
    reg  [WIDTH-1:0] in_data   = {WIDTH{1'b0}};
    reg              out_ready = 1'b0;
    wire             in_ready;
    wire             out_valid;
    wire [WIDTH-1:0] out_data;

    sb_request_slice #(
        .WIDTH     (WIDTH)
    ) slice (
        .clock     (clock),
        .reset     (reset),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data)
    );

    // =========================================================================
    // Scoreboard and counters
    // =========================================================================
    reg [WIDTH-1:0] expected [$];
    reg [WIDTH-1:0] held_data;
    reg             held      = 1'b0;
    reg             in_taken  = 1'b0;
    reg             out_taken = 1'b0;

    integer cycle_count = 0;
    integer words_in    = 0;
    integer words_out   = 0;
    integer resets      = 0;
    integer stall_peak  = 0;
    integer stall_run   = 0;
    integer latency     = 0;

    task report(input string message);
        begin
            errors = errors + 1;
            $display("ERROR %0t: WIDTH %0d seed %0d: %0s (in_valid %b in_ready %b out_valid %b out_ready %b, %0d words held)",
                     $time, WIDTH, run_seed, message, in_valid, in_ready, out_valid, out_ready, expected.size());
            if (errors >= MAX_ERRORS) begin
                $display("FAIL tb_request_slice: stopped after %0d errors", errors);
                $finish;
            end
        end
    endtask

    function chance(input integer percent);
        integer draw;
        begin
            draw   = $random(seed);
            chance = ((draw & 32'h7fffffff) % 100) < percent;
        end
    endfunction

    function integer pick(input integer low, input integer high);
        integer draw;
        begin
            draw = $random(seed);
            pick = low + (draw & 32'h7fffffff) % (high - low + 1);
        end
    endfunction

    function [WIDTH-1:0] random_word();
        reg [127:0] bits;
        begin
            bits        = {$random(seed), $random(seed), $random(seed), $random(seed)};
            random_word = bits[WIDTH-1:0];
        end
    endfunction

    // =========================================================================
    // One clock cycle
    // =========================================================================
    // Inputs are set one time unit after the edge, as a flop would drive them.
    // out_ready is then flipped twice within the cycle, and neither in_ready
    // nor the output side may follow it before the next edge.
    task run_cycle;
        reg             ready_before;
        reg             valid_before;
        reg [WIDTH-1:0] data_before;
        integer         k;
        begin
            #1;
            ready_before = in_ready;
            valid_before = out_valid;
            data_before  = out_data;
            for (k = 0; k < 2; k = k + 1) begin
                out_ready = ~out_ready;
                #1;
                if (in_ready !== ready_before)
                    report("in_ready follows out_ready within a cycle");
                if (out_valid !== valid_before || out_data !== data_before)
                    report("output side follows out_ready within a cycle");
            end
            #4;
            if (in_ready !== ready_before)
                report("in_ready changes between clock edges");
            sample_cycle;
            @(posedge clock);
            #1;
        end
    endtask

    // Checks at the end of the cycle, just before the edge
    task sample_cycle;
        reg [WIDTH-1:0] head;
        integer         stored;
        begin
            stored      = expected.size();
            cycle_count = cycle_count + 1;
            in_taken    = 1'b0;
            out_taken   = 1'b0;

            if (in_ready !== 1'b0 && in_ready !== 1'b1)
                report("in_ready unknown");
            if (out_valid !== 1'b0 && out_valid !== 1'b1)
                report("out_valid unknown");
            if (out_valid === 1'b1 && ^out_data === 1'bx)
                report("out_data unknown while valid");

            // held word stays held
            if (held) begin
                if (out_valid !== 1'b1)
                    report("out_valid dropped while held");
                else if (out_data !== held_data)
                    report("out_data changed while held");
            end

            // occupancy seen at the input
            if (stored > 2)
                report("more than two words held");
            if (stored == 2 && in_ready === 1'b1)
                report("in_ready high with two words held");
            if (stored < 2 && in_ready === 1'b0)
                report("in_ready low with a free entry");

            if (in_valid && in_ready === 1'b1) begin
                expected.push_back(in_data);
                in_taken = 1'b1;
                words_in = words_in + 1;
            end

            if (out_valid === 1'b1 && stored == 0)
                report("out_valid with no word held");
            if (out_valid !== 1'b1 && stored != 0)
                report("out_valid low while a word is held");

            if (out_valid === 1'b1 && out_ready) begin
                out_taken = 1'b1;
                if (expected.size() != 0) begin
                    head = expected.pop_front();
                    words_out = words_out + 1;
                    if (out_data !== head)
                        report($sformatf("word %0d is %h, expected %h", words_out, out_data, head));
                end
            end

            held      = out_valid === 1'b1 && !out_ready;
            held_data = out_data;

            if (held)
                stall_run = stall_run + 1;
            else
                stall_run = 0;
            if (stall_run > stall_peak)
                stall_peak = stall_run;
        end
    endtask

    // =========================================================================
    // Reset
    // =========================================================================
    // Reset is asserted in the middle of a cycle and released just after an
    // edge, as the domain reset synchronizer does. Traffic keeps running
    // while it is held, and none of it may be accepted or come out.
    task reset_slice(input integer length);
        integer k;
        reg     ready_seen;
        begin
            ready_seen = 1'b0;
            #4;
            reset  = 1'b1;
            resets = resets + 1;
            held   = 1'b0;
            expected.delete();
            @(posedge clock);
            for (k = 0; k < length; k = k + 1) begin
                #1;
                in_valid  = chance(70);
                in_data   = random_word();
                out_ready = chance(50);
                #6;
                if (out_valid !== 1'b0)
                    report("out_valid high during reset");
                if (in_ready !== 1'b0 && !ready_seen) begin
                    report("in_ready high during reset");
                    ready_seen = 1'b1;
                end
                @(posedge clock);
            end
            #1;
            reset = 1'b0;

            // access in the first cycle after release
            in_valid  = 1'b1;
            in_data   = random_word();
            out_ready = 1'b0;
            run_cycle;
            if (!in_taken)
                report("no word accepted in the first cycle after reset");
        end
    endtask

    // =========================================================================
    // Source and sink
    // =========================================================================
    // The source holds an offered word until it is taken.
    task offer(input integer percent);
        begin
            if (!in_valid || in_taken) begin
                in_valid = chance(percent);
                in_data  = random_word();
            end
        end
    endtask

    task drain(input integer limit);
        integer k;
        begin
            in_valid  = in_valid && !in_taken;
            for (k = 0; k < limit && (expected.size() != 0 || in_valid); k = k + 1) begin
                if (in_taken)
                    in_valid = 1'b0;
                out_ready = 1'b1;
                run_cycle;
            end
            in_valid = 1'b0;
            if (expected.size() != 0)
                report("words left in the slice after a drain");
        end
    endtask

    // =========================================================================
    // Directed cases
    // =========================================================================
    task check_capacity;
        integer k;
        integer accepted;
        integer last_accept;
        begin
            accepted    = 0;
            last_accept = 0;
            in_valid    = 1'b0;
            for (k = 0; k < 40; k = k + 1) begin
                offer(100);
                out_ready = 1'b0;
                run_cycle;
                if (in_taken) begin
                    accepted    = accepted + 1;
                    last_accept = k;
                end
            end
            if (accepted != 2)
                report($sformatf("stalled slice accepted %0d words, expected 2", accepted));
            if (last_accept > 1)
                report($sformatf("second word accepted only in cycle %0d of the stall", last_accept));
            drain(10);
        end
    endtask

    task check_streaming(input integer length);
        integer k;
        integer first_out;
        integer passed;
        begin
            first_out = -1;
            passed    = 0;
            in_valid  = 1'b0;
            for (k = 0; k < length; k = k + 1) begin
                offer(100);
                out_ready = 1'b1;
                run_cycle;
                if (!in_taken)
                    report("streaming word refused");
                if (out_taken) begin
                    passed = passed + 1;
                    if (first_out < 0)
                        first_out = k;
                end else if (first_out >= 0) begin
                    report("streaming bubble at the output");
                end
            end
            if (first_out < 0 || passed != length - first_out)
                report($sformatf("%0d words out in %0d streaming cycles", passed, length));
            if (first_out > latency)
                latency = first_out;
            drain(10);
        end
    endtask

    // =========================================================================
    // Random traffic
    // =========================================================================
    // Each segment takes an offer and a sink rate from the list below. Rates
    // of 100 and 0 give full-rate streaming and long stalls.
    task random_traffic(input integer total);
        integer segment_end;
        integer offer_rate;
        integer ready_rate;
        integer reset_at;
        begin
            while (cycle_count < total) begin
                segment_end = cycle_count + pick(20, 400);
                case (pick(0, 9))
                    0: begin offer_rate =  50; ready_rate =  50; end
                    1: begin offer_rate = 100; ready_rate = 100; end
                    2: begin offer_rate = 100; ready_rate =   0; end
                    3: begin offer_rate =  90; ready_rate =  30; end
                    4: begin offer_rate =  30; ready_rate =  90; end
                    5: begin offer_rate =  10; ready_rate =  10; end
                    6: begin offer_rate = 100; ready_rate =  50; end
                    7: begin offer_rate =  50; ready_rate = 100; end
                    8: begin offer_rate = 100; ready_rate =  95; end
                    default: begin offer_rate = 95; ready_rate = 5; end
                endcase
                reset_at = chance(40) ? pick(cycle_count, segment_end) : -1;

                while (cycle_count < segment_end) begin
                    if (cycle_count == reset_at) begin
                        reset_slice(pick(1, 6));
                    end else begin
                        offer(offer_rate);
                        out_ready = chance(ready_rate);
                        run_cycle;
                    end
                end
            end
            drain(10);
        end
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================
    initial begin
        if (!$value$plusargs("seed=%d", run_seed))
            run_seed = 1;
        seed = run_seed;
        if (WIDTH > 128) begin
            $display("ERROR: WIDTH %0d is wider than the word generator", WIDTH);
            $finish;
        end

        // power-on reset
        repeat (3) @(posedge clock);
        #1;
        reset = 1'b0;
        in_valid  = 1'b1;
        in_data   = random_word();
        run_cycle;
        if (!in_taken)
            report("no word accepted in the first cycle after power-on reset");
        drain(10);

        check_capacity;
        check_streaming(300);
        reset_slice(3);
        drain(10);
        check_capacity;

        // full-rate stream cut by a reset
        in_valid = 1'b0;
        repeat (50) begin
            offer(100);
            out_ready = 1'b1;
            run_cycle;
        end
        reset_slice(2);
        drain(10);
        check_streaming(100);

        random_traffic(CYCLES);

        check_capacity;
        check_streaming(100);

        $display("tb_request_slice WIDTH %0d seed %0d: %0d cycles, %0d words in, %0d out, %0d resets, latency %0d, longest hold %0d",
                 WIDTH, run_seed, cycle_count, words_in, words_out, resets, latency, stall_peak);
        if (errors == 0)
            $display("PASS tb_request_slice");
        else
            $display("FAIL tb_request_slice: %0d errors", errors);
        $finish;
    end

    // Time-out
    initial begin
        #(100 * (CYCLES + 5000));
        $display("ERROR: time-out");
        $display("FAIL tb_request_slice: time-out");
        $finish;
    end

endmodule
