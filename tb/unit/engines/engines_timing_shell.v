// =============================================================================
// engines_timing_shell.v   Registered ports for out-of-context engine timing
// =============================================================================
// Every engine port is registered here, so that paths from and to the ports
// (ready from valid, the pipeline advance from out_ready) are timed by
// nextpnr, which leaves paths from unregistered top-level ports untimed.

// -----------------------------------------------------------------------------
// Selection (KIND 0) or multiply-add (KIND 1)
// -----------------------------------------------------------------------------
module engines_timing_shell_stream #(
    parameter KIND = 0
) (
    input  wire         clock,
    input  wire         reset,
    input  wire         config_write_in,
    input  wire [2:0]   config_index_in,
    input  wire [31:0]  config_data_in,
    input  wire         start_in,
    input  wire         abort_in,
    input  wire         free_in,
    output reg          busy,
    output reg          finished,
    output reg  [7:0]   error,
    input  wire [66:0]  in0_in,
    input  wire         in0_valid_in,
    output reg          in0_ready,
    input  wire [66:0]  in1_in,
    input  wire         in1_valid_in,
    output reg          in1_ready,
    output reg  [66:0]  out,
    output reg          out_valid,
    input  wire         out_ready_in
);

    reg          config_write, start, abort, free, in0_valid, in1_valid, out_ready;
    reg  [2:0]   config_index;
    reg  [31:0]  config_data;
    reg  [66:0]  in0, in1;
    wire         busy_engine, finished_engine, in0_ready_engine, in1_ready_engine, out_valid_engine;
    wire [7:0]   error_engine;
    wire [63:0]  out_data;
    wire [1:0]   out_slot_valid;
    wire         out_last;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            config_write <= 1'b0; config_index <= 3'd0; config_data <= 32'd0;
            start <= 1'b0; abort <= 1'b0; free <= 1'b0;
            in0 <= 67'd0; in0_valid <= 1'b0; in1 <= 67'd0; in1_valid <= 1'b0; out_ready <= 1'b0;
            busy <= 1'b0; finished <= 1'b0; error <= 8'd0; in0_ready <= 1'b0; in1_ready <= 1'b0;
            out <= 67'd0; out_valid <= 1'b0;
        end else begin
            config_write <= config_write_in; config_index <= config_index_in;
            config_data <= config_data_in;
            start <= start_in; abort <= abort_in; free <= free_in;
            in0 <= in0_in; in0_valid <= in0_valid_in; in1 <= in1_in; in1_valid <= in1_valid_in;
            out_ready <= out_ready_in;
            busy <= busy_engine; finished <= finished_engine; error <= error_engine;
            in0_ready <= in0_ready_engine; in1_ready <= in1_ready_engine;
            out <= {out_last, out_slot_valid, out_data}; out_valid <= out_valid_engine;
        end
    end

    generate
        if (KIND == 0) begin : g_select
            sb_select_engine engine (
                .clock (clock), .reset (reset), .config_write (config_write),
                .config_index (config_index), .config_data (config_data), .start (start),
                .abort (abort), .free (free), .busy (busy_engine), .finished (finished_engine),
                .error (error_engine),
                .in0_valid (in0_valid), .in0_ready (in0_ready_engine), .in0_data (in0[63:0]),
                .in0_slot_valid (in0[65:64]), .in0_last (in0[66]),
                .in1_valid (in1_valid), .in1_ready (in1_ready_engine), .in1_data (in1[63:0]),
                .in1_slot_valid (in1[65:64]), .in1_last (in1[66]),
                .out_valid (out_valid_engine), .out_ready (out_ready), .out_data (out_data),
                .out_slot_valid (out_slot_valid), .out_last (out_last));
        end else begin : g_multiply_add
            sb_multiply_add_engine engine (
                .clock (clock), .reset (reset), .config_write (config_write),
                .config_index (config_index), .config_data (config_data), .start (start),
                .abort (abort), .free (free), .busy (busy_engine), .finished (finished_engine),
                .error (error_engine),
                .in0_valid (in0_valid), .in0_ready (in0_ready_engine), .in0_data (in0[63:0]),
                .in0_slot_valid (in0[65:64]), .in0_last (in0[66]),
                .in1_valid (in1_valid), .in1_ready (in1_ready_engine), .in1_data (in1[63:0]),
                .in1_slot_valid (in1[65:64]), .in1_last (in1[66]),
                .out_valid (out_valid_engine), .out_ready (out_ready), .out_data (out_data),
                .out_slot_valid (out_slot_valid), .out_last (out_last));
        end
    endgenerate

endmodule

// -----------------------------------------------------------------------------
// Aggregation
// -----------------------------------------------------------------------------
module engines_timing_shell_aggregate (
    input  wire         clock,
    input  wire         reset,
    input  wire         config_write_in,
    input  wire [2:0]   config_index_in,
    input  wire [31:0]  config_data_in,
    input  wire         start_in,
    input  wire         abort_in,
    input  wire         free_in,
    output reg          busy,
    output reg          finished,
    output reg  [7:0]   error,
    input  wire [66:0]  in0_in,
    input  wire         in0_valid_in,
    output reg          in0_ready,
    input  wire [66:0]  in1_in,
    input  wire         in1_valid_in,
    output reg          in1_ready,
    output reg  [64:0]  result,
    output reg          result_valid,
    input  wire         result_ready_in
);

    reg          config_write, start, abort, free, in0_valid, in1_valid, result_ready;
    reg  [2:0]   config_index;
    reg  [31:0]  config_data;
    reg  [66:0]  in0, in1;
    wire         busy_engine, finished_engine, in0_ready_engine, in1_ready_engine, result_valid_engine;
    wire [7:0]   error_engine;
    wire [63:0]  result_data;
    wire         result_last;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            config_write <= 1'b0; config_index <= 3'd0; config_data <= 32'd0;
            start <= 1'b0; abort <= 1'b0; free <= 1'b0;
            in0 <= 67'd0; in0_valid <= 1'b0; in1 <= 67'd0; in1_valid <= 1'b0; result_ready <= 1'b0;
            busy <= 1'b0; finished <= 1'b0; error <= 8'd0; in0_ready <= 1'b0; in1_ready <= 1'b0;
            result <= 65'd0; result_valid <= 1'b0;
        end else begin
            config_write <= config_write_in; config_index <= config_index_in;
            config_data <= config_data_in;
            start <= start_in; abort <= abort_in; free <= free_in;
            in0 <= in0_in; in0_valid <= in0_valid_in; in1 <= in1_in; in1_valid <= in1_valid_in;
            result_ready <= result_ready_in;
            busy <= busy_engine; finished <= finished_engine; error <= error_engine;
            in0_ready <= in0_ready_engine; in1_ready <= in1_ready_engine;
            result <= {result_last, result_data}; result_valid <= result_valid_engine;
        end
    end

    sb_aggregate_engine engine (
        .clock (clock), .reset (reset), .config_write (config_write),
        .config_index (config_index), .config_data (config_data), .start (start),
        .abort (abort), .free (free), .busy (busy_engine), .finished (finished_engine),
        .error (error_engine),
        .in0_valid (in0_valid), .in0_ready (in0_ready_engine), .in0_data (in0[63:0]),
        .in0_slot_valid (in0[65:64]), .in0_last (in0[66]),
        .in1_valid (in1_valid), .in1_ready (in1_ready_engine), .in1_data (in1[63:0]),
        .in1_slot_valid (in1[65:64]), .in1_last (in1[66]),
        .result_valid (result_valid_engine), .result_ready (result_ready),
        .result_data (result_data), .result_last (result_last));

endmodule

// -----------------------------------------------------------------------------
// Regular-expression matcher
// -----------------------------------------------------------------------------
module engines_timing_shell_regex (
    input  wire         clock,
    input  wire         reset,
    input  wire         config_write_in,
    input  wire [2:0]   config_index_in,
    input  wire [31:0]  config_data_in,
    input  wire         start_in,
    input  wire         abort_in,
    input  wire         free_in,
    output reg          busy,
    output reg          finished,
    output reg  [7:0]   error,
    input  wire         pattern_write_in,
    input  wire [8:0]   pattern_address_in,
    input  wire [31:0]  pattern_data_in,
    output reg  [31:0]  string_count,
    input  wire [66:0]  in0_in,
    input  wire         in0_valid_in,
    output reg          in0_ready,
    output reg  [66:0]  out,
    output reg          out_valid,
    input  wire         out_ready_in
);

    reg          config_write, start, abort, free, in0_valid, out_ready, pattern_write;
    reg  [2:0]   config_index;
    reg  [31:0]  config_data;
    reg  [66:0]  in0;
    reg  [8:0]   pattern_address;
    reg  [31:0]  pattern_data;
    wire         busy_engine, finished_engine, in0_ready_engine, out_valid_engine;
    wire [7:0]   error_engine;
    wire [31:0]  string_count_engine;
    wire [63:0]  out_data;
    wire [1:0]   out_slot_valid;
    wire         out_last;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            config_write <= 1'b0; config_index <= 3'd0; config_data <= 32'd0;
            start <= 1'b0; abort <= 1'b0; free <= 1'b0;
            pattern_write <= 1'b0; pattern_address <= 9'd0; pattern_data <= 32'd0;
            in0 <= 67'd0; in0_valid <= 1'b0; out_ready <= 1'b0;
            busy <= 1'b0; finished <= 1'b0; error <= 8'd0; string_count <= 32'd0;
            in0_ready <= 1'b0; out <= 67'd0; out_valid <= 1'b0;
        end else begin
            config_write <= config_write_in; config_index <= config_index_in;
            config_data <= config_data_in;
            start <= start_in; abort <= abort_in; free <= free_in;
            pattern_write <= pattern_write_in; pattern_address <= pattern_address_in;
            pattern_data <= pattern_data_in;
            in0 <= in0_in; in0_valid <= in0_valid_in; out_ready <= out_ready_in;
            busy <= busy_engine; finished <= finished_engine; error <= error_engine;
            string_count <= string_count_engine; in0_ready <= in0_ready_engine;
            out <= {out_last, out_slot_valid, out_data}; out_valid <= out_valid_engine;
        end
    end

    sb_regex_engine engine (
        .clock (clock), .reset (reset), .config_write (config_write),
        .config_index (config_index), .config_data (config_data), .start (start),
        .abort (abort), .free (free), .busy (busy_engine), .finished (finished_engine),
        .error (error_engine),
        .pattern_write (pattern_write), .pattern_address (pattern_address),
        .pattern_data (pattern_data), .string_count (string_count_engine),
        .in0_valid (in0_valid), .in0_ready (in0_ready_engine), .in0_data (in0[63:0]),
        .in0_slot_valid (in0[65:64]), .in0_last (in0[66]),
        .out_valid (out_valid_engine), .out_ready (out_ready), .out_data (out_data),
        .out_slot_valid (out_slot_valid), .out_last (out_last));

endmodule
