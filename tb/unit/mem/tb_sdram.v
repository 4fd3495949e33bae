// =============================================================================
// tb_sdram.v  Controller and arbiter against the SDRAM model
// =============================================================================
`timescale 1ps/1ps

module tb_sdram;

    parameter SEED         = 1;
    parameter DENSE_TIME   = 150000000;
    parameter SPARSE_TIME  = 60000000;
    parameter FRAME_TIME   = 60000000;
    parameter CAPTURE_DELAY   = 1;
    parameter CLOCK_OUT_DELAY = 4500;
    parameter DATA_BACK_DELAY = 1000;

    localparam PERIOD    = 10000;
    localparam POOL      = 48;
    localparam QUEUE     = 8;

    // =========================================================================
    // Clock, reset and design
    // =========================================================================
    // reset rises after time zero so that every simulator sees the edge
    reg clock = 1'b0;
    reg reset = 1'b0;
    always #(PERIOD / 2) clock = ~clock;
    initial #1 reset = 1'b1;

    reg         port_valid   [0:1];
    reg         port_write   [0:1];
    reg  [20:0] port_address [0:1];
    wire        port_ready   [0:1];
    wire        port_wdata_ready [0:1];
    wire [31:0] port_wdata   [0:1];
    wire [3:0]  port_wmask   [0:1];
    wire        port_rdata_valid [0:1];
    wire [31:0] port_rdata   [0:1];
    wire        port_write_done  [0:1];
    reg         host_frame_pending = 1'b0;

    wire        req_valid, req_ready, req_write, req_port;
    wire [20:0] req_address;
    wire        wdata_ready, wdata_port, rdata_valid, rdata_port, write_done, write_done_port;
    wire [31:0] wdata, rdata;
    wire [3:0]  wmask;

    sb_memory_arbiter u_arbiter (
        .clock              (clock),
        .reset              (reset),
        .bridge_req_valid   (port_valid[0]),
        .bridge_req_ready   (port_ready[0]),
        .bridge_req_write   (port_write[0]),
        .bridge_req_address (port_address[0]),
        .bridge_wdata_ready (port_wdata_ready[0]),
        .bridge_wdata       (port_wdata[0]),
        .bridge_wmask       (port_wmask[0]),
        .bridge_rdata_valid (port_rdata_valid[0]),
        .bridge_rdata       (port_rdata[0]),
        .bridge_write_done  (port_write_done[0]),
        .host_req_valid     (port_valid[1]),
        .host_req_ready     (port_ready[1]),
        .host_req_write     (port_write[1]),
        .host_req_address   (port_address[1]),
        .host_wdata_ready   (port_wdata_ready[1]),
        .host_wdata         (port_wdata[1]),
        .host_wmask         (port_wmask[1]),
        .host_rdata_valid   (port_rdata_valid[1]),
        .host_rdata         (port_rdata[1]),
        .host_write_done    (port_write_done[1]),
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

    sb_sdram_controller #(.CAPTURE_DELAY(CAPTURE_DELAY)) u_controller (
        .clock           (clock),
        .reset           (reset),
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
        .clock       (clock),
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

    sdram_board #(
        .CLOCK_OUT_DELAY   (CLOCK_OUT_DELAY),
        .COMMAND_OUT_DELAY (CLOCK_OUT_DELAY),
        .DATA_BACK_DELAY   (DATA_BACK_DELAY)
    ) u_board (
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

    // =========================================================================
    // Address pool
    // =========================================================================
    // A few rows in every bank, two columns per row, and four bursts placed
    // 4 MB apart, so that hits, misses, bank conflicts and the hash all occur.
    reg [20:0] pool [0:POOL-1];
    reg [12:0] pool_rows    [0:3];
    reg [5:0]  pool_columns [0:2];
    integer    seed = SEED;
    integer    p;

    initial begin
        pool_rows[0]    = 13'h0000;
        pool_rows[1]    = 13'h0001;
        pool_rows[2]    = 13'h0a03;
        pool_rows[3]    = 13'h1ffe;
        pool_columns[0] = 6'd1;
        pool_columns[1] = 6'd63;
        pool_columns[2] = 6'd30;
        for (p = 0; p < POOL - 4; p = p + 1)
            pool[p] = {pool_rows[p[3:2]], p[1:0], pool_columns[p / 16]};
        for (p = 0; p < 4; p = p + 1)
            pool[POOL - 4 + p] = 21'd20 + (p << 17);
    end

    // =========================================================================
    // Reference memory
    // =========================================================================
    reg [31:0] reference [0:POOL*8-1];

    task load_reference;
        integer entry;
        integer beat;
        reg [31:0] word;
        begin
            for (entry = 0; entry < POOL; entry = entry + 1)
                for (beat = 0; beat < 8; beat = beat + 1) begin
                    u_board.u_part.backdoor_read({6'd0, pool[entry], 5'd0} + beat * 4, word);
                    reference[entry * 8 + beat] = word;
                end
        end
    endtask

    // =========================================================================
    // Traffic
    // =========================================================================
    integer    density [0:1];
    reg        frame_test = 1'b0;

    // Per-port request queues. An entry leaves the queue when the controller
    // takes it, and the port moves on to the next entry at its own handshake,
    // because the host port holds taken requests in a register slice.
    reg [5:0]  request_entry [0:1][0:QUEUE-1];
    reg        request_write [0:1][0:QUEUE-1];
    reg [31:0] request_data  [0:1][0:QUEUE*8-1];
    reg [3:0]  request_mask  [0:1][0:QUEUE*8-1];
    integer    request_head  [0:1];
    integer    request_count [0:1];
    integer    present_head  [0:1];

    // write beats owed to the controller, and read data expected
    reg [31:0] beat_data  [0:1][0:63];
    reg [3:0]  beat_mask  [0:1][0:63];
    integer    beat_head  [0:1];
    integer    beat_tail  [0:1];
    reg [31:0] expect_data [0:1][0:127];
    integer    expect_head [0:1];
    integer    expect_tail [0:1];

    integer    issued_reads  [0:1];
    integer    issued_writes [0:1];
    integer    returned_beats [0:1];
    integer    done_writes   [0:1];
    integer    errors = 0;

    assign port_wdata[0] = beat_data[0][beat_head[0][5:0]];
    assign port_wmask[0] = beat_mask[0][beat_head[0][5:0]];
    assign port_wdata[1] = beat_data[1][beat_head[1][5:0]];
    assign port_wmask[1] = beat_mask[1][beat_head[1][5:0]];

    integer port;
    integer slot;
    integer beat;
    integer entry;
    reg [31:0] merged;

    initial begin
        for (port = 0; port < 2; port = port + 1) begin
            port_valid[port]    = 1'b0;
            port_write[port]    = 1'b0;
            port_address[port]  = 21'd0;
            request_head[port]  = 0;
            request_count[port] = 0;
            present_head[port]  = 0;
            beat_head[port]     = 0;
            beat_tail[port]     = 0;
            expect_head[port]   = 0;
            expect_tail[port]   = 0;
            issued_reads[port]  = 0;
            issued_writes[port] = 0;
            returned_beats[port] = 0;
            done_writes[port]   = 0;
            density[port]       = 0;
        end
    end

    always @(posedge clock) begin
        // port handshakes
        for (port = 0; port < 2; port = port + 1)
            if (port_valid[port] && port_ready[port])
                present_head[port] = present_head[port] + 1;

        // grant: update the reference in the order the controller will work
        if (req_valid && req_ready) begin
            port  = req_port;
            slot  = request_head[port] % QUEUE;
            entry = request_entry[port][slot];
            if (req_address !== pool[entry] || req_write !== request_write[port][slot]) begin
                $display("ERROR port %0d: granted request does not match its queue", port);
                errors = errors + 1;
            end
            for (beat = 0; beat < 8; beat = beat + 1) begin
                if (request_write[port][slot]) begin
                    merged = reference[entry * 8 + beat];
                    if (request_mask[port][slot * 8 + beat][0]) merged[7:0]   = request_data[port][slot * 8 + beat][7:0];
                    if (request_mask[port][slot * 8 + beat][1]) merged[15:8]  = request_data[port][slot * 8 + beat][15:8];
                    if (request_mask[port][slot * 8 + beat][2]) merged[23:16] = request_data[port][slot * 8 + beat][23:16];
                    if (request_mask[port][slot * 8 + beat][3]) merged[31:24] = request_data[port][slot * 8 + beat][31:24];
                    reference[entry * 8 + beat] = merged;
                    beat_data[port][beat_tail[port] % 64] = request_data[port][slot * 8 + beat];
                    beat_mask[port][beat_tail[port] % 64] = request_mask[port][slot * 8 + beat];
                    beat_tail[port] = beat_tail[port] + 1;
                end else begin
                    expect_data[port][expect_tail[port] % 128] = reference[entry * 8 + beat];
                    expect_tail[port] = expect_tail[port] + 1;
                end
            end
            if (request_write[port][slot])
                issued_writes[port] = issued_writes[port] + 1;
            else
                issued_reads[port] = issued_reads[port] + 1;
            request_head[port]  = request_head[port] + 1;
            request_count[port] = request_count[port] - 1;
        end

        // write beats and read data
        for (port = 0; port < 2; port = port + 1) begin
            if (port_wdata_ready[port]) begin
                if (beat_head[port] == beat_tail[port]) begin
                    $display("ERROR port %0d: write beat pulled with none owed", port);
                    errors = errors + 1;
                end
                beat_head[port] <= beat_head[port] + 1;
            end
            if (port_rdata_valid[port]) begin
                if (expect_head[port] == expect_tail[port]) begin
                    $display("ERROR port %0d: read beat with none expected", port);
                    errors = errors + 1;
                end else if (port_rdata[port] !== expect_data[port][expect_head[port] % 128]) begin
                    $display("ERROR %0t port %0d: read %h expected %h", $time, port,
                             port_rdata[port], expect_data[port][expect_head[port] % 128]);
                    errors = errors + 1;
                end
                expect_head[port]    = expect_head[port] + 1;
                returned_beats[port] = returned_beats[port] + 1;
            end
            if (port_write_done[port])
                done_writes[port] = done_writes[port] + 1;
        end

        // new requests
        for (port = 0; port < 2; port = port + 1) begin
            if (request_count[port] < QUEUE && ($random(seed) & 255) < density[port]) begin
                slot = (request_head[port] + request_count[port]) % QUEUE;
                if (frame_test && port == 1) begin
                    request_entry[port][slot] = 40 + (request_head[port] + request_count[port]) % 4;
                    request_write[port][slot] = 1'b1;
                end else begin
                    request_entry[port][slot] = ($random(seed) & 63) % POOL;
                    request_write[port][slot] = $random(seed) & 1;
                end
                for (beat = 0; beat < 8; beat = beat + 1) begin
                    request_data[port][slot * 8 + beat] = $random(seed);
                    request_mask[port][slot * 8 + beat] = ($random(seed) & 3) == 0 ? $random(seed) : 4'hf;
                end
                request_count[port] = request_count[port] + 1;
            end
        end

        // present the first entry not yet taken by the port
        for (port = 0; port < 2; port = port + 1) begin
            port_valid[port]   <= present_head[port] - request_head[port] < request_count[port];
            port_address[port] <= pool[request_entry[port][present_head[port] % QUEUE]];
            port_write[port]   <= request_write[port][present_head[port] % QUEUE];
        end
    end

    // =========================================================================
    // Frame service check
    // =========================================================================
    integer host_run = 0;
    integer longest_host_run = 0;
    integer frames_seen = 0;
    reg     bridge_waited = 1'b0;

    always @(posedge clock) begin
        if (req_valid && req_ready && frame_test) begin
            if (req_port) begin
                host_run = host_run + 1;
                if (host_run > longest_host_run)
                    longest_host_run = host_run;
                if (host_run > 46 && bridge_waited) begin
                    $display("ERROR host served %0d bursts in a row while the bridge waited", host_run);
                    errors = errors + 1;
                end
                if (port_valid[0])
                    bridge_waited = 1'b1;
            end else begin
                if (host_run == 46)
                    frames_seen = frames_seen + 1;
                host_run      = 0;
                bridge_waited = 1'b0;
            end
        end
    end

    // =========================================================================
    // Run
    // =========================================================================
    integer final_errors;
    integer check_word;
    integer check_entry;
    reg [31:0] stored;

    initial begin
        #(20 * PERIOD);
        @(negedge clock) reset = 1'b0;
        load_reference;
        wait (initialized);
        $display("initialized at %0t ps", $time);

        // every port as busy as it can be, so refresh must be forced
        density[0] = 256;
        density[1] = 256;
        #(DENSE_TIME);

        // light traffic, refresh in idle time
        density[0] = 12;
        density[1] = 6;
        #(SPARSE_TIME);

        // host frames against a busy bridge
        density[0] = 0;
        density[1] = 0;
        wait (request_count[0] == 0 && request_count[1] == 0);
        #(40 * PERIOD);
        frame_test = 1'b1;
        host_frame_pending = 1'b1;
        density[0] = 256;
        density[1] = 256;
        #(FRAME_TIME);
        host_frame_pending = 1'b0;
        density[0] = 0;
        density[1] = 0;
        wait (request_count[0] == 0 && request_count[1] == 0);
        #(100 * PERIOD);

        // counts
        for (port = 0; port < 2; port = port + 1) begin
            if (returned_beats[port] != issued_reads[port] * 8 || expect_head[port] != expect_tail[port]) begin
                $display("ERROR port %0d: %0d read beats for %0d reads", port, returned_beats[port], issued_reads[port]);
                errors = errors + 1;
            end
            if (done_writes[port] != issued_writes[port] || beat_head[port] != beat_tail[port]) begin
                $display("ERROR port %0d: %0d writes done of %0d", port, done_writes[port], issued_writes[port]);
                errors = errors + 1;
            end
        end

        // the array must hold the reference
        for (check_entry = 0; check_entry < POOL; check_entry = check_entry + 1)
            for (check_word = 0; check_word < 8; check_word = check_word + 1) begin
                u_board.u_part.backdoor_read({6'd0, pool[check_entry], 5'd0} + check_word * 4, stored);
                if (stored !== reference[check_entry * 8 + check_word]) begin
                    $display("ERROR array burst %h word %0d holds %h expected %h",
                             pool[check_entry], check_word, stored, reference[check_entry * 8 + check_word]);
                    errors = errors + 1;
                end
            end

        if (frames_seen == 0 || longest_host_run != 46) begin
            $display("ERROR frame service: %0d frames, longest host run %0d", frames_seen, longest_host_run);
            errors = errors + 1;
        end

        $display("reads %0d + %0d, writes %0d + %0d, refreshes %0d, activates %0d, frames %0d",
                 issued_reads[0], issued_reads[1], issued_writes[0], issued_writes[1],
                 u_board.u_part.refresh_count, u_board.u_part.activate_count, frames_seen);
        final_errors = errors + sdram_errors + u_board.contention_count;
        if (final_errors == 0)
            $display("PASS tb_sdram");
        else
            $display("FAIL tb_sdram: %0d errors (%0d from the SDRAM model)", final_errors,
                     sdram_errors + u_board.contention_count);
        $finish;
    end

endmodule
