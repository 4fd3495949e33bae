// =============================================================================
// sb_column_channel.v  Column stream channel, memory to crossbar and back
// =============================================================================

module sb_column_channel (
    input  wire        clock,
    input  wire        reset,

    input  wire        start,
    input  wire [1:0]  mode,
    input  wire [20:0] address,
    input  wire [23:0] word_count,
    input  wire [31:0] row_count,
    // Name fixed by the dispatcher interface
    /* verilator lint_off SYMRSVDWORD */
    input  wire        abort,
    /* verilator lint_on SYMRSVDWORD */
    output wire        busy,
    output reg         done,
    output reg  [31:0] rows_written,

    output reg         mreq_valid,
    output reg         mreq_write,
    output reg  [20:0] mreq_address,
    input  wire        mreq_grant,
    output wire [63:0] mwdata,
    output wire [7:0]  mwmask,
    input  wire        mrdata_valid,
    input  wire [63:0] mrdata,

    output wire        read_valid,
    input  wire        read_ready,
    output wire [63:0] read_data,
    output wire [1:0]  read_slot_valid,
    output wire        read_last,

    input  wire        write_valid,
    output wire        write_ready,
    input  wire [63:0] write_data,
    input  wire [1:0]  write_slot_valid,
    input  wire        write_last
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] READ  = 2'd1;
    localparam [1:0] WRITE = 2'd2;
    localparam [1:0] DRAIN = 2'd3;

    // Stored words plus owed beats allowed before one more read, which keeps at
    // most (512 - 4) / 4 reads outstanding.
    localparam [10:0] READ_LIMIT  = 11'd504;
    localparam [9:0]  WRITE_LIMIT = 10'd510;

    reg  [1:0]  state;
    reg         byte_mode;
    reg  [9:0]  write_pointer;
    reg  [9:0]  read_pointer;
    wire [9:0]  stored = write_pointer - read_pointer;

    reg         buffer_write;
    reg  [71:0] buffer_word;
    wire        buffer_read;
    // Bits 65:64 hold the slot flags of a packed word, the rest are spare.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0] buffer_data;
    /* verilator lint_on UNUSEDSIGNAL */

    sb_sram_1r1w #(.WIDTH(72), .DEPTH(512)) buffer (
        .clock         (clock),
        .write_enable  (buffer_write),
        .write_address (write_pointer[8:0]),
        .write_data    (buffer_word),
        .read_enable   (buffer_read),
        .read_address  (read_pointer[8:0]),
        .read_data     (buffer_data)
    );

    assign busy = state != IDLE;

    wire granted  = mreq_valid && mreq_grant;
    wire withdraw = mreq_valid && !mreq_grant && abort && state != IDLE;

    // -------------------------------------------------------------------------
    // Read mode
    // -------------------------------------------------------------------------

    reg  [22:0] bursts_left;
    reg  [9:0]  beats_owed;
    reg  [23:0] words_to_store;
    reg  [23:0] words_left;
    reg  [31:0] rows_left;
    reg         head_valid;

    wire read_take  = read_valid && read_ready;
    wire read_fetch = state == READ && stored != 10'd0 && (!head_valid || read_take);
    wire read_raise = state == READ && !abort && !mreq_valid && bursts_left != 23'd0 &&
                      {1'b0, stored} + {1'b0, beats_owed} <= READ_LIMIT;
    wire beat_kept  = mrdata_valid && state == READ && words_to_store != 24'd0;

    assign read_valid      = state == READ && head_valid;
    assign read_data       = buffer_data[63:0];
    assign read_slot_valid = byte_mode ? 2'b11 : {rows_left > 32'd1, rows_left != 32'd0};
    assign read_last       = words_left == 24'd1;

    // -------------------------------------------------------------------------
    // Write mode
    // -------------------------------------------------------------------------

    reg         pending_valid;
    reg  [31:0] pending_value;
    reg         input_done;
    reg         flush_partial;
    reg         prefetch;
    reg         beats_active;
    reg  [1:0]  beat;
    reg  [2:0]  request_words;
    reg  [2:0]  burst_words;

    assign write_ready = (state == WRITE && !input_done && stored <= WRITE_LIMIT) || state == DRAIN;

    wire write_take = state == WRITE && write_valid && write_ready;

    // Packing: the pending value, then slot 0, then slot 1, two to a word
    wire [1:0]  slot_count   = {1'b0, write_slot_valid[0]} + {1'b0, write_slot_valid[1]};
    wire [1:0]  value_count  = slot_count + {1'b0, pending_valid};
    wire [31:0] first_slot   = write_slot_valid[0] ? write_data[31:0] : write_data[63:32];
    wire [31:0] first_value  = pending_valid ? pending_value : first_slot;
    wire [31:0] second_value = pending_valid ? first_slot : write_data[63:32];

    // Bursts: the next request may be raised while the last beats of the
    // current one are still going out
    wire       beat_read      = beats_active && {1'b0, beat} + 3'd1 < burst_words;
    wire       write_fetch    = prefetch || beat_read;
    wire [9:0] available      = stored - {9'd0, write_fetch};
    wire       write_raise    = state == WRITE && !abort && !mreq_valid &&
                                (!beats_active || beat[1]) &&
                                (available >= 10'd4 || (input_done && !flush_partial && available != 10'd0));
    wire       write_finished = state == WRITE && input_done && !flush_partial && stored == 10'd0 &&
                                !mreq_valid && !beats_active;

    assign buffer_read = read_fetch || write_fetch;
    assign mwdata      = buffer_data[63:0];
    assign mwmask      = (beats_active && {1'b0, beat} < burst_words) ?
                         {{4{buffer_data[65]}}, {4{buffer_data[64]}}} : 8'h00;

    // -------------------------------------------------------------------------
    // Buffer write data
    // -------------------------------------------------------------------------

    always @(*) begin
        buffer_write = 1'b0;
        buffer_word  = {8'd0, mrdata};
        if (state == READ) begin
            buffer_write = beat_kept;
        end else if (write_take && value_count[1]) begin
            buffer_write = 1'b1;
            buffer_word  = {6'd0, 2'b11, second_value, first_value};
        end else if (state == WRITE && flush_partial && stored != 10'd512) begin
            buffer_write = 1'b1;
            buffer_word  = {6'd0, 2'b01, 32'd0, pending_value};
        end
    end

    // -------------------------------------------------------------------------
    // Control
    // -------------------------------------------------------------------------

    wire [23:0] start_words = (word_count == 24'd0) ? 24'd1 : word_count;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            state          <= IDLE;
            byte_mode      <= 1'b0;
            done           <= 1'b0;
            rows_written   <= 32'd0;
            mreq_valid     <= 1'b0;
            mreq_write     <= 1'b0;
            mreq_address   <= 21'd0;
            write_pointer  <= 10'd0;
            read_pointer   <= 10'd0;
            bursts_left    <= 23'd0;
            beats_owed     <= 10'd0;
            words_to_store <= 24'd0;
            words_left     <= 24'd0;
            rows_left      <= 32'd0;
            head_valid     <= 1'b0;
            pending_valid  <= 1'b0;
            pending_value  <= 32'd0;
            input_done     <= 1'b0;
            flush_partial  <= 1'b0;
            prefetch       <= 1'b0;
            beats_active   <= 1'b0;
            beat           <= 2'd0;
            request_words  <= 3'd0;
            burst_words    <= 3'd0;
        end else begin
            done <= 1'b0;

            // Start
            if (state == IDLE && start && !abort) begin
                state          <= mode[1] ? WRITE : READ;
                byte_mode      <= mode[0];
                mreq_write     <= mode[1];
                mreq_address   <= address;
                write_pointer  <= 10'd0;
                read_pointer   <= 10'd0;
                bursts_left    <= {1'b0, start_words[23:2]} + {22'd0, start_words[1:0] != 2'd0};
                beats_owed     <= 10'd0;
                words_to_store <= start_words;
                words_left     <= start_words;
                rows_left      <= row_count;
                head_valid     <= 1'b0;
                pending_valid  <= 1'b0;
                input_done     <= 1'b0;
                flush_partial  <= 1'b0;
                rows_written   <= 32'd0;
            end

            // Buffer pointers
            if (buffer_write)
                write_pointer <= write_pointer + 10'd1;
            if (buffer_read)
                read_pointer <= read_pointer + 10'd1;

            // Requests
            if (granted || withdraw)
                mreq_valid <= 1'b0;
            else if (read_raise || write_raise)
                mreq_valid <= 1'b1;
            if (granted)
                mreq_address <= mreq_address + 21'd1;
            if (granted && !mreq_write)
                bursts_left <= bursts_left - 23'd1;

            // Owed read beats, released by a withdrawn request
            if (state != IDLE)
                beats_owed <= beats_owed + (read_raise ? 10'd4 : 10'd0)
                                         - (withdraw && !mreq_write ? 10'd4 : 10'd0)
                                         - {9'd0, mrdata_valid};
            if (beat_kept)
                words_to_store <= words_to_store - 24'd1;

            // Read stream
            if (read_fetch)
                head_valid <= 1'b1;
            else if (read_take)
                head_valid <= 1'b0;
            if (read_take) begin
                words_left <= words_left - 24'd1;
                rows_left  <= (rows_left > 32'd1) ? rows_left - 32'd2 : 32'd0;
            end
            if (state == READ && words_left == 24'd0 && beats_owed == 10'd0) begin
                done  <= !abort;
                state <= IDLE;
            end

            // Write stream packing
            if (write_take) begin
                rows_written <= rows_written + {30'd0, slot_count};
                if (value_count == 2'd3) begin
                    pending_valid <= 1'b1;
                    pending_value <= write_data[63:32];
                end else if (value_count == 2'd1) begin
                    pending_valid <= 1'b1;
                    pending_value <= first_value;
                end else begin
                    pending_valid <= 1'b0;
                end
                if (write_last) begin
                    input_done    <= 1'b1;
                    flush_partial <= value_count[0];
                end
            end else if (state == WRITE && flush_partial && stored != 10'd512) begin
                pending_valid <= 1'b0;
                flush_partial <= 1'b0;
            end

            // Write bursts: beat 0 is read when the request is raised, beat k
            // goes out in grant + 1 + k
            prefetch <= write_raise;
            if (write_raise)
                request_words <= (available >= 10'd4) ? 3'd4 : available[2:0];
            if (granted && mreq_write) begin
                beats_active <= 1'b1;
                beat         <= 2'd0;
                burst_words  <= request_words;
            end else if (beats_active) begin
                beat <= beat + 2'd1;
                if (beat == 2'd3)
                    beats_active <= 1'b0;
            end
            if (write_finished) begin
                done  <= !abort;
                state <= IDLE;
            end

            // Abort: drop the request not yet granted, absorb owed beats and
            // finish a granted burst before going idle
            if (abort && state != IDLE && state != DRAIN)
                state <= DRAIN;
            if (state == DRAIN && beats_owed == 10'd0 && !beats_active && !mreq_valid)
                state <= IDLE;
        end
    end

`ifdef SIMULATION
    always @(posedge clock) begin
        if (mrdata_valid && beats_owed == 10'd0 && state != IDLE)
            $display("ERROR: %m read beat that was not owed at %0t", $time);
        if (mrdata_valid && state == IDLE)
            $display("ERROR: %m read beat while idle at %0t", $time);
    end
`endif

endmodule
