// =============================================================================
// sb_tile_registers.v      Tile and queue registers behind the toggle port
// =============================================================================

module sb_tile_registers (
    input  wire          clock,
    input  wire          reset,

    // Register port from the shell
    input  wire          reg_request_toggle,
    input  wire          reg_write,
    input  wire [9:0]    reg_address,
    input  wire [31:0]   reg_write_data,
    output reg           reg_ack_toggle,
    output reg  [31:0]   reg_read_data,

    // Dispatcher: ring fields of one queue, and the advance of a fetch
    output wire          hold,
    output wire [15:0]   poll_interval,
    output wire [4:0]    queue_enable,
    input  wire [2:0]    queue_select,
    output wire [20:0]   queue_base,
    output wire [3:0]    queue_size,
    output wire [11:0]   queue_head,
    output wire [31:0]   queue_sequence,
    output reg  [31:0]   cycle_count,
    input  wire          queue_advance,
    input  wire [2:0]    advance_queue,
    input  wire [11:0]   advance_head,
    input  wire [31:0]   advance_sequence,
    input  wire          status_ok,
    input  wire          status_failed,
    input  wire          status_lost,
    input  wire [21:0]   engine_busy,
    input  wire [7:0]    channel_busy,
    input  wire [7:0]    pipe_busy,

    // Trace
    output wire [31:0]   trace_control,
    output wire          trace_arm,
    output wire          trace_stop,
    input  wire [31:0]   trace_status
);

    // -------------------------------------------------------------------------
    // Word addresses, offsets from 0x1000
    // -------------------------------------------------------------------------
    localparam [3:0] TILE_CONTROL  = 4'h0,
                     TILE_STATUS   = 4'h1,
                     POLL_INTERVAL = 4'h2,
                     CYCLE_COUNT   = 4'h3,
                     JOBS_DONE     = 4'h4,
                     JOBS_FAILED   = 4'h5,
                     STATUS_LOST   = 4'h6,
                     UNITS_BUSY    = 4'h7,
                     TRACE_CONTROL = 4'h8,
                     TRACE_STATUS  = 4'h9;

    // Queue q register r at 0x1100 + 0x20 q + 4 r
    localparam [2:0] QUEUE_BASE   = 3'd0,
                     QUEUE_SIZE   = 3'd1,
                     QUEUE_HEAD   = 3'd2,
                     QUEUE_SEQ    = 3'd3,
                     QUEUE_ENABLE = 3'd4;

    localparam [3:0]  LARGEST_RING  = 4'd12;
    localparam [15:0] SHORTEST_POLL = 16'd16;

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------
    reg          hold_bit;
    reg  [15:0]  interval;
    reg  [31:0]  jobs_done;
    reg  [31:0]  jobs_failed;
    reg  [31:0]  lost;
    reg  [31:0]  trace_settings;
    reg  [4:0]   enable;
    reg  [19:0]  rewritten;

    assign hold          = hold_bit;
    assign poll_interval = interval;
    assign queue_enable  = enable;
    assign trace_control = trace_settings;

    // The decodes are kept as nets of their own, so that synthesis does not
    // repeat them in the logic of every data bit
    (* keep *) wire request     = (reg_request_toggle != reg_ack_toggle);
    (* keep *) wire tile_space  = (reg_address[9:4] == 6'd0);
    (* keep *) wire queue_space = (reg_address[9:6] == 4'd1) && (reg_address[5:3] <= 3'd4);
    wire [2:0]  queue       = reg_address[5:3];
    wire [2:0]  queue_field = reg_address[2:0];

    // An advance is written in the cycle after its fetch, which can be the
    // first cycle with the queue disabled. A host access to any HEAD or SEQ
    // in that cycle is served in the next one, so it always follows the
    // advance. Advances are at least four cycles apart.
    (* keep *) wire served = request && !(queue_advance && queue_space && queue_field[2:1] == 2'b01);
    wire        write  = served && reg_write;

    // Arm and stop act in the access cycle, so that a read right after
    // the write already sees the new trace state
    wire        trace_write = write && tile_space && (reg_address[3:0] == TRACE_CONTROL);
    assign trace_arm  = trace_write && reg_write_data[0];
    assign trace_stop = trace_write && reg_write_data[1];

    // -------------------------------------------------------------------------
    // Ring fields in distributed RAM
    // -------------------------------------------------------------------------
    // The host writes a field only while its queue is disabled. The memories
    // have no reset, so a field reads 0 until it has been written since the
    // tile reset, and a queue cannot be enabled before all four are.
    reg  [26:0] base_memory     [0:7];
    reg  [3:0]  size_memory     [0:7];
    reg  [31:0] head_memory     [0:7];
    reg  [31:0] sequence_memory [0:7];

    (* keep *) wire ring_write = write && queue_space && !enable[queue] && queue_field <= QUEUE_SEQ;

    wire [2:0]  counter_queue  = queue_advance ? advance_queue : queue;
    wire [31:0] head_value     = queue_advance ? {20'd0, advance_head} : reg_write_data;
    wire [31:0] sequence_value = queue_advance ? advance_sequence : reg_write_data;

    always @(posedge clock) begin
        if (ring_write && queue_field == QUEUE_BASE)
            base_memory[queue] <= reg_write_data[31:5];
        if (ring_write && queue_field == QUEUE_SIZE)
            size_memory[queue] <= (reg_write_data[3:0] > LARGEST_RING) ? LARGEST_RING : reg_write_data[3:0];
        if (queue_advance || (ring_write && queue_field == QUEUE_HEAD))
            head_memory[counter_queue] <= head_value;
        if (queue_advance || (ring_write && queue_field == QUEUE_SEQ))
            sequence_memory[counter_queue] <= sequence_value;
    end

    // Dispatcher read port. Slots are addressed below 2^26 and rings hold at
    // most 2^12 slots, so the upper bits stay with the host.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [26:0] selected_base = base_memory[queue_select];
    wire [31:0] selected_head = head_memory[queue_select];
    /* verilator lint_on UNUSEDSIGNAL */
    assign queue_base     = selected_base[20:0];
    assign queue_size     = size_memory[queue_select];
    assign queue_head     = selected_head[11:0];
    assign queue_sequence = sequence_memory[queue_select];

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------
    wire [3:0]  written = rewritten[4*queue +: 4];
    reg  [31:0] queue_value;
    reg  [31:0] tile_value;
    reg  [31:0] read_value;

    always @(*) begin
        case (queue_field)
            QUEUE_BASE:   queue_value = written[0] ? {base_memory[queue], 5'd0} : 32'd0;
            QUEUE_SIZE:   queue_value = written[1] ? {28'd0, size_memory[queue]} : 32'd0;
            QUEUE_HEAD:   queue_value = written[2] ? head_memory[queue] : 32'd0;
            QUEUE_SEQ:    queue_value = written[3] ? sequence_memory[queue] : 32'd0;
            QUEUE_ENABLE: queue_value = {31'd0, enable[queue]};
            default:      queue_value = 32'd0;
        endcase

        case (reg_address[3:0])
            TILE_CONTROL:  tile_value = {31'd0, hold_bit};
            TILE_STATUS:   tile_value = {10'd0, engine_busy};
            POLL_INTERVAL: tile_value = {16'd0, interval};
            CYCLE_COUNT:   tile_value = cycle_count;
            JOBS_DONE:     tile_value = jobs_done;
            JOBS_FAILED:   tile_value = jobs_failed;
            STATUS_LOST:   tile_value = lost;
            UNITS_BUSY:    tile_value = {16'd0, pipe_busy, channel_busy};
            TRACE_CONTROL: tile_value = {trace_settings[31:2], 1'b0, trace_status[0]};
            TRACE_STATUS:  tile_value = trace_status;
            default:       tile_value = 32'd0;
        endcase

        read_value = queue_space ? queue_value : tile_space ? tile_value : 32'd0;
    end

    // -------------------------------------------------------------------------
    // Access, counters and queue control
    // -------------------------------------------------------------------------
    integer q;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            reg_ack_toggle <= 1'b0;
            reg_read_data  <= 32'd0;
            hold_bit       <= 1'b1;
            interval       <= 16'd256;
            cycle_count    <= 32'd0;
            jobs_done      <= 32'd0;
            jobs_failed    <= 32'd0;
            lost           <= 32'd0;
            trace_settings <= 32'd0;
            enable         <= 5'd0;
            rewritten      <= 20'd0;
        end else begin
            cycle_count <= cycle_count + 32'd1;
            if (status_ok)
                jobs_done <= jobs_done + 32'd1;
            if (status_failed)
                jobs_failed <= jobs_failed + 32'd1;
            if (status_lost)
                lost <= lost + 32'd1;

            if (served) begin
                reg_ack_toggle <= reg_request_toggle;
                reg_read_data  <= read_value;
            end

            if (write && tile_space)
                case (reg_address[3:0])
                    TILE_CONTROL:  hold_bit <= reg_write_data[0];
                    POLL_INTERVAL: interval <= (reg_write_data[15:0] < SHORTEST_POLL)
                                               ? SHORTEST_POLL : reg_write_data[15:0];
                    TRACE_CONTROL: trace_settings <= {reg_write_data[31:16], 3'd0,
                                                      reg_write_data[12:4], 4'd0};
                    default: ;
                endcase

            if (ring_write)
                rewritten[{queue, queue_field[1:0]}] <= 1'b1;

            // Enable takes only once base, size, head and sequence have been
            // rewritten since the reset, so no slot that ran before a tile
            // reset is polled again.
            for (q = 0; q < 5; q = q + 1)
                if (write && queue_space && queue == q[2:0] && queue_field == QUEUE_ENABLE)
                    enable[q] <= reg_write_data[0] && (&rewritten[4*q +: 4]);
        end
    end

endmodule
