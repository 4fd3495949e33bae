// =============================================================================
// sb_dispatch_placer.v     Stage placement on free engines and sources
// =============================================================================

module sb_dispatch_placer #(
    parameter REGEX_ENGINES = 8
) (
    input  wire         clock,
    input  wire         reset,

    input  wire         start,
    input  wire [2:0]   stage_count,
    input  wire [15:0]  stage_kinds,
    input  wire [31:0]  stage_sources,
    input  wire [21:0]  busy_engines,
    input  wire [7:0]   busy_channels,
    input  wire [7:0]   busy_pipes,

    output reg          done,
    output reg          success,
    output reg  [31:0]  stage_engines,
    output reg  [31:0]  port_codes,
    output reg  [31:0]  port_units,
    output reg  [31:0]  pipe_codes,
    output reg  [2:0]   write_channel,
    output reg  [3:0]   write_code,
    output reg          write_used,
    output reg  [21:0]  used_engines,
    output reg  [7:0]   used_channels,
    output reg  [7:0]   used_pipes
);

    // The table also carries masks that only the crossbar reads
    /* verilator lint_off UNUSEDPARAM */
    `include "sb_crossbar_table.vh"
    /* verilator lint_on UNUSEDPARAM */

    // -------------------------------------------------------------------------
    // Destinations of every output and its select code at each
    // -------------------------------------------------------------------------
    // Feeders are numbered from 1 in increasing output order at every pipe and
    // write channel. The write channels of an output are tried in increasing
    // channel number, which is also their order in the connection table.

    function [13:0] pipes_of;
        input [4:0] output_index;
        reg   [3:0] pipe, code;
        reg   [1:0] found;
        begin
            pipes_of = 14'd0;
            found = 2'd0;
            for (pipe = 4'd0; pipe < 4'd8; pipe = pipe + 4'd1)
                for (code = 4'd0; code < 4'd8; code = code + 4'd1)
                    if (code < PIPE_FEEDER_COUNT[4*pipe +: 4]
                            && PIPE_FEEDER_TABLE[40*pipe + 5*code +: 5] == output_index
                            && found < 2'd2) begin
                        pipes_of[3*found +: 3]     = pipe[2:0];
                        pipes_of[6 + 4*found +: 4] = code + 4'd1;
                        found = found + 2'd1;
                    end
        end
    endfunction

    function [20:0] channels_of;
        input [4:0] output_index;
        reg   [3:0] channel, code;
        reg   [1:0] found;
        begin
            channels_of = 21'd0;
            found = 2'd0;
            for (channel = 4'd0; channel < 4'd8; channel = channel + 4'd1)
                for (code = 4'd0; code < 4'd8; code = code + 4'd1)
                    if (code < CHANNEL_FEEDER_COUNT[4*channel +: 4]
                            && CHANNEL_FEEDER_TABLE[40*channel + 5*code +: 5] == output_index
                            && found < 2'd3) begin
                        channels_of[3*found +: 3]     = channel[2:0];
                        channels_of[9 + 4*found +: 4] = code + 4'd1;
                        found = found + 2'd1;
                    end
        end
    endfunction

    // Entries are padded to 16 and 32 bits so that a lookup is a plain
    // multiplexer and not an offset multiplication
    function [511:0] all_pipes;
        input [4:0] first;
        reg   [4:0] index;
        begin
            all_pipes = 512'd0;
            for (index = 5'd0; index < 5'd18; index = index + 5'd1)
                all_pipes[16*index +: 14] = pipes_of(first + index);
        end
    endfunction

    function [1023:0] all_channels;
        input [4:0] first;
        reg   [4:0] index;
        begin
            all_channels = 1024'd0;
            for (index = 5'd0; index < 5'd18; index = index + 5'd1)
                all_channels[32*index +: 21] = channels_of(first + index);
        end
    endfunction

    localparam [511:0]  OUTPUT_PIPES    = all_pipes(5'd0);
    localparam [1023:0] OUTPUT_CHANNELS = all_channels(5'd0);

    // -------------------------------------------------------------------------
    // Search state
    // -------------------------------------------------------------------------
    reg        searching;
    reg        evaluate;
    reg [1:0]  stage;
    reg [3:0]  candidate;

    // -------------------------------------------------------------------------
    // Candidate engine
    // -------------------------------------------------------------------------
    wire [3:0] kind    = stage_kinds[4*stage +: 4];
    wire [3:0] source0 = stage_sources[8*stage +: 4];
    wire [3:0] source1 = stage_sources[8*stage + 4 +: 4];
    wire       final_stage = ({1'b0, stage} == stage_count - 3'd1);

    reg  [4:0] kind_base;
    reg  [3:0] kind_engines;

    always @(*) begin
        case (kind)
            4'd1:    begin kind_base = 5'd0;  kind_engines = 4'd4; end
            4'd2:    begin kind_base = 5'd4;  kind_engines = 4'd6; end
            4'd3:    begin kind_base = 5'd10; kind_engines = 4'd4; end
            4'd4:    begin kind_base = 5'd14; kind_engines = REGEX_ENGINES[3:0]; end
            default: begin kind_base = 5'd0;  kind_engines = 4'd0; end
        endcase
    end

    wire [4:0] lookup_engine = kind_base + {1'b0, candidate};
    wire       is_regex   = (kind == 4'd4);
    wire       is_sum     = (kind == 4'd3);
    wire [5:0] port0      = is_regex ? {1'b0, lookup_engine} + 6'd14 : {lookup_engine, 1'b0};
    wire [5:0] port1      = {lookup_engine, 1'b1};
    // Port and output numbers of a candidate beyond its kind's count are
    // never used, because feasible is then 0.
    // Bit 3 of a source number only tells a pipe from a channel, which the
    // select-code position already gives
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] sources_of_port0 = PORT_SOURCE_TABLE[16*port0 +: 16];
    wire [15:0] sources_of_port1 = PORT_SOURCE_TABLE[16*port1 +: 16];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]  output_index     = is_regex ? lookup_engine - 5'd4 : lookup_engine;
    wire [20:0] write_entry      = OUTPUT_CHANNELS[32*output_index +: 21];

    // -------------------------------------------------------------------------
    // Producer of a stage input
    // -------------------------------------------------------------------------
    wire [4:0] producer0 = stage_engines[8*source0[1:0] +: 5];
    wire [4:0] producer1 = stage_engines[8*source1[1:0] +: 5];
    wire [4:0] producer_output0 = (producer0 >= 5'd14) ? producer0 - 5'd4 : producer0;
    wire [4:0] producer_output1 = (producer1 >= 5'd14) ? producer1 - 5'd4 : producer1;
    wire [13:0] feed_entry0 = OUTPUT_PIPES[16*producer_output0 +: 14];
    wire [13:0] feed_entry1 = OUTPUT_PIPES[16*producer_output1 +: 14];

    // -------------------------------------------------------------------------
    // Lookup cycle: the candidate's sources and whether each is free
    // -------------------------------------------------------------------------
    // The used sets change only when a stage is committed, so whether a unit
    // is free is looked up with the tables and registered. The next cycle
    // only settles the choices between the ports and the write channel.
    wire [2:0] table_a0 = sources_of_port0[2:0];
    wire [2:0] table_b0 = sources_of_port0[6:4];
    wire [2:0] table_p0 = sources_of_port0[10:8];
    wire [2:0] table_q0 = sources_of_port0[14:12];
    wire [2:0] table_a1 = sources_of_port1[2:0];
    wire [2:0] table_b1 = sources_of_port1[6:4];
    wire [2:0] table_p1 = sources_of_port1[10:8];
    wire [2:0] table_q1 = sources_of_port1[14:12];

    function fed;
        input [2:0]  pipe;
        input [5:0]  feeds;
        begin
            fed = (feeds[2:0] == pipe) || (feeds[5:3] == pipe);
        end
    endfunction

    reg  [4:0]  engine;
    reg  [11:0] units0, units1;
    reg  [3:0]  free0, free1;
    reg  [20:0] lookup_write;
    reg  [2:0]  free_write;
    reg  [10:0] lookup_feeds0, lookup_feeds1;
    reg         lookup_exists;
    reg         engine_free;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            engine        <= 5'd0;
            units0        <= 12'd0;
            units1        <= 12'd0;
            free0         <= 4'd0;
            free1         <= 4'd0;
            lookup_write  <= 21'd0;
            free_write    <= 3'd0;
            lookup_feeds0 <= 11'd0;
            lookup_feeds1 <= 11'd0;
            lookup_exists <= 1'b0;
            engine_free   <= 1'b0;
        end else begin
            engine        <= lookup_engine;
            units0        <= {table_q0, table_p0, table_b0, table_a0};
            units1        <= {table_q1, table_p1, table_b1, table_a1};
            free0         <= {!used_pipes[table_q0] && fed(table_q0, feed_entry0[5:0]),
                              !used_pipes[table_p0] && fed(table_p0, feed_entry0[5:0]),
                              !used_channels[table_b0], !used_channels[table_a0]};
            free1         <= {!used_pipes[table_q1] && fed(table_q1, feed_entry1[5:0]),
                              !used_pipes[table_p1] && fed(table_p1, feed_entry1[5:0]),
                              !used_channels[table_b1], !used_channels[table_a1]};
            lookup_write  <= write_entry;
            free_write    <= {!used_channels[write_entry[8:6]], !used_channels[write_entry[5:3]],
                              !used_channels[write_entry[2:0]]};
            lookup_feeds0 <= {feed_entry0[13:6], feed_entry0[2:0]};
            lookup_feeds1 <= {feed_entry1[13:6], feed_entry1[2:0]};
            lookup_exists <= ({1'b0, candidate} < {1'b0, kind_engines});
            engine_free   <= !used_engines[lookup_engine];
        end
    end

    wire [8:0]  write_channels = lookup_write[8:0];
    wire [11:0] write_codes    = lookup_write[20:9];
    wire [7:0]  feed_codes0    = lookup_feeds0[10:3];
    wire [7:0]  feed_codes1    = lookup_feeds1[10:3];

    // -------------------------------------------------------------------------
    // Check cycle: source choice per port, then the write channel
    // -------------------------------------------------------------------------
    // Port 0 is chosen first and its pick is excluded from port 1, as the
    // trial lists of the reference rule do.

    reg        found0, found1, found_write;
    reg [2:0]  code0, code1;
    reg [2:0]  unit0, unit1;
    reg [3:0]  pipe_code0, pipe_code1;
    reg        channel0, channel1;
    reg [7:0]  trial_channels, trial_pipes;
    reg [2:0]  write_pick;
    reg [3:0]  write_pick_code;
    reg [2:0]  option;
    integer    slot;

    always @(*) begin
        found0 = 1'b1;
        found1 = 1'b1;
        found_write = 1'b1;
        code0 = 3'd0;
        code1 = 3'd0;
        unit0 = 3'd0;
        unit1 = 3'd0;
        channel0 = 1'b0;
        channel1 = 1'b0;
        trial_channels = 8'd0;
        trial_pipes = 8'd0;
        write_pick = 3'd0;
        write_pick_code = 4'd0;
        option = 3'd0;
        slot = 0;

        // Port 0
        if (source0 >= 4'd1 && source0 <= 4'd4) begin
            channel0 = 1'b1;
            if (free0[0]) begin
                code0 = 3'd1;
                unit0 = units0[2:0];
            end else if (free0[1]) begin
                code0 = 3'd2;
                unit0 = units0[5:3];
            end else
                found0 = 1'b0;
        end else if (source0 >= 4'd8) begin
            if (free0[2]) begin
                code0 = 3'd3;
                unit0 = units0[8:6];
            end else if (free0[3]) begin
                code0 = 3'd4;
                unit0 = units0[11:9];
            end else
                found0 = 1'b0;
        end else
            found0 = 1'b0;

        // Port 1, never on a unit that port 0 took
        if (source1 >= 4'd1 && source1 <= 4'd4) begin
            channel1 = 1'b1;
            if (free1[0] && !(channel0 && unit0 == units1[2:0])) begin
                code1 = 3'd1;
                unit1 = units1[2:0];
            end else if (free1[1] && !(channel0 && unit0 == units1[5:3])) begin
                code1 = 3'd2;
                unit1 = units1[5:3];
            end else
                found1 = 1'b0;
        end else if (source1 >= 4'd8) begin
            if (free1[2] && !(!channel0 && unit0 == units1[8:6])) begin
                code1 = 3'd3;
                unit1 = units1[8:6];
            end else if (free1[3] && !(!channel0 && unit0 == units1[11:9])) begin
                code1 = 3'd4;
                unit1 = units1[11:9];
            end else
                found1 = 1'b0;
        end

        if (code0 != 3'd0) begin
            if (channel0)
                trial_channels[unit0] = 1'b1;
            else
                trial_pipes[unit0] = 1'b1;
        end
        if (code1 != 3'd0) begin
            if (channel1)
                trial_channels[unit1] = 1'b1;
            else
                trial_pipes[unit1] = 1'b1;
        end
        pipe_code0 = 4'd0;
        pipe_code1 = 4'd0;
        if (code0 >= 3'd3)
            pipe_code0 = (lookup_feeds0[2:0] == unit0) ? feed_codes0[3:0] : feed_codes0[7:4];
        if (code1 >= 3'd3)
            pipe_code1 = (lookup_feeds1[2:0] == unit1) ? feed_codes1[3:0] : feed_codes1[7:4];

        // Write channel of a final stage other than aggregation
        if (final_stage && !is_sum) begin
            found_write = 1'b0;
            for (slot = 2; slot >= 0; slot = slot - 1) begin
                option = write_channels[3*slot +: 3];
                if (free_write[slot]
                        && !(channel0 && code0 != 3'd0 && unit0 == option)
                        && !(channel1 && code1 != 3'd0 && unit1 == option)) begin
                    found_write = 1'b1;
                    write_pick = option;
                    write_pick_code = write_codes[4*slot +: 4];
                end
            end
        end
    end

    wire candidate_exists = lookup_exists;
    integer field;
    wire feasible = candidate_exists && engine_free && found0 && found1 && found_write;
    wire last_stage_placed = feasible && final_stage;

    // -------------------------------------------------------------------------
    // Search
    // -------------------------------------------------------------------------
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            searching      <= 1'b0;
            evaluate       <= 1'b0;
            stage          <= 2'd0;
            candidate      <= 4'd0;
            done           <= 1'b0;
            success        <= 1'b0;
            stage_engines  <= {32{1'b1}};
            port_codes     <= 32'd0;
            port_units     <= 32'd0;
            pipe_codes     <= 32'd0;
            write_channel  <= 3'd0;
            write_code     <= 4'd0;
            write_used     <= 1'b0;
            used_engines   <= 22'd0;
            used_channels  <= 8'd0;
            used_pipes     <= 8'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                searching     <= 1'b1;
                evaluate      <= 1'b0;
                stage         <= 2'd0;
                candidate     <= 4'd0;
                success       <= 1'b0;
                stage_engines <= {32{1'b1}};
                port_codes    <= 32'd0;
                port_units    <= 32'd0;
                pipe_codes    <= 32'd0;
                write_used    <= 1'b0;
                used_engines  <= busy_engines;
                used_channels <= busy_channels;
                used_pipes    <= busy_pipes;
            end else if (searching && !evaluate) begin
                evaluate <= 1'b1;
            end else if (searching) begin
                evaluate <= 1'b0;
                if (feasible) begin
                    for (field = 0; field < 4; field = field + 1)
                        if (stage == field[1:0]) begin
                            stage_engines[8*field +: 8] <= {3'b111, engine};
                            port_codes[8*field +: 8]    <= {1'b0, code1, 1'b0, code0};
                            port_units[8*field +: 8]    <= {1'b0, unit1, 1'b0, unit0};
                            pipe_codes[8*field +: 8]    <= {pipe_code1, pipe_code0};
                        end
                    used_engines <= used_engines | (22'd1 << engine);
                    used_channels                   <= used_channels | trial_channels
                                                       | (last_stage_placed && !is_sum ? (8'd1 << write_pick) : 8'd0);
                    used_pipes                      <= used_pipes | trial_pipes;
                    if (last_stage_placed && !is_sum) begin
                        write_channel <= write_pick;
                        write_code    <= write_pick_code;
                        write_used    <= 1'b1;
                    end
                    candidate <= 4'd0;
                    stage     <= stage + 2'd1;
                    if (last_stage_placed) begin
                        searching <= 1'b0;
                        done      <= 1'b1;
                        success   <= 1'b1;
                    end
                end else if (!candidate_exists) begin
                    searching <= 1'b0;
                    done      <= 1'b1;
                    success   <= 1'b0;
                end else
                    candidate <= candidate + 4'd1;
            end
        end
    end

endmodule
