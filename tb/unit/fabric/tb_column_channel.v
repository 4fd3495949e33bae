// =============================================================================
// tb_column_channel.v  Self-checking testbench for the column channels
// =============================================================================
`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// One channel's jobs, stream source and sink, and checks
// -----------------------------------------------------------------------------
module channel_agent #(
    parameter CHANNEL = 0,
    parameter JOBS    = 30
) (
    input  wire        clock,
    input  wire        reset,
    input  wire [31:0] seed_base,

    output reg         start,
    output reg  [1:0]  mode,
    output reg  [20:0] address,
    output reg  [23:0] word_count,
    output reg  [31:0] row_count,
    output reg         abort,
    input  wire        busy,
    input  wire        done,
    input  wire [31:0] rows_written,

    input  wire        read_valid,
    output reg         read_ready,
    input  wire [63:0] read_data,
    input  wire [1:0]  read_slot_valid,
    input  wire        read_last,

    output reg         write_valid,
    input  wire        write_ready,
    output reg  [63:0] write_data,
    output reg  [1:0]  write_slot_valid,
    output reg         write_last,

    output reg         finished
);

    localparam REGION      = CHANNEL * 2048;
    localparam WRITE_BASE  = REGION + 1024;
    localparam MAX_WORDS   = 2048;
    // A read granted in the abort cycle returns by grant + 22, two cycles later
    // the channel is idle.
    localparam ABORT_BOUND = 30;

    integer errors = 0;
    integer seed;
    integer cycle = 0;

    always @(posedge clock)
        cycle <= cycle + 1;

    function [63:0] sentinel(input integer beat);
        sentinel = {32'h5e47_0000 + beat[15:0], 32'ha5a5_0000 ^ beat[15:0]};
    endfunction

    // -------------------------------------------------------------------------
    // Read stream sink
    // -------------------------------------------------------------------------

    reg         checking_read = 1'b0;
    integer     read_base, read_words, read_rows, read_index, ready_rate, last_take_cycle;
    reg         bytes_mode;
    reg  [63:0] expected_word;
    reg  [1:0]  expected_slots;

    always @(posedge clock) begin
        read_ready <= ($random(seed) & 127) < ready_rate;
        if (read_valid && read_ready) begin
            if (!checking_read) begin
                $display("ERROR: channel %0d read word outside a read job at %0t", CHANNEL, $time);
                errors = errors + 1;
            end else if (read_index >= read_words) begin
                $display("ERROR: channel %0d read word %0d of %0d at %0t", CHANNEL, read_index, read_words, $time);
                errors = errors + 1;
            end else begin
                expected_word  = tb_column_channel.memory.memory[4 * read_base + read_index];
                expected_slots = bytes_mode ? 2'b11 : {2 * read_index + 1 < read_rows, 2 * read_index < read_rows};
                if (read_data !== expected_word || read_slot_valid !== expected_slots ||
                    read_last !== (read_index == read_words - 1)) begin
                    $display("ERROR: channel %0d read word %0d: %h %b %b, expected %h %b %b at %0t", CHANNEL,
                             read_index, read_data, read_slot_valid, read_last, expected_word, expected_slots,
                             read_index == read_words - 1, $time);
                    errors = errors + 1;
                end
            end
            read_index      = read_index + 1;
            last_take_cycle = cycle;
        end
    end

    // -------------------------------------------------------------------------
    // Write stream source
    // -------------------------------------------------------------------------

    reg  [63:0] feed_data  [0:MAX_WORDS-1];
    reg  [1:0]  feed_slots [0:MAX_WORDS-1];
    reg  [31:0] packed_values [0:2*MAX_WORDS-1];
    integer     feed_count = 0, feed_index = 0, feed_rate = 100, rows_fed = 0, packed_count;
    reg         feeding = 1'b0;

    always @(posedge clock) begin
        if (write_valid && write_ready) begin
            rows_fed   = rows_fed + write_slot_valid[0] + write_slot_valid[1];
            feed_index = feed_index + 1;
        end
        if (!(write_valid && !write_ready)) begin
            if (feeding && feed_index < feed_count && ($random(seed) & 127) < feed_rate) begin
                write_valid      <= 1'b1;
                write_data       <= feed_data[feed_index];
                write_slot_valid <= feed_slots[feed_index];
                write_last       <= feed_index == feed_count - 1;
            end else begin
                write_valid <= 1'b0;
                write_data  <= 64'hx;
            end
        end
        if (!feeding)
            write_valid <= 1'b0;
    end

    // -------------------------------------------------------------------------
    // Job helpers
    // -------------------------------------------------------------------------

    integer abort_cycle, abort_seen, done_count, done_cycle, job, i, b, value_count, bursts;
    integer read_jobs = 0, byte_jobs = 0, write_jobs = 0, aborted_jobs = 0, start_cycle;
    integer byte_position, beat, beats_checked, first_blank;
    reg     aborted;
    reg [7:0] memory_byte, expected_byte;

    always @(posedge clock)
        if (done) begin
            done_count = done_count + 1;
            done_cycle = cycle;
        end

    task start_job(input [1:0] job_mode, input integer burst, input integer words, input integer rows);
        begin
            @(posedge clock);
            start      <= 1'b1;
            mode       <= job_mode;
            address    <= burst;
            word_count <= words;
            row_count  <= rows;
            @(posedge clock);
            start      <= 1'b0;
            mode       <= 2'bx;
            address    <= 21'hx;
            word_count <= 24'hx;
            row_count  <= 32'hx;
        end
    endtask

    // Wait for done, or after an abort for busy to fall
    task finish_job;
        begin
            aborted = 1'b0;
            while (busy || (!aborted && done_count == 0)) begin
                @(posedge clock);
                if (cycle == abort_cycle) begin
                    abort   <= 1'b1;
                    aborted = 1'b1;
                    abort_seen = cycle;
                end else begin
                    abort <= 1'b0;
                end
                if (aborted && cycle > abort_seen + ABORT_BOUND) begin
                    $display("ERROR: channel %0d still busy %0d cycles after abort", CHANNEL, ABORT_BOUND);
                    errors = errors + 1;
                    abort_seen = cycle;
                end
                if (cycle > abort_seen + 200000) begin
                    $display("ERROR: channel %0d job %0d hangs", CHANNEL, job);
                    errors = errors + 1;
                    $finish;
                end
            end
            @(posedge clock);
            abort <= 1'b0;
        end
    endtask

    task read_job(input bytes);
        begin
            bytes_mode = bytes;
            read_rows  = $random(seed) & 1023;
            if (($random(seed) & 7) == 0)
                read_rows = $random(seed) & 7;
            read_words = bytes ? 1 + ($random(seed) & 511) : (read_rows < 2 ? 1 : (read_rows + 1) / 2);
            bursts     = (read_words + 3) / 4;
            read_base  = REGION + ({$random(seed)} % (1024 - bursts));
            read_index = 0;
            ready_rate = (($random(seed) & 3) == 0) ? 6 : 40 + ($random(seed) & 87);
            done_count = 0;
            abort_seen = cycle;
            abort_cycle = (($random(seed) & 3) == 0) ? cycle + 3 + {$random(seed)} % (read_words * 4 + 40) : -1;
            checking_read = 1'b1;
            start_job(bytes ? 2'd1 : 2'd0, read_base, read_words == 1 && ($random(seed) & 1) ? 0 : read_words,
                      read_rows);
            finish_job;
            checking_read = 1'b0;
            read_jobs    = read_jobs + !bytes;
            byte_jobs    = byte_jobs + bytes;
            aborted_jobs = aborted_jobs + aborted;
            if (!aborted) begin
                if (read_index != read_words || done_count != 1 || done_cycle <= last_take_cycle) begin
                    $display("ERROR: channel %0d read job %0d: %0d of %0d words, %0d done pulses", CHANNEL, job,
                             read_index, read_words, done_count);
                    errors = errors + 1;
                end
            end
        end
    endtask

    task write_job;
        begin
            feed_count   = 1 + ($random(seed) & 255);
            if (($random(seed) & 7) == 0)
                feed_count = 1 + ($random(seed) & 3);
            packed_count = 0;
            b = $random(seed) & 3;
            for (i = 0; i < feed_count; i = i + 1) begin
                feed_data[i]  = {$random(seed), $random(seed)};
                feed_slots[i] = b == 0 ? 2'b11 : b == 1 ? 2'b00 : $random(seed);
                if (feed_slots[i][0]) begin packed_values[packed_count] = feed_data[i][31:0];  packed_count = packed_count + 1; end
                if (feed_slots[i][1]) begin packed_values[packed_count] = feed_data[i][63:32]; packed_count = packed_count + 1; end
            end
            bursts    = (packed_count + 7) / 8;
            read_base = WRITE_BASE + ({$random(seed)} % (1024 - bursts - 2));
            for (i = 4 * read_base; i < 4 * (read_base + bursts + 1); i = i + 1)
                tb_column_channel.memory.memory[i] = sentinel(i);
            feed_index = 0;
            rows_fed   = 0;
            feed_rate  = (($random(seed) & 3) == 0) ? 8 : 30 + ($random(seed) & 97);
            done_count = 0;
            abort_seen = cycle;
            abort_cycle = (($random(seed) & 3) == 0) ? cycle + 3 + {$random(seed)} % (feed_count * 3 + 40) : -1;
            feeding = 1'b1;
            start_job(2'd2, read_base, 0, 0);
            finish_job;
            feeding = 1'b0;
            @(posedge clock);
            write_jobs   = write_jobs + 1;
            aborted_jobs = aborted_jobs + aborted;

            // Exactly 4 x rows bytes, or after an abort whole bursts of a prefix
            first_blank = -1;
            for (b = 0; b < bursts + 1; b = b + 1) begin
                beats_checked = 0;
                for (beat = 0; beat < 4; beat = beat + 1)
                    if (tb_column_channel.memory.memory[4 * (read_base + b) + beat] === sentinel(4 * (read_base + b) + beat))
                        beats_checked = beats_checked + 1;
                if (beats_checked == 4 && first_blank < 0)
                    first_blank = b;
                for (byte_position = 32 * b; byte_position < 32 * b + 32; byte_position = byte_position + 1) begin
                    memory_byte = tb_column_channel.memory.memory[4 * read_base + byte_position / 8][8 * (byte_position % 8) +: 8];
                    if (byte_position < 4 * packed_count && (first_blank < 0 || b < first_blank))
                        expected_byte = packed_values[byte_position / 4][8 * (byte_position % 4) +: 8];
                    else
                        expected_byte = sentinel(4 * read_base + byte_position / 8) >> (8 * (byte_position % 8));
                    if (memory_byte !== expected_byte) begin
                        $display("ERROR: channel %0d write job %0d byte %0d of %0d is %h, expected %h (aborted %0d)",
                                 CHANNEL, job, byte_position, 4 * packed_count, memory_byte, expected_byte, aborted);
                        errors = errors + 1;
                        byte_position = 32 * b + 32;
                        b = bursts + 1;
                    end
                end
            end
            if (!aborted && (first_blank != bursts || rows_written != packed_count || done_count != 1)) begin
                $display("ERROR: channel %0d write job %0d: %0d bursts of %0d written, rows %0d of %0d, %0d done pulses",
                         CHANNEL, job, first_blank, bursts, rows_written, packed_count, done_count);
                errors = errors + 1;
            end
        end
    endtask

    // Alone on the memory port with no back-pressure, to measure the rates
    task throughput_check(output integer read_cycles, output integer write_cycles);
        begin
            abort_cycle = -1;
            ready_rate  = 128;
            read_rows   = 2048;
            read_words  = 1024;
            read_base   = REGION;
            read_index  = 0;
            bytes_mode  = 1'b0;
            done_count  = 0;
            checking_read = 1'b1;
            start_cycle = cycle;
            start_job(2'd0, read_base, read_words, read_rows);
            finish_job;
            checking_read = 1'b0;
            read_cycles = done_cycle - start_cycle;
            if (read_index != read_words || done_count != 1) begin
                $display("ERROR: channel %0d throughput read: %0d words", CHANNEL, read_index);
                errors = errors + 1;
            end

            feed_count = 1024;
            for (i = 0; i < feed_count; i = i + 1) begin
                feed_data[i]  = {$random(seed), $random(seed)};
                feed_slots[i] = 2'b11;
            end
            feed_index = 0;
            rows_fed   = 0;
            feed_rate  = 128;
            done_count = 0;
            feeding    = 1'b1;
            start_cycle = cycle;
            start_job(2'd2, WRITE_BASE, 0, 0);
            finish_job;
            feeding = 1'b0;
            @(posedge clock);
            write_cycles = done_cycle - start_cycle;
            if (rows_written != 2048 || done_count != 1) begin
                $display("ERROR: channel %0d throughput write: %0d rows", CHANNEL, rows_written);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        seed        = 0;
        start       = 1'b0;
        abort       = 1'b0;
        read_ready  = 1'b0;
        write_valid = 1'b0;
        finished    = 1'b0;
        ready_rate  = 100;
        abort_cycle = -1;
        #1;
        seed = seed_base * 97 + CHANNEL * 7919 + 1;
        wait (!reset);
        repeat (3 + CHANNEL) @(posedge clock);
        for (job = 0; job < JOBS; job = job + 1) begin
            case ($random(seed) & 3)
                0, 1:    read_job(1'b0);
                2:       read_job(1'b1);
                default: write_job;
            endcase
        end
        finished = 1'b1;
    end

endmodule

// -----------------------------------------------------------------------------
// Eight channels and the dispatcher port on one arbiter
// -----------------------------------------------------------------------------
module tb_column_channel;

    localparam CHANNELS = 8;

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #5 clock = ~clock;

    reg [31:0] seed_base = 1;

    wire [8:0]      mreq_valid, mreq_write, mreq_grant, mrdata_valid;
    wire [9*21-1:0] mreq_address;
    wire [9*64-1:0] mwdata;
    wire [9*8-1:0]  mwmask;
    wire [63:0]     mrdata;
    wire            mem_req_valid, mem_req_write, mem_rvalid;
    wire [20:0]     mem_req_address;
    wire [63:0]     mem_wdata, mem_rdata;
    wire [7:0]      mem_wmask;
    wire            reply_valid;
    wire [20:0]     reply_address;
    wire [3:0]      reply_requester;
    wire [7:0]      finished;

    sb_tile_memory_arbiter arbiter (
        .clock           (clock),
        .reset           (reset),
        .mreq_valid      (mreq_valid),
        .mreq_write      (mreq_write),
        .mreq_address    (mreq_address),
        .mreq_grant      (mreq_grant),
        .mwdata          (mwdata),
        .mwmask          (mwmask),
        .mrdata_valid    (mrdata_valid),
        .mrdata          (mrdata),
        .mem_req_valid   (mem_req_valid),
        .mem_req_write   (mem_req_write),
        .mem_req_address (mem_req_address),
        .mem_wdata       (mem_wdata),
        .mem_wmask       (mem_wmask),
        .mem_rvalid      (mem_rvalid),
        .mem_rdata       (mem_rdata),
        .reply_valid     (reply_valid),
        .reply_address   (reply_address),
        .reply_requester (reply_requester)
    );

    fabric_memory_model #(.LATENCY(16), .ADDRESS_BITS(14)) memory (
        .clock           (clock),
        .reset           (reset),
        .mem_req_valid   (mem_req_valid),
        .mem_req_write   (mem_req_write),
        .mem_req_address (mem_req_address),
        .mem_wdata       (mem_wdata),
        .mem_wmask       (mem_wmask),
        .mem_rvalid      (mem_rvalid),
        .mem_rdata       (mem_rdata)
    );

    genvar c;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : lane
            wire        start, abort, busy, done;
            wire [1:0]  mode;
            wire [20:0] address;
            wire [23:0] word_count;
            wire [31:0] row_count, rows_written;
            wire        read_valid, read_ready, read_last;
            wire [63:0] read_data;
            wire [1:0]  read_slot_valid;
            wire        write_valid, write_ready, write_last;
            wire [63:0] write_data;
            wire [1:0]  write_slot_valid;

            sb_column_channel channel (
                .clock            (clock),
                .reset            (reset),
                .start            (start),
                .mode             (mode),
                .address          (address),
                .word_count       (word_count),
                .row_count        (row_count),
                .abort            (abort),
                .busy             (busy),
                .done             (done),
                .rows_written     (rows_written),
                .mreq_valid       (mreq_valid[c]),
                .mreq_write       (mreq_write[c]),
                .mreq_address     (mreq_address[21*c +: 21]),
                .mreq_grant       (mreq_grant[c]),
                .mwdata           (mwdata[64*c +: 64]),
                .mwmask           (mwmask[8*c +: 8]),
                .mrdata_valid     (mrdata_valid[c]),
                .mrdata           (mrdata),
                .read_valid       (read_valid),
                .read_ready       (read_ready),
                .read_data        (read_data),
                .read_slot_valid  (read_slot_valid),
                .read_last        (read_last),
                .write_valid      (write_valid),
                .write_ready      (write_ready),
                .write_data       (write_data),
                .write_slot_valid (write_slot_valid),
                .write_last       (write_last)
            );

            channel_agent #(.CHANNEL(c)) agent (
                .clock            (clock),
                .reset            (reset),
                .seed_base        (seed_base),
                .start            (start),
                .mode             (mode),
                .address          (address),
                .word_count       (word_count),
                .row_count        (row_count),
                .abort            (abort),
                .busy             (busy),
                .done             (done),
                .rows_written     (rows_written),
                .read_valid       (read_valid),
                .read_ready       (read_ready),
                .read_data        (read_data),
                .read_slot_valid  (read_slot_valid),
                .read_last        (read_last),
                .write_valid      (write_valid),
                .write_ready      (write_ready),
                .write_data       (write_data),
                .write_slot_valid (write_slot_valid),
                .write_last       (write_last),
                .finished         (finished[c])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Dispatcher port: occasional reads into a region of its own
    // -------------------------------------------------------------------------

    reg        dispatcher_valid = 1'b0;
    reg [20:0] dispatcher_address = 21'd0;
    integer    dispatcher_seed = 5, dispatcher_beats = 0, dispatcher_reads = 0;
    integer    agent_errors = 0;

    assign mreq_valid[8]         = dispatcher_valid;
    assign mreq_write[8]         = 1'b0;
    assign mreq_address[8*21 +: 21] = dispatcher_address;
    assign mwdata[8*64 +: 64]    = 64'd0;
    assign mwmask[8*8 +: 8]      = 8'd0;

    always @(posedge clock) begin
        if (mrdata_valid[8]) begin
            dispatcher_beats = dispatcher_beats + 1;
            if (mrdata !== memory.memory[4 * (16000 + (dispatcher_beats - 1) / 4 % 64) + (dispatcher_beats - 1) % 4]) begin
                $display("ERROR: dispatcher beat %0d is %h at %0t", dispatcher_beats - 1, mrdata, $time);
                agent_errors = agent_errors + 1;
            end
        end
        if (dispatcher_valid && mreq_grant[8]) begin
            dispatcher_valid <= 1'b0;
            dispatcher_reads = dispatcher_reads + 1;
        end else if (!reset && finished != 8'hff && !dispatcher_valid && ($random(dispatcher_seed) & 63) == 0) begin
            dispatcher_valid   <= 1'b1;
            dispatcher_address <= 16000 + dispatcher_reads % 64;
        end
    end

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    integer total_errors, i, read_cycles, write_cycles, jobs_read = 0;

    initial begin
        if ($value$plusargs("seed=%d", seed_base))
            $display("seed %0d", seed_base);
        for (i = 0; i < 4 * 16384; i = i + 1)
            memory.memory[i] = {$random(dispatcher_seed), $random(dispatcher_seed)};
        repeat (4) @(posedge clock);
        reset = 1'b0;
        wait (finished == 8'hff);
        repeat (60) @(posedge clock);
        lane[0].agent.throughput_check(read_cycles, write_cycles);
        $display("channel 0 alone: 1,024 words read in %0d cycles, 1,024 words written in %0d cycles",
                 read_cycles, write_cycles);
        if (read_cycles > 1024 + 40 || write_cycles > 1024 + 40) begin
            $display("ERROR: a channel alone does not move one word per cycle");
            agent_errors = agent_errors + 1;
        end
        for (i = 0; i < CHANNELS; i = i + 1) begin
            jobs_read    = jobs_read + (i == 0 ? lane[0].agent.read_jobs : i == 1 ? lane[1].agent.read_jobs :
                           i == 2 ? lane[2].agent.read_jobs : i == 3 ? lane[3].agent.read_jobs :
                           i == 4 ? lane[4].agent.read_jobs : i == 5 ? lane[5].agent.read_jobs :
                           i == 6 ? lane[6].agent.read_jobs : lane[7].agent.read_jobs);
        end
        $display("jobs: %0d column reads, %0d byte reads, %0d writes, %0d aborted",
                 jobs_read,
                 lane[0].agent.byte_jobs + lane[1].agent.byte_jobs + lane[2].agent.byte_jobs + lane[3].agent.byte_jobs +
                 lane[4].agent.byte_jobs + lane[5].agent.byte_jobs + lane[6].agent.byte_jobs + lane[7].agent.byte_jobs,
                 lane[0].agent.write_jobs + lane[1].agent.write_jobs + lane[2].agent.write_jobs + lane[3].agent.write_jobs +
                 lane[4].agent.write_jobs + lane[5].agent.write_jobs + lane[6].agent.write_jobs + lane[7].agent.write_jobs,
                 lane[0].agent.aborted_jobs + lane[1].agent.aborted_jobs + lane[2].agent.aborted_jobs +
                 lane[3].agent.aborted_jobs + lane[4].agent.aborted_jobs + lane[5].agent.aborted_jobs +
                 lane[6].agent.aborted_jobs + lane[7].agent.aborted_jobs);
        total_errors = agent_errors + memory.errors +
                       lane[0].agent.errors + lane[1].agent.errors + lane[2].agent.errors + lane[3].agent.errors +
                       lane[4].agent.errors + lane[5].agent.errors + lane[6].agent.errors + lane[7].agent.errors;
        if (dispatcher_beats != 4 * dispatcher_reads) begin
            $display("ERROR: dispatcher got %0d beats for %0d reads", dispatcher_beats, dispatcher_reads);
            total_errors = total_errors + 1;
        end
        $display("memory reads %0d, writes %0d, dispatcher reads %0d, cycles %0d", memory.reads, memory.writes,
                 dispatcher_reads, memory.cycle);
        if (total_errors == 0)
            $display("PASS tb_column_channel");
        else
            $display("FAIL tb_column_channel: %0d errors", total_errors);
        $finish;
    end

endmodule
