// =============================================================================
// sb_dispatch_placer.v     Depth-first stage placement, one engine a cycle
// =============================================================================

module sb_dispatch_placer #(
    parameter REGEX_ENGINES = 8
) (
    input  wire         clock,
    input  wire         reset,

    input  wire         start,
    input  wire         idle_tile,
    input  wire [1:0]   last_stage,
    input  wire [7:0]   stage_kinds,
    input  wire [3:0]   port0_stage,
    input  wire [7:0]   port0_index,
    input  wire [7:0]   port1_mode,
    input  wire [7:0]   port1_index,
    input  wire [21:0]  busy_engines,
    input  wire [7:0]   busy_channels,
    input  wire [7:0]   busy_pipes,

    output reg          done,
    output reg          success,
    output reg  [19:0]  stage_engines,
    output reg  [3:0]   output_pipe_b,
    output reg  [21:0]  job_engines,
    output reg  [7:0]   job_channels,
    output reg  [7:0]   job_pipes
);

    `include "sb_crossbar_table.vh"

    localparam [1:0] KIND_SELECT    = 2'd0,
                     KIND_AGGREGATE = 2'd2;

    localparam [1:0] PORT_COLUMN = 2'd1,
                     PORT_STAGE  = 2'd2;

    localparam [4:0] LAST_REGEX = 5'd13 + REGEX_ENGINES[4:0];

    // -------------------------------------------------------------------------
    // Table lookups
    // -------------------------------------------------------------------------
    function [3:0] entry;
        input [87:0] table_bits;
        input [4:0]  index;
        begin
            entry = (index < 5'd22) ? table_bits[4*index +: 4] : 4'hf;
        end
    endfunction

    function [4:0] output_of;
        input [4:0] engine;
        begin
            output_of = (engine >= 5'd14) ? engine - 5'd4 : engine;
        end
    endfunction

    function [3:0] output_entry;
        input [71:0] table_bits;
        input [4:0]  engine;
        reg   [4:0]  index;
        begin
            index = output_of(engine);
            output_entry = (engine < 5'd10 || (engine >= 5'd14 && engine < 5'd22))
                           ? table_bits[4*index +: 4] : 4'hf;
        end
    endfunction

    function [4:0] engine_of;
        input [19:0] engines;
        input [1:0]  stage;
        begin
            case (stage)
                2'd0:    engine_of = engines[4:0];
                2'd1:    engine_of = engines[9:5];
                2'd2:    engine_of = engines[14:10];
                default: engine_of = engines[19:15];
            endcase
        end
    endfunction

    function [7:0] one_hot;
        input [3:0] unit;
        begin
            one_hot = unit[3] ? 8'd0 : (8'd1 << unit[2:0]);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Search state
    // -------------------------------------------------------------------------
    localparam [1:0] IDLE  = 2'd0,
                     ENTER = 2'd1,
                     CHECK = 2'd2;

    reg  [1:0]  phase;
    reg  [1:0]  stage;
    reg  [4:0]  candidate;
    reg         backtrack;
    reg  [3:0]  feed0_a, feed0_b, feed1_a, feed1_b;

    wire [1:0]  kind       = stage_kinds[2*stage +: 2];
    wire        stage0     = port0_stage[stage];
    wire [1:0]  mode1      = port1_mode[2*stage +: 2];
    wire        last       = (stage == last_stage);
    wire        need_write = last && kind != KIND_AGGREGATE;

    reg  [4:0]  first_engine, last_engine;
    always @(*) begin
        case (kind)
            KIND_SELECT:    begin first_engine = 5'd0;  last_engine = 5'd3;  end
            2'd1:           begin first_engine = 5'd4;  last_engine = 5'd9;  end
            KIND_AGGREGATE: begin first_engine = 5'd10; last_engine = 5'd13; end
            default:        begin first_engine = 5'd14; last_engine = LAST_REGEX; end
        endcase
    end

    // Sources the current stage's producers feed
    wire [7:0]  feeds0 = one_hot(feed0_a) | one_hot(feed0_b);
    wire [7:0]  feeds1 = one_hot(feed1_a) | one_hot(feed1_b);

    wire [21:0] used_engines  = (idle_tile ? 22'd0 : busy_engines)  | job_engines;
    wire [7:0]  used_channels = (idle_tile ? 8'd0  : busy_channels) | job_channels;
    wire [7:0]  used_pipes    = (idle_tile ? 8'd0  : busy_pipes)    | job_pipes;

    // -------------------------------------------------------------------------
    // Candidate engine: its units and whether they are free
    // -------------------------------------------------------------------------
    wire [3:0]  channel0 = entry(PORT0_CHANNEL, candidate);
    wire [3:0]  pipe0    = entry(PORT0_PIPE, candidate);
    wire [3:0]  channel1 = entry(PORT1_CHANNEL, candidate);
    wire [3:0]  pipe1    = entry(PORT1_PIPE, candidate);
    wire [3:0]  write    = output_entry(OUTPUT_CHANNEL, candidate);

    // The candidate fits when it is free and every unit its ports and its
    // output need is free and fed as required
    wire        port0_fits = stage0 ? (!pipe0[3] && !used_pipes[pipe0[2:0]] && feeds0[pipe0[2:0]])
                                    : (!channel0[3] && !used_channels[channel0[2:0]]);
    wire        port1_fits = (mode1 == PORT_COLUMN)
                                 ? (!channel1[3] && !used_channels[channel1[2:0]] && (stage0 || channel1 != channel0))
                           : (mode1 == PORT_STAGE)
                                 ? (!pipe1[3] && !used_pipes[pipe1[2:0]] && feeds1[pipe1[2:0]]
                                    && (!stage0 || pipe1 != pipe0))
                           : 1'b1;
    wire        write_fits = !need_write
                             || (!write[3] && !used_channels[write[2:0]] && (stage0 || write != channel0)
                                 && (mode1 != PORT_COLUMN || write != channel1));
    wire        fits       = candidate < 5'd22 && !used_engines[candidate]
                             && port0_fits && port1_fits && write_fits;

    wire [21:0] taken_engines  = 22'd1 << candidate;
    wire [7:0]  taken_channels = (stage0 ? 8'd0 : one_hot(channel0))
                                 | ((mode1 == PORT_COLUMN) ? one_hot(channel1) : 8'd0)
                                 | (need_write ? one_hot(write) : 8'd0);
    wire [7:0]  taken_pipes    = (stage0 ? one_hot(pipe0) : 8'd0)
                                 | ((mode1 == PORT_STAGE) ? one_hot(pipe1) : 8'd0);

    // Producers of the stage inputs, looked up when the stage is entered
    wire [1:0]  source0  = port0_index[2*stage +: 2];
    wire [1:0]  source1  = port1_index[2*stage +: 2];
    wire [4:0]  producer0 = engine_of(stage_engines, source0);
    wire [4:0]  producer1 = engine_of(stage_engines, source1);

    // -------------------------------------------------------------------------
    // Search
    // -------------------------------------------------------------------------
    // Stages are assigned in order and the first feasible assignment in
    // lexicographic order of engines is taken. A backtrack returns to the
    // previous stage's engine, gives back its units and tries the next one.
    integer field;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            phase         <= IDLE;
            stage         <= 2'd0;
            candidate     <= 5'd0;
            backtrack     <= 1'b0;
            feed0_a       <= 4'hf;
            feed0_b       <= 4'hf;
            feed1_a       <= 4'hf;
            feed1_b       <= 4'hf;
            done          <= 1'b0;
            success       <= 1'b0;
            stage_engines <= 20'd0;
            output_pipe_b <= 4'd0;
            job_engines   <= 22'd0;
            job_channels  <= 8'd0;
            job_pipes     <= 8'd0;
        end else begin
            done <= 1'b0;
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase        <= ENTER;
                        stage        <= 2'd0;
                        backtrack    <= 1'b0;
                        success      <= 1'b0;
                        job_engines  <= 22'd0;
                        job_channels <= 8'd0;
                        job_pipes    <= 8'd0;
                    end
                end

                ENTER: begin
                    feed0_a <= output_entry(OUTPUT_PIPE_A, producer0);
                    feed0_b <= output_entry(OUTPUT_PIPE_B, producer0);
                    feed1_a <= output_entry(OUTPUT_PIPE_A, producer1);
                    feed1_b <= output_entry(OUTPUT_PIPE_B, producer1);
                    if (backtrack) begin
                        job_engines  <= job_engines & ~taken_engines;
                        job_channels <= job_channels & ~taken_channels;
                        job_pipes    <= job_pipes & ~taken_pipes;
                        candidate    <= candidate + 5'd1;
                    end else
                        candidate <= first_engine;
                    backtrack <= 1'b0;
                    phase     <= CHECK;
                end

                default: begin
                    if (candidate > last_engine) begin
                        if (stage == 2'd0) begin
                            phase <= IDLE;
                            done  <= 1'b1;
                        end else begin
                            stage     <= stage - 2'd1;
                            candidate <= engine_of(stage_engines, stage - 2'd1);
                            backtrack <= 1'b1;
                            phase     <= ENTER;
                        end
                    end else if (fits) begin
                        for (field = 0; field < 4; field = field + 1)
                            if (stage == field[1:0])
                                stage_engines[5*field +: 5] <= candidate;
                        if (stage0)
                            output_pipe_b[source0] <= (pipe0 != feed0_a);
                        if (mode1 == PORT_STAGE)
                            output_pipe_b[source1] <= (pipe1 != feed1_a);
                        job_engines  <= job_engines | taken_engines;
                        job_channels <= job_channels | taken_channels;
                        job_pipes    <= job_pipes | taken_pipes;
                        if (last) begin
                            phase   <= IDLE;
                            done    <= 1'b1;
                            success <= 1'b1;
                        end else begin
                            stage <= stage + 2'd1;
                            phase <= ENTER;
                        end
                    end else
                        candidate <= candidate + 5'd1;
                end
            endcase
        end
    end

endmodule
