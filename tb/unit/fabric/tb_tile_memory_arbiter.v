// =============================================================================
// tb_tile_memory_arbiter.v  Self-checking testbench for the memory arbiter
// =============================================================================
`timescale 1ns/1ps

module tb_tile_memory_arbiter;

    localparam LATENCY     = 16;
    localparam REQUESTERS  = 9;
    localparam QUEUE_DEPTH = 1 << 16;

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #5 clock = ~clock;

    reg  [8:0]      mreq_valid   = 9'd0;
    reg  [8:0]      mreq_write   = 9'd0;
    reg  [9*21-1:0] mreq_address = 0;
    wire [8:0]      mreq_grant;
    reg  [9*64-1:0] mwdata       = 0;
    reg  [9*8-1:0]  mwmask       = 0;
    wire [8:0]      mrdata_valid;
    wire [63:0]     mrdata;
    wire            mem_req_valid, mem_req_write;
    wire [20:0]     mem_req_address;
    wire [63:0]     mem_wdata;
    wire [7:0]      mem_wmask;
    wire            reply_valid;
    wire [20:0]     reply_address;
    wire [3:0]      reply_requester;

    wire            mem_rvalid;
    wire [63:0]     mem_rdata;

    sb_tile_memory_arbiter dut (
        .clock           (clock),
        .reset           (reset),
        .mreq_valid      (mreq_valid),
        .mreq_write      (mreq_write),
        .mreq_address    (mreq_address),
        .mreq_grant      (mreq_grant),
        .mwdata          (mwdata),
        .mwmask          (mwmask),
        .mrdata_valid    (mrdata_valid),
        .mrdata          (mrdata),
        .mem_req_valid   (mem_req_valid),
        .mem_req_write   (mem_req_write),
        .mem_req_address (mem_req_address),
        .mem_wdata       (mem_wdata),
        .mem_wmask       (mem_wmask),
        .mem_rvalid      (mem_rvalid),
        .mem_rdata       (mem_rdata),
        .reply_valid     (reply_valid),
        .reply_address   (reply_address),
        .reply_requester (reply_requester)
    );

    // Read data is a function of the address and beat, so the model needs no
    // storage and every routed beat can be checked.
    function [63:0] pattern(input [20:0] address, input [1:0] beat);
        pattern = {11'h5a5, address, beat, 8'h3c, ~address};
    endfunction

    function [63:0] write_pattern(input integer requester, input integer sequence_number, input integer beat);
        write_pattern = {requester[7:0], sequence_number[23:0], beat[7:0], 24'hc0ffee};
    endfunction

    // -------------------------------------------------------------------------
    // Port model: four-cycle rule, write beats, read returns
    // -------------------------------------------------------------------------

    integer errors = 0;
    integer cycle  = 0;

    reg [63:0] return_data  [0:63];
    reg        return_valid [0:63];
    reg        model_rvalid = 1'b0;
    reg [63:0] model_rdata  = 64'd0;
    assign mem_rvalid = model_rvalid;
    assign mem_rdata  = model_rdata;

    // Grants in order, as the port must see them
    reg [20:0] grant_address   [0:QUEUE_DEPTH-1];
    reg        grant_write     [0:QUEUE_DEPTH-1];
    reg [3:0]  grant_requester [0:QUEUE_DEPTH-1];
    integer    grant_cycle     [0:QUEUE_DEPTH-1];
    integer    grant_sequence  [0:QUEUE_DEPTH-1];
    integer    grants_made = 0;
    integer    grants_seen = 0;
    integer    last_request_cycle = -100;

    // Reads in port order, for the trace reply check
    reg [20:0] read_address   [0:QUEUE_DEPTH-1];
    reg [3:0]  read_requester [0:QUEUE_DEPTH-1];
    integer    reads_sent    = 0;
    integer    replies_seen  = 0;

    integer    port_write_beat = 4;
    integer    port_write_index;
    integer    i;

    initial
        for (i = 0; i < 64; i = i + 1)
            return_valid[i] = 1'b0;

    always @(posedge clock) begin
        if (!reset) begin
            if (port_write_beat < 4) begin
                if (mem_wdata !== write_pattern(grant_requester[port_write_index], grant_sequence[port_write_index], port_write_beat) ||
                    mem_wmask !== (8'hff >> port_write_beat)) begin
                    $display("ERROR: write beat %0d of grant %0d is %h mask %h at %0t", port_write_beat,
                             port_write_index, mem_wdata, mem_wmask, $time);
                    errors = errors + 1;
                end
                port_write_beat = port_write_beat + 1;
            end

            if (mem_req_valid) begin
                if (cycle - last_request_cycle < 4) begin
                    $display("ERROR: port requests %0d cycles apart at %0t", cycle - last_request_cycle, $time);
                    errors = errors + 1;
                end
                last_request_cycle = cycle;
                if (grants_seen >= grants_made) begin
                    $display("ERROR: port request without a grant at %0t", $time);
                    errors = errors + 1;
                end else begin
                    if (mem_req_address !== grant_address[grants_seen] || mem_req_write !== grant_write[grants_seen] ||
                        cycle != grant_cycle[grants_seen] + 2) begin
                        $display("ERROR: port request %0d: address %h write %b cycle %0d, expected %h %b %0d", grants_seen,
                                 mem_req_address, mem_req_write, cycle, grant_address[grants_seen],
                                 grant_write[grants_seen], grant_cycle[grants_seen] + 2);
                        errors = errors + 1;
                    end
                    if (mem_req_write) begin
                        port_write_index = grants_seen;
                        port_write_beat  = 0;
                        if (mem_wdata !== write_pattern(grant_requester[grants_seen], grant_sequence[grants_seen], 0) ||
                            mem_wmask !== 8'hff) begin
                            $display("ERROR: write beat 0 of grant %0d is %h mask %h at %0t", grants_seen,
                                     mem_wdata, mem_wmask, $time);
                            errors = errors + 1;
                        end
                        port_write_beat = 1;
                    end else begin
                        read_address[reads_sent]   = mem_req_address;
                        read_requester[reads_sent] = grant_requester[grants_seen];
                        reads_sent = reads_sent + 1;
                        for (i = 0; i < 4; i = i + 1) begin
                            return_valid[(cycle + LATENCY + i) % 64] = 1'b1;
                            return_data[(cycle + LATENCY + i) % 64]  = pattern(mem_req_address, i);
                        end
                    end
                    grants_seen = grants_seen + 1;
                end
            end
            model_rvalid <= return_valid[(cycle + 1) % 64];
            model_rdata  <= return_data[(cycle + 1) % 64];
            return_valid[(cycle + 1) % 64] = 1'b0;
        end
    end

    always @(posedge clock)
        if (!reset)
            cycle <= cycle + 1;

    // -------------------------------------------------------------------------
    // Requesters
    // -------------------------------------------------------------------------

    integer seed          = 7;
    integer request_rate  = 100;
    integer write_rate    = 50;
    integer withdraw_rate = 0;
    integer r;

    integer    raised_cycle   [0:REQUESTERS-1];
    integer    sequence_count [0:REQUESTERS-1];
    integer    beat_index     [0:REQUESTERS-1];
    integer    beat_sequence  [0:REQUESTERS-1];
    integer    grants_to      [0:REQUESTERS-1];
    integer    worst_wait = 0;
    integer    others_since   [0:REQUESTERS-1];
    reg [20:0] expected_read_address [0:REQUESTERS-1][0:255];
    integer    expected_head  [0:REQUESTERS-1];
    integer    expected_tail  [0:REQUESTERS-1];
    integer    return_beat    [0:REQUESTERS-1];
    integer    last_granted = -1;
    integer    rotation_errors = 0;
    reg        check_rotation = 1'b0;
    integer    withdrawals = 0;
    integer    read_beats_received = 0;

    initial
        for (r = 0; r < REQUESTERS; r = r + 1) begin
            raised_cycle[r]   = 0;
            sequence_count[r] = 0;
            beat_index[r]     = 4;
            grants_to[r]      = 0;
            others_since[r]   = 0;
            expected_head[r]  = 0;
            expected_tail[r]  = 0;
            return_beat[r]    = 0;
        end

    always @(posedge clock) begin
        if (!reset) begin
            for (r = 0; r < REQUESTERS; r = r + 1) begin
                // Write beats in grant + 1 + k
                if (beat_index[r] < 4) begin
                    mwdata[64*r +: 64] <= write_pattern(r, beat_sequence[r], beat_index[r]);
                    mwmask[8*r +: 8]   <= 8'hff >> beat_index[r];
                    beat_index[r] = beat_index[r] + 1;
                end else begin
                    mwdata[64*r +: 64] <= 64'hx;
                    mwmask[8*r +: 8]   <= 8'hx;
                end

                if (mreq_grant[r]) begin
                    if (!mreq_valid[r]) begin
                        $display("ERROR: grant to idle requester %0d at %0t", r, $time);
                        errors = errors + 1;
                    end
                    if (cycle - raised_cycle[r] > worst_wait)
                        worst_wait = cycle - raised_cycle[r];
                    if (cycle - raised_cycle[r] > 3 + 4 * (REQUESTERS - 1)) begin
                        $display("ERROR: requester %0d waited %0d cycles at %0t", r, cycle - raised_cycle[r], $time);
                        errors = errors + 1;
                    end
                    if (check_rotation && last_granted >= 0 && (r != (last_granted + 1) % REQUESTERS ||
                                                                 cycle != grant_cycle[grants_made - 1] + 4))
                        rotation_errors = rotation_errors + 1;
                    last_granted = r;
                    grant_address[grants_made]   = mreq_address[21*r +: 21];
                    grant_write[grants_made]     = mreq_write[r];
                    grant_requester[grants_made] = r;
                    grant_cycle[grants_made]     = cycle;
                    grant_sequence[grants_made]  = sequence_count[r];
                    grants_made  = grants_made + 1;
                    grants_to[r] = grants_to[r] + 1;
                    if (mreq_write[r]) begin
                        beat_index[r]    = 0;
                        beat_sequence[r] = sequence_count[r];
                        mwdata[64*r +: 64] <= write_pattern(r, sequence_count[r], 0);
                        mwmask[8*r +: 8]   <= 8'hff;
                        beat_index[r] = 1;
                    end else begin
                        expected_read_address[r][expected_tail[r] % 256] = mreq_address[21*r +: 21];
                        expected_tail[r] = expected_tail[r] + 1;
                    end
                    sequence_count[r] = sequence_count[r] + 1;
                    mreq_valid[r] <= 1'b0;
                end else if (mreq_valid[r] && ($random(seed) & 1023) < withdraw_rate) begin
                    mreq_valid[r] <= 1'b0;
                    withdrawals = withdrawals + 1;
                end else if (!mreq_valid[r] && beat_index[r] >= 4 && ($random(seed) & 127) < request_rate) begin
                    mreq_valid[r]               <= 1'b1;
                    mreq_write[r]               <= ($random(seed) & 127) < write_rate;
                    mreq_address[21*r +: 21]    <= {r[3:0], 17'd0} | ($random(seed) & 21'h1ffff);
                    raised_cycle[r] = cycle + 1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Read returns and trace replies
    // -------------------------------------------------------------------------

    integer routed;
    always @(posedge clock) begin
        if (!reset) begin
            routed = 0;
            for (r = 0; r < REQUESTERS; r = r + 1)
                if (mrdata_valid[r]) begin
                    routed = routed + 1;
                    read_beats_received = read_beats_received + 1;
                    if (expected_head[r] == expected_tail[r]) begin
                        $display("ERROR: requester %0d got an unexpected beat at %0t", r, $time);
                        errors = errors + 1;
                    end else begin
                        if (mrdata !== pattern(expected_read_address[r][expected_head[r] % 256], return_beat[r])) begin
                            $display("ERROR: requester %0d beat %0d data %h at %0t", r, return_beat[r], mrdata, $time);
                            errors = errors + 1;
                        end
                        if (return_beat[r] == 0 && !(reply_valid && reply_requester == r &&
                            reply_address == expected_read_address[r][expected_head[r] % 256])) begin
                            $display("ERROR: no reply event with the first beat for requester %0d at %0t", r, $time);
                            errors = errors + 1;
                        end
                        return_beat[r] = (return_beat[r] + 1) % 4;
                        if (return_beat[r] == 0)
                            expected_head[r] = expected_head[r] + 1;
                    end
                end
            if (routed > 1) begin
                $display("ERROR: one beat routed to %0d requesters at %0t", routed, $time);
                errors = errors + 1;
            end
            if (reply_valid) begin
                if (reply_address !== read_address[replies_seen] || reply_requester !== read_requester[replies_seen]) begin
                    $display("ERROR: reply event %0d is %h from %0d, expected %h from %0d", replies_seen,
                             reply_address, reply_requester, read_address[replies_seen], read_requester[replies_seen]);
                    errors = errors + 1;
                end
                replies_seen = replies_seen + 1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Phases
    // -------------------------------------------------------------------------

    integer phase_start_grants;
    integer phase_start_cycle;
    integer minimum_grants, maximum_grants;

    task run(input integer cycles);
        begin
            repeat (cycles) @(posedge clock);
        end
    endtask

    task drain;
        begin
            request_rate  = 0;
            withdraw_rate = 0;
            wait (mreq_valid == 9'd0);
            run(40);
        end
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        run(3);
        reset = 1'b0;

        // Every requester asking all the time: strict rotation, one grant in four cycles
        for (r = 0; r < REQUESTERS; r = r + 1)
            grants_to[r] = 0;
        request_rate       = 128;
        check_rotation     = 1'b1;
        phase_start_grants = grants_made;
        phase_start_cycle  = cycle;
        run(4 * 9 * 40);
        check_rotation = 1'b0;
        drain;
        minimum_grants = 1 << 30;
        maximum_grants = 0;
        for (r = 0; r < REQUESTERS; r = r + 1) begin
            if (grants_to[r] < minimum_grants) minimum_grants = grants_to[r];
            if (grants_to[r] > maximum_grants) maximum_grants = grants_to[r];
        end
        $display("saturated: %0d grants in %0d cycles, per requester %0d to %0d, breaks in rotation or pace %0d",
                 grants_made - phase_start_grants, cycle - phase_start_cycle, minimum_grants, maximum_grants,
                 rotation_errors);
        if (rotation_errors != 0 || maximum_grants - minimum_grants > 1) begin
            $display("ERROR: saturated grants are not a strict rotation");
            errors = errors + 1;
        end

        // Random requests, reads and writes, some withdrawn before a grant
        request_rate  = 20;
        write_rate    = 40;
        withdraw_rate = 8;
        run(20000);
        drain;

        // Sparse requests
        request_rate = 2;
        run(10000);
        drain;

        if (reads_sent != replies_seen || read_beats_received != 4 * reads_sent) begin
            $display("ERROR: %0d reads sent, %0d replies, %0d beats", reads_sent, replies_seen, read_beats_received);
            errors = errors + 1;
        end
        if (grants_seen != grants_made) begin
            $display("ERROR: %0d grants, %0d port requests", grants_made, grants_seen);
            errors = errors + 1;
        end
        $display("grants %0d, reads %0d, withdrawals %0d, worst wait %0d cycles", grants_made, reads_sent,
                 withdrawals, worst_wait);
        if (errors == 0)
            $display("PASS tb_tile_memory_arbiter");
        else
            $display("FAIL tb_tile_memory_arbiter: %0d errors", errors);
        $finish;
    end

endmodule
