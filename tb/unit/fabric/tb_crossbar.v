// =============================================================================
// tb_crossbar.v  Self-checking testbench for the crossbar, pipes and channels
// =============================================================================
`timescale 1ns/1ps

module tb_crossbar;

    `include "sb_crossbar_table.vh"

    localparam ENGINES    = 22;
    localparam PORTS      = 36;
    localparam OUTPUTS    = 18;
    localparam SOURCES    = 16;
    localparam PRODUCERS  = 8 + OUTPUTS;
    localparam SLOTS      = 8;
    localparam MAXW       = 4096;
    localparam NONE       = -1;
    // Words a port or a pipe may hold: stage and skid register, or input
    // register, 512-word memory and head register
    localparam PORT_BOUND = 2;
    localparam PIPE_BOUND = 514;
    // The dispatcher's drain wait, L + 8 cycles
    localparam DRAIN_WAIT = 24;
    // Channel roles
    localparam FREE = 0, READ = 1, WRITE = 2;

    reg clock = 1'b0;
    reg reset = 1'b0;
    always #5 clock = ~clock;
    initial #1 reset = 1'b1;

    // -------------------------------------------------------------------------
    // Configuration bus and unit lines
    // -------------------------------------------------------------------------

    reg         route_write = 1'b0;
    reg         config_write = 1'b0;
    reg  [4:0]  config_unit = 5'd0;
    reg  [2:0]  config_index = 3'd0;
    reg  [31:0] config_data = 32'd0;
    reg  [7:0]  channel_start = 8'd0, channel_abort = 8'd0, channel_free = 8'd0;
    reg  [15:0] flush_sources = 16'd0;
    reg  [21:0] flush_engines = 22'd0;
    reg  [7:0]  flush_pipes = 8'd0;

    // -------------------------------------------------------------------------
    // Crossbar
    // -------------------------------------------------------------------------

    wire [7:0]       channel_valid, channel_ready, channel_last;
    wire [8*64-1:0]  channel_data;
    wire [8*2-1:0]   channel_slot_valid;
    reg  [17:0]      engine_valid = 18'd0;
    wire [17:0]      engine_ready;
    reg  [18*64-1:0] engine_data = 0;
    reg  [18*2-1:0]  engine_slot_valid = 0;
    reg  [17:0]      engine_last = 18'd0;
    wire [35:0]      port_valid, port_last, port_ready;
    reg  [35:0]      port_take = 36'd0;
    wire [36*64-1:0] port_data;
    wire [36*2-1:0]  port_slot_valid;
    wire [7:0]       write_valid, write_last, write_almost_full;
    wire [8*64-1:0]  write_data;
    wire [8*2-1:0]   write_slot_valid;
    wire [15:0]      handshake_moved, handshake_stalled;

    sb_crossbar dut (
        .clock              (clock),
        .reset              (reset),
        .route_write        (route_write),
        .config_unit        (config_unit),
        .config_data        (config_data[6:0]),
        .flush_sources      (flush_sources),
        .flush_engines      (flush_engines),
        .flush_pipes        (flush_pipes),
        .channel_valid      (channel_valid),
        .channel_ready      (channel_ready),
        .channel_data       (channel_data),
        .channel_slot_valid (channel_slot_valid),
        .channel_last       (channel_last),
        .engine_valid       (engine_valid),
        .engine_ready       (engine_ready),
        .engine_data        (engine_data),
        .engine_slot_valid  (engine_slot_valid),
        .engine_last        (engine_last),
        .port_valid         (port_valid),
        .port_ready         (port_ready),
        .port_data          (port_data),
        .port_slot_valid    (port_slot_valid),
        .port_last          (port_last),
        .write_valid        (write_valid),
        .write_data         (write_data),
        .write_slot_valid   (write_slot_valid),
        .write_last         (write_last),
        .write_almost_full  (write_almost_full),
        .handshake_moved    (handshake_moved),
        .handshake_stalled  (handshake_stalled)
    );

    // -------------------------------------------------------------------------
    // Channels, each on a memory port of its own
    // -------------------------------------------------------------------------

    wire [7:0]      channel_busy, channel_finished;
    wire [8*32-1:0] channel_rows;
    wire [7:0]      beat_valid;
    wire [8*64-1:0] beat_data;
    wire [8*8-1:0]  beat_mask;
    wire [8*23-1:0] beat_index;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : lane
            wire        mreq_valid, mreq_write, mreq_grant, mrdata_valid;
            wire [20:0] mreq_address;
            wire [63:0] mwdata, mrdata;
            wire [7:0]  mwmask;

            sb_column_channel channel (
                .clock             (clock),
                .reset             (reset),
                .config_write      (config_write && config_unit == 22 + g),
                .config_index      (config_index),
                .config_data       (config_data),
                .start             (channel_start[g]),
                .abort             (channel_abort[g]),
                .free              (channel_free[g]),
                .busy              (channel_busy[g]),
                .finished          (channel_finished[g]),
                .rows_written      (channel_rows[32*g +: 32]),
                .mreq_valid        (mreq_valid),
                .mreq_write        (mreq_write),
                .mreq_address      (mreq_address),
                .mreq_grant        (mreq_grant),
                .mwdata            (mwdata),
                .mwmask            (mwmask),
                .mrdata_valid      (mrdata_valid),
                .mrdata            (mrdata),
                .read_valid        (channel_valid[g]),
                .read_ready        (channel_ready[g]),
                .read_data         (channel_data[64*g +: 64]),
                .read_slot_valid   (channel_slot_valid[2*g +: 2]),
                .read_last         (channel_last[g]),
                .write_valid       (write_valid[g]),
                .write_data        (write_data[64*g +: 64]),
                .write_slot_valid  (write_slot_valid[2*g +: 2]),
                .write_last        (write_last[g]),
                .write_almost_full (write_almost_full[g])
            );

            crossbar_memory_port #(.CHANNEL(g)) memory (
                .clock        (clock),
                .reset        (reset),
                .mreq_valid   (mreq_valid),
                .mreq_write   (mreq_write),
                .mreq_address (mreq_address),
                .mreq_grant   (mreq_grant),
                .mwdata       (mwdata),
                .mwmask       (mwmask),
                .mrdata_valid (mrdata_valid),
                .mrdata       (mrdata),
                .beat_valid   (beat_valid[g]),
                .beat_data    (beat_data[64*g +: 64]),
                .beat_mask    (beat_mask[8*g +: 8]),
                .beat_index   (beat_index[23*g +: 23])
            );
        end
    endgenerate

    function integer lane_granted(input integer channel);
        case (channel)
            0: lane_granted = lane[0].memory.grants;
            1: lane_granted = lane[1].memory.grants;
            2: lane_granted = lane[2].memory.grants;
            3: lane_granted = lane[3].memory.grants;
            4: lane_granted = lane[4].memory.grants;
            5: lane_granted = lane[5].memory.grants;
            6: lane_granted = lane[6].memory.grants;
            default: lane_granted = lane[7].memory.grants;
        endcase
    endfunction

    task set_memory_policy(input integer channel, input integer mode, input integer rate, input integer period);
        begin
            case (channel)
                0: begin lane[0].memory.mode = mode; lane[0].memory.rate = rate; lane[0].memory.period = period; end
                1: begin lane[1].memory.mode = mode; lane[1].memory.rate = rate; lane[1].memory.period = period; end
                2: begin lane[2].memory.mode = mode; lane[2].memory.rate = rate; lane[2].memory.period = period; end
                3: begin lane[3].memory.mode = mode; lane[3].memory.rate = rate; lane[3].memory.period = period; end
                4: begin lane[4].memory.mode = mode; lane[4].memory.rate = rate; lane[4].memory.period = period; end
                5: begin lane[5].memory.mode = mode; lane[5].memory.rate = rate; lane[5].memory.period = period; end
                6: begin lane[6].memory.mode = mode; lane[6].memory.rate = rate; lane[6].memory.period = period; end
                default: begin lane[7].memory.mode = mode; lane[7].memory.rate = rate; lane[7].memory.period = period; end
            endcase
        end
    endtask

    // -------------------------------------------------------------------------
    // Connection table and numbering
    // -------------------------------------------------------------------------

    function integer table_entry(input integer which, input integer index);
        reg [3:0] value;
        begin
            case (which)
                0: value = PORT0_CHANNEL[4*index +: 4];
                1: value = PORT0_PIPE[4*index +: 4];
                2: value = PORT1_CHANNEL[4*index +: 4];
                3: value = PORT1_PIPE[4*index +: 4];
                4: value = OUTPUT_PIPE_A[4*index +: 4];
                5: value = OUTPUT_PIPE_B[4*index +: 4];
                default: value = OUTPUT_CHANNEL[4*index +: 4];
            endcase
            table_entry = (value == 4'hf) ? NONE : value;
        end
    endfunction

    function integer port_channel(input integer engine, input integer number);
        port_channel = (engine >= 14 && number == 1) ? NONE : table_entry(number ? 2 : 0, engine);
    endfunction

    function integer port_pipe(input integer engine, input integer number);
        port_pipe = (engine >= 14 && number == 1) ? NONE : table_entry(number ? 3 : 1, engine);
    endfunction

    // Connection k of an engine: 0 and 1 port 0 channel and pipe, 2 and 3
    // port 1 channel and pipe, 4 to 6 output pipe A, pipe B and channel
    function pipe_read(input integer pipe);
        integer engine;
        begin
            pipe_read = 1'b0;
            for (engine = 0; engine < ENGINES; engine = engine + 1)
                if (port_pipe(engine, 0) == pipe || port_pipe(engine, 1) == pipe)
                    pipe_read = 1'b1;
        end
    endfunction

    function pipe_fed(input integer pipe, input integer reader);
        integer out;
        begin
            pipe_fed = 1'b0;
            for (out = 0; out < OUTPUTS; out = out + 1)
                if (engine_of_output(out) != reader && (table_entry(4, out) == pipe || table_entry(5, out) == pipe))
                    pipe_fed = 1'b1;
        end
    endfunction

    function integer connection_target(input integer engine, input integer k);
        connection_target =
            k == 0 ? port_channel(engine, 0) : k == 1 ? port_pipe(engine, 0) : k == 2 ? port_channel(engine, 1) :
            k == 3 ? port_pipe(engine, 1) : output_of(engine) == NONE ? NONE :
            table_entry(k == 4 ? 4 : k == 5 ? 5 : 6, output_of(engine));
    endfunction

    function connection_exists(input integer engine, input integer k);
        connection_exists = connection_target(engine, k) != NONE;
    endfunction

    // A pipe connection carries words only if the pipe also has the other end
    function connection_usable(input integer engine, input integer k);
        integer target;
        begin
            target = connection_target(engine, k);
            connection_usable = target != NONE &&
                ((k == 1 || k == 3) ? pipe_fed(target, engine) : (k == 4 || k == 5) ? pipe_read(target) : 1'b1);
        end
    endfunction

    function integer port_of(input integer engine, input integer number);
        port_of = engine < 14 ? 2 * engine + number : 28 + engine - 14;
    endfunction

    function integer output_of(input integer engine);
        output_of = engine < 10 ? engine : engine >= 14 ? engine - 4 : NONE;
    endfunction

    function integer engine_of_port(input integer port);
        engine_of_port = port < 28 ? port / 2 : 14 + port - 28;
    endfunction

    function integer number_of_port(input integer port);
        number_of_port = port < 28 ? port % 2 : 0;
    endfunction

    function integer engine_of_output(input integer out);
        engine_of_output = out < 10 ? out : out + 4;
    endfunction

    // -------------------------------------------------------------------------
    // Stream words
    // -------------------------------------------------------------------------

    function [63:0] memory_word(input [22:0] index);
        reg [31:0] low, high;
        begin
            low  = {9'd0, index} * 32'h9e3779b1 ^ 32'h5bd1e995;
            low  = low ^ (low >> 13);
            high = {9'd0, index} * 32'h85ebca6b + 32'hc2b2ae35;
            high = high ^ (high >> 16);
            memory_word = {high, low};
        end
    endfunction

    function [63:0] generated_word(input integer engine, input integer serial, input integer index);
        reg [31:0] hash;
        begin
            hash = serial * 32'h9e3779b1 ^ engine * 32'h85ebca6b ^ index * 32'hc2b2ae35;
            hash = hash ^ (hash >> 15);
            hash = hash * 32'h2c1b3c6d;
            generated_word = {serial[7:0], engine[7:0], index[15:0], hash};
        end
    endfunction

    // Each engine passes on port 0's slots and last flag with data of its own
    function [66:0] engine_word(input integer engine, input [66:0] first, input [66:0] second);
        reg [31:0] high, low;
        begin
            high = 32'h9e3779b9 * (engine + 1);
            low  = 32'h7f4a7c15 * (engine + 3);
            engine_word = {first[66:64], {first[31:0], first[63:32]} ^ second[63:0] ^ {high, low}};
        end
    endfunction

    // -------------------------------------------------------------------------
    // Testbench state
    // -------------------------------------------------------------------------

    integer errors = 0, now = 0, seed = 1, serial = 0, verbose = 0;

    // Engines
    reg [ENGINES-1:0] engine_active = {ENGINES{1'b0}};
    reg     engine_aborted   [0:ENGINES-1];
    reg     engine_generator [0:ENGINES-1];
    reg     engine_done      [0:ENGINES-1];
    reg     engine_flushing  [0:ENGINES-1];
    integer engine_job       [0:ENGINES-1];
    integer engine_source0   [0:ENGINES-1];
    integer engine_source1   [0:ENGINES-1];
    integer engine_target    [0:ENGINES-1];  // pipe k, or 8 + write channel c
    integer engine_route     [0:ENGINES-1];
    integer engine_length    [0:ENGINES-1];
    integer engine_serial    [0:ENGINES-1];
    integer engine_take_mode [0:ENGINES-1];  // 0 always, 1 at random, 2 periodic
    integer engine_take_rate [0:ENGINES-1];
    integer engine_period    [0:ENGINES-1];
    integer engine_on        [0:ENGINES-1];
    integer engine_phase     [0:ENGINES-1];
    integer engine_capacity  [0:ENGINES-1];
    integer engine_out_rate  [0:ENGINES-1];
    integer engine_paired    [0:ENGINES-1];
    integer engine_emitted   [0:ENGINES-1];
    integer queue_count0     [0:ENGINES-1];
    integer queue_count1     [0:ENGINES-1];
    reg [66:0] queue0 [0:4*ENGINES-1];
    reg [66:0] queue1 [0:4*ENGINES-1];
    reg        out_valid [0:OUTPUTS-1];
    reg [66:0] out_word  [0:OUTPUTS-1];

    // Channels
    integer channel_role     [0:7];
    integer channel_job      [0:7];
    reg     channel_relaxed  [0:7];
    integer channel_base     [0:7];
    integer channel_words    [0:7];
    integer channel_rows_set [0:7];
    integer channel_sent     [0:7];
    integer channel_feeder   [0:7];
    integer written_values   [0:7];
    integer checked_values   [0:7];
    integer written_beats    [0:7];
    reg [31:0] value_list    [0:8*2*MAXW-1];

    // Pipes and sources
    integer pipe_job      [0:7];
    integer pipe_feeder   [0:7];
    integer pipe_in       [0:7];
    integer source_port   [0:SOURCES-1];
    integer moved         [0:SOURCES-1];
    integer first_move    [0:SOURCES-1];
    integer last_move     [0:SOURCES-1];
    reg     strict        [0:SOURCES-1];
    integer port_taken    [0:PORTS-1];
    integer sink_index    [0:PORTS+7];

    // Producers: channels 0-7, engine outputs 8 + o
    reg [66:0] produced       [0:PRODUCERS*MAXW-1];
    integer    produced_count [0:PRODUCERS-1];

    // Jobs
    reg        job_active  [0:SLOTS-1];
    integer    job_length  [0:SLOTS-1];
    integer    job_mode    [0:SLOTS-1];  // 0 random, 1 full rate, 2 set by the caller
    integer    job_start   [0:SLOTS-1];
    integer    job_abort   [0:SLOTS-1];
    integer    job_flushes [0:SLOTS-1];
    integer    job_depth   [0:SLOTS-1];
    integer    job_write   [0:SLOTS-1];
    integer    job_ended   [0:SLOTS-1];
    reg [21:0] job_engines [0:SLOTS-1];
    reg [7:0]  job_reads   [0:SLOTS-1];
    reg [7:0]  job_pipes   [0:SLOTS-1];

    // Connections that carried a word, and those a job can use
    reg covered [0:7*ENGINES-1];
    reg usable  [0:7*ENGINES-1];

    // Numbering, looked up every cycle
    integer port_engine  [0:PORTS-1];
    integer port_number  [0:PORTS-1];
    integer output_engine[0:OUTPUTS-1];
    integer engine_output[0:ENGINES-1];

    // Figures
    integer words_moved = 0, stalled_cycles = 0, jobs_done = 0, jobs_flushed = 0, deepest = 0;
    integer most_in_pipe = 0, most_in_port = 0, almost_full_cycles = 0, full_rate_jobs = 0;
    integer resets_done = 0, generator_jobs = 0, full_drains = 0;

    task fail(input [8*64-1:0] message, input integer number);
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("ERROR: %0s %0d at cycle %0d", message, number, now);
        end
    endtask

    // An engine freed between edges stops taking words at once
    generate
        for (g = 0; g < PORTS; g = g + 1) begin : port_gate
            assign port_ready[g] = port_take[g] && engine_active[g < 28 ? g / 2 : g - 14];
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Every cycle: monitors, scoreboards and the engine models
    // -------------------------------------------------------------------------

    integer    c, s, p, o, e, n, k, producer, occupancy, slot;
    reg        handshake, pattern, out_free, can_pair;
    reg [66:0] word, expected, second;

    function take_pattern(input integer engine, input integer cycle);
        case (engine_take_mode[engine])
            1:       take_pattern = ($random(seed) & 127) < engine_take_rate[engine];
            2:       take_pattern = ((cycle + engine_phase[engine]) % engine_period[engine]) < engine_on[engine];
            default: take_pattern = 1'b1;
        endcase
    endfunction

    always @(posedge clock) begin
        if (reset) begin
            // No port takes a word while the crossbar is in reset
            if (port_valid !== 36'd0 || channel_ready !== 8'd0 || engine_ready !== 18'd0 || write_valid !== 8'd0)
                fail("crossbar handshake in reset", 0);
        end else begin
            now = now + 1;

            // Channel read streams
            for (c = 0; c < 8; c = c + 1) begin
                handshake = channel_valid[c] && channel_ready[c];
                if (handshake_moved[c] !== handshake || handshake_stalled[c] !== (channel_valid[c] && !channel_ready[c]))
                    fail("trace flags wrong on channel", c);
                if (handshake) begin
                    word = {channel_last[c], channel_slot_valid[2*c +: 2], channel_data[64*c +: 64]};
                    if (channel_role[c] != READ) begin
                        fail("word taken from a channel that is not reading", c);
                    end else begin
                        n = channel_sent[c];
                        expected = {n == channel_words[c] - 1,
                                    2 * n + 1 < channel_rows_set[c], 2 * n < channel_rows_set[c],
                                    memory_word(4 * channel_base[c] + n)};
                        if (!channel_relaxed[c] && (n >= channel_words[c] || word !== expected)) begin
                            fail("wrong read word from channel", c);
                            if (errors <= 30)
                                $display("    word %0d is %h, expected %h", n, word, expected);
                        end
                        if (n < MAXW)
                            produced[c * MAXW + n] = word;
                        channel_sent[c]   = n + 1;
                        produced_count[c] = n + 1;
                    end
                end
            end

            // Source moves, stalls and routes
            for (s = 0; s < SOURCES; s = s + 1) begin
                if (handshake_moved[s]) begin
                    moved[s]    = moved[s] + 1;
                    words_moved = words_moved + 1;
                    if (first_move[s] < 0)
                        first_move[s] = now;
                    last_move[s] = now;
                    if (source_port[s] == NONE)
                        fail("a word left a source without a route", s);
                end
                if (handshake_stalled[s]) begin
                    stalled_cycles = stalled_cycles + 1;
                    if (strict[s])
                        fail("stalled source on an unstalled link", s);
                end
            end

            // Engine outputs into pipes and write channels
            for (o = 0; o < OUTPUTS; o = o + 1) begin
                e = output_engine[o];
                if (engine_valid[o] && engine_ready[o]) begin
                    if (!engine_active[e] || engine_target[e] == NONE) begin
                        fail("output taken without a destination", o);
                    end else begin
                        n = produced_count[8 + o];
                        if (n < MAXW)
                            produced[(8 + o) * MAXW + n] = out_word[o];
                        produced_count[8 + o] = n + 1;
                        if (engine_target[e] < 8) begin
                            pipe_in[engine_target[e]] = pipe_in[engine_target[e]] + 1;
                            covered[7 * e + ((engine_route[e] >> 4) & 1 ? 4 : 5)] = 1'b1;
                        end else begin
                            covered[7 * e + 6] = 1'b1;
                        end
                    end
                    out_valid[o] = 1'b0;
                end
            end

            // Engine ports
            for (p = 0; p < PORTS; p = p + 1) begin
                e = port_engine[p];
                n = port_number[p];
                if (port_valid[p] && !engine_active[e] && !engine_flushing[e])
                    fail("word at the port of an idle engine", p);
                if (port_valid[p] && port_ready[p]) begin
                    word = {port_last[p], port_slot_valid[2*p +: 2], port_data[64*p +: 64]};
                    port_taken[p] = port_taken[p] + 1;
                    s = n ? engine_source1[e] : engine_source0[e];
                    if (!engine_active[e]) begin
                        fail("word taken at an idle port", p);
                    end else if (!engine_aborted[e]) begin
                        if (s == NONE) begin
                            fail("word at a port without a source", p);
                        end else begin
                            producer = s < 8 ? s : 8 + pipe_feeder[s - 8];
                            if (sink_index[p] >= produced_count[producer] || sink_index[p] >= MAXW) begin
                                fail("word at a port before it was sent, port", p);
                            end else if (word !== produced[producer * MAXW + sink_index[p]]) begin
                                fail("wrong word at port", p);
                                if (errors <= 30)
                                    $display("    word %0d from producer %0d is %h, expected %h", sink_index[p], producer,
                                             word, produced[producer * MAXW + sink_index[p]]);
                            end
                            sink_index[p] = sink_index[p] + 1;
                            covered[7 * e + 2 * n + (s < 8 ? 0 : 1)] = 1'b1;
                            if (n == 0) begin
                                if (queue_count0[e] >= 4) fail("model queue overflow on engine", e);
                                else begin queue0[4 * e + queue_count0[e]] = word; queue_count0[e] = queue_count0[e] + 1; end
                            end else begin
                                if (queue_count1[e] >= 4) fail("model queue overflow on engine", e);
                                else begin queue1[4 * e + queue_count1[e]] = word; queue_count1[e] = queue_count1[e] + 1; end
                            end
                        end
                    end
                end
            end

            // Write channel inputs
            for (c = 0; c < 8; c = c + 1) begin
                if (write_almost_full[c] && channel_role[c] == WRITE)
                    almost_full_cycles = almost_full_cycles + 1;
                if (write_valid[c]) begin
                    word = {write_last[c], write_slot_valid[2*c +: 2], write_data[64*c +: 64]};
                    if (channel_role[c] != WRITE) begin
                        fail("word into a channel that is not writing", c);
                    end else if (!channel_relaxed[c]) begin
                        producer = 8 + channel_feeder[c];
                        n = sink_index[PORTS + c];
                        if (n >= produced_count[producer] || n >= MAXW) begin
                            fail("word into a write channel before it was sent, channel", c);
                        end else if (word !== produced[producer * MAXW + n]) begin
                            fail("wrong word into write channel", c);
                        end
                        sink_index[PORTS + c] = n + 1;
                        for (slot = 0; slot < 2; slot = slot + 1)
                            if (word[64 + slot]) begin
                                value_list[c * 2 * MAXW + written_values[c]] = word[32 * slot +: 32];
                                written_values[c] = written_values[c] + 1;
                            end
                    end
                end
            end

            // Memory beats of the write channels
            for (c = 0; c < 8; c = c + 1)
                if (beat_valid[c] && channel_role[c] == WRITE && !channel_relaxed[c]) begin
                    if (beat_index[23*c +: 23] != 4 * channel_base[c] + written_beats[c])
                        fail("write beat at a wrong address, channel", c);
                    written_beats[c] = written_beats[c] + 1;
                    for (slot = 0; slot < 2; slot = slot + 1)
                        if (beat_mask[8*c + 4*slot +: 4] == 4'hf) begin
                            if (checked_values[c] >= written_values[c] ||
                                beat_data[64*c + 32*slot +: 32] !== value_list[c * 2 * MAXW + checked_values[c]])
                                fail("wrong value written to memory by channel", c);
                            checked_values[c] = checked_values[c] + 1;
                        end else if (beat_mask[8*c + 4*slot +: 4] != 4'h0) begin
                            fail("partial value mask from channel", c);
                        end
                end

            // Occupancy of ports and pipes
            for (p = 0; p < PORTS; p = p + 1) begin
                e = port_engine[p];
                s = port_number[p] ? engine_source1[e] : engine_source0[e];
                if (engine_active[e] && s != NONE) begin
                    occupancy = moved[s] - port_taken[p];
                    if (occupancy > most_in_port)
                        most_in_port = occupancy;
                    if (occupancy < 0 || occupancy > PORT_BOUND)
                        fail("port holds more than two words, port", p);
                end
            end
            for (k = 0; k < 8; k = k + 1)
                if (pipe_job[k] != NONE) begin
                    occupancy = pipe_in[k] - moved[8 + k];
                    if (occupancy > most_in_pipe)
                        most_in_pipe = occupancy;
                    if (occupancy < 0 || occupancy > PIPE_BOUND)
                        fail("pipe overflows or sends a word it never took, pipe", k);
                end

            // Engine models: pair the port queues, fill the output register
            for (e = 0; e < ENGINES; e = e + 1) begin
                o = engine_output[e];
                if (engine_active[e] && engine_aborted[e]) begin
                    queue_count0[e] = 0;
                    queue_count1[e] = 0;
                    if (o != NONE)
                        out_valid[o] = 1'b0;
                end else if (engine_active[e] && !engine_done[e]) begin
                    out_free = engine_target[e] == NONE || !out_valid[o];
                    can_pair = engine_generator[e] ? engine_emitted[e] < engine_length[e] :
                               queue_count0[e] > 0 && (engine_source1[e] == NONE || queue_count1[e] > 0);
                    if (out_free && can_pair && ($random(seed) & 127) < engine_out_rate[e]) begin
                        if (engine_generator[e]) begin
                            word = {engine_emitted[e] == engine_length[e] - 1, 2'b11,
                                    generated_word(e, engine_serial[e], engine_emitted[e])};
                        end else begin
                            second = engine_source1[e] == NONE ? 67'd0 : queue1[4 * e];
                            word   = engine_word(e, queue0[4 * e], second);
                            for (k = 0; k < 3; k = k + 1) begin
                                queue0[4 * e + k] = queue0[4 * e + k + 1];
                                queue1[4 * e + k] = queue1[4 * e + k + 1];
                            end
                            queue_count0[e] = queue_count0[e] - 1;
                            if (engine_source1[e] != NONE)
                                queue_count1[e] = queue_count1[e] - 1;
                            engine_paired[e] = engine_paired[e] + 1;
                        end
                        if (engine_target[e] != NONE) begin
                            out_valid[o] = 1'b1;
                            out_word[o]  = word;
                            engine_emitted[e] = engine_emitted[e] + 1;
                        end
                    end
                    if ((engine_generator[e] || engine_paired[e] >= engine_length[e]) &&
                        (engine_target[e] == NONE ? 1'b1 : engine_emitted[e] >= engine_length[e] && !out_valid[o]))
                        engine_done[e] = 1'b1;
                end
            end
        end

        // Registered engine lines for the next cycle
        for (o = 0; o < OUTPUTS; o = o + 1) begin
            engine_valid[o] <= out_valid[o];
            if (out_valid[o])
                {engine_last[o], engine_slot_valid[2*o +: 2], engine_data[64*o +: 64]} <= out_word[o];
        end
        for (p = 0; p < PORTS; p = p + 1) begin
            e = port_engine[p];
            n = port_number[p];
            if (reset || !engine_active[e])
                port_take[p] <= 1'b0;
            else if (engine_aborted[e])
                port_take[p] <= 1'b1;
            else
                port_take[p] <= (n == 0 ? queue_count0[e] : queue_count1[e]) < engine_capacity[e] &&
                                take_pattern(e, now + 1);
        end
    end

    // -------------------------------------------------------------------------
    // Configuration bus, one word per cycle
    // -------------------------------------------------------------------------

    task bus_route(input integer engine, input integer route);
        begin
            @(negedge clock);
            route_write  = 1'b1;
            config_write = 1'b0;
            config_unit  = engine;
            config_data  = {$random(seed)} & 32'hffff_ff80 | route;
        end
    endtask

    task bus_channel(input integer channel, input integer index, input [31:0] value);
        begin
            @(negedge clock);
            route_write  = 1'b0;
            config_write = 1'b1;
            config_unit  = 22 + channel;
            config_index = index;
            config_data  = value;
        end
    endtask

    task bus_idle;
        begin
            @(negedge clock);
            route_write  = 1'b0;
            config_write = 1'b0;
            config_unit  = $random(seed);
            config_index = $random(seed);
            config_data  = $random(seed);
        end
    endtask

    // -------------------------------------------------------------------------
    // Job placement from the table
    // -------------------------------------------------------------------------
    // A job is a tree: the root writes a channel (or is an aggregation engine
    // with no output), every other engine feeds one pipe, and every port reads
    // a channel, a pipe or nothing. A generator engine reads nothing and makes
    // its own stream, so a chain can start without memory latency.

    reg     engine_taken  [0:ENGINES-1];
    reg     channel_taken [0:7];
    reg     pipe_taken    [0:7];
    integer work_engine   [0:ENGINES-1];
    integer work_depth    [0:ENGINES-1];
    integer work_count, work_next;
    integer wanted_depth = 1;
    reg     wanted_new = 1'b0;

    function uncovered_engine(input integer engine);
        integer connection;
        begin
            uncovered_engine = 1'b0;
            for (connection = 0; connection < 7; connection = connection + 1)
                if (!covered[7 * engine + connection] && usable[7 * engine + connection])
                    uncovered_engine = 1'b1;
        end
    endfunction

    function integer feeder_count(input integer pipe);
        integer out, count;
        begin
            count = 0;
            for (out = 0; out < OUTPUTS; out = out + 1)
                if (!engine_taken[engine_of_output(out)] &&
                    (table_entry(4, out) == pipe || table_entry(5, out) == pipe))
                    count = count + 1;
            feeder_count = count;
        end
    endfunction

    // Lowest-covered free feeder of a pipe, chosen at random among equals
    function integer pick_feeder(input integer pipe);
        integer out, engine, best, best_score, score, tries;
        begin
            best = NONE;
            best_score = -1;
            for (tries = 0; tries < 3 * OUTPUTS; tries = tries + 1) begin
                out = {$random(seed)} % OUTPUTS;
                engine = engine_of_output(out);
                if (!engine_taken[engine] && (table_entry(4, out) == pipe || table_entry(5, out) == pipe)) begin
                    score = (table_entry(4, out) == pipe && !covered[7 * engine + 4]) ||
                            (table_entry(5, out) == pipe && !covered[7 * engine + 5]) ? 3 :
                            uncovered_engine(engine) ? 2 : 1;
                    if (score > best_score) begin
                        best = engine;
                        best_score = score;
                    end
                end
            end
            for (out = 0; out < OUTPUTS && best == NONE; out = out + 1) begin
                engine = engine_of_output(out);
                if (!engine_taken[engine] && (table_entry(4, out) == pipe || table_entry(5, out) == pipe))
                    best = engine;
            end
            pick_feeder = best;
        end
    endfunction

    // build_job(slot, deepest chain, percent pipes, percent port 1, percent generators)
    task build_job(input integer j, input integer max_depth, input integer pipe_percent,
                   input integer port1_percent, input integer generator_percent, output integer placed);
        integer tries, root, out, channel, depth, number, pipe, feeder, engine, choice, unit, depth_limit;
        reg     failed, want_pipe;
        begin
            placed = 0;
            for (tries = 0; tries < (wanted_depth > 1 ? 2000 : 40) && !placed; tries = tries + 1) begin
                for (unit = 0; unit < ENGINES; unit = unit + 1) engine_taken[unit] = engine_job[unit] != NONE;
                for (unit = 0; unit < 8; unit = unit + 1) begin
                    channel_taken[unit] = channel_role[unit] != FREE;
                    pipe_taken[unit]    = pipe_job[unit] != NONE;
                end
                failed = 1'b0;
                job_engines[j] = 22'd0;
                job_reads[j]   = 8'd0;
                job_pipes[j]   = 8'd0;
                job_write[j]   = NONE;
                job_depth[j]   = 1;

                // Root, every other try an engine with a connection that never
                // carried a word
                root = {$random(seed)} % ENGINES;
                depth_limit = max_depth;
                if (tries % 2 == 0 && ($random(seed) & 1))
                    for (unit = 0; unit < ENGINES; unit = unit + 1)
                        if (!engine_taken[(root + unit) % ENGINES] && uncovered_engine((root + unit) % ENGINES)) begin
                            root = (root + unit) % ENGINES;
                            unit = ENGINES;
                            if (depth_limit < 3) depth_limit = 3;
                        end
                out  = output_of(root);
                if (engine_taken[root]) failed = 1'b1;
                if (!failed && out != NONE) begin
                    channel = table_entry(6, out);
                    if (channel == NONE || channel_taken[channel]) failed = 1'b1;
                    else begin
                        channel_taken[channel] = 1'b1;
                        job_write[j] = channel;
                        engine_target[root] = 8 + channel;
                        engine_route[root]  = 64;
                    end
                end else if (!failed) begin
                    engine_target[root] = NONE;
                    engine_route[root]  = 0;
                end
                if (!failed) begin
                    engine_taken[root] = 1'b1;
                    work_engine[0] = root;
                    work_depth[0]  = 1;
                    work_count = 1;
                    work_next  = 0;
                end

                // Ports, from the root upwards
                while (!failed && work_next < work_count) begin
                    engine = work_engine[work_next];
                    depth  = work_depth[work_next];
                    work_next = work_next + 1;
                    job_engines[j][engine] = 1'b1;
                    if (depth > job_depth[j]) job_depth[j] = depth;
                    engine_source0[engine]   = NONE;
                    engine_source1[engine]   = NONE;
                    engine_generator[engine] = 1'b0;
                    if (depth >= depth_limit && ({$random(seed)} % 100) < generator_percent) begin
                        engine_generator[engine] = 1'b1;
                    end else begin
                        for (number = 0; number < (engine < 14 ? 2 : 1) && !failed; number = number + 1) begin
                            if (number == 0 || ({$random(seed)} % 100) < port1_percent ||
                                (port1_percent > 0 &&
                                 ((!covered[7 * engine + 2] && port_channel(engine, 1) != NONE) ||
                                  (!covered[7 * engine + 3] && port_pipe(engine, 1) != NONE)))) begin
                                channel = port_channel(engine, number);
                                pipe    = port_pipe(engine, number);
                                if (channel != NONE && channel_taken[channel]) channel = NONE;
                                if (pipe != NONE && (pipe_taken[pipe] || depth >= depth_limit || feeder_count(pipe) == 0))
                                    pipe = NONE;
                                // Connections that never carried a word first
                                if (!covered[7 * engine + 2 * number + 1] && covered[7 * engine + 2 * number])
                                    want_pipe = 1'b1;
                                else if (covered[7 * engine + 2 * number + 1] && !covered[7 * engine + 2 * number])
                                    want_pipe = 1'b0;
                                else
                                    want_pipe = ({$random(seed)} % 100) < pipe_percent;
                                if (pipe != NONE && (want_pipe || channel == NONE)) begin
                                    feeder = pick_feeder(pipe);
                                    out    = output_of(feeder);
                                    pipe_taken[pipe]     = 1'b1;
                                    engine_taken[feeder] = 1'b1;
                                    job_pipes[j][pipe]   = 1'b1;
                                    engine_target[feeder] = pipe;
                                    choice = table_entry(4, out) == pipe && table_entry(5, out) == pipe ?
                                             (covered[7 * feeder + 4] ? 5 : 4) :
                                             table_entry(4, out) == pipe ? 4 : 5;
                                    engine_route[feeder] = choice == 4 ? 16 : 32;
                                    work_engine[work_count] = feeder;
                                    work_depth[work_count]  = depth + 1;
                                    work_count = work_count + 1;
                                    if (number == 0) engine_source0[engine] = 8 + pipe;
                                    else             engine_source1[engine] = 8 + pipe;
                                end else if (channel != NONE) begin
                                    channel_taken[channel]  = 1'b1;
                                    job_reads[j][channel]   = 1'b1;
                                    if (number == 0) engine_source0[engine] = channel;
                                    else             engine_source1[engine] = channel;
                                end else if (number == 0) begin
                                    // A generator reads nothing, port 1 included
                                    if (generator_percent > 0) begin
                                        engine_generator[engine] = 1'b1;
                                        number = 2;
                                    end else begin
                                        failed = 1'b1;
                                    end
                                end
                            end
                        end
                    end
                end

                if (job_depth[j] < wanted_depth)
                    failed = 1'b1;
                if (wanted_new && !failed) begin
                    failed = 1'b1;
                    for (engine = 0; engine < ENGINES; engine = engine + 1)
                        if (job_engines[j][engine]) begin
                            if (engine_source0[engine] != NONE && !covered[7 * engine + (engine_source0[engine] < 8 ? 0 : 1)])
                                failed = 1'b0;
                            if (engine_source1[engine] != NONE && !covered[7 * engine + (engine_source1[engine] < 8 ? 2 : 3)])
                                failed = 1'b0;
                            if (engine_target[engine] != NONE &&
                                !covered[7 * engine + (engine_target[engine] >= 8 ? 6 : engine_route[engine][4] ? 4 : 5)])
                                failed = 1'b0;
                        end
                end
                if (!failed) begin
                    placed = 1;
                    for (engine = 0; engine < ENGINES; engine = engine + 1)
                        if (job_engines[j][engine]) begin
                            engine_job[engine] = j;
                            engine_route[engine] = engine_route[engine] & 7'h70 |
                                (engine_source0[engine] == NONE ? 0 : engine_source0[engine] < 8 ? 1 : 2) |
                                (engine_source1[engine] == NONE ? 0 : engine_source1[engine] < 8 ? 4 : 8);
                            if (engine_generator[engine]) generator_jobs = generator_jobs + 1;
                        end
                    for (unit = 0; unit < 8; unit = unit + 1) begin
                        if (job_reads[j][unit]) begin
                            channel_role[unit] = READ;
                            channel_job[unit]  = j;
                        end
                        if (job_pipes[j][unit]) pipe_job[unit] = j;
                    end
                    if (job_write[j] != NONE) begin
                        channel_role[job_write[j]]   = WRITE;
                        channel_job[job_write[j]]    = j;
                        channel_feeder[job_write[j]] = output_of(root);
                    end
                    for (unit = 0; unit < 8; unit = unit + 1)
                        if (job_pipes[j][unit])
                            for (engine = 0; engine < ENGINES; engine = engine + 1)
                                if (job_engines[j][engine] && engine_target[engine] == unit)
                                    pipe_feeder[unit] = output_of(engine);
                    if (job_depth[j] > deepest) deepest = job_depth[j];
                end
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Job parameters, start, end and drain
    // -------------------------------------------------------------------------

    // Rates: mode 0 at random, 1 full rate everywhere, 2 left as set
    task choose_rates(input integer j);
        integer engine, channel;
        begin
            for (engine = 0; engine < ENGINES; engine = engine + 1)
                if (engine_job[engine] == j && job_mode[j] != 2) begin
                    engine_capacity[engine]  = job_mode[j] == 1 ? 2 + {$random(seed)} % 3 : 1 + {$random(seed)} % 4;
                    engine_take_mode[engine] = job_mode[j] == 1 ? 0 : {$random(seed)} % 3;
                    engine_take_rate[engine] = 8 + {$random(seed)} % 121;
                    engine_period[engine]    = 2 + {$random(seed)} % 3;
                    engine_on[engine]        = 1 + {$random(seed)} % (engine_period[engine] - 1);
                    engine_phase[engine]     = {$random(seed)} % engine_period[engine];
                    engine_out_rate[engine]  = job_mode[j] == 1 || ($random(seed) & 1) ? 128 : 16 + {$random(seed)} % 113;
                end
            for (channel = 0; channel < 8; channel = channel + 1)
                if (channel_job[channel] == j && job_mode[j] != 2) begin
                    if (job_mode[j] == 1 || ($random(seed) & 1))
                        set_memory_policy(channel, 0, 128, 4);
                    else
                        set_memory_policy(channel, 1 + ($random(seed) & 1), 8 + {$random(seed)} % 121, 4 + {$random(seed)} % 12);
                end
        end
    endtask

    task clear_counts(input integer j);
        integer unit;
        begin
            for (unit = 0; unit < ENGINES; unit = unit + 1)
                if (engine_job[unit] == j) begin
                    engine_done[unit]    = 1'b0;
                    engine_aborted[unit] = 1'b0;
                    engine_paired[unit]  = 0;
                    engine_emitted[unit] = 0;
                    engine_length[unit]  = job_length[j];
                    engine_serial[unit]  = serial;
                    queue_count0[unit]   = 0;
                    queue_count1[unit]   = 0;
                    if (output_of(unit) != NONE) begin
                        out_valid[output_of(unit)] = 1'b0;
                        produced_count[8 + output_of(unit)] = 0;
                    end
                    if (engine_source0[unit] != NONE) source_port[engine_source0[unit]] = port_of(unit, 0);
                    if (engine_source1[unit] != NONE) source_port[engine_source1[unit]] = port_of(unit, 1);
                    port_taken[port_of(unit, 0)] = 0;
                    sink_index[port_of(unit, 0)] = 0;
                    if (unit < 14) begin
                        port_taken[port_of(unit, 1)] = 0;
                        sink_index[port_of(unit, 1)] = 0;
                    end
                end
            for (unit = 0; unit < SOURCES; unit = unit + 1)
                if (unit < 8 ? channel_job[unit] == j && channel_role[unit] == READ : pipe_job[unit - 8] == j) begin
                    moved[unit]      = 0;
                    first_move[unit] = -1;
                    last_move[unit]  = -1;
                    strict[unit]     = 1'b0;
                    if (unit >= 8) pipe_in[unit - 8] = 0;
                    else begin
                        channel_sent[unit]   = 0;
                        produced_count[unit] = 0;
                    end
                end
            for (unit = 0; unit < 8; unit = unit + 1)
                if (channel_job[unit] == j) begin
                    channel_relaxed[unit] = 1'b0;
                    if (channel_role[unit] == WRITE) begin
                        sink_index[PORTS + unit] = 0;
                        written_values[unit] = 0;
                        checked_values[unit] = 0;
                        written_beats[unit]  = 0;
                    end
                end
        end
    endtask

    // Routes, channel words in random order, then every unit in one cycle
    task start_job(input integer j);
        integer unit, index, rows, words;
        begin
            serial = serial + 1;
            clear_counts(j);
            for (unit = 0; unit < ENGINES; unit = unit + 1)
                if (engine_job[unit] == j)
                    bus_route(unit, engine_route[unit]);
            for (unit = 0; unit < 8; unit = unit + 1)
                if (channel_job[unit] == j) begin
                    words = job_length[j];
                    rows  = 2 * words - (($random(seed) & 3) == 0 ? 1 : 0);
                    channel_base[unit]     = {$random(seed)} % (2097152 - 4096);
                    channel_words[unit]    = words;
                    channel_rows_set[unit] = rows;
                    if (channel_role[unit] == READ) begin
                        bus_channel(unit, 0, {$random(seed)} & 32'hffff_fffc);
                        bus_channel(unit, 2, {$random(seed)} & 32'hff00_0000 | words);
                        bus_channel(unit, 3, rows);
                        bus_channel(unit, 1, {$random(seed)} & 32'hffe0_0000 | channel_base[unit]);
                    end else begin
                        bus_channel(unit, 1, {$random(seed)} & 32'hffe0_0000 | channel_base[unit]);
                        bus_channel(unit, 0, {$random(seed)} & 32'hffff_fffc | 32'd2);
                        bus_channel(unit, 2, 32'd0);
                        bus_channel(unit, 3, 32'd0);
                    end
                end
            @(negedge clock);
            route_write  = 1'b0;
            config_write = 1'b0;
            for (unit = 0; unit < 8; unit = unit + 1)
                channel_start[unit] = channel_job[unit] == j;
            for (unit = 0; unit < ENGINES; unit = unit + 1)
                if (engine_job[unit] == j)
                    engine_active[unit] = 1'b1;
            for (unit = 0; unit < SOURCES; unit = unit + 1)
                if (unit < 8 ? channel_job[unit] == j && channel_role[unit] == READ : pipe_job[unit - 8] == j)
                    strict[unit] = job_mode[j] == 1;
            job_start[j] = now;
            job_ended[j] = -1;
            if (verbose) begin
                $display("cycle %0d: job %0d starts, %0d words, engines %b, reads %b, pipes %b, write %0d, mode %0d",
                         now, j, job_length[j], job_engines[j], job_reads[j], job_pipes[j], job_write[j], job_mode[j]);
                for (unit = 0; unit < ENGINES; unit = unit + 1)
                    if (engine_job[unit] == j)
                        $display("    engine %0d route %h sources %0d %0d target %0d generator %0d",
                                 unit, engine_route[unit], engine_source0[unit], engine_source1[unit],
                                 engine_target[unit], engine_generator[unit]);
            end
            @(negedge clock);
            channel_start = 8'd0;
        end
    endtask

    task release_units(input integer j);
        integer unit;
        begin
            for (unit = 0; unit < ENGINES; unit = unit + 1)
                if (engine_job[unit] == j) begin
                    if (engine_source0[unit] != NONE) source_port[engine_source0[unit]] = NONE;
                    if (engine_source1[unit] != NONE) source_port[engine_source1[unit]] = NONE;
                    engine_active[unit]  = 1'b0;
                    engine_aborted[unit] = 1'b0;
                    engine_job[unit]     = NONE;
                    engine_source0[unit] = NONE;
                    engine_source1[unit] = NONE;
                    engine_target[unit]  = NONE;
                end
            for (unit = 0; unit < SOURCES; unit = unit + 1)
                if (unit < 8 ? channel_job[unit] == j : pipe_job[unit - 8] == j)
                    strict[unit] = 1'b0;
            for (unit = 0; unit < 8; unit = unit + 1) begin
                if (channel_job[unit] == j) begin
                    channel_job[unit]  = NONE;
                    channel_role[unit] = FREE;
                end
                if (pipe_job[unit] == j) pipe_job[unit] = NONE;
            end
            job_active[j] = 1'b0;
        end
    endtask

    // Normal end: flags checked, routes cleared, units freed
    task end_job(input integer j);
        integer unit, span, slack;
        begin
            if (verbose)
                $display("cycle %0d: job %0d ends", now, j);
            for (unit = 0; unit < 8; unit = unit + 1)
                if (channel_job[unit] == j) begin
                    if (!channel_finished[unit])
                        fail("channel not finished at the end of its job, channel", unit);
                    if (channel_role[unit] == WRITE &&
                        (checked_values[unit] != written_values[unit] ||
                         channel_rows[32*unit +: 32] != written_values[unit]))
                        fail("write channel did not write every value, channel", unit);
                end
            if (job_mode[j] == 1 && job_length[j] >= 256)
                for (unit = 0; unit < SOURCES; unit = unit + 1)
                    if (unit < 8 ? channel_job[unit] == j && channel_role[unit] == READ : pipe_job[unit - 8] == j) begin
                        span  = last_move[unit] - first_move[unit] + 1;
                        slack = job_length[j] / 32 + 32;
                        if (moved[unit] != job_length[j] || span > job_length[j] + slack) begin
                            fail("unstalled link below one word per cycle, source", unit);
                            if (errors <= 30)
                                $display("    %0d words in %0d cycles", moved[unit], span);
                        end
                    end

            // The dispatcher clears the routes of a freed engine, by a route
            // word of zero or by a flush, so that a source has one consumer
            if ($random(seed) & 1) begin
                for (unit = 0; unit < ENGINES; unit = unit + 1)
                    if (engine_job[unit] == j)
                        bus_route(unit, 0);
                @(negedge clock);
                route_write = 1'b0;
            end else begin
                @(negedge clock);
                for (unit = 0; unit < ENGINES; unit = unit + 1)
                    flush_engines[unit] = engine_job[unit] == j;
                @(negedge clock);
                flush_engines = 22'd0;
            end
            channel_free = 8'd0;
            for (unit = 0; unit < 8; unit = unit + 1)
                channel_free[unit] = channel_job[unit] == j;
            @(negedge clock);
            channel_free = 8'd0;
            release_units(j);
            jobs_done = jobs_done + 1;
            if (job_mode[j] == 1)
                full_rate_jobs = full_rate_jobs + 1;
        end
    endtask

    // Abort by draining: units aborted, the drain wait, links and credits
    // flushed, units freed
    integer early_stop = -1;

    task clear_job(input integer j);
        integer unit;
        reg     early;
        begin
            @(negedge clock);
            for (unit = 0; unit < ENGINES; unit = unit + 1)
                if (engine_job[unit] == j)
                    engine_aborted[unit] = 1'b1;
            for (unit = 0; unit < 8; unit = unit + 1)
                if (channel_job[unit] == j) begin
                    channel_abort[unit]   = 1'b1;
                    channel_relaxed[unit] = 1'b1;
                end
            for (unit = 0; unit < SOURCES; unit = unit + 1)
                if (unit < 8 ? channel_job[unit] == j : pipe_job[unit - 8] == j)
                    strict[unit] = 1'b0;
            repeat (DRAIN_WAIT + {$random(seed)} % 9) @(negedge clock);

            // Links and credits of the job cleared in one cycle. In half the
            // drains the engines stop taking words in the flush cycle, so that
            // the flush alone must empty their ports.
            early = early_stop < 0 ? $random(seed) & 1 : early_stop;
            for (unit = 0; unit < ENGINES; unit = unit + 1) begin
                flush_engines[unit] = engine_job[unit] == j;
                if (early && engine_job[unit] == j) begin
                    engine_active[unit]   = 1'b0;
                    engine_flushing[unit] = 1'b1;
                end
            end
            for (unit = 0; unit < 8; unit = unit + 1) begin
                flush_sources[unit]     = channel_job[unit] == j && channel_role[unit] == READ;
                flush_sources[8 + unit] = pipe_job[unit] == j;
                flush_pipes[unit]       = pipe_job[unit] == j;
            end
            // From the cycle after the flush the ports must be empty and the
            // sources silent
            @(negedge clock);
            flush_sources = 16'd0;
            flush_engines = 22'd0;
            flush_pipes   = 8'd0;
            for (unit = 0; unit < ENGINES; unit = unit + 1)
                if (engine_job[unit] == j) begin
                    engine_active[unit]   = 1'b0;
                    engine_flushing[unit] = 1'b0;
                    if (engine_source0[unit] != NONE) source_port[engine_source0[unit]] = NONE;
                    if (engine_source1[unit] != NONE) source_port[engine_source1[unit]] = NONE;
                end
            for (unit = 0; unit < 8; unit = unit + 1)
                channel_free[unit] = channel_job[unit] == j;
            if ($random(seed) & 1)
                channel_abort = 8'd0;
            @(negedge clock);
            channel_free  = 8'd0;
            channel_abort = 8'd0;
        end
    endtask

    // Abort by draining, then a new job on the same units
    task drain_job(input integer j);
        begin
            if (verbose)
                $display("cycle %0d: job %0d drained", now, j);
            clear_job(j);
            repeat ({$random(seed)} % 4) @(negedge clock);
            jobs_flushed   = jobs_flushed + 1;
            job_flushes[j] = job_flushes[j] + 1;
            job_length[j]  = 1 + {$random(seed)} % 200;
            job_abort[j]   = -1;
            choose_rates(j);
            start_job(j);
        end
    endtask

    function job_complete(input integer j);
        integer unit;
        reg     complete;
        begin
            complete = 1'b1;
            for (unit = 0; unit < ENGINES; unit = unit + 1)
                if (engine_job[unit] == j && !engine_done[unit])
                    complete = 1'b0;
            for (unit = 0; unit < 8; unit = unit + 1)
                if (channel_job[unit] == j && !channel_finished[unit])
                    complete = 1'b0;
            if (job_write[j] != NONE && checked_values[job_write[j]] != written_values[job_write[j]])
                complete = 1'b0;
            job_complete = complete;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Scheduler
    // -------------------------------------------------------------------------

    integer limit_cycles = 0;

    // Ends complete jobs, drains those due, and reports a job that hangs
    task serve_jobs;
        integer j, unit;
        begin
            for (j = 0; j < SLOTS; j = j + 1)
                if (job_active[j]) begin
                    if (job_abort[j] >= 0 && now >= job_abort[j] && !job_complete(j)) begin
                        drain_job(j);
                    end else if (job_complete(j)) begin
                        // A write channel is freed after its last burst's beats
                        if (job_ended[j] < 0)
                            job_ended[j] = now;
                        else if (now >= job_ended[j] + 4)
                            end_job(j);
                    end else if (now > job_start[j] + 60 * job_length[j] + 20000) begin
                        fail("job does not finish, slot", j);
                        for (unit = 0; unit < ENGINES; unit = unit + 1)
                            if (engine_job[unit] == j)
                                $display("    engine %0d paired %0d emitted %0d of %0d, queues %0d %0d, sources %0d %0d",
                                         unit, engine_paired[unit], engine_emitted[unit], engine_length[unit],
                                         queue_count0[unit], queue_count1[unit], engine_source0[unit], engine_source1[unit]);
                        for (unit = 0; unit < 8; unit = unit + 1)
                            if (channel_job[unit] == j)
                                $display("    channel %0d role %0d sent %0d of %0d, written %0d checked %0d",
                                         unit, channel_role[unit], channel_sent[unit], channel_words[unit],
                                         written_values[unit], checked_values[unit]);
                        clear_job(j);
                        release_units(j);
                    end
                end
        end
    endtask

    task wait_all;
        integer j;
        reg     busy_slots;
        begin
            busy_slots = 1'b1;
            while (busy_slots) begin
                @(negedge clock);
                serve_jobs;
                busy_slots = 1'b0;
                for (j = 0; j < SLOTS; j = j + 1)
                    if (job_active[j]) busy_slots = 1'b1;
            end
        end
    endtask

    function integer free_slot(input integer dummy);
        integer j;
        begin
            free_slot = NONE;
            for (j = SLOTS - 1; j >= 0; j = j - 1)
                if (!job_active[j]) free_slot = j;
        end
    endfunction

    // new_job(mode, words, deepest, percent pipes, percent port 1, percent generators)
    task new_job(input integer mode, input integer words, input integer max_depth, input integer pipe_percent,
                 input integer port1_percent, input integer generator_percent, output integer j);
        integer placed;
        begin
            j = free_slot(0);
            if (j != NONE) begin
                build_job(j, max_depth, pipe_percent, port1_percent, generator_percent, placed);
                if (!placed) begin
                    j = NONE;
                end else begin
                    job_active[j]  = 1'b1;
                    job_mode[j]    = mode;
                    job_length[j]  = words;
                    job_abort[j]   = -1;
                    job_flushes[j] = 0;
                    choose_rates(j);
                end
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Drain with full buffers, then the same units at full rate
    // -------------------------------------------------------------------------
    // A pipe behind a consumer that takes one word in four fills to its
    // threshold, and a read channel behind such a consumer fills to its read
    // limit. The drain wait empties only a few words, so the flush has to
    // clear the pipe, the ports and the credits. Each is drained once with
    // the engines taking words through the flush cycle and once without.

    task drain_full(input integer use_pipe, input integer early);
        integer j, unit, waited, held, reader, granted;
        begin
            wanted_depth = use_pipe ? 2 : 1;
            new_job(2, 3000, use_pipe ? 2 : 1, use_pipe ? 100 : 0, 0, use_pipe ? 100 : 0, j);
            wanted_depth = 1;
            if (j == NONE) begin
                fail("no job placed for the drain with full buffers", use_pipe);
            end else begin
                for (unit = 0; unit < ENGINES; unit = unit + 1)
                    if (engine_job[unit] == j) begin
                        engine_capacity[unit]  = 2;
                        engine_out_rate[unit]  = 128;
                        engine_take_mode[unit] = engine_target[unit] == NONE || engine_target[unit] >= 8 ? 2 : 0;
                        engine_period[unit]    = 4;
                        engine_on[unit]        = 1;
                        engine_phase[unit]     = 0;
                    end
                for (unit = 0; unit < 8; unit = unit + 1)
                    if (channel_job[unit] == j)
                        set_memory_policy(unit, 0, 128, 4);
                start_job(j);
                reader = NONE;
                for (unit = 0; unit < 8; unit = unit + 1)
                    if (channel_job[unit] == j && channel_role[unit] == READ)
                        reader = unit;
                granted = reader == NONE ? 0 : lane_granted(reader);
                held = 0;
                for (waited = 0; waited < 20000 && held < 500; waited = waited + 1) begin
                    @(negedge clock);
                    serve_jobs;
                    held = 0;
                    for (unit = 0; unit < 8; unit = unit + 1) begin
                        if (use_pipe && pipe_job[unit] == j && pipe_in[unit] - moved[8 + unit] > held)
                            held = pipe_in[unit] - moved[8 + unit];
                        if (!use_pipe && unit == reader)
                            held = (lane_granted(unit) - granted) * 4 - channel_sent[unit];
                    end
                end
                if (held < 500)
                    fail("buffer did not fill before the drain, words", held);
                job_mode[j] = 1;
                early_stop  = early;
                drain_job(j);
                early_stop  = -1;
                wait_all;
                full_drains = full_drains + 1;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Tile reset in mid-stream, then traffic from the first cycle after it
    // -------------------------------------------------------------------------

    task reset_in_traffic;
        integer j, unit, cycles, first, second, out, pipe, tries, spare;
        begin
            for (j = 0; j < 4; j = j + 1) begin
                new_job(0, 100 + {$random(seed)} % 400, 3, 50, 30, 20, spare);
                if (spare != NONE) start_job(spare);
            end
            repeat (50 + {$random(seed)} % 400) begin
                @(negedge clock);
                serve_jobs;
            end

            // Asynchronous assertion between edges, held for 16 cycles, with
            // every engine output offering a word
            #2 reset = 1'b1;
            for (j = 0; j < SLOTS; j = j + 1) job_active[j] = 1'b0;
            for (unit = 0; unit < ENGINES; unit = unit + 1) begin
                engine_job[unit] = NONE; engine_active[unit] = 1'b0; engine_aborted[unit] = 1'b0;
                engine_source0[unit] = NONE; engine_source1[unit] = NONE; engine_target[unit] = NONE;
            end
            for (unit = 0; unit < 8; unit = unit + 1) begin
                channel_job[unit] = NONE; channel_role[unit] = FREE; pipe_job[unit] = NONE;
            end
            for (unit = 0; unit < SOURCES; unit = unit + 1) begin
                source_port[unit] = NONE; strict[unit] = 1'b0;
            end
            route_write = 1'b0; config_write = 1'b0;
            channel_start = 8'd0; channel_abort = 8'd0; channel_free = 8'd0;
            flush_sources = 16'd0; flush_engines = 22'd0; flush_pipes = 8'd0;
            for (out = 0; out < OUTPUTS; out = out + 1) begin
                out_valid[out] = 1'b1;
                out_word[out]  = {$random(seed), $random(seed), $random(seed)};
            end
            repeat (16) @(posedge clock);

            // A chain first -> pipe -> second that the table allows
            first = NONE;
            for (tries = 0; tries < 200 && first == NONE; tries = tries + 1) begin
                second = {$random(seed)} % 14;
                pipe   = port_pipe(second, 0);
                if (pipe != NONE) begin
                    for (out = 0; out < OUTPUTS; out = out + 1)
                        if (engine_of_output(out) != second && first == NONE &&
                            (table_entry(4, out) == pipe || table_entry(5, out) == pipe))
                            first = engine_of_output(out);
                end
            end
            if (first == NONE) begin
                fail("no pipe chain in the table for the reset case", 0);
                first  = engine_of_output(0);
                second = 1;
                pipe   = 0;
            end
            for (out = 0; out < OUTPUTS; out = out + 1)
                out_valid[out] = 1'b0;
            out = output_of(first);
            job_active[0]  = 1'b1;
            job_mode[0]    = 1;
            job_length[0]  = 600;
            job_abort[0]   = -1;
            job_write[0]   = NONE;
            job_engines[0] = 22'd0;
            job_engines[0][first]  = 1'b1;
            job_engines[0][second] = 1'b1;
            job_reads[0] = 8'd0;
            job_pipes[0] = 8'd0;
            job_pipes[0][pipe] = 1'b1;
            engine_job[first] = 0; engine_job[second] = 0; pipe_job[pipe] = 0; pipe_feeder[pipe] = out;
            engine_generator[first]  = 1'b1;
            engine_generator[second] = 1'b0;
            engine_source0[second]   = 8 + pipe;
            engine_target[first]     = pipe;
            engine_target[second]    = NONE;
            engine_route[first]      = table_entry(4, out) == pipe ? 16 : 32;
            engine_route[second]     = 2;
            serial = serial + 1;
            choose_rates(0);
            clear_counts(0);

            // Reset falls between edges. In the first cycle after it the route
            // of the consumer is written and the producer offers its first
            // word, in the second the route of the producer is written, and in
            // the third the word must be taken.
            @(negedge clock);
            reset        = 1'b0;
            route_write  = 1'b1;
            config_unit  = second;
            config_data  = engine_route[second];
            engine_active[first]  = 1'b1;
            engine_active[second] = 1'b1;
            out_valid[out]        = 1'b1;
            out_word[out]         = {engine_length[first] == 1, 2'b11, generated_word(first, engine_serial[first], 0)};
            engine_emitted[first] = 1;
            engine_valid[out]     = 1'b1;
            {engine_last[out], engine_slot_valid[2*out +: 2], engine_data[64*out +: 64]} = out_word[out];
            strict[8 + pipe] = 1'b1;
            job_start[0] = now;
            job_ended[0] = -1;
            #1;
            if (engine_ready[out] !== 1'b0)
                fail("output ready right after reset, output", out);
            @(negedge clock);
            config_unit = first;
            config_data = engine_route[first];
            if (engine_ready[out] !== 1'b0 || engine_valid[out] !== 1'b1)
                fail("output ready before its route was written, output", out);
            @(negedge clock);
            route_write = 1'b0;
            if (engine_ready[out] !== 1'b1 || engine_valid[out] !== 1'b1)
                fail("output not taken in the first cycle of its route, output", out);
            resets_done = resets_done + 1;

            // Channels on the side from the third cycle
            for (j = 1; j < 4; j = j + 1) begin
                new_job(1, 300, 2, 50, 0, 0, spare);
                if (spare != NONE) start_job(spare);
            end
            wait_all;
        end
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    integer rounds = 2000, coverage = 1, i, j, started, uncovered, unusable = 0, spare, worst;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        if ($value$plusargs("rounds=%d", rounds))
            $display("rounds %0d", rounds);
        if ($value$plusargs("verbose=%d", verbose))
            $display("verbose %0d", verbose);
        if ($value$plusargs("coverage=%d", coverage))
            $display("coverage check %0d", coverage);
        for (i = 0; i < ENGINES; i = i + 1) begin
            engine_aborted[i] = 1'b0; engine_generator[i] = 1'b0; engine_done[i] = 1'b0;
            engine_flushing[i] = 1'b0;
            engine_job[i] = NONE; engine_source0[i] = NONE; engine_source1[i] = NONE; engine_target[i] = NONE;
            engine_route[i] = 0; engine_capacity[i] = 2; engine_take_mode[i] = 0; engine_take_rate[i] = 128;
            engine_period[i] = 2; engine_on[i] = 1; engine_phase[i] = 0; engine_out_rate[i] = 128;
            engine_length[i] = 0; queue_count0[i] = 0; queue_count1[i] = 0;
            engine_paired[i] = 0; engine_emitted[i] = 0; engine_serial[i] = 0;
        end
        for (i = 0; i < 7 * ENGINES; i = i + 1) begin
            covered[i] = 1'b0;
            usable[i]  = connection_usable(i / 7, i % 7);
        end
        for (i = 0; i < PORTS; i = i + 1) begin port_engine[i] = engine_of_port(i); port_number[i] = number_of_port(i); end
        for (i = 0; i < OUTPUTS; i = i + 1) output_engine[i] = engine_of_output(i);
        for (i = 0; i < ENGINES; i = i + 1) engine_output[i] = output_of(i);
        for (i = 0; i < OUTPUTS; i = i + 1) begin out_valid[i] = 1'b0; out_word[i] = 67'd0; end
        for (i = 0; i < 8; i = i + 1) begin
            channel_role[i] = FREE; channel_job[i] = NONE; channel_relaxed[i] = 1'b0; channel_sent[i] = 0;
            channel_feeder[i] = NONE; written_values[i] = 0; checked_values[i] = 0; written_beats[i] = 0;
            pipe_job[i] = NONE; pipe_feeder[i] = NONE; pipe_in[i] = 0;
        end
        for (i = 0; i < SOURCES; i = i + 1) begin
            source_port[i] = NONE; moved[i] = 0; first_move[i] = -1; last_move[i] = -1; strict[i] = 1'b0;
        end
        for (i = 0; i < PORTS; i = i + 1) port_taken[i] = 0;
        for (i = 0; i < PORTS + 8; i = i + 1) sink_index[i] = 0;
        for (i = 0; i < PRODUCERS; i = i + 1) produced_count[i] = 0;
        for (i = 0; i < SLOTS; i = i + 1) begin job_active[i] = 1'b0; job_ended[i] = -1; end
        repeat (4) @(posedge clock);
        @(negedge clock);
        reset = 1'b0;
        repeat (3) @(negedge clock);

        // Full rate on the longest chains: no stall on any link
        for (wanted_depth = 5; wanted_depth > 1; wanted_depth = wanted_depth - 1) begin
            new_job(1, 1024, 5, 100, 0, 0, spare);
            if (spare != NONE) begin
                start_job(spare);
                wanted_depth = 1;
            end
        end
        wanted_depth = 1;
        for (i = 0; i < 2; i = i + 1) begin
            new_job(1, 1024, 5, 100, 0, 0, spare);
            if (spare != NONE) start_job(spare);
        end
        wait_all;
        if (deepest < 5)
            fail("no chain of five engines (four pipes) placed, deepest", deepest);
        new_job(1, 1024, 5, 100, 0, 100, spare);
        if (spare != NONE) start_job(spare);
        wait_all;
        $display("full rate: %0d jobs, deepest chain %0d engines", full_rate_jobs, deepest);

        // Worst phase: a pipe drained one word every other cycle behind a
        // producer at full rate, so its almost-full flag and the consumer's
        // credit returns toggle together; a write channel drained at half rate
        wanted_depth = 2;
        new_job(2, 2000, 2, 100, 0, 100, worst);
        wanted_depth = 1;
        if (worst == NONE)
            fail("no pipe chain placed for the worst phase", 0);
        if (worst != NONE) begin
            for (e = 0; e < ENGINES; e = e + 1)
                if (engine_job[e] == worst) begin
                    engine_capacity[e]  = 2;
                    engine_out_rate[e]  = 128;
                    engine_take_mode[e] = engine_target[e] == NONE || engine_target[e] >= 8 ? 2 : 0;
                    engine_period[e]    = 2;
                    engine_on[e]        = 1;
                    engine_phase[e]     = 0;
                end
            for (c = 0; c < 8; c = c + 1)
                if (channel_job[c] == worst)
                    set_memory_policy(c, 0, 128, 4);
            start_job(worst);
        end
        new_job(2, 2000, 1, 0, 0, 100, worst);
        if (worst != NONE) begin
            for (e = 0; e < ENGINES; e = e + 1)
                if (engine_job[e] == worst) begin
                    engine_capacity[e] = 2;
                    engine_out_rate[e] = 128;
                end
            for (c = 0; c < 8; c = c + 1)
                if (channel_job[c] == worst)
                    set_memory_policy(c, 2, 128, 8);
            start_job(worst);
        end
        for (i = 0; i < 4; i = i + 1) begin
            new_job(2, 400, 3, 60, 50, 0, worst);
            if (worst != NONE) begin
                for (e = 0; e < ENGINES; e = e + 1)
                    if (engine_job[e] == worst) begin
                        engine_capacity[e]  = 1 + {$random(seed)} % 2;
                        engine_out_rate[e]  = 128;
                        engine_take_mode[e] = 2;
                        engine_period[e]    = 2 + i % 3;
                        engine_on[e]        = 1 + (i == 3);
                        engine_phase[e]     = {$random(seed)} % engine_period[e];
                    end
                for (c = 0; c < 8; c = c + 1)
                    if (channel_job[c] == worst)
                        set_memory_policy(c, 0, 128, 4);
                start_job(worst);
            end
        end
        wait_all;
        $display("worst phase: most words in a pipe %0d, in a port %0d, %0d almost-full cycles",
                 most_in_pipe, most_in_port, almost_full_cycles);
        if (most_in_pipe < 500 || almost_full_cycles == 0)
            fail("worst phase did not fill a pipe and a write channel, most words in a pipe", most_in_pipe);

        drain_full(1, 1);
        drain_full(1, 0);
        drain_full(0, 1);
        drain_full(0, 0);
        $display("drain with full buffers: %0d jobs", full_drains);

        // Random jobs, a quarter drained in mid-stream and restarted
        started = 0;
        while (started < rounds) begin
            @(negedge clock);
            serve_jobs;
            if (($random(seed) & 3) == 0) begin
                i = {$random(seed)} % 8;
                new_job(i == 0 ? 1 : 0, i == 1 ? 600 + {$random(seed)} % 1400 : 1 + {$random(seed)} % 120,
                        1 + {$random(seed)} % 5, {$random(seed)} % 100, i == 0 ? 0 : {$random(seed)} % 100,
                        ({$random(seed)} % 4 == 0) ? 30 : 0, spare);
                if (spare != NONE) begin
                    if (({$random(seed)} & 3) == 0)
                        job_abort[spare] = now + 20 + {$random(seed)} % (8 * job_length[spare] + 40);
                    start_job(spare);
                    started = started + 1;
                end
            end
        end
        wait_all;
        $display("random: %0d jobs, %0d drained in mid-stream and restarted", started, jobs_flushed);

        // Connections not yet used, one short job at a time on an idle tile,
        // each job placed only if it uses one of them
        wanted_new = 1'b1;
        for (i = 0; i < 400 && coverage; i = i + 1) begin
            uncovered = 0;
            for (e = 0; e < ENGINES; e = e + 1)
                if (uncovered_engine(e)) uncovered = uncovered + 1;
            if (uncovered > 0) begin
                new_job(0, 8, 4, 50, 100, 0, spare);
                if (spare != NONE) begin
                    start_job(spare);
                    wait_all;
                end
            end
        end
        wanted_new = 1'b0;

        // Tile reset in mid-stream
        for (i = 0; i < 3; i = i + 1)
            reset_in_traffic;

        uncovered = 0;
        for (e = 0; e < ENGINES; e = e + 1)
            for (k = 0; k < 7; k = k + 1)
                if (!covered[7 * e + k] && connection_exists(e, k)) begin
                    if (!connection_usable(e, k)) begin
                        unusable = unusable + 1;
                        $display("table: engine %0d connection %0d reaches pipe %0d, which has no %0s",
                                 e, k, connection_target(e, k), k < 4 ? "feeder" : "reader");
                    end else begin
                        uncovered = uncovered + 1;
                        if (coverage)
                            $display("ERROR: engine %0d connection %0d never carried a word", e, k);
                    end
                end
        if (coverage)
            errors = errors + uncovered;
        else
            $display("coverage not checked, %0d connections without a word", uncovered);
        $display("%0d rounds, %0d jobs, %0d full rate, %0d drained, %0d resets, %0d generator engines, %0d source words, %0d stalled cycles",
                 rounds, jobs_done, full_rate_jobs, jobs_flushed, resets_done, generator_jobs, words_moved, stalled_cycles);
        $display("most words in a pipe %0d, in a port %0d, %0d almost-full cycles, deepest chain %0d engines",
                 most_in_pipe, most_in_port, almost_full_cycles, deepest);
        if (errors == 0)
            $display("PASS tb_crossbar");
        else
            $display("FAIL tb_crossbar: %0d errors", errors);
        $finish;
    end

endmodule
