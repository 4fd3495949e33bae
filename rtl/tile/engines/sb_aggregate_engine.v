// =============================================================================
// sb_aggregate_engine.v    Count, sum, average, minimum and maximum
// =============================================================================

module sb_aggregate_engine (
    input  wire         clock,
    input  wire         reset,

    input  wire         config_write,
    input  wire [2:0]   config_index,
    // Reserved fields of the control word and of word 1 are not decoded
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  config_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire         start,
    // The interface names this port; Verilator only renames it internally
    /* verilator lint_off SYMRSVDWORD */
    input  wire         abort,
    /* verilator lint_on SYMRSVDWORD */
    input  wire         free,
    output reg          busy,
    output reg          finished,
    output reg  [7:0]   error,

    input  wire         in0_valid,
    output wire         in0_ready,
    input  wire [63:0]  in0_data,
    input  wire [1:0]   in0_slot_valid,
    input  wire         in0_last,

    input  wire         in1_valid,
    output wire         in1_ready,
    input  wire [63:0]  in1_data,
    input  wire [1:0]   in1_slot_valid,
    input  wire         in1_last,

    output wire         result_valid,
    input  wire         result_ready,
    output reg  [63:0]  result_data,
    output wire         result_last
);

    localparam [7:0] GROUP_RANGE     = 8'd5,
                     OVERFLOW        = 8'd6,
                     STREAM_MISMATCH = 8'd8;

    localparam [2:0] STATE_IDLE     = 3'd0,
                     STATE_CLEAR    = 3'd1,
                     STATE_RUN      = 3'd2,
                     STATE_READ     = 3'd3,
                     STATE_LOAD     = 3'd4,
                     STATE_ABSOLUTE = 3'd5,
                     STATE_DIVIDE   = 3'd6,
                     STATE_EMIT     = 3'd7;

    // Table entry: count 31:0, sum 79:32, minimum 111:80, maximum 143:112
    localparam ENTRY_WIDTH = 144;

    reg  [2:0] state;
    reg        input_done;
    reg        mismatch_pending;

    // -------------------------------------------------------------------------
    // Configuration words
    // -------------------------------------------------------------------------
    reg        port1_connected;
    reg        exchanged;
    reg  [9:0] group_count;
    reg        extremes;
    reg        unsigned_order;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            port1_connected <= 1'b0;
            exchanged       <= 1'b0;
            group_count     <= 10'd0;
            extremes        <= 1'b0;
            unsigned_order  <= 1'b0;
        end else if (config_write) begin
            case (config_index)
                3'd0: begin
                    port1_connected <= config_data[0];
                    exchanged       <= config_data[1];
                    extremes        <= config_data[2];
                    unsigned_order  <= config_data[3];
                end
                3'd1: group_count <= config_data[9:0];
                default: ;
            endcase
        end
    end

    wire grouped = group_count != 10'd0;

    // Entries in use: an ungrouped job with minimum and maximum keeps them in entry 0
    wire [9:0] table_count = {group_count[9:1], group_count[0] | !grouped};

    // Minimum and maximum take the one-value path, ungrouped jobs on entry 0
    wire single = grouped || extremes;

    // -------------------------------------------------------------------------
    // Input join
    // -------------------------------------------------------------------------
    // A word is taken when at most one row of the last one waits, because
    // that row issues in this cycle
    reg  [1:0]  pending;
    wire        accept = (state == STATE_RUN) && !input_done && (!single || pending != 2'b11);
    wire        take;
    wire        mismatch;
    wire [63:0] join_data;
    wire [1:0]  join_slot_valid;

    sb_engine_join input_join (
        .port1_connected (port1_connected),
        .abort           (abort),
        .accept          (accept),
        .in0_valid       (in0_valid),
        .in0_ready       (in0_ready),
        .in0_last        (in0_last),
        .in1_valid       (in1_valid),
        .in1_ready       (in1_ready),
        .in1_data        (in1_data),
        .in1_slot_valid  (in1_slot_valid),
        .in1_last        (in1_last),
        .take            (take),
        .mismatch        (mismatch),
        .b_data          (join_data),
        .b_slot_valid    (join_slot_valid)
    );

    wire take_word = take && !mismatch;

    // -------------------------------------------------------------------------
    // Operand exchange
    // -------------------------------------------------------------------------
    wire [63:0] value_data       = exchanged ? in1_data       : in0_data;
    wire [63:0] group_data       = exchanged ? in0_data       : join_data;
    wire [1:0]  group_slot_valid = exchanged ? in0_slot_valid : join_slot_valid;

    // The row mask needs no exchange, because it is the AND of both ports
    wire [1:0]  row_valid        = in0_slot_valid & join_slot_valid;

    // -------------------------------------------------------------------------
    // Ungrouped accumulation
    // -------------------------------------------------------------------------
    reg               pair_valid;
    reg        [63:0] pair_values;
    reg        [1:0]  pair_mask;
    reg               partial_valid;
    reg signed [32:0] partial_sum;
    reg        [1:0]  partial_count;
    reg signed [63:0] total_sum;
    reg        [31:0] total_count;

    wire signed [32:0] value0 = pair_mask[0] ? {pair_values[31], pair_values[31:0]}  : 33'sd0;
    wire signed [32:0] value1 = pair_mask[1] ? {pair_values[63], pair_values[63:32]} : 33'sd0;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            pair_valid    <= 1'b0;
            pair_values   <= 64'd0;
            pair_mask     <= 2'b00;
            partial_valid <= 1'b0;
            partial_sum   <= 33'sd0;
            partial_count <= 2'd0;
            total_sum     <= 64'sd0;
            total_count   <= 32'd0;
        end else if (abort || free || start) begin
            pair_valid    <= 1'b0;
            partial_valid <= 1'b0;
            total_sum     <= 64'sd0;
            total_count   <= 32'd0;
        end else begin
            pair_valid    <= take_word && !grouped;
            pair_values   <= value_data;
            pair_mask     <= row_valid;
            partial_valid <= pair_valid;
            partial_sum   <= value0 + value1;
            partial_count <= {1'b0, pair_mask[0]} + {1'b0, pair_mask[1]};
            if (partial_valid) begin
                total_sum   <= total_sum + {{31{partial_sum[32]}}, partial_sum};
                total_count <= total_count + {30'd0, partial_count};
            end
        end
    end

    // -------------------------------------------------------------------------
    // Grouped rows, one per cycle
    // -------------------------------------------------------------------------
    reg  [63:0] held_values;
    reg  [17:0] held_groups;
    reg  [1:0]  held_counts;
    reg  [1:0]  held_out_of_range;
    reg         add_valid;
    reg  [8:0]  add_group;

    wire        issue_slot  = !pending[0];
    wire [8:0]  issue_group = !grouped  ? 9'd0 :
                              issue_slot ? held_groups[17:9]  : held_groups[8:0];
    wire [31:0] issue_value = issue_slot ? held_values[63:32] : held_values[31:0];
    wire        issue_range = held_out_of_range[issue_slot];

    wire        same_group  = add_valid && (add_group == issue_group);
    wire        issue       = (state == STATE_RUN) && single && (pending != 2'b00);
    wire        issue_row   = issue && held_counts[issue_slot] && !issue_range;
    wire        range_error = issue && issue_range;

    function out_of_range;
        input [31:0] group;
        input [9:0]  limit;
        out_of_range = (group[31:10] != 22'd0) || (group[9:0] >= limit);
    endfunction

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            pending           <= 2'b00;
            held_values       <= 64'd0;
            held_groups       <= 18'd0;
            held_counts       <= 2'b00;
            held_out_of_range <= 2'b00;
        end else if (abort || free || start) begin
            pending <= 2'b00;
        end else if (take_word && single) begin
            pending           <= grouped ? group_slot_valid : row_valid;
            held_values       <= value_data;
            held_groups       <= {group_data[40:32], group_data[8:0]};
            held_counts       <= row_valid;
            held_out_of_range <= {out_of_range(group_data[63:32], group_count),
                                  out_of_range(group_data[31:0],  group_count)} & {2{grouped}};
        end else if (issue) begin
            pending[issue_slot] <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Group table read-modify-write
    // -------------------------------------------------------------------------
    // A row reads its entry in the issue cycle and writes it in the next. A
    // row of the group written in its issue cycle drops its read and takes the
    // entry just written from registers, because the block RAM returns
    // undefined data for a read of the address being written.
    reg  [31:0] add_value;
    reg         add_forward;
    reg         write_valid;
    reg  [31:0] written_count;
    reg  [47:0] written_sum;
    reg  [31:0] written_min;
    reg  [31:0] written_max;

    reg  [9:0]  clear_index;
    reg  [9:0]  group_index;

    wire [ENTRY_WIDTH-1:0] table_read_data;

    // The clear writes zeros through the adder, incrementer and comparators:
    // count all ones plus one, the rest 0 with a value of 0. A select on the
    // write data would cost a cell per bit behind the carry chains.
    wire        clearing   = state == STATE_CLEAR;
    wire [31:0] base_count = clearing ? 32'hffffffff : add_forward ? written_count : table_read_data[31:0];
    wire [47:0] base_sum   = clearing ? 48'd0        : add_forward ? written_sum   : table_read_data[79:32];
    wire [31:0] base_min   = clearing ? 32'd0        : add_forward ? written_min   : table_read_data[111:80];
    wire [31:0] base_max   = clearing ? 32'd0        : add_forward ? written_max   : table_read_data[143:112];
    wire [31:0] new_count  = base_count + 1'b1;
    wire [48:0] new_sum    = {base_sum[47], base_sum} + {{17{add_value[31]}}, add_value};
    wire        overflow   = add_valid && grouped && (new_sum[48] != new_sum[47]);

    // Signed order is the unsigned order with the sign bits inverted
    wire [31:0] value_key  = {add_value[31] ^ !unsigned_order, add_value[30:0]};
    wire [31:0] min_key    = {base_min[31]  ^ !unsigned_order, base_min[30:0]};
    wire [31:0] max_key    = {base_max[31]  ^ !unsigned_order, base_max[30:0]};
    wire        empty      = base_count == 32'd0;
    wire [31:0] new_min    = (empty || value_key < min_key) ? add_value : base_min;
    wire [31:0] new_max    = (empty || value_key > max_key) ? add_value : base_max;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            add_valid     <= 1'b0;
            add_group     <= 9'd0;
            add_value     <= 32'd0;
            add_forward   <= 1'b0;
            write_valid   <= 1'b0;
            written_count <= 32'd0;
            written_sum   <= 48'd0;
            written_min   <= 32'd0;
            written_max   <= 32'd0;
        end else if (abort || free || start) begin
            add_valid   <= 1'b0;
            write_valid <= 1'b0;
            add_value   <= 32'd0;
        end else begin
            add_valid     <= issue_row;
            add_group     <= issue_group;
            add_value     <= clearing ? 32'd0 : issue_value;
            add_forward   <= same_group;
            write_valid   <= add_valid;
            written_count <= new_count;
            written_sum   <= new_sum[47:0];
            written_min   <= new_min;
            written_max   <= new_max;
        end
    end

    wire       table_write   = clearing || add_valid;
    wire [8:0] write_address = clearing ? clear_index[8:0] : add_group;
    wire [ENTRY_WIDTH-1:0] table_write_data =
        {new_max, new_min, new_sum[47:0], new_count};
    wire       table_read    = (issue_row && !same_group) || (state == STATE_READ);
    wire [8:0] read_address  = (state == STATE_READ) ? group_index[8:0] : issue_group;

    sb_sram_1r1w #(.WIDTH(ENTRY_WIDTH), .DEPTH(512)) group_table (
        .clock         (clock),
        .write_enable  (table_write),
        .write_address (write_address),
        .write_data    (table_write_data),
        .read_enable   (table_read),
        .read_address  (read_address),
        .read_data     (table_read_data)
    );

    // -------------------------------------------------------------------------
    // Average, restoring division of the magnitude
    // -------------------------------------------------------------------------
    reg  [31:0] result_count;
    reg  [63:0] result_sum;
    reg  [31:0] remainder;
    reg  [31:0] quotient;
    reg         negative;
    reg  [4:0]  divide_step;
    reg  [1:0]  word_index;

    wire [63:0] magnitude  = result_sum[63] ? -result_sum : result_sum;
    wire [32:0] trial      = {remainder, quotient[31]} - {1'b0, result_count};
    wire        trial_fits = !trial[32];
    wire [31:0] average    = (result_count == 32'd0) ? 32'd0 :
                             negative ? -quotient : quotient;

    // -------------------------------------------------------------------------
    // Result stream
    // -------------------------------------------------------------------------
    wire last_group = group_index + 1'b1 == table_count;
    wire last_word  = (grouped && !extremes) ? (word_index == 2'd1) : (word_index == 2'd3);

    assign result_valid = (state == STATE_EMIT) && !abort;
    assign result_last  = last_word && (!grouped || last_group);

    // Minimum and maximum word of a group, or word 3 of an ungrouped result
    wire show_extremes = extremes && (word_index == 2'd3);

    reg [63:0] count_word;
    always @(*) begin
        if (grouped)
            count_word = word_index[1] ? 64'd0 :
                         word_index[0] ? {average, {16{result_sum[47]}}, result_sum[47:32]} :
                                         {result_sum[31:0], result_count};
        else
            case (word_index)
                2'd0:    count_word = {32'd0, result_count};
                2'd1:    count_word = result_sum;
                2'd2:    count_word = {32'd0, average};
                default: count_word = 64'd0;
            endcase
        result_data = show_extremes ? table_read_data[143:80] : count_word;
    end

    // -------------------------------------------------------------------------
    // Job control
    // -------------------------------------------------------------------------
    wire rows_in_flight = pair_valid || partial_valid || (pending != 2'b00) ||
                          add_valid || write_valid;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            state            <= STATE_IDLE;
            busy             <= 1'b0;
            finished         <= 1'b0;
            error            <= 8'd0;
            input_done       <= 1'b0;
            mismatch_pending <= 1'b0;
            clear_index      <= 10'd0;
            group_index      <= 10'd0;
            word_index       <= 2'd0;
            result_count     <= 32'd0;
            result_sum       <= 64'd0;
            remainder        <= 32'd0;
            quotient         <= 32'd0;
            negative         <= 1'b0;
            divide_step      <= 5'd0;
        end else if (abort || free) begin
            state      <= STATE_IDLE;
            input_done <= 1'b0;
            if (free) begin
                busy     <= 1'b0;
                finished <= 1'b0;
                error    <= 8'd0;
            end
        end else if (start) begin
            state            <= single ? STATE_CLEAR : STATE_RUN;
            busy             <= 1'b1;
            finished         <= 1'b0;
            error            <= 8'd0;
            input_done       <= 1'b0;
            mismatch_pending <= 1'b0;
            clear_index      <= 10'd0;
            group_index      <= 10'd0;
            word_index       <= 2'd0;
        end else begin
            case (state)
                STATE_CLEAR: begin
                    clear_index <= clear_index + 1'b1;
                    if (clear_index + 1'b1 == table_count)
                        state <= STATE_RUN;
                end

                STATE_RUN: begin
                    if (take) begin
                        if (in0_last || mismatch)
                            input_done <= 1'b1;
                        if (mismatch)
                            mismatch_pending <= 1'b1;
                    end

                    // Errors of older rows win over newer ones
                    if (overflow) begin
                        state    <= STATE_IDLE;
                        finished <= 1'b1;
                        error    <= OVERFLOW;
                    end else if (range_error) begin
                        state    <= STATE_IDLE;
                        finished <= 1'b1;
                        error    <= GROUP_RANGE;
                    end else if (input_done && !rows_in_flight) begin
                        if (mismatch_pending) begin
                            state    <= STATE_IDLE;
                            finished <= 1'b1;
                            error    <= STREAM_MISMATCH;
                        end else if (grouped) begin
                            state <= STATE_READ;
                        end else begin
                            result_count <= total_count;
                            result_sum   <= total_sum;
                            state        <= extremes ? STATE_READ : STATE_ABSOLUTE;
                        end
                    end
                end

                STATE_READ:
                    state <= STATE_LOAD;

                STATE_LOAD: begin
                    if (grouped) begin
                        result_count <= table_read_data[31:0];
                        result_sum   <= {{16{table_read_data[79]}}, table_read_data[79:32]};
                    end
                    state <= STATE_ABSOLUTE;
                end

                STATE_ABSOLUTE: begin
                    negative    <= result_sum[63];
                    remainder   <= magnitude[63:32];
                    quotient    <= magnitude[31:0];
                    divide_step <= 5'd0;
                    state       <= STATE_DIVIDE;
                end

                STATE_DIVIDE: begin
                    remainder   <= trial_fits ? trial[31:0] : {remainder[30:0], quotient[31]};
                    quotient    <= {quotient[30:0], trial_fits};
                    divide_step <= divide_step + 1'b1;
                    if (divide_step == 5'd31) begin
                        word_index <= 2'd0;
                        state      <= STATE_EMIT;
                    end
                end

                STATE_EMIT: begin
                    if (result_ready) begin
                        word_index <= word_index + 1'b1;
                        if (result_last) begin
                            state    <= STATE_IDLE;
                            finished <= 1'b1;
                        end else if (last_word) begin
                            group_index <= group_index + 1'b1;
                            state       <= STATE_READ;
                        end
                    end
                end

                default: ;
            endcase
        end
    end

endmodule
