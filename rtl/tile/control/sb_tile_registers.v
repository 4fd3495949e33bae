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

    // Dispatcher
    output wire          hold,
    output wire [15:0]   poll_interval,
    output wire [4:0]    queue_enable,
    output wire [104:0]  queue_base,
    output wire [19:0]   queue_size,
    output wire [59:0]   queue_head,
    output wire [159:0]  queue_sequence,
    output reg  [31:0]   cycle_count,
    input  wire [4:0]    queue_advance,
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
    localparam [9:0] TILE_CONTROL  = 10'h000,
                     TILE_STATUS   = 10'h001,
                     POLL_INTERVAL = 10'h002,
                     CYCLE_COUNT   = 10'h003,
                     JOBS_DONE     = 10'h004,
                     JOBS_FAILED   = 10'h005,
                     STATUS_LOST   = 10'h006,
                     UNITS_BUSY    = 10'h007,
                     TRACE_CONTROL = 10'h008,
                     TRACE_STATUS  = 10'h009;

    // Queue q register r at 0x1100 + 0x20 q + 4 r
    localparam [4:0] QUEUE_BASE   = 5'd0,
                     QUEUE_SIZE   = 5'd1,
                     QUEUE_HEAD   = 5'd2,
                     QUEUE_SEQ    = 5'd3,
                     QUEUE_ENABLE = 5'd4;

    localparam [3:0]  LARGEST_RING = 4'd12;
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
    reg  [159:0] base;
    reg  [19:0]  size;
    reg  [159:0] head;
    reg  [159:0] sequence_number;

    assign hold           = hold_bit;
    assign poll_interval  = interval;
    assign queue_enable   = enable;
    assign queue_size     = size;

    // Slots are addressed below 2^26 and rings hold at most 2^12 slots
    genvar field;
    generate
        for (field = 0; field < 5; field = field + 1) begin : queue_fields
            assign queue_base[21*field +: 21] = base[32*field + 5 +: 21];
            assign queue_head[12*field +: 12] = head[32*field +: 12];
        end
    endgenerate
    assign queue_sequence = sequence_number;
    assign trace_control  = trace_settings;

    wire        request     = (reg_request_toggle != reg_ack_toggle);
    wire        write       = request && reg_write;
    wire        queue_space = (reg_address[9:6] == 4'd1) && (reg_address[5:3] <= 3'd4);
    wire [2:0]  queue       = reg_address[5:3];
    wire [4:0]  queue_field = {2'b00, reg_address[2:0]};

    // Arm and stop act in the access cycle, so that a read right after
    // the write already sees the new trace state
    wire        trace_write = write && (reg_address == TRACE_CONTROL);
    assign trace_arm  = trace_write && reg_write_data[0];
    assign trace_stop = trace_write && reg_write_data[1];

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------
    reg  [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (queue_space)
            case (queue_field)
                QUEUE_BASE:   read_value = {base[32*queue + 5 +: 27], 5'd0};
                QUEUE_SIZE:   read_value = {28'd0, size[4*queue +: 4]};
                QUEUE_HEAD:   read_value = head[32*queue +: 32];
                QUEUE_SEQ:    read_value = sequence_number[32*queue +: 32];
                QUEUE_ENABLE: read_value = {31'd0, enable[queue]};
                default:      read_value = 32'd0;
            endcase
        else
            case (reg_address)
                TILE_CONTROL:  read_value = {31'd0, hold_bit};
                TILE_STATUS:   read_value = {10'd0, engine_busy};
                POLL_INTERVAL: read_value = {16'd0, interval};
                CYCLE_COUNT:   read_value = cycle_count;
                JOBS_DONE:     read_value = jobs_done;
                JOBS_FAILED:   read_value = jobs_failed;
                STATUS_LOST:   read_value = lost;
                UNITS_BUSY:    read_value = {16'd0, pipe_busy, channel_busy};
                TRACE_CONTROL: read_value = {trace_settings[31:2], 1'b0, trace_status[0]};
                TRACE_STATUS:  read_value = trace_status;
                default:       read_value = 32'd0;
            endcase
    end

    // -------------------------------------------------------------------------
    // Access, counters and queue advance
    // -------------------------------------------------------------------------
    integer q;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            reg_ack_toggle  <= 1'b0;
            reg_read_data   <= 32'd0;
            hold_bit        <= 1'b1;
            interval        <= 16'd256;
            cycle_count     <= 32'd0;
            jobs_done       <= 32'd0;
            jobs_failed     <= 32'd0;
            lost            <= 32'd0;
            trace_settings  <= 32'd0;
            enable          <= 5'd0;
            rewritten       <= 20'd0;
            base            <= 160'd0;
            size            <= 20'd0;
            head            <= 160'd0;
            sequence_number <= 160'd0;
        end else begin
            cycle_count <= cycle_count + 32'd1;
            if (status_ok)
                jobs_done <= jobs_done + 32'd1;
            if (status_failed)
                jobs_failed <= jobs_failed + 32'd1;
            if (status_lost)
                lost <= lost + 32'd1;

            for (q = 0; q < 5; q = q + 1)
                if (queue_advance[q]) begin
                    head[32*q +: 32] <= {20'd0, (head[32*q +: 12] + 12'd1) & ~(12'hfff << size[4*q +: 4])};
                    sequence_number[32*q +: 32] <= sequence_number[32*q +: 32] + 32'd1;
                end

            if (request) begin
                reg_ack_toggle <= reg_request_toggle;
                reg_read_data  <= read_value;
            end

            if (write && queue_space) begin
                for (q = 0; q < 5; q = q + 1)
                    if (queue == q[2:0]) begin
                        // Ring fields are frozen while the queue is enabled
                        if (!enable[q] && queue_field <= QUEUE_SEQ)
                            rewritten[4*q + {30'd0, queue_field[1:0]}] <= 1'b1;
                        if (!enable[q])
                            case (queue_field)
                                QUEUE_BASE: base[32*q +: 32] <= {reg_write_data[31:5], 5'd0};
                                QUEUE_SIZE: size[4*q +: 4]   <= (reg_write_data[3:0] > LARGEST_RING)
                                                                ? LARGEST_RING : reg_write_data[3:0];
                                QUEUE_HEAD: head[32*q +: 32] <= reg_write_data;
                                QUEUE_SEQ:  sequence_number[32*q +: 32] <= reg_write_data;
                                default: ;
                            endcase
                        // Enable takes only once base, size, head and sequence
                        // have been rewritten since the reset, so no slot that
                        // ran before a tile reset is polled again.
                        if (queue_field == QUEUE_ENABLE)
                            enable[q] <= reg_write_data[0] && (&rewritten[4*q +: 4]);
                    end
            end else if (write)
                case (reg_address)
                    TILE_CONTROL:  hold_bit <= reg_write_data[0];
                    POLL_INTERVAL: interval <= (reg_write_data[15:0] < SHORTEST_POLL)
                                               ? SHORTEST_POLL : reg_write_data[15:0];
                    TRACE_CONTROL: trace_settings <= {reg_write_data[31:16], 3'd0,
                                                      reg_write_data[12:4], 4'd0};
                    default: ;
                endcase
        end
    end

endmodule
