// =============================================================================
// sb_speed_bridge.v  Fixed-latency tile memory port over the SDRAM
// =============================================================================

module sb_speed_bridge #(
    parameter LATENCY            = 16,
    parameter LOOKAHEAD          = 4,
    parameter RESET_CYCLES       = 16,
    parameter REQUEST_DEPTH_LOG2 = 3,
    parameter DATA_DEPTH_LOG2    = 5,
    parameter RETURN_DEPTH_LOG2  = 6
) (
    // tile side
    input  wire        tile_clock,
    input  wire        tile_power_reset,
    input  wire        mem_req_valid,
    input  wire        mem_req_write,
    input  wire [20:0] mem_req_address,
    input  wire [63:0] mem_wdata,
    input  wire [7:0]  mem_wmask,
    output reg  [63:0] mem_rdata,
    output reg         mem_rvalid,
    output wire        tile_enable_early,
    output wire        tile_enable,
    output wire        tile_reset,

    // memory side
    input  wire        mem_clock,
    input  wire        mem_reset,
    output reg         req_valid,
    input  wire        req_ready,
    output reg         req_write,
    output reg  [20:0] req_address,
    input  wire        wdata_ready,
    output wire [31:0] wdata,
    output wire [3:0]  wmask,
    input  wire        rdata_valid,
    input  wire [31:0] rdata,
    input  wire        write_done,
    input  wire        tile_reset_request,
    output reg         tile_reset_done,
    output wire        tile_reset_busy
);

    // Six enabled cycles can pass between a decision and the moment their
    // pushes show in the FIFO levels: the one being decided, the LOOKAHEAD - 1
    // already decided, and two in the capture stage. They carry at most two
    // requests under the four-cycle rule and at most six write beats.
    localparam K               = LOOKAHEAD;
    localparam REQUEST_RESERVE = 2;
    localparam DATA_RESERVE    = LOOKAHEAD + 2;
    localparam [7:0] LATENCY_INDEX = LATENCY;

    // sequence phases, gray coded so that they cross as one value
    localparam PHASE_IDLE    = 2'b00;
    localparam PHASE_HOLD    = 2'b01;
    localparam PHASE_RESET   = 2'b11;
    localparam PHASE_RELEASE = 2'b10;

    integer stage;
    integer due_slot;

    // =========================================================================
    // Crossing FIFOs
    // =========================================================================
    reg  fifo_clear;
    wire fifo_reset = mem_reset | tile_power_reset | fifo_clear;

    // request entries {marker, write, address}
    wire        request_push;
    wire [22:0] request_push_data;
    wire        request_write_ready;
    wire [REQUEST_DEPTH_LOG2:0] request_write_level;
    wire        request_tile_in_reset;
    wire        request_valid;
    wire        request_pop;
    wire [22:0] request_head;
    wire        request_mem_in_reset;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [REQUEST_DEPTH_LOG2:0] request_read_level;
    wire [RETURN_DEPTH_LOG2:0]  return_write_level;
    /* verilator lint_on UNUSEDSIGNAL */

    sb_async_fifo #(.WIDTH(23), .DEPTH_LOG2(REQUEST_DEPTH_LOG2)) u_request_fifo (
        .reset              (fifo_reset),
        .write_clock        (tile_clock),
        .write_valid        (request_push),
        .write_ready        (request_write_ready),
        .write_data         (request_push_data),
        .write_level        (request_write_level),
        .write_reset_active (request_tile_in_reset),
        .read_clock         (mem_clock),
        .read_valid         (request_valid),
        .read_ready         (request_pop),
        .read_data          (request_head),
        .read_level         (request_read_level),
        .read_reset_active  (request_mem_in_reset)
    );

    // write beats {wmask, wdata}
    wire        data_push;
    wire [71:0] data_push_data;
    // room keeps a place for every beat the tile can send, so ready is not used
    /* verilator lint_off UNUSEDSIGNAL */
    wire        data_write_ready;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [DATA_DEPTH_LOG2:0] data_write_level;
    wire        data_tile_in_reset;
    wire        data_valid;
    wire        data_pop;
    wire [71:0] data_head;
    wire [DATA_DEPTH_LOG2:0] data_read_level;
    wire        data_mem_in_reset;

    sb_async_fifo #(.WIDTH(72), .DEPTH_LOG2(DATA_DEPTH_LOG2)) u_data_fifo (
        .reset              (fifo_reset),
        .write_clock        (tile_clock),
        .write_valid        (data_push),
        .write_ready        (data_write_ready),
        .write_data         (data_push_data),
        .write_level        (data_write_level),
        .write_reset_active (data_tile_in_reset),
        .read_clock         (mem_clock),
        .read_valid         (data_valid),
        .read_ready         (data_pop),
        .read_data          (data_head),
        .read_level         (data_read_level),
        .read_reset_active  (data_mem_in_reset)
    );

    // read beats
    wire        return_push;
    wire [63:0] return_push_data;
    wire        return_write_ready;
    wire        return_mem_in_reset;
    wire        return_valid;
    wire        return_pop;
    wire [63:0] return_head;
    wire [RETURN_DEPTH_LOG2:0] return_read_level;
    wire        return_tile_in_reset;

    sb_async_fifo #(.WIDTH(64), .DEPTH_LOG2(RETURN_DEPTH_LOG2)) u_return_fifo (
        .reset              (fifo_reset),
        .write_clock        (mem_clock),
        .write_valid        (return_push),
        .write_ready        (return_write_ready),
        .write_data         (return_push_data),
        .write_level        (return_write_level),
        .write_reset_active (return_mem_in_reset),
        .read_clock         (tile_clock),
        .read_valid         (return_valid),
        .read_ready         (return_pop),
        .read_data          (return_head),
        .read_level         (return_read_level),
        .read_reset_active  (return_tile_in_reset)
    );

    // =========================================================================
    // Sequence handshake
    // =========================================================================
    // The memory side steps a phase and the tile side answers with the phase
    // it has finished. Each value crosses through a held-data handshake.
    reg  [1:0] mem_phase;
    reg  [1:0] phase_sent;
    reg  [1:0] tile_acknowledge;
    reg  [1:0] acknowledge_sent;
    wire [1:0] phase_at_tile;
    wire [1:0] acknowledge_at_mem;
    wire       phase_ready;
    wire       acknowledge_ready;
    // the values are held, so the arrival pulses are not needed
    /* verilator lint_off UNUSEDSIGNAL */
    wire       phase_arrived;
    wire       acknowledge_arrived;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        tile_fifos_in_reset;
    wire       tile_fifos_in_reset_at_mem;
    wire       handshake_reset = mem_reset | tile_power_reset;

    sb_handshake_cdc #(.WIDTH(2)) u_phase_cdc (
        .reset             (handshake_reset),
        .source_clock      (mem_clock),
        .source_valid      (mem_phase != phase_sent),
        .source_ready      (phase_ready),
        .source_data       (mem_phase),
        .destination_clock (tile_clock),
        .destination_valid (phase_arrived),
        .destination_data  (phase_at_tile)
    );

    sb_handshake_cdc #(.WIDTH(2)) u_acknowledge_cdc (
        .reset             (handshake_reset),
        .source_clock      (tile_clock),
        .source_valid      (tile_acknowledge != acknowledge_sent),
        .source_ready      (acknowledge_ready),
        .source_data       (tile_acknowledge),
        .destination_clock (mem_clock),
        .destination_valid (acknowledge_arrived),
        .destination_data  (acknowledge_at_mem)
    );

    always @(posedge mem_clock or posedge mem_reset)
        if (mem_reset)
            phase_sent <= PHASE_IDLE;
        else if (phase_ready && mem_phase != phase_sent)
            phase_sent <= mem_phase;

    always @(posedge tile_clock or posedge tile_power_reset)
        if (tile_power_reset)
            acknowledge_sent <= PHASE_IDLE;
        else if (acknowledge_ready && tile_acknowledge != acknowledge_sent)
            acknowledge_sent <= tile_acknowledge;

    sb_sync u_tile_fifo_reset_sync (
        .clock    (mem_clock),
        .reset    (mem_reset),
        .data_in  (tile_fifos_in_reset),
        .data_out (tile_fifos_in_reset_at_mem)
    );

    // =========================================================================
    // Tile side
    // =========================================================================
    localparam TILE_RUN   = 3'd0;
    localparam TILE_HOLD  = 3'd1;
    localparam TILE_MARK  = 3'd3;
    localparam TILE_WAIT  = 3'd4;
    localparam TILE_RESET = 3'd5;

    reg  [2:0] tile_state;
    reg  [4:0] reset_left;
    reg        acknowledge_pending;

    // decisions in flight, index 0 is the output flop
    reg  [K-1:0] enable_pipe;
    reg  [K-1:0] beat_pipe;
    reg  [K-1:0] reset_pipe;

    assign tile_enable_early = enable_pipe[0];
    assign tile_enable       = enable_pipe[K-1];
    assign tile_reset        = reset_pipe[K-1];

    // enabled-cycle indices, one for decisions and one for cycles seen
    reg  [7:0] decided_index;
    reg  [7:0] observed_index;

    // reads waiting for their return cycles
    reg  [7:0] due_index [0:7];
    reg  [2:0] due_head;
    reg  [3:0] due_count;
    reg  [1:0] due_claimed;

    // captured tile transfers
    reg         captured_read;
    reg         captured_beat;
    reg         captured_last_beat;
    reg  [7:0]  captured_index;
    reg  [20:0] captured_address;
    reg  [71:0] captured_data;
    reg  [1:0]  beats_left;
    reg  [20:0] write_address;

    // -------------------------------------------------------------------------
    // Enable decision
    // -------------------------------------------------------------------------
    // The decision made in this cycle is the enable of the cycle LOOKAHEAD
    // cycles ahead. It needs the beat the tile will read in that cycle to be
    // here already, and room for whatever the tile can send up to then.
    reg  [2:0] beats_promised;
    always @(*) begin
        beats_promised = 3'd0;
        for (stage = 0; stage < K - 1; stage = stage + 1)
            beats_promised = beats_promised + {2'b00, beat_pipe[stage]};
    end

    wire due_now       = due_count != 4'd0 &&
                         decided_index == due_index[due_head] + {6'd0, due_claimed};
    wire beat_ready    = return_read_level > {{(RETURN_DEPTH_LOG2-2){1'b0}}, beats_promised};
    wire room          = !request_tile_in_reset && !data_tile_in_reset && !return_tile_in_reset &&
                         request_write_level <= (1 << REQUEST_DEPTH_LOG2) - REQUEST_RESERVE &&
                         data_write_level    <= (1 << DATA_DEPTH_LOG2) - DATA_RESERVE;
    // The tile's enable tree is held cleared while tile_reset is high, so no
    // enable is decided for a cycle whose tree levels load during the reset.
    wire decide_reset  = tile_state == TILE_RESET;
    wire tree_clear    = reset_pipe[K-2:0] != {(K-1){1'b0}};
    wire decide_enable = tile_state == TILE_RUN && !tree_clear && room && (!due_now || beat_ready);
    wire decide_beat   = decide_enable && due_now;

    // -------------------------------------------------------------------------
    // Pushes into the crossing FIFOs
    // -------------------------------------------------------------------------
    wire mark_request  = tile_state == TILE_MARK;

    assign data_push         = captured_beat;
    assign data_push_data    = captured_data;
    assign request_push      = captured_read || captured_last_beat ||
                               (mark_request && request_write_ready);
    assign request_push_data = mark_request ? {2'b10, 21'd0} :
                               captured_read ? {2'b00, captured_address} :
                               {2'b01, write_address};

    assign return_pop = beat_pipe[K-2];

    wire drained = enable_pipe == {K{1'b0}} && !captured_read && !captured_beat;

    always @(posedge tile_clock or posedge tile_power_reset) begin
        if (tile_power_reset) begin
            tile_state          <= TILE_RESET;
            reset_left          <= RESET_CYCLES;
            acknowledge_pending <= 1'b0;
            tile_acknowledge    <= PHASE_IDLE;
            tile_fifos_in_reset <= 1'b1;
            enable_pipe         <= {K{1'b0}};
            beat_pipe           <= {K{1'b0}};
            reset_pipe          <= {K{1'b1}};
            decided_index       <= 8'd0;
            observed_index      <= 8'd0;
            due_head            <= 3'd0;
            due_count           <= 4'd0;
            due_claimed         <= 2'd0;
            captured_read       <= 1'b0;
            captured_beat       <= 1'b0;
            captured_last_beat  <= 1'b0;
            captured_index      <= 8'd0;
            captured_address    <= 21'd0;
            captured_data       <= 72'd0;
            beats_left          <= 2'd0;
            write_address       <= 21'd0;
            mem_rdata           <= 64'd0;
            mem_rvalid          <= 1'b0;
            for (due_slot = 0; due_slot < 8; due_slot = due_slot + 1)
                due_index[due_slot] <= 8'd0;
        end else begin
            tile_fifos_in_reset <= request_tile_in_reset || data_tile_in_reset || return_tile_in_reset;

            // decision pipeline
            enable_pipe <= {enable_pipe[K-2:0], decide_enable};
            beat_pipe   <= {beat_pipe[K-2:0], decide_beat};
            reset_pipe  <= {reset_pipe[K-2:0], decide_reset};
            if (decide_enable)
                decided_index <= decided_index + 8'd1;

            // return beats
            mem_rvalid <= beat_pipe[K-2];
            if (beat_pipe[K-2])
                mem_rdata <= return_head;

            // capture the tile's outputs at the end of every enabled cycle
            captured_read      <= 1'b0;
            captured_beat      <= 1'b0;
            captured_last_beat <= 1'b0;
            if (tile_enable) begin
                observed_index <= observed_index + 8'd1;
                if (mem_req_valid) begin
                    captured_index   <= observed_index;
                    captured_address <= mem_req_address;
                    if (mem_req_write) begin
                        captured_beat <= 1'b1;
                        captured_data <= {mem_wmask, mem_wdata};
                        beats_left    <= 2'd3;
                        write_address <= mem_req_address;
                    end else begin
                        captured_read <= 1'b1;
                    end
                end else if (beats_left != 2'd0) begin
                    captured_beat      <= 1'b1;
                    captured_data      <= {mem_wmask, mem_wdata};
                    captured_last_beat <= beats_left == 2'd1;
                    beats_left         <= beats_left - 2'd1;
                end
            end

            // due reads, claimed beat by beat
            if (captured_read) begin
                due_index[(due_head + due_count[2:0]) & 3'd7] <= captured_index + LATENCY_INDEX;
            end
            if (decide_beat) begin
                due_claimed <= due_claimed + 2'd1;
                if (due_claimed == 2'd3)
                    due_head <= due_head + 3'd1;
            end
            due_count <= due_count + {3'd0, captured_read} -
                         {3'd0, decide_beat && due_claimed == 2'd3};

            // sequence
            case (tile_state)
                TILE_RUN: begin
                    if (phase_at_tile == PHASE_HOLD && tile_acknowledge == PHASE_IDLE)
                        tile_state <= TILE_HOLD;
                    if (acknowledge_pending && reset_pipe == {K{1'b0}}) begin
                        tile_acknowledge    <= PHASE_RESET;
                        acknowledge_pending <= 1'b0;
                    end
                    if (phase_at_tile == PHASE_RELEASE && tile_acknowledge == PHASE_RESET)
                        tile_acknowledge <= PHASE_RELEASE;
                    if (phase_at_tile == PHASE_IDLE && tile_acknowledge == PHASE_RELEASE)
                        tile_acknowledge <= PHASE_IDLE;
                end

                // A write request is pushed with its last beat, so the beats of a
                // burst cut by the hold have no request. They are dropped with the
                // data FIFO, and a status word reaches memory whole or not at all.
                TILE_HOLD:
                    if (drained) begin
                        tile_state <= TILE_MARK;
                        beats_left <= 2'd0;
                    end

                TILE_MARK:
                    if (request_write_ready) begin
                        tile_state       <= TILE_WAIT;
                        tile_acknowledge <= PHASE_HOLD;
                    end

                TILE_WAIT:
                    if (phase_at_tile == PHASE_RESET) begin
                        tile_state          <= TILE_RESET;
                        reset_left          <= RESET_CYCLES;
                        acknowledge_pending <= 1'b1;
                        decided_index       <= 8'd0;
                        observed_index      <= 8'd0;
                        due_head            <= 3'd0;
                        due_count           <= 4'd0;
                        due_claimed         <= 2'd0;
                    end

                TILE_RESET: begin
                    reset_left <= reset_left - 5'd1;
                    if (reset_left == 5'd1)
                        tile_state <= TILE_RUN;
                end

                default:
                    tile_state <= TILE_RUN;
            endcase
        end
    end

`ifndef SYNTHESIS
    // -------------------------------------------------------------------------
    // Tile port rules
    // -------------------------------------------------------------------------
    integer enabled_cycles;
    integer last_request;
    integer rule_errors;

    initial begin
        enabled_cycles = 0;
        last_request   = -4;
        rule_errors    = 0;
    end

    always @(posedge tile_clock) begin
        if (tile_reset) begin
            enabled_cycles <= 0;
            last_request   <= -4;
        end else if (tile_enable) begin
            if (mem_req_valid) begin
                if (enabled_cycles - last_request < 4) begin
                    $display("BRIDGE ERROR %0t: tile request %0d enabled cycles after the previous one",
                             $time, enabled_cycles - last_request);
                    rule_errors <= rule_errors + 1;
                end
                last_request <= enabled_cycles;
            end
            enabled_cycles <= enabled_cycles + 1;
        end
        if (return_pop && !return_valid) begin
            $display("BRIDGE ERROR %0t: promised read beat missing", $time);
            rule_errors <= rule_errors + 1;
        end
        if (captured_read && due_count == 4'd8) begin
            $display("BRIDGE ERROR %0t: more than eight reads due", $time);
            rule_errors <= rule_errors + 1;
        end
    end
`endif

    // =========================================================================
    // Memory side
    // =========================================================================
    localparam MEM_IDLE          = 3'd0;
    localparam MEM_HOLD          = 3'd1;
    localparam MEM_DRAIN         = 3'd2;
    localparam MEM_CLEAR         = 3'd3;
    localparam MEM_CLEAR_RELEASE = 3'd4;
    localparam MEM_RESET         = 3'd5;
    localparam MEM_RELEASE       = 3'd6;

    reg  [2:0] mem_state;
    reg        reset_requested;
    reg  [7:0] outstanding;
    reg  [DATA_DEPTH_LOG2:0] beats_pledged;
    reg        write_half;
    reg        read_half;
    reg [31:0] read_low;
    reg [2:0]  read_beat_count;

    assign tile_reset_busy = mem_state != MEM_IDLE || reset_requested;

    // -------------------------------------------------------------------------
    // Requests to the arbiter through one register
    // -------------------------------------------------------------------------
    wire head_is_marker = request_head[22];
    wire head_is_write  = request_head[21];
    // The register is refilled only once it is empty, so the arbiter's grant
    // never reaches the request FIFO in the same cycle. One request in two
    // cycles is four times the rate a burst of eight beats can use.
    wire slot_free      = !req_valid;
    // Whether a whole burst of beats is here beyond those already promised
    // is registered, and a taken write is counted a cycle later, so that the
    // take never reaches the count's adder. Taking at most one write in three
    // cycles keeps the registered answer true, because only a counted write
    // lowers it.
    reg  burst_data_here;
    reg  took_write;
    reg  took_write_before;
    wire take_request   = request_valid && !head_is_marker && slot_free &&
                          (!head_is_write || (burst_data_here && !took_write && !took_write_before)) &&
                          (mem_state == MEM_IDLE || mem_state == MEM_HOLD);
    wire take_marker    = request_valid && head_is_marker && slot_free && mem_state == MEM_HOLD;

    assign request_pop = take_request || take_marker;

    // -------------------------------------------------------------------------
    // Write beats, low word first
    // -------------------------------------------------------------------------
    assign wdata    = write_half ? data_head[63:32] : data_head[31:0];
    assign wmask    = write_half ? data_head[71:68] : data_head[67:64];
    assign data_pop = wdata_ready && write_half;

    // -------------------------------------------------------------------------
    // Read beats, paired into tile words
    // -------------------------------------------------------------------------
    // Beats are registered on entry. The controller sits by the SDRAM pins and
    // its read return also runs to the host link at the far edge, so without
    // the register the beat count closed a path across the device twice.
    reg        beat_valid;
    reg [31:0] beat_data;

    always @(posedge mem_clock or posedge mem_reset)
        if (mem_reset) begin
            beat_valid <= 1'b0;
            beat_data  <= 32'd0;
        end else begin
            beat_valid <= rdata_valid;
            beat_data  <= rdata;
        end

    assign return_push      = beat_valid && read_half;
    assign return_push_data = {beat_data, read_low};

    wire read_finished = beat_valid && read_beat_count == 3'd7;
    wire accepted      = req_valid && req_ready;

    always @(posedge mem_clock or posedge mem_reset) begin
        if (mem_reset) begin
            req_valid         <= 1'b0;
            req_write         <= 1'b0;
            req_address       <= 21'd0;
            beats_pledged     <= {(DATA_DEPTH_LOG2+1){1'b0}};
            burst_data_here   <= 1'b0;
            took_write        <= 1'b0;
            took_write_before <= 1'b0;
            write_half        <= 1'b0;
            read_half         <= 1'b0;
            read_low          <= 32'd0;
            read_beat_count   <= 3'd0;
            outstanding       <= 8'd0;
            mem_state         <= MEM_IDLE;
            reset_requested   <= 1'b0;
            mem_phase         <= PHASE_IDLE;
            fifo_clear        <= 1'b0;
            tile_reset_done   <= 1'b0;
        end else begin
            // request register
            if (take_request) begin
                req_valid   <= 1'b1;
                req_write   <= head_is_write;
                req_address <= request_head[20:0];
            end else if (req_ready) begin
                req_valid <= 1'b0;
            end

            beats_pledged <= beats_pledged + {{(DATA_DEPTH_LOG2-2){1'b0}}, took_write, 2'b00} -
                             {{DATA_DEPTH_LOG2{1'b0}}, data_pop};
            burst_data_here   <= data_read_level >= beats_pledged + 4;
            took_write        <= take_request && head_is_write;
            took_write_before <= took_write;

            if (wdata_ready)
                write_half <= !write_half;

            if (beat_valid) begin
                read_half       <= !read_half;
                read_low        <= beat_data;
                read_beat_count <= read_beat_count + 3'd1;
            end

            outstanding <= outstanding + {7'd0, accepted} -
                           {7'd0, read_finished} - {7'd0, write_done};

            // tile reset sequence
            tile_reset_done <= 1'b0;
            if (tile_reset_request)
                reset_requested <= 1'b1;
            case (mem_state)
                MEM_IDLE:
                    if (reset_requested && acknowledge_at_mem == PHASE_IDLE) begin
                        mem_state       <= MEM_HOLD;
                        mem_phase       <= PHASE_HOLD;
                        reset_requested <= 1'b0;
                    end

                MEM_HOLD:
                    if (take_marker)
                        mem_state <= MEM_DRAIN;

                MEM_DRAIN:
                    if (!req_valid && outstanding == 8'd0 && !beat_valid && !write_done) begin
                        mem_state  <= MEM_CLEAR;
                        fifo_clear <= 1'b1;
                    end

                MEM_CLEAR:
                    if (request_mem_in_reset && data_mem_in_reset && return_mem_in_reset &&
                        tile_fifos_in_reset_at_mem) begin
                        mem_state       <= MEM_CLEAR_RELEASE;
                        fifo_clear      <= 1'b0;
                        beats_pledged   <= {(DATA_DEPTH_LOG2+1){1'b0}};
                        write_half      <= 1'b0;
                        read_half       <= 1'b0;
                        read_beat_count <= 3'd0;
                    end

                MEM_CLEAR_RELEASE:
                    if (!request_mem_in_reset && !data_mem_in_reset && !return_mem_in_reset &&
                        !tile_fifos_in_reset_at_mem) begin
                        mem_state <= MEM_RESET;
                        mem_phase <= PHASE_RESET;
                    end

                MEM_RESET:
                    if (acknowledge_at_mem == PHASE_RESET) begin
                        mem_state       <= MEM_RELEASE;
                        mem_phase       <= PHASE_RELEASE;
                        tile_reset_done <= 1'b1;
                    end

                MEM_RELEASE:
                    if (acknowledge_at_mem == PHASE_RELEASE) begin
                        mem_state <= MEM_IDLE;
                        mem_phase <= PHASE_IDLE;
                    end

                default:
                    mem_state <= MEM_IDLE;
            endcase
        end
    end

`ifndef SYNTHESIS
    always @(posedge mem_clock) begin
        if (return_push && !return_write_ready)
            $display("BRIDGE ERROR %0t: read return FIFO overflow", $time);
        if (data_pop && !data_valid)
            $display("BRIDGE ERROR %0t: write beat pulled before it arrived", $time);
    end
`endif

endmodule
