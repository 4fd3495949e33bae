// =============================================================================
// sb_column_channel.v  Column stream channel, memory to crossbar and back
// =============================================================================

module sb_column_channel (
    input  wire        clock,
    input  wire        reset,

    input  wire        config_write,
    input  wire [2:0]  config_index,
    input  wire [31:0] config_data,

    input  wire        start,
    // Name fixed by the dispatcher interface
    /* verilator lint_off SYMRSVDWORD */
    input  wire        abort,
    /* verilator lint_on SYMRSVDWORD */
    input  wire        free,
    output wire        busy,
    output wire        finished,
    output reg  [31:0] rows_written,

    output reg         mreq_valid,
    output wire        mreq_write,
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
    input  wire [63:0] write_data,
    input  wire [1:0]  write_slot_valid,
    input  wire        write_last,
    output reg         write_almost_full
);

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] READ     = 3'd1;
    localparam [2:0] WRITE    = 3'd2;
    localparam [2:0] DRAIN    = 3'd3;
    localparam [2:0] FINISHED = 3'd4;

    // Stored words plus owed beats allowed before one more read, which keeps at
    // most (512 - 4) / 4 reads outstanding.
    localparam [10:0] READ_LIMIT = 11'd504;

    // The flag is registered from the count of stored and incoming words, so
    // one more word can be sent in the cycle the count reaches the threshold.
    // Packing stores at most one word per input word, so the threshold is one
    // below the 512 entries.
    localparam [9:0] ALMOST_FULL = 10'd511;

    // -------------------------------------------------------------------------
    // Configuration words
    // -------------------------------------------------------------------------

    reg [1:0]  mode;
    reg [20:0] base_address;
    reg [23:0] word_count;
    reg [31:0] row_count;

    always @(posedge clock or posedge reset)
        if (reset) begin
            mode         <= 2'd0;
            base_address <= 21'd0;
            word_count   <= 24'd0;
            row_count    <= 32'd0;
        end else if (config_write) begin
            case (config_index)
                3'd0:    mode         <= config_data[1:0];
                3'd1:    base_address <= config_data[20:0];
                3'd2:    word_count   <= config_data[23:0];
                3'd3:    row_count    <= config_data;
                default: ;
            endcase
        end

    // -------------------------------------------------------------------------
    // Buffer
    // -------------------------------------------------------------------------

    reg  [2:0]  state;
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

    assign busy       = state != IDLE;
    assign finished   = state == FINISHED;
    assign mreq_write = mode[1];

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
    wire read_end   = read_take && words_left == 24'd1;

    assign read_valid      = state == READ && head_valid;
    assign read_data       = buffer_data[63:0];
    assign read_slot_valid = mode[0] ? 2'b11 : {rows_left > 32'd1, rows_left != 32'd0};
    assign read_last       = words_left == 24'd1;

    // -------------------------------------------------------------------------
    // Write mode
    // -------------------------------------------------------------------------

    // Input register, loaded straight from the crossbar
    reg         input_valid;
    reg  [63:0] input_data;
    reg  [1:0]  input_slot_valid;
    reg         input_last;

    reg         pending_valid;
    reg  [31:0] pending_value;
    reg         input_done;
    reg         flush_partial;
    reg  [9:0]  unclaimed;
    reg         prefetch;
    reg         beats_active;
    reg  [1:0]  beat;
    reg  [2:0]  request_words;
    reg  [2:0]  burst_words;

    wire write_take = state == WRITE && input_valid;

    // Packing: the pending value, then slot 0, then slot 1, two to a word
    wire [1:0]  slot_count   = {1'b0, input_slot_valid[0]} + {1'b0, input_slot_valid[1]};
    wire [1:0]  value_count  = slot_count + {1'b0, pending_valid};
    wire [31:0] first_slot   = input_slot_valid[0] ? input_data[31:0] : input_data[63:32];
    wire [31:0] first_value  = pending_valid ? pending_value : first_slot;
    wire [31:0] second_value = pending_valid ? first_slot : input_data[63:32];
    wire        partial_now  = state == WRITE && flush_partial && stored != 10'd512;

    // Stored never passes ALMOST_FULL + 1, so equality tests stand in for an
    // adder and comparator.
    wire        almost_full_reached = stored == ALMOST_FULL || stored == ALMOST_FULL + 10'd1 ||
                                      (input_valid && stored == ALMOST_FULL - 10'd1);

    // Bursts. Unclaimed words are stored words that no request covers yet. The
    // next request may be raised while the last beats of the current one are
    // still going out.
    wire        beat_read   = beats_active && {1'b0, beat} + 3'd1 < burst_words;
    wire        write_fetch = prefetch || beat_read;
    wire        write_raise = state == WRITE && !abort && !mreq_valid &&
                              (!beats_active || beat[1]) &&
                              (unclaimed >= 10'd4 || (input_done && !flush_partial && unclaimed != 10'd0));
    wire [2:0]  raise_words = (unclaimed >= 10'd4) ? 3'd4 : unclaimed[2:0];

    // The job ends when every stored word is covered by a granted request.
    wire        write_end   = state == WRITE && input_done && !flush_partial && unclaimed == 10'd0 &&
                              (!mreq_valid || granted);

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
        end else if (partial_now) begin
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
            state             <= IDLE;
            rows_written      <= 32'd0;
            mreq_valid        <= 1'b0;
            mreq_address      <= 21'd0;
            write_pointer     <= 10'd0;
            read_pointer      <= 10'd0;
            bursts_left       <= 23'd0;
            beats_owed        <= 10'd0;
            words_to_store    <= 24'd0;
            words_left        <= 24'd0;
            rows_left         <= 32'd0;
            head_valid        <= 1'b0;
            input_valid       <= 1'b0;
            input_data        <= 64'd0;
            input_slot_valid  <= 2'd0;
            input_last        <= 1'b0;
            write_almost_full <= 1'b1;
            pending_valid     <= 1'b0;
            pending_value     <= 32'd0;
            input_done        <= 1'b0;
            flush_partial     <= 1'b0;
            unclaimed         <= 10'd0;
            prefetch          <= 1'b0;
            beats_active      <= 1'b0;
            beat              <= 2'd0;
            request_words     <= 3'd0;
            burst_words       <= 3'd0;
        end else begin
            // Start and free
            if (state == IDLE && start && !abort) begin
                state          <= mode[1] ? WRITE : READ;
                mreq_address   <= base_address;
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
                unclaimed      <= 10'd0;
                rows_written   <= 32'd0;
            end
            if (free)
                state <= IDLE;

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

            // Read stream. Beats still owed for the last burst arrive after the
            // end and are dropped.
            if (read_fetch)
                head_valid <= 1'b1;
            else if (read_take)
                head_valid <= 1'b0;
            if (read_take) begin
                words_left <= words_left - 24'd1;
                rows_left  <= (rows_left > 32'd1) ? rows_left - 32'd2 : 32'd0;
            end
            if (read_end && !abort && !free)
                state <= FINISHED;

            // Write input register and flow control
            input_valid <= write_valid;
            if (write_valid) begin
                input_data       <= write_data;
                input_slot_valid <= write_slot_valid;
                input_last       <= write_last;
            end
            write_almost_full <= state == WRITE ? almost_full_reached : state != DRAIN;

            // Write stream packing
            if (write_take) begin
                rows_written <= rows_written + {30'd0, slot_count};
                if (value_count == 2'd3) begin
                    pending_valid <= 1'b1;
                    pending_value <= input_data[63:32];
                end else if (value_count == 2'd1) begin
                    pending_valid <= 1'b1;
                    pending_value <= first_value;
                end else begin
                    pending_valid <= 1'b0;
                end
                if (input_last) begin
                    input_done    <= 1'b1;
                    flush_partial <= value_count[0];
                end
            end else if (partial_now) begin
                pending_valid <= 1'b0;
                flush_partial <= 1'b0;
            end

            // Write bursts: beat 0 is read when the request is raised, beat k
            // goes out in grant + 1 + k. A granted burst completes whatever the
            // state, so an abort or the end of the job never cuts it short.
            if (state == WRITE)
                unclaimed <= unclaimed + {9'd0, buffer_write} - (write_raise ? {7'd0, raise_words} : 10'd0);
            prefetch <= write_raise;
            if (write_raise)
                request_words <= raise_words;
            if (granted && mreq_write) begin
                beats_active <= 1'b1;
                beat         <= 2'd0;
                burst_words  <= request_words;
            end else if (beats_active) begin
                beat <= beat + 2'd1;
                if (beat == 2'd3)
                    beats_active <= 1'b0;
            end
            if (write_end && !abort && !free)
                state <= FINISHED;

            // Abort: drop the request not yet granted, drop owed beats and
            // arriving words, and hold until freed
            if (abort && (state == READ || state == WRITE) && !free)
                state <= DRAIN;
        end
    end

`ifdef SIMULATION
    always @(posedge clock) begin
        if (mrdata_valid && beats_owed == 10'd0 && state != IDLE)
            $display("ERROR: %m read beat that was not owed at %0t", $time);
        if (mrdata_valid && state == IDLE)
            $display("ERROR: %m read beat while idle at %0t", $time);
        if (buffer_write && stored == 10'd512)
            $display("ERROR: %m buffer overflow at %0t", $time);
        if (free && (beats_active || (granted && mreq_write)))
            $display("ERROR: %m freed before the beats of a granted burst were sent at %0t", $time);
    end
`endif

endmodule
