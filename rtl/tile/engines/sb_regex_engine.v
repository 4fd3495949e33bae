// =============================================================================
// sb_regex_engine.v        Position-set regular-expression matcher
// =============================================================================

module sb_regex_engine (
    input  wire         clock,
    input  wire         reset,

    input  wire         config_write,
    input  wire [2:0]   config_index,
    input  wire [31:0]  config_data,

    input  wire         start,
    // The interface names this port; Verilator only renames it internally
    /* verilator lint_off SYMRSVDWORD */
    input  wire         abort,
    /* verilator lint_on SYMRSVDWORD */
    input  wire         free,
    output reg          busy,
    output reg          finished,
    output reg  [7:0]   error,

    input  wire         pattern_write,
    input  wire [8:0]   pattern_address,
    input  wire [31:0]  pattern_data,
    output reg  [31:0]  string_count,

    input  wire         in0_valid,
    output wire         in0_ready,
    input  wire [63:0]  in0_data,
    input  wire [1:0]   in0_slot_valid,
    input  wire         in0_last,

    output wire         out_valid,
    input  wire         out_ready,
    output reg  [63:0]  out_data,
    output reg  [1:0]   out_slot_valid,
    output reg          out_last
);

    // -------------------------------------------------------------------------
    // Configuration words
    // -------------------------------------------------------------------------
    // The control word and the pattern block address of word 1 are used by the
    // dispatcher and the loader, not here.
    reg  [31:0] area_length;
    reg         clear_misses;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            area_length  <= 32'd0;
            clear_misses <= 1'b0;
        end else if (config_write) begin
            case (config_index)
                3'd2: area_length  <= config_data;
                3'd3: clear_misses <= config_data[0];
                default: ;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Pattern block
    // -------------------------------------------------------------------------
    reg          anchor_start;
    reg          anchor_end;
    reg          nullable;
    reg  [31:0]  first_set;
    reg  [31:0]  final_set;

    wire         class_write  = pattern_write && (pattern_address >= 9'd40) &&
                                (pattern_address < 9'd296);
    wire         follow_write = pattern_write && (pattern_address >= 9'd8) &&
                                (pattern_address < 9'd40);
    wire [7:0]   class_index  = pattern_address[7:0] - 8'd40;
    wire [4:0]   follow_index = pattern_address[4:0] - 5'd8;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            anchor_start <= 1'b0;
            anchor_end   <= 1'b0;
            nullable     <= 1'b0;
            first_set    <= 32'd0;
            final_set    <= 32'd0;
        end else if (pattern_write) begin
            if (pattern_address == 9'd0) begin
                anchor_start <= pattern_data[8];
                anchor_end   <= pattern_data[9];
                nullable     <= pattern_data[10];
            end
            if (pattern_address == 9'd1)
                first_set <= pattern_data;
            if (pattern_address == 9'd2)
                final_set <= pattern_data;
        end
    end

    // -------------------------------------------------------------------------
    // Follow table build
    // -------------------------------------------------------------------------
    // The follow rows are parked in the upper half of the class table. The
    // positions then form eight groups of four, and each group gets a 16-entry
    // register file addressed by its four live bits, whose entry is the OR of
    // the follow rows of the positions set in the address. Each row write
    // restarts the build, which takes 160 cycles and so ends while the class
    // words are still being loaded. A start that comes earlier waits for it.
    reg          building;
    reg  [2:0]   build_group;
    reg  [4:0]   build_step;
    reg  [127:0] build_rows;

    wire         build_read    = building && (build_step < 5'd4) && !follow_write;
    wire         build_write   = building && (build_step >= 5'd4);
    wire [3:0]   build_entry   = build_step[3:0] - 4'd4;
    wire [31:0]  class_data;
    wire [31:0]  build_value   = ({32{build_entry[0]}} & build_rows[31:0])  |
                                 ({32{build_entry[1]}} & build_rows[63:32]) |
                                 ({32{build_entry[2]}} & build_rows[95:64]) |
                                 ({32{build_entry[3]}} & build_rows[127:96]);

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            building    <= 1'b0;
            build_group <= 3'd0;
            build_step  <= 5'd0;
            build_rows  <= 128'd0;
        end else if (follow_write) begin
            building    <= 1'b1;
            build_group <= 3'd0;
            build_step  <= 5'd0;
        end else if (building) begin
            if (build_step >= 5'd1 && build_step <= 5'd4)
                build_rows[32*(build_step - 5'd1) +: 32] <= class_data;

            if (build_step == 5'd19) begin
                build_step  <= 5'd0;
                build_group <= build_group + 3'd1;
                if (build_group == 3'd7)
                    building <= 1'b0;
            end else
                build_step <= build_step + 5'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Byte issue
    // -------------------------------------------------------------------------
    reg         running;
    reg         input_done;
    reg         word_valid;
    reg  [63:0] word_bytes;
    reg  [1:0]  word_slot_valid;
    reg  [2:0]  byte_index;
    reg  [31:0] remaining;
    wire        advance;

    wire [7:0]  current_byte  = word_bytes[7:0];
    wire        byte_used     = word_valid && (remaining != 32'd0) &&
                                word_slot_valid[byte_index[2]];
    wire        word_finished = (byte_index == 3'd7) || (remaining[31:1] == 31'd0);
    wire        accept        = running && !building && !input_done && advance &&
                                (!word_valid || word_finished);
    wire        take          = accept && in0_valid && !abort;

    assign in0_ready = abort || accept;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            input_done      <= 1'b0;
            word_valid      <= 1'b0;
            word_bytes      <= 64'd0;
            word_slot_valid <= 2'b00;
            byte_index      <= 3'd0;
            remaining       <= 32'd0;
        end else if (abort || free) begin
            input_done <= 1'b0;
            word_valid <= 1'b0;
        end else if (start) begin
            input_done <= 1'b0;
            word_valid <= 1'b0;
            remaining  <= area_length;
        end else if (advance) begin
            if (word_valid) begin
                word_bytes <= {8'd0, word_bytes[63:8]};
                byte_index <= byte_index + 1'b1;
                if (remaining != 32'd0)
                    remaining <= remaining - 1'b1;
                if (word_finished)
                    word_valid <= 1'b0;
            end
            if (take) begin
                word_valid      <= 1'b1;
                word_bytes      <= in0_data;
                word_slot_valid <= in0_slot_valid;
                byte_index      <= 3'd0;
                if (in0_last)
                    input_done <= 1'b1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Byte classes
    // -------------------------------------------------------------------------
    wire [31:0] byte_class = class_data;

    sb_sram_1r1w #(.WIDTH(32), .DEPTH(512)) class_table (
        .clock         (clock),
        .write_enable  (class_write || follow_write),
        .write_address (follow_write ? {4'b1000, follow_index} : {1'b0, class_index}),
        .write_data    (pattern_data),
        .read_enable   (build_read || (advance && byte_used)),
        .read_address  (building ? {4'b1000, build_group, build_step[1:0]}
                                 : {1'b0, current_byte}),
        .read_data     (class_data)
    );

    // -------------------------------------------------------------------------
    // Position set step
    // -------------------------------------------------------------------------
    reg         step_valid;
    reg         step_terminator;
    reg  [31:0] live;
    reg         at_string_start;
    reg  [23:0] string_length;
    reg         matched;
    reg  [23:0] match_end;
    reg         final_hit;
    wire [255:0] group_followers;
    reg  [31:0]  followers;
    integer      group;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : follow_group
            sb_register_file #(.WIDTH(32), .DEPTH(16)) table_entries (
                .clock         (clock),
                .write_enable  (build_write && build_group == g),
                .write_address (build_entry),
                .write_data    (build_value),
                .read_address  (live[4*g +: 4]),
                .read_data     (group_followers[32*g +: 32])
            );
        end
    endgenerate

    always @(*) begin
        followers = 32'd0;
        for (group = 0; group < 8; group = group + 1)
            followers = followers | group_followers[32*group +: 32];
    end

    wire [31:0] entry_set  = (at_string_start || !anchor_start) ? first_set : 32'd0;
    wire [31:0] next_live  = (followers | entry_set) & byte_class;
    wire        hit        = (next_live & final_set) != 32'd0;
    wire        result_now = step_valid && step_terminator;
    wire        string_hit = anchor_end ? final_hit : matched;
    wire [31:0] result     = {string_hit, 7'd0,
                              anchor_end ? (final_hit ? string_length : 24'd0) : match_end};

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            step_valid      <= 1'b0;
            step_terminator <= 1'b0;
            live            <= 32'd0;
            at_string_start <= 1'b1;
            string_length   <= 24'd0;
            matched         <= 1'b0;
            match_end       <= 24'd0;
            final_hit       <= 1'b0;
            string_count    <= 32'd0;
        end else if (abort || free) begin
            step_valid <= 1'b0;
        end else if (start || (advance && result_now)) begin
            if (start) begin
                step_valid   <= 1'b0;
                string_count <= 32'd0;
            end else begin
                step_valid      <= byte_used;
                step_terminator <= current_byte == 8'd0;
                string_count    <= string_count + 1'b1;
            end
            live            <= 32'd0;
            at_string_start <= 1'b1;
            string_length   <= 24'd0;
            matched         <= nullable;
            match_end       <= 24'd0;
            final_hit       <= nullable;
        end else if (advance) begin
            step_valid      <= byte_used;
            step_terminator <= current_byte == 8'd0;
            if (step_valid) begin
                live            <= next_live;
                at_string_start <= 1'b0;
                string_length   <= string_length + 1'b1;
                // without the start anchor a nullable pattern matches empty here too
                final_hit       <= hit || (nullable && !anchor_start);
                if (!matched && hit) begin
                    matched   <= 1'b1;
                    match_end <= string_length + 1'b1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Result pairing
    // -------------------------------------------------------------------------
    // A full pair is held back until the next result arrives, because only
    // then is it known that the pair is not the last word of the stream.
    reg  [1:0]  pair_count;
    reg  [63:0] pair_results;
    reg         output_full;
    reg         final_sent;

    wire [1:0]  pair_keep = {!clear_misses || pair_results[63],
                             !clear_misses || pair_results[31]};
    wire        output_free = !output_full || out_ready;
    wire        push_pair   = advance && result_now && (pair_count == 2'd2);
    wire        flush       = running && input_done && !word_valid && !step_valid &&
                              !final_sent && output_free;

    assign advance = !(result_now && (pair_count == 2'd2) && !output_free);

    // The crossbar path starts at the flop, so a word already offered when
    // abort rises can still move in that cycle
    assign out_valid = output_full;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            pair_count     <= 2'd0;
            pair_results   <= 64'd0;
            output_full    <= 1'b0;
            final_sent     <= 1'b0;
            out_data       <= 64'd0;
            out_slot_valid <= 2'b00;
            out_last       <= 1'b0;
        end else if (abort || free || start) begin
            pair_count  <= 2'd0;
            output_full <= 1'b0;
            final_sent  <= 1'b0;
        end else begin
            if (output_full && out_ready)
                output_full <= 1'b0;

            if (push_pair || flush) begin
                output_full    <= 1'b1;
                out_data       <= pair_results;
                out_slot_valid <= {pair_count[1], pair_count != 2'd0} & pair_keep;
                out_last       <= flush;
            end

            if (flush)
                final_sent <= 1'b1;

            if (advance && result_now) begin
                case (pair_count)
                    2'd1: begin
                        pair_results[63:32] <= result;
                        pair_count          <= 2'd2;
                    end
                    default: begin
                        pair_results[31:0] <= result;
                        pair_count         <= 2'd1;
                    end
                endcase
            end
        end
    end

    // -------------------------------------------------------------------------
    // Job control
    // -------------------------------------------------------------------------
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            busy     <= 1'b0;
            finished <= 1'b0;
            error    <= 8'd0;
            running  <= 1'b0;
        end else if (abort || free) begin
            running <= 1'b0;
            if (free) begin
                busy     <= 1'b0;
                finished <= 1'b0;
                error    <= 8'd0;
            end
        end else if (start) begin
            busy     <= 1'b1;
            finished <= 1'b0;
            error    <= 8'd0;
            running  <= 1'b1;
        end else if (output_full && out_ready && out_last) begin
            running  <= 1'b0;
            finished <= 1'b1;
        end
    end

endmodule
