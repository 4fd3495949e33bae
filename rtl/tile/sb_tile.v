// =============================================================================
// sb_tile.v                Query operator tile top
// =============================================================================

module sb_tile #(
    parameter REGEX_ENGINES = 8
) (
    input  wire         clock,
    input  wire         reset,
    input  wire         enable_early,

    output wire         mem_req_valid,
    output wire         mem_req_write,
    output wire [20:0]  mem_req_address,
    output wire [63:0]  mem_wdata,
    output wire [7:0]   mem_wmask,
    input  wire         mem_rvalid,
    input  wire [63:0]  mem_rdata,

    input  wire         reg_request_toggle,
    input  wire         reg_write,
    input  wire [9:0]   reg_address,
    input  wire [31:0]  reg_write_data,
    output wire         reg_ack_toggle,
    output wire [31:0]  reg_read_data,

    input  wire         trace_read_clock,
    input  wire [12:0]  trace_read_address,
    input  wire         trace_read_enable,
    output wire [71:0]  trace_read_data
);

    // -------------------------------------------------------------------------
    // Clock gates, one per unit
    // -------------------------------------------------------------------------
    localparam CHANNEL_GATE    = 0;
    localparam ENGINE_GATE     = 8;
    localparam CROSSBAR_GATE   = 30;
    localparam ARBITER_GATE    = 31;
    localparam DISPATCHER_GATE = 32;
    localparam REGISTERS_GATE  = 33;
    localparam TRACE_GATE      = 34;
    localparam GATES           = 35;

    // -------------------------------------------------------------------------
    // Enable tree
    // -------------------------------------------------------------------------
    // Three register levels on the free-running clock: one, then four, then
    // one per gate. Each register is kept so that synthesis cannot merge the
    // copies back into one net that reaches the whole tile.
    (* keep *) reg enable_root;
    wire [3:0]       enable_branch;
    wire [GATES-1:0] unit_clock;

    always @(posedge clock or posedge reset)
        if (reset)
            enable_root <= 1'b0;
        else
            enable_root <= enable_early;

    genvar branch, gate;
    generate
        for (branch = 0; branch < 4; branch = branch + 1) begin : enable_branches
            (* keep *) reg enable;
            always @(posedge clock or posedge reset)
                if (reset)
                    enable <= 1'b0;
                else
                    enable <= enable_root;
            assign enable_branch[branch] = enable;
        end

        for (gate = 0; gate < GATES; gate = gate + 1) begin : unit_gates
            (* keep *) reg enable;
            always @(posedge clock or posedge reset)
                if (reset)
                    enable <= 1'b0;
                else
                    enable <= enable_branch[gate % 4];

            sb_clock_gate u_gate (
                .clock       (clock),
                .enable      (enable),
                .test_enable (1'b0),
                .gated_clock (unit_clock[gate])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Interconnect
    // -------------------------------------------------------------------------
    // Requesters: channels 0-7, dispatcher 8
    wire [8:0]    request_valid;
    wire [8:0]    request_write;
    wire [188:0]  request_address;
    wire [8:0]    request_grant;
    wire [575:0]  request_wdata;
    wire [71:0]   request_wmask;
    wire [8:0]    request_rvalid;
    wire [63:0]   request_rdata;

    // Read channel streams into the crossbar
    wire [7:0]    source_valid;
    wire [7:0]    source_ready;
    wire [511:0]  source_data;
    wire [15:0]   source_slot_valid;
    wire [7:0]    source_last;

    // Crossbar into the write channels
    wire [7:0]    sink_valid;
    wire [511:0]  sink_data;
    wire [15:0]   sink_slot_valid;
    wire [7:0]    sink_last;
    wire [7:0]    sink_almost_full;

    // Unit status
    wire [7:0]    channel_finished;
    wire [255:0]  channel_rows_written;
    wire [21:0]   engine_finished;
    wire [175:0]  engine_error;

    // Matcher parts of these buses are left unread in a tile built without
    // matchers, and the busy flags are reported from the dispatcher's tables
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]    channel_busy;
    wire [21:0]   engine_busy;

    // Engine output streams (selection 0-3, multiply-add 4-9, matchers 10-17)
    wire [17:0]   output_valid;
    wire [17:0]   output_ready;
    wire [1151:0] output_data;
    wire [35:0]   output_slot_valid;
    wire [17:0]   output_last;

    // Engine input ports (two per selection, multiply-add and aggregation, then matchers)
    wire [35:0]   port_valid;
    wire [35:0]   port_ready;
    wire [2303:0] port_data;
    wire [71:0]   port_slot_valid;
    wire [35:0]   port_last;

    // Aggregation results and matcher patterns
    wire [3:0]    result_valid;
    wire [3:0]    result_ready;
    wire [255:0]  result_data;
    wire [3:0]    result_last;
    wire [7:0]    pattern_write;
    wire [8:0]    pattern_address;
    wire [31:0]   pattern_data;
    wire [255:0]  string_count;
    /* verilator lint_on UNUSEDSIGNAL */

    // Crossbar trace
    wire [15:0]   handshake_moved;
    wire [15:0]   handshake_stalled;

    // Memory reply events
    wire          reply_valid;
    wire [20:0]   reply_address;
    wire [3:0]    reply_requester;
    wire          reply_write;

    // -------------------------------------------------------------------------
    // Configuration bus and unit control lines
    // -------------------------------------------------------------------------
    wire          dispatch_config_write;
    wire          dispatch_route_write;
    wire [4:0]    dispatch_config_unit;
    wire [2:0]    dispatch_config_index;
    wire [31:0]   dispatch_config_data;
    wire [29:0]   dispatch_start;
    wire [29:0]   dispatch_abort;
    wire [29:0]   dispatch_free;
    wire [15:0]   flush_sources;
    wire [21:0]   flush_engines;
    wire [7:0]    flush_pipes;

    // The bus reaches every unit of the tile, so it is decoded into one write
    // strobe per unit and registered once more, with a copy of the word and
    // index for each half of the floorplan. The unit lines pass the same
    // register, so a start never overtakes the last word of its job.
    reg  [29:0]   configuration_write;
    reg           configuration_route;
    reg  [4:0]    configuration_unit;
    reg  [6:0]    configuration_route_data;
    (* keep *) reg [2:0]  configuration_index_upper;
    (* keep *) reg [31:0] configuration_data_upper;
    (* keep *) reg [2:0]  configuration_index_lower;
    (* keep *) reg [31:0] configuration_data_lower;
    reg  [29:0]   unit_start;
    reg  [29:0]   unit_abort;
    reg  [29:0]   unit_free;

    always @(posedge unit_clock[DISPATCHER_GATE] or posedge reset) begin
        if (reset) begin
            configuration_write       <= 30'd0;
            configuration_route       <= 1'b0;
            configuration_unit        <= 5'd0;
            configuration_route_data  <= 7'd0;
            configuration_index_upper <= 3'd0;
            configuration_data_upper  <= 32'd0;
            configuration_index_lower <= 3'd0;
            configuration_data_lower  <= 32'd0;
            unit_start                <= 30'd0;
            unit_abort                <= 30'd0;
            unit_free                 <= 30'd0;
        end else begin
            configuration_write       <= dispatch_config_write ? 30'd1 << dispatch_config_unit : 30'd0;
            configuration_route       <= dispatch_route_write;
            configuration_unit        <= dispatch_config_unit;
            configuration_route_data  <= dispatch_config_data[6:0];
            configuration_index_upper <= dispatch_config_index;
            configuration_data_upper  <= dispatch_config_data;
            configuration_index_lower <= dispatch_config_index;
            configuration_data_lower  <= dispatch_config_data;
            unit_start                <= dispatch_start;
            unit_abort                <= dispatch_abort;
            unit_free                 <= dispatch_free;
        end
    end

    // Pattern load, registered once with a copy for each half like the
    // configuration words, so that a start still never overtakes the last
    // pattern word of its job
    // Left unread in a tile built without matchers
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [7:0]    pattern_write_copy;
    (* keep *) reg [8:0]  pattern_address_upper;
    (* keep *) reg [31:0] pattern_data_upper;
    (* keep *) reg [8:0]  pattern_address_lower;
    (* keep *) reg [31:0] pattern_data_lower;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge unit_clock[DISPATCHER_GATE] or posedge reset) begin
        if (reset) begin
            pattern_write_copy    <= 8'd0;
            pattern_address_upper <= 9'd0;
            pattern_data_upper    <= 32'd0;
            pattern_address_lower <= 9'd0;
            pattern_data_lower    <= 32'd0;
        end else begin
            pattern_write_copy    <= pattern_write;
            pattern_address_upper <= pattern_address;
            pattern_data_upper    <= pattern_data;
            pattern_address_lower <= pattern_address;
            pattern_data_lower    <= pattern_data;
        end
    end

    // Upper half: the lower-numbered half of each engine kind and channels 0-3
    function upper_half;
        input integer unit;
        begin
            upper_half = (unit < 2) || (unit >= 4 && unit < 7) || (unit >= 10 && unit < 12)
                         || (unit >= 14 && unit < 18) || (unit >= 22 && unit < 26);
        end
    endfunction

    wire [2:0]    unit_index [0:29];
    wire [31:0]   unit_data  [0:29];
    genvar copy;
    generate
        for (copy = 0; copy < 30; copy = copy + 1) begin : configuration_copies
            assign unit_index[copy] = upper_half(copy) ? configuration_index_upper : configuration_index_lower;
            assign unit_data[copy]  = upper_half(copy) ? configuration_data_upper  : configuration_data_lower;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Column stream channels
    // -------------------------------------------------------------------------
    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : channels
            localparam U = 22 + channel;
            sb_column_channel u_channel (
                .clock             (unit_clock[CHANNEL_GATE + channel]),
                .reset             (reset),
                .config_write      (configuration_write[U]),
                .config_index      (unit_index[U]),
                .config_data       (unit_data[U]),
                .start             (unit_start[U]),
                .abort             (unit_abort[U]),
                .free              (unit_free[U]),
                .busy              (channel_busy[channel]),
                .finished          (channel_finished[channel]),
                .rows_written      (channel_rows_written[32*channel +: 32]),
                .mreq_valid        (request_valid[channel]),
                .mreq_write        (request_write[channel]),
                .mreq_address      (request_address[21*channel +: 21]),
                .mreq_grant        (request_grant[channel]),
                .mwdata            (request_wdata[64*channel +: 64]),
                .mwmask            (request_wmask[8*channel +: 8]),
                .mrdata_valid      (request_rvalid[channel]),
                .mrdata            (request_rdata),
                .read_valid        (source_valid[channel]),
                .read_ready        (source_ready[channel]),
                .read_data         (source_data[64*channel +: 64]),
                .read_slot_valid   (source_slot_valid[2*channel +: 2]),
                .read_last         (source_last[channel]),
                .write_valid       (sink_valid[channel]),
                .write_data        (sink_data[64*channel +: 64]),
                .write_slot_valid  (sink_slot_valid[2*channel +: 2]),
                .write_last        (sink_last[channel]),
                .write_almost_full (sink_almost_full[channel])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Crossbar and pipes
    // -------------------------------------------------------------------------
    sb_crossbar u_crossbar (
        .clock              (unit_clock[CROSSBAR_GATE]),
        .reset              (reset),
        .route_write        (configuration_route),
        .config_unit        (configuration_unit),
        .config_data        (configuration_route_data),
        .flush_sources      (flush_sources),
        .flush_engines      (flush_engines),
        .flush_pipes        (flush_pipes),
        .channel_valid      (source_valid),
        .channel_ready      (source_ready),
        .channel_data       (source_data),
        .channel_slot_valid (source_slot_valid),
        .channel_last       (source_last),
        .engine_valid       (output_valid),
        .engine_ready       (output_ready),
        .engine_data        (output_data),
        .engine_slot_valid  (output_slot_valid),
        .engine_last        (output_last),
        .port_valid         (port_valid),
        .port_ready         (port_ready),
        .port_data          (port_data),
        .port_slot_valid    (port_slot_valid),
        .port_last          (port_last),
        .write_valid        (sink_valid),
        .write_data         (sink_data),
        .write_slot_valid   (sink_slot_valid),
        .write_last         (sink_last),
        .write_almost_full  (sink_almost_full),
        .handshake_moved    (handshake_moved),
        .handshake_stalled  (handshake_stalled)
    );

    // -------------------------------------------------------------------------
    // Selection and multiply-add engines (engines 0-9, ports 0-19, outputs 0-9)
    // -------------------------------------------------------------------------
    genvar engine;
    generate
        for (engine = 0; engine < 10; engine = engine + 1) begin : streaming_engines
            if (engine < 4) begin : selection
                sb_select_engine u_engine (
                    .clock          (unit_clock[ENGINE_GATE + engine]),
                    .reset          (reset),
                    .config_write   (configuration_write[engine]),
                    .config_index   (unit_index[engine]),
                    .config_data    (unit_data[engine]),
                    .start          (unit_start[engine]),
                    .abort          (unit_abort[engine]),
                    .free           (unit_free[engine]),
                    .busy           (engine_busy[engine]),
                    .finished       (engine_finished[engine]),
                    .error          (engine_error[8*engine +: 8]),
                    .in0_valid      (port_valid[2*engine]),
                    .in0_ready      (port_ready[2*engine]),
                    .in0_data       (port_data[128*engine +: 64]),
                    .in0_slot_valid (port_slot_valid[4*engine +: 2]),
                    .in0_last       (port_last[2*engine]),
                    .in1_valid      (port_valid[2*engine + 1]),
                    .in1_ready      (port_ready[2*engine + 1]),
                    .in1_data       (port_data[128*engine + 64 +: 64]),
                    .in1_slot_valid (port_slot_valid[4*engine + 2 +: 2]),
                    .in1_last       (port_last[2*engine + 1]),
                    .out_valid      (output_valid[engine]),
                    .out_ready      (output_ready[engine]),
                    .out_data       (output_data[64*engine +: 64]),
                    .out_slot_valid (output_slot_valid[2*engine +: 2]),
                    .out_last       (output_last[engine])
                );
            end else begin : multiply_add
                sb_multiply_add_engine u_engine (
                    .clock          (unit_clock[ENGINE_GATE + engine]),
                    .reset          (reset),
                    .config_write   (configuration_write[engine]),
                    .config_index   (unit_index[engine]),
                    .config_data    (unit_data[engine]),
                    .start          (unit_start[engine]),
                    .abort          (unit_abort[engine]),
                    .free           (unit_free[engine]),
                    .busy           (engine_busy[engine]),
                    .finished       (engine_finished[engine]),
                    .error          (engine_error[8*engine +: 8]),
                    .in0_valid      (port_valid[2*engine]),
                    .in0_ready      (port_ready[2*engine]),
                    .in0_data       (port_data[128*engine +: 64]),
                    .in0_slot_valid (port_slot_valid[4*engine +: 2]),
                    .in0_last       (port_last[2*engine]),
                    .in1_valid      (port_valid[2*engine + 1]),
                    .in1_ready      (port_ready[2*engine + 1]),
                    .in1_data       (port_data[128*engine + 64 +: 64]),
                    .in1_slot_valid (port_slot_valid[4*engine + 2 +: 2]),
                    .in1_last       (port_last[2*engine + 1]),
                    .out_valid      (output_valid[engine]),
                    .out_ready      (output_ready[engine]),
                    .out_data       (output_data[64*engine +: 64]),
                    .out_slot_valid (output_slot_valid[2*engine +: 2]),
                    .out_last       (output_last[engine])
                );
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Aggregation engines (engines 10-13, ports 20-27)
    // -------------------------------------------------------------------------
    genvar sum;
    generate
        for (sum = 0; sum < 4; sum = sum + 1) begin : aggregation
            localparam E = 10 + sum;
            sb_aggregate_engine u_engine (
                .clock          (unit_clock[ENGINE_GATE + E]),
                .reset          (reset),
                .config_write   (configuration_write[E]),
                .config_index   (unit_index[E]),
                .config_data    (unit_data[E]),
                .start          (unit_start[E]),
                .abort          (unit_abort[E]),
                .free           (unit_free[E]),
                .busy           (engine_busy[E]),
                .finished       (engine_finished[E]),
                .error          (engine_error[8*E +: 8]),
                .in0_valid      (port_valid[2*E]),
                .in0_ready      (port_ready[2*E]),
                .in0_data       (port_data[128*E +: 64]),
                .in0_slot_valid (port_slot_valid[4*E +: 2]),
                .in0_last       (port_last[2*E]),
                .in1_valid      (port_valid[2*E + 1]),
                .in1_ready      (port_ready[2*E + 1]),
                .in1_data       (port_data[128*E + 64 +: 64]),
                .in1_slot_valid (port_slot_valid[4*E + 2 +: 2]),
                .in1_last       (port_last[2*E + 1]),
                .result_valid   (result_valid[sum]),
                .result_ready   (result_ready[sum]),
                .result_data    (result_data[64*sum +: 64]),
                .result_last    (result_last[sum])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Regular-expression matchers (engines 14-21, ports 28-35, outputs 10-17)
    // -------------------------------------------------------------------------
    genvar matcher;
    generate
        for (matcher = 0; matcher < 8; matcher = matcher + 1) begin : matchers
            localparam E = 14 + matcher;
            localparam P = 28 + matcher;
            localparam O = 10 + matcher;
            if (matcher < REGEX_ENGINES) begin : present
                sb_regex_engine u_engine (
                    .clock           (unit_clock[ENGINE_GATE + E]),
                    .reset           (reset),
                    .config_write    (configuration_write[E]),
                    .config_index    (unit_index[E]),
                    .config_data     (unit_data[E]),
                    .start           (unit_start[E]),
                    .abort           (unit_abort[E]),
                    .free            (unit_free[E]),
                    .busy            (engine_busy[E]),
                    .finished        (engine_finished[E]),
                    .error           (engine_error[8*E +: 8]),
                    .pattern_write   (pattern_write_copy[matcher]),
                    .pattern_address (matcher < 4 ? pattern_address_upper : pattern_address_lower),
                    .pattern_data    (matcher < 4 ? pattern_data_upper : pattern_data_lower),
                    .string_count    (string_count[32*matcher +: 32]),
                    .in0_valid       (port_valid[P]),
                    .in0_ready       (port_ready[P]),
                    .in0_data        (port_data[64*P +: 64]),
                    .in0_slot_valid  (port_slot_valid[2*P +: 2]),
                    .in0_last        (port_last[P]),
                    .out_valid       (output_valid[O]),
                    .out_ready       (output_ready[O]),
                    .out_data        (output_data[64*O +: 64]),
                    .out_slot_valid  (output_slot_valid[2*O +: 2]),
                    .out_last        (output_last[O])
                );
            end else begin : absent
                // The dispatcher never places a stage here
                assign engine_busy[E]                 = 1'b0;
                assign engine_finished[E]             = 1'b0;
                assign engine_error[8*E +: 8]         = 8'd0;
                assign string_count[32*matcher +: 32] = 32'd0;
                assign port_ready[P]                  = 1'b0;
                assign output_valid[O]                = 1'b0;
                assign output_data[64*O +: 64]        = 64'd0;
                assign output_slot_valid[2*O +: 2]    = 2'd0;
                assign output_last[O]                 = 1'b0;
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Tile memory arbiter
    // -------------------------------------------------------------------------
    sb_tile_memory_arbiter u_arbiter (
        .clock           (unit_clock[ARBITER_GATE]),
        .reset           (reset),
        .mreq_valid      (request_valid),
        .mreq_write      (request_write),
        .mreq_address    (request_address),
        .mreq_grant      (request_grant),
        .mwdata          (request_wdata),
        .mwmask          (request_wmask),
        .mrdata_valid    (request_rvalid),
        .mrdata          (request_rdata),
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

    // The arbiter reports read returns only
    assign reply_write = 1'b0;

    // -------------------------------------------------------------------------
    // Registers, dispatcher and trace
    // -------------------------------------------------------------------------
    wire          hold;
    wire [15:0]   poll_interval;
    wire [4:0]    queue_enable;
    wire [2:0]    queue_select;
    wire [20:0]   queue_base;
    wire [3:0]    queue_size;
    wire [11:0]   queue_head;
    wire [31:0]   queue_sequence;
    wire [31:0]   cycle_count;
    wire          queue_advance;
    wire [2:0]    advance_queue;
    wire [11:0]   advance_head;
    wire [31:0]   advance_sequence;
    wire          status_ok;
    wire          status_failed;
    wire          status_lost;
    wire [21:0]   engine_allocated;
    wire [7:0]    channel_allocated;
    wire [7:0]    pipe_allocated;
    wire [31:0]   trace_control;
    wire          trace_arm;
    wire          trace_stop;
    wire [31:0]   trace_status;
    wire          trace_event_valid;
    wire [3:0]    trace_event_code;
    wire [39:0]   trace_event_payload;
    wire [3:0]    trace_event_job;
    wire [7:0]    trace_event_channels;
    wire          memory_job_valid;
    wire [2:0]    memory_job;

    sb_tile_registers u_registers (
        .clock              (unit_clock[REGISTERS_GATE]),
        .reset              (reset),
        .reg_request_toggle (reg_request_toggle),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_ack_toggle     (reg_ack_toggle),
        .reg_read_data      (reg_read_data),
        .hold               (hold),
        .poll_interval      (poll_interval),
        .queue_enable       (queue_enable),
        .queue_select       (queue_select),
        .queue_base         (queue_base),
        .queue_size         (queue_size),
        .queue_head         (queue_head),
        .queue_sequence     (queue_sequence),
        .cycle_count        (cycle_count),
        .queue_advance      (queue_advance),
        .advance_queue      (advance_queue),
        .advance_head       (advance_head),
        .advance_sequence   (advance_sequence),
        .status_ok          (status_ok),
        .status_failed      (status_failed),
        .status_lost        (status_lost),
        .engine_busy        (engine_allocated),
        .channel_busy       (channel_allocated),
        .pipe_busy          (pipe_allocated),
        .trace_control      (trace_control),
        .trace_arm          (trace_arm),
        .trace_stop         (trace_stop),
        .trace_status       (trace_status)
    );

    sb_dispatcher #(.REGEX_ENGINES(REGEX_ENGINES)) u_dispatcher (
        .clock                (unit_clock[DISPATCHER_GATE]),
        .reset                (reset),
        .hold                 (hold),
        .poll_interval        (poll_interval),
        .queue_enable         (queue_enable),
        .queue_select         (queue_select),
        .queue_base           (queue_base),
        .queue_size           (queue_size),
        .queue_head           (queue_head),
        .queue_sequence       (queue_sequence),
        .cycle_count          (cycle_count),
        .queue_advance        (queue_advance),
        .advance_queue        (advance_queue),
        .advance_head         (advance_head),
        .advance_sequence     (advance_sequence),
        .status_ok            (status_ok),
        .status_failed        (status_failed),
        .status_lost          (status_lost),
        .engine_allocated     (engine_allocated),
        .channel_allocated    (channel_allocated),
        .pipe_allocated       (pipe_allocated),
        .mreq_valid           (request_valid[8]),
        .mreq_write           (request_write[8]),
        .mreq_address         (request_address[168 +: 21]),
        .mreq_grant           (request_grant[8]),
        .mwdata               (request_wdata[512 +: 64]),
        .mwmask               (request_wmask[64 +: 8]),
        .mrdata_valid         (request_rvalid[8]),
        .mrdata               (request_rdata),
        .config_write         (dispatch_config_write),
        .route_write          (dispatch_route_write),
        .config_unit          (dispatch_config_unit),
        .config_index         (dispatch_config_index),
        .config_data          (dispatch_config_data),
        .unit_start           (dispatch_start),
        .unit_abort           (dispatch_abort),
        .unit_free            (dispatch_free),
        .flush_sources        (flush_sources),
        .flush_engines        (flush_engines),
        .flush_pipes          (flush_pipes),
        .engine_finished      (engine_finished),
        .engine_error         (engine_error),
        .channel_finished     (channel_finished),
        .channel_rows_written (channel_rows_written),
        .result_valid         (result_valid),
        .result_ready         (result_ready),
        .result_data          (result_data),
        .result_last          (result_last),
        .pattern_write        (pattern_write),
        .pattern_address      (pattern_address),
        .pattern_data         (pattern_data),
        .string_count         (string_count),
        .trace_event_valid    (trace_event_valid),
        .trace_event_code     (trace_event_code),
        .trace_event_payload  (trace_event_payload),
        .trace_event_job      (trace_event_job),
        .trace_event_channels (trace_event_channels),
        .memory_job_valid     (memory_job_valid),
        .memory_job           (memory_job)
    );

    sb_trace u_trace (
        .clock             (unit_clock[TRACE_GATE]),
        .reset             (reset),
        .control           (trace_control),
        .arm               (trace_arm),
        .stop              (trace_stop),
        .status            (trace_status),
        .event_valid       (trace_event_valid),
        .event_code        (trace_event_code),
        .event_payload     (trace_event_payload),
        .event_job         (trace_event_job),
        .event_channels    (trace_event_channels),
        .memory_job_valid  (memory_job_valid),
        .memory_job        (memory_job),
        .handshake_moved   (handshake_moved),
        .handshake_stalled (handshake_stalled),
        .reply_valid       (reply_valid),
        .reply_address     (reply_address),
        .reply_requester   (reply_requester),
        .reply_write       (reply_write),
        .read_clock        (trace_read_clock),
        .read_address      (trace_read_address),
        .read_enable       (trace_read_enable),
        .read_data         (trace_read_data)
    );

endmodule
