// =============================================================================
// tb_dispatcher.v          Dispatcher with the tile memory arbiter
// =============================================================================

module tb_dispatcher (
    input  wire          clock,
    input  wire          reset,

    // Tile registers
    input  wire          hold,
    input  wire [15:0]   poll_interval,
    input  wire [4:0]    queue_enable,
    input  wire          host_write,
    input  wire [2:0]    host_queue,
    input  wire [1:0]    host_field,
    input  wire [31:0]   host_value,

    // Channels that request in every cycle
    input  wire [7:0]    channel_request,

    // Memory side of the arbiter
    output wire          mem_req_valid,
    output wire          mem_req_write,
    output wire [20:0]   mem_req_address,
    output wire [63:0]   mem_wdata,
    output wire [7:0]    mem_wmask,
    input  wire          mem_rvalid,
    input  wire [63:0]   mem_rdata,

    // Units as scripted by the bench
    input  wire [21:0]   engine_finished,
    input  wire [175:0]  engine_error,
    input  wire [7:0]    channel_finished,
    input  wire [255:0]  channel_rows_written,
    input  wire [3:0]    result_valid,
    input  wire [255:0]  result_data,
    input  wire [3:0]    result_last,
    input  wire [255:0]  string_count
);

    // -------------------------------------------------------------------------
    // Queue registers and cycle count
    // -------------------------------------------------------------------------
    reg  [20:0]  queue_bases     [0:4];
    reg  [3:0]   queue_sizes     [0:4];
    reg  [11:0]  queue_heads     [0:4];
    reg  [31:0]  queue_sequences [0:4];
    reg  [31:0]  cycle_count;

    wire [2:0]   queue_select;
    wire         queue_advance;
    wire [2:0]   advance_queue;
    wire [11:0]  advance_head;
    wire [31:0]  advance_sequence;

    integer q;
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            cycle_count <= 32'd0;
            for (q = 0; q < 5; q = q + 1) begin
                queue_bases[q]     <= 21'd0;
                queue_sizes[q]     <= 4'd0;
                queue_heads[q]     <= 12'd0;
                queue_sequences[q] <= 32'd0;
            end
        end else begin
            cycle_count <= cycle_count + 32'd1;
            if (queue_advance) begin
                queue_heads[advance_queue]     <= advance_head;
                queue_sequences[advance_queue] <= advance_sequence;
            end
            if (host_write)
                case (host_field)
                    2'd0:    queue_bases[host_queue]     <= host_value[25:5];
                    2'd1:    queue_sizes[host_queue]     <= host_value[3:0];
                    2'd2:    queue_heads[host_queue]     <= host_value[11:0];
                    default: queue_sequences[host_queue] <= host_value;
                endcase
        end
    end

    // -------------------------------------------------------------------------
    // Dispatcher and arbiter
    // -------------------------------------------------------------------------
    wire [8:0]   request_valid = {dispatcher_valid, channel_request};
    wire [8:0]   request_grant;
    wire [8:0]   request_rvalid;
    wire [63:0]  request_rdata;
    wire         dispatcher_valid;
    wire         dispatcher_write;
    wire [20:0]  dispatcher_address;
    wire [63:0]  dispatcher_wdata;
    wire [7:0]   dispatcher_wmask;

    // Channel reads go to one burst each, below every job's area
    wire [8*21-1:0] channel_address;
    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : channel_addresses
            assign channel_address[21*c +: 21] = 21'h1000 + c[20:0];
        end
    endgenerate

    /* verilator lint_off PINCONNECTEMPTY */
    sb_dispatcher u_dispatcher (
        .clock                (clock),
        .reset                (reset),
        .hold                 (hold),
        .poll_interval        (poll_interval),
        .queue_enable         (queue_enable),
        .queue_select         (queue_select),
        .queue_base           (queue_bases[queue_select]),
        .queue_size           (queue_sizes[queue_select]),
        .queue_head           (queue_heads[queue_select]),
        .queue_sequence       (queue_sequences[queue_select]),
        .cycle_count          (cycle_count),
        .queue_advance        (queue_advance),
        .advance_queue        (advance_queue),
        .advance_head         (advance_head),
        .advance_sequence     (advance_sequence),
        .status_ok            (),
        .status_failed        (),
        .status_lost          (),
        .engine_allocated     (),
        .channel_allocated    (),
        .pipe_allocated       (),
        .mreq_valid           (dispatcher_valid),
        .mreq_write           (dispatcher_write),
        .mreq_address         (dispatcher_address),
        .mreq_grant           (request_grant[8]),
        .mwdata               (dispatcher_wdata),
        .mwmask               (dispatcher_wmask),
        .mrdata_valid         (request_rvalid[8]),
        .mrdata               (request_rdata),
        .config_write         (),
        .route_write          (),
        .config_unit          (),
        .config_index         (),
        .config_data          (),
        .unit_start           (),
        .unit_abort           (),
        .unit_free            (),
        .flush_sources        (),
        .flush_engines        (),
        .flush_pipes          (),
        .engine_finished      (engine_finished),
        .engine_error         (engine_error),
        .channel_finished     (channel_finished),
        .channel_rows_written (channel_rows_written),
        .result_valid         (result_valid),
        .result_ready         (),
        .result_data          (result_data),
        .result_last          (result_last),
        .pattern_write        (),
        .pattern_address      (),
        .pattern_data         (),
        .string_count         (string_count),
        .trace_event_valid    (),
        .trace_event_code     (),
        .trace_event_payload  (),
        .trace_event_job      (),
        .trace_event_channels (),
        .memory_job_valid     (),
        .memory_job           ()
    );

    sb_tile_memory_arbiter u_arbiter (
        .clock           (clock),
        .reset           (reset),
        .mreq_valid      (request_valid),
        .mreq_write      ({dispatcher_write, 8'd0}),
        .mreq_address    ({dispatcher_address, channel_address}),
        .mreq_grant      (request_grant),
        .mwdata          ({dispatcher_wdata, 512'd0}),
        .mwmask          ({dispatcher_wmask, 64'd0}),
        .mrdata_valid    (request_rvalid),
        .mrdata          (request_rdata),
        .mem_req_valid   (mem_req_valid),
        .mem_req_write   (mem_req_write),
        .mem_req_address (mem_req_address),
        .mem_wdata       (mem_wdata),
        .mem_wmask       (mem_wmask),
        .mem_rvalid      (mem_rvalid),
        .mem_rdata       (mem_rdata),
        .reply_valid     (),
        .reply_address   (),
        .reply_requester ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
