// =============================================================================
// sb_crossbar.v  Stream crossbar on port roles, with eight pipes
// =============================================================================

module sb_crossbar (
    input  wire             clock,
    input  wire             reset,

    input  wire             route_write,
    input  wire [4:0]       config_unit,
    input  wire [6:0]       config_data,

    input  wire [15:0]      flush_sources,
    input  wire [21:0]      flush_engines,
    input  wire [7:0]       flush_pipes,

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
    output wire [8*64-1:0]  write_data,
    output wire [8*2-1:0]   write_slot_valid,
    output wire [7:0]       write_last,
    input  wire [7:0]       write_almost_full,

    output wire [15:0]      handshake_moved,
    output wire [15:0]      handshake_stalled
);

    `include "sb_crossbar_table.vh"

    localparam W       = 67;
    localparam ENGINES = 22;
    localparam NONE    = 4'hf;

    // A word sent in cycle t is taken at the earliest in t + 1, and the credit
    // it frees is usable in t + 2. Two credits therefore let a source send in
    // every cycle, and a port never holds more than its two registers.
    localparam [1:0] CREDITS = 2'd2;

    genvar e, s, k;

    // -------------------------------------------------------------------------
    // Routes
    // -------------------------------------------------------------------------

    // Select bits per engine, one-hot within a port or output. Which bits and
    // sources are used depends on the connection table.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [ENGINES-1:0] port0_channel;
    wire [ENGINES-1:0] port0_pipe;
    wire [ENGINES-1:0] port1_channel;
    wire [ENGINES-1:0] port1_pipe;
    wire [ENGINES-1:0] output_pipe_a;
    wire [ENGINES-1:0] output_pipe_b;
    wire [ENGINES-1:0] output_channel;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : route
            localparam HAS_OUTPUT = e < 10 || e >= 14;
            localparam OUTPUT     = e < 10 ? e : e - 4;

            // Only the choices that the table gives are kept as flops.
            wire [6:0] usable;
            assign usable[0] = PORT0_CHANNEL[4*e +: 4] != NONE;
            assign usable[1] = PORT0_PIPE[4*e +: 4] != NONE;
            assign usable[2] = e < 14 && PORT1_CHANNEL[4*e +: 4] != NONE;
            assign usable[3] = e < 14 && PORT1_PIPE[4*e +: 4] != NONE;
            assign usable[4] = HAS_OUTPUT && OUTPUT_PIPE_A[4*OUTPUT +: 4] != NONE;
            assign usable[5] = HAS_OUTPUT && OUTPUT_PIPE_B[4*OUTPUT +: 4] != NONE;
            assign usable[6] = HAS_OUTPUT && OUTPUT_CHANNEL[4*OUTPUT +: 4] != NONE;

            wire [6:0] decoded = {config_data[6:4],
                                  config_data[3:2] == 2'd2, config_data[3:2] == 2'd1,
                                  config_data[1:0] == 2'd2, config_data[1:0] == 2'd1};

            reg [6:0] select;
            always @(posedge clock or posedge reset)
                if (reset)
                    select <= 7'd0;
                else if (flush_engines[e])
                    select <= 7'd0;
                else if (route_write && config_unit == e)
                    select <= decoded & usable;

            assign port0_channel[e]  = select[0];
            assign port0_pipe[e]     = select[1];
            assign port1_channel[e]  = select[2];
            assign port1_pipe[e]     = select[3];
            assign output_pipe_a[e]  = select[4];
            assign output_pipe_b[e]  = select[5];
            assign output_channel[e] = select[6];
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Sources: channel read streams and pipe heads
    // -------------------------------------------------------------------------

    wire [15:0]     source_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16*W-1:0] source_word;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0]     source_connected;
    wire [15:0]     source_credit;
    wire [15:0]     source_ready;
    wire [15:0]     source_send;
    wire [7:0]      pipe_head_valid;
    wire [8*W-1:0]  pipe_head_word;
    wire [35:0]     port_credit;

    assign source_valid  = {pipe_head_valid, channel_valid};
    assign channel_ready = source_ready[7:0];

    generate
        for (s = 0; s < 8; s = s + 1) begin : channel_pack
            assign source_word[W*s +: W] = {channel_last[s], channel_slot_valid[2*s +: 2], channel_data[64*s +: 64]};
        end
    endgenerate

    assign source_word[8*W +: 8*W] = pipe_head_word;

    // Readers of each source, one port at most when routes are legal. The
    // full masks are read only by the simulation checks.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16*36-1:0] source_readers;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (s = 0; s < 16; s = s + 1) begin : source_reads
            localparam [3:0] CHANNEL = s;
            localparam [3:0] PIPE    = s - 8;

            wire [35:0] readers;
            for (e = 0; e < ENGINES; e = e + 1) begin : engine
                localparam PORT0 = e < 14 ? 2*e : e + 14;

                if (s < 8 && PORT0_CHANNEL[4*e +: 4] == CHANNEL) begin : port0_channel_read
                    assign readers[PORT0] = port0_channel[e];
                end else if (s >= 8 && PORT0_PIPE[4*e +: 4] == PIPE) begin : port0_pipe_read
                    assign readers[PORT0] = port0_pipe[e];
                end else begin : port0_other
                    assign readers[PORT0] = 1'b0;
                end

                if (e < 14 && s < 8 && PORT1_CHANNEL[4*e +: 4] == CHANNEL) begin : port1_channel_read
                    assign readers[2*e + 1] = port1_channel[e];
                end else if (e < 14 && s >= 8 && PORT1_PIPE[4*e +: 4] == PIPE) begin : port1_pipe_read
                    assign readers[2*e + 1] = port1_pipe[e];
                end else if (e < 14) begin : port1_other
                    assign readers[2*e + 1] = 1'b0;
                end
            end

            assign source_readers[36*s +: 36] = readers;
            assign source_connected[s]        = |readers;
            assign source_credit[s]           = |(readers & port_credit);
        end
    endgenerate

    // Credits. A source that no port reads, or that is flushed, goes back to
    // two credits, so a credit lost with a cleared route cannot stay lost.
    generate
        for (s = 0; s < 16; s = s + 1) begin : source_credits
            reg [1:0] credits;

            assign source_ready[s] = source_connected[s] && !flush_sources[s] &&
                                     (credits != 2'd0 || source_credit[s]);
            assign source_send[s]  = source_valid[s] && source_ready[s];

            always @(posedge clock or posedge reset)
                if (reset)
                    credits <= CREDITS;
                else if (flush_sources[s] || !source_connected[s])
                    credits <= CREDITS;
                else
                    credits <= credits - {1'b0, source_send[s]} + {1'b0, source_credit[s]};

`ifdef SIMULATION
            always @(posedge clock)
                if (!flush_sources[s] && source_connected[s]) begin
                    if (source_credit[s] && !source_send[s] && credits == CREDITS)
                        $display("ERROR: %m credit overflow on source %0d at %0t", s, $time);
                    if (source_send[s] && !source_credit[s] && credits == 2'd0)
                        $display("ERROR: %m credit underflow on source %0d at %0t", s, $time);
                end
`endif
        end
    endgenerate

    assign handshake_moved   = source_send;
    assign handshake_stalled = source_valid & ~source_send;

    // -------------------------------------------------------------------------
    // Engine input ports
    // -------------------------------------------------------------------------

    // A port with two choices has a 2:1 multiplexer, a port with one choice is
    // wired straight to its source.
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engine_ports
            localparam [3:0] CHANNEL0 = PORT0_CHANNEL[4*e +: 4];
            localparam [3:0] PIPE0    = PORT0_PIPE[4*e +: 4];
            localparam       PORT0    = e < 14 ? 2*e : e + 14;

            localparam       CHANNEL_SOURCE0 = CHANNEL0 & 4'h7;
            localparam       PIPE_SOURCE0    = 8 + (PIPE0 & 4'h7);

            wire         valid0;
            wire [W-1:0] word0;
            if (CHANNEL0 != NONE && PIPE0 != NONE) begin : port0_mux
                assign valid0 = (port0_channel[e] && source_send[CHANNEL_SOURCE0]) ||
                                (port0_pipe[e] && source_send[PIPE_SOURCE0]);
                assign word0  = port0_pipe[e] ? source_word[W*PIPE_SOURCE0 +: W] : source_word[W*CHANNEL_SOURCE0 +: W];
            end else if (CHANNEL0 != NONE) begin : port0_channel_only
                assign valid0 = port0_channel[e] && source_send[CHANNEL_SOURCE0];
                assign word0  = source_word[W*CHANNEL_SOURCE0 +: W];
            end else if (PIPE0 != NONE) begin : port0_pipe_only
                assign valid0 = port0_pipe[e] && source_send[PIPE_SOURCE0];
                assign word0  = source_word[W*PIPE_SOURCE0 +: W];
            end else begin : port0_none
                assign valid0 = 1'b0;
                assign word0  = {W{1'b0}};
            end

            wire [W-1:0] out0;
            sb_crossbar_port #(.WIDTH(W)) port0 (
                .clock         (clock),
                .reset         (reset),
                .flush         (flush_engines[e]),
                .in_valid      (valid0),
                .in_word       (word0),
                .out_valid     (port_valid[PORT0]),
                .out_ready     (port_ready[PORT0]),
                .out_word      (out0),
                .credit_return (port_credit[PORT0])
            );
            assign port_data[64*PORT0 +: 64]     = out0[63:0];
            assign port_slot_valid[2*PORT0 +: 2] = out0[65:64];
            assign port_last[PORT0]              = out0[66];

            if (e < 14) begin : second_port
                localparam [3:0] CHANNEL1 = PORT1_CHANNEL[4*e +: 4];
                localparam [3:0] PIPE1    = PORT1_PIPE[4*e +: 4];

                localparam       CHANNEL_SOURCE1 = CHANNEL1 & 4'h7;
                localparam       PIPE_SOURCE1    = 8 + (PIPE1 & 4'h7);

                wire         valid1;
                wire [W-1:0] word1;
                if (CHANNEL1 != NONE && PIPE1 != NONE) begin : port1_mux
                    assign valid1 = (port1_channel[e] && source_send[CHANNEL_SOURCE1]) ||
                                    (port1_pipe[e] && source_send[PIPE_SOURCE1]);
                    assign word1  = port1_pipe[e] ? source_word[W*PIPE_SOURCE1 +: W] : source_word[W*CHANNEL_SOURCE1 +: W];
                end else if (CHANNEL1 != NONE) begin : port1_channel_only
                    assign valid1 = port1_channel[e] && source_send[CHANNEL_SOURCE1];
                    assign word1  = source_word[W*CHANNEL_SOURCE1 +: W];
                end else if (PIPE1 != NONE) begin : port1_pipe_only
                    assign valid1 = port1_pipe[e] && source_send[PIPE_SOURCE1];
                    assign word1  = source_word[W*PIPE_SOURCE1 +: W];
                end else begin : port1_none
                    assign valid1 = 1'b0;
                    assign word1  = {W{1'b0}};
                end

                wire [W-1:0] out1;
                sb_crossbar_port #(.WIDTH(W)) port1 (
                    .clock         (clock),
                    .reset         (reset),
                    .flush         (flush_engines[e]),
                    .in_valid      (valid1),
                    .in_word       (word1),
                    .out_valid     (port_valid[2*e + 1]),
                    .out_ready     (port_ready[2*e + 1]),
                    .out_word      (out1),
                    .credit_return (port_credit[2*e + 1])
                );
                assign port_data[64*(2*e + 1) +: 64]     = out1[63:0];
                assign port_slot_valid[2*(2*e + 1) +: 2] = out1[65:64];
                assign port_last[2*e + 1]                = out1[66];
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Engine outputs
    // -------------------------------------------------------------------------

    wire [7:0] pipe_almost_full;

    // Output o belongs to engine o (selection, multiply-add) or o + 4 (matchers).
    wire [17:0] feeds_pipe_a  = {output_pipe_a[21:14], output_pipe_a[9:0]};
    wire [17:0] feeds_pipe_b  = {output_pipe_b[21:14], output_pipe_b[9:0]};
    wire [17:0] feeds_channel = {output_channel[21:14], output_channel[9:0]};

    generate
        for (s = 0; s < 18; s = s + 1) begin : output_ready
            localparam [3:0] PIPE_A  = OUTPUT_PIPE_A[4*s +: 4];
            localparam [3:0] PIPE_B  = OUTPUT_PIPE_B[4*s +: 4];
            localparam [3:0] CHANNEL = OUTPUT_CHANNEL[4*s +: 4];

            assign engine_ready[s] = (PIPE_A != NONE && feeds_pipe_a[s] && !pipe_almost_full[PIPE_A[2:0]]) ||
                                     (PIPE_B != NONE && feeds_pipe_b[s] && !pipe_almost_full[PIPE_B[2:0]]) ||
                                     (CHANNEL != NONE && feeds_channel[s] && !write_almost_full[CHANNEL[2:0]]);
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Pipes and write channels
    // -------------------------------------------------------------------------

    // Feeders of each destination, from the one-hot output selects
    wire [8*18-1:0] pipe_feeders;
    wire [8*18-1:0] channel_feeders;

    generate
        for (k = 0; k < 8; k = k + 1) begin : destination_feeders
            localparam [3:0] DESTINATION = k;

            for (s = 0; s < 18; s = s + 1) begin : feeder
                assign pipe_feeders[18*k + s] =
                    (OUTPUT_PIPE_A[4*s +: 4] == DESTINATION && feeds_pipe_a[s]) ||
                    (OUTPUT_PIPE_B[4*s +: 4] == DESTINATION && feeds_pipe_b[s]);
                assign channel_feeders[18*k + s] = OUTPUT_CHANNEL[4*s +: 4] == DESTINATION && feeds_channel[s];
            end
        end
    endgenerate

    generate
        for (k = 0; k < 8; k = k + 1) begin : destinations
            wire [17:0] pipe_select    = pipe_feeders[18*k +: 18];
            wire [17:0] channel_select = channel_feeders[18*k +: 18];

            // AND-OR of the selected engine output words
            reg [W-1:0] pipe_word;
            reg [W-1:0] channel_word;
            integer     i;
            always @(*) begin
                pipe_word    = {W{1'b0}};
                channel_word = {W{1'b0}};
                for (i = 0; i < 18; i = i + 1) begin
                    pipe_word    = pipe_word | ({W{pipe_select[i]}} &
                                   {engine_last[i], engine_slot_valid[2*i +: 2], engine_data[64*i +: 64]});
                    channel_word = channel_word | ({W{channel_select[i]}} &
                                   {engine_last[i], engine_slot_valid[2*i +: 2], engine_data[64*i +: 64]});
                end
            end

            sb_pipe #(.WIDTH(W)) pipe (
                .clock       (clock),
                .reset       (reset),
                .flush       (flush_pipes[k]),
                .in_valid    (|(pipe_select & engine_valid) && !pipe_almost_full[k]),
                .in_word     (pipe_word),
                .almost_full (pipe_almost_full[k]),
                .head_valid  (pipe_head_valid[k]),
                .head_word   (pipe_head_word[W*k +: W]),
                .head_take   (source_send[8 + k])
            );

            assign write_valid[k]             = |(channel_select & engine_valid) && !write_almost_full[k];
            assign write_data[64*k +: 64]     = channel_word[63:0];
            assign write_slot_valid[2*k +: 2] = channel_word[65:64];
            assign write_last[k]              = channel_word[66];
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Simulation checks
    // -------------------------------------------------------------------------

`ifdef SIMULATION
    integer check;

    // A mask with more than one bit set is a shared source or destination.
    always @(posedge clock) begin
        for (check = 0; check < 16; check = check + 1)
            if (source_send[check] && (source_readers[36*check +: 36] & (source_readers[36*check +: 36] - 36'd1)) != 36'd0)
                $display("ERROR: %m source %0d read by two ports sent a word at %0t", check, $time);
        for (check = 0; check < 8; check = check + 1) begin
            if (|(pipe_feeders[18*check +: 18] & engine_valid & engine_ready) &&
                (pipe_feeders[18*check +: 18] & (pipe_feeders[18*check +: 18] - 18'd1)) != 18'd0)
                $display("ERROR: %m pipe %0d fed by two outputs took a word at %0t", check, $time);
            if (|(channel_feeders[18*check +: 18] & engine_valid & engine_ready) &&
                (channel_feeders[18*check +: 18] & (channel_feeders[18*check +: 18] - 18'd1)) != 18'd0)
                $display("ERROR: %m write channel %0d fed by two outputs took a word at %0t", check, $time);
        end
    end
`endif

endmodule
