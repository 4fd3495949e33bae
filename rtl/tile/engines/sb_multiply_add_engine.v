// =============================================================================
// sb_multiply_add_engine.v Saturating multiply-add engine, two slots
// =============================================================================

module sb_multiply_add_engine (
    input  wire         clock,
    input  wire         reset,

    input  wire         config_write,
    input  wire [2:0]   config_index,
    // Reserved fields of the control word and of word 4 are not decoded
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
    localparam       DEPTH           = 7;

    // -------------------------------------------------------------------------
    // Configuration words
    // -------------------------------------------------------------------------
    reg               port1_connected;
    reg signed [31:0] coefficient_a;
    reg signed [31:0] coefficient_b;
    reg signed [31:0] constant_c;
    reg        [5:0]  shift;
    // Bit j marks bit 31 + j of the sum as one that stays above bit 31 after
    // the shift. The result saturates when a marked bit differs from the sign.
    reg        [33:0] high_mask;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            port1_connected <= 1'b0;
            coefficient_a   <= 32'sd0;
            coefficient_b   <= 32'sd0;
            constant_c      <= 32'sd0;
            shift           <= 6'd0;
            high_mask       <= {34{1'b1}};
        end else if (config_write) begin
            case (config_index)
                3'd0: port1_connected <= config_data[0];
                3'd1: coefficient_a   <= config_data;
                3'd2: coefficient_b   <= config_data;
                3'd3: constant_c      <= config_data;
                3'd4: begin
                    shift     <= config_data[5:0];
                    high_mask <= {34{1'b1}} << config_data[5:0];
                end
                default: ;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Input join
    // -------------------------------------------------------------------------
    reg  [DEPTH-1:0] stage_valid;
    reg              running;
    reg              input_done;
    wire             output_full = stage_valid[DEPTH-1];
    wire             advance     = !output_full || out_ready;
    wire             accept      = running && !input_done && advance;
    wire             take;
    wire             mismatch;
    wire [63:0]      b_data;
    wire [1:0]       b_slot_valid;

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
    // Datapath, every stage moves on advance
    // -------------------------------------------------------------------------
    reg  signed [31:0]  x0, x1, y0, y1;
    wire        [255:0] products;
    wire signed [63:0]  product_ax0 = products[63:0];
    wire signed [63:0]  product_by0 = products[127:64];
    wire signed [63:0]  product_ax1 = products[191:128];
    wire signed [63:0]  product_by1 = products[255:192];
    reg  signed [64:0]  pair_sum0, pair_sum1;
    reg  signed [65:0]  total0, total1;
    reg         [31:0]  shifted0, shifted1;
    reg                 fits0, fits1;
    reg                 negative0, negative1;
    reg [2*DEPTH-3:0]   slot_valid_line;
    reg [DEPTH-2:0]     last_line;

    // Only the low 32 bits are formed, largest step first, so that every stage
    // is just as wide as the bits the later stages still need
    function [31:0] shift_low;
        input [65:0] value;
        input [5:0]  amount;
        reg   [94:0] level;
        begin
            level = {{29{value[65]}}, value};
            if (amount[5]) level = {{32{value[65]}}, level[94:32]};
            if (amount[4]) level = {{16{value[65]}}, level[94:16]};
            if (amount[3]) level = {{8{value[65]}},  level[94:8]};
            if (amount[2]) level = {{4{value[65]}},  level[94:4]};
            if (amount[1]) level = {{2{value[65]}},  level[94:2]};
            if (amount[0]) level = {value[65],       level[94:1]};
            shift_low = level[31:0];
        end
    endfunction

    function fits;
        input [34:0] high;
        input [33:0] mask;
        fits = ((high[33:0] ^ {34{high[34]}}) & mask) == 34'd0;
    endfunction

    function [31:0] saturate;
        input [31:0] value;
        input        in_range;
        input        negative;
        saturate = in_range ? value : negative ? 32'h8000_0000 : 32'h7fff_ffff;
    endfunction

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            x0              <= 32'sd0;
            x1              <= 32'sd0;
            y0              <= 32'sd0;
            y1              <= 32'sd0;
            pair_sum0       <= 65'sd0;
            pair_sum1       <= 65'sd0;
            total0          <= 66'sd0;
            total1          <= 66'sd0;
            shifted0        <= 32'd0;
            shifted1        <= 32'd0;
            fits0           <= 1'b0;
            fits1           <= 1'b0;
            negative0       <= 1'b0;
            negative1       <= 1'b0;
            out_data        <= 64'd0;
            out_slot_valid  <= 2'b00;
            out_last        <= 1'b0;
            slot_valid_line <= {(2*DEPTH-2){1'b0}};
            last_line       <= {(DEPTH-1){1'b0}};
        end else if (advance) begin
            // operands
            x0 <= in0_data[31:0];
            x1 <= in0_data[63:32];
            y0 <= b_data[31:0];
            y1 <= b_data[63:32];

            // sums
            pair_sum0 <= product_ax0 + product_by0;
            pair_sum1 <= product_ax1 + product_by1;
            total0    <= {pair_sum0[64], pair_sum0} + {{34{constant_c[31]}}, constant_c};
            total1    <= {pair_sum1[64], pair_sum1} + {{34{constant_c[31]}}, constant_c};

            // shift and saturate
            shifted0  <= shift_low(total0, shift);
            shifted1  <= shift_low(total1, shift);
            fits0     <= fits(total0[65:31], high_mask);
            fits1     <= fits(total1[65:31], high_mask);
            negative0 <= total0[65];
            negative1 <= total1[65];
            out_data  <= {saturate(shifted1, fits1, negative1),
                          saturate(shifted0, fits0, negative0)};

            // flags
            slot_valid_line <= {slot_valid_line[2*DEPTH-5:0], in0_slot_valid & b_slot_valid};
            last_line       <= {last_line[DEPTH-3:0], in0_last};
            out_slot_valid  <= slot_valid_line[2*DEPTH-3 -: 2];
            out_last        <= last_line[DEPTH-2];
        end
    end

    // The crossbar path starts at the flop, so a word already offered when
    // abort rises can still move in that cycle
    assign out_valid = output_full;

    // -------------------------------------------------------------------------
    // Products, two stages
    // -------------------------------------------------------------------------
    // Each operand is split into a signed high half and a zero-extended low
    // half, so that every partial product fits one 18 x 18 signed multiplier.
    // The partial products are registered at the multiplier outputs and added
    // in the next stage, because the four multipliers of a product are placed
    // far apart.
    wire [127:0] coefficients = {coefficient_b, coefficient_a, coefficient_b, coefficient_a};
    wire [127:0] operands     = {y1, x1, y0, x0};

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_product
            wire signed [15:0] coefficient_high = coefficients[32*p+16 +: 16];
            wire signed [16:0] coefficient_low  = {1'b0, coefficients[32*p +: 16]};
            wire signed [15:0] operand_high     = operands[32*p+16 +: 16];
            wire signed [16:0] operand_low      = {1'b0, operands[32*p +: 16]};
            reg  signed [31:0] high_high, high_low, low_high;
            reg         [31:0] low_low;
            reg         [63:0] product;
            wire        [32:0] middle = {high_low[31], high_low} + {low_high[31], low_high};

            always @(posedge clock or posedge reset) begin
                if (reset) begin
                    high_high <= 32'sd0;
                    high_low  <= 32'sd0;
                    low_high  <= 32'sd0;
                    low_low   <= 32'd0;
                    product   <= 64'd0;
                end else if (advance) begin
                    // partial products
                    high_high <= coefficient_high * operand_high;
                    high_low  <= coefficient_high * operand_low;
                    low_high  <= coefficient_low  * operand_high;
                    low_low   <= coefficient_low  * operand_low;

                    // product
                    product <= {{high_high, low_low[31:16]} + {{15{middle[32]}}, middle},
                                low_low[15:0]};
                end
            end

            assign products[64*p +: 64] = product;
        end
    endgenerate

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
            stage_valid <= {DEPTH{1'b0}};
        end else if (abort || free) begin
            running     <= 1'b0;
            input_done  <= 1'b0;
            stage_valid <= {DEPTH{1'b0}};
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
            stage_valid <= {DEPTH{1'b0}};
        end else if (take && mismatch) begin
            running     <= 1'b0;
            finished    <= 1'b1;
            error       <= STREAM_MISMATCH;
            stage_valid <= {DEPTH{1'b0}};
        end else if (output_full && out_ready && out_last) begin
            running     <= 1'b0;
            finished    <= 1'b1;
            stage_valid <= {DEPTH{1'b0}};
        end else begin
            if (advance)
                stage_valid <= {stage_valid[DEPTH-2:0], take};
            if (take && in0_last)
                input_done <= 1'b1;
        end
    end

endmodule
