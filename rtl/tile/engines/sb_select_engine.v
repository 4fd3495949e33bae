// =============================================================================
// sb_select_engine.v       Two-predicate selection engine
// =============================================================================

module sb_select_engine (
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

    output wire         out_valid,
    input  wire         out_ready,
    output reg  [63:0]  out_data,
    output reg  [1:0]   out_slot_valid,
    output reg          out_last
);

    localparam [7:0] STREAM_MISMATCH = 8'd8;

    localparam [3:0] OPERATOR_TRUE  = 4'd0,
                     OPERATOR_LT    = 4'd1,
                     OPERATOR_LE    = 4'd2,
                     OPERATOR_GT    = 4'd3,
                     OPERATOR_GE    = 4'd4,
                     OPERATOR_EQ    = 4'd5,
                     OPERATOR_NE    = 4'd6,
                     OPERATOR_RANGE = 4'd7;

    // -------------------------------------------------------------------------
    // Configuration words
    // -------------------------------------------------------------------------
    reg         port1_connected;
    reg  [3:0]  operator1;
    reg         operand1_is_b;
    reg  [3:0]  operator2;
    reg         operand2_is_b;
    reg         combine_or;
    reg         signed_compare;
    reg  [1:0]  output_select;
    reg  [31:0] low1;
    reg  [31:0] high1;
    reg  [31:0] low2;
    reg  [31:0] high2;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            port1_connected <= 1'b0;
            operator1       <= 4'd0;
            operand1_is_b   <= 1'b0;
            operator2       <= 4'd0;
            operand2_is_b   <= 1'b0;
            combine_or      <= 1'b0;
            signed_compare  <= 1'b0;
            output_select   <= 2'd0;
            low1            <= 32'd0;
            high1           <= 32'd0;
            low2            <= 32'd0;
            high2           <= 32'd0;
        end else if (config_write) begin
            case (config_index)
                3'd0: port1_connected <= config_data[0];
                3'd1: begin
                    operator1      <= config_data[3:0];
                    operand1_is_b  <= config_data[4];
                    operator2      <= config_data[11:8];
                    operand2_is_b  <= config_data[12];
                    combine_or     <= config_data[16];
                    signed_compare <= config_data[17];
                    output_select  <= config_data[21:20];
                end
                3'd2: low1  <= config_data;
                3'd3: high1 <= config_data;
                3'd4: low2  <= config_data;
                3'd5: high2 <= config_data;
                default: ;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Input join
    // -------------------------------------------------------------------------
    reg         running;
    reg         input_done;
    reg         output_full;
    wire        advance = !output_full || out_ready;
    wire        accept  = running && !input_done && advance;
    wire        take;
    wire        mismatch;
    wire [63:0] b_data;
    wire [1:0]  b_slot_valid;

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
        .b_data          (b_data),
        .b_slot_valid    (b_slot_valid)
    );

    // -------------------------------------------------------------------------
    // Predicate
    // -------------------------------------------------------------------------
    function predicate;
        input [3:0]  operator;
        input [31:0] value;
        input [31:0] low;
        input [31:0] high;
        input        signed_mode;
        reg   [31:0] v, k, h;
        reg          below, equal, above_high;
        begin
            // Signed order is unsigned order with the sign bit inverted
            v = {value[31] ^ signed_mode, value[30:0]};
            k = {low[31]   ^ signed_mode, low[30:0]};
            h = {high[31]  ^ signed_mode, high[30:0]};
            below      = v < k;
            equal      = v == k;
            above_high = v > h;
            case (operator)
                OPERATOR_TRUE:  predicate = 1'b1;
                OPERATOR_LT:    predicate = below;
                OPERATOR_LE:    predicate = below || equal;
                OPERATOR_GT:    predicate = !(below || equal);
                OPERATOR_GE:    predicate = !below;
                OPERATOR_EQ:    predicate = equal;
                OPERATOR_NE:    predicate = !equal;
                OPERATOR_RANGE: predicate = !below && !above_high;
                default:        predicate = 1'b0;
            endcase
        end
    endfunction

    // -------------------------------------------------------------------------
    // Input stage
    // -------------------------------------------------------------------------
    reg         stage_valid;
    reg [63:0]  stage_a;
    reg [63:0]  stage_b;
    reg [1:0]   stage_a_slot_valid;
    reg [1:0]   stage_b_slot_valid;
    reg         stage_last;
    reg [30:0]  stage_word;
    reg [30:0]  word_count;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            stage_a            <= 64'd0;
            stage_b            <= 64'd0;
            stage_a_slot_valid <= 2'b00;
            stage_b_slot_valid <= 2'b00;
            stage_last         <= 1'b0;
            stage_word         <= 31'd0;
        end else if (advance) begin
            stage_a            <= in0_data;
            stage_b            <= b_data;
            stage_a_slot_valid <= in0_slot_valid;
            stage_b_slot_valid <= b_slot_valid;
            stage_last         <= in0_last;
            stage_word         <= word_count;
        end
    end

    // -------------------------------------------------------------------------
    // Evaluation
    // -------------------------------------------------------------------------
    reg  [1:0]  selected;
    reg  [63:0] selected_data;
    reg  [31:0] operand1, operand2;
    reg         result1, result2;
    integer     slot;

    always @(*) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            operand1 = operand1_is_b ? stage_b[32*slot +: 32] : stage_a[32*slot +: 32];
            operand2 = operand2_is_b ? stage_b[32*slot +: 32] : stage_a[32*slot +: 32];
            result1  = predicate(operator1, operand1, low1, high1, signed_compare);
            result2  = predicate(operator2, operand2, low2, high2, signed_compare);
            selected[slot] = stage_a_slot_valid[slot] && stage_b_slot_valid[slot] &&
                             (combine_or ? (result1 || result2) : (result1 && result2));
        end
        case (output_select)
            2'd1:    selected_data = stage_b;
            2'd2:    selected_data = {stage_word, 1'b1, stage_word, 1'b0};
            default: selected_data = stage_a;
        endcase
    end

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            out_data       <= 64'd0;
            out_slot_valid <= 2'b00;
            out_last       <= 1'b0;
        end else if (advance) begin
            out_data       <= selected_data;
            out_slot_valid <= selected;
            out_last       <= stage_last;
        end
    end

    // The crossbar path starts at the flop, so a word already offered when
    // abort rises can still move in that cycle
    assign out_valid = output_full;

    // -------------------------------------------------------------------------
    // Job control
    // -------------------------------------------------------------------------
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            busy        <= 1'b0;
            finished    <= 1'b0;
            error       <= 8'd0;
            running     <= 1'b0;
            input_done  <= 1'b0;
            stage_valid <= 1'b0;
            output_full <= 1'b0;
            word_count  <= 31'd0;
        end else if (abort || free) begin
            running     <= 1'b0;
            input_done  <= 1'b0;
            stage_valid <= 1'b0;
            output_full <= 1'b0;
            if (free) begin
                busy     <= 1'b0;
                finished <= 1'b0;
                error    <= 8'd0;
            end
        end else if (start) begin
            busy        <= 1'b1;
            finished    <= 1'b0;
            error       <= 8'd0;
            running     <= 1'b1;
            input_done  <= 1'b0;
            stage_valid <= 1'b0;
            output_full <= 1'b0;
            word_count  <= 31'd0;
        end else if (take && mismatch) begin
            running     <= 1'b0;
            finished    <= 1'b1;
            error       <= STREAM_MISMATCH;
            stage_valid <= 1'b0;
            output_full <= 1'b0;
        end else if (output_full && out_ready && out_last) begin
            running     <= 1'b0;
            finished    <= 1'b1;
            output_full <= 1'b0;
        end else begin
            if (advance) begin
                stage_valid <= take;
                output_full <= stage_valid;
            end
            if (take) begin
                word_count <= word_count + 1'b1;
                if (in0_last)
                    input_done <= 1'b1;
            end
        end
    end

endmodule
