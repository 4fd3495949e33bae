// =============================================================================
// sb_trace.v               Trace capture into the 6,144-entry buffer
// =============================================================================

module sb_trace (
    input  wire          clock,
    input  wire          reset,

    // Registers. Arm and stop come as pulses, so control bits 3:0 are unused.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]   control,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          arm,
    input  wire          stop,
    output wire [31:0]   status,

    // Dispatcher events
    input  wire          event_valid,
    input  wire [3:0]    event_code,
    input  wire [39:0]   event_payload,
    input  wire [3:0]    event_job,
    input  wire [7:0]    event_channels,
    input  wire          memory_job_valid,
    input  wire [2:0]    memory_job,

    // Crossbar and memory
    input  wire [15:0]   handshake_moved,
    input  wire [15:0]   handshake_stalled,
    input  wire          reply_valid,
    input  wire [20:0]   reply_address,
    input  wire [3:0]    reply_requester,
    input  wire          reply_write,

    // Read port
    input  wire          read_clock,
    input  wire [12:0]   read_address,
    output wire [71:0]   read_data
);

    localparam [3:0]  EVENT_DISPATCH  = 4'd1,
                      EVENT_JOB_END   = 4'd2,
                      EVENT_HANDSHAKE = 4'd3,
                      EVENT_MEMORY    = 4'd4,
                      EVENT_OVERFLOW  = 4'd15;
    localparam [12:0] ENTRIES = 13'd6144;

    // -------------------------------------------------------------------------
    // Inputs, registered here
    // -------------------------------------------------------------------------
    // Events come from every part of the tile, so they pass two registers,
    // one that the placer keeps by the source and one by the trace, and are
    // taken two cycles late. Arm, stop and the settings act at once, so a
    // status read after a register write sees it. An event in the two cycles
    // before a stop is therefore dropped, and a dispatch in the cycle before
    // an arm can trigger.
    reg          event_valid_p;
    reg  [3:0]   event_code_p;
    reg  [39:0]  event_payload_p;
    reg  [3:0]   event_job_p;
    reg  [7:0]   event_channels_p;
    reg          memory_job_valid_p;
    reg  [2:0]   memory_job_p;
    reg  [15:0]  handshake_moved_p;
    reg  [15:0]  handshake_stalled_p;
    reg          reply_valid_p;
    reg  [20:0]  reply_address_p;
    reg  [3:0]   reply_requester_p;
    reg          reply_write_p;

    reg          event_valid_q;
    reg  [3:0]   event_code_q;
    reg  [39:0]  event_payload_q;
    reg  [3:0]   event_job_q;
    reg  [7:0]   event_channels_q;
    reg          memory_job_valid_q;
    reg  [2:0]   memory_job_q;
    reg  [15:0]  handshake_moved_q;
    reg  [15:0]  handshake_stalled_q;
    reg          reply_valid_q;
    reg  [20:0]  reply_address_q;
    reg  [3:0]   reply_requester_q;
    reg          reply_write_q;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            event_valid_p        <= 1'd0;
            event_valid_q        <= 1'd0;
            event_code_p         <= 4'd0;
            event_code_q         <= 4'd0;
            event_payload_p      <= 40'd0;
            event_payload_q      <= 40'd0;
            event_job_p          <= 4'd0;
            event_job_q          <= 4'd0;
            event_channels_p     <= 8'd0;
            event_channels_q     <= 8'd0;
            memory_job_valid_p   <= 1'd0;
            memory_job_valid_q   <= 1'd0;
            memory_job_p         <= 3'd0;
            memory_job_q         <= 3'd0;
            handshake_moved_p    <= 16'd0;
            handshake_moved_q    <= 16'd0;
            handshake_stalled_p  <= 16'd0;
            handshake_stalled_q  <= 16'd0;
            reply_valid_p        <= 1'd0;
            reply_valid_q        <= 1'd0;
            reply_address_p      <= 21'd0;
            reply_address_q      <= 21'd0;
            reply_requester_p    <= 4'd0;
            reply_requester_q    <= 4'd0;
            reply_write_p        <= 1'd0;
            reply_write_q        <= 1'd0;
        end else begin
            event_valid_p        <= event_valid;
            event_code_p         <= event_code;
            event_payload_p      <= event_payload;
            event_job_p          <= event_job;
            event_channels_p     <= event_channels;
            memory_job_valid_p   <= memory_job_valid;
            memory_job_p         <= memory_job;
            handshake_moved_p    <= handshake_moved;
            handshake_stalled_p  <= handshake_stalled;
            reply_valid_p        <= reply_valid;
            reply_address_p      <= reply_address;
            reply_requester_p    <= reply_requester;
            reply_write_p        <= reply_write;
            event_valid_q        <= event_valid_p;
            event_code_q         <= event_code_p;
            event_payload_q      <= event_payload_p;
            event_job_q          <= event_job_p;
            event_channels_q     <= event_channels_p;
            memory_job_valid_q   <= memory_job_valid_p;
            memory_job_q         <= memory_job_p;
            handshake_moved_q    <= handshake_moved_p;
            handshake_stalled_q  <= handshake_stalled_p;
            reply_valid_q        <= reply_valid_p;
            reply_address_q      <= reply_address_p;
            reply_requester_q    <= reply_requester_p;
            reply_write_q        <= reply_write_p;
        end
    end

    // -------------------------------------------------------------------------
    // Settings
    // -------------------------------------------------------------------------
    wire        record_dispatch  = control[4];
    wire        record_handshake = control[5];
    wire        record_memory    = control[6];
    wire        traced_only      = control[7];
    wire        match_queue      = control[8];
    wire [2:0]  trigger_queue    = control[11:9];
    wire        match_tag        = control[12];
    wire [15:0] trigger_tag      = control[31:16];

    // -------------------------------------------------------------------------
    // Capture state
    // -------------------------------------------------------------------------
    reg         armed;
    reg         capturing;
    reg         stopped;
    reg         overflow_seen;
    reg  [12:0] count;
    reg  [27:0] stamp;
    reg  [2:0]  traced_job;
    reg         traced_valid;
    reg         traced_ending;
    reg  [7:0]  traced_channels;
    reg  [31:0] last_pattern;
    reg  [15:0] dropped;

    assign status = {3'd0, count, 12'd0, overflow_seen, stopped, capturing, armed};

    wire trigger = armed && !arm && !stop && event_valid_q && event_code_q == EVENT_DISPATCH
                   && (!match_queue || event_payload_q[2:0] == trigger_queue)
                   && (!match_tag || event_payload_q[18:3] == trigger_tag);
    wire active  = (capturing && !arm && !stop) || trigger;
    wire [27:0] current_stamp = trigger ? 28'd0 : stamp;

    // -------------------------------------------------------------------------
    // Events of this cycle, the pending overflow mark first
    // -------------------------------------------------------------------------
    wire [31:0] pattern = {handshake_stalled_q, handshake_moved_q};
    wire        reply_traced = (reply_requester_q < 4'd8)
                               ? traced_channels[reply_requester_q[2:0]]
                               : (traced_valid && memory_job_valid_q && memory_job_q == traced_job);

    wire [3:0]  item_valid;
    wire [43:0] item0 = {EVENT_OVERFLOW, 24'd0, dropped};
    wire [43:0] item1 = {event_code_q, event_payload_q};
    wire [43:0] item2 = {EVENT_HANDSHAKE, 8'd0, pattern};
    wire [43:0] item3 = {EVENT_MEMORY, 14'd0, reply_write_q, reply_requester_q, reply_address_q};

    assign item_valid[0] = active && (dropped != 16'd0);
    assign item_valid[1] = active && record_dispatch && event_valid_q;
    assign item_valid[2] = active && record_handshake && (pattern != last_pattern);
    assign item_valid[3] = active && record_memory && reply_valid_q && (!traced_only || reply_traced);

    // Queue position of every item among this cycle's items
    wire [2:0]  position1 = {2'd0, item_valid[0]};
    wire [2:0]  position2 = position1 + {2'd0, item_valid[1]};
    wire [2:0]  position3 = position2 + {2'd0, item_valid[2]};
    wire [2:0]  offered   = position3 + {2'd0, item_valid[3]};

    // -------------------------------------------------------------------------
    // Event queue, 16 entries in four banks of four
    // -------------------------------------------------------------------------
    // Items of one cycle land in consecutive entries, so each bank takes at
    // most one of them and needs one input multiplexer, not one per entry.
    reg  [1151:0] queue_entries;
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [4:0]  queue_count;

    wire [4:0]  free_entries = 5'd16 - queue_count;
    wire [2:0]  accepted = ({2'd0, offered} > free_entries) ? free_entries[2:0] : offered;
    wire        mark_taken = item_valid[0] && (accepted != 3'd0);

    reg  [2:0]  dropped_now;
    always @(*) begin
        dropped_now = 3'd0;
        if (item_valid[1] && position1 >= accepted) dropped_now = dropped_now + 3'd1;
        if (item_valid[2] && position2 >= accepted) dropped_now = dropped_now + 3'd1;
        if (item_valid[3] && position3 >= accepted) dropped_now = dropped_now + 3'd1;
    end

    reg  [175:0] bank_item;
    integer     bank, slot;
    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            bank_item[44*bank +: 44] = 44'd0;
            for (slot = 0; slot < 4; slot = slot + 1)
                if (((write_pointer[1:0] + slot[1:0]) == bank[1:0]) && slot < accepted) begin
                    case (slot)
                        0: bank_item[44*bank +: 44] = item_valid[0] ? item0 : item_valid[1] ? item1 :
                                                      item_valid[2] ? item2 : item3;
                        1: bank_item[44*bank +: 44] = (item_valid[1] && position1 == 3'd1) ? item1 :
                                                      (item_valid[2] && position2 == 3'd1) ? item2 : item3;
                        2: bank_item[44*bank +: 44] = (item_valid[2] && position2 == 3'd2) ? item2 : item3;
                        default: bank_item[44*bank +: 44] = item3;
                    endcase
                end
        end
    end

    wire        write_entry = (queue_count != 5'd0) && capturing && !arm && !stop;
    wire [71:0] head_entry  = queue_entries[72*read_pointer +: 72];

    // -------------------------------------------------------------------------
    // Control, stamps and queue pointers
    // -------------------------------------------------------------------------
    integer     entry;
    reg  [16:0] dropped_sum;

    always @(*) begin
        dropped_sum = {1'b0, mark_taken ? 16'd0 : dropped} + {14'd0, dropped_now};
    end

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            armed           <= 1'b0;
            capturing       <= 1'b0;
            stopped         <= 1'b0;
            overflow_seen   <= 1'b0;
            count           <= 13'd0;
            stamp           <= 28'd0;
            traced_job      <= 3'd0;
            traced_valid    <= 1'b0;
            traced_ending   <= 1'b0;
            traced_channels <= 8'd0;
            last_pattern    <= 32'd0;
            dropped         <= 16'd0;
            write_pointer   <= 4'd0;
            read_pointer    <= 4'd0;
            queue_count     <= 5'd0;
            queue_entries   <= 1152'd0;
        end else if (arm) begin
            armed           <= 1'b1;
            capturing       <= 1'b0;
            stopped         <= 1'b0;
            overflow_seen   <= 1'b0;
            count           <= 13'd0;
            traced_valid    <= 1'b0;
            traced_ending   <= 1'b0;
            traced_channels <= 8'd0;
            last_pattern    <= 32'd0;
            dropped         <= 16'd0;
            write_pointer   <= 4'd0;
            read_pointer    <= 4'd0;
            queue_count     <= 5'd0;
        end else if (stop) begin
            armed           <= 1'b0;
            capturing       <= 1'b0;
            stopped         <= 1'b1;
            traced_valid    <= 1'b0;
            traced_channels <= 8'd0;
            dropped         <= 16'd0;
            queue_count     <= 5'd0;
            read_pointer    <= write_pointer;
        end else begin
            stamp <= current_stamp + 28'd1;

            // Trigger and the traced job
            if (trigger) begin
                armed           <= 1'b0;
                capturing       <= 1'b1;
                traced_job      <= event_job_q[2:0];
                traced_valid    <= !event_job_q[3];
                traced_ending   <= 1'b0;
                traced_channels <= event_channels_q;
            end else if (event_valid_q && event_code_q == EVENT_JOB_END && traced_valid
                         && event_job_q == {1'b0, traced_job}) begin
                traced_channels <= 8'd0;
                traced_ending   <= 1'b1;
            end else if (traced_ending && !(memory_job_valid_q && memory_job_q == traced_job)) begin
                traced_valid  <= 1'b0;
                traced_ending <= 1'b0;
            end

            // Queue input
            for (entry = 0; entry < 16; entry = entry + 1)
                if ((entry[3:0] - write_pointer) < {1'b0, accepted})
                    queue_entries[72*entry +: 72] <= {bank_item[44*(entry % 4) + 40 +: 4], current_stamp,
                                                      bank_item[44*(entry % 4) +: 40]};
            write_pointer <= write_pointer + {1'b0, accepted};
            queue_count   <= queue_count + {2'd0, accepted} - {4'd0, write_entry};
            if (item_valid[2] && position2 < accepted)
                last_pattern <= pattern;
            dropped <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
            if (dropped_now != 3'd0)
                overflow_seen <= 1'b1;

            // Buffer write
            if (write_entry) begin
                read_pointer <= read_pointer + 4'd1;
                count        <= count + 13'd1;
                if (count + 13'd1 == ENTRIES) begin
                    capturing   <= 1'b0;
                    stopped     <= 1'b1;
                    queue_count <= 5'd0;
                    read_pointer <= write_pointer + {1'b0, accepted};
                    dropped     <= 16'd0;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Buffer
    // -------------------------------------------------------------------------
    sb_sram_2c #(.WIDTH(72), .DEPTH(6144)) u_buffer (
        .write_clock   (clock),
        .write_enable  (write_entry),
        .write_address (count),
        .write_data    (head_entry),
        .read_clock    (read_clock),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     (read_data)
    );

endmodule
