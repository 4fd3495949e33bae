// =============================================================================
// tb_crossbar.v  Self-checking testbench for the crossbar and pipes
// =============================================================================
`timescale 1ns/1ps

module tb_crossbar;

    localparam PORTS     = 36;
    localparam OUTPUTS   = 18;
    localparam PRODUCERS = 8 + OUTPUTS;
    localparam NONE      = -1;

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #5 clock = ~clock;

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    reg              config_write = 1'b0;
    reg  [5:0]       config_index = 6'd0;
    reg  [3:0]       config_value = 4'd0;
    reg  [15:0]      flush_sources = 16'd0;
    reg  [35:0]      flush_ports = 36'd0;
    reg  [7:0]       flush_pipes = 8'd0;
    reg  [7:0]       flush_write_channels = 8'd0;

    reg  [7:0]       channel_valid = 8'd0;
    wire [7:0]       channel_ready;
    reg  [8*64-1:0]  channel_data = 0;
    reg  [8*2-1:0]   channel_slot_valid = 0;
    reg  [7:0]       channel_last = 8'd0;
    reg  [17:0]      engine_valid = 18'd0;
    wire [17:0]      engine_ready;
    reg  [18*64-1:0] engine_data = 0;
    reg  [18*2-1:0]  engine_slot_valid = 0;
    reg  [17:0]      engine_last = 18'd0;
    wire [35:0]      port_valid;
    reg  [35:0]      port_ready = 36'd0;
    wire [36*64-1:0] port_data;
    wire [36*2-1:0]  port_slot_valid;
    wire [35:0]      port_last;
    wire [7:0]       write_valid;
    reg  [7:0]       write_ready = 8'd0;
    wire [8*64-1:0]  write_data;
    wire [8*2-1:0]   write_slot_valid;
    wire [7:0]       write_last;
    wire [15:0]      handshake_moved, handshake_stalled;

    sb_crossbar dut (
        .clock                (clock),
        .reset                (reset),
        .config_write         (config_write),
        .config_index         (config_index),
        .config_value         (config_value),
        .flush_sources        (flush_sources),
        .flush_ports          (flush_ports),
        .flush_pipes          (flush_pipes),
        .flush_write_channels (flush_write_channels),
        .channel_valid        (channel_valid),
        .channel_ready        (channel_ready),
        .channel_data         (channel_data),
        .channel_slot_valid   (channel_slot_valid),
        .channel_last         (channel_last),
        .engine_valid         (engine_valid),
        .engine_ready         (engine_ready),
        .engine_data          (engine_data),
        .engine_slot_valid    (engine_slot_valid),
        .engine_last          (engine_last),
        .port_valid           (port_valid),
        .port_ready           (port_ready),
        .port_data            (port_data),
        .port_slot_valid      (port_slot_valid),
        .port_last            (port_last),
        .write_valid          (write_valid),
        .write_ready          (write_ready),
        .write_data           (write_data),
        .write_slot_valid     (write_slot_valid),
        .write_last           (write_last),
        .handshake_moved      (handshake_moved),
        .handshake_stalled    (handshake_stalled)
    );

    // Internal state for the end-of-round checks
    wire [3:0] source_credits [0:15];
    wire [3:0] output_credits [0:17];
    wire [9:0] pipe_occupancy [0:7];
    wire [7:0] pipe_head;
    wire [66:0] port_stage [0:35];
    genvar g;
    generate
        for (g = 0; g < 36; g = g + 1) begin : port_probe
            assign port_stage[g] = dut.engine_port[g].buffer.stage_word;
        end
        for (g = 0; g < 16; g = g + 1) begin : source_probe
            assign source_credits[g] = dut.source_link[g].link.credits;
        end
        for (g = 0; g < 18; g = g + 1) begin : output_probe
            assign output_credits[g] = dut.output_link[g].link.credits;
        end
        for (g = 0; g < 8; g = g + 1) begin : pipe_probe
            assign pipe_occupancy[g] = dut.destination[g].pipe.occupancy;
            assign pipe_head[g]      = dut.destination[g].pipe.head_valid;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Link table, read from the placement model
    // -------------------------------------------------------------------------

    reg [7:0] links [0:271];

    function integer port_source(input integer port, input integer code);
        port_source = links[4 * port + code - 1];
    endfunction

    function integer pipe_feeder(input integer pipe, input integer code);
        pipe_feeder = links[144 + 8 * pipe + code - 1] == 8'h1f ? NONE : links[144 + 8 * pipe + code - 1];
    endfunction

    function integer channel_feeder(input integer channel, input integer code);
        channel_feeder = links[208 + 8 * channel + code - 1] == 8'h1f ? NONE : links[208 + 8 * channel + code - 1];
    endfunction

    // -------------------------------------------------------------------------
    // Stream words: a function of the epoch, producer and index
    // -------------------------------------------------------------------------

    function [66:0] stream_word(input integer epoch, input integer producer, input integer index, input integer length);
        reg [31:0] hash;
        begin
            hash = epoch * 32'h9e3779b1 ^ producer * 32'h85ebca6b ^ index * 32'hc2b2ae35;
            hash = hash ^ (hash >> 15);
            hash = hash * 32'h2c1b3c6d;
            hash = hash ^ (hash >> 12);
            stream_word = {index == length - 1, hash[1:0], epoch[7:0], producer[7:0], index[15:0], hash};
        end
    endfunction

    // -------------------------------------------------------------------------
    // Round state
    // -------------------------------------------------------------------------

    integer errors = 0;
    integer cycle  = 0;
    integer seed   = 1;

    always @(posedge clock)
        cycle <= cycle + 1;

    // Producers 0-7 are channels, 8 + o are engine outputs
    integer producer_length  [0:PRODUCERS-1];
    integer producer_index   [0:PRODUCERS-1];
    integer producer_epoch   [0:PRODUCERS-1];
    integer producer_rate    [0:PRODUCERS-1];
    integer producer_used    [0:PRODUCERS-1];

    // Sinks 0-35 are ports, 36 + w are write channels
    integer sink_producer    [0:PORTS+7];
    integer sink_index       [0:PORTS+7];
    integer sink_rate        [0:PORTS+7];
    integer sink_hold        [0:PORTS+7];
    integer sink_code        [0:PORTS+7];
    integer sink_pipe        [0:PORTS+7];
    integer sink_pipe_code   [0:PORTS+7];
    reg     sink_flushed     [0:PORTS+7];

    integer port_code_value  [0:PORTS-1];
    integer pipe_code_value  [0:7];
    integer channel_code_value [0:7];
    integer pipe_used        [0:7];

    reg     covered_port     [0:143];
    reg     covered_pipe     [0:63];
    reg     covered_channel  [0:63];

    reg     running = 1'b0;
    integer flush_cycle = -1;
    reg [35+8:0] flush_sinks;
    integer round_number = 0;
    integer words_moved = 0, stalls_seen = 0, flushes_done = 0, rounds_with_flush = 0;
    integer s, p, o, k, c, w, i, attempt;
    integer source_moved [0:15];
    reg [66:0] idle_stage [0:35];

    // -------------------------------------------------------------------------
    // Producers
    // -------------------------------------------------------------------------

    reg [66:0] word;
    integer    n;

    always @(posedge clock) begin
        for (n = 0; n < PRODUCERS; n = n + 1) begin
            if (n < 8 ? (channel_valid[n] && channel_ready[n]) : (engine_valid[n - 8] && engine_ready[n - 8]))
                producer_index[n] = producer_index[n] + 1;
            if (n < 8 ? !(channel_valid[n] && !channel_ready[n]) : !(engine_valid[n - 8] && !engine_ready[n - 8])) begin
                if (running && producer_index[n] < producer_length[n] && ($random(seed) & 127) < producer_rate[n]) begin
                    word = stream_word(producer_epoch[n], n, producer_index[n], producer_length[n]);
                    if (n < 8) begin
                        channel_valid[n]            <= 1'b1;
                        {channel_last[n], channel_slot_valid[2*n +: 2], channel_data[64*n +: 64]} <= word;
                    end else begin
                        engine_valid[n - 8]         <= 1'b1;
                        {engine_last[n - 8], engine_slot_valid[2*(n-8) +: 2], engine_data[64*(n-8) +: 64]} <= word;
                    end
                end else begin
                    if (n < 8) channel_valid[n] <= 1'b0;
                    else       engine_valid[n - 8] <= 1'b0;
                end
            end
        end
        if (!reset) begin
            if (handshake_stalled != 16'd0)
                stalls_seen = stalls_seen + 1;
            for (n = 0; n < 16; n = n + 1)
                if (handshake_moved[n]) begin
                    words_moved     = words_moved + 1;
                    source_moved[n] = source_moved[n] + 1;
                end
        end
    end

    // -------------------------------------------------------------------------
    // Sinks
    // -------------------------------------------------------------------------

    reg        sink_valid, sink_taken;
    reg [66:0] received, expected;
    integer    m;

    always @(posedge clock) begin
        for (m = 0; m < PORTS + 8; m = m + 1) begin
            sink_valid = m < PORTS ? port_valid[m] : write_valid[m - PORTS];
            sink_taken = sink_valid && (m < PORTS ? port_ready[m] : write_ready[m - PORTS]);
            received   = m < PORTS ? {port_last[m], port_slot_valid[2*m +: 2], port_data[64*m +: 64]}
                                   : {write_last[m-PORTS], write_slot_valid[2*(m-PORTS) +: 2], write_data[64*(m-PORTS) +: 64]};
            if (sink_taken) begin
                if (sink_producer[m] == NONE) begin
                    $display("ERROR: sink %0d received %h without a source at %0t", m, received, $time);
                    errors = errors + 1;
                end else begin
                    expected = stream_word(producer_epoch[sink_producer[m]], sink_producer[m], sink_index[m],
                                           producer_length[sink_producer[m]]);
                    if (received !== expected || sink_index[m] >= producer_length[sink_producer[m]]) begin
                        $display("ERROR: sink %0d word %0d is %h, expected %h from producer %0d at %0t", m,
                                 sink_index[m], received, expected, sink_producer[m], $time);
                        errors = errors + 1;
                    end
                    if (m < PORTS)
                        covered_port[4 * m + sink_code[m] - 1] = 1'b1;
                    else
                        covered_channel[8 * (m - PORTS) + sink_code[m] - 1] = 1'b1;
                    if (sink_pipe[m] != NONE)
                        covered_pipe[8 * sink_pipe[m] + sink_pipe_code[m] - 1] = 1'b1;
                end
                sink_index[m] = sink_index[m] + 1;
            end
            if (sink_hold[m] > 0)
                sink_hold[m] = sink_hold[m] - 1;
            if (m < PORTS)
                port_ready[m] <= sink_hold[m] == 0 && ($random(seed) & 127) < sink_rate[m];
            else
                write_ready[m - PORTS] <= sink_hold[m] == 0 && ($random(seed) & 127) < sink_rate[m];
        end
    end

    // -------------------------------------------------------------------------
    // Flush: both ends of a chain in one cycle, then a new epoch on it
    // -------------------------------------------------------------------------

    task flush_chains(input integer count);
        integer chosen, sink, producer;
        begin
            flush_sinks = 0;
            for (chosen = 0; chosen < count; chosen = chosen + 1) begin
                sink = {$random(seed)} % (PORTS + 8);
                if (sink_producer[sink] != NONE)
                    flush_sinks[sink] = 1'b1;
            end
            @(posedge clock);
            for (sink = 0; sink < PORTS + 8; sink = sink + 1)
                if (flush_sinks[sink]) begin
                    producer = sink_producer[sink];
                    if (sink < PORTS) begin
                        flush_ports[sink] <= 1'b1;
                        if (sink_pipe[sink] == NONE) begin
                            flush_sources[producer] <= 1'b1;
                        end else begin
                            flush_sources[8 + sink_pipe[sink]] <= 1'b1;
                            flush_pipes[sink_pipe[sink]]       <= 1'b1;
                        end
                    end else begin
                        flush_write_channels[sink - PORTS] <= 1'b1;
                    end
                end
            // The flush cycle: the producer is held off, the sink may still take
            // an old word. From the next cycle only the new epoch may arrive.
            @(posedge clock);
            flush_sources        <= 16'd0;
            flush_ports          <= 36'd0;
            flush_pipes          <= 8'd0;
            flush_write_channels <= 8'd0;
            for (sink = 0; sink < PORTS + 8; sink = sink + 1)
                if (flush_sinks[sink]) begin
                    producer = sink_producer[sink];
                    if (producer_index[producer] < producer_length[producer] || sink_index[sink] < producer_length[producer])
                        flushes_done = flushes_done + 1;
                    producer_epoch[producer]  = producer_epoch[producer] + 64;
                    producer_index[producer]  = 0;
                    producer_length[producer] = 1 + ($random(seed) & 31);
                    sink_index[sink]          = 0;
                    if (producer < 8) channel_valid[producer] <= 1'b0;
                    else              engine_valid[producer - 8] <= 1'b0;
                end
        end
    endtask

    // -------------------------------------------------------------------------
    // One round: random links, configuration, traffic, optional flush
    // -------------------------------------------------------------------------

    task configure(input integer index, input integer value);
        begin
            @(posedge clock);
            config_write <= 1'b1;
            config_index <= index;
            config_value <= value;
            @(posedge clock);
            config_write <= 1'b0;
            config_index <= 6'hx;
            config_value <= 4'hx;
            repeat ($random(seed) & 1) @(posedge clock);
        end
    endtask

    function integer pick_code(input integer count, input integer kind, input integer number);
        integer tries, code;
        begin
            // Prefer a code whose connection has not carried a word yet
            pick_code = 1 + {$random(seed)} % count;
            for (tries = 0; tries < 2 * count; tries = tries + 1) begin
                code = 1 + {$random(seed)} % count;
                if (kind == 0 ? !covered_port[4 * number + code - 1] :
                    kind == 1 ? !covered_pipe[8 * number + code - 1] : !covered_channel[8 * number + code - 1])
                    pick_code = code;
            end
        end
    endfunction

    function integer feeder_count(input integer kind, input integer number);
        integer code;
        begin
            feeder_count = 0;
            for (code = 1; code <= 8; code = code + 1)
                if ((kind == 1 ? pipe_feeder(number, code) : channel_feeder(number, code)) != NONE)
                    feeder_count = code;
        end
    endfunction

    integer order [0:63];
    integer temporary, source, feeder, longest, round_flush, long_chain, waited;
    reg     incomplete;

    task run_round(input integer flush_count, input integer long_streams);
        begin
            round_number = round_number + 1;
            for (s = 0; s < PRODUCERS; s = s + 1) begin
                producer_used[s]   = 0;
                producer_length[s] = 0;
                producer_index[s]  = 0;
                producer_epoch[s]  = round_number;
                producer_rate[s]   = (($random(seed) & 3) == 0) ? 10 : 50 + ($random(seed) & 77);
            end
            for (i = 0; i < PORTS + 8; i = i + 1) begin
                sink_producer[i] = NONE;
                sink_index[i]    = 0;
                sink_pipe[i]     = NONE;
                sink_code[i]     = 0;
                sink_rate[i]     = (($random(seed) & 3) == 0) ? 12 : 40 + ($random(seed) & 87);
                sink_hold[i]     = 0;
            end
            for (k = 0; k < 8; k = k + 1) begin
                pipe_used[k]          = 0;
                pipe_code_value[k]    = 0;
                channel_code_value[k] = 0;
            end

            // Ports in random order, each on a free source
            for (i = 0; i < PORTS; i = i + 1) order[i] = i;
            for (i = PORTS - 1; i > 0; i = i - 1) begin
                k = {$random(seed)} % (i + 1);
                temporary = order[i]; order[i] = order[k]; order[k] = temporary;
            end
            for (i = 0; i < PORTS; i = i + 1) begin
                p = order[i];
                port_code_value[p] = 0;
                if (($random(seed) & 7) != 0) begin
                    c = pick_code(4, 0, p);
                    source = port_source(p, c);
                    if (source < 8 && !producer_used[source]) begin
                        producer_used[source] = 1;
                        port_code_value[p]    = c;
                        sink_producer[p]      = source;
                        sink_code[p]          = c;
                    end else if (source >= 8 && !pipe_used[source - 8]) begin
                        k = source - 8;
                        for (attempt = 0; attempt < 4 && port_code_value[p] == 0; attempt = attempt + 1) begin
                            temporary = pick_code(feeder_count(1, k), 1, k);
                            feeder    = pipe_feeder(k, temporary);
                            if (!producer_used[8 + feeder]) begin
                                producer_used[8 + feeder] = 1;
                                pipe_used[k]          = 1;
                                pipe_code_value[k]    = temporary;
                                port_code_value[p]    = c;
                                sink_producer[p]      = 8 + feeder;
                                sink_code[p]          = c;
                                sink_pipe[p]          = k;
                                sink_pipe_code[p]     = temporary;
                            end
                        end
                    end
                end
            end

            // Write channels on free outputs
            for (w = 0; w < 8; w = w + 1)
                if (($random(seed) & 7) != 0)
                    for (attempt = 0; attempt < 4 && channel_code_value[w] == 0; attempt = attempt + 1) begin
                        temporary = pick_code(feeder_count(2, w), 2, w);
                        feeder    = channel_feeder(w, temporary);
                        if (!producer_used[8 + feeder]) begin
                            producer_used[8 + feeder] = 1;
                            channel_code_value[w]     = temporary;
                            sink_producer[PORTS + w]  = 8 + feeder;
                            sink_code[PORTS + w]      = temporary;
                        end
                    end

            // Configuration in random order, with unused entries cleared
            for (i = 0; i < 52; i = i + 1) order[i] = i;
            for (i = 51; i > 0; i = i - 1) begin
                k = {$random(seed)} % (i + 1);
                temporary = order[i]; order[i] = order[k]; order[k] = temporary;
            end
            for (i = 0; i < 52; i = i + 1)
                configure(order[i], order[i] < 36 ? port_code_value[order[i]] :
                                    order[i] < 44 ? pipe_code_value[order[i] - 36] : channel_code_value[order[i] - 44]);

            // Stream lengths; a long stream fills its pipe while the port waits
            long_chain = NONE;
            for (s = 0; s < PRODUCERS; s = s + 1)
                if (producer_used[s])
                    producer_length[s] = 1 + ($random(seed) & 63);
            if (long_streams)
                for (p = 0; p < PORTS; p = p + 1)
                    if (long_chain == NONE && sink_pipe[p] != NONE) begin
                        long_chain = p;
                        producer_length[sink_producer[p]] = 700 + ($random(seed) & 255);
                        producer_rate[sink_producer[p]]   = 128;
                        sink_hold[p] = 900;
                    end
            for (i = 0; i < PORTS + 8; i = i + 1)
                sink_flushed[i] = 1'b0;

            for (s = 0; s < 16; s = s + 1)
                source_moved[s] = 0;
            for (p = 0; p < PORTS; p = p + 1)
                idle_stage[p] = port_stage[p];

            running = 1'b1;
            if (flush_count > 0) begin
                repeat (5 + {$random(seed)} % (long_streams ? 800 : 60)) @(posedge clock);
                flush_chains(flush_count);
                rounds_with_flush = rounds_with_flush + 1;
            end

            // Wait until every sink has its whole stream
            waited = 0;
            incomplete = 1'b1;
            while (incomplete) begin
                @(posedge clock);
                incomplete = 1'b0;
                for (i = 0; i < PORTS + 8; i = i + 1)
                    if (sink_producer[i] != NONE && sink_index[i] < producer_length[sink_producer[i]])
                        incomplete = 1'b1;
                waited = waited + 1;
                if (waited > 20000) begin
                    $display("ERROR: round %0d does not finish", round_number);
                    for (i = 0; i < PORTS + 8; i = i + 1)
                        if (sink_producer[i] != NONE && sink_index[i] < producer_length[sink_producer[i]])
                            $display("  sink %0d has %0d of %0d words from producer %0d", i, sink_index[i],
                                     producer_length[sink_producer[i]], sink_producer[i]);
                    errors = errors + 1;
                    incomplete = 1'b0;
                end
            end
            running = 1'b0;

            // Everything drained: credits home, buffers and pipes empty
            repeat (12) @(posedge clock);
            for (s = 0; s < 16; s = s + 1)
                if (source_credits[s] !== 4'd8) begin
                    $display("ERROR: round %0d source %0d has %0d credits", round_number, s, source_credits[s]);
                    errors = errors + 1;
                end
            for (o = 0; o < OUTPUTS; o = o + 1)
                if (output_credits[o] !== 4'd8) begin
                    $display("ERROR: round %0d output %0d has %0d credits", round_number, o, output_credits[o]);
                    errors = errors + 1;
                end
            for (k = 0; k < 8; k = k + 1)
                if (pipe_occupancy[k] !== 10'd0 || pipe_head[k] !== 1'b0) begin
                    $display("ERROR: round %0d pipe %0d holds words", round_number, k);
                    errors = errors + 1;
                end
            // A port without a source never changes, and without a flush every
            // word a source passed on reached its port
            for (p = 0; p < PORTS; p = p + 1) begin
                if (sink_producer[p] == NONE && port_stage[p] !== idle_stage[p]) begin
                    $display("ERROR: round %0d port %0d without a source changed its stage", round_number, p);
                    errors = errors + 1;
                end
                if (flush_count == 0 && sink_producer[p] != NONE &&
                    source_moved[sink_pipe[p] == NONE ? sink_producer[p] : 8 + sink_pipe[p]] != sink_index[p]) begin
                    $display("ERROR: round %0d port %0d took %0d words, its source moved %0d", round_number, p,
                             sink_index[p], source_moved[sink_pipe[p] == NONE ? sink_producer[p] : 8 + sink_pipe[p]]);
                    errors = errors + 1;
                end
            end
            if (port_valid !== 36'd0 || write_valid !== 8'd0 || channel_valid !== 8'd0 || engine_valid !== 18'd0) begin
                $display("ERROR: round %0d ends with words in flight", round_number);
                errors = errors + 1;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    integer rounds = 300, coverage = 1, uncovered;
    reg [1023:0] links_file;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        if ($value$plusargs("rounds=%d", rounds))
            $display("rounds %0d", rounds);
        if ($value$plusargs("coverage=%d", coverage))
            $display("coverage check %0d", coverage);
        if (!$value$plusargs("links=%s", links_file)) begin
            $display("ERROR: no +links= file");
            $finish;
        end
        $readmemh(links_file, links);
        for (i = 0; i < 144; i = i + 1) covered_port[i] = 1'b0;
        for (i = 0; i < 64; i = i + 1) begin
            covered_pipe[i]    = 1'b0;
            covered_channel[i] = 1'b0;
        end
        for (s = 0; s < PRODUCERS; s = s + 1) begin
            producer_length[s] = 0;
            producer_index[s]  = 0;
            producer_epoch[s]  = 0;
            producer_rate[s]   = 0;
        end
        for (i = 0; i < PORTS + 8; i = i + 1) begin
            sink_producer[i] = NONE;
            sink_index[i]    = 0;
            sink_rate[i]     = 0;
            sink_hold[i]     = 0;
            sink_pipe[i]     = NONE;
        end
        repeat (3) @(posedge clock);
        reset = 1'b0;
        repeat (3) @(posedge clock);

        for (round_flush = 0; round_flush < rounds; round_flush = round_flush + 1)
            run_round((round_flush % 3 == 2) ? 1 + ($random(seed) & 7) : 0, round_flush % 10 == 9);

        uncovered = 0;
        for (i = 0; i < 144; i = i + 1)
            if (!covered_port[i]) begin
                if (coverage) $display("ERROR: port %0d code %0d never carried a word", i / 4, i % 4 + 1);
                uncovered = uncovered + 1;
            end
        for (i = 0; i < 64; i = i + 1) begin
            if (!covered_pipe[i] && pipe_feeder(i / 8, i % 8 + 1) != NONE) begin
                if (coverage) $display("ERROR: pipe %0d code %0d never carried a word", i / 8, i % 8 + 1);
                uncovered = uncovered + 1;
            end
            if (!covered_channel[i] && channel_feeder(i / 8, i % 8 + 1) != NONE) begin
                if (coverage) $display("ERROR: write channel %0d code %0d never carried a word", i / 8, i % 8 + 1);
                uncovered = uncovered + 1;
            end
        end
        if (coverage)
            errors = errors + uncovered;
        else
            $display("coverage not checked, %0d connections without a word", uncovered);
        $display("%0d rounds, %0d with a flush, %0d chains flushed in mid-stream, %0d source words, %0d stalled cycles",
                 round_number, rounds_with_flush, flushes_done, words_moved, stalls_seen);
        if (errors == 0)
            $display("PASS tb_crossbar");
        else
            $display("FAIL tb_crossbar: %0d errors", errors);
        $finish;
    end

endmodule
