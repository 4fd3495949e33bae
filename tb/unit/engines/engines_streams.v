// =============================================================================
// engines_streams.v        Random-rate stream source and checking sink
// =============================================================================
`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Source: offers words {last, slot_valid, data} at a random rate
// -----------------------------------------------------------------------------
module engines_stream_source #(
    parameter DEPTH = 70000,
    parameter SEED  = 1
) (
    input  wire        clock,
    input  wire        enable,
    input  wire [31:0] word_count,
    input  wire [7:0]  duty,
    output reg         valid,
    input  wire        ready,
    output wire [63:0] data,
    output wire [1:0]  slot_valid,
    output wire        last,
    output reg  [31:0] taken
);

    reg [66:0] words [0:DEPTH-1];
    integer    seed = SEED;
    reg [31:0] next_taken;

    assign {last, slot_valid, data} = (taken < word_count) ? words[taken] : 67'd0;

    initial begin
        valid = 1'b0;
        taken = 32'd0;
    end

    always @(posedge clock) begin
        if (!enable) begin
            valid <= 1'b0;
            taken <= 32'd0;
        end else begin
            next_taken = taken + ((valid && ready) ? 32'd1 : 32'd0);
            taken <= next_taken;
            if (!valid || ready)
                valid <= (next_taken < word_count) && ({$random(seed)} % 100 < duty);
        end
    end

endmodule

// -----------------------------------------------------------------------------
// Sink: random ready, compares every taken word and checks that an offered
// word is held until taken
// -----------------------------------------------------------------------------
module engines_stream_sink #(
    parameter DEPTH = 70000,
    parameter SEED  = 2
) (
    input  wire        clock,
    input  wire        enable,
    input  wire        relaxed,
    input  wire [31:0] expected_count,
    input  wire [7:0]  duty,
    input  wire        valid,
    output reg         ready,
    input  wire [63:0] data,
    input  wire [1:0]  slot_valid,
    input  wire        last,
    output reg  [31:0] received,
    output reg  [31:0] errors
);

    reg  [66:0] expected [0:DEPTH-1];
    integer     seed = SEED;
    reg         offered;
    reg  [66:0] offered_word;
    reg  [66:0] want;
    reg  [63:0] mask;

    initial begin
        ready    = 1'b0;
        received = 32'd0;
        errors   = 32'd0;
        offered  = 1'b0;
    end

    always @(posedge clock) begin
        if (!enable) begin
            ready    <= 1'b0;
            received <= 32'd0;
            offered  <= 1'b0;
        end else begin
            if (valid && ready) begin
                if (received >= expected_count) begin
                    $display("%0t sink: unexpected word %0d %h", $time, received, {last, slot_valid, data});
                    errors <= errors + 1;
                end else begin
                    want = expected[received];
                    // Data of an invalid slot is unspecified
                    mask = {{32{want[65]}}, {32{want[64]}}};
                    if (want[66:64] !== {last, slot_valid} || ((want[63:0] ^ data) & mask) !== 64'd0) begin
                        $display("%0t sink: word %0d got %h want %h", $time, received,
                                 {last, slot_valid, data}, want);
                        errors <= errors + 1;
                    end
                end
                received <= received + 1;
            end

            if (offered && !relaxed && !(valid && {last, slot_valid, data} == offered_word)) begin
                $display("%0t sink: offered word withdrawn or changed", $time);
                errors <= errors + 1;
            end
            offered      <= valid && !ready;
            offered_word <= {last, slot_valid, data};
            ready        <= {$random(seed)} % 100 < duty;
        end
    end

endmodule

// -----------------------------------------------------------------------------
// Configuration bus: words in random order, noise while idle
// -----------------------------------------------------------------------------
module engines_configuration_bus #(
    parameter SEED = 9
) (
    input  wire        clock,
    output reg         config_write,
    output reg  [2:0]  config_index,
    output reg  [31:0] config_data
);

    integer    seed = SEED;
    integer    writes = 0, kept = 0;
    reg [31:0] held  [0:7];
    reg        known [0:7];
    integer    i;

    initial begin
        config_write = 1'b0;
        config_index = 3'd0;
        config_data  = 32'd0;
        for (i = 0; i < 8; i = i + 1)
            known[i] = 1'b0;
    end

    task quiet;
        begin
            config_write <= 1'b0;
            config_index <= $random(seed);
            config_data  <= $random(seed);
        end
    endtask

    // A word equal to the one already held is sometimes left out, because the
    // engine keeps every word until it is written again. The last write may be
    // left standing for the caller to end in its start cycle.
    task send;
        input [31:0]  control;
        input [223:0] stage_words;
        integer k, pick;
        reg [2:0]  order [0:7];
        reg [2:0]  swap;
        reg [31:0] value;
        begin
            for (k = 0; k < 8; k = k + 1)
                order[k] = k;
            for (k = 7; k > 0; k = k - 1) begin
                pick = {$random(seed)} % (k + 1);
                swap = order[k]; order[k] = order[pick]; order[pick] = swap;
            end
            for (k = 0; k < 8; k = k + 1) begin
                value = (order[k] == 3'd0) ? control : stage_words[32 * (order[k] - 1) +: 32];
                if (known[order[k]] && held[order[k]] == value && ($random(seed) & 1)) begin
                    kept = kept + 1;
                end else begin
                    @(posedge clock);
                    config_write <= 1'b1;
                    config_index <= order[k];
                    config_data  <= value;
                    held[order[k]]  = value;
                    known[order[k]] = 1'b1;
                    writes = writes + 1;
                    if ({$random(seed)} % 4 == 0) begin
                        @(posedge clock);
                        quiet;
                    end
                end
            end
            for (k = {$random(seed)} % 3; k > 0; k = k - 1) begin
                @(posedge clock);
                quiet;
            end
        end
    endtask

endmodule

// -----------------------------------------------------------------------------
// Registered outputs: the engine's inputs are driven 1 ns after the clock
// edge, so an output with a path from an input changes between edges
// -----------------------------------------------------------------------------
module engines_register_check #(
    parameter WIDTH = 68
) (
    input  wire             clock,
    input  wire             armed,
    input  wire [WIDTH-1:0] outputs,
    output reg  [31:0]      errors
);

    time edge_time;

    initial begin
        errors    = 32'd0;
        edge_time = 0;
    end

    always @(posedge clock)
        edge_time = $time;

    always @(outputs)
        if (armed && $time != edge_time) begin
            if (errors < 5)
                $display("%0t register check: output changed between clock edges", $time);
            errors = errors + 1;
        end

endmodule
