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
    input  wire          read_enable,
    output wire [71:0]   read_data
);

    localparam [3:0]  EVENT_DISPATCH  = 4'd1,
                      EVENT_JOB_END   = 4'd2,
                      EVENT_HANDSHAKE = 4'd3,
                      EVENT_MEMORY    = 4'd4,
                      EVENT_OVERFLOW  = 4'd15;
    localparam [12:0] LAST_ENTRY = 13'd6143;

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
    reg         finishing;
    reg         overflow_seen;
    reg  [12:0] count;
    reg  [12:0] stored_count;
    reg  [27:0] stamp;
    reg  [2:0]  traced_job;
    reg         traced_valid;
    reg         traced_ending;
    reg  [7:0]  traced_channels;
    reg  [31:0] last_pattern;
    reg  [15:0] dropped;
    reg         dropped_pending;

    // An entry reaches the buffer a cycle after it leaves the queue. The
    // status counts only entries already there, and shows a stop at a full
    // buffer once its last entry is in.
    assign status = {3'd0, stored_count, 12'd0, overflow_seen, stopped && !finishing,
                     capturing || finishing, armed};

    // Arm and stop take priority over everything below, so they stay out of
    // the trigger and the queue logic.
    wire trigger = armed && event_valid_q && event_code_q == EVENT_DISPATCH
                   && (!match_queue || event_payload_q[2:0] == trigger_queue)
                   && (!match_tag || event_payload_q[18:3] == trigger_tag);
    wire active  = capturing || trigger;
    wire [27:0] current_stamp = trigger ? 28'd0 : stamp;

    // -------------------------------------------------------------------------
    // Events of this cycle, then the pending overflow mark
    // -------------------------------------------------------------------------
    // Items are offered without the trigger, which only gates the queue
    // write. A pending mark implies capture is on, because arm, stop and a
    // full buffer all clear the dropped count. The mark goes behind the
    // cycle's events, into a place they leave free. One entry leaves in every
    // cycle of capture, so a cycle's first item always finds a place and a
    // drop always has an event ahead of it, and two marks are never adjacent.
    wire [31:0] pattern = {handshake_stalled_q, handshake_moved_q};
    wire        reply_traced = (reply_requester_q < 4'd8)
                               ? traced_channels[reply_requester_q[2:0]]
                               : (traced_valid && memory_job_valid_q && memory_job_q == traced_job);

    wire [3:0]  item_valid;
    wire [43:0] item0 = {event_code_q, event_payload_q};
    wire [43:0] item1 = {EVENT_HANDSHAKE, 8'd0, pattern};
    wire [43:0] item2 = {EVENT_MEMORY, 14'd0, reply_write_q, reply_requester_q, reply_address_q};
    wire [43:0] item3 = {EVENT_OVERFLOW, 24'd0, dropped};

    assign item_valid[0] = record_dispatch && event_valid_q;
    assign item_valid[1] = record_handshake && (pattern != last_pattern);
    assign item_valid[2] = record_memory && reply_valid_q && (!traced_only || reply_traced);
    assign item_valid[3] = dropped_pending;

    // Slot of every item, and which slots are offered
    wire [1:0]  slot1 = {1'b0, item_valid[0]};
    wire [1:0]  slot2 = slot1 + {1'b0, item_valid[1]};
    wire [1:0]  slot3 = slot2 + {1'b0, item_valid[2]};

    reg  [3:0]  offered_above;
    always @(*) begin
        case (item_valid)
            4'b0000:                             offered_above = 4'b0000;
            4'b0001, 4'b0010, 4'b0100, 4'b1000:  offered_above = 4'b0001;
            4'b0111, 4'b1011, 4'b1101, 4'b1110:  offered_above = 4'b0111;
            4'b1111:                             offered_above = 4'b1111;
            default:                             offered_above = 4'b0011;
        endcase
    end

    // -------------------------------------------------------------------------
    // Event queue, 16 entries in four banks of four
    // -------------------------------------------------------------------------
    // The fill level is kept as a thermometer (bit i set while more than i
    // entries wait), so the free slots need no decoding. Items of one cycle
    // land in consecutive entries, so each bank takes at most one of them
    // and needs one input multiplexer, not one per entry.
    reg  [1151:0] queue_entries;
    reg  [15:0] filled;
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    wire [3:0]  follow_pointer = read_pointer + 4'd1;
    wire        queue_ready    = filled[0];
    wire [3:0]  slot_full      = {filled[12], filled[13], filled[14], filled[15]};

    wire        mark_taken    = active && item_valid[3] && !slot_full[slot3];
    wire        pattern_taken = active && item_valid[1] && !slot_full[slot1];
    wire [2:0]  rejected = {item_valid[2] && slot_full[slot2],
                            item_valid[1] && slot_full[slot1],
                            item_valid[0] && slot_full[0]} & {3{active}};
    wire [1:0]  dropped_now = {1'b0, rejected[0]} + {1'b0, rejected[1]} + {1'b0, rejected[2]};
    wire [3:0]  slot_taken = offered_above & ~slot_full & {4{active}};
    wire [2:0]  accepted = {2'd0, slot_taken[0]} + {2'd0, slot_taken[1]}
                           + {2'd0, slot_taken[2]} + {2'd0, slot_taken[3]};

    reg  [15:0] entry_write;
    integer     entry, slot;
    always @(*) begin
        for (entry = 0; entry < 16; entry = entry + 1) begin
            entry_write[entry] = 1'b0;
            for (slot = 0; slot < 4; slot = slot + 1)
                if (write_pointer == entry[3:0] - slot[3:0] && slot_taken[slot])
                    entry_write[entry] = 1'b1;
        end
    end

    // Fill level after this cycle's items and the entry leaving
    wire [19:0] filled_below = {filled, 4'b1111};
    reg  [15:0] filled_in;
    integer     level;
    always @(*) begin
        for (level = 0; level < 16; level = level + 1)
            filled_in[level] = filled[level]
                               | (slot_taken[0] && filled_below[level + 3])
                               | (slot_taken[1] && filled_below[level + 2])
                               | (slot_taken[2] && filled_below[level + 1])
                               | (slot_taken[3] && filled_below[level]);
    end

    reg  [175:0] bank_item;
    integer      bank;
    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1)
            bank_item[44*bank +: 44] =
                  ((item_valid[0] && write_pointer[1:0] == bank[1:0]) ? item0 : 44'd0)
                | ((item_valid[1] && write_pointer[1:0] + slot1 == bank[1:0]) ? item1 : 44'd0)
                | ((item_valid[2] && write_pointer[1:0] + slot2 == bank[1:0]) ? item2 : 44'd0)
                | ((item_valid[3] && write_pointer[1:0] + slot3 == bank[1:0]) ? item3 : 44'd0);
    end

    // The entry at the read pointer is kept in a head register of its own,
    // so the buffer write stage is loaded from a register and can sit far away.
    reg  [71:0] head;
    wire [43:0] first_item = item_valid[0] ? item0 : item_valid[1] ? item1 :
                             item_valid[2] ? item2 : item3;
    wire        write_entry = queue_ready && capturing && !arm && !stop;

    // -------------------------------------------------------------------------
    // Control, stamps and queue pointers
    // -------------------------------------------------------------------------
    reg  [16:0] dropped_sum;

    always @(*) begin
        dropped_sum = {1'b0, mark_taken ? 16'd0 : dropped} + {15'd0, dropped_now};
    end

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            armed           <= 1'b0;
            capturing       <= 1'b0;
            stopped         <= 1'b0;
            finishing       <= 1'b0;
            overflow_seen   <= 1'b0;
            count           <= 13'd0;
            stored_count    <= 13'd0;
            stamp           <= 28'd0;
            traced_job      <= 3'd0;
            traced_valid    <= 1'b0;
            traced_ending   <= 1'b0;
            traced_channels <= 8'd0;
            last_pattern    <= 32'd0;
            dropped         <= 16'd0;
            dropped_pending <= 1'b0;
            filled          <= 16'd0;
            write_pointer   <= 4'd0;
            read_pointer    <= 4'd0;
        end else if (arm) begin
            armed           <= 1'b1;
            capturing       <= 1'b0;
            stopped         <= 1'b0;
            finishing       <= 1'b0;
            overflow_seen   <= 1'b0;
            count           <= 13'd0;
            stored_count    <= 13'd0;
            traced_valid    <= 1'b0;
            traced_ending   <= 1'b0;
            traced_channels <= 8'd0;
            last_pattern    <= 32'd0;
            dropped         <= 16'd0;
            dropped_pending <= 1'b0;
            filled          <= 16'd0;
            write_pointer   <= 4'd0;
            read_pointer    <= 4'd0;
        end else if (stop) begin
            armed           <= 1'b0;
            capturing       <= 1'b0;
            stopped         <= 1'b1;
            finishing       <= 1'b0;
            stored_count    <= count;
            traced_valid    <= 1'b0;
            traced_channels <= 8'd0;
            dropped         <= 16'd0;
            dropped_pending <= 1'b0;
            filled          <= 16'd0;
            write_pointer   <= 4'd0;
            read_pointer    <= 4'd0;
        end else begin
            stamp        <= trigger ? 28'd1 : stamp + 28'd1;
            stored_count <= count;
            finishing    <= 1'b0;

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
            filled        <= write_entry ? {1'b0, filled_in[15:1]} : filled_in;
            write_pointer <= write_pointer + {1'b0, accepted};
            if (pattern_taken)
                last_pattern <= pattern;
            dropped         <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
            dropped_pending <= (dropped_pending && !mark_taken) || (rejected != 3'd0);
            if (rejected != 3'd0)
                overflow_seen <= 1'b1;

            // Queue output
            if (write_entry) begin
                read_pointer <= follow_pointer;
                count        <= count + 13'd1;
                if (count == LAST_ENTRY) begin
                    capturing       <= 1'b0;
                    stopped         <= 1'b1;
                    finishing       <= 1'b1;
                    filled          <= 16'd0;
                    write_pointer   <= 4'd0;
                    read_pointer    <= 4'd0;
                    dropped         <= 16'd0;
                    dropped_pending <= 1'b0;
                end
            end
        end
    end

    // Entries and head. Neither needs a reset or a clear, because an entry
    // counts only while it is below the fill level.
    integer     stored_entry;
    always @(posedge clock) begin
        for (stored_entry = 0; stored_entry < 16; stored_entry = stored_entry + 1)
            if (entry_write[stored_entry])
                queue_entries[72*stored_entry +: 72] <= {bank_item[44*(stored_entry % 4) + 40 +: 4],
                                                         current_stamp,
                                                         bank_item[44*(stored_entry % 4) +: 40]};

        if (write_entry && filled[1])
            head <= queue_entries[72*follow_pointer +: 72];
        else if (write_entry || !queue_ready)
            head <= {first_item[43:40], current_stamp, first_item[39:0]};
    end

    // -------------------------------------------------------------------------
    // Buffer in four groups of six block RAMs
    // -------------------------------------------------------------------------
    // Each group has its own kept copy of the write stage, which the placer
    // puts by that group, so the nets along the buffer row run from register
    // to register.
    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : buffer_group
            (* keep *) reg        write_enable;
            (* keep *) reg [12:0] write_address;
            (* keep *) reg [17:0] write_data;

            always @(posedge clock or posedge reset)
                if (reset)
                    write_enable <= 1'b0;
                else
                    write_enable <= write_entry;

            always @(posedge clock) begin
                write_address <= count;
                write_data    <= head[18*group +: 18];
            end

            sb_sram_2c #(.WIDTH(18), .DEPTH(6144)) u_buffer (
                .write_clock   (clock),
                .write_enable  (write_enable),
                .write_address (write_address),
                .write_data    (write_data),
                .read_clock    (read_clock),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .read_data     (read_data[18*group +: 18])
            );
        end
    endgenerate

endmodule
