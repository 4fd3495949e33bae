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

    output reg         config_write,
    output reg  [2:0]  config_index,
    output reg  [31:0] config_data,
    output reg         start,
    output reg         abort,
    output reg         free,
    input  wire        busy,
    input  wire        finished,
    input  wire [31:0] rows_written,

    input  wire        mreq_valid,
    input  wire        mreq_write,
    input  wire        mreq_grant,
    input  wire        mrdata_valid,
    input  wire [7:0]  mwmask,

    input  wire        read_valid,
    output reg         read_ready,
    input  wire [63:0] read_data,
    input  wire [1:0]  read_slot_valid,
    input  wire        read_last,

    output wire        write_valid,
    output reg  [63:0] write_data,
    output reg  [1:0]  write_slot_valid,
    output reg         write_last,
    input  wire        write_almost_full,

    output reg         done_all
);

    // 1,000 bursts to read and 1,000 to write, below the dispatcher's region
    localparam REGION     = CHANNEL * 2000;
    localparam WRITE_BASE = REGION + 1000;
    localparam MAX_WORDS  = 2048;
    // The dispatcher frees a drained unit L + 8 cycles after the abort
    localparam DRAIN_WAIT = 24;
    // Read limit: words requested and not yet taken, in the buffer, its output
    // register or still owed by memory
    localparam READ_ROOM  = 513;
    // Values held by the write side: input register, pending value, buffer and
    // the beat being written
    localparam WRITE_ROOM = 2 + 1 + 2 * 512 + 2;

    integer errors = 0;
    integer seed;
    integer cycle = 0;

    always @(posedge clock)
        cycle <= cycle + 1;

    function [63:0] sentinel(input integer beat);
        sentinel = {32'h5e47_0000 + beat[15:0], 32'ha5a5_0000 ^ beat[15:0]};
    endfunction

    // -------------------------------------------------------------------------
    // Memory port watch: grants after an abort, beats after a free
    // -------------------------------------------------------------------------

    integer read_grants = 0, write_grants = 0, beats_in = 0, last_write_grant = -1, beats_due = 0;
    integer values_written = 0;
    integer abort_cycle = -1, free_cycle = -1, start_cycle_seen = -1;
    integer words_requested, read_words;

    // Write beat k goes out in grant + 1 + k
    always @(posedge clock) begin
        if (beats_due > 0) begin
            values_written = values_written + (mwmask[0] ? 1 : 0) + (mwmask[4] ? 1 : 0);
            beats_due = beats_due - 1;
        end
        if (mreq_valid && mreq_grant) begin
            if (mreq_write) begin
                write_grants     = write_grants + 1;
                last_write_grant = cycle;
                beats_due        = 4;
            end else begin
                read_grants = read_grants + 1;
            end
            if (abort_cycle >= 0 && cycle > abort_cycle) begin
                $display("ERROR: channel %0d granted %0d cycles after abort at %0t", CHANNEL,
                         cycle - abort_cycle, $time);
                errors = errors + 1;
            end
        end
        if (mrdata_valid) begin
            beats_in = beats_in + 1;
            if (!busy) begin
                $display("ERROR: channel %0d read beat after free at %0t", CHANNEL, $time);
                errors = errors + 1;
            end
        end
        if (mreq_valid && !busy) begin
            $display("ERROR: channel %0d requests while idle at %0t", CHANNEL, $time);
            errors = errors + 1;
        end
    end

    // -------------------------------------------------------------------------
    // Read stream sink
    // -------------------------------------------------------------------------

    reg         checking_read = 1'b0;
    integer     read_base, read_rows, read_index, ready_rate, last_take_cycle, most_held = 0;
    integer     read_held = 0;
    reg         bytes_mode;
    reg  [63:0] expected_word;
    reg  [1:0]  expected_slots;

    // A long read stalls its consumer until the channel is at its read limit
    integer     stall_until = 0;

    always @(posedge clock) begin
        read_ready <= ($random(seed) & 127) < ready_rate && !(cycle < stall_until && read_held < 500);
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
        if (checking_read) begin
            words_requested = 4 * read_grants < read_words ? 4 * read_grants : read_words;
            read_held = words_requested - read_index;
            if (read_held > most_held)
                most_held = read_held;
            if (read_held > READ_ROOM) begin
                $display("ERROR: channel %0d holds or is owed %0d words at %0t", CHANNEL, read_held, $time);
                errors = errors + 1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Write stream source
    // -------------------------------------------------------------------------
    // The crossbar offers an engine's word until it is taken, and takes it in
    // any cycle in which the registered almost-full flag is low.

    reg  [63:0] feed_data  [0:MAX_WORDS-1];
    reg  [1:0]  feed_slots [0:MAX_WORDS-1];
    reg  [31:0] packed_values [0:2*MAX_WORDS-1];
    integer     feed_count = 0, feed_index = 0, feed_rate = 100, rows_fed = 0, packed_count;
    integer     write_held, most_written_held = 0, almost_full_cycles = 0;
    reg         feeding = 1'b0;
    reg         offer = 1'b0;

    assign write_valid = offer && !write_almost_full;

    always @(posedge clock) begin
        if (write_valid) begin
            rows_fed   = rows_fed + write_slot_valid[0] + write_slot_valid[1];
            feed_index = feed_index + 1;
        end
        if (!offer || write_valid) begin
            if (feeding && feed_index < feed_count && ($random(seed) & 127) < feed_rate) begin
                offer            <= 1'b1;
                write_data       <= feed_data[feed_index];
                write_slot_valid <= feed_slots[feed_index];
                write_last       <= feed_index == feed_count - 1;
            end else begin
                offer      <= 1'b0;
                write_data <= 64'hx;
            end
        end
        if (!feeding)
            offer <= 1'b0;

        if (feeding) begin
            almost_full_cycles = almost_full_cycles + write_almost_full;
            write_held = rows_fed - values_written;
            if (write_held > most_written_held)
                most_written_held = write_held;
            if (write_held > WRITE_ROOM) begin
                $display("ERROR: channel %0d holds %0d values at %0t", CHANNEL, write_held, $time);
                errors = errors + 1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Job helpers
    // -------------------------------------------------------------------------

    integer finish_cycle, job, i, b, bursts, hold, slot_pattern, job_almost_full;
    integer read_jobs = 0, byte_jobs = 0, write_jobs = 0, aborted_jobs = 0, long_write_jobs = 0, long_read_jobs = 0;
    integer byte_position, beat, beats_checked, first_blank, start_cycle, planned_abort;
    reg     aborted, mismatch;
    reg [7:0]  memory_byte, expected_byte;
    reg [31:0] held_rows;

    task quiet_bus;
        begin
            config_write <= 1'b0;
            config_index <= $random(seed);
            config_data  <= $random(seed);
        end
    endtask

    // Words 0 to 3 in random order over the configuration bus, then start
    task start_job(input [1:0] job_mode, input integer burst, input integer words, input integer rows);
        integer k, pick, swap;
        integer order [0:3];
        begin
            for (k = 0; k < 4; k = k + 1)
                order[k] = k;
            for (k = 3; k > 0; k = k - 1) begin
                pick = {$random(seed)} % (k + 1);
                swap = order[k]; order[k] = order[pick]; order[pick] = swap;
            end
            for (k = 0; k < 4; k = k + 1) begin
                @(posedge clock);
                config_write <= 1'b1;
                config_index <= order[k];
                case (order[k])
                    0:       config_data <= {$random(seed)} & 32'hffff_fffc | job_mode;
                    1:       config_data <= {$random(seed)} & 32'hffe0_0000 | burst;
                    2:       config_data <= {$random(seed)} & 32'hff00_0000 | words;
                    default: config_data <= rows;
                endcase
                if ($random(seed) & 1) begin
                    @(posedge clock);
                    quiet_bus;
                end
            end
            @(posedge clock);
            quiet_bus;
            start       <= 1'b1;
            start_cycle_seen = cycle;
            abort_cycle = -1;
            @(posedge clock);
            start <= 1'b0;
            @(negedge clock);
            if (rows_written !== 32'd0 && job_mode == 2'd2) begin
                $display("ERROR: channel %0d rows_written %0d after a write start", CHANNEL, rows_written);
                errors = errors + 1;
            end
        end
    endtask

    // Run to finished, or abort at planned_abort and free after the drain wait
    task finish_job;
        begin
            aborted = 1'b0;
            finish_cycle = -1;
            while (!aborted && !finished) begin
                @(posedge clock);
                // The engine feeding a write channel is aborted with it, so at
                // most the word on offer still arrives
                if (cycle == planned_abort) begin
                    abort   <= 1'b1;
                    aborted = 1'b1;
                    abort_cycle = cycle + 1;
                    feeding = 1'b0;
                end
                if (!busy) begin
                    $display("ERROR: channel %0d busy low before free at %0t", CHANNEL, $time);
                    errors = errors + 1;
                end
                if (cycle > start_cycle_seen + 200000) begin
                    $display("ERROR: channel %0d job %0d hangs", CHANNEL, job);
                    errors = errors + 1;
                    $finish;
                end
            end
            if (aborted) begin
                repeat (DRAIN_WAIT + {$random(seed)} % 8) begin
                    @(posedge clock);
                    if (!busy) begin
                        $display("ERROR: channel %0d busy low during the drain at %0t", CHANNEL, $time);
                        errors = errors + 1;
                    end
                end
            end else begin
                finish_cycle = cycle;
                // Held until free, with rows_written
                held_rows = rows_written;
                hold = {$random(seed)} % 12;
                // Finished rises with the grant of the last burst, whose beats
                // follow for four cycles. The dispatcher's status write needs a
                // grant of its own, at least four cycles later, before it frees.
                if (feed_count > 0 && hold < 4 && checking_read == 1'b0)
                    hold = 4;
                repeat (hold) begin
                    @(posedge clock);
                    if (!finished || !busy || rows_written !== held_rows) begin
                        $display("ERROR: channel %0d finished, busy or rows_written not held at %0t", CHANNEL, $time);
                        errors = errors + 1;
                    end
                end
            end
            free <= 1'b1;
            if ($random(seed) & 1)
                abort <= 1'b0;
            @(posedge clock);
            free  <= 1'b0;
            abort <= 1'b0;
            free_cycle = cycle;
            held_rows = rows_written;
            @(negedge clock);
            if (busy || finished) begin
                $display("ERROR: channel %0d not idle after free at %0t", CHANNEL, $time);
                errors = errors + 1;
            end
            repeat (1 + {$random(seed)} % 3) @(posedge clock);
            if (rows_written !== held_rows) begin
                $display("ERROR: channel %0d rows_written changed after free at %0t", CHANNEL, $time);
                errors = errors + 1;
            end
        end
    endtask

    task read_job(input bytes);
        begin
            bytes_mode = bytes;
            read_rows  = $random(seed) & 1023;
            if (($random(seed) & 7) == 0)
                read_rows = $random(seed) & 7;
            stall_until = 0;
            if (($random(seed) & 7) == 0) begin
                read_rows   = 1200 + {$random(seed)} % 2800;
                stall_until = cycle + 8000;
                long_read_jobs = long_read_jobs + 1;
            end
            read_words = bytes ? 1 + ($random(seed) & 511) : (read_rows < 2 ? 1 : (read_rows + 1) / 2);
            if (bytes && stall_until > 0)
                read_words = 600 + {$random(seed)} % 1400;
            bursts     = (read_words + 3) / 4;
            read_base  = REGION + ({$random(seed)} % (1000 - bursts));
            read_index = 0;
            read_grants = 0;
            ready_rate = (($random(seed) & 3) == 0) ? 6 : 40 + ($random(seed) & 87);
            planned_abort = (($random(seed) & 3) == 0) ? cycle + 10 + {$random(seed)} % (read_words * 4 + 40) : -1;
            checking_read = 1'b1;
            start_job(bytes ? 2'd1 : 2'd0, read_base, read_words == 1 && ($random(seed) & 1) ? 0 : read_words,
                      read_rows);
            finish_job;
            checking_read = 1'b0;
            read_jobs    = read_jobs + !bytes;
            byte_jobs    = byte_jobs + bytes;
            aborted_jobs = aborted_jobs + aborted;
            // Finished once the last word has been taken
            if (!aborted) begin
                if (read_index != read_words || finish_cycle <= last_take_cycle || finish_cycle > last_take_cycle + 2) begin
                    $display("ERROR: channel %0d read job %0d: %0d of %0d words, finished %0d cycles after the last",
                             CHANNEL, job, read_index, read_words, finish_cycle - last_take_cycle);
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
            // Long streams fill the buffer and raise the almost-full flag
            if (($random(seed) & 7) == 0) begin
                feed_count = 700 + ($random(seed) & 1023);
                long_write_jobs = long_write_jobs + 1;
            end
            packed_count = 0;
            slot_pattern = $random(seed) & 3;
            for (i = 0; i < feed_count; i = i + 1) begin
                feed_data[i]  = {$random(seed), $random(seed)};
                feed_slots[i] = slot_pattern == 0 ? 2'b11 : slot_pattern == 1 ? 2'b00 : $random(seed);
                if (feed_slots[i][0]) begin packed_values[packed_count] = feed_data[i][31:0];  packed_count = packed_count + 1; end
                if (feed_slots[i][1]) begin packed_values[packed_count] = feed_data[i][63:32]; packed_count = packed_count + 1; end
            end
            bursts    = (packed_count + 7) / 8;
            read_base = WRITE_BASE + ({$random(seed)} % (1000 - bursts - 2));
            for (i = 4 * read_base; i < 4 * (read_base + bursts + 1); i = i + 1)
                tb_column_channel.memory.memory[i] = sentinel(i);
            feed_index = 0;
            rows_fed   = 0;
            values_written = 0;
            write_grants = 0;
            last_write_grant = -1;
            feed_rate  = (($random(seed) & 3) == 0) ? 8 : 30 + ($random(seed) & 97);
            if (feed_count >= 700)
                feed_rate = 128;
            planned_abort = (($random(seed) & 3) == 0) ? cycle + 10 + {$random(seed)} % (feed_count * 3 + 40) : -1;
            feeding = 1'b1;
            job_almost_full = almost_full_cycles;
            start_job(2'd2, read_base, 0, 0);
            finish_job;
            feeding = 1'b0;
            @(posedge clock);
            write_jobs   = write_jobs + 1;
            aborted_jobs = aborted_jobs + aborted;

            // Exactly 4 x rows bytes, or after an abort whole bursts of a prefix
            first_blank = -1;
            mismatch    = 1'b0;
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
                    if (memory_byte !== expected_byte && !mismatch) begin
                        $display("ERROR: channel %0d write job %0d byte %0d of %0d is %h, expected %h (aborted %0d)",
                                 CHANNEL, job, byte_position, 4 * packed_count, memory_byte, expected_byte, aborted);
                        $display("    %0d words fed at rate %0d/128, slot pattern %0d, %0d almost-full cycles",
                                 feed_count, feed_rate, slot_pattern, almost_full_cycles - job_almost_full);
                        errors = errors + 1;
                        mismatch = 1'b1;
                    end
                end
            end
            // Finished once the last burst has been granted
            if (!aborted && (first_blank != bursts || rows_written != packed_count || write_grants != bursts ||
                             (bursts > 0 && (finish_cycle <= last_write_grant || finish_cycle > last_write_grant + 2)))) begin
                $display("ERROR: channel %0d write job %0d: %0d bursts of %0d written, %0d granted, rows %0d of %0d, finished %0d cycles after the last grant",
                         CHANNEL, job, first_blank, bursts, write_grants, rows_written, packed_count,
                         finish_cycle - last_write_grant);
                $display("    %0d words fed at rate %0d/128, slot pattern %0d", feed_count, feed_rate, slot_pattern);
                errors = errors + 1;
            end
        end
    endtask

    // Alone on the memory port with no back-pressure, to measure the rates
    task throughput_check(output integer read_cycles, output integer write_cycles);
        begin
            planned_abort = -1;
            ready_rate  = 128;
            read_rows   = 2048;
            read_words  = 1024;
            read_base   = REGION;
            read_index  = 0;
            read_grants = 0;
            bytes_mode  = 1'b0;
            checking_read = 1'b1;
            start_cycle = cycle;
            start_job(2'd0, read_base, read_words, read_rows);
            finish_job;
            checking_read = 1'b0;
            read_cycles = finish_cycle - start_cycle;
            if (read_index != read_words) begin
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
            values_written = 0;
            feed_rate  = 128;
            feeding    = 1'b1;
            start_cycle = cycle;
            start_job(2'd2, WRITE_BASE, 0, 0);
            finish_job;
            feeding = 1'b0;
            @(posedge clock);
            write_cycles = finish_cycle - start_cycle;
            if (rows_written != 2048) begin
                $display("ERROR: channel %0d throughput write: %0d rows", CHANNEL, rows_written);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        seed         = 0;
        config_write = 1'b0;
        config_index = 3'd0;
        config_data  = 32'd0;
        start        = 1'b0;
        abort        = 1'b0;
        free         = 1'b0;
        read_ready   = 1'b0;
        done_all     = 1'b0;
        ready_rate   = 100;
        read_words   = 0;
        planned_abort = -1;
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
        done_all = 1'b1;
    end

endmodule

// -----------------------------------------------------------------------------
// Read data and the almost-full flag change only at clock edges
// -----------------------------------------------------------------------------
module channel_register_check (
    input  wire        clock,
    input  wire        armed,
    input  wire [64:0] outputs,
    output reg  [31:0] errors
);

    time edge_time;

    initial begin
        errors    = 32'd0;
        edge_time = 0;
    end

    always @(posedge clock)
        edge_time = $time;

    always @(outputs)
        if (armed && $time != edge_time) begin
            if (errors < 5)
                $display("ERROR: %m read data or almost-full changed between clock edges at %0t", $time);
            errors = errors + 1;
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
    wire [7:0]      agent_done;
    wire [31:0]     register_errors [0:CHANNELS-1];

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
            wire        config_write, start, abort, free, busy, finished;
            wire [2:0]  config_index;
            wire [31:0] config_data, rows_written;
            wire        read_valid, read_ready, read_last;
            wire [63:0] read_data;
            wire [1:0]  read_slot_valid;
            wire        write_valid, write_last, write_almost_full;
            wire [63:0] write_data;
            wire [1:0]  write_slot_valid;

            // Inputs reach the channel 1 ns after the edge
            wire [38:0] control_late;
            wire [68:0] stream_late;
            assign #1 control_late = {config_write, config_index, config_data, start, abort, free};
            assign #1 stream_late  = {read_ready, write_valid, write_last, write_slot_valid, write_data};

            sb_column_channel channel (
                .clock             (clock),
                .reset             (reset),
                .config_write      (control_late[38]),
                .config_index      (control_late[37:35]),
                .config_data       (control_late[34:3]),
                .start             (control_late[2]),
                .abort             (control_late[1]),
                .free              (control_late[0]),
                .busy              (busy),
                .finished          (finished),
                .rows_written      (rows_written),
                .mreq_valid        (mreq_valid[c]),
                .mreq_write        (mreq_write[c]),
                .mreq_address      (mreq_address[21*c +: 21]),
                .mreq_grant        (mreq_grant[c]),
                .mwdata            (mwdata[64*c +: 64]),
                .mwmask            (mwmask[8*c +: 8]),
                .mrdata_valid      (mrdata_valid[c]),
                .mrdata            (mrdata),
                .read_valid        (read_valid),
                .read_ready        (stream_late[68]),
                .read_data         (read_data),
                .read_slot_valid   (read_slot_valid),
                .read_last         (read_last),
                .write_valid       (stream_late[67]),
                .write_data        (stream_late[63:0]),
                .write_slot_valid  (stream_late[65:64]),
                .write_last        (stream_late[66]),
                .write_almost_full (write_almost_full)
            );

            channel_register_check output_registers (
                .clock   (clock),
                .armed   (!reset),
                .outputs ({write_almost_full, read_data}),
                .errors  (register_errors[c])
            );

            channel_agent #(.CHANNEL(c)) agent (
                .clock             (clock),
                .reset             (reset),
                .seed_base         (seed_base),
                .config_write      (config_write),
                .config_index      (config_index),
                .config_data       (config_data),
                .start             (start),
                .abort             (abort),
                .free              (free),
                .busy              (busy),
                .finished          (finished),
                .rows_written      (rows_written),
                .mreq_valid        (mreq_valid[c]),
                .mreq_write        (mreq_write[c]),
                .mreq_grant        (mreq_grant[c]),
                .mrdata_valid      (mrdata_valid[c]),
                .mwmask            (mwmask[8*c +: 8]),
                .read_valid        (read_valid),
                .read_ready        (read_ready),
                .read_data         (read_data),
                .read_slot_valid   (read_slot_valid),
                .read_last         (read_last),
                .write_valid       (write_valid),
                .write_data        (write_data),
                .write_slot_valid  (write_slot_valid),
                .write_last        (write_last),
                .write_almost_full (write_almost_full),
                .done_all          (agent_done[c])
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
        end else if (!reset && agent_done != 8'hff && !dispatcher_valid && ($random(dispatcher_seed) & 63) == 0) begin
            dispatcher_valid   <= 1'b1;
            dispatcher_address <= 16000 + dispatcher_reads % 64;
        end
    end

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    integer total_errors, i, read_cycles, write_cycles;
    integer jobs_read = 0, jobs_bytes = 0, jobs_written = 0, jobs_long = 0, jobs_aborted = 0, jobs_long_read = 0;
    integer most_read_held = 0, most_write_held = 0, almost_full_cycles = 0;

    initial begin
        if ($value$plusargs("seed=%d", seed_base))
            $display("seed %0d", seed_base);
        for (i = 0; i < 4 * 16384; i = i + 1)
            memory.memory[i] = {$random(dispatcher_seed), $random(dispatcher_seed)};
        repeat (4) @(posedge clock);
        reset = 1'b0;
        wait (agent_done == 8'hff);
        repeat (60) @(posedge clock);
        lane[0].agent.throughput_check(read_cycles, write_cycles);
        $display("channel 0 alone: 1,024 words read in %0d cycles, 1,024 words written in %0d cycles",
                 read_cycles, write_cycles);
        if (read_cycles > 1024 + 40 || write_cycles > 1024 + 40) begin
            $display("ERROR: a channel alone does not move one word per cycle");
            agent_errors = agent_errors + 1;
        end

        total_errors = agent_errors + memory.errors;
        `define CHANNEL_SUM(lane_index) \
            jobs_read    = jobs_read    + lane[lane_index].agent.read_jobs; \
            jobs_bytes   = jobs_bytes   + lane[lane_index].agent.byte_jobs; \
            jobs_written = jobs_written + lane[lane_index].agent.write_jobs; \
            jobs_long    = jobs_long    + lane[lane_index].agent.long_write_jobs; \
            jobs_long_read = jobs_long_read + lane[lane_index].agent.long_read_jobs; \
            jobs_aborted = jobs_aborted + lane[lane_index].agent.aborted_jobs; \
            almost_full_cycles = almost_full_cycles + lane[lane_index].agent.almost_full_cycles; \
            if (lane[lane_index].agent.most_held > most_read_held) most_read_held = lane[lane_index].agent.most_held; \
            if (lane[lane_index].agent.most_written_held > most_write_held) \
                most_write_held = lane[lane_index].agent.most_written_held; \
            total_errors = total_errors + lane[lane_index].agent.errors + register_errors[lane_index];
        `CHANNEL_SUM(0)
        `CHANNEL_SUM(1)
        `CHANNEL_SUM(2)
        `CHANNEL_SUM(3)
        `CHANNEL_SUM(4)
        `CHANNEL_SUM(5)
        `CHANNEL_SUM(6)
        `CHANNEL_SUM(7)
        `undef CHANNEL_SUM
        $display("jobs: %0d column reads, %0d byte reads, %0d long reads, %0d writes, %0d long writes, %0d aborted",
                 jobs_read, jobs_bytes, jobs_long_read, jobs_written, jobs_long, jobs_aborted);
        $display("memory held by a channel: %0d words of a read, %0d values of a write, %0d almost-full cycles",
                 most_read_held, most_write_held, almost_full_cycles);
        if (almost_full_cycles == 0 || most_read_held < 500) begin
            $display("ERROR: no write channel raised its almost-full flag or no read channel reached its read limit");
            total_errors = total_errors + 1;
        end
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
