// =============================================================================
// sb_dispatcher.v          Job polling, placement, start and completion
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
    input  wire [104:0]   queue_base,
    input  wire [19:0]    queue_size,
    input  wire [59:0]    queue_head,
    input  wire [159:0]   queue_sequence,
    input  wire [31:0]    cycle_count,
    output reg  [4:0]     queue_advance,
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

    // Crossbar
    output reg            config_write,
    output reg  [5:0]     config_index,
    output reg  [3:0]     config_value,
    output reg  [15:0]    flush_sources,
    output reg  [35:0]    flush_ports,
    output reg  [7:0]     flush_pipes,
    output reg  [7:0]     flush_write_channels,

    // Column stream channels
    output reg  [7:0]     channel_start,
    output reg  [15:0]    channel_mode,
    output reg  [167:0]   channel_address,
    output reg  [191:0]   channel_word_count,
    output reg  [255:0]   channel_row_count,
    output reg  [7:0]     channel_abort,
    // Completion is taken from done alone
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]     channel_busy,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]     channel_done,
    input  wire [255:0]   channel_rows_written,

    // Engines
    output reg  [21:0]    engine_start,
    output reg  [4927:0]  engine_configuration,
    output reg  [21:0]    engine_port1_connected,
    output reg  [21:0]    engine_abort,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [21:0]    engine_busy,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [21:0]    engine_done,
    input  wire [175:0]   engine_error,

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

    // -------------------------------------------------------------------------
    // Codes and sizes
    // -------------------------------------------------------------------------
    localparam [7:0] BAD_OPCODE        = 8'd1,
                     BAD_ARGUMENT      = 8'd2,
                     ADDRESS_RANGE     = 8'd3,
                     PATTERN_TOO_LARGE = 8'd4,
                     NO_PLACEMENT      = 8'd7;

    localparam [3:0] KIND_SELECT       = 4'd1,
                     KIND_MULTIPLY_ADD = 4'd2,
                     KIND_AGGREGATE    = 4'd3,
                     KIND_REGEX        = 4'd4;

    localparam [3:0] EVENT_DISPATCH = 4'd1,
                     EVENT_JOB_END  = 4'd2;

    localparam [5:0]  DRAIN_CYCLES   = MEMORY_LATENCY + 8;
    localparam [5:0]  PATTERN_BURSTS = 6'd37;
    localparam [34:0] MEMORY_BYTES   = 35'h4000000;

    // Store words: argument block, the burst being written, fetched
    // descriptors, the pattern burst being loaded, running-job records
    localparam [6:0] ARGUMENT_WORDS   = 7'd0;
    localparam [6:0] WRITE_WORDS      = 7'd24;
    localparam [6:0] DESCRIPTOR_WORDS = 7'd32;
    localparam [6:0] PATTERN_WORDS    = 7'd48;
    localparam [6:0] RECORD_WORDS     = 7'd64;
    localparam [2:0] RECORD_LENGTH    = 3'd5;

    // -------------------------------------------------------------------------
    // Sequencer states
    // -------------------------------------------------------------------------
    localparam [4:0] IDLE           = 5'd0,
                     POLL           = 5'd1,
                     FETCHED        = 5'd2,
                     DESCRIPTOR     = 5'd3,
                     HEADER         = 5'd4,
                     HEADER_CHECK   = 5'd5,
                     STAGES         = 5'd6,
                     CHECK          = 5'd7,
                     CHECK_FINAL    = 5'd8,
                     PATTERN_CHECK  = 5'd9,
                     PLACE          = 5'd10,
                     COMMIT         = 5'd11,
                     PATTERN_LOAD   = 5'd12,
                     CONFIGURE      = 5'd13,
                     CROSSBAR       = 5'd14,
                     START          = 5'd15,
                     SETUP_ERROR    = 5'd16,
                     RECORD         = 5'd17,
                     DRAIN_START    = 5'd18,
                     FLUSH          = 5'd19,
                     RESULTS        = 5'd20,
                     STATUS_PREPARE = 5'd21,
                     STATUS_WRITE   = 5'd22,
                     FREE           = 5'd23,
                     DECIDE         = 5'd24;

    localparam [1:0] SETUP_NONE   = 2'd0,
                     SETUP_ACTIVE = 2'd1,
                     SETUP_READY  = 2'd2;

    localparam [1:0] SERVE_DRAIN   = 2'd0,
                     SERVE_FLUSH   = 2'd1,
                     SERVE_RESULTS = 2'd2,
                     SERVE_STATUS  = 2'd3;

    reg  [4:0]   state;
    reg  [1:0]   setup_phase;
    reg          placement_retry;
    reg          placing;
    reg          idle_placed;

    // -------------------------------------------------------------------------
    // Helpers
    // -------------------------------------------------------------------------
    function beyond_memory;
        input [31:0] address;
        input [34:0] size;
        begin
            beyond_memory = ({3'b000, address} + size) > MEMORY_BYTES;
        end
    endfunction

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

    function [5:0] port_number;
        input [4:0] engine;
        input       port;
        begin
            port_number = (engine >= 5'd14) ? {1'b0, engine} + 6'd14 : {engine, port};
        end
    endfunction

    function [35:0] engine_ports;
        input [21:0] engines;
        integer e;
        begin
            engine_ports = 36'd0;
            for (e = 0; e < 14; e = e + 1) begin
                engine_ports[2*e]     = engines[e];
                engine_ports[2*e + 1] = engines[e];
            end
            for (e = 14; e < 22; e = e + 1)
                engine_ports[e + 14] = engines[e];
        end
    endfunction

    function is_column;
        input [3:0] source;
        begin
            is_column = (source >= 4'd1 && source <= 4'd4);
        end
    endfunction

    function source_legal;
        input [3:0] source;
        input [1:0] stage;
        begin
            source_legal = (source <= 4'd4)
                || (source >= 4'd8 && source <= 4'd11 && source[1:0] < stage);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Poll timer
    // -------------------------------------------------------------------------
    reg  [15:0]  poll_count;
    reg          hold_previous;
    reg          round_pending;
    wire         round_taken;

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
                if (round_taken)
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
    // Working registers
    // -------------------------------------------------------------------------
    // Fetched jobs: a flag per queue, the descriptor in the store, oldest first
    reg  [4:0]   waiting;
    reg  [14:0]  fetch_order;
    reg  [2:0]   fetch_count;
    wire [2:0]   oldest_queue = fetch_order[2:0];

    // Job in setup
    reg  [2:0]   setup_queue;
    reg  [31:0]  setup_sequence;
    reg  [15:0]  setup_tag;
    reg  [7:0]   setup_opcode;
    reg  [31:0]  setup_argument;
    reg  [20:0]  setup_status;
    reg  [7:0]   setup_error;
    reg  [2:0]   stage_count;
    reg  [31:0]  output_address;
    reg  [31:0]  result_address;
    reg  [31:0]  row_count;
    reg  [127:0] column_address;
    reg  [15:0]  stage_kinds;
    reg  [31:0]  stage_sources;
    reg  [7:0]   stage_taken;
    reg  [127:0] stage_bound;
    reg  [9:0]   last_groups;
    reg          bad_argument;
    reg          address_range;
    reg  [31:0]  placed_cycle;

    // Sequencer steps
    reg  [2:0]   job_slot;
    reg  [1:0]   serve;
    reg  [1:0]   step_stage;
    reg  [1:0]   step_beat;
    reg          step_done;
    reg  [1:0]   process_stage;
    reg  [1:0]   process_beat;
    reg          process_valid;
    reg  [1:0]   check_stage;
    reg  [1:0]   check_beat;
    reg          check_valid;
    reg  [63:0]  check_data;
    reg  [2:0]   record_step;
    reg  [2:0]   record_word;
    reg          record_valid;
    reg  [1:0]   pattern_step;
    reg  [3:0]   pattern_emit;
    reg  [2:0]   pattern_word;
    reg          emit_valid;
    reg          emit_high;
    reg  [8:0]   pattern_next;
    reg  [2:0]   pattern_engine;
    reg  [4:0]   crossbar_step;
    reg  [51:0]  clear_mask;
    reg  [10:0]  result_words;
    reg  [1:0]   result_position;
    reg  [31:0]  result_rows;
    reg          result_writing;
    reg          result_final;
    reg          status_from_slot;
    reg  [7:0]   status_error;
    reg  [1:0]   status_step;
    reg  [31:0]  status_cycles;
    reg  [31:0]  status_rows_in;
    reg  [31:0]  status_rows_out;

    // Choice of work, registered in IDLE and acted on in DECIDE
    reg          decide_service;
    reg  [2:0]   decide_slot;
    reg  [1:0]   decide_serve;
    reg          decide_setup;
    reg          decide_round;

    // Record of the serviced job, read from the store
    reg  [31:0]  record_sequence;
    reg  [31:0]  record_placed;
    reg  [31:0]  record_rows_in;
    reg  [20:0]  record_status;
    reg  [2:0]   record_queue;
    reg  [2:0]   record_regex_engine;
    reg          record_regex_first;
    reg  [2:0]   record_write_channel;
    reg          record_sum;
    reg  [15:0]  record_tag;
    reg  [20:0]  record_result;
    reg  [9:0]   record_groups;
    reg  [1:0]   record_sum_engine;
    reg  [7:0]   record_pipes;
    reg  [31:0]  record_rows_out;
    reg  [21:0]  record_engines;
    reg  [7:0]   record_channels;

    // -------------------------------------------------------------------------
    // Stage fields of the job in setup
    // -------------------------------------------------------------------------
    wire [3:0]   regex_stages;
    genvar       stage_index;
    generate
        for (stage_index = 0; stage_index < 4; stage_index = stage_index + 1) begin : regex_stage
            assign regex_stages[stage_index] = (stage_index < stage_count)
                && (stage_kinds[4*stage_index +: 4] == KIND_REGEX);
        end
    endgenerate

    wire [1:0]   last_stage     = stage_count[1:0] - 2'd1;
    wire [3:0]   last_kind      = stage_kinds[4*last_stage +: 4];
    wire         first_is_regex = (stage_kinds[3:0] == KIND_REGEX);
    wire [1:0]   first_regex    = regex_stages[0] ? 2'd0 : regex_stages[1] ? 2'd1 :
                                  regex_stages[2] ? 2'd2 : 2'd3;

    function [2:0] next_regex_stage;
        input [3:0] stages;
        input [2:0] after;
        integer s;
        begin
            next_regex_stage = 3'd4;
            for (s = 3; s >= 0; s = s - 1)
                if (stages[s] && s >= after)
                    next_regex_stage = s[2:0];
        end
    endfunction

    wire [2:0]   later_regex = next_regex_stage(regex_stages, {1'b0, step_stage} + 3'd1);

    // -------------------------------------------------------------------------
    // Placement
    // -------------------------------------------------------------------------
    reg          place_start;
    wire         place_done;
    wire         place_success;
    wire [31:0]  placed_engines;
    wire [31:0]  placed_port_codes;
    wire [31:0]  placed_port_units;
    wire [31:0]  placed_pipe_codes;
    wire [2:0]   placed_write_channel;
    wire [3:0]   placed_write_code;
    wire         placed_write_used;
    wire [21:0]  placed_used_engines;
    wire [7:0]   placed_used_channels;
    wire [7:0]   placed_used_pipes;

    // The first search of a job assumes an idle tile. A greedy search can fail
    // there and still succeed beside busy units, and NO_PLACEMENT must depend
    // on the job alone.
    wire [21:0]  search_engines  = idle_placed ? engine_allocated  : 22'd0;
    wire [7:0]   search_channels = idle_placed ? channel_allocated : 8'd0;
    wire [7:0]   search_pipes    = idle_placed ? pipe_allocated    : 8'd0;

    sb_dispatch_placer #(.REGEX_ENGINES(REGEX_ENGINES)) u_placer (
        .clock          (clock),
        .reset          (reset),
        .start          (place_start),
        .stage_count    (stage_count),
        .stage_kinds    (stage_kinds),
        .stage_sources  (stage_sources),
        .busy_engines   (search_engines),
        .busy_channels  (search_channels),
        .busy_pipes     (search_pipes),
        .done           (place_done),
        .success        (place_success),
        .stage_engines  (placed_engines),
        .port_codes     (placed_port_codes),
        .port_units     (placed_port_units),
        .pipe_codes     (placed_pipe_codes),
        .write_channel  (placed_write_channel),
        .write_code     (placed_write_code),
        .write_used     (placed_write_used),
        .used_engines   (placed_used_engines),
        .used_channels  (placed_used_channels),
        .used_pipes     (placed_used_pipes)
    );

    // The placer's used sets include the units that other jobs hold
    wire [21:0]  job_engines  = placed_used_engines & ~engine_allocated;
    wire [7:0]   job_channels = placed_used_channels & ~channel_allocated;
    wire [7:0]   job_pipes    = placed_used_pipes & ~pipe_allocated;

    // -------------------------------------------------------------------------
    // Running jobs, one slot each
    // -------------------------------------------------------------------------
    // Only what is checked every cycle is kept in flops; the rest of a job's
    // record lives in the store and is read when the job is serviced.
    reg  [7:0]   slot_active;
    reg  [7:0]   slot_draining;
    reg  [47:0]  slot_drain_timer;
    reg  [175:0] slot_engines;
    reg  [63:0]  slot_channels;
    reg  [7:0]   slot_sums;
    reg  [15:0]  slot_sum_engine;

    reg  [21:0]  engine_done_seen;
    reg  [175:0] engine_error_seen;
    reg  [7:0]   channel_done_seen;

    wire [21:0]  engine_failed;
    genvar       engine_index;
    generate
        for (engine_index = 0; engine_index < 22; engine_index = engine_index + 1) begin : failed
            assign engine_failed[engine_index] = |engine_error_seen[8*engine_index +: 8];
        end
    endgenerate

    wire [7:0]   slot_error;
    wire [7:0]   slot_finished;
    wire [7:0]   slot_results;
    wire [7:0]   slot_drained;
    wire [7:0]   slot_needs_service;
    reg  [21:0]  abort_engines;
    reg  [7:0]   abort_channels;
    genvar       slot_index;
    generate
        for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin : service
            wire [21:0] engines  = slot_engines[22*slot_index +: 22];
            wire [7:0]  channels = slot_channels[8*slot_index +: 8];
            wire        running  = slot_active[slot_index] && !slot_draining[slot_index];
            assign slot_error[slot_index]    = running && |(engines & engine_failed);
            assign slot_finished[slot_index] = running
                && &(~engines | engine_done_seen) && &(~channels | channel_done_seen);
            assign slot_results[slot_index]  = running && slot_sums[slot_index]
                && result_valid[slot_sum_engine[2*slot_index +: 2]];
            assign slot_drained[slot_index]  = slot_active[slot_index] && slot_draining[slot_index]
                && (slot_drain_timer[6*slot_index +: 6] == 6'd0);
            assign slot_needs_service[slot_index] = slot_error[slot_index]
                || slot_finished[slot_index] || slot_results[slot_index] || slot_drained[slot_index];
        end
    endgenerate

    // Units of draining jobs are held in abort until the job is freed
    integer abort_slot;
    always @(*) begin
        abort_engines  = 22'd0;
        abort_channels = 8'd0;
        for (abort_slot = 0; abort_slot < 8; abort_slot = abort_slot + 1)
            if (slot_draining[abort_slot]) begin
                abort_engines  = abort_engines | slot_engines[22*abort_slot +: 22];
                abort_channels = abort_channels | slot_channels[8*abort_slot +: 8];
            end
    end

    wire [2:0]   next_service_slot = lowest_of_eight(slot_needs_service);
    wire [2:0]   free_slot         = lowest_of_eight(~slot_active);

    // -------------------------------------------------------------------------
    // Store
    // -------------------------------------------------------------------------
    reg          store_write;
    reg  [6:0]   store_write_address;
    reg  [63:0]  store_write_data;
    reg          store_read;
    reg  [6:0]   store_read_address;
    wire [63:0]  store_data;

    sb_sram_1r1w #(.WIDTH(64), .DEPTH(128)) u_store (
        .clock         (clock),
        .write_enable  (store_write),
        .write_address (store_write_address),
        .write_data    (store_write_data),
        .read_enable   (store_read),
        .read_address  (store_read_address),
        .read_data     (store_data)
    );

    wire [31:0]  word_low  = store_data[31:0];
    wire [31:0]  word_high = store_data[63:32];

    // -------------------------------------------------------------------------
    // Memory requester state
    // -------------------------------------------------------------------------
    reg          read_poll;
    reg          read_spaced;
    reg  [20:0]  request_address;
    reg  [5:0]   read_total;
    reg  [5:0]   read_issued;
    reg  [5:0]   read_returned;
    reg  [1:0]   return_beat;
    reg  [3:0]   read_spacing;
    reg  [4:0]   poll_issue;
    reg  [4:0]   poll_return;
    reg          poll_discard;
    reg  [31:0]  poll_first_beat;
    reg          write_requested;
    reg          write_sending;
    reg  [1:0]   write_beat;
    reg  [31:0]  write_mask;
    reg          read_start;
    reg  [20:0]  read_start_base;
    reg  [5:0]   read_start_total;
    reg          read_start_spaced;

    // Ring slot of one queue
    reg  [20:0]  poll_base;
    reg  [11:0]  poll_head;
    reg  [3:0]   poll_size;
    wire [2:0]   poll_queue   = lowest_of_five(poll_issue);
    wire [2:0]   return_queue = lowest_of_five(poll_return);

    always @(*) begin
        case (poll_queue)
            3'd0:    begin poll_base = queue_base[20:0];   poll_head = queue_head[11:0];  poll_size = queue_size[3:0];   end
            3'd1:    begin poll_base = queue_base[41:21];  poll_head = queue_head[23:12]; poll_size = queue_size[7:4];   end
            3'd2:    begin poll_base = queue_base[62:42];  poll_head = queue_head[35:24]; poll_size = queue_size[11:8];  end
            3'd3:    begin poll_base = queue_base[83:63];  poll_head = queue_head[47:36]; poll_size = queue_size[15:12]; end
            default: begin poll_base = queue_base[104:84]; poll_head = queue_head[59:48]; poll_size = queue_size[19:16]; end
        endcase
    end

    wire [11:0]  poll_slot    = poll_head & ~(12'hfff << poll_size);
    wire [20:0]  poll_address = poll_base + {9'd0, poll_slot};
    wire [31:0]  poll_expected = queue_sequence[32*return_queue +: 32];
    wire [20:0]  next_read_address = read_poll ? poll_address : request_address + {15'd0, read_issued};
    wire         reads_left   = read_poll ? (poll_issue != 5'd0 && !hold) : (read_issued != read_total);
    wire         reads_done   = !reads_left && !mreq_valid && (read_returned == read_issued);
    wire         stream_done  = reads_done && !mrdata_valid && read_issued != 6'd0;
    wire         write_done   = !write_requested && !write_sending;

    // Beat k of a write is read from the store in grant + k and given in
    // grant + 1 + k, so the store's read register holds the beat on mwdata
    wire         send_read    = (mreq_valid && mreq_grant && mreq_write)
                                || (write_sending && write_beat != 2'd3);
    wire [1:0]   send_beat    = write_sending ? write_beat + 2'd1 : 2'd0;
    assign mwdata = write_sending ? store_data : 64'd0;
    assign mwmask = write_sending ? write_mask[8*write_beat +: 8] : 8'd0;

    // -------------------------------------------------------------------------
    // Stage checks on one argument beat
    // -------------------------------------------------------------------------
    // The store word is registered first, because the read port of the
    // store is slow and the range checks hold two carry chains
    wire [31:0]  check_low     = check_data[31:0];
    wire [31:0]  check_high    = check_data[63:32];
    wire [3:0]   check_kind    = (check_beat == 2'd0) ? check_low[3:0]   : stage_kinds[4*check_stage +: 4];
    wire [3:0]   check_source0 = (check_beat == 2'd0) ? check_low[11:8]  : stage_sources[8*check_stage +: 4];
    wire [3:0]   check_source1 = (check_beat == 2'd0) ? check_low[15:12] : stage_sources[8*check_stage + 4 +: 4];
    wire         check_final   = (check_stage == last_stage);
    wire [1:0]   column_index0 = check_source0[1:0] - 2'd1;
    wire [1:0]   column_index1 = check_source1[1:0] - 2'd1;
    wire [31:0]  column0       = column_address[32*column_index0 +: 32];
    wire [31:0]  column1       = column_address[32*column_index1 +: 32];
    wire [34:0]  column_bytes  = {1'b0, row_count, 2'b00};

    reg          beat_bad;
    reg          beat_range;
    always @(*) begin
        beat_bad   = 1'b0;
        beat_range = 1'b0;
        case (check_beat)
            2'd0: begin
                if (check_kind == 4'd0 || check_kind > KIND_REGEX)
                    beat_bad = 1'b1;
                if (setup_queue != 3'd4 && check_kind != {1'b0, setup_queue} + 4'd1)
                    beat_bad = 1'b1;
                if (!source_legal(check_source0, check_stage)
                        || !source_legal(check_source1, check_stage)
                        || check_source0 == 4'd0)
                    beat_bad = 1'b1;
                if (check_source1 >= 4'd8 && check_source1 == check_source0)
                    beat_bad = 1'b1;
                case (check_kind)
                    KIND_SELECT: begin
                        if (check_high[3] || check_high[11] || check_high[21:20] == 2'd3)
                            beat_bad = 1'b1;
                        if (check_source1 == 4'd0
                                && (check_high[4] || check_high[12] || check_high[21:20] == 2'd1))
                            beat_bad = 1'b1;
                    end
                    KIND_AGGREGATE: begin
                        if (!check_final || check_high[31:10] != 22'd0 || check_high[9:0] > 10'd512)
                            beat_bad = 1'b1;
                        if (check_high[9:0] != 10'd0 && check_source1 == 4'd0)
                            beat_bad = 1'b1;
                    end
                    KIND_REGEX: begin
                        if (!is_column(check_source0) || check_source1 != 4'd0
                                || check_high[4:0] != 5'd0)
                            beat_bad = 1'b1;
                        if (beyond_memory(check_high, 35'd1184))
                            beat_range = 1'b1;
                    end
                    default: ;
                endcase
                if (check_kind != KIND_REGEX) begin
                    if (is_column(check_source0)) begin
                        if (column0[4:0] != 5'd0)
                            beat_bad = 1'b1;
                        if (beyond_memory(column0, column_bytes))
                            beat_range = 1'b1;
                    end
                    if (is_column(check_source1)) begin
                        if (column1[4:0] != 5'd0)
                            beat_bad = 1'b1;
                        if (beyond_memory(column1, column_bytes))
                            beat_range = 1'b1;
                    end
                end
            end
            2'd1: begin
                if (check_kind == KIND_REGEX && is_column(check_source0)) begin
                    if (column0[4:0] != 5'd0)
                        beat_bad = 1'b1;
                    if (beyond_memory(column0, {3'b000, check_low}))
                        beat_range = 1'b1;
                end
            end
            2'd2: begin
                if (check_kind == KIND_MULTIPLY_ADD && check_low[31:6] != 26'd0)
                    beat_bad = 1'b1;
            end
            default: ;
        endcase
    end

    wire [31:0]  source_bound = stage_bound[32*check_source0[1:0] +: 32];
    wire [31:0]  next_bound   = (check_kind == KIND_REGEX) ? check_low :
                                is_column(check_source0)   ? row_count : source_bound;

    // Output or result area of the job
    wire [32:0]  output_rows  = {1'b0, stage_bound[32*last_stage +: 32]};
    wire [34:0]  result_bytes = (last_groups == 10'd0) ? 35'd32 : {21'd0, last_groups, 4'd0};
    wire         final_bad    = (last_kind == KIND_AGGREGATE) ? (result_address[4:0] != 5'd0)
                                                              : (output_address[4:0] != 5'd0);
    wire         final_range  = (last_kind == KIND_AGGREGATE)
                                ? beyond_memory(result_address, result_bytes)
                                : beyond_memory(output_address, {output_rows, 2'b00});
    reg          taken_bad;
    integer      taken_stage;
    always @(*) begin
        taken_bad = 1'b0;
        for (taken_stage = 0; taken_stage < 3; taken_stage = taken_stage + 1)
            if (taken_stage < last_stage && stage_taken[2*taken_stage +: 2] != 2'd1)
                taken_bad = 1'b1;
    end

    wire [7:0]   descriptor_error =
        (setup_opcode != {5'd0, setup_queue} + 8'd1) ? BAD_OPCODE :
        (setup_argument[4:0] != 5'd0)                 ? BAD_ARGUMENT :
        (setup_argument[31:26] != 6'd0)               ? ADDRESS_RANGE : 8'd0;
    wire [7:0]   header_error =
        (stage_count == 3'd0 || stage_count > 3'd4
         || (setup_queue != 3'd4 && stage_count != 3'd1))                  ? BAD_ARGUMENT :
        beyond_memory(setup_argument, {27'd0, stage_count + 3'd1, 5'd0}) ? ADDRESS_RANGE : 8'd0;

    // -------------------------------------------------------------------------
    // Placed stages
    // -------------------------------------------------------------------------
    wire [4:0]   process_engine     = placed_engines[8*process_stage +: 5];
    wire [2:0]   step_matcher       = placed_engines[8*step_stage +: 3] - 3'd6;

    // Crossbar and channel step: two per stage port, then the write channel
    wire [2:0]   crossbar_port_slot = crossbar_step[3:1];
    wire [1:0]   crossbar_stage     = crossbar_port_slot[2:1];
    wire [2:0]   crossbar_code      = placed_port_codes[4*crossbar_port_slot +: 3];
    wire [2:0]   crossbar_unit      = placed_port_units[4*crossbar_port_slot +: 3];
    wire [3:0]   crossbar_pipe_code = placed_pipe_codes[4*crossbar_port_slot +: 4];
    wire [4:0]   crossbar_engine    = placed_engines[8*crossbar_stage +: 5];
    wire [3:0]   crossbar_kind      = stage_kinds[4*crossbar_stage +: 4];
    wire [1:0]   crossbar_column    = stage_sources[4*crossbar_port_slot +: 2] - 2'd1;
    wire [20:0]  crossbar_burst     = column_address[32*crossbar_column + 5 +: 21];
    wire [31:0]  crossbar_length    = stage_bound[32*crossbar_stage +: 32];
    wire [23:0]  column_words = (row_count == 32'd0) ? 24'd1
                                : row_count[24:1] + {23'd0, row_count[0]};
    wire [23:0]  string_words = (crossbar_length == 32'd0) ? 24'd1
                                : crossbar_length[26:3] + {23'd0, |crossbar_length[2:0]};

    // One channel is set up per step, from one shared set of values
    reg  [7:0]   channel_load;
    reg  [1:0]   load_mode;
    reg  [20:0]  load_address;
    reg  [23:0]  load_words;
    reg  [31:0]  load_rows;
    always @(*) begin
        channel_load = 8'd0;
        load_mode    = 2'd2;
        load_address = output_address[25:5];
        load_words   = 24'd0;
        load_rows    = 32'd0;
        if (state == CROSSBAR) begin
            if (!crossbar_step[4]) begin
                if (!crossbar_step[0] && crossbar_code != 3'd0 && crossbar_code <= 3'd2) begin
                    channel_load = 8'd1 << crossbar_unit;
                    load_address = crossbar_burst;
                    if (crossbar_kind == KIND_REGEX) begin
                        load_mode  = 2'd1;
                        load_words = string_words;
                        load_rows  = crossbar_length;
                    end else begin
                        load_mode  = 2'd0;
                        load_words = column_words;
                        load_rows  = row_count;
                    end
                end
            end else if (placed_write_used)
                channel_load = 8'd1 << placed_write_channel;
        end
    end

    // -------------------------------------------------------------------------
    // Serviced job
    // -------------------------------------------------------------------------
    wire [10:0]  expected_words = (record_groups == 10'd0) ? 11'd4 : {record_groups, 1'b0};
    wire [63:0]  sum_word       = result_data[64*record_sum_engine +: 64];
    wire [31:0]  slot_cycles    = cycle_count - record_placed;
    wire [31:0]  written_rows   = channel_rows_written[32*record_write_channel +: 32];
    wire [31:0]  matched_rows   = string_count[32*record_regex_engine +: 32];

    reg  [63:0]  status_beat;
    always @(*) begin
        case (status_step)
            2'd0: status_beat = {status_from_slot ? record_sequence : setup_sequence,
                                 16'd0, status_error, 8'd1};
            2'd1: status_beat = (status_error != 8'd0 || !status_from_slot) ? 64'd0 :
                                {status_rows_out, status_rows_in};
            2'd2: status_beat = status_from_slot ? {16'd0, record_tag, status_cycles}
                                                 : {16'd0, setup_tag, 32'd0};
            default: status_beat = 64'd0;
        endcase
    end

    // Lowest failing engine of the job gives its error code
    reg  [7:0]   drained_error;
    integer      search_engine;
    always @(*) begin
        drained_error = 8'd0;
        for (search_engine = 21; search_engine >= 0; search_engine = search_engine - 1)
            if (record_engines[search_engine] && engine_failed[search_engine])
                drained_error = engine_error_seen[8*search_engine +: 8];
    end

    reg  [5:0]   clear_index;
    integer      search_bit;
    always @(*) begin
        clear_index = 6'd0;
        for (search_bit = 51; search_bit >= 0; search_bit = search_bit - 1)
            if (clear_mask[search_bit])
                clear_index = search_bit[5:0];
    end

    // -------------------------------------------------------------------------
    // Trace ownership of dispatcher accesses
    // -------------------------------------------------------------------------
    assign memory_job_valid = (state == PATTERN_LOAD) || (state == RESULTS)
                              || ((state == STATUS_PREPARE || state == STATUS_WRITE) && status_from_slot);
    assign memory_job = job_slot;

    // -------------------------------------------------------------------------
    // Choice of work
    // -------------------------------------------------------------------------
    wire service_ready = |slot_needs_service;
    wire setup_ready   = (setup_phase == SETUP_NONE && fetch_count != 3'd0)
                         || (setup_phase == SETUP_READY && placement_retry);
    assign round_taken = (state == DECIDE) && !decide_service && !decide_setup && decide_round && !hold;

    wire [20:0]  argument_burst = setup_argument[25:5];

    // -------------------------------------------------------------------------
    // Store and read stream control of each state
    // -------------------------------------------------------------------------
    always @(*) begin
        read_start          = 1'b0;
        read_start_base     = 21'd0;
        read_start_total    = 6'd1;
        read_start_spaced   = 1'b0;
        store_read          = 1'b0;
        store_read_address  = 7'd0;
        store_write         = 1'b0;
        store_write_address = 7'd0;
        store_write_data    = mrdata;
        place_start         = 1'b0;

        case (state)
            POLL: begin
                store_write         = mrdata_valid && !return_beat[1];
                store_write_address = DESCRIPTOR_WORDS + {3'd0, return_queue, return_beat[0]};
            end
            FETCHED: begin
                store_read         = (step_beat != 2'd2);
                store_read_address = DESCRIPTOR_WORDS + {3'd0, setup_queue, step_beat[0]};
            end
            DESCRIPTOR: begin
                read_start      = (descriptor_error == 8'd0);
                read_start_base = argument_burst;
            end
            HEADER: begin
                store_write         = mrdata_valid;
                store_write_address = ARGUMENT_WORDS + {5'd0, return_beat};
            end
            HEADER_CHECK: begin
                read_start       = (header_error == 8'd0);
                read_start_base  = argument_burst + 21'd1;
                read_start_total = {3'd0, stage_count};
            end
            STAGES: begin
                store_write         = mrdata_valid;
                store_write_address = ARGUMENT_WORDS + {2'd0, read_returned[2:0], return_beat} + 7'd4;
            end
            CHECK, CONFIGURE: begin
                store_read         = (step_stage <= last_stage) && !step_done;
                store_read_address = ARGUMENT_WORDS + {3'd0, step_stage, step_beat} + 7'd4;
            end
            PATTERN_CHECK, PATTERN_LOAD: begin
                store_read         = (pattern_step == 2'd0);
                store_read_address = ARGUMENT_WORDS + {3'd0, step_stage, 2'd0} + 7'd4;
                if (state == PATTERN_LOAD && pattern_step == 2'd2) begin
                    store_write         = mrdata_valid;
                    store_write_address = PATTERN_WORDS + {5'd0, return_beat};
                    store_read          = (pattern_emit != 4'd0);
                    store_read_address  = PATTERN_WORDS + {5'd0, pattern_word[2:1]};
                end
                if (pattern_step == 2'd1) begin
                    read_start        = 1'b1;
                    read_start_base   = word_high[25:5];
                    read_start_total  = (state == PATTERN_LOAD) ? PATTERN_BURSTS : 6'd1;
                    read_start_spaced = (state == PATTERN_LOAD);
                end
            end
            PLACE: place_start = !placing;
            COMMIT: begin
                store_write         = 1'b1;
                store_write_address = RECORD_WORDS + {1'b0, free_slot, record_step};
                case (record_step)
                    3'd0: store_write_data = {placed_cycle, setup_sequence};
                    3'd1: store_write_data = {last_kind == KIND_AGGREGATE, placed_write_channel,
                                              first_is_regex, placed_engines[2:0] - 3'd6,
                                              setup_queue, setup_status, row_count};
                    3'd2: store_write_data = {7'd0, job_pipes, placed_engines[8*last_stage +: 2] - 2'd2,
                                              last_groups, result_address[25:5], setup_tag};
                    3'd3: store_write_data = 64'd0;
                    default: store_write_data = {34'd0, job_channels, job_engines};
                endcase
            end
            RECORD: begin
                store_read         = (record_step < RECORD_LENGTH);
                store_read_address = RECORD_WORDS + {1'b0, job_slot, record_step};
            end
            RESULTS: begin
                if (result_writing) begin
                    store_write         = write_done && result_final;
                    store_write_address = RECORD_WORDS + {1'b0, job_slot, 3'd3};
                    store_write_data    = {32'd0, result_rows};
                end else begin
                    store_write         = result_valid[record_sum_engine] && result_ready[record_sum_engine];
                    store_write_address = WRITE_WORDS + {5'd0, result_position};
                    store_write_data    = sum_word;
                end
            end
            STATUS_PREPARE: begin
                store_write         = 1'b1;
                store_write_address = WRITE_WORDS + {5'd0, status_step};
                store_write_data    = status_beat;
            end
            default: ;
        endcase
        if (send_read) begin
            store_read         = 1'b1;
            store_read_address = WRITE_WORDS + {5'd0, send_beat};
        end
    end

    // -------------------------------------------------------------------------
    // Memory requester: one read stream or one write at a time
    // -------------------------------------------------------------------------
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            mreq_valid    <= 1'b0;
            mreq_write    <= 1'b0;
            mreq_address  <= 21'd0;
            write_sending <= 1'b0;
            write_beat    <= 2'd0;
            read_issued   <= 6'd0;
            read_returned <= 6'd0;
            return_beat   <= 2'd0;
            read_spacing  <= 4'd0;
            poll_issue    <= 5'd0;
            poll_return   <= 5'd0;
        end else begin
            if (read_spacing != 4'd0)
                read_spacing <= read_spacing - 4'd1;

            // HOLD ends the round; its unissued polls must not go out after release
            if (read_poll && hold)
                poll_issue <= 5'd0;

            // Requests
            if (mreq_valid) begin
                if (mreq_grant) begin
                    mreq_valid <= 1'b0;
                    if (mreq_write) begin
                        write_sending <= 1'b1;
                        write_beat    <= 2'd0;
                    end else begin
                        read_issued <= read_issued + 6'd1;
                        if (read_poll)
                            poll_issue <= poll_issue & ~(5'd1 << poll_queue);
                        // Pattern bursts are spaced so that their eight words
                        // reach the matcher before the next burst returns
                        if (read_spaced)
                            read_spacing <= 4'd7;
                    end
                end
            end else if (write_requested && !write_sending) begin
                mreq_valid   <= 1'b1;
                mreq_write   <= 1'b1;
                mreq_address <= request_address;
            end else if (reads_left && read_spacing == 4'd0) begin
                mreq_valid   <= 1'b1;
                mreq_write   <= 1'b0;
                mreq_address <= next_read_address;
            end

            // Write beats in grant + 1 to grant + 4
            if (write_sending) begin
                if (write_beat == 2'd3)
                    write_sending <= 1'b0;
                else
                    write_beat <= write_beat + 2'd1;
            end

            // Read returns
            if (mrdata_valid) begin
                return_beat <= return_beat + 2'd1;
                if (return_beat == 2'd3) begin
                    read_returned <= read_returned + 6'd1;
                    if (read_poll)
                        poll_return <= poll_return & ~(5'd1 << return_queue);
                end
            end

            // New read stream
            if (round_taken) begin
                poll_issue    <= queue_enable & ~waiting;
                poll_return   <= queue_enable & ~waiting;
                read_issued   <= 6'd0;
                read_returned <= 6'd0;
                return_beat   <= 2'd0;
            end else if (read_start) begin
                read_issued   <= 6'd0;
                read_returned <= 6'd0;
                return_beat   <= 2'd0;
                read_spacing  <= 4'd0;
            end
        end
    end

    // Units of the job just committed, for its start pulse
    reg  [21:0]  job_engines_started;
    reg  [7:0]   job_channels_started;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            job_engines_started  <= 22'd0;
            job_channels_started <= 8'd0;
        end else if (state == COMMIT && record_step == RECORD_LENGTH - 3'd1) begin
            job_engines_started  <= job_engines;
            job_channels_started <= job_channels;
        end
    end

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------
    integer j, e, c;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            read_poll         <= 1'b0;
            read_spaced       <= 1'b0;
            request_address   <= 21'd0;
            read_total        <= 6'd0;
            poll_discard      <= 1'b0;
            poll_first_beat   <= 32'd0;
            write_requested   <= 1'b0;
            write_mask        <= 32'd0;

            state             <= IDLE;
            setup_phase       <= SETUP_NONE;
            placement_retry   <= 1'b0;
            placing           <= 1'b0;
            idle_placed       <= 1'b0;
            queue_advance     <= 5'd0;
            status_ok         <= 1'b0;
            status_failed     <= 1'b0;
            status_lost       <= 1'b0;
            engine_allocated  <= 22'd0;
            channel_allocated <= 8'd0;
            pipe_allocated    <= 8'd0;

            waiting           <= 5'd0;
            fetch_order       <= 15'd0;
            fetch_count       <= 3'd0;

            setup_queue       <= 3'd0;
            setup_sequence    <= 32'd0;
            setup_tag         <= 16'd0;
            setup_opcode      <= 8'd0;
            setup_argument    <= 32'd0;
            setup_status      <= 21'd0;
            setup_error       <= 8'd0;
            stage_count       <= 3'd0;
            output_address    <= 32'd0;
            result_address    <= 32'd0;
            row_count         <= 32'd0;
            column_address    <= 128'd0;
            stage_kinds       <= 16'd0;
            stage_sources     <= 32'd0;
            stage_taken       <= 8'd0;
            stage_bound       <= 128'd0;
            last_groups       <= 10'd0;
            bad_argument      <= 1'b0;
            address_range     <= 1'b0;
            placed_cycle      <= 32'd0;

            slot_active       <= 8'd0;
            slot_draining     <= 8'd0;
            slot_drain_timer  <= 48'd0;
            slot_engines      <= 176'd0;
            slot_channels     <= 64'd0;
            slot_sums         <= 8'd0;
            slot_sum_engine   <= 16'd0;
            engine_done_seen  <= 22'd0;
            engine_error_seen <= 176'd0;
            channel_done_seen <= 8'd0;

            job_slot          <= 3'd0;
            serve             <= SERVE_DRAIN;
            step_stage        <= 2'd0;
            step_beat         <= 2'd0;
            step_done         <= 1'b0;
            process_stage     <= 2'd0;
            process_beat      <= 2'd0;
            process_valid     <= 1'b0;
            check_stage       <= 2'd0;
            check_beat        <= 2'd0;
            check_valid       <= 1'b0;
            check_data        <= 64'd0;
            record_step       <= 3'd0;
            record_word       <= 3'd0;
            record_valid      <= 1'b0;
            pattern_step      <= 2'd0;
            pattern_emit      <= 4'd0;
            pattern_word      <= 3'd0;
            emit_valid        <= 1'b0;
            emit_high         <= 1'b0;
            pattern_next      <= 9'd0;
            pattern_engine    <= 3'd0;
            crossbar_step     <= 5'd0;
            clear_mask        <= 52'd0;
            result_words      <= 11'd0;
            result_position   <= 2'd0;
            result_rows       <= 32'd0;
            result_writing    <= 1'b0;
            result_final      <= 1'b0;
            status_from_slot  <= 1'b0;
            status_error      <= 8'd0;
            status_step       <= 2'd0;
            status_cycles     <= 32'd0;
            status_rows_in    <= 32'd0;
            status_rows_out   <= 32'd0;
            decide_service    <= 1'b0;
            decide_slot       <= 3'd0;
            decide_serve      <= SERVE_DRAIN;
            decide_setup      <= 1'b0;
            decide_round      <= 1'b0;

            record_sequence      <= 32'd0;
            record_placed        <= 32'd0;
            record_rows_in       <= 32'd0;
            record_status        <= 21'd0;
            record_queue         <= 3'd0;
            record_regex_engine  <= 3'd0;
            record_regex_first   <= 1'b0;
            record_write_channel <= 3'd0;
            record_sum           <= 1'b0;
            record_tag           <= 16'd0;
            record_result        <= 21'd0;
            record_groups        <= 10'd0;
            record_sum_engine    <= 2'd0;
            record_pipes         <= 8'd0;
            record_rows_out      <= 32'd0;
            record_engines       <= 22'd0;
            record_channels      <= 8'd0;

            config_write           <= 1'b0;
            config_index           <= 6'd0;
            config_value           <= 4'd0;
            flush_sources          <= 16'd0;
            flush_ports            <= 36'd0;
            flush_pipes            <= 8'd0;
            flush_write_channels   <= 8'd0;
            channel_start          <= 8'd0;
            channel_mode           <= 16'd0;
            channel_address        <= 168'd0;
            channel_word_count     <= 192'd0;
            channel_row_count      <= 256'd0;
            channel_abort          <= 8'd0;
            engine_start           <= 22'd0;
            engine_configuration   <= 4928'd0;
            engine_port1_connected <= 22'd0;
            engine_abort           <= 22'd0;
            result_ready           <= 4'd0;
            pattern_write          <= 8'd0;
            pattern_address        <= 9'd0;
            pattern_data           <= 32'd0;
            trace_event_valid      <= 1'b0;
            trace_event_code       <= 4'd0;
            trace_event_payload    <= 40'd0;
            trace_event_job        <= 4'd8;
            trace_event_channels   <= 8'd0;
        end else begin
            // Pulses
            queue_advance        <= 5'd0;
            status_ok            <= 1'b0;
            status_failed        <= 1'b0;
            status_lost          <= 1'b0;
            config_write         <= 1'b0;
            flush_sources        <= 16'd0;
            flush_ports          <= 36'd0;
            flush_pipes          <= 8'd0;
            flush_write_channels <= 8'd0;
            channel_start        <= 8'd0;
            engine_start         <= 22'd0;
            pattern_write        <= 8'd0;
            trace_event_valid    <= 1'b0;
            engine_abort         <= abort_engines;
            channel_abort        <= abort_channels;

            // ---------------------------------------------------------------
            // Unit completion and errors
            // ---------------------------------------------------------------
            engine_done_seen  <= engine_done_seen | engine_done;
            channel_done_seen <= channel_done_seen | channel_done;
            for (e = 0; e < 22; e = e + 1)
                if (engine_done[e] && engine_error[8*e +: 8] != 8'd0)
                    engine_error_seen[8*e +: 8] <= engine_error[8*e +: 8];
            for (j = 0; j < 8; j = j + 1)
                if (slot_draining[j] && slot_drain_timer[6*j +: 6] != 6'd0)
                    slot_drain_timer[6*j +: 6] <= slot_drain_timer[6*j +: 6] - 6'd1;

            // ---------------------------------------------------------------
            // Read streams and writes
            // ---------------------------------------------------------------
            if (read_start) begin
                read_poll       <= 1'b0;
                read_spaced     <= read_start_spaced;
                request_address <= read_start_base;
                read_total      <= read_start_total;
            end
            if (write_requested && mreq_valid && mreq_grant)
                write_requested <= 1'b0;

            // ---------------------------------------------------------------
            // Pattern words, two per returned beat
            // ---------------------------------------------------------------
            // A beat is read back one cycle after it is written at the earliest,
            // because a read in the write cycle returns the old word
            emit_valid <= (pattern_emit != 4'd0);
            emit_high  <= pattern_word[0];
            if (pattern_emit != 4'd0) begin
                pattern_word <= pattern_word + 3'd1;
                pattern_emit <= pattern_emit - 4'd1;
            end
            if (emit_valid) begin
                pattern_write   <= 8'd1 << pattern_engine;
                pattern_address <= pattern_next;
                pattern_data    <= emit_high ? word_high : word_low;
                pattern_next    <= pattern_next + 9'd1;
            end
            if (state == PATTERN_LOAD && mrdata_valid && return_beat == 2'd0) begin
                pattern_emit <= 4'd8;
                pattern_word <= 3'd0;
            end

            case (state)

            // ---------------------------------------------------------------
            // Choice of work: running jobs, then the oldest job, then a round
            // ---------------------------------------------------------------
            IDLE: begin
                decide_service <= service_ready;
                decide_slot    <= next_service_slot;
                decide_serve   <= slot_drained[next_service_slot] ? SERVE_FLUSH :
                                  slot_error[next_service_slot]   ? SERVE_DRAIN :
                                  slot_results[next_service_slot] ? SERVE_RESULTS : SERVE_STATUS;
                decide_setup   <= setup_ready;
                decide_round   <= round_pending;
                if (service_ready || setup_ready || round_pending)
                    state <= DECIDE;
            end

            DECIDE: begin
                state <= IDLE;
                if (decide_service) begin
                    job_slot     <= decide_slot;
                    record_step  <= 3'd0;
                    record_valid <= 1'b0;
                    serve        <= decide_serve;
                    state        <= RECORD;
                end else if (decide_setup && !hold) begin
                    if (setup_phase == SETUP_NONE) begin
                        setup_phase <= SETUP_ACTIVE;
                        setup_queue <= oldest_queue;
                        step_beat   <= 2'd0;
                        state       <= FETCHED;
                    end else begin
                        placement_retry <= 1'b0;
                        state           <= PLACE;
                    end
                end else if (round_taken) begin
                    read_poll    <= 1'b1;
                    read_spaced  <= 1'b0;
                    poll_discard <= 1'b0;
                    state        <= POLL;
                end
            end

            // ---------------------------------------------------------------
            // Poll round
            // ---------------------------------------------------------------
            POLL: begin
                if (hold)
                    poll_discard <= 1'b1;
                if (mrdata_valid && return_beat == 2'd0)
                    poll_first_beat <= mrdata[31:0];
                if (mrdata_valid && return_beat == 2'd1 && !poll_discard && !hold
                        && queue_enable[return_queue] && poll_first_beat == poll_expected) begin
                    queue_advance <= 5'd1 << return_queue;
                    if (mrdata[36:32] != 5'd0 || mrdata[63:58] != 6'd0)
                        status_lost <= 1'b1;
                    else begin
                        waiting <= waiting | (5'd1 << return_queue);
                        for (j = 0; j < 5; j = j + 1)
                            if (fetch_count == j[2:0])
                                fetch_order[3*j +: 3] <= return_queue;
                        fetch_count                     <= fetch_count + 3'd1;
                    end
                end
                if (reads_done && !mrdata_valid)
                    state <= IDLE;
            end

            // ---------------------------------------------------------------
            // Descriptor of the oldest job from the store
            // ---------------------------------------------------------------
            FETCHED: begin
                step_beat <= step_beat + 2'd1;
                if (step_beat == 2'd1) begin
                    setup_sequence <= word_low;
                    setup_opcode   <= word_high[7:0];
                    setup_tag      <= word_high[31:16];
                end
                if (step_beat == 2'd2) begin
                    setup_argument <= word_low;
                    setup_status   <= word_high[25:5];
                    state          <= DESCRIPTOR;
                end
            end

            // ---------------------------------------------------------------
            // Argument block
            // ---------------------------------------------------------------
            DESCRIPTOR: begin
                bad_argument  <= 1'b0;
                address_range <= 1'b0;
                stage_taken   <= 8'd0;
                stage_kinds   <= 16'd0;
                stage_sources <= 32'd0;
                stage_bound   <= 128'd0;
                last_groups   <= 10'd0;
                idle_placed   <= 1'b0;
                setup_error   <= descriptor_error;
                state         <= (descriptor_error != 8'd0) ? SETUP_ERROR : HEADER;
            end

            HEADER: begin
                if (mrdata_valid)
                    case (return_beat)
                        2'd0: begin
                            stage_count    <= mrdata[2:0];
                            output_address <= mrdata[63:32];
                        end
                        2'd1: begin
                            result_address <= mrdata[31:0];
                            row_count      <= mrdata[63:32];
                        end
                        2'd2: column_address[63:0]    <= mrdata;
                        default: column_address[127:64] <= mrdata;
                    endcase
                if (stream_done)
                    state <= HEADER_CHECK;
            end

            HEADER_CHECK: begin
                setup_error <= header_error;
                state       <= (header_error != 8'd0) ? SETUP_ERROR : STAGES;
            end

            STAGES: begin
                if (stream_done) begin
                    step_stage    <= 2'd0;
                    step_beat     <= 2'd0;
                    step_done     <= 1'b0;
                    process_valid <= 1'b0;
                    check_valid   <= 1'b0;
                    state         <= CHECK;
                end
            end

            // ---------------------------------------------------------------
            // Stage checks, beats 0 to 2 of every stage
            // ---------------------------------------------------------------
            CHECK: begin
                process_valid <= store_read;
                process_stage <= step_stage;
                process_beat  <= step_beat;
                check_valid   <= process_valid;
                check_stage   <= process_stage;
                check_beat    <= process_beat;
                check_data    <= store_data;
                if (!step_done) begin
                    if (step_beat == 2'd2) begin
                        step_beat <= 2'd0;
                        if (step_stage == last_stage)
                            step_done <= 1'b1;
                        else
                            step_stage <= step_stage + 2'd1;
                    end else
                        step_beat <= step_beat + 2'd1;
                end
                if (check_valid) begin
                    if (beat_bad)
                        bad_argument <= 1'b1;
                    if (beat_range)
                        address_range <= 1'b1;
                    if (check_beat == 2'd0) begin
                        for (j = 0; j < 4; j = j + 1)
                            if (check_stage == j[1:0]) begin
                                stage_kinds[4*j +: 4]   <= check_low[3:0];
                                stage_sources[8*j +: 8] <= check_low[15:8];
                            end
                        for (j = 0; j < 3; j = j + 1)
                            if ((check_low[11:8] == 4'd8 + j[3:0]) || (check_low[15:12] == 4'd8 + j[3:0]))
                                if (stage_taken[2*j +: 2] != 2'd3)
                                    stage_taken[2*j +: 2] <= stage_taken[2*j +: 2] + 2'd1;
                        if (check_final && check_low[3:0] == KIND_AGGREGATE)
                            last_groups <= check_high[9:0];
                    end
                    // Rows the stage can emit: a matcher's string area bounds
                    // its strings, otherwise port 0 passes its rows on
                    if (check_beat == 2'd1)
                        for (j = 0; j < 4; j = j + 1)
                            if (check_stage == j[1:0])
                                stage_bound[32*j +: 32] <= next_bound;
                end
                if (step_done && !process_valid && !check_valid)
                    state <= CHECK_FINAL;
            end

            CHECK_FINAL: begin
                if (bad_argument || taken_bad || final_bad) begin
                    setup_error <= BAD_ARGUMENT;
                    state       <= SETUP_ERROR;
                end else if (address_range || final_range) begin
                    setup_error <= ADDRESS_RANGE;
                    state       <= SETUP_ERROR;
                end else if (regex_stages != 4'd0) begin
                    step_stage   <= first_regex;
                    pattern_step <= 2'd0;
                    state        <= PATTERN_CHECK;
                end else begin
                    setup_phase     <= SETUP_READY;
                    placement_retry <= 1'b1;
                    state           <= IDLE;
                end
            end

            // ---------------------------------------------------------------
            // Position count of every pattern block
            // ---------------------------------------------------------------
            PATTERN_CHECK: begin
                if (pattern_step != 2'd2)
                    pattern_step <= pattern_step + 2'd1;
                else begin
                    if (mrdata_valid && return_beat == 2'd0 && mrdata[7:0] > 8'd32)
                        setup_error <= PATTERN_TOO_LARGE;
                    if (stream_done) begin
                        pattern_step <= 2'd0;
                        if (setup_error != 8'd0)
                            state <= SETUP_ERROR;
                        else if (!later_regex[2])
                            step_stage <= later_regex[1:0];
                        else begin
                            setup_phase     <= SETUP_READY;
                            placement_retry <= 1'b1;
                            state           <= IDLE;
                        end
                    end
                end
            end

            // ---------------------------------------------------------------
            // Placement, one candidate engine per cycle
            // ---------------------------------------------------------------
            PLACE: begin
                placing <= 1'b1;
                if (place_done) begin
                    placing <= 1'b0;
                    if (!idle_placed) begin
                        if (place_success)
                            idle_placed <= 1'b1;
                        else begin
                            setup_error <= NO_PLACEMENT;
                            state       <= SETUP_ERROR;
                        end
                    end else if (place_success) begin
                        record_step  <= 3'd0;
                        placed_cycle <= cycle_count;
                        state        <= COMMIT;
                    end else
                        state <= IDLE;
                end
            end

            // The record is written one store word per cycle; the slot and
            // the units are taken in the last of them
            COMMIT: begin
                record_step <= record_step + 3'd1;
                if (record_step == RECORD_LENGTH - 3'd1) begin
                    job_slot <= free_slot;
                    for (j = 0; j < 8; j = j + 1)
                        if (free_slot == j[2:0]) begin
                            slot_active[j]              <= 1'b1;
                            slot_draining[j]            <= 1'b0;
                            slot_engines[22*j +: 22]    <= job_engines;
                            slot_channels[8*j +: 8]     <= job_channels;
                            slot_sums[j]                <= (last_kind == KIND_AGGREGATE);
                            slot_sum_engine[2*j +: 2]   <= placed_engines[8*last_stage +: 2] - 2'd2;
                        end
                    engine_allocated  <= engine_allocated | job_engines;
                    channel_allocated <= channel_allocated | job_channels;
                    pipe_allocated    <= pipe_allocated | job_pipes;
                    engine_done_seen  <= (engine_done_seen | engine_done) & ~job_engines;
                    channel_done_seen <= (channel_done_seen | channel_done) & ~job_channels;
                    for (e = 0; e < 22; e = e + 1)
                        if (job_engines[e])
                            engine_error_seen[8*e +: 8] <= 8'd0;

                    trace_event_valid    <= 1'b1;
                    trace_event_code     <= EVENT_DISPATCH;
                    trace_event_payload  <= {1'b0, placed_engines[28:24], placed_engines[20:16],
                                             placed_engines[12:8], placed_engines[4:0],
                                             setup_tag, setup_queue};
                    trace_event_job      <= {1'b0, free_slot};
                    trace_event_channels <= job_channels;

                    pattern_step <= 2'd0;
                    if (regex_stages != 4'd0) begin
                        step_stage <= first_regex;
                        state      <= PATTERN_LOAD;
                    end else begin
                        step_stage    <= 2'd0;
                        step_beat     <= 2'd0;
                        step_done     <= 1'b0;
                        process_valid <= 1'b0;
                        state         <= CONFIGURE;
                    end
                end
            end

            // ---------------------------------------------------------------
            // Pattern blocks into the placed matchers
            // ---------------------------------------------------------------
            PATTERN_LOAD: begin
                case (pattern_step)
                    2'd0: begin
                        pattern_engine <= step_matcher;
                        pattern_next   <= 9'd0;
                        pattern_step   <= 2'd1;
                    end
                    2'd1: pattern_step <= 2'd2;
                    default: begin
                        if (stream_done && pattern_emit == 4'd0 && !emit_valid) begin
                            pattern_step <= 2'd0;
                            if (!later_regex[2])
                                step_stage <= later_regex[1:0];
                            else begin
                                step_stage    <= 2'd0;
                                step_beat     <= 2'd0;
                                step_done     <= 1'b0;
                                process_valid <= 1'b0;
                                state         <= CONFIGURE;
                            end
                        end
                    end
                endcase
            end

            // ---------------------------------------------------------------
            // Engine configuration, beats 0 to 3 of every stage
            // ---------------------------------------------------------------
            CONFIGURE: begin
                process_valid <= store_read;
                process_stage <= step_stage;
                process_beat  <= step_beat;
                if (!step_done) begin
                    step_beat <= step_beat + 2'd1;
                    if (step_beat == 2'd3) begin
                        if (step_stage == last_stage)
                            step_done <= 1'b1;
                        else
                            step_stage <= step_stage + 2'd1;
                    end
                end
                if (process_valid)
                    for (e = 0; e < 22; e = e + 1)
                        if (process_engine == e[4:0])
                            case (process_beat)
                                2'd0: begin
                                    engine_configuration[224*e +: 32] <= word_high;
                                    engine_port1_connected[e]         <= (word_low[15:12] != 4'd0);
                                end
                                2'd1:    engine_configuration[224*e + 32 +: 64]  <= store_data;
                                2'd2:    engine_configuration[224*e + 96 +: 64]  <= store_data;
                                default: engine_configuration[224*e + 160 +: 64] <= store_data;
                            endcase
                if (step_done && !process_valid) begin
                    crossbar_step <= 5'd0;
                    state         <= CROSSBAR;
                end
            end

            // ---------------------------------------------------------------
            // Crossbar selects and channel setup: port select and its
            // channel, pipe input select, then the write channel
            // ---------------------------------------------------------------
            CROSSBAR: begin
                if (!crossbar_step[4]) begin
                    crossbar_step <= crossbar_step + 5'd1;
                    if (crossbar_code != 3'd0) begin
                        if (!crossbar_step[0]) begin
                            config_write <= 1'b1;
                            config_index <= port_number(crossbar_engine, crossbar_port_slot[0]);
                            config_value <= {1'b0, crossbar_code};
                        end else if (crossbar_code >= 3'd3) begin
                            config_write <= 1'b1;
                            config_index <= 6'd36 + {3'd0, crossbar_unit};
                            config_value <= crossbar_pipe_code;
                        end
                    end
                end else begin
                    if (placed_write_used) begin
                        config_write <= 1'b1;
                        config_index <= 6'd44 + {3'd0, placed_write_channel};
                        config_value <= placed_write_code;
                    end
                    state <= START;
                end
                for (c = 0; c < 8; c = c + 1)
                    if (channel_load[c]) begin
                        channel_mode[2*c +: 2]         <= load_mode;
                        channel_address[21*c +: 21]    <= load_address;
                        channel_word_count[24*c +: 24] <= load_words;
                        channel_row_count[32*c +: 32]  <= load_rows;
                    end
            end

            START: begin
                engine_start         <= job_engines_started;
                channel_start        <= job_channels_started;
                waiting              <= waiting & ~(5'd1 << setup_queue);
                fetch_order          <= {3'd0, fetch_order[14:3]};
                fetch_count          <= fetch_count - 3'd1;
                setup_phase          <= SETUP_NONE;
                state                <= IDLE;
            end

            // ---------------------------------------------------------------
            // Error found before any unit ran
            // ---------------------------------------------------------------
            SETUP_ERROR: begin
                status_from_slot <= 1'b0;
                status_error     <= setup_error;
                status_step      <= 2'd0;
                state            <= STATUS_PREPARE;
            end

            // ---------------------------------------------------------------
            // Record of the serviced job
            // ---------------------------------------------------------------
            RECORD: begin
                if (record_step != RECORD_LENGTH)
                    record_step <= record_step + 3'd1;
                record_valid <= store_read;
                record_word  <= record_step;
                if (record_valid)
                    case (record_word)
                        3'd0: begin
                            record_sequence <= word_low;
                            record_placed   <= word_high;
                        end
                        3'd1: begin
                            record_rows_in       <= word_low;
                            record_status        <= store_data[52:32];
                            record_queue         <= store_data[55:53];
                            record_regex_engine  <= store_data[58:56];
                            record_regex_first   <= store_data[59];
                            record_write_channel <= store_data[62:60];
                            record_sum           <= store_data[63];
                        end
                        3'd2: begin
                            record_tag        <= store_data[15:0];
                            record_result     <= store_data[36:16];
                            record_groups     <= store_data[46:37];
                            record_sum_engine <= store_data[48:47];
                            record_pipes      <= store_data[56:49];
                        end
                        3'd3: record_rows_out <= word_low;
                        default: begin
                            record_engines  <= store_data[21:0];
                            record_channels <= store_data[29:22];
                        end
                    endcase
                if (record_valid && record_word == RECORD_LENGTH - 3'd1)
                    case (serve)
                        SERVE_DRAIN:   state <= DRAIN_START;
                        SERVE_FLUSH:   state <= FLUSH;
                        SERVE_RESULTS: state <= RESULTS;
                        default: begin
                            status_from_slot <= 1'b1;
                            status_error     <= 8'd0;
                            status_step      <= 2'd0;
                            state            <= STATUS_PREPARE;
                        end
                    endcase
            end

            // ---------------------------------------------------------------
            // Drain of a job with a run-time error
            // ---------------------------------------------------------------
            DRAIN_START: begin
                for (j = 0; j < 8; j = j + 1)
                    if (job_slot == j[2:0]) begin
                        slot_draining[j]           <= 1'b1;
                        slot_drain_timer[6*j +: 6] <= DRAIN_CYCLES;
                    end
                state <= IDLE;
            end

            FLUSH: begin
                flush_sources        <= {record_pipes, record_channels};
                flush_ports          <= engine_ports(record_engines);
                flush_pipes          <= record_pipes;
                flush_write_channels <= record_channels;
                status_from_slot     <= 1'b1;
                status_error         <= drained_error;
                status_step          <= 2'd0;
                state                <= STATUS_PREPARE;
            end

            // ---------------------------------------------------------------
            // Aggregation results, one burst at a time
            // ---------------------------------------------------------------
            RESULTS: begin
                if (!result_writing) begin
                    result_ready <= 4'd1 << record_sum_engine;
                    if (result_valid[record_sum_engine] && result_ready[record_sum_engine]) begin
                        for (j = 0; j < 4; j = j + 1)
                            if (result_position == j[1:0])
                                write_mask[8*j +: 8] <= (result_words < expected_words) ? 8'hff : 8'h00;
                        if ((record_groups == 10'd0) ? (result_words == 11'd0) : !result_words[0])
                            result_rows <= result_rows + sum_word[31:0];
                        result_words    <= result_words + 11'd1;
                        result_position <= result_position + 2'd1;
                        if (result_position == 2'd3 || result_last[record_sum_engine]) begin
                            result_ready <= 4'd0;
                            result_writing  <= 1'b1;
                            result_final    <= result_last[record_sum_engine];
                            write_requested <= 1'b1;
                            request_address <= record_result + {12'd0, result_words[10:2]};
                        end
                    end
                end else if (write_done) begin
                    result_writing  <= 1'b0;
                    result_position <= 2'd0;
                    write_mask      <= 32'd0;
                    if (result_final) begin
                        result_words <= 11'd0;
                        result_rows  <= 32'd0;
                        result_final <= 1'b0;
                        state        <= IDLE;
                    end
                end
            end

            // ---------------------------------------------------------------
            // Status word
            // ---------------------------------------------------------------
            STATUS_PREPARE: begin
                status_step <= status_step + 2'd1;
                if (status_step == 2'd0) begin
                    status_cycles   <= slot_cycles;
                    status_rows_in  <= record_regex_first ? matched_rows : record_rows_in;
                    status_rows_out <= record_sum ? record_rows_out : written_rows;
                end
                if (status_step == 2'd3) begin
                    if (status_from_slot) begin
                        request_address     <= record_status;
                        trace_event_payload <= {13'd0, status_error, record_tag, record_queue};
                        trace_event_job     <= {1'b0, job_slot};
                    end else begin
                        request_address     <= setup_status;
                        trace_event_payload <= {13'd0, status_error, setup_tag, setup_queue};
                        trace_event_job     <= 4'd8;
                    end
                    write_mask           <= 32'hffffffff;
                    write_requested      <= 1'b1;
                    trace_event_valid    <= 1'b1;
                    trace_event_code     <= EVENT_JOB_END;
                    trace_event_channels <= 8'd0;
                    status_ok            <= (status_error == 8'd0);
                    status_failed        <= (status_error != 8'd0);
                    state                <= STATUS_WRITE;
                end
            end

            STATUS_WRITE: begin
                if (write_done) begin
                    write_mask <= 32'd0;
                    if (status_from_slot) begin
                        clear_mask <= {record_channels, record_pipes, engine_ports(record_engines)};
                        state      <= FREE;
                    end else begin
                        waiting     <= waiting & ~(5'd1 << setup_queue);
                        fetch_order <= {3'd0, fetch_order[14:3]};
                        fetch_count <= fetch_count - 3'd1;
                        setup_phase <= SETUP_NONE;
                        state       <= IDLE;
                    end
                end
            end

            // ---------------------------------------------------------------
            // Crossbar selects of the job back to none, then its units
            // ---------------------------------------------------------------
            FREE: begin
                if (clear_mask != 52'd0) begin
                    config_write <= 1'b1;
                    config_index <= clear_index;
                    config_value <= 4'd0;
                    clear_mask <= clear_mask & ~(52'd1 << clear_index);
                end else begin
                    for (j = 0; j < 8; j = j + 1)
                        if (job_slot == j[2:0]) begin
                            slot_active[j]   <= 1'b0;
                            slot_draining[j] <= 1'b0;
                        end
                    engine_allocated  <= engine_allocated & ~record_engines;
                    channel_allocated <= channel_allocated & ~record_channels;
                    pipe_allocated    <= pipe_allocated & ~record_pipes;
                    placement_retry   <= 1'b1;
                    state             <= IDLE;
                end
            end

            default: state <= IDLE;
            endcase
        end
    end

endmodule
