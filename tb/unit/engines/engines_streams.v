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
