// =============================================================================
// sb_crossbar.v  Sparse stream crossbar with eight pipes
// =============================================================================

module sb_crossbar (
    input  wire             clock,
    input  wire             reset,

    input  wire             config_write,
    input  wire [5:0]       config_index,
    input  wire [3:0]       config_value,

    input  wire [15:0]      flush_sources,
    input  wire [35:0]      flush_ports,
    input  wire [7:0]       flush_pipes,
    input  wire [7:0]       flush_write_channels,

    input  wire [7:0]       channel_valid,
    output wire [7:0]       channel_ready,
    input  wire [8*64-1:0]  channel_data,
    input  wire [8*2-1:0]   channel_slot_valid,
    input  wire [7:0]       channel_last,

    input  wire [17:0]      engine_valid,
    output wire [17:0]      engine_ready,
    input  wire [18*64-1:0] engine_data,
    input  wire [18*2-1:0]  engine_slot_valid,
    input  wire [17:0]      engine_last,

    output wire [35:0]      port_valid,
    input  wire [35:0]      port_ready,
    output wire [36*64-1:0] port_data,
    output wire [36*2-1:0]  port_slot_valid,
    output wire [35:0]      port_last,

    output wire [7:0]       write_valid,
    input  wire [7:0]       write_ready,
    output wire [8*64-1:0]  write_data,
    output wire [8*2-1:0]   write_slot_valid,
    output wire [7:0]       write_last,

    output wire [15:0]      handshake_moved,
    output wire [15:0]      handshake_stalled
);

    `include "sb_crossbar_table.vh"

    localparam W = 67;

    genvar p, s, o, k, c;

    // -------------------------------------------------------------------------
    // Configuration registers
    // -------------------------------------------------------------------------

    wire [36*3-1:0] port_code;
    wire [8*4-1:0]  pipe_code;
    wire [8*4-1:0]  channel_code;

    generate
        for (p = 0; p < 36; p = p + 1) begin : port_select
            reg [2:0] code;
            always @(posedge clock or posedge reset)
                if (reset)
                    code <= 3'd0;
                else if (config_write && config_index == p)
                    code <= config_value[2:0];
            assign port_code[3*p +: 3] = code;
        end
        for (k = 0; k < 8; k = k + 1) begin : input_select
            reg [3:0] pipe;
            reg [3:0] channel;
            always @(posedge clock or posedge reset)
                if (reset) begin
                    pipe    <= 4'd0;
                    channel <= 4'd0;
                end else if (config_write) begin
                    if (config_index == 36 + k)
                        pipe <= config_value;
                    if (config_index == 44 + k)
                        channel <= config_value;
                end
            assign pipe_code[4*k +: 4]    = pipe;
            assign channel_code[4*k +: 4] = channel;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Select terms
    // -------------------------------------------------------------------------

    // Port term 4*p + c is set when port p uses select code c + 1. Taker term
    // 8*k + c (pipes) or 64 + 8*k + c (write channels) is set likewise.
    wire [143:0] port_term;
    wire [143:0] port_credit_term;
    wire [127:0] taker_term;
    wire [127:0] taker_credit;
    wire [127:0] taker_flush;
    wire [35:0]  port_credit;
    wire [7:0]   pipe_credit;
    wire [7:0]   channel_credit;

    generate
        for (p = 0; p < 36; p = p + 1) begin : port_terms
            for (c = 0; c < 4; c = c + 1) begin : code
                assign port_term[4*p + c]        = port_code[3*p +: 3] == c + 1;
                assign port_credit_term[4*p + c] = port_term[4*p + c] && port_credit[p];
            end
        end
        for (k = 0; k < 8; k = k + 1) begin : taker_terms
            for (c = 0; c < 8; c = c + 1) begin : code
                if (c < PIPE_FEEDER_COUNT[4*k +: 4]) begin : pipe_feeder
                    assign taker_term[8*k + c] = pipe_code[4*k +: 4] == c + 1;
                end else begin : pipe_unused
                    assign taker_term[8*k + c] = 1'b0;
                end
                if (c < CHANNEL_FEEDER_COUNT[4*k +: 4]) begin : channel_feeder
                    assign taker_term[64 + 8*k + c] = channel_code[4*k +: 4] == c + 1;
                end else begin : channel_unused
                    assign taker_term[64 + 8*k + c] = 1'b0;
                end
                assign taker_credit[8*k + c]      = pipe_credit[k];
                assign taker_credit[64 + 8*k + c] = channel_credit[k];
                assign taker_flush[8*k + c]       = flush_pipes[k];
                assign taker_flush[64 + 8*k + c]  = flush_write_channels[k];
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Sources: channel read streams and pipe heads
    // -------------------------------------------------------------------------

    wire [15:0]     source_valid;
    wire [15:0]     source_ready;
    wire [16*W-1:0] source_word;
    wire [15:0]     source_stage_valid;
    wire [16*W-1:0] source_stage_word;
    wire [7:0]      pipe_head_valid;
    wire [8*W-1:0]  pipe_head_word;

    assign source_valid  = {pipe_head_valid, channel_valid};
    assign channel_ready = source_ready[7:0];

    generate
        for (s = 0; s < 8; s = s + 1) begin : channel_pack
            assign source_word[W*s +: W] = {channel_last[s], channel_slot_valid[2*s +: 2], channel_data[64*s +: 64]};
        end
        for (s = 0; s < 16; s = s + 1) begin : source_link
            wire [143:0] readers = SOURCE_READER_MASK[144*s +: 144];
            sb_link_source #(.WIDTH(W)) link (
                .clock         (clock),
                .reset         (reset),
                .flush         (flush_sources[s]),
                .connected     (|(port_term & readers)),
                .in_valid      (source_valid[s]),
                .in_ready      (source_ready[s]),
                .in_word       (source_word[W*s +: W]),
                .credit_return (|(port_credit_term & readers)),
                .stage_valid   (source_stage_valid[s]),
                .stage_word    (source_stage_word[W*s +: W])
            );
        end
    endgenerate

    assign source_word[8*W +: 8*W] = pipe_head_word;
    assign handshake_moved         = source_valid & source_ready;
    assign handshake_stalled       = source_valid & ~source_ready;

    // -------------------------------------------------------------------------
    // Engine input ports
    // -------------------------------------------------------------------------

    // Valids are gated by the select term and words go through a plain
    // multiplexer. The stage register behind it loads only on a valid word, so a
    // source that a port does not use never changes the port's state.
    generate
        for (p = 0; p < 36; p = p + 1) begin : engine_port
            wire [3:0]     candidate_valid;
            wire [4*W-1:0] candidate_word;
            for (c = 0; c < 4; c = c + 1) begin : candidate
                localparam [3:0] SOURCE = PORT_SOURCE_TABLE[16*p + 4*c +: 4];
                assign candidate_valid[c]       = port_term[4*p + c] && source_stage_valid[SOURCE];
                assign candidate_word[W*c +: W] = source_stage_word[W*SOURCE +: W];
            end
            wire [1:0]   index    = port_code[3*p +: 2] - 2'd1;
            wire [W-1:0] low      = index[0] ? candidate_word[W +: W] : candidate_word[0 +: W];
            wire [W-1:0] high     = index[0] ? candidate_word[3*W +: W] : candidate_word[2*W +: W];
            wire [W-1:0] out_word;
            sb_link_buffer #(.WIDTH(W)) buffer (
                .clock         (clock),
                .reset         (reset),
                .flush         (flush_ports[p]),
                .in_valid      (|candidate_valid),
                .in_word       (index[1] ? high : low),
                .out_valid     (port_valid[p]),
                .out_ready     (port_ready[p]),
                .out_word      (out_word),
                .credit_return (port_credit[p])
            );
            assign port_data[64*p +: 64]     = out_word[63:0];
            assign port_slot_valid[2*p +: 2] = out_word[65:64];
            assign port_last[p]              = out_word[66];
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Engine outputs
    // -------------------------------------------------------------------------

    wire [17:0]     output_stage_valid;
    wire [18*W-1:0] output_stage_word;

    // The taker of each output is registered from the select codes, so that
    // the decode stays off the path into the stage register's enable, which
    // fans out to 67 flops. A link is therefore connected one cycle after its
    // code is written. The dispatcher starts a job's units only in a later
    // step, and it changes a code only when the link is idle or flushed.
    generate
        for (o = 0; o < 18; o = o + 1) begin : output_link
            wire [127:0] takers = OUTPUT_TAKER_MASK[128*o +: 128];
            reg  [127:0] taker_select;

            always @(posedge clock or posedge reset)
                if (reset)
                    taker_select <= 128'd0;
                else
                    taker_select <= taker_term & takers;

            sb_link_source #(.WIDTH(W)) link (
                .clock         (clock),
                .reset         (reset),
                .flush         (|(taker_flush & taker_select)),
                .connected     (|taker_select),
                .in_valid      (engine_valid[o]),
                .in_ready      (engine_ready[o]),
                .in_word       ({engine_last[o], engine_slot_valid[2*o +: 2], engine_data[64*o +: 64]}),
                .credit_return (|(taker_credit & taker_select)),
                .stage_valid   (output_stage_valid[o]),
                .stage_word    (output_stage_word[W*o +: W])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Pipes and write channels
    // -------------------------------------------------------------------------

    generate
        for (k = 0; k < 8; k = k + 1) begin : destination
            wire [7:0]     pipe_candidate_valid;
            wire [8*W-1:0] pipe_candidate_word;
            wire [7:0]     channel_candidate_valid;
            wire [8*W-1:0] channel_candidate_word;
            for (c = 0; c < 8; c = c + 1) begin : candidate
                localparam [4:0] PIPE_FEEDER    = PIPE_FEEDER_TABLE[40*k + 5*c +: 5];
                localparam [4:0] CHANNEL_FEEDER = CHANNEL_FEEDER_TABLE[40*k + 5*c +: 5];
                assign pipe_candidate_valid[c]          = taker_term[8*k + c] && output_stage_valid[PIPE_FEEDER];
                assign pipe_candidate_word[W*c +: W]    = {W{taker_term[8*k + c]}} & output_stage_word[W*PIPE_FEEDER +: W];
                assign channel_candidate_valid[c]       = taker_term[64 + 8*k + c] && output_stage_valid[CHANNEL_FEEDER];
                assign channel_candidate_word[W*c +: W] = {W{taker_term[64 + 8*k + c]}} & output_stage_word[W*CHANNEL_FEEDER +: W];
            end

            // Up to eight feeders, so an AND-OR of one-hot terms maps to fewer
            // LUTs here than a tree.
            reg [W-1:0] pipe_word;
            reg [W-1:0] channel_word;
            integer i;
            always @(*) begin
                pipe_word    = {W{1'b0}};
                channel_word = {W{1'b0}};
                for (i = 0; i < 8; i = i + 1) begin
                    pipe_word    = pipe_word | pipe_candidate_word[W*i +: W];
                    channel_word = channel_word | channel_candidate_word[W*i +: W];
                end
            end

            sb_pipe #(.WIDTH(W)) pipe (
                .clock         (clock),
                .reset         (reset),
                .flush         (flush_pipes[k]),
                .in_valid      (|pipe_candidate_valid),
                .in_word       (pipe_word),
                .credit_return (pipe_credit[k]),
                .head_valid    (pipe_head_valid[k]),
                .head_word     (pipe_head_word[W*k +: W]),
                .head_take     (source_ready[8 + k] && pipe_head_valid[k])
            );

            wire [W-1:0] out_word;
            sb_link_buffer #(.WIDTH(W)) buffer (
                .clock         (clock),
                .reset         (reset),
                .flush         (flush_write_channels[k]),
                .in_valid      (|channel_candidate_valid),
                .in_word       (channel_word),
                .out_valid     (write_valid[k]),
                .out_ready     (write_ready[k]),
                .out_word      (out_word),
                .credit_return (channel_credit[k])
            );
            assign write_data[64*k +: 64]     = out_word[63:0];
            assign write_slot_valid[2*k +: 2] = out_word[65:64];
            assign write_last[k]              = out_word[66];
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Simulation checks
    // -------------------------------------------------------------------------

`ifdef SIMULATION
    reg [15:0] source_shared;
    integer    check_source, check_term, readers_selected;
    always @(*) begin
        for (check_source = 0; check_source < 16; check_source = check_source + 1) begin
            readers_selected = 0;
            for (check_term = 0; check_term < 144; check_term = check_term + 1)
                if (port_term[check_term] && SOURCE_READER_MASK[144*check_source + check_term])
                    readers_selected = readers_selected + 1;
            source_shared[check_source] = readers_selected > 1;
        end
    end

    always @(posedge clock)
        if (|(handshake_moved & source_shared))
            $display("ERROR: %m a source read by two ports sent a word at %0t", $time);
`endif

endmodule
