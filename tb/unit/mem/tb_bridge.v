// =============================================================================
// tb_bridge.v  Speed bridge, arbiter and controller with a tile model
// =============================================================================
// MODE 0 runs a seeded tile script and writes the tile's transcript, MODE 1
// resets the tile in mid-traffic at many points, MODE 2 measures the rates.
`timescale 1ps/1ps

module tb_bridge;

    parameter MODE          = 0;
    parameter SEED          = 1;
    parameter HOST_SEED     = 7;
    parameter HOST_MODE     = 1;
    parameter START_DELAY   = 0;
    parameter MEM_PERIOD    = 10000;
    parameter MEM_PHASE     = 0;
    parameter TILE_REQUESTS = 3000;
    parameter SCRIPT_START  = 1000;
    parameter RESET_ROUNDS  = 24;
    parameter RATE_TIME     = 2000000000;
    parameter TILE_RATE     = 0;
    parameter TRANSCRIPT    = "build/mem/transcript.txt";

    localparam TILE_PERIOD = 20000;
    localparam LATENCY     = 16;
    localparam POOL        = 32;

    // =========================================================================
    // Clocks and resets
    // =========================================================================
    reg tile_clock = 1'b0;
    reg mem_clock  = 1'b0;
    always #(TILE_PERIOD / 2) tile_clock = ~tile_clock;
    initial begin
        #(MEM_PHASE);
        forever #(MEM_PERIOD / 2) mem_clock = ~mem_clock;
    end

    reg mem_reset = 1'b0;
    reg tile_power_reset = 1'b0;
    initial begin
        #1;
        mem_reset        = 1'b1;
        tile_power_reset = 1'b1;
        #(30 * TILE_PERIOD);
        @(negedge mem_clock)  mem_reset = 1'b0;
        @(negedge tile_clock) tile_power_reset = 1'b0;
    end

    // =========================================================================
    // Design
    // =========================================================================
    wire        mem_req_valid, mem_req_write;
    wire [20:0] mem_req_address;
    wire [63:0] mem_wdata;
    wire [7:0]  mem_wmask;
    wire [63:0] mem_rdata;
    wire        mem_rvalid;
    wire        tile_enable_early, tile_enable, tile_reset;
    reg         tile_reset_request = 1'b0;
    wire        tile_reset_done, tile_reset_busy;

    wire        bridge_req_valid, bridge_req_ready, bridge_req_write;
    wire [20:0] bridge_req_address;
    wire        bridge_wdata_ready, bridge_rdata_valid, bridge_write_done;
    wire [31:0] bridge_wdata, bridge_rdata;
    wire [3:0]  bridge_wmask;

    sb_speed_bridge u_bridge (
        .tile_clock         (tile_clock),
        .tile_power_reset   (tile_power_reset),
        .mem_req_valid      (mem_req_valid),
        .mem_req_write      (mem_req_write),
        .mem_req_address    (mem_req_address),
        .mem_wdata          (mem_wdata),
        .mem_wmask          (mem_wmask),
        .mem_rdata          (mem_rdata),
        .mem_rvalid         (mem_rvalid),
        .tile_enable_early  (tile_enable_early),
        .tile_enable        (tile_enable),
        .tile_reset         (tile_reset),
        .mem_clock          (mem_clock),
        .mem_reset          (mem_reset),
        .req_valid          (bridge_req_valid),
        .req_ready          (bridge_req_ready),
        .req_write          (bridge_req_write),
        .req_address        (bridge_req_address),
        .wdata_ready        (bridge_wdata_ready),
        .wdata              (bridge_wdata),
        .wmask              (bridge_wmask),
        .rdata_valid        (bridge_rdata_valid),
        .rdata              (bridge_rdata),
        .write_done         (bridge_write_done),
        .tile_reset_request (tile_reset_request),
        .tile_reset_done    (tile_reset_done),
        .tile_reset_busy    (tile_reset_busy)
    );

    reg         host_req_valid = 1'b0;
    wire        host_req_ready;
    reg         host_req_write = 1'b0;
    reg  [20:0] host_req_address = 21'd0;
    wire        host_wdata_ready, host_rdata_valid, host_write_done;
    reg  [31:0] host_wdata = 32'd0;
    wire [31:0] host_rdata;
    reg         host_frame_pending = 1'b0;

    wire        req_valid, req_ready, req_write, req_port;
    wire [20:0] req_address;
    wire        wdata_ready, wdata_port, rdata_valid, rdata_port, write_done, write_done_port;
    wire [31:0] wdata, rdata;
    wire [3:0]  wmask;

    sb_memory_arbiter u_arbiter (
        .clock              (mem_clock),
        .reset              (mem_reset),
        .bridge_req_valid   (bridge_req_valid),
        .bridge_req_ready   (bridge_req_ready),
        .bridge_req_write   (bridge_req_write),
        .bridge_req_address (bridge_req_address),
        .bridge_wdata_ready (bridge_wdata_ready),
        .bridge_wdata       (bridge_wdata),
        .bridge_wmask       (bridge_wmask),
        .bridge_rdata_valid (bridge_rdata_valid),
        .bridge_rdata       (bridge_rdata),
        .bridge_write_done  (bridge_write_done),
        .host_req_valid     (host_req_valid),
        .host_req_ready     (host_req_ready),
        .host_req_write     (host_req_write),
        .host_req_address   (host_req_address),
        .host_wdata_ready   (host_wdata_ready),
        .host_wdata         (host_wdata),
        .host_wmask         (4'hf),
        .host_rdata_valid   (host_rdata_valid),
        .host_rdata         (host_rdata),
        .host_write_done    (host_write_done),
        .host_frame_pending (host_frame_pending),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .req_write          (req_write),
        .req_address        (req_address),
        .req_port           (req_port),
        .wdata_ready        (wdata_ready),
        .wdata_port         (wdata_port),
        .wdata              (wdata),
        .wmask              (wmask),
        .rdata_valid        (rdata_valid),
        .rdata_port         (rdata_port),
        .rdata              (rdata),
        .write_done         (write_done),
        .write_done_port    (write_done_port)
    );

    wire [3:0]  phy_command;
    wire [1:0]  phy_bank;
    wire [12:0] phy_address;
    wire [31:0] phy_dq_out, phy_dq_in;
    wire [3:0]  phy_dqm;
    wire [3:0]  phy_dq_release;
    wire        initialized;

    sb_sdram_controller u_controller (
        .clock           (mem_clock),
        .reset           (mem_reset),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_write       (req_write),
        .req_address     (req_address),
        .req_port        (req_port),
        .wdata_ready     (wdata_ready),
        .wdata_port      (wdata_port),
        .wdata           (wdata),
        .wmask           (wmask),
        .rdata_valid     (rdata_valid),
        .rdata_port      (rdata_port),
        .rdata           (rdata),
        .write_done      (write_done),
        .write_done_port (write_done_port),
        .phy_command     (phy_command),
        .phy_bank        (phy_bank),
        .phy_address     (phy_address),
        .phy_dq_out      (phy_dq_out),
        .phy_dqm         (phy_dqm),
        .phy_dq_release  (phy_dq_release),
        .phy_dq_in       (phy_dq_in),
        .initialized     (initialized)
    );

    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire [31:0] sdram_errors;

    sb_sdram_phy u_phy (
        .clock       (mem_clock),
        .command     (phy_command),
        .bank        (phy_bank),
        .address     (phy_address),
        .dq_out      (phy_dq_out),
        .dqm         (phy_dqm),
        .dq_release  (phy_dq_release),
        .dq_in       (phy_dq_in),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

    sdram_board u_board (
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq),
        .fpga_dq_oe  (!u_phy.dq_release_register[0]),
        .fpga_dq_out (u_phy.dq_out_register),
        .error_count (sdram_errors)
    );

    integer errors = 0;
    integer timeout_cycles = 0;

    // =========================================================================
    // Host port
    // =========================================================================
    // HOST_MODE 1 mixes random reads and writes with whole frames, HOST_MODE
    // 2 delivers frames at gigabit line rate (1,472 data bytes every 1,538
    // bytes on the wire), HOST_MODE 0 is silent. Host traffic stays above
    // 32 MB, clear of the tile's data.
    localparam FRAME_BURSTS = 46;
    localparam FRAME_TIME   = 12304000;

    integer host_seed      = HOST_SEED;
    integer host_density   = 0;
    integer frames_waiting = 0;
    integer frame_left     = 0;
    integer frame_slot     = 0;
    integer host_bursts    = 0;
    integer host_beats_out = 0;
    integer host_beats_in  = 0;
    integer host_writes_done = 0;
    reg     host_running   = 1'b0;
    reg     frames_on      = 1'b0;
    time    next_frame_time = 0;
    reg [20:0] host_buffer_base = 21'h100000;

    always @(posedge mem_clock) begin
        if (frames_on && $time >= next_frame_time) begin
            frames_waiting  = frames_waiting + 1;
            next_frame_time = next_frame_time + FRAME_TIME;
        end

        if (host_req_valid && host_req_ready) begin
            host_bursts = host_bursts + 1;
            if (frame_left != 0)
                frame_left = frame_left - 1;
        end
        if (host_wdata_ready) begin
            host_wdata     <= $random(host_seed);
            host_beats_out = host_beats_out + 1;
        end
        if (host_rdata_valid)
            host_beats_in = host_beats_in + 1;
        if (host_write_done)
            host_writes_done = host_writes_done + 1;

        if (frame_left == 0 && frames_waiting != 0 && host_running) begin
            frames_waiting = frames_waiting - 1;
            frame_left     = FRAME_BURSTS;
            frame_slot     = (frame_slot + 1) % 64;
        end

        if (frame_left != 0) begin
            host_req_valid     <= 1'b1;
            host_req_write     <= 1'b1;
            host_req_address   <= host_buffer_base + frame_slot * 64 + (FRAME_BURSTS - frame_left);
            host_frame_pending <= 1'b1;
        end else if (host_running && HOST_MODE == 1 && ($random(host_seed) & 255) < host_density) begin
            host_req_valid     <= 1'b1;
            host_req_write     <= $random(host_seed) & 1;
            host_req_address   <= 21'h180000 + ($random(host_seed) & 21'h3ffff);
            host_frame_pending <= 1'b0;
        end else begin
            host_req_valid     <= 1'b0;
            host_frame_pending <= 1'b0;
        end
    end

    // =========================================================================
    // Tile model
    // =========================================================================
    // The tile sees the enable through its own three register levels, which
    // tile_reset clears, and acts only in enabled cycles.
    reg enable_level1, enable_level2, enable_now;
    always @(posedge tile_clock or posedge tile_reset)
        if (tile_reset) begin
            enable_level1 <= 1'b0;
            enable_level2 <= 1'b0;
            enable_now    <= 1'b0;
        end else begin
            enable_level1 <= tile_enable_early;
            enable_level2 <= enable_level1;
            enable_now    <= enable_level2;
        end

    always @(posedge tile_clock)
        if (!tile_power_reset && enable_now !== tile_enable) begin
            $display("ERROR %0t: tile enable tree disagrees with the bridge", $time);
            errors = errors + 1;
        end

    reg  [20:0] pool [0:POOL-1];
    reg  [31:0] reference [0:POOL*8-1];
    integer     p;

    initial
        for (p = 0; p < POOL; p = p + 1)
            pool[p] = {p[4:3] == 2'd0 ? 13'h0002 : p[4:3] == 2'd1 ? 13'h0103 :
                       p[4:3] == 2'd2 ? 13'h0800 : 13'h0fff, p[1:0], 3'b000, p[2], 2'b01};

    task load_reference;
        integer entry;
        integer word_index;
        reg [31:0] word;
        begin
            for (entry = 0; entry < POOL; entry = entry + 1)
                for (word_index = 0; word_index < 8; word_index = word_index + 1) begin
                    u_board.u_part.backdoor_read({6'd0, pool[entry], 5'd0} + word_index * 4, word);
                    reference[entry * 8 + word_index] = word;
                end
        end
    endtask

    // tile registers
    reg         tile_req_valid;
    reg         tile_req_write;
    reg  [20:0] tile_req_address;
    reg  [63:0] tile_wdata;
    reg  [7:0]  tile_wmask;
    assign mem_req_valid   = tile_req_valid;
    assign mem_req_write   = tile_req_write;
    assign mem_req_address = tile_req_address;
    assign mem_wdata       = tile_wdata;
    assign mem_wmask       = tile_wmask;

    // script state
    integer tile_seed       = SEED;
    integer enabled_count   = 0;
    integer since_request   = 4;
    integer beats_to_send   = 0;
    integer write_entry     = 0;
    integer write_beat      = 0;
    integer tile_requests   = 0;
    integer tile_reads      = 0;
    integer tile_writes     = 0;
    integer rate_tokens     = 0;
    integer column_position = 0;
    reg     tile_running    = 1'b0;
    reg     script_reset_read = 1'b0;
    reg     script_reset_write = 1'b0;
    integer forced_entry    = -1;
    integer reset_entry     = 0;
    integer stalled_cycles  = 0;
    integer forced_kind     = -1;
    integer tile_done_total = 0;
    integer whole_at_enable = 0;
    integer done_at_enable  = 0;

    // read beats the tile expects, by enabled index
    reg [31:0] due_cycle [0:63];
    reg [63:0] due_data  [0:63];
    integer    due_head  = 0;
    integer    due_tail  = 0;

    integer transcript_file;
    integer beats_checked = 0;

    // byte address of a tile word
    function [31:0] byte_address;
        input [20:0] burst;
        input integer word_index;
        byte_address = {6'd0, burst, 5'd0} + word_index * 4;
    endfunction

    task expect_read;
        input [20:0]  burst;
        input integer entry;
        integer beat;
        reg [31:0] low;
        reg [31:0] high;
        begin
            for (beat = 0; beat < 4; beat = beat + 1) begin
                if (entry >= 0) begin
                    low  = reference[entry * 8 + beat * 2];
                    high = reference[entry * 8 + beat * 2 + 1];
                end else begin
                    u_board.u_part.backdoor_read(byte_address(burst, beat * 2), low);
                    u_board.u_part.backdoor_read(byte_address(burst, beat * 2 + 1), high);
                end
                due_cycle[due_tail % 64] = enabled_count + LATENCY + beat;
                due_data[due_tail % 64]  = {high, low};
                due_tail = due_tail + 1;
            end
        end
    endtask

    // A burst reaches the reference with its last beat, because the bridge
    // drops one whose beats a tile reset cut.
    reg [31:0] burst_words [0:7];
    integer    whole_writes = 0;

    task apply_beat;
        input integer entry;
        input integer beat;
        input [63:0]  data;
        input [7:0]   mask;
        integer half;
        integer lane;
        integer word_index;
        reg [31:0] word;
        begin
            if (beat == 0)
                for (word_index = 0; word_index < 8; word_index = word_index + 1)
                    burst_words[word_index] = reference[entry * 8 + word_index];
            for (half = 0; half < 2; half = half + 1) begin
                word = burst_words[beat * 2 + half];
                for (lane = 0; lane < 4; lane = lane + 1)
                    if (mask[half * 4 + lane])
                        word[lane * 8 +: 8] = data[half * 32 + lane * 8 +: 8];
                burst_words[beat * 2 + half] = word;
            end
            if (beat == 3) begin
                for (word_index = 0; word_index < 8; word_index = word_index + 1)
                    reference[entry * 8 + word_index] = burst_words[word_index];
                whole_writes = whole_writes + 1;
            end
        end
    endtask

    // sequential streams of the rate test: two columns read, one written,
    // each 4 MB from the next
    function [20:0] stream_address;
        input integer position;
        integer stream;
        begin
            stream = position % 3;
            stream_address = (stream << 17) + position / 3;
        end
    endfunction

    reg [63:0] next_data;
    reg [7:0]  next_mask;
    integer    kind;
    integer    entry_choice;

    always @(posedge tile_clock) begin
        if (TILE_RATE != 0)
            rate_tokens = rate_tokens + TILE_RATE;

        if (tile_reset) begin
            // A request may leave reset already presented, so that it meets
            // the first enabled cycle after the reset.
            tile_req_valid   <= script_reset_read || script_reset_write;
            tile_req_write   <= script_reset_write;
            tile_req_address <= pool[reset_entry];
            tile_wdata       <= {32'h5e5e0000 + reset_entry, 32'ha1a10000 + reset_entry};
            tile_wmask       <= 8'hff;
            enabled_count  = 0;
            since_request  = 0;
            beats_to_send  = script_reset_write ? 3 : 0;
            write_entry    = reset_entry;
            write_beat     = 0;
            due_head       = due_tail;
        end else if (enable_now) begin
            // read beats of this enabled cycle
            if (mem_rvalid) begin
                if (due_head == due_tail || due_cycle[due_head % 64] != enabled_count) begin
                    $display("ERROR %0t: read beat in enabled cycle %0d was not due", $time, enabled_count);
                    errors = errors + 1;
                end else if (mem_rdata !== due_data[due_head % 64]) begin
                    $display("ERROR %0t: enabled cycle %0d read %h expected %h", $time,
                             enabled_count, mem_rdata, due_data[due_head % 64]);
                    errors = errors + 1;
                end
                if (due_head != due_tail)
                    due_head = due_head + 1;
                beats_checked = beats_checked + 1;
                if (MODE == 0)
                    $fdisplay(transcript_file, "%0d read %h", enabled_count, mem_rdata);
            end else if (due_head != due_tail && due_cycle[due_head % 64] == enabled_count) begin
                $display("ERROR %0t: read beat missing in enabled cycle %0d", $time, enabled_count);
                errors = errors + 1;
                due_head = due_head + 1;
            end

            // this cycle's transfer, as presented
            if (tile_req_valid && MODE == 0)
                $fdisplay(transcript_file, "%0d %s %h", enabled_count,
                          tile_req_write ? "write" : "read", tile_req_address);
            if (tile_req_valid && !tile_req_write)
                expect_read(tile_req_address, MODE == 2 ? -1 : write_entry_of(tile_req_address));
            if (tile_req_valid && tile_req_write && MODE != 2)
                apply_beat(write_entry, 0, tile_wdata, tile_wmask);
            else if (!tile_req_valid && write_beat != 0 && MODE != 2)
                apply_beat(write_entry, write_beat, tile_wdata, tile_wmask);

            // next cycle's transfer
            since_request = since_request + 1;
            enabled_count = enabled_count + 1;
            tile_req_valid <= 1'b0;
            next_data = {$random(tile_seed), $random(tile_seed)};
            next_mask = ($random(tile_seed) & 3) == 0 ? $random(tile_seed) : 8'hff;
            if (tile_req_valid && tile_req_write)
                write_beat = 1;
            else if (write_beat != 0)
                write_beat = (write_beat + 1) % 4;

            kind = -1;
            if (beats_to_send != 0) begin
                beats_to_send = beats_to_send - 1;
            end else if (forced_kind >= 0 && since_request >= 4) begin
                kind = forced_kind;
                entry_choice = forced_entry;
                forced_kind = -1;
            end else if (tile_running && since_request >= 4 && tile_requests < TILE_REQUESTS &&
                         enabled_count >= SCRIPT_START &&
                         (MODE == 2 ? rate_tokens >= 32 || TILE_RATE == 0
                                    : ($random(tile_seed) & 3) != 0)) begin
                if (MODE == 2) begin
                    kind = column_position % 3 == 2 ? 1 : 0;
                    entry_choice = 0;
                end else begin
                    kind = $random(tile_seed) & 1;
                    entry_choice = $random(tile_seed) & (POOL - 1);
                end
            end

            if (kind >= 0) begin
                tile_req_valid   <= 1'b1;
                tile_req_write   <= kind == 1;
                tile_req_address <= MODE == 2 ? stream_address(column_position) : pool[entry_choice];
                since_request    = 0;
                tile_requests    = tile_requests + 1;
                if (MODE == 2) begin
                    column_position = column_position + 1;
                    if (TILE_RATE != 0)
                        rate_tokens = rate_tokens - 32;
                end
                if (kind == 1) begin
                    tile_writes   = tile_writes + 1;
                    beats_to_send = 3;
                    write_entry   = entry_choice;
                end else begin
                    tile_reads = tile_reads + 1;
                end
            end
            tile_wdata <= next_data;
            tile_wmask <= next_mask;

            // counts as the enable stops
            whole_at_enable = whole_writes;
            done_at_enable  = tile_done_total;
        end
    end

    always @(posedge tile_clock)
        if (!tile_reset && !enable_now && tile_requests < TILE_REQUESTS)
            stalled_cycles = stalled_cycles + 1;

    function integer write_entry_of;
        input [20:0] burst;
        integer entry;
        begin
            write_entry_of = 0;
            for (entry = 0; entry < POOL; entry = entry + 1)
                if (pool[entry] == burst)
                    write_entry_of = entry;
        end
    endfunction

    // =========================================================================
    // Tile reset observations
    // =========================================================================
    integer reset_cycles      = 0;
    integer longest_reset     = 0;
    integer shortest_reset    = 1000;
    reg     reset_seen        = 1'b0;
    reg     first_after_reset = 1'b0;
    integer cycles_after_reset = -1;

    always @(posedge tile_clock) begin
        if (tile_reset) begin
            reset_cycles = reset_cycles + 1;
            if (tile_enable) begin
                $display("ERROR %0t: tile enabled during tile reset", $time);
                errors = errors + 1;
            end
        end else if (reset_cycles != 0) begin
            if (reset_cycles > longest_reset)  longest_reset  = reset_cycles;
            if (reset_cycles < shortest_reset) shortest_reset = reset_cycles;
            reset_cycles = 0;
            cycles_after_reset = 0;
        end else if (cycles_after_reset >= 0) begin
            // The tree refills in three cycles, so the fourth cycle after the
            // release must be enabled. The count starts at the second.
            if (tile_enable) begin
                if (cycles_after_reset != 2 && reset_seen) begin
                    $display("ERROR %0t: first enabled cycle %0d cycles after the tile reset",
                             $time, cycles_after_reset);
                    errors = errors + 1;
                end
                cycles_after_reset = -1;
            end else begin
                cycles_after_reset = cycles_after_reset + 1;
            end
        end
    end

    // =========================================================================
    // Rate measurement
    // =========================================================================
    integer tile_bursts_done = 0;
    integer host_bursts_done = 0;
    time    window_start     = 0;
    reg     measuring        = 1'b0;

    always @(posedge mem_clock)
        if (measuring && req_valid && req_ready) begin
            if (req_port)
                host_bursts_done = host_bursts_done + 1;
            else
                tile_bursts_done = tile_bursts_done + 1;
        end

    // =========================================================================
    // SDRAM against the reference at a tile reset
    // =========================================================================
    task check_pool;
        input integer cut;
        integer entry;
        integer word_index;
        integer wrong;
        reg [31:0] word;
        begin
            for (entry = 0; entry < POOL; entry = entry + 1) begin
                wrong = -1;
                for (word_index = 7; word_index >= 0; word_index = word_index - 1) begin
                    u_board.u_part.backdoor_read(byte_address(pool[entry], word_index), word);
                    if (word !== reference[entry * 8 + word_index])
                        wrong = word_index;
                end
                // A wrong entry is reported once, then taken from the SDRAM
                if (wrong >= 0) begin
                    u_board.u_part.backdoor_read(byte_address(pool[entry], wrong), word);
                    if (entry == cut)
                        $display("ERROR %0t: burst %h cut by the tile reset was written, word %0d %h, old %h",
                                 $time, pool[entry], wrong, word, reference[entry * 8 + wrong]);
                    else
                        $display("ERROR %0t: burst %h word %0d holds %h, the whole bursts sent give %h",
                                 $time, pool[entry], wrong, word, reference[entry * 8 + wrong]);
                    errors = errors + 1;
                    for (word_index = 0; word_index < 8; word_index = word_index + 1)
                        u_board.u_part.backdoor_read(byte_address(pool[entry], word_index),
                                                     reference[entry * 8 + word_index]);
                end
            end
        end
    endtask

    // =========================================================================
    // Run
    // =========================================================================
    integer round;
    integer whole_before = 0;
    integer done_before  = 0;
    integer beats_cut;
    integer cut_entry;
    integer reads_at_hold;
    integer writes_at_hold;
    integer full_scenarios = 0;
    integer partial_bursts = 0;
    integer reads_caught   = 0;
    integer writes_caught  = 0;
    integer target;
    integer host_done_before;
    real    elapsed_us;
    real    tile_rate_mb;
    real    host_rate_mb;
    integer final_errors;

    always @(posedge mem_clock)
        if (bridge_write_done)
            tile_done_total = tile_done_total + 1;

    // reset request once the tile reaches a chosen enabled cycle
    integer trigger_at = -1;
    always @(posedge mem_clock) begin
        tile_reset_request <= 1'b0;
        if (trigger_at >= 0 && enabled_count >= trigger_at) begin
            tile_reset_request <= 1'b1;
            trigger_at = -1;
        end
    end

    initial begin
        if (MODE == 0)
            transcript_file = $fopen(TRANSCRIPT, "w");
        load_reference;

        // The script starts at a fixed enabled cycle, whatever the real time,
        // so its first reads wait for the SDRAM initialization.
        if (MODE == 0)
            tile_running = 1'b1;

        wait (initialized);
        #(START_DELAY);

        host_running = HOST_MODE != 0;
        host_density = 24;
        frames_on    = HOST_MODE != 0;
        next_frame_time = $time + FRAME_TIME / 3;

        if (MODE == 0) begin
            wait (tile_requests == TILE_REQUESTS);
            // The last reads return after L enabled cycles, however long the
            // tile is stalled, so wait for them rather than for a fixed time.
            timeout_cycles = 0;
            while (beats_checked < 4 * tile_reads && timeout_cycles < 100000) begin
                #(TILE_PERIOD);
                timeout_cycles = timeout_cycles + 1;
            end
            if (beats_checked < 4 * tile_reads) begin
                $display("ERROR last reads never returned");
                errors = errors + 1;
            end
            #(200 * TILE_PERIOD);
            $display("tile script done at %0t ps after %0d stalled tile cycles", $time, stalled_cycles);
        end

        if (MODE == 1) begin
            // Each round runs a little traffic, then a write, two reads and a
            // write, and asks for the reset at a point that moves from round
            // to round.
            for (round = 0; round < RESET_ROUNDS; round = round + 1) begin
                tile_running = 1'b1;
                #((20 + round % 5) * TILE_PERIOD);
                tile_running = 1'b0;
                wait (beats_to_send == 0);
                @(posedge tile_clock);
                forced_entry = 1; forced_kind = 1;
                wait (forced_kind == -1);
                forced_entry = 2; forced_kind = 0;
                wait (forced_kind == -1);
                trigger_at = enabled_count + round % 12;
                forced_entry = 3; forced_kind = 0;
                wait (forced_kind == -1);
                forced_entry = 4; forced_kind = 1;
                wait (trigger_at < 0);
                reset_seen = 1'b1;

                // What the reset caught, seen in its first cycle, before the
                // tile model clears its state. The enable stopped earlier,
                // so the counts are those of the last enabled cycle.
                wait (tile_reset);
                beats_cut      = write_beat;
                cut_entry      = write_beat != 0 ? write_entry : -1;
                reads_at_hold  = (due_tail - due_head) / 4;
                writes_at_hold = (whole_at_enable - whole_before) - (done_at_enable - done_before);
                if (beats_cut != 0) partial_bursts = partial_bursts + 1;
                if (reads_at_hold >= 2) reads_caught = reads_caught + 1;
                if (writes_at_hold >= 1) writes_caught = writes_caught + 1;
                if (beats_cut != 0 && reads_at_hold >= 2 && writes_at_hold >= 1)
                    full_scenarios = full_scenarios + 1;

                // every whole burst performed, the cut one not
                if (tile_done_total - done_before != whole_writes - whole_before) begin
                    $display("ERROR %0t: round %0d, %0d writes performed for %0d whole bursts sent",
                             $time, round, tile_done_total - done_before, whole_writes - whole_before);
                    errors = errors + 1;
                end
                whole_before = whole_writes;
                done_before  = tile_done_total;
                check_pool(cut_entry);

                // first enabled cycle after the reset: a read or a write
                reset_entry        = round % POOL;
                script_reset_read  = round % 2 == 0;
                script_reset_write = round % 2 == 1;
                wait (!tile_reset);
                script_reset_read  = 1'b0;
                script_reset_write = 1'b0;
                if (round % 2 == 0) tile_reads = tile_reads + 1;
                else                tile_writes = tile_writes + 1;
                tile_requests = tile_requests + 1;
                wait (tile_reset_done);
                wait (!tile_reset_busy);
                #(60 * TILE_PERIOD);
                $display("round %0d: reset caught %0d beats of a burst, %0d reads due, %0d whole writes unperformed",
                         round, beats_cut, reads_at_hold, writes_at_hold);
            end
            tile_running = 1'b1;
            #(100 * TILE_PERIOD);
            tile_running = 1'b0;
            #(200 * TILE_PERIOD);
            if (full_scenarios == 0 || partial_bursts == 0 || reads_caught == 0 || writes_caught == 0) begin
                $display("ERROR reset scenario not reached: %0d full, %0d partial, %0d reads, %0d writes",
                         full_scenarios, partial_bursts, reads_caught, writes_caught);
                errors = errors + 1;
            end
            if (shortest_reset < 16) begin
                $display("ERROR tile reset lasted only %0d cycles", shortest_reset);
                errors = errors + 1;
            end
            $display("reset rounds %0d: %0d full scenarios, %0d partial bursts, reset %0d to %0d cycles",
                     RESET_ROUNDS, full_scenarios, partial_bursts, shortest_reset, longest_reset);
        end

        if (MODE == 2) begin
            tile_running = 1'b1;
            #(100000000);
            measuring        = 1'b1;
            window_start     = $time;
            #(RATE_TIME);
            measuring        = 1'b0;
            elapsed_us   = ($time - window_start) / 1000000.0;
            tile_rate_mb = tile_bursts_done * 32.0 / elapsed_us;
            host_rate_mb = host_bursts_done * 32.0 / elapsed_us;
            $display("rate: tile %0.1f MB/s (%0d reads, %0d writes in total), host %0.1f MB/s, sum %0.1f MB/s, efficiency %0.1f %%",
                     tile_rate_mb, tile_reads, tile_writes, host_rate_mb, tile_rate_mb + host_rate_mb,
                     (tile_rate_mb + host_rate_mb) / 4.0);
            $display("rate: tile enabled in %0.1f %% of its cycles", 100.0 * enabled_count /
                     (($time - window_start + 100000000) / TILE_PERIOD));
            tile_running = 1'b0;
            #(400 * TILE_PERIOD);
        end

        if (MODE == 0)
            $fclose(transcript_file);

        if (beats_checked == 0) begin
            $display("ERROR no read beats checked");
            errors = errors + 1;
        end
        $display("tile requests %0d (%0d reads, %0d writes), %0d beats checked, host bursts %0d, refreshes %0d",
                 tile_requests, tile_reads, tile_writes, beats_checked, host_bursts,
                 u_board.u_part.refresh_count);
        final_errors = errors + sdram_errors + u_board.contention_count + u_bridge.rule_errors;
        if (final_errors == 0)
            $display("PASS tb_bridge mode %0d", MODE);
        else
            $display("FAIL tb_bridge mode %0d: %0d errors", MODE, final_errors);
        $finish;
    end

endmodule
