// =============================================================================
// sb_dispatcher.v          Job polling with START and END sequencers
// =============================================================================

module sb_dispatcher #(
    parameter REGEX_ENGINES  = 8,
    parameter MEMORY_LATENCY = 16
) (
    input  wire           clock,
    input  wire           reset,

    // Tile registers
    input  wire           hold,
    input  wire [15:0]    poll_interval,
    input  wire [4:0]     queue_enable,
    output wire [2:0]     queue_select,
    input  wire [20:0]    queue_base,
    input  wire [3:0]     queue_size,
    input  wire [11:0]    queue_head,
    input  wire [31:0]    queue_sequence,
    input  wire [31:0]    cycle_count,
    output reg            queue_advance,
    output reg  [2:0]     advance_queue,
    output reg  [11:0]    advance_head,
    output reg  [31:0]    advance_sequence,
    output reg            status_ok,
    output reg            status_failed,
    output reg            status_lost,
    output reg  [21:0]    engine_allocated,
    output reg  [7:0]     channel_allocated,
    output reg  [7:0]     pipe_allocated,

    // Memory requester
    output reg            mreq_valid,
    output reg            mreq_write,
    output reg  [20:0]    mreq_address,
    input  wire           mreq_grant,
    output wire [63:0]    mwdata,
    output wire [7:0]     mwmask,
    input  wire           mrdata_valid,
    input  wire [63:0]    mrdata,

    // Configuration bus
    output reg            config_write,
    output reg            route_write,
    output reg  [4:0]     config_unit,
    output reg  [2:0]     config_index,
    output reg  [31:0]    config_data,

    // Unit control: engines 0-21, channels 22-29
    output reg  [29:0]    unit_start,
    output reg  [29:0]    unit_abort,
    output reg  [29:0]    unit_free,
    output reg  [15:0]    flush_sources,
    output reg  [21:0]    flush_engines,
    output reg  [7:0]     flush_pipes,

    // Unit status
    // A job ends at its final unit, so only the aggregation engines' flags
    // are read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [21:0]    engine_finished,
    /* verilator lint_on UNUSEDSIGNAL */
    // Matchers have no run-time error, so engines 14-21 are not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [175:0]   engine_error,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]     channel_finished,
    input  wire [255:0]   channel_rows_written,

    // Aggregation results
    input  wire [3:0]     result_valid,
    output reg  [3:0]     result_ready,
    input  wire [255:0]   result_data,
    input  wire [3:0]     result_last,

    // Matcher pattern load
    output reg  [7:0]     pattern_write,
    output reg  [8:0]     pattern_address,
    output reg  [31:0]    pattern_data,
    input  wire [255:0]   string_count,

    // Trace
    output reg            trace_event_valid,
    output reg  [3:0]     trace_event_code,
    output reg  [39:0]    trace_event_payload,
    output reg  [3:0]     trace_event_job,
    output reg  [7:0]     trace_event_channels,
    output wire           memory_job_valid,
    output wire [2:0]     memory_job
);

    // Pipe entries of the table are read by the placer alone
    /* verilator lint_off UNUSEDPARAM */
    `include "sb_crossbar_table.vh"
    /* verilator lint_on UNUSEDPARAM */

    // -------------------------------------------------------------------------
    // Codes and sizes
    // -------------------------------------------------------------------------
    localparam [7:0] BAD_OPCODE        = 8'd1,
                     BAD_ARGUMENT      = 8'd2,
                     ADDRESS_RANGE     = 8'd3,
                     PATTERN_TOO_LARGE = 8'd4,
                     NO_PLACEMENT      = 8'd7,
                     STREAM_MISMATCH   = 8'd8;

    // Kinds as kept: the interface code minus one
    localparam [1:0] KIND_SELECT       = 2'd0,
                     KIND_MULTIPLY_ADD = 2'd1,
                     KIND_AGGREGATE    = 2'd2,
                     KIND_REGEX        = 2'd3;

    localparam [1:0] PORT_NONE   = 2'd0,
                     PORT_COLUMN = 2'd1,
                     PORT_STAGE  = 2'd2;

    localparam [3:0] EVENT_DISPATCH = 4'd1,
                     EVENT_JOB_END  = 4'd2;

    // The drain wait counts from the cycle in which the abort reaches the
    // units, one register stage after this unit's output
    localparam [5:0]  DRAIN_CYCLES   = MEMORY_LATENCY[5:0] + 6'd9;
    localparam [5:0]  PATTERN_BURSTS = 6'd37;
    localparam [8:0]  PATTERN_WORDS  = 9'd296;
    localparam [34:0] MEMORY_BYTES   = 35'h4000000;

    // Store A: pattern blocks at 0x000 and 0x100, argument block at 0x0C0,
    // descriptors at 0x0E0. Store B: slot records (slot 8 for setup errors)
    // and the write buffer.
    localparam [3:0] ARGUMENT_AREA   = 4'b0110;
    localparam [4:0] DESCRIPTOR_AREA = 5'b01110;
    localparam [3:0] BUFFER_AREA     = 4'b1110;

    // -------------------------------------------------------------------------
    // Helpers
    // -------------------------------------------------------------------------
    function [2:0] lowest_of_five;
        input [4:0] mask;
        integer q;
        begin
            lowest_of_five = 3'd0;
            for (q = 4; q >= 0; q = q - 1)
                if (mask[q])
                    lowest_of_five = q[2:0];
        end
    endfunction

    // Field of one of four writer entries
    function [31:0] entry_word;
        input [127:0] fields;
        input [1:0]   engine;
        case (engine)
            2'd0:    entry_word = fields[31:0];
            2'd1:    entry_word = fields[63:32];
            2'd2:    entry_word = fields[95:64];
            default: entry_word = fields[127:96];
        endcase
    endfunction

    function [8:0] entry_bursts_of;
        input [35:0] fields;
        input [1:0]  engine;
        case (engine)
            2'd0:    entry_bursts_of = fields[8:0];
            2'd1:    entry_bursts_of = fields[17:9];
            2'd2:    entry_bursts_of = fields[26:18];
            default: entry_bursts_of = fields[35:27];
        endcase
    endfunction

    function [2:0] entry_slot_of;
        input [11:0] fields;
        input [1:0]  engine;
        case (engine)
            2'd0:    entry_slot_of = fields[2:0];
            2'd1:    entry_slot_of = fields[5:3];
            2'd2:    entry_slot_of = fields[8:6];
            default: entry_slot_of = fields[11:9];
        endcase
    endfunction

    function [1:0] entry_position_of;
        input [7:0] fields;
        input [1:0] engine;
        case (engine)
            2'd0:    entry_position_of = fields[1:0];
            2'd1:    entry_position_of = fields[3:2];
            2'd2:    entry_position_of = fields[5:4];
            default: entry_position_of = fields[7:6];
        endcase
    endfunction

    function [2:0] lowest_of_eight;
        input [7:0] mask;
        integer j;
        begin
            lowest_of_eight = 3'd0;
            for (j = 7; j >= 0; j = j - 1)
                if (mask[j])
                    lowest_of_eight = j[2:0];
        end
    endfunction

    // Channels of a placed engine, which the placement has found present
    function [2:0] channel_of;
        input [87:0] table_bits;
        input [4:0]  engine;
        begin
            channel_of = (engine < 5'd22) ? table_bits[4*engine +: 3] : 3'd0;
        end
    endfunction

    function [2:0] write_channel_of;
        input [4:0] engine;
        reg   [4:0] output_index;
        begin
            output_index = (engine >= 5'd14) ? engine - 5'd4 : engine;
            write_channel_of = (output_index < 5'd18) ? OUTPUT_CHANNEL[4*output_index +: 3] : 3'd0;
        end
    endfunction

    function [8:0] stage_entry;
        input [1:0] stage;
        input [1:0] pair;
        begin
            stage_entry = {ARGUMENT_AREA, {1'b0, stage} + 3'd1, pair};
        end
    endfunction

    function [4:0] engine_of;
        input [19:0] engines;
        input [1:0]  stage;
        begin
            case (stage)
                2'd0:    engine_of = engines[4:0];
                2'd1:    engine_of = engines[9:5];
                2'd2:    engine_of = engines[14:10];
                default: engine_of = engines[19:15];
            endcase
        end
    endfunction

    function is_column;
        input [3:0] source;
        begin
            is_column = (source >= 4'd1 && source <= 4'd4);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Poll timer
    // -------------------------------------------------------------------------
    reg  [15:0]  poll_count;
    reg          hold_previous;
    reg          round_pending;
    wire         round_start;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            poll_count    <= 16'd0;
            hold_previous <= 1'b1;
            round_pending <= 1'b0;
        end else begin
            hold_previous <= hold;
            if (hold) begin
                poll_count    <= 16'd0;
                round_pending <= 1'b0;
            end else if (hold_previous) begin
                poll_count    <= 16'd0;
                round_pending <= 1'b1;
            end else begin
                if (round_start)
                    round_pending <= 1'b0;
                if (poll_count + 16'd1 >= poll_interval) begin
                    poll_count    <= 16'd0;
                    round_pending <= 1'b1;
                end else
                    poll_count <= poll_count + 16'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stores
    // -------------------------------------------------------------------------
    reg          store_a_write;
    reg  [8:0]   store_a_write_address;
    reg          store_a_read;
    reg  [8:0]   store_a_read_address;
    wire [63:0]  store_a_data;

    sb_sram_1r1w #(.WIDTH(64), .DEPTH(512)) u_store_a (
        .clock         (clock),
        .write_enable  (store_a_write),
        .write_address (store_a_write_address),
        .write_data    (mrdata),
        .read_enable   (store_a_read),
        .read_address  (store_a_read_address),
        .read_data     (store_a_data)
    );

    reg          store_b_write;
    reg  [5:0]   store_b_write_address;
    reg  [63:0]  store_b_write_data;
    reg          store_b_read;
    reg  [5:0]   store_b_read_address;
    wire [63:0]  store_b_data;

    sb_sram_1r1w #(.WIDTH(64), .DEPTH(64)) u_store_b (
        .clock         (clock),
        .write_enable  (store_b_write),
        .write_address (store_b_write_address),
        .write_data    (store_b_write_data),
        .read_enable   (store_b_read),
        .read_address  (store_b_read_address),
        .read_data     (store_b_data)
    );

    wire [31:0]  a_low  = store_a_data[31:0];
    wire [31:0]  a_high = store_a_data[63:32];

    // -------------------------------------------------------------------------
    // Fetched jobs, oldest first, at most one per queue
    // -------------------------------------------------------------------------
    reg  [4:0]   waiting;
    reg  [14:0]  fetch_order;
    reg  [2:0]   fetch_count;
    wire [2:0]   oldest_queue = fetch_order[2:0];
    reg          fetch_push;
    reg  [2:0]   fetch_push_queue;
    wire         fetch_pop;

    integer f;
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            waiting     <= 5'd0;
            fetch_order <= 15'd0;
            fetch_count <= 3'd0;
        end else begin
            waiting <= (waiting & ~(fetch_pop ? 5'd1 << oldest_queue : 5'd0))
                       | (fetch_push ? 5'd1 << fetch_push_queue : 5'd0);
            if (fetch_pop) begin
                fetch_order <= {3'd0, fetch_order[14:3]};
                for (f = 0; f < 5; f = f + 1)
                    if (fetch_push && fetch_count - 3'd1 == f[2:0])
                        fetch_order[3*f +: 3] <= fetch_push_queue;
            end else if (fetch_push) begin
                for (f = 0; f < 5; f = f + 1)
                    if (fetch_count == f[2:0])
                        fetch_order[3*f +: 3] <= fetch_push_queue;
            end
            fetch_count <= fetch_count + {2'd0, fetch_push} - {2'd0, fetch_pop};
        end
    end

    // -------------------------------------------------------------------------
    // Memory requester shared by the END sequencer, the writer, the START
    // sequencer and polls
    // -------------------------------------------------------------------------
    localparam [1:0] OWNER_POLL   = 2'd0,
                     OWNER_START  = 2'd1,
                     OWNER_END    = 2'd2,
                     OWNER_WRITER = 2'd3;

    reg  [1:0]   request_owner;
    reg          write_sending;
    reg  [1:0]   write_beat;
    reg  [1:0]   return_beat;
    reg  [7:0]   owner_queue;
    reg  [2:0]   owner_write;
    reg  [2:0]   owner_read;
    wire         return_start = owner_queue[owner_read];

    // Client requests: a burst address and an offset in bursts, added by one
    // adder when the request is presented
    wire         end_wants;
    wire [20:0]  end_base;
    wire         writer_wants;
    wire [20:0]  writer_base;
    wire [8:0]   writer_offset;
    wire         start_wants;
    wire [20:0]  start_base;
    wire [5:0]   start_offset;
    wire         poll_wants;
    wire [20:0]  poll_base;
    wire [11:0]  poll_offset;

    wire         idle_port      = !mreq_valid && !write_sending;
    wire         present_end    = idle_port && end_wants;
    wire         writer_yields;

    // After a result burst a waiting argument or poll read goes first, so
    // that read-outs side by side cannot hold every read back
    wire         poll_due;
    wire         read_wanting   = start_wants || poll_due;
    wire         writer_ahead   = writer_wants && !(writer_yields && read_wanting);
    wire         present_writer = idle_port && !end_wants && writer_ahead;
    wire         present_start  = idle_port && !end_wants && !writer_ahead && start_wants;
    wire         present_poll   = idle_port && !end_wants && !writer_ahead && !start_wants
                                  && poll_wants;
    wire         granted        = mreq_valid && mreq_grant;
    wire         end_granted    = granted && request_owner == OWNER_END;
    wire         write_done     = write_sending && write_beat == 2'd3;
    wire         end_write_done    = write_done && request_owner == OWNER_END;
    wire         writer_write_done = write_done && request_owner == OWNER_WRITER;

    // The status burst always has four words and starts at its address
    wire [20:0]  request_base   = present_end    ? end_base :
                                  present_writer ? writer_base :
                                  present_start  ? start_base : poll_base;
    wire [11:0]  request_offset = present_end    ? 12'd0 :
                                  present_writer ? {3'd0, writer_offset} :
                                  present_start  ? {6'd0, start_offset} : poll_offset;

    // Status beats come from store B, result beats from the writer's buffer
    wire [63:0]  writer_word;
    wire [3:0]   writer_words;
    wire         writer_sending = request_owner == OWNER_WRITER;

    assign mwdata = writer_sending ? writer_word : store_b_data;
    assign mwmask = !write_sending ? 8'd0 :
                    writer_sending ? {8{writer_words[write_beat]}} : 8'hff;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            mreq_valid    <= 1'b0;
            mreq_write    <= 1'b0;
            mreq_address  <= 21'd0;
            request_owner <= OWNER_POLL;
            write_sending <= 1'b0;
            write_beat    <= 2'd0;
            return_beat   <= 2'd0;
            owner_queue   <= 8'd0;
            owner_write   <= 3'd0;
            owner_read    <= 3'd0;
        end else begin
            if (granted) begin
                mreq_valid <= 1'b0;
                if (mreq_write) begin
                    write_sending <= 1'b1;
                    write_beat    <= 2'd0;
                end else begin
                    owner_queue[owner_write] <= (request_owner == OWNER_START);
                    owner_write              <= owner_write + 3'd1;
                end
            end else if (present_end || present_writer || present_start || present_poll) begin
                mreq_valid    <= 1'b1;
                mreq_write    <= present_end || present_writer;
                request_owner <= present_end    ? OWNER_END :
                                 present_writer ? OWNER_WRITER :
                                 present_start  ? OWNER_START : OWNER_POLL;
                mreq_address  <= request_base + {9'd0, request_offset};
            end

            if (write_sending) begin
                write_beat <= write_beat + 2'd1;
                if (write_beat == 2'd3)
                    write_sending <= 1'b0;
            end

            if (mrdata_valid) begin
                return_beat <= return_beat + 2'd1;
                if (return_beat == 2'd3)
                    owner_read <= owner_read + 3'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Poll rounds
    // -------------------------------------------------------------------------
    reg  [4:0]   poll_issue;
    reg  [4:0]   poll_return;
    reg          poll_discard;
    reg          poll_match;
    wire         poll_blocked;

    wire [2:0]   poll_queue   = lowest_of_five(poll_issue);
    wire [2:0]   return_queue = lowest_of_five(poll_return);

    // The ring fields of one queue are read at a time: the queue of a poll
    // reply in its first two beats, otherwise the queue polled next
    wire         poll_beat    = mrdata_valid && !return_start;
    wire         reply_fields = poll_beat && !return_beat[1];
    assign queue_select = reply_fields ? return_queue : poll_queue;

    wire [11:0]  ring_mask    = ~(12'hfff << queue_size);
    assign poll_base    = queue_base;
    assign poll_offset  = queue_head & ring_mask;
    assign poll_due     = (poll_issue != 5'd0) && !hold && !poll_blocked;
    assign poll_wants   = poll_due && !reply_fields;
    assign round_start  = round_pending && !hold && poll_issue == 5'd0 && poll_return == 5'd0;

    wire         poll_fetched = poll_beat && return_beat == 2'd1 && poll_match && !poll_discard
                                && !hold && queue_enable[return_queue];
    wire         status_bad   = (mrdata[36:32] != 5'd0) || (mrdata[63:58] != 6'd0);
    wire [4:0]   returned     = (poll_beat && return_beat == 2'd3) ? 5'd1 << return_queue : 5'd0;

    always @(*) begin
        fetch_push       = poll_fetched && !status_bad;
        fetch_push_queue = return_queue;
    end

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            poll_issue       <= 5'd0;
            poll_return      <= 5'd0;
            poll_discard     <= 1'b0;
            poll_match       <= 1'b0;
            queue_advance    <= 1'b0;
            advance_queue    <= 3'd0;
            advance_head     <= 12'd0;
            advance_sequence <= 32'd0;
            status_lost      <= 1'b0;
        end else begin
            queue_advance <= 1'b0;
            status_lost   <= 1'b0;

            // HOLD ends the round: unissued polls are dropped and the
            // replies of issued ones are discarded
            if (hold) begin
                poll_discard <= 1'b1;
                poll_issue   <= 5'd0;
                poll_return  <= poll_return & ~poll_issue & ~returned;
            end else if (round_start) begin
                poll_issue   <= queue_enable & ~waiting;
                poll_return  <= queue_enable & ~waiting;
                poll_discard <= 1'b0;
            end else begin
                if (present_poll)
                    poll_issue <= poll_issue & ~(5'd1 << poll_queue);
                poll_return <= poll_return & ~returned;
            end

            if (poll_beat && return_beat == 2'd0)
                poll_match <= (mrdata[31:0] == queue_sequence);
            if (poll_fetched) begin
                queue_advance    <= 1'b1;
                advance_queue    <= return_queue;
                advance_head     <= (queue_head + 12'd1) & ring_mask;
                advance_sequence <= queue_sequence + 32'd1;
                status_lost      <= status_bad;
            end
        end
    end

    // -------------------------------------------------------------------------
    // START sequencer state
    // -------------------------------------------------------------------------
    localparam [3:0] S_IDLE       = 4'd0,
                     S_DESCRIPTOR = 4'd1,
                     S_HEADER     = 4'd2,
                     S_COUNT      = 4'd3,
                     S_STAGES     = 4'd4,
                     S_CHECK      = 4'd5,
                     S_FINAL      = 4'd6,
                     S_PATTERN    = 4'd7,
                     S_PLACE      = 4'd8,
                     S_WAIT       = 4'd9,
                     S_COMMIT     = 4'd10,
                     S_CONFIGURE  = 4'd11,
                     S_COPY       = 4'd12,
                     S_START      = 4'd13,
                     S_FAIL       = 4'd14;

    reg  [3:0]   start_state;
    reg  [2:0]   step;
    wire         record_write_ok;
    wire         setup_now;
    reg  [2:0]   job_queue;
    reg  [15:0]  job_tag;
    reg  [20:0]  argument_burst;
    reg  [2:0]   stage_count;
    reg  [31:0]  row_count;
    reg  [9:0]   group_count;
    reg          final_extremes;
    reg          final_unsigned;
    reg  [7:0]   setup_error;
    reg          bad_argument;
    reg          address_range;

    // Stage fields: kind, the stage that bounds its rows, takers of its output
    reg  [7:0]   stage_kind;
    reg  [3:0]   bound_length;
    reg  [7:0]   bound_stage;
    reg  [5:0]   stage_taken;
    reg  [1:0]   check_stage;

    wire [1:0]   last_stage  = stage_count[1:0] - 2'd1;
    wire [1:0]   final_kind  = stage_kind[2*last_stage +: 2];

    // Operand exchange: port 0 always takes the stage output when one port
    // does. The port fields of each stage are formed once, from the word
    // being checked.
    reg  [3:0]   exchanged;
    reg  [15:0]  port0_code;
    reg  [15:0]  port1_code;
    reg  [7:0]   port0_index;
    reg  [7:0]   port1_mode;
    reg  [7:0]   port1_index;
    wire [3:0]   port0_stage = {port0_code[15], port0_code[11], port0_code[7], port0_code[3]};
    reg  [3:0]   regex_stage;
    integer      n;
    always @(*)
        for (n = 0; n < 4; n = n + 1)
            regex_stage[n] = ({1'b0, n[1:0]} < stage_count) && stage_kind[2*n +: 2] == KIND_REGEX;

    // -------------------------------------------------------------------------
    // START read streams: header, stage bursts, pattern blocks
    // -------------------------------------------------------------------------
    reg  [20:0]  stream_base;
    reg  [5:0]   stream_next;
    reg  [5:0]   stream_end;
    reg  [5:0]   stream_return;
    reg          stream_pattern;
    reg          pattern_block;

    assign start_wants   = stream_next != stream_end;
    assign start_base    = stream_base;
    assign start_offset  = stream_next;
    wire   stream_done   = stream_return == stream_end && !start_wants;
    wire   start_beat    = mrdata_valid && return_start;

    // -------------------------------------------------------------------------
    // Range adder: one area against the top of memory per cycle
    // -------------------------------------------------------------------------
    // Every address comes from a store word. A size is a length, the row
    // count or a small constant, and all but a string area length are a
    // multiple of four.
    localparam [1:0] SIZE_LENGTH = 2'd0,
                     SIZE_ROWS   = 2'd1,
                     SIZE_SMALL  = 2'd2;

    reg  [31:0]  area_address;
    reg  [33:0]  area_size;
    reg          area_valid;
    // The operand selects are kept as nets of their own, so that synthesis
    // does not repeat the step decode in every operand bit
    (* keep *) reg load_address;
    (* keep *) reg address_high;
    (* keep *) reg load_size;
    reg  [1:0]   size_base;
    reg          size_scaled;
    reg  [13:0]  size_small;
    wire [34:0]  area_end    = {3'd0, area_address} + {1'b0, area_size};
    wire         area_beyond = area_end > MEMORY_BYTES;

    // -------------------------------------------------------------------------
    // Placement
    // -------------------------------------------------------------------------
    reg          place_start;
    reg          idle_search;
    reg          idle_checked;
    reg          unit_freed;
    wire         place_done;
    wire         place_success;
    wire [19:0]  stage_engine;
    wire [3:0]   output_pipe_b;
    wire [21:0]  job_engines;
    wire [7:0]   job_channels;
    wire [7:0]   job_pipes;

    sb_dispatch_placer #(.REGEX_ENGINES(REGEX_ENGINES)) u_placer (
        .clock         (clock),
        .reset         (reset),
        .start         (place_start),
        .idle_tile     (idle_search),
        .last_stage    (last_stage),
        .stage_kinds   (stage_kind),
        .port0_stage   (port0_stage),
        .port0_index   (port0_index),
        .port1_mode    (port1_mode),
        .port1_index   (port1_index),
        .busy_engines  (engine_allocated),
        .busy_channels (channel_allocated),
        .busy_pipes    (pipe_allocated),
        .done          (place_done),
        .success       (place_success),
        .stage_engines (stage_engine),
        .output_pipe_b (output_pipe_b),
        .job_engines   (job_engines),
        .job_channels  (job_channels),
        .job_pipes     (job_pipes)
    );

    // -------------------------------------------------------------------------
    // Slots
    // -------------------------------------------------------------------------
    reg  [7:0]   slot_active;
    reg  [7:0]   slot_running;
    reg  [111:0] slot_engines;
    reg  [31:0]  slot_final;
    reg          setup_pending;
    reg  [2:0]   job_slot;
    wire [2:0]   free_slot = lowest_of_eight(~slot_active);

    // Final unit of the job: its aggregation engine or its write channel
    wire [4:0]   final_engine   = engine_of(stage_engine, last_stage);
    wire [2:0]   final_write    = write_channel_of(final_engine);
    wire [3:0]   final_unit     = (final_kind == KIND_AGGREGATE) ? {2'b10, final_engine[1:0] - 2'd2}
                                                                 : {1'b0, final_write};
    wire [4:0]   first_engine   = stage_engine[4:0];
    wire [2:0]   first_matcher  = first_engine[2:0] - 3'd6;

    // -------------------------------------------------------------------------
    // Configuration sequence of one stage
    // -------------------------------------------------------------------------
    // Parts: the engine (route, control word, stage words), the channel of
    // port 0, the channel of port 1, the write channel. A part that the stage
    // does not have takes one idle cycle.
    localparam [3:0] ITEM_ROUTE   = 4'd0,
                     ITEM_CONTROL = 4'd1,
                     ITEM_WORD    = 4'd2,
                     ITEM_MODE    = 4'd3,
                     ITEM_ADDRESS = 4'd4,
                     ITEM_COUNT   = 4'd5,
                     ITEM_ROWS    = 4'd6,
                     ITEM_NONE    = 4'd7;

    reg  [1:0]   part;
    reg  [2:0]   word;

    wire [4:0]   engine_now  = engine_of(stage_engine, check_stage);
    wire [1:0]   kind_now    = stage_kind[2*check_stage +: 2];
    wire         exchanged_now = exchanged[check_stage];
    wire         stage0_now  = port0_stage[check_stage];
    wire [1:0]   code0_now   = port0_code[4*check_stage +: 2];
    wire [1:0]   code1_now   = port1_code[4*check_stage +: 2];
    wire [1:0]   mode1_now   = port1_mode[2*check_stage +: 2];
    wire [2:0]   channel0    = channel_of(PORT0_CHANNEL, engine_now);
    wire [2:0]   channel1    = channel_of(PORT1_CHANNEL, engine_now);
    wire [2:0]   write_now   = write_channel_of(engine_now);
    wire         final_now   = (check_stage == last_stage);
    wire [2:0]   words_now   = (kind_now == KIND_SELECT)       ? 3'd5 :
                               (kind_now == KIND_MULTIPLY_ADD) ? 3'd4 :
                               (kind_now == KIND_AGGREGATE)    ? 3'd1 : 3'd3;

    reg          part_present;
    reg  [3:0]   item;
    reg  [4:0]   item_unit;
    reg  [2:0]   item_index;
    reg  [1:0]   column_now;
    always @(*) begin
        part_present = 1'b1;
        item         = ITEM_NONE;
        item_unit    = engine_now;
        item_index   = word;
        column_now   = (part == 2'd2) ? code1_now - 2'd1 : code0_now - 2'd1;
        case (part)
            2'd0: begin
                item = (word == 3'd0) ? ITEM_ROUTE : (word == 3'd1) ? ITEM_CONTROL : ITEM_WORD;
                item_index = word - 3'd1;
            end
            2'd1: begin
                part_present = !stage0_now;
                item_unit    = 5'd22 + {2'd0, channel0};
            end
            2'd2: begin
                part_present = mode1_now == PORT_COLUMN;
                item_unit    = 5'd22 + {2'd0, channel1};
            end
            default: begin
                part_present = final_now && kind_now != KIND_AGGREGATE;
                item_unit    = 5'd22 + {2'd0, write_now};
            end
        endcase
        if (part != 2'd0)
            item = (word == 3'd0) ? ITEM_MODE : (word == 3'd1) ? ITEM_ADDRESS :
                   (word == 3'd2) ? ITEM_COUNT : ITEM_ROWS;
        if (!part_present)
            item = ITEM_NONE;
    end

    wire         part_last = (part == 2'd0) ? (word == words_now + 3'd1) : (word == 3'd3);

    // Stage word sent as word i: multiply-add exchanges a and b
    wire [2:0]   source_word = (kind_now == KIND_MULTIPLY_ADD && exchanged_now && word[2:1] == 2'b01)
                               ? 3'd4 - word : word - 3'd1;

    // Emitted next cycle, with the store word read now
    reg  [3:0]   emit_item;
    reg  [4:0]   emit_unit;
    reg  [2:0]   emit_index;
    reg          emit_high;
    reg          emit_regex;
    reg          emit_write;
    reg          emit_exchanged;
    reg  [1:0]   emit_kind;
    reg  [6:0]   emit_route;
    reg          emit_connected;

    // A string area is counted in 8-byte words and a column in pairs of
    // rows, both rounded up, on one incrementer
    wire [31:0]  emit_word    = emit_high ? a_high : a_low;
    wire [31:0]  emit_length  = a_low;
    wire [23:0]  stream_units = emit_regex ? emit_length[26:3] : row_count[24:1];
    wire         stream_round = emit_regex ? |emit_length[2:0] : row_count[0];
    wire [23:0]  stream_words = stream_units + {23'd0, stream_round};

    // Selection with exchanged operands: operand bits and output A/B swapped
    wire [31:0]  select_word  = {emit_word[31:22],
                                 emit_word[21] ? emit_word[21:20] : {1'b0, !emit_word[20]},
                                 emit_word[19:13], !emit_word[12], emit_word[11:5], !emit_word[4],
                                 emit_word[3:0]};

    // -------------------------------------------------------------------------
    // START store A reads
    // -------------------------------------------------------------------------
    reg  [8:0]   copy_word;
    reg          copy_emit;
    reg  [8:0]   copy_emit_word;
    reg  [2:0]   copy_matcher;

    // Sources and kind of the stage being checked, kept from its first word
    // for the later check steps
    reg  [3:0]   kept_source0;
    reg  [3:0]   kept_source1;
    reg  [1:0]   kept_kind;
    wire [1:0]   column_entry0 = kept_source0[1:0] - 2'd1;
    wire [1:0]   column_entry1 = kept_source1[1:0] - 2'd1;

    always @(*) begin
        store_a_read         = 1'b0;
        store_a_read_address = {ARGUMENT_AREA, 5'd0};
        case (start_state)
            S_COUNT: begin
                store_a_read         = step == 3'd0;
                store_a_read_address = {DESCRIPTOR_AREA, job_queue, 1'b1};
            end
            S_DESCRIPTOR, S_COMMIT, S_FAIL: begin
                store_a_read         = start_state == S_DESCRIPTOR || step == 3'd0
                                       || (record_write_ok && (start_state == S_COMMIT || !setup_pending));
                store_a_read_address = (step == 3'd2) ? {ARGUMENT_AREA, 5'd1}
                                                      : {DESCRIPTOR_AREA, job_queue, step == 3'd1};
            end
            S_CHECK: begin
                store_a_read = 1'b1;
                case (step)
                    3'd0, 3'd1, 3'd2: store_a_read_address = stage_entry(check_stage, step[1:0]);
                    3'd3:             store_a_read_address = {ARGUMENT_AREA, 4'b0001, column_entry0[1]};
                    default:          store_a_read_address = {ARGUMENT_AREA, 4'b0001, column_entry1[1]};
                endcase
            end
            S_FINAL: begin
                store_a_read = 1'b1;
                store_a_read_address = (step == 3'd0)
                    ? stage_entry(bound_stage[2*last_stage +: 2], 2'd1)
                    : {ARGUMENT_AREA, 4'd0, final_kind == KIND_AGGREGATE};
            end
            S_PATTERN: begin
                store_a_read         = (step == 3'd0);
                store_a_read_address = stage_entry(check_stage, 2'd0);
            end
            S_CONFIGURE: begin
                store_a_read = 1'b1;
                if (part == 2'd0)
                    store_a_read_address = stage_entry(check_stage, source_word[2:1]);
                else if (word == 3'd1)
                    store_a_read_address = (part == 2'd3) ? {ARGUMENT_AREA, 5'd0}
                                                          : {ARGUMENT_AREA, 4'b0001, column_now[1]};
                else
                    store_a_read_address = stage_entry(check_stage, 2'd1);
            end
            S_COPY: begin
                store_a_read         = !copy_word[0] && copy_word != PATTERN_WORDS;
                store_a_read_address = {pattern_block, copy_word[8:1]};
            end
            default: ;
        endcase
    end

    // Store A writes: every returning beat
    always @(*) begin
        store_a_write         = mrdata_valid;
        store_a_write_address = start_beat
            ? (stream_pattern ? {pattern_block, stream_return[5:0], return_beat}
                              : {ARGUMENT_AREA, stream_return[2:0], return_beat})
            : {DESCRIPTOR_AREA, return_queue, return_beat[0]};
        if (!start_beat && return_beat[1])
            store_a_write = 1'b0;
    end

    // -------------------------------------------------------------------------
    // END sequencer state, declared here for the store B port
    // -------------------------------------------------------------------------
    localparam [2:0] E_IDLE    = 3'd0,
                     E_RECORD  = 3'd1,
                     E_DRAIN   = 3'd2,
                     E_STATUS  = 3'd3,
                     E_WRITE   = 3'd4,
                     E_FREE    = 3'd5;

    reg  [2:0]   end_state;
    reg  [2:0]   end_step;
    reg  [3:0]   end_slot;
    reg  [5:0]   end_store_address;
    reg          end_store_read;
    reg  [5:0]   end_store_read_address;
    wire [63:0]  status_beat0;
    wire [63:0]  status_beat1;
    wire [63:0]  status_beat2;

    // Record of a job: the descriptor's first words, the status address with
    // the placement cycle, the header's row count and result address, and
    // the units with the final stage. Slot 8 holds a job that failed its
    // checks.
    wire [63:0]  record_units = {4'd0, group_count != 10'd0, first_matcher,
                                 first_engine >= 5'd14 && regex_stage[0],
                                 final_write, final_engine[1:0] - 2'd2,
                                 final_kind == KIND_AGGREGATE, setup_error, job_queue,
                                 job_pipes, job_channels, job_engines};

    // One select per source of a store B word. The selects are kept as nets
    // of their own, so that synthesis does not repeat the decode in every
    // data bit.
    (* keep *) wire write_count;
    (* keep *) wire write_beat0;
    (* keep *) wire write_beat1;
    (* keep *) wire write_beat2;
    (* keep *) wire write_beat3;
    wire         end_store_write = write_beat0 || write_beat1 || write_beat2 || write_beat3;
    wire [2:0]   writer_slot;
    wire [63:0]  writer_rows_word;

    // The writer's rows word waits for a status beat, and START writes a
    // record only in a cycle in which neither writes
    assign       record_write_ok = !end_store_write && !write_count;
    wire         record_step     = (start_state == S_COMMIT
                                    || (start_state == S_FAIL && !setup_pending))
                                   && step != 3'd0 && record_write_ok;
    (* keep *) wire write_copy  = record_step && (step == 3'd1 || step == 3'd3);
    (* keep *) wire write_entry = record_step && step == 3'd2;
    (* keep *) wire write_units = record_step && step == 3'd4;
    wire [5:0]   record_address  = {(start_state == S_FAIL) ? 4'd8 : {1'b0, job_slot}, step[1:0] - 2'd1};

    always @(*) begin
        store_b_write         = end_store_write || write_count || record_step;
        store_b_write_address = end_store_write ? end_store_address :
                                write_count     ? {1'b0, writer_slot, 2'd2} : record_address;
        store_b_write_data    = ({64{write_copy}}  & store_a_data)
                              | ({64{write_entry}} & {a_high, cycle_count})
                              | ({64{write_units}} & record_units)
                              | ({64{write_count}} & writer_rows_word)
                              | ({64{write_beat0}} & status_beat0)
                              | ({64{write_beat1}} & status_beat1)
                              | ({64{write_beat2}} & status_beat2);
        store_b_read          = end_store_read;
        store_b_read_address  = end_store_read_address;
    end

    // -------------------------------------------------------------------------
    // START sequencer
    // -------------------------------------------------------------------------
    // Check steps of one stage: 0 read word pair 0, 1 fields, 2 string length,
    // 3 shift, 4 port 0 column, 5 port 1 column
    wire [31:0]  word1       = a_high;
    wire [3:0]   kind_code   = a_low[3:0];
    wire [3:0]   source0     = a_low[11:8];
    wire [3:0]   source1     = a_low[15:12];
    wire [1:0]   stage_now   = check_stage;
    wire         source0_ok  = source0 <= 4'd4 || (source0[3:2] == 2'b10 && source0[1:0] < stage_now);
    wire         source1_ok  = source1 <= 4'd4 || (source1[3:2] == 2'b10 && source1[1:0] < stage_now);
    wire         final_check = (check_stage == last_stage);

    reg          field_bad;
    always @(*) begin
        field_bad = 1'b0;
        if (kind_code == 4'd0 || kind_code > 4'd4)
            field_bad = 1'b1;
        if (job_queue != 3'd4 && kind_code != {1'b0, job_queue} + 4'd1)
            field_bad = 1'b1;
        if (!source0_ok || !source1_ok || source0 == 4'd0)
            field_bad = 1'b1;
        case (kind_code)
            4'd1: begin
                if (word1[3] || word1[11] || word1[21:20] == 2'd3)
                    field_bad = 1'b1;
                if (source1 == 4'd0 && (word1[4] || word1[12] || word1[21:20] == 2'd1))
                    field_bad = 1'b1;
            end
            4'd3: begin
                if (!final_check || word1[31:10] != 22'd0 || word1[9:0] > 10'd512)
                    field_bad = 1'b1;
                if (word1[9:0] != 10'd0 && source1 == 4'd0)
                    field_bad = 1'b1;
            end
            4'd4: begin
                if (!is_column(source0) || source1 != 4'd0 || word1[4:0] != 5'd0)
                    field_bad = 1'b1;
            end
            default: ;
        endcase
    end

    wire         checked_exchanged = is_column(source0) && source1[3];
    wire [3:0]   checked_code0     = checked_exchanged ? source1 : source0;
    wire [3:0]   checked_code1     = checked_exchanged ? source0 : source1;
    wire [1:0]   checked_index0    = checked_code0[1:0] - (checked_code0[3] ? 2'd0 : 2'd1);
    wire [1:0]   checked_mode1     = checked_code1[3] ? PORT_STAGE :
                                     (checked_code1 != 4'd0) ? PORT_COLUMN : PORT_NONE;
    wire [1:0]   checked_index1    = checked_code1[1:0] - (checked_code1[3] ? 2'd0 : 2'd1);

    wire [4:0]   column_low0  = column_entry0[0] ? a_high[4:0] : a_low[4:0];
    wire [4:0]   column_low1  = column_entry1[0] ? a_high[4:0] : a_low[4:0];

    reg  [5:0]   taken_bad_mask;
    wire         taken_bad = |taken_bad_mask;
    integer      t;
    always @(*)
        for (t = 0; t < 3; t = t + 1)
            taken_bad_mask[2*t +: 2] = ({1'b0, t[1:0]} < {1'b0, last_stage} && stage_taken[2*t +: 2] != 2'd1)
                                       ? 2'b11 : 2'b00;

    // Area check operands of each step
    always @(*) begin
        load_address = 1'b0;
        address_high = 1'b0;
        load_size    = 1'b0;
        size_base    = SIZE_ROWS;
        size_scaled  = 1'b1;
        size_small   = {7'd0, {1'b0, stage_count} + 4'd1, 3'd0};
        case (start_state)
            S_COUNT: begin
                load_address = step == 3'd1;
                load_size    = step == 3'd1;
                size_base    = SIZE_SMALL;
            end
            S_CHECK: begin
                case (step)
                    3'd1: begin
                        load_address = kind_code == 4'd4;
                        address_high = 1'b1;
                        load_size    = kind_code == 4'd4;
                        size_base    = SIZE_SMALL;
                        size_small   = 14'd296;
                    end
                    3'd2: begin
                        load_size   = kept_kind == KIND_REGEX;
                        size_base   = SIZE_LENGTH;
                        size_scaled = 1'b0;
                    end
                    3'd4: begin
                        load_address = is_column(kept_source0);
                        address_high = column_entry0[0];
                        load_size    = is_column(kept_source0) && kept_kind != KIND_REGEX;
                    end
                    3'd5: begin
                        load_address = is_column(kept_source1) && kept_kind != KIND_REGEX;
                        address_high = column_entry1[0];
                        load_size    = load_address;
                    end
                    default: ;
                endcase
            end
            S_FINAL: begin
                load_address = step == 3'd2;
                address_high = final_kind != KIND_AGGREGATE;
                load_size    = step == 3'd1;
                size_base    = (final_kind == KIND_AGGREGATE) ? SIZE_SMALL :
                               bound_length[last_stage] ? SIZE_LENGTH : SIZE_ROWS;
                size_small   = (group_count == 10'd0) ? 14'd8 :
                               final_extremes ? {1'b0, group_count, 3'b000} : {2'd0, group_count, 2'b00};
            end
            default: ;
        endcase
    end

    reg  [31:0]  size_value;
    always @(*)
        case (size_base)
            SIZE_LENGTH: size_value = a_low;
            SIZE_ROWS:   size_value = row_count;
            default:     size_value = {18'd0, size_small};
        endcase

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            area_address <= 32'd0;
            area_size    <= 34'd0;
            area_valid   <= 1'b0;
        end else begin
            area_valid <= load_address;
            if (load_address)
                area_address <= address_high ? a_high : a_low;
            if (load_size)
                area_size <= size_scaled ? {size_value, 2'b00} : {2'b00, size_value};
        end
    end

    integer k;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            start_state    <= S_IDLE;
            step           <= 3'd0;
            job_queue      <= 3'd0;
            job_tag        <= 16'd0;
            argument_burst <= 21'd0;
            stage_count    <= 3'd0;
            row_count      <= 32'd0;
            group_count    <= 10'd0;
            final_extremes <= 1'b0;
            final_unsigned <= 1'b0;
            setup_error    <= 8'd0;
            bad_argument   <= 1'b0;
            address_range  <= 1'b0;
            stage_kind     <= 8'd0;
            kept_source0   <= 4'd0;
            kept_source1   <= 4'd0;
            kept_kind      <= 2'd0;
            exchanged      <= 4'd0;
            port0_code     <= 16'd0;
            port1_code     <= 16'd0;
            port0_index    <= 8'hff;
            port1_mode     <= 8'd0;
            port1_index    <= 8'hff;
            bound_length   <= 4'd0;
            bound_stage    <= 8'd0;
            stage_taken    <= 6'd0;
            check_stage    <= 2'd0;
            stream_base    <= 21'd0;
            stream_next    <= 6'd0;
            stream_end     <= 6'd0;
            stream_return  <= 6'd0;
            stream_pattern <= 1'b0;
            pattern_block  <= 1'b0;
            place_start    <= 1'b0;
            idle_search    <= 1'b0;
            idle_checked   <= 1'b0;
            part           <= 2'd0;
            word           <= 3'd0;
            emit_item      <= ITEM_NONE;
            emit_unit      <= 5'd0;
            emit_index     <= 3'd0;
            emit_high      <= 1'b0;
            emit_regex     <= 1'b0;
            emit_write     <= 1'b0;
            emit_exchanged <= 1'b0;
            emit_kind      <= 2'd0;
            emit_route     <= 7'd0;
            emit_connected <= 1'b0;
            copy_word      <= 9'd0;
            copy_emit      <= 1'b0;
            copy_emit_word <= 9'd0;
            copy_matcher   <= 3'd0;
            config_write   <= 1'b0;
            route_write    <= 1'b0;
            config_unit    <= 5'd0;
            config_index   <= 3'd0;
            config_data    <= 32'd0;
            pattern_write  <= 8'd0;
            pattern_address <= 9'd0;
            pattern_data   <= 32'd0;
            unit_start     <= 30'd0;
        end else begin
            place_start   <= 1'b0;
            config_write  <= 1'b0;
            route_write   <= 1'b0;
            pattern_write <= 8'd0;
            unit_start    <= 30'd0;

            // Range checks land one cycle after their operands
            if (area_valid && area_beyond)
                address_range <= 1'b1;

            // Stream issue and returns
            if (present_start)
                stream_next <= stream_next + 6'd1;
            if (start_beat && return_beat == 2'd3)
                stream_return <= stream_return + 6'd1;

            // Configuration words, one cycle after their store read
            if (emit_item != ITEM_NONE) begin
                config_unit  <= emit_unit;
                config_index <= emit_index;
                config_write <= emit_item != ITEM_ROUTE;
                route_write  <= emit_item == ITEM_ROUTE;
                case (emit_item)
                    ITEM_ROUTE:   config_data <= {25'd0, emit_route};
                    ITEM_CONTROL: config_data <= (emit_kind == KIND_AGGREGATE)
                                                 ? {28'd0, final_unsigned, final_extremes, emit_exchanged, emit_connected}
                                                 : {31'd0, emit_connected};
                    ITEM_WORD:    config_data <= (emit_kind == KIND_SELECT && emit_exchanged
                                                  && emit_index == 3'd1) ? select_word : emit_word;
                    ITEM_MODE:    config_data <= {30'd0, emit_write, emit_regex};
                    ITEM_ADDRESS: config_data <= {11'd0, emit_word[25:5]};
                    ITEM_COUNT:   config_data <= emit_write ? 32'd0 :
                                                 {8'd0, (stream_words == 24'd0) ? 24'd1 : stream_words};
                    default:      config_data <= emit_write ? 32'd0 : emit_regex ? emit_length : row_count;
                endcase
            end
            emit_item <= ITEM_NONE;

            // Pattern words, one cycle after their store read
            copy_emit <= 1'b0;
            if (copy_emit) begin
                pattern_write   <= 8'd1 << copy_matcher;
                pattern_address <= copy_emit_word;
                pattern_data    <= copy_emit_word[0] ? a_high : a_low;
            end

            case (start_state)

            // -----------------------------------------------------------------
            // Oldest fetched job and its descriptor
            // -----------------------------------------------------------------
            S_IDLE: begin
                step <= 3'd0;
                if (fetch_count != 3'd0 && !hold) begin
                    job_queue    <= oldest_queue;
                    idle_checked <= 1'b0;
                    start_state  <= S_DESCRIPTOR;
                end
            end

            S_DESCRIPTOR: begin
                step <= step + 3'd1;
                if (step == 3'd1) begin
                    job_tag     <= a_high[31:16];
                    setup_error <= (a_high[7:0] != {5'd0, job_queue} + 8'd1) ? BAD_OPCODE : 8'd0;
                end
                if (step == 3'd2) begin
                    argument_burst <= a_low[25:5];
                    if (setup_error == 8'd0) begin
                        if (a_low[4:0] != 5'd0)
                            setup_error <= BAD_ARGUMENT;
                        else if (a_low[31:26] != 6'd0)
                            setup_error <= ADDRESS_RANGE;
                    end
                    step        <= 3'd0;
                    start_state <= S_HEADER;
                end
            end

            // -----------------------------------------------------------------
            // Header burst, stage count and row count
            // -----------------------------------------------------------------
            S_HEADER: begin
                if (setup_error != 8'd0) begin
                    step        <= 3'd0;
                    start_state <= S_FAIL;
                end else if (step == 3'd0) begin
                    stream_base    <= argument_burst;
                    stream_next    <= 6'd0;
                    stream_end     <= 6'd1;
                    stream_return  <= 6'd0;
                    stream_pattern <= 1'b0;
                    step           <= 3'd1;
                end else begin
                    if (start_beat && return_beat == 2'd0)
                        stage_count <= mrdata[2:0];
                    if (start_beat && return_beat == 2'd1)
                        row_count <= mrdata[63:32];
                    if (stream_done && !start_beat) begin
                        step        <= 3'd0;
                        start_state <= S_COUNT;
                    end
                end
            end

            S_COUNT: begin
                step <= step + 3'd1;
                case (step)
                    3'd0: begin
                        if (stage_count == 3'd0 || stage_count > 3'd4
                                || (job_queue != 3'd4 && stage_count != 3'd1)) begin
                            setup_error <= BAD_ARGUMENT;
                            start_state <= S_FAIL;
                            step        <= 3'd0;
                        end
                        address_range <= 1'b0;
                    end
                    3'd1, 3'd2: ;
                    default: begin
                        step <= 3'd0;
                        if (address_range) begin
                            setup_error <= ADDRESS_RANGE;
                            start_state <= S_FAIL;
                        end else begin
                            stream_next   <= 6'd1;
                            stream_end    <= {3'd0, stage_count} + 6'd1;
                            stream_return <= 6'd1;
                            start_state   <= S_STAGES;
                        end
                    end
                endcase
            end

            S_STAGES: begin
                if (stream_done && !start_beat) begin
                    check_stage   <= 2'd0;
                    step          <= 3'd0;
                    bad_argument  <= 1'b0;
                    address_range <= 1'b0;
                    stage_taken   <= 6'd0;
                    stage_kind    <= 8'd0;
                    exchanged     <= 4'd0;
                    port0_code    <= 16'd0;
                    port1_code    <= 16'd0;
                    port0_index   <= 8'hff;
                    port1_mode    <= 8'd0;
                    port1_index   <= 8'hff;
                    group_count   <= 10'd0;
                    final_extremes <= 1'b0;
                    final_unsigned <= 1'b0;
                    start_state   <= S_CHECK;
                end
            end

            // -----------------------------------------------------------------
            // Field rules and areas of every stage
            // -----------------------------------------------------------------
            S_CHECK: begin
                step <= step + 3'd1;
                case (step)
                    3'd1: begin
                        if (field_bad)
                            bad_argument <= 1'b1;
                        kept_source0 <= source0;
                        kept_source1 <= source1;
                        kept_kind    <= kind_code[1:0] - 2'd1;
                        for (k = 0; k < 4; k = k + 1)
                            if (check_stage == k[1:0]) begin
                                stage_kind[2*k +: 2]    <= kind_code[1:0] - 2'd1;
                                exchanged[k]            <= checked_exchanged;
                                port0_code[4*k +: 4]    <= checked_code0;
                                port1_code[4*k +: 4]    <= checked_code1;
                                port0_index[2*k +: 2]   <= checked_index0;
                                port1_mode[2*k +: 2]    <= checked_mode1;
                                port1_index[2*k +: 2]   <= checked_index1;
                                // Rows the stage can emit follow port 0 back to
                                // a column or to a matcher's string area
                                if (kind_code == 4'd4) begin
                                    bound_length[k]      <= 1'b1;
                                    bound_stage[2*k +: 2] <= check_stage;
                                end else if (source0[3]) begin
                                    bound_length[k]      <= bound_length[source0[1:0]];
                                    bound_stage[2*k +: 2] <= bound_stage[2*source0[1:0] +: 2];
                                end else begin
                                    bound_length[k]      <= 1'b0;
                                    bound_stage[2*k +: 2] <= 2'd0;
                                end
                            end
                        // Takers of each output, counted to two
                        for (k = 0; k < 3; k = k + 1)
                            if ((source0_ok && source0 == 4'd8 + k[3:0])
                                    || (source1_ok && source1 == 4'd8 + k[3:0]))
                                stage_taken[2*k +: 2] <= (source0 == source1 || stage_taken[2*k +: 2] != 2'd0)
                                                         ? 2'd2 : 2'd1;
                        if (kind_code == 4'd3 && final_check)
                            group_count <= word1[9:0];
                    end
                    // Word 2 of an aggregation: minimum and maximum, unsigned order
                    3'd2: begin
                        if (kept_kind == KIND_AGGREGATE) begin
                            final_extremes <= a_low[0];
                            final_unsigned <= a_low[1];
                        end
                    end
                    3'd3: begin
                        if (kept_kind == KIND_MULTIPLY_ADD && a_low[31:6] != 26'd0)
                            bad_argument <= 1'b1;
                    end
                    3'd4: begin
                        if (is_column(kept_source0) && column_low0 != 5'd0)
                            bad_argument <= 1'b1;
                    end
                    3'd5: begin
                        if (is_column(kept_source1) && kept_kind != KIND_REGEX && column_low1 != 5'd0)
                            bad_argument <= 1'b1;
                        step <= 3'd0;
                        if (final_check)
                            start_state <= S_FINAL;
                        else
                            check_stage <= check_stage + 2'd1;
                    end
                    default: ;
                endcase
            end

            // Output or result area, then the verdict
            S_FINAL: begin
                step <= step + 3'd1;
                case (step)
                    3'd1: ;
                    3'd2: begin
                        if (((final_kind == KIND_AGGREGATE) ? a_low[4:0] : a_high[4:0]) != 5'd0)
                            bad_argument <= 1'b1;
                    end
                    3'd3: ;
                    3'd4: begin
                        step        <= 3'd0;
                        check_stage <= 2'd0;
                        if (bad_argument || taken_bad) begin
                            setup_error <= BAD_ARGUMENT;
                            start_state <= S_FAIL;
                        end else if (address_range) begin
                            setup_error <= ADDRESS_RANGE;
                            start_state <= S_FAIL;
                        end else begin
                            pattern_block <= 1'b0;
                            start_state   <= S_PATTERN;
                        end
                    end
                    default: ;
                endcase
            end

            // -----------------------------------------------------------------
            // Pattern blocks of the matcher stages into store A
            // -----------------------------------------------------------------
            S_PATTERN: begin
                case (step)
                    3'd0: begin
                        if (!regex_stage[check_stage]) begin
                            if (check_stage == last_stage) begin
                                idle_search <= 1'b0;
                                start_state <= S_PLACE;
                            end else
                                check_stage <= check_stage + 2'd1;
                        end else
                            step <= 3'd1;
                    end
                    3'd1: begin
                        stream_base    <= a_high[25:5];
                        stream_next    <= 6'd0;
                        stream_end     <= PATTERN_BURSTS;
                        stream_return  <= 6'd0;
                        stream_pattern <= 1'b1;
                        step           <= 3'd2;
                    end
                    default: begin
                        // More than 32 positions: no further bursts are read
                        if (start_beat && return_beat == 2'd0 && stream_return == 6'd0
                                && mrdata[7:0] > 8'd32) begin
                            setup_error <= PATTERN_TOO_LARGE;
                            stream_end  <= stream_next + (present_start ? 6'd1 : 6'd0);
                        end
                        if (stream_done && !start_beat) begin
                            stream_pattern <= 1'b0;
                            step           <= 3'd0;
                            if (setup_error != 8'd0)
                                start_state <= S_FAIL;
                            else if (check_stage == last_stage) begin
                                idle_search <= 1'b0;
                                start_state <= S_PLACE;
                            end else begin
                                pattern_block <= 1'b1;
                                check_stage   <= check_stage + 2'd1;
                            end
                        end
                    end
                endcase
            end

            // -----------------------------------------------------------------
            // Placement: beside the running jobs, and once on an idle tile to
            // tell a job that waits from one that can never run
            // -----------------------------------------------------------------
            S_PLACE: begin
                if (step == 3'd0) begin
                    if (!hold) begin
                        place_start <= 1'b1;
                        step        <= 3'd1;
                    end
                end else if (place_done) begin
                    step <= 3'd0;
                    if (place_success && !idle_search) begin
                        start_state <= S_COMMIT;
                    end else if (idle_search) begin
                        idle_search <= 1'b0;
                        if (place_success) begin
                            idle_checked <= 1'b1;
                            start_state  <= S_WAIT;
                        end else begin
                            setup_error <= NO_PLACEMENT;
                            start_state <= S_FAIL;
                        end
                    end else if (!idle_checked)
                        idle_search <= 1'b1;
                    else
                        start_state <= S_WAIT;
                end
            end

            // A placement that failed is tried again once a unit is freed
            S_WAIT: begin
                if (unit_freed)
                    start_state <= S_PLACE;
            end

            // -----------------------------------------------------------------
            // Slot record: descriptor words, result area, placement cycle, units
            // -----------------------------------------------------------------
            S_COMMIT: begin
                if (step == 3'd0 || record_write_ok)
                    step <= step + 3'd1;
                if (step == 3'd0)
                    job_slot <= free_slot;
                if (step == 3'd4 && record_write_ok) begin
                    check_stage <= 2'd0;
                    part        <= 2'd0;
                    word        <= 3'd0;
                    step        <= 3'd0;
                    start_state <= S_CONFIGURE;
                end
            end

            // -----------------------------------------------------------------
            // Routes, channel words and engine words, one per cycle
            // -----------------------------------------------------------------
            S_CONFIGURE: begin
                emit_item      <= item;
                emit_unit      <= item_unit;
                emit_index     <= item_index;
                emit_high      <= (part == 2'd0) ? source_word[0]
                                                 : (word == 3'd1 && part != 2'd3) ? column_now[0]
                                                 : (word == 3'd1);
                emit_regex     <= kind_now == KIND_REGEX;
                emit_write     <= part == 2'd3;
                emit_exchanged <= exchanged_now;
                emit_kind      <= kind_now;
                emit_connected <= mode1_now != PORT_NONE;
                emit_route     <= {final_now && kind_now != KIND_AGGREGATE,
                                   !final_now && output_pipe_b[check_stage],
                                   !final_now && !output_pipe_b[check_stage],
                                   mode1_now, stage0_now ? PORT_STAGE : PORT_COLUMN};
                if (!part_present || part_last) begin
                    word <= 3'd0;
                    part <= part + 2'd1;
                    if (part == 2'd3) begin
                        if (final_now) begin
                            check_stage   <= 2'd0;
                            pattern_block <= 1'b0;
                            copy_word     <= PATTERN_WORDS;
                            start_state   <= S_COPY;
                        end else
                            check_stage <= check_stage + 2'd1;
                    end
                end else
                    word <= word + 3'd1;
            end

            // Pattern blocks into the placed matchers, one word per cycle
            S_COPY: begin
                if (copy_word != PATTERN_WORDS) begin
                    copy_emit      <= 1'b1;
                    copy_emit_word <= copy_word;
                    copy_word      <= copy_word + 9'd1;
                    if (copy_word == PATTERN_WORDS - 9'd1) begin
                        pattern_block <= 1'b1;
                        if (check_stage == last_stage)
                            start_state <= S_START;
                        else
                            check_stage <= check_stage + 2'd1;
                    end
                end else if (regex_stage[check_stage]) begin
                    copy_word    <= 9'd0;
                    copy_matcher <= engine_now[2:0] - 3'd6;
                end else if (check_stage == last_stage)
                    start_state <= S_START;
                else
                    check_stage <= check_stage + 2'd1;
            end

            // Every unit of the job starts in the same cycle
            S_START: begin
                if (!copy_emit) begin
                    unit_start  <= {job_channels, job_engines};
                    start_state <= S_IDLE;
                end
            end

            // -----------------------------------------------------------------
            // Error found before any unit ran: a record for the END sequencer
            // -----------------------------------------------------------------
            S_FAIL: begin
                if (step == 3'd0 || (!setup_pending && record_write_ok))
                    step <= step + 3'd1;
                if (step == 3'd4 && !setup_pending && record_write_ok) begin
                    step        <= 3'd0;
                    start_state <= S_IDLE;
                end
            end

            default: start_state <= S_IDLE;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // End flags: per slot, failed or finished, through a fixed delay
    // -------------------------------------------------------------------------
    // A job's final unit is its write channel (0-7) or its aggregation
    // engine (8-11), which ends when its results are ready
    wire [13:0]  engine_failed;
    wire [15:0]  final_done = {4'd0, engine_finished[13:10] | result_valid, channel_finished};
    genvar       unit;
    generate
        for (unit = 0; unit < 14; unit = unit + 1) begin : engine_flags
            assign engine_failed[unit] = |engine_error[8*unit +: 8];
        end
    endgenerate

    // A slot handed to the writer ends again only when its results are
    // written. The writer bit masks the flags that its units still hold, and
    // the failed term with them, which stands for cutting the engine mask to
    // the aggregation engine: that engine has finished and holds no error.
    reg  [7:0]   slot_writer;
    reg  [7:0]   slot_written;
    reg  [7:0]   slot_flag;
    reg  [7:0]   slot_failed;
    integer      s;
    always @(*)
        for (s = 0; s < 8; s = s + 1) begin
            slot_failed[s] = |(slot_engines[14*s +: 14] & engine_failed);
            slot_flag[s]   = slot_running[s] && (slot_writer[s] ? slot_written[s]
                                                 : slot_failed[s] || final_done[slot_final[4*s +: 4]]);
        end

    reg  [7:0]   flag_delayed;
    reg  [7:0]   flag_pending;
    reg  [7:0]   failed_held;
    wire [7:0]   flag_clear;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            flag_delayed <= 8'd0;
            flag_pending <= 8'd0;
            failed_held  <= 8'd0;
        end else begin
            flag_delayed <= slot_flag & ~flag_clear;
            flag_pending <= flag_delayed & ~flag_clear;
            failed_held  <= slot_failed;
        end
    end

    // Polls wait while an ending is on its way, so that they never delay
    // the END sequencer's writes
    assign poll_blocked = end_state != E_IDLE || flag_delayed != 8'd0 || flag_pending != 8'd0;

    // -------------------------------------------------------------------------
    // END sequencer
    // -------------------------------------------------------------------------
    reg  [21:0]  end_engines;
    reg  [7:0]   end_channels;
    reg  [7:0]   end_pipes;
    reg  [2:0]   end_queue;
    reg  [7:0]   end_error;
    reg          end_aggregate;
    reg  [1:0]   end_sum;
    reg  [2:0]   end_write_channel;
    reg          end_regex_first;
    reg  [2:0]   end_matcher;
    reg  [20:0]  end_area;
    reg          end_grouped;
    reg  [15:0]  end_tag;
    reg  [31:0]  end_rows;
    reg  [31:0]  end_rows_in;
    reg  [31:0]  end_cycles;
    reg  [5:0]   drain_count;
    reg          end_request;
    wire [3:0]   writer_open;

    wire         slot_ready     = flag_pending != 8'd0;
    wire [2:0]   pending_slot   = lowest_of_eight(flag_pending);
    wire         setup_slot     = end_slot[3];
    wire         second_pass    = !setup_slot && slot_writer[end_slot[2:0]];
    wire [7:0]   sum_error      = engine_error[80 + 8*end_sum +: 8];
    wire [31:0]  tile_cycles    = cycle_count - store_b_data[31:0];

    // Rows fit in 27 bits: a column of R rows passes its range check only
    // with 4R below 2^26, and a string area holds fewer than 2^26 strings
    wire [26:0]  written_rows   = channel_rows_written[32*end_write_channel +: 27];
    wire [26:0]  matched_rows   = string_count[32*end_matcher +: 27];

    // The status of a slot in the writer waits until the writer has sent
    // every burst of that slot
    wire         status_held    = second_pass && writer_open[end_sum];

    assign end_wants = end_request && !status_held;
    assign end_base  = end_area;

    // Hand-off in the last record step: the aggregation engine stays, every
    // other unit is freed, and the matcher's count is kept as rows in
    wire         handoff_now    = end_state == E_RECORD && end_step == 3'd3 && !second_pass
                                  && !setup_slot && !failed_held[end_slot[2:0]] && end_aggregate;
    wire [21:0]  sum_engine     = 22'd1 << (5'd10 + {3'd0, end_sum});
    wire [31:0]  handoff_rows   = end_regex_first ? {5'd0, matched_rows} : store_b_data[63:32];

    // Status beats: the fields are registered first, so that each beat is
    // a plain copy of registers and of the record word just read
    assign status_beat0 = {store_b_data[31:0], 16'd0, end_error, 8'd1};
    assign status_beat1 = {end_rows, end_rows_in};
    assign status_beat2 = {16'd0, end_tag, end_cycles};
    assign write_beat0  = end_state == E_STATUS && end_step == 3'd1;
    assign write_beat1  = end_state == E_STATUS && end_step == 3'd3;
    assign write_beat2  = end_state == E_STATUS && end_step == 3'd4;
    assign write_beat3  = end_state == E_STATUS && end_step == 3'd5;

    // Every read of a job's arguments ends before its dispatch, and its
    // results and status are writes, so no reply after a dispatch is a job's
    assign memory_job_valid = 1'b0;
    assign memory_job       = 3'd0;

    // Record reads: units and result area; then for the status the
    // descriptor words, the rows, and the placement cycle with the status
    // address. The status beats are read back while they are sent.
    always @(*) begin
        end_store_address      = {BUFFER_AREA, (end_step == 3'd1) ? 2'd0 : end_step[1:0] - 2'd2};
        end_store_read         = 1'b0;
        end_store_read_address = {end_slot, 2'd3};
        case (end_state)
            E_RECORD: begin
                end_store_read = end_step == 3'd0 || end_step == 3'd2;
                if (end_step == 3'd2)
                    end_store_read_address = {end_slot, 2'd2};
            end
            E_STATUS: begin
                end_store_read = end_step <= 3'd2;
                case (end_step)
                    3'd0:    end_store_read_address = {end_slot, 2'd0};
                    3'd1:    end_store_read_address = {end_slot, 2'd2};
                    default: end_store_read_address = {end_slot, 2'd1};
                endcase
            end
            default: ;
        endcase
        if (end_granted) begin
            end_store_read         = 1'b1;
            end_store_read_address = {BUFFER_AREA, 2'd0};
        end else if (write_sending && request_owner == OWNER_END && write_beat != 2'd3) begin
            end_store_read         = 1'b1;
            end_store_read_address = {BUFFER_AREA, write_beat + 2'd1};
        end
    end

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            end_state           <= E_IDLE;
            end_step            <= 3'd0;
            end_slot            <= 4'd0;
            end_engines         <= 22'd0;
            end_channels        <= 8'd0;
            end_pipes           <= 8'd0;
            end_queue           <= 3'd0;
            end_error           <= 8'd0;
            end_aggregate       <= 1'b0;
            end_sum             <= 2'd0;
            end_write_channel   <= 3'd0;
            end_regex_first     <= 1'b0;
            end_matcher         <= 3'd0;
            end_area            <= 21'd0;
            end_grouped         <= 1'b0;
            end_tag             <= 16'd0;
            end_rows            <= 32'd0;
            end_rows_in         <= 32'd0;
            end_cycles          <= 32'd0;
            drain_count         <= 6'd0;
            end_request         <= 1'b0;
            unit_abort          <= 30'd0;
            unit_free           <= 30'd0;
            flush_sources       <= 16'd0;
            flush_engines       <= 22'd0;
            flush_pipes         <= 8'd0;
            status_ok           <= 1'b0;
            status_failed       <= 1'b0;
        end else begin
            unit_free     <= 30'd0;
            flush_sources <= 16'd0;
            flush_engines <= 22'd0;
            flush_pipes   <= 8'd0;
            status_ok     <= 1'b0;
            status_failed <= 1'b0;
            if (end_granted)
                end_request <= 1'b0;

            case (end_state)

            // Lowest pending slot first, setup errors after every slot
            E_IDLE: begin
                end_step <= 3'd0;
                if (slot_ready) begin
                    end_slot  <= {1'b0, pending_slot};
                    end_state <= E_RECORD;
                end else if (setup_pending) begin
                    end_slot  <= 4'd8;
                    end_state <= E_RECORD;
                end
            end

            // Units and final unit, then the result area. A slot in the
            // writer holds its aggregation engine alone.
            E_RECORD: begin
                end_step <= end_step + 3'd1;
                if (end_step == 3'd1) begin
                    end_engines       <= second_pass ? 22'd1 << (5'd10 + {3'd0, store_b_data[51:50]})
                                                     : store_b_data[21:0];
                    end_channels      <= second_pass ? 8'd0 : store_b_data[29:22];
                    end_pipes         <= second_pass ? 8'd0 : store_b_data[37:30];
                    end_queue         <= store_b_data[40:38];
                    end_error         <= store_b_data[48:41];
                    end_aggregate     <= store_b_data[49];
                    end_sum           <= store_b_data[51:50];
                    end_write_channel <= store_b_data[54:52];
                    end_regex_first   <= store_b_data[55];
                    end_matcher       <= store_b_data[58:56];
                    end_grouped       <= store_b_data[59];
                end
                if (end_step == 3'd3) begin
                    end_rows         <= 32'd0;
                    end_step         <= 3'd0;
                    if (setup_slot)
                        end_state <= E_STATUS;
                    else if (second_pass) begin
                        end_error <= 8'd0;
                        end_state <= E_STATUS;
                    end else if (failed_held[end_slot[2:0]]) begin
                        unit_abort   <= {end_channels, end_engines};
                        drain_count  <= DRAIN_CYCLES;
                        end_state    <= E_DRAIN;
                    end else if (end_aggregate) begin
                        unit_free     <= {end_channels, end_engines & ~sum_engine};
                        flush_sources <= {end_pipes, end_channels};
                        flush_engines <= end_engines;
                        flush_pipes   <= end_pipes;
                        end_state     <= E_IDLE;
                    end else begin
                        end_error <= 8'd0;
                        end_state <= E_STATUS;
                    end
                end
            end

            // -----------------------------------------------------------------
            // Drain: abort, wait for every outstanding read, flush
            // -----------------------------------------------------------------
            // Only aggregation finds a group or overflow error, and every
            // other engine reports STREAM_MISMATCH, so the code is the
            // aggregation engine's when it has one.
            E_DRAIN: begin
                if (drain_count != 6'd0)
                    drain_count <= drain_count - 6'd1;
                end_error <= (end_aggregate && sum_error != 8'd0) ? sum_error : STREAM_MISMATCH;
                if (drain_count == 6'd0) begin
                    flush_sources <= {end_pipes, end_channels};
                    flush_engines <= end_engines;
                    flush_pipes   <= end_pipes;
                    end_step      <= 3'd0;
                    end_state     <= E_STATUS;
                end
            end

            // -----------------------------------------------------------------
            // Status word: beats into the buffer, then one write
            // -----------------------------------------------------------------
            // Rows are 0 in the status of a failed job. The writer left the
            // rows of an aggregation job in the record.
            E_STATUS: begin
                end_step <= end_step + 3'd1;
                if (end_step == 3'd1) begin
                    end_tag <= store_b_data[63:48];
                    if (!end_aggregate)
                        end_rows <= (end_error != 8'd0) ? 32'd0 : {5'd0, written_rows};
                end
                if (end_step == 3'd2) begin
                    if (end_aggregate && end_error == 8'd0)
                        end_rows <= store_b_data[31:0];
                    end_rows_in <= (end_error != 8'd0) ? 32'd0 :
                                   (end_regex_first && !end_aggregate) ? {5'd0, matched_rows}
                                                                       : store_b_data[63:32];
                end
                if (end_step == 3'd3) begin
                    end_cycles <= setup_slot ? 32'd0 : tile_cycles;
                    end_area   <= store_b_data[57:37];
                end
                if (end_step == 3'd6) begin
                    end_request <= 1'b1;
                    end_state   <= E_WRITE;
                end
            end

            E_WRITE: begin
                if (end_granted) begin
                    status_ok     <= end_error == 8'd0;
                    status_failed <= end_error != 8'd0;
                end
                if (end_write_done)
                    end_state <= E_FREE;
            end

            // Units and slot back to idle; a failed job's links were flushed
            // before its status, every other job's are flushed here
            E_FREE: begin
                if (!setup_slot) begin
                    unit_free     <= {end_channels, end_engines};
                    unit_abort    <= 30'd0;
                    flush_sources <= {end_pipes, end_channels};
                    flush_engines <= end_engines;
                    flush_pipes   <= end_pipes;
                end
                end_state <= E_IDLE;
            end

            default: end_state <= E_IDLE;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Result writer
    // -------------------------------------------------------------------------
    // One entry per aggregation engine. A slot keeps its engine until it is
    // freed, so every slot handed off has its entry at once.
    reg  [3:0]   entry_busy;
    reg  [3:0]   entry_full;
    reg  [3:0]   entry_grouped;
    reg  [3:0]   entry_first;
    reg  [11:0]  entry_slot;
    reg  [7:0]   entry_position;
    reg  [127:0] entry_rows;
    reg  [35:0]  entry_bursts;

    // Send order and count order: engines, oldest first
    reg  [7:0]   send_order;
    reg  [1:0]   send_head;
    reg  [1:0]   send_tail;
    reg  [2:0]   send_count;
    reg  [7:0]   count_order;
    reg  [1:0]   count_head;
    reg  [1:0]   count_tail;
    reg  [2:0]   count_count;
    reg          writer_yield;

    wire [1:0]   send_engine  = send_order[2*send_head +: 2];
    wire [1:0]   count_engine = count_order[2*count_head +: 2];

    // Words: the ready register is one-hot, so the word is selected by it
    wire [1:0]   ready_engine  = {result_ready[3] | result_ready[2], result_ready[3] | result_ready[1]};
    wire         writer_take   = (result_valid & result_ready) != 4'd0;
    wire         writer_last   = result_last[ready_engine];
    wire [63:0]  result_word   = result_data[64*ready_engine +: 64];
    wire [1:0]   take_position = entry_position_of(entry_position, ready_engine);
    wire         take_fills    = writer_take && (take_position == 2'd3 || writer_last);
    wire         take_opens    = entry_first[ready_engine] && take_position == 2'd0;
    wire         take_counted  = entry_grouped[ready_engine] ? !take_position[0] : take_opens;

    // The first word of a job is a count word, so its take starts the rows
    // from 0 and the hand-off need not clear them
    wire [31:0]  rows_taken    = (take_opens ? 32'd0 : entry_word(entry_rows, ready_engine))
                                 + result_word[31:0];

    // Ready for the next cycle: the lowest engine left waiting, else the
    // engine that holds it, else the lowest entry that can take
    wire [3:0]   take_next  = entry_busy & ~entry_full & ~(result_ready & {4{take_fills}});
    wire [3:0]   words_waiting  = result_valid & ~result_ready & take_next;
    wire [3:0]   lowest_waiting = words_waiting & (~words_waiting + 4'd1);
    wire [3:0]   lowest_free    = take_next & (~take_next + 4'd1);
    wire [3:0]   ready_next = (words_waiting != 4'd0)              ? lowest_waiting :
                              ((result_ready & take_next) != 4'd0) ? result_ready : lowest_free;

    // Bursts: the head of the send order, with its area and bursts sent
    wire [1:0]   send_position = entry_position_of(entry_position, send_engine);
    wire [20:0]  send_area;

    assign writer_wants  = send_count != 3'd0;
    assign writer_yields = writer_yield;
    assign writer_base   = send_area;
    assign writer_offset = entry_bursts_of(entry_bursts, send_engine);
    wire [8:0]   bursts_sent   = writer_offset + 9'd1;
    assign writer_words  = (send_position == 2'd0) ? 4'hf : ~(4'hf << send_position);

    // Counts: the head of the count order
    wire [31:0]  count_rows_in;

    assign writer_slot      = entry_slot_of(entry_slot, count_engine);
    assign writer_rows_word = {count_rows_in, entry_word(entry_rows, count_engine)};
    assign write_count      = count_count != 3'd0 && !end_store_write;

    // The status of a slot in the writer waits while its entry is open
    assign writer_open = entry_busy | entry_full;

    sb_register_file #(.WIDTH(64), .DEPTH(16)) u_writer_buffer (
        .clock         (clock),
        .write_enable  (writer_take),
        .write_address ({ready_engine, take_position}),
        .write_data    (result_word),
        .read_address  ({send_engine, write_beat}),
        .read_data     (writer_word)
    );

    sb_register_file #(.WIDTH(21), .DEPTH(4)) u_writer_areas (
        .clock         (clock),
        .write_enable  (handoff_now),
        .write_address (end_sum),
        .write_data    (store_b_data[25:5]),
        .read_address  (send_engine),
        .read_data     (send_area)
    );

    sb_register_file #(.WIDTH(32), .DEPTH(4)) u_writer_rows_in (
        .clock         (clock),
        .write_enable  (handoff_now),
        .write_address (end_sum),
        .write_data    (handoff_rows),
        .read_address  (count_engine),
        .read_data     (count_rows_in)
    );

    integer e;
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            entry_busy     <= 4'd0;
            entry_full     <= 4'd0;
            entry_grouped  <= 4'd0;
            entry_first    <= 4'd0;
            entry_slot     <= 12'd0;
            entry_position <= 8'd0;
            entry_rows     <= 128'd0;
            entry_bursts   <= 36'd0;
            send_order     <= 8'd0;
            send_head      <= 2'd0;
            send_tail      <= 2'd0;
            send_count     <= 3'd0;
            count_order    <= 8'd0;
            count_head     <= 2'd0;
            count_tail     <= 2'd0;
            count_count    <= 3'd0;
            writer_yield   <= 1'b0;
            result_ready   <= 4'd0;
        end else begin
            result_ready <= ready_next;

            // Entry of the aggregation engine handed off, word taken, burst
            // sent. The rows are the count word of an ungrouped result or of
            // each group.
            for (e = 0; e < 4; e = e + 1) begin
                if (handoff_now && end_sum == e[1:0]) begin
                    entry_busy[e]            <= 1'b1;
                    entry_full[e]            <= 1'b0;
                    entry_grouped[e]         <= end_grouped;
                    entry_first[e]           <= 1'b1;
                    entry_slot[3*e +: 3]     <= end_slot[2:0];
                    entry_position[2*e +: 2] <= 2'd0;
                    entry_bursts[9*e +: 9]   <= 9'd0;
                end

                if (writer_take && ready_engine == e[1:0]) begin
                    entry_position[2*e +: 2] <= take_position + 2'd1;
                    if (take_counted)
                        entry_rows[32*e +: 32] <= rows_taken;
                    if (take_fills)
                        entry_full[e] <= 1'b1;
                    if (writer_last)
                        entry_busy[e] <= 1'b0;
                end

                if (writer_write_done && send_engine == e[1:0]) begin
                    entry_full[e]            <= 1'b0;
                    entry_first[e]           <= 1'b0;
                    entry_position[2*e +: 2] <= 2'd0;
                    entry_bursts[9*e +: 9]   <= bursts_sent;
                end
            end

            // Send order
            if (take_fills) begin
                send_order[2*send_tail +: 2] <= ready_engine;
                send_tail <= send_tail + 2'd1;
            end
            if (writer_write_done)
                send_head <= send_head + 2'd1;
            send_count <= send_count + {2'd0, take_fills} - {2'd0, writer_write_done};

            // Count order
            if (writer_take && writer_last) begin
                count_order[2*count_tail +: 2] <= ready_engine;
                count_tail <= count_tail + 2'd1;
            end
            if (write_count)
                count_head <= count_head + 2'd1;
            count_count <= count_count + {2'd0, writer_take && writer_last} - {2'd0, write_count};

            // Yield: set by a burst's last beat, cleared by the next burst or
            // read, or in a free cycle with no read wanting. A poll read that
            // waits for the ring fields of a reply still holds it.
            if (writer_write_done)
                writer_yield <= 1'b1;
            else if (present_writer || present_start || present_poll
                     || (idle_port && !end_wants && !read_wanting))
                writer_yield <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Slot tables and unit allocation
    // -------------------------------------------------------------------------
    wire commit_now = start_state == S_COMMIT && step == 3'd4 && record_write_ok;
    assign fetch_pop = (start_state == S_START && !copy_emit) || setup_now;
    wire free_now   = end_state == E_FREE && !setup_slot;
    assign flag_clear = (free_now || handoff_now) ? 8'd1 << end_slot[2:0] : 8'd0;
    integer r;
    assign setup_now = start_state == S_FAIL && step == 3'd4 && !setup_pending && record_write_ok;

    // Units that leave the allocation: every unit of a freed slot, or every
    // unit but the aggregation engine at a hand-off
    wire [21:0] engines_freed  = free_now ? end_engines : handoff_now ? end_engines & ~sum_engine : 22'd0;
    wire [7:0]  channels_freed = (free_now || handoff_now) ? end_channels : 8'd0;
    wire [7:0]  pipes_freed    = (free_now || handoff_now) ? end_pipes : 8'd0;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            slot_active       <= 8'd0;
            slot_running      <= 8'd0;
            slot_writer       <= 8'd0;
            slot_written      <= 8'd0;
            slot_engines      <= 112'd0;
            slot_final        <= 32'd0;
            setup_pending     <= 1'b0;
            engine_allocated  <= 22'd0;
            channel_allocated <= 8'd0;
            pipe_allocated    <= 8'd0;
            unit_freed        <= 1'b0;
        end else begin
            // A unit freed while a search runs against the busy units makes
            // its failure stale, so the flag is cleared by that search alone
            if (place_start && !idle_search)
                unit_freed <= 1'b0;
            if (free_now) begin
                slot_active[end_slot[2:0]]  <= 1'b0;
                slot_running[end_slot[2:0]] <= 1'b0;
                slot_writer[end_slot[2:0]]  <= 1'b0;
                slot_written[end_slot[2:0]] <= 1'b0;
                unit_freed <= 1'b1;
            end
            if (handoff_now) begin
                slot_writer[end_slot[2:0]] <= 1'b1;
                unit_freed <= 1'b1;
            end
            if (write_count)
                slot_written[writer_slot] <= 1'b1;
            if (commit_now)
                slot_active[job_slot] <= 1'b1;
            for (r = 0; r < 8; r = r + 1)
                if (start_state == S_START && !copy_emit && job_slot == r[2:0]) begin
                    slot_running[r]          <= 1'b1;
                    slot_engines[14*r +: 14] <= job_engines[13:0];
                    slot_final[4*r +: 4]     <= final_unit;
                end
            engine_allocated  <= (engine_allocated  & ~engines_freed)
                                 | (commit_now ? job_engines : 22'd0);
            channel_allocated <= (channel_allocated & ~channels_freed)
                                 | (commit_now ? job_channels : 8'd0);
            pipe_allocated    <= (pipe_allocated    & ~pipes_freed)
                                 | (commit_now ? job_pipes : 8'd0);
            if (setup_now)
                setup_pending <= 1'b1;
            else if (end_state == E_FREE && setup_slot)
                setup_pending <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Trace events
    // -------------------------------------------------------------------------
    // A job end granted in the cycle of a dispatch is sent in the next cycle.
    // The end fields hold through the write beats, and no dispatch or grant
    // can follow in that cycle.
    wire         dispatch_event = start_state == S_START && !copy_emit;
    wire         end_event      = end_state == E_WRITE && end_granted;
    reg          end_event_held;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            trace_event_valid    <= 1'b0;
            trace_event_code     <= 4'd0;
            trace_event_payload  <= 40'd0;
            trace_event_job      <= 4'd8;
            trace_event_channels <= 8'd0;
            end_event_held       <= 1'b0;
        end else begin
            trace_event_valid <= 1'b0;
            end_event_held    <= dispatch_event && end_event;
            if (dispatch_event) begin
                trace_event_valid    <= 1'b1;
                trace_event_code     <= EVENT_DISPATCH;
                trace_event_payload  <= {1'b0,
                                         (stage_count > 3'd3) ? stage_engine[19:15] : 5'd31,
                                         (stage_count > 3'd2) ? stage_engine[14:10] : 5'd31,
                                         (stage_count > 3'd1) ? stage_engine[9:5]   : 5'd31,
                                         stage_engine[4:0], job_tag, job_queue};
                trace_event_job      <= {1'b0, job_slot};
                trace_event_channels <= job_channels;
            end else if (end_event || end_event_held) begin
                trace_event_valid    <= 1'b1;
                trace_event_code     <= EVENT_JOB_END;
                trace_event_payload  <= {13'd0, end_error, end_tag, end_queue};
                trace_event_job      <= setup_slot ? 4'd8 : {1'b0, end_slot[2:0]};
                trace_event_channels <= 8'd0;
            end
        end
    end

endmodule
