// =============================================================================
// sb_sdram_controller.v  SDR SDRAM controller, BL8, open row
// =============================================================================

module sb_sdram_controller #(
    parameter POWER_UP_CYCLES  = 10000,
    parameter REFRESH_INTERVAL = 780,
    parameter REFRESH_POSTPONE = 8,
    parameter CAS_LATENCY      = 3,
    parameter CAPTURE_DELAY    = 1,
    parameter RCD_CYCLES       = 2,
    parameter RP_CYCLES        = 2,
    parameter RAS_CYCLES       = 5,
    parameter RC_CYCLES        = 6,
    parameter RRD_CYCLES       = 2,
    parameter WR_CYCLES        = 2,
    parameter MRD_CYCLES       = 2,
    parameter RFC_CYCLES       = 7,
    parameter READ_TO_WRITE    = 13
) (
    input  wire        clock,
    input  wire        reset,

    // tagged burst port from the arbiter
    input  wire        req_valid,
    output wire        req_ready,
    input  wire        req_write,
    input  wire [20:0] req_address,
    input  wire        req_port,
    output reg         wdata_ready,
    output reg         wdata_port,
    input  wire [31:0] wdata,
    input  wire [3:0]  wmask,
    output wire        rdata_valid,
    output wire        rdata_port,
    output wire [31:0] rdata,
    output wire        write_done,
    output wire        write_done_port,

    // PHY
    output reg  [3:0]  phy_command,
    output reg  [1:0]  phy_bank,
    output reg  [12:0] phy_address,
    output reg  [31:0] phy_dq_out,
    output reg  [3:0]  phy_dqm,
    output wire [3:0]  phy_dq_release,
    input  wire [31:0] phy_dq_in,

    output wire        initialized
);

    localparam QUEUE_DEPTH      = 4;
    localparam BURST            = 8;
    localparam READ_DATA_DELAY  = 1 + CAS_LATENCY + CAPTURE_DELAY;
    localparam WRITE_DONE_DELAY = 9;

    // command encoding {cs_n, ras_n, cas_n, we_n}
    localparam COMMAND_NOP       = 4'b0111;
    localparam COMMAND_ACTIVE    = 4'b0011;
    localparam COMMAND_READ      = 4'b0101;
    localparam COMMAND_WRITE     = 4'b0100;
    localparam COMMAND_PRECHARGE = 4'b0010;
    localparam COMMAND_REFRESH   = 4'b0001;
    localparam COMMAND_MODE      = 4'b0000;

    // BL8, sequential, CL, burst write
    localparam [12:0] MODE_VALUE = {6'b000000, CAS_LATENCY[2:0], 1'b0, 3'b011};

    integer mask_bank;
    integer entry;
    integer older;
    integer soon_bank;
    integer want_entry;
    integer term_slot;
    integer pick_entry;
    integer ready_bank;
    integer rcd_bank;
    integer slot;
    integer open_bank;
    integer before_bank;
    integer timer_bank;

    // =========================================================================
    // Request queue
    // =========================================================================
    // Entries stay in arrival order, entry 0 is the oldest. READ and WRITE
    // leave from entry 0 only, so the order between requests never changes.
    reg         entry_valid  [0:QUEUE_DEPTH-1];
    reg         entry_write  [0:QUEUE_DEPTH-1];
    reg         entry_port   [0:QUEUE_DEPTH-1];
    reg  [1:0]  entry_bank   [0:QUEUE_DEPTH-1];
    reg  [12:0] entry_row    [0:QUEUE_DEPTH-1];
    reg  [5:0]  entry_column [0:QUEUE_DEPTH-1];
    reg  [2:0]  queue_count;
    reg         running;

    // Bank state and bank order of every entry, registered one cycle behind
    // the banks and the queue
    reg         entry_hit    [0:QUEUE_DEPTH-1];
    reg         entry_closed [0:QUEUE_DEPTH-1];
    reg         entry_other  [0:QUEUE_DEPTH-1];
    reg         entry_first  [0:QUEUE_DEPTH-1];

    // ACTIVE or PRECHARGE wanted by an entry two cycles ahead
    reg         candidate_act [0:QUEUE_DEPTH-1];
    reg         candidate_pre [0:QUEUE_DEPTH-1];

    wire [1:0] request_bank = req_address[7:6] ^ req_address[9:8] ^ req_address[11:10] ^
                              req_address[13:12] ^ req_address[15:14] ^ req_address[17:16] ^
                              req_address[19:18] ^ {1'b0, req_address[20]};

    // The entry of a READ or WRITE leaves the queue in the cycle after the
    // command, and a request can take its place in that cycle.
    wire   pop;
    assign req_ready = running && (queue_count != QUEUE_DEPTH || pop);
    wire   push      = req_valid && req_ready;

    // =========================================================================
    // Bank and bus state
    // =========================================================================
    reg         bank_open          [0:3];
    reg  [12:0] bank_row           [0:3];
    reg  [3:0]  bank_rcd_wait      [0:3];
    reg  [3:0]  bank_pre_wait      [0:3];
    reg  [3:0]  bank_act_wait      [0:3];
    reg         bank_masked_before [0:3];
    reg  [3:0]  rrd_wait;
    reg  [3:0]  read_wait;
    reg  [3:0]  write_wait;

    // =========================================================================
    // Refresh bookkeeping
    // =========================================================================
    reg  [9:0]  refresh_timer;
    reg  [3:0]  refresh_owed;
    reg         refresh_mode;
    wire        refresh_tick = initialized && refresh_timer == 10'd0;

    // =========================================================================
    // Initialization
    // =========================================================================
    localparam INIT_WAIT      = 3'd0;
    localparam INIT_PRECHARGE = 3'd1;
    localparam INIT_REFRESH1  = 3'd2;
    localparam INIT_REFRESH2  = 3'd3;
    localparam INIT_MODE      = 3'd4;
    localparam INIT_DONE      = 3'd5;

    reg  [2:0]  init_state;
    reg  [14:0] init_timer;
    reg         init_due;

    assign initialized = init_state == INIT_DONE;

    // =========================================================================
    // Last command, registered
    // =========================================================================
    reg         last_act;
    reg         last_pre;
    reg         last_all;
    reg         last_column;
    reg         last_write;
    reg         last_refresh;
    reg         last_mode;
    reg         last_port;
    reg  [1:0]  last_bank;
    reg  [12:0] last_row;
    reg  [5:0]  last_column_address;

    assign pop = last_column;

    // A bank touched by the last command, or every bank after PRECHARGE
    // ALL, REFRESH or LOAD MODE
    reg         bank_masked [0:3];

    always @(*)
        for (mask_bank = 0; mask_bank < 4; mask_bank = mask_bank + 1)
            bank_masked[mask_bank] = last_all || ((last_act || last_pre || last_column) &&
                                                  last_bank == mask_bank[1:0]);

    // =========================================================================
    // Entry terms
    // =========================================================================
    // Worked out for the queue as it stands after this cycle's pop. An entry
    // pushed in this cycle has no terms yet and learns them in the next.
    reg         term_hit             [0:QUEUE_DEPTH-1];
    reg         term_closed          [0:QUEUE_DEPTH-1];
    reg         term_other           [0:QUEUE_DEPTH-1];
    reg         term_first           [0:QUEUE_DEPTH-1];
    reg         term_first_after_pop [0:QUEUE_DEPTH-1];

    always @(*)
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
            term_closed[entry] = entry_valid[entry] && !bank_open[entry_bank[entry]];
            term_hit[entry]    = entry_valid[entry] && bank_open[entry_bank[entry]] &&
                                 bank_row[entry_bank[entry]] == entry_row[entry];
            term_other[entry]  = entry_valid[entry] && bank_open[entry_bank[entry]] &&
                                 bank_row[entry_bank[entry]] != entry_row[entry];

            // first queued request of its bank, with and without entry 0
            term_first[entry]           = entry_valid[entry];
            term_first_after_pop[entry] = entry_valid[entry];
            for (older = 0; older < entry; older = older + 1)
                if (entry_valid[older] && entry_bank[older] == entry_bank[entry]) begin
                    term_first[entry] = 1'b0;
                    if (older != 0)
                        term_first_after_pop[entry] = 1'b0;
                end
        end

    // =========================================================================
    // Candidates
    // =========================================================================
    // A candidate found now is issued two cycles later at the earliest. Its
    // bank timers must therefore reach zero within two cycles, and the bank
    // must not be the one the last command touched. The commands of the next
    // two cycles are masked at the issue.
    reg         act_soon      [0:3];
    reg         pre_soon      [0:3];
    reg         act_after_pre [0:3];
    reg         want_act      [0:QUEUE_DEPTH-1];
    reg         want_pre      [0:QUEUE_DEPTH-1];

    always @(*) begin
        for (soon_bank = 0; soon_bank < 4; soon_bank = soon_bank + 1) begin
            act_soon[soon_bank]      = !bank_masked[soon_bank] && bank_act_wait[soon_bank] <= 4'd2;
            pre_soon[soon_bank]      = !bank_masked[soon_bank] && bank_pre_wait[soon_bank] <= 4'd2;

            // The first request of a bank precharged by the last command
            // still shows as a miss. Its ACTIVE may come three cycles after
            // the PRECHARGE, which tRP allows up to three cycles.
            act_after_pre[soon_bank] = RP_CYCLES <= 3 && last_pre && last_bank == soon_bank[1:0] &&
                                       bank_act_wait[soon_bank] <= 4'd2;
        end

        for (want_entry = 0; want_entry < QUEUE_DEPTH; want_entry = want_entry + 1) begin
            want_act[want_entry] =
                entry_first[want_entry] &&
                (entry_closed[want_entry] && act_soon[entry_bank[want_entry]] ||
                 entry_other[want_entry] && act_after_pre[entry_bank[want_entry]]);
            want_pre[want_entry] = entry_first[want_entry] && entry_other[want_entry] &&
                                   pre_soon[entry_bank[want_entry]];
        end
    end

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            for (term_slot = 0; term_slot < QUEUE_DEPTH; term_slot = term_slot + 1) begin
                entry_hit[term_slot]     <= 1'b0;
                entry_closed[term_slot]  <= 1'b0;
                entry_other[term_slot]   <= 1'b0;
                entry_first[term_slot]   <= 1'b0;
                candidate_act[term_slot] <= 1'b0;
                candidate_pre[term_slot] <= 1'b0;
            end
        end else begin
            for (term_slot = 0; term_slot < QUEUE_DEPTH; term_slot = term_slot + 1) begin
                if (!pop) begin
                    entry_hit[term_slot]     <= term_hit[term_slot];
                    entry_closed[term_slot]  <= term_closed[term_slot];
                    entry_other[term_slot]   <= term_other[term_slot];
                    entry_first[term_slot]   <= term_first[term_slot];
                    candidate_act[term_slot] <= want_act[term_slot];
                    candidate_pre[term_slot] <= want_pre[term_slot];
                end else if (term_slot < QUEUE_DEPTH - 1) begin
                    entry_hit[term_slot]     <= term_hit[term_slot + 1];
                    entry_closed[term_slot]  <= term_closed[term_slot + 1];
                    entry_other[term_slot]   <= term_other[term_slot + 1];
                    entry_first[term_slot]   <= term_first_after_pop[term_slot + 1];
                    candidate_act[term_slot] <= want_act[term_slot + 1];
                    candidate_pre[term_slot] <= want_pre[term_slot + 1];
                end else begin
                    entry_hit[term_slot]     <= 1'b0;
                    entry_closed[term_slot]  <= 1'b0;
                    entry_other[term_slot]   <= 1'b0;
                    entry_first[term_slot]   <= 1'b0;
                    candidate_act[term_slot] <= 1'b0;
                    candidate_pre[term_slot] <= 1'b0;
                end
            end
        end
    end

    // =========================================================================
    // Pick
    // =========================================================================
    // The oldest candidate becomes the ACTIVE or PRECHARGE offered to the
    // decision in the next cycle.
    reg         pick_found;
    reg  [1:0]  pick_index;
    reg         pick_act;

    reg         prepare_valid;
    reg         prepare_act;
    reg  [1:0]  prepare_bank;
    reg  [12:0] prepare_row;

    always @(*) begin
        pick_found = 1'b0;
        pick_index = 2'd0;
        pick_act   = 1'b0;
        for (pick_entry = QUEUE_DEPTH - 1; pick_entry >= 0; pick_entry = pick_entry - 1)
            if (candidate_act[pick_entry] || candidate_pre[pick_entry]) begin
                pick_found = 1'b1;
                pick_index = pick_entry[1:0];
                pick_act   = candidate_act[pick_entry];
            end
    end

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            prepare_valid <= 1'b0;
            prepare_act   <= 1'b0;
            prepare_bank  <= 2'd0;
            prepare_row   <= 13'd0;
        end else begin
            prepare_valid <= pick_found;
            prepare_act   <= pick_act;
            prepare_bank  <= entry_bank[pick_index];
            prepare_row   <= entry_row[pick_index];
        end
    end

    // =========================================================================
    // Decision
    // =========================================================================
    // Its inputs are registers or short gates of them, because its result
    // drives the bank state and the start of the write data in this cycle.
    reg         head_ready;
    reg         act_spaced;
    reg         all_pre_ready;
    reg         all_act_ready;
    reg         any_open;

    reg         command_slot;
    reg         prepare_clear;
    reg         issue_column;
    reg         issue_act;
    reg         issue_pre;
    reg         issue_pre_all;
    reg         issue_refresh;
    reg         issue_mode;

    always @(*) begin
        all_pre_ready = !last_all && !last_column && !last_act;
        all_act_ready = !last_all && !last_pre && !last_act;
        any_open      = 1'b0;
        for (ready_bank = 0; ready_bank < 4; ready_bank = ready_bank + 1) begin
            if (bank_pre_wait[ready_bank] != 4'd0) all_pre_ready = 1'b0;
            if (bank_act_wait[ready_bank] != 4'd0) all_act_ready = 1'b0;
            if (bank_open[ready_bank])             any_open      = 1'b1;
        end

        command_slot  = initialized && !refresh_mode;
        prepare_clear = prepare_valid && !bank_masked[prepare_bank] &&
                        !bank_masked_before[prepare_bank];

        issue_column  = command_slot && entry_hit[0] && head_ready && !last_column &&
                        !bank_masked[entry_bank[0]];
        issue_act     = command_slot && prepare_clear && prepare_act && act_spaced && !issue_column;
        issue_pre     = command_slot && prepare_clear && !prepare_act && !issue_column;

        issue_pre_all = !initialized ? init_due && init_state == INIT_PRECHARGE :
                        refresh_mode && any_open && all_pre_ready;
        issue_refresh = !initialized ? init_due && (init_state == INIT_REFRESH1 ||
                                                    init_state == INIT_REFRESH2) :
                        refresh_mode && !any_open && all_act_ready;
        issue_mode    = !initialized && init_due && init_state == INIT_MODE;
    end

    // The timers load from the registered decision, so their values for the
    // next cycle are known now. The head of the next cycle is entry 0 unless
    // a READ or WRITE left, and then no READ or WRITE can follow at once.
    reg rcd_ready_next [0:3];
    reg read_ready_next;
    reg write_ready_next;

    always @(*) begin
        for (rcd_bank = 0; rcd_bank < 4; rcd_bank = rcd_bank + 1)
            rcd_ready_next[rcd_bank] = (last_act && last_bank == rcd_bank[1:0]) ?
                                       RCD_CYCLES <= 2 : bank_rcd_wait[rcd_bank] <= 4'd1;
        read_ready_next  = !last_column && read_wait <= 4'd1;
        write_ready_next = !last_column && write_wait <= 4'd1;
    end

    always @(posedge clock or posedge reset)
        if (reset)
            head_ready <= 1'b0;
        else
            head_ready <= rcd_ready_next[entry_bank[0]] &&
                          (entry_write[0] ? write_ready_next : read_ready_next);

    // =========================================================================
    // Queue update
    // =========================================================================
    wire [2:0] count_after_pop = queue_count - {2'b00, pop};

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            queue_count <= 3'd0;
            running     <= 1'b0;
            for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin
                entry_valid[slot]  <= 1'b0;
                entry_write[slot]  <= 1'b0;
                entry_port[slot]   <= 1'b0;
                entry_bank[slot]   <= 2'd0;
                entry_row[slot]    <= 13'd0;
                entry_column[slot] <= 6'd0;
            end
        end else begin
            running <= 1'b1;
            if (pop) begin
                for (slot = 0; slot < QUEUE_DEPTH - 1; slot = slot + 1) begin
                    entry_valid[slot]  <= entry_valid[slot + 1];
                    entry_write[slot]  <= entry_write[slot + 1];
                    entry_port[slot]   <= entry_port[slot + 1];
                    entry_bank[slot]   <= entry_bank[slot + 1];
                    entry_row[slot]    <= entry_row[slot + 1];
                    entry_column[slot] <= entry_column[slot + 1];
                end
                entry_valid[QUEUE_DEPTH - 1] <= 1'b0;
            end

            if (push) begin
                entry_valid[count_after_pop[1:0]]  <= 1'b1;
                entry_write[count_after_pop[1:0]]  <= req_write;
                entry_port[count_after_pop[1:0]]   <= req_port;
                entry_bank[count_after_pop[1:0]]   <= request_bank;
                entry_row[count_after_pop[1:0]]    <= req_address[20:8];
                entry_column[count_after_pop[1:0]] <= req_address[5:0];
            end
            queue_count <= count_after_pop + {2'b00, push};
        end
    end

    // =========================================================================
    // Timers and bank state
    // =========================================================================
    function [3:0] count_down;
        input [3:0] value;
        count_down = value == 4'd0 ? 4'd0 : value - 4'd1;
    endfunction

    function [3:0] at_least;
        input [3:0] value;
        input [3:0] minimum;
        at_least = value > minimum ? value : minimum;
    endfunction

    // Bank open state follows the decision at once. The row is written while
    // an ACTIVE to the closed bank is offered, so that the wide write does not
    // wait for the decision. A closed bank's row is never read.
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            for (open_bank = 0; open_bank < 4; open_bank = open_bank + 1) begin
                bank_open[open_bank] <= 1'b0;
                bank_row[open_bank]  <= 13'd0;
            end
        end else begin
            if (prepare_valid && prepare_act && !bank_open[prepare_bank])
                bank_row[prepare_bank] <= prepare_row;
            if (issue_act)
                bank_open[prepare_bank] <= 1'b1;
            if (issue_pre)
                bank_open[prepare_bank] <= 1'b0;
            if (issue_pre_all)
                for (open_bank = 0; open_bank < 4; open_bank = open_bank + 1)
                    bank_open[open_bank] <= 1'b0;
        end
    end

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            last_act            <= 1'b0;
            last_pre            <= 1'b0;
            last_all            <= 1'b0;
            last_column         <= 1'b0;
            last_write          <= 1'b0;
            last_refresh        <= 1'b0;
            last_mode           <= 1'b0;
            last_port           <= 1'b0;
            last_bank           <= 2'd0;
            last_row            <= 13'd0;
            last_column_address <= 6'd0;
            act_spaced          <= 1'b1;
            rrd_wait            <= 4'd0;
            for (before_bank = 0; before_bank < 4; before_bank = before_bank + 1)
                bank_masked_before[before_bank] <= 1'b0;
        end else begin
            last_act            <= issue_act;
            last_pre            <= issue_pre;
            last_all            <= issue_pre_all || issue_refresh || issue_mode;
            last_column         <= issue_column;
            last_write          <= entry_write[0];
            last_refresh        <= issue_refresh;
            last_mode           <= issue_mode;
            last_port           <= entry_port[0];
            last_bank           <= issue_column ? entry_bank[0] : prepare_bank;
            last_row            <= prepare_row;
            last_column_address <= entry_column[0];
            for (before_bank = 0; before_bank < 4; before_bank = before_bank + 1)
                bank_masked_before[before_bank] <= bank_masked[before_bank];

            // tRRD counts from the decision itself, because an ACTIVE may
            // follow another one two cycles later
            if (issue_act) begin
                rrd_wait   <= RRD_CYCLES - 1;
                act_spaced <= RRD_CYCLES <= 1;
            end else begin
                rrd_wait   <= count_down(rrd_wait);
                act_spaced <= rrd_wait <= 4'd1;
            end
        end
    end

    // The bank timers follow the registered decision one cycle later, so
    // every figure is loaded as its spacing minus two, and the cycle in
    // between is covered by the bank mask.
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            for (timer_bank = 0; timer_bank < 4; timer_bank = timer_bank + 1) begin
                bank_rcd_wait[timer_bank] <= 4'd0;
                bank_pre_wait[timer_bank] <= 4'd0;
                bank_act_wait[timer_bank] <= 4'd0;
            end
            read_wait  <= 4'd0;
            write_wait <= 4'd0;
        end else begin
            for (timer_bank = 0; timer_bank < 4; timer_bank = timer_bank + 1) begin
                bank_rcd_wait[timer_bank] <= count_down(bank_rcd_wait[timer_bank]);
                bank_pre_wait[timer_bank] <= count_down(bank_pre_wait[timer_bank]);
                bank_act_wait[timer_bank] <= count_down(bank_act_wait[timer_bank]);
            end
            read_wait  <= count_down(read_wait);
            write_wait <= count_down(write_wait);

            if (last_act) begin
                bank_rcd_wait[last_bank] <= RCD_CYCLES - 2;
                bank_pre_wait[last_bank] <= RAS_CYCLES - 2;
                bank_act_wait[last_bank] <= RC_CYCLES - 2;
            end

            if (last_pre) begin
                bank_act_wait[last_bank] <= at_least(count_down(bank_act_wait[last_bank]),
                                                     RP_CYCLES - 2);
                bank_pre_wait[last_bank] <= at_least(count_down(bank_pre_wait[last_bank]), 4'd1);
            end

            if (last_all)
                for (timer_bank = 0; timer_bank < 4; timer_bank = timer_bank + 1)
                    bank_act_wait[timer_bank] <= at_least(count_down(bank_act_wait[timer_bank]),
                                                          last_refresh ? RFC_CYCLES - 2 :
                                                          last_mode ? MRD_CYCLES - 2 :
                                                          RP_CYCLES - 2);

            if (last_column) begin
                if (last_write) begin
                    bank_pre_wait[last_bank] <= at_least(count_down(bank_pre_wait[last_bank]),
                                                         BURST + WR_CYCLES - 3);
                    write_wait <= BURST - 2;
                    read_wait  <= BURST - 2;
                end else begin
                    bank_pre_wait[last_bank] <= at_least(count_down(bank_pre_wait[last_bank]),
                                                         BURST - 2);
                    read_wait  <= BURST - 2;
                    write_wait <= READ_TO_WRITE - 2;
                end
            end
        end
    end

    // =========================================================================
    // Refresh
    // =========================================================================
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            refresh_timer <= REFRESH_INTERVAL - 1;
            refresh_owed  <= 4'd0;
            refresh_mode  <= 1'b0;
        end else if (initialized) begin
            refresh_timer <= refresh_tick ? REFRESH_INTERVAL - 1 : refresh_timer - 10'd1;
            refresh_owed  <= refresh_owed + {3'b000, refresh_tick} - {3'b000, issue_refresh};

            // Refresh as soon as the queue runs dry, and stop the queue only
            // when the postponement limit is reached.
            if (issue_refresh)
                refresh_mode <= 1'b0;
            else if (refresh_owed >= REFRESH_POSTPONE ||
                     (refresh_owed != 4'd0 && queue_count == 3'd0 && !req_valid))
                refresh_mode <= 1'b1;
        end
    end

    // =========================================================================
    // Initialization sequence
    // =========================================================================
    // init_due mirrors init_timer == 0 so that the decision sees one flop.
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            init_state <= INIT_WAIT;
            init_timer <= POWER_UP_CYCLES;
            init_due   <= POWER_UP_CYCLES == 0;
        end else if (!initialized) begin
            if (!init_due) begin
                init_timer <= init_timer - 15'd1;
                init_due   <= init_timer == 15'd1;
            end else begin
                case (init_state)
                    INIT_WAIT:      begin init_state <= INIT_PRECHARGE; end
                    INIT_PRECHARGE: begin init_state <= INIT_REFRESH1; init_timer <= RP_CYCLES - 1;
                                          init_due <= RP_CYCLES <= 1; end
                    INIT_REFRESH1:  begin init_state <= INIT_REFRESH2; init_timer <= RFC_CYCLES - 1;
                                          init_due <= RFC_CYCLES <= 1; end
                    INIT_REFRESH2:  begin init_state <= INIT_MODE;     init_timer <= RFC_CYCLES - 1;
                                          init_due <= RFC_CYCLES <= 1; end
                    INIT_MODE:      begin init_state <= INIT_DONE;     init_timer <= MRD_CYCLES - 1;
                                          init_due <= MRD_CYCLES <= 1; end
                    default:        ;
                endcase
            end
        end
    end

    // =========================================================================
    // Command and write data stages
    // =========================================================================
    // The command is built from the registered decision in the cycle after
    // it, so that the write data, pulled from the requester in that cycle,
    // meets its command at the PHY registers.
    reg  [3:0]  write_beats_left;

    // One DQ release bit per byte lane, formed a cycle ahead of the PHY's
    // release register, which holds it for the tristate registers. The drive
    // therefore starts with the first beat, and the release still comes at
    // the edge after the last one. Synthesis folds the four bits into one
    // flip-flop.
    (* keep *) reg [3:0] dq_release;
    assign phy_dq_release = dq_release;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            wdata_ready      <= 1'b0;
            wdata_port       <= 1'b0;
            write_beats_left <= 4'd0;
            phy_command      <= COMMAND_NOP;
            phy_bank         <= 2'd0;
            phy_address      <= 13'd0;
            phy_dq_out       <= 32'd0;
            phy_dqm          <= 4'd0;
            dq_release       <= 4'b1111;
        end else begin
            if (issue_column && entry_write[0]) begin
                write_beats_left <= BURST;
                wdata_ready      <= 1'b1;
                wdata_port       <= entry_port[0];
            end else if (write_beats_left != 4'd0) begin
                write_beats_left <= write_beats_left - 4'd1;
                wdata_ready      <= write_beats_left != 4'd1;
            end

            if (last_column) begin
                phy_command <= last_write ? COMMAND_WRITE : COMMAND_READ;
                phy_bank    <= last_bank;
                phy_address <= {4'b0000, last_column_address, 3'b000};
            end else if (last_act) begin
                phy_command <= COMMAND_ACTIVE;
                phy_bank    <= last_bank;
                phy_address <= last_row;
            end else if (last_pre) begin
                phy_command <= COMMAND_PRECHARGE;
                phy_bank    <= last_bank;
                phy_address <= 13'd0;
            end else if (last_refresh) begin
                phy_command <= COMMAND_REFRESH;
                phy_bank    <= 2'd0;
                phy_address <= 13'd0;
            end else if (last_mode) begin
                phy_command <= COMMAND_MODE;
                phy_bank    <= 2'd0;
                phy_address <= MODE_VALUE;
            end else if (last_all) begin
                phy_command <= COMMAND_PRECHARGE;
                phy_bank    <= 2'd0;
                phy_address <= 13'h0400;
            end else begin
                phy_command <= COMMAND_NOP;
                phy_bank    <= 2'd0;
                phy_address <= 13'd0;
            end

            dq_release  <= {4{!((issue_column && entry_write[0]) || write_beats_left > 4'd1)}};
            phy_dq_out  <= wdata;
            phy_dqm     <= wdata_ready ? ~wmask : 4'd0;
        end
    end

    // =========================================================================
    // Read return and write completion
    // =========================================================================
    reg  [3:0]                 read_beats_left;
    reg                        read_issue_port;
    reg  [READ_DATA_DELAY-1:0] read_beat_pipe;
    reg  [READ_DATA_DELAY-1:0] read_port_pipe;
    reg  [WRITE_DONE_DELAY-1:0] write_done_pipe;
    reg  [WRITE_DONE_DELAY-1:0] write_port_pipe;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            read_beats_left <= 4'd0;
            read_issue_port <= 1'b0;
            read_beat_pipe  <= {READ_DATA_DELAY{1'b0}};
            read_port_pipe  <= {READ_DATA_DELAY{1'b0}};
            write_done_pipe <= {WRITE_DONE_DELAY{1'b0}};
            write_port_pipe <= {WRITE_DONE_DELAY{1'b0}};
        end else begin
            if (last_column && !last_write) begin
                read_beats_left <= BURST;
                read_issue_port <= last_port;
            end else if (read_beats_left != 4'd0) begin
                read_beats_left <= read_beats_left - 4'd1;
            end
            read_beat_pipe  <= {read_beat_pipe[READ_DATA_DELAY-2:0], read_beats_left != 4'd0};
            read_port_pipe  <= {read_port_pipe[READ_DATA_DELAY-2:0], read_issue_port};
            write_done_pipe <= {write_done_pipe[WRITE_DONE_DELAY-2:0], last_column && last_write};
            write_port_pipe <= {write_port_pipe[WRITE_DONE_DELAY-2:0], last_port};
        end
    end

    assign rdata_valid     = read_beat_pipe[READ_DATA_DELAY-1];
    assign rdata_port      = read_port_pipe[READ_DATA_DELAY-1];
    assign rdata           = phy_dq_in;
    assign write_done      = write_done_pipe[WRITE_DONE_DELAY-1];
    assign write_done_port = write_port_pipe[WRITE_DONE_DELAY-1];

endmodule
