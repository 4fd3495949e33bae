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
    output reg         phy_dq_oe,
    input  wire [31:0] phy_dq_in,

    output wire        initialized
);

    localparam QUEUE_DEPTH      = 4;
    localparam BURST            = 8;
    localparam READ_DATA_DELAY  = 2 + CAS_LATENCY + CAPTURE_DELAY;
    localparam WRITE_DONE_DELAY = 10;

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

    integer entry;
    integer older;
    integer bank_number;
    integer mask_bank;
    integer ready_bank;
    integer slot;
    integer flag_slot;
    integer timer_bank;
    integer open_bank;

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

    // Bank state of every entry, registered one cycle behind the banks.
    // A command to a bank blocks that bank for at least the next cycle, so
    // the lag never lets a command use a stale flag.
    reg         entry_hit    [0:QUEUE_DEPTH-1];
    reg         entry_closed [0:QUEUE_DEPTH-1];
    reg         entry_other  [0:QUEUE_DEPTH-1];

    wire [1:0] request_bank = req_address[7:6] ^ req_address[9:8] ^ req_address[11:10] ^
                              req_address[13:12] ^ req_address[15:14] ^ req_address[17:16] ^
                              req_address[19:18] ^ {1'b0, req_address[20]};

    assign req_ready = running && queue_count != QUEUE_DEPTH;
    wire   push      = req_valid && req_ready;

    // =========================================================================
    // Bank and bus state
    // =========================================================================
    reg         bank_open     [0:3];
    reg  [12:0] bank_row      [0:3];
    reg  [3:0]  bank_rcd_wait [0:3];
    reg  [3:0]  bank_pre_wait [0:3];
    reg  [3:0]  bank_act_wait [0:3];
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

    assign initialized = init_state == INIT_DONE;

    // =========================================================================
    // Decision
    // =========================================================================
    reg         head_hit;
    reg         leader      [0:QUEUE_DEPTH-1];
    reg         prepare_found;
    reg  [1:0]  prepare_index;
    reg         prepare_is_act;
    reg         all_pre_ready;
    reg         all_act_ready;
    reg         any_open;
    reg         bank_masked [0:3];

    // head timers ready in this cycle, worked out one cycle ahead
    reg         head_ready;

    // bank chosen for the next ACTIVE or PRECHARGE
    reg         prepare_valid;
    reg         prepare_act;
    reg  [1:0]  prepare_bank;
    reg  [12:0] prepare_row;

    // last decision, registered
    reg         last_act;
    reg         last_pre;
    reg         last_all;
    reg         last_column;
    reg         last_write;
    reg         last_refresh;
    reg         last_mode;
    reg  [1:0]  last_bank;

    reg  [3:0]  next_command;
    reg  [1:0]  next_bank;
    reg  [12:0] next_address;
    reg         issue_column;
    reg         issue_act;
    reg         issue_pre;
    reg         issue_pre_all;
    reg         issue_refresh;

    always @(*) begin
        head_hit = entry_valid[0] && entry_hit[0];

        // first queued request of each bank
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
            leader[entry] = entry_valid[entry];
            for (older = 0; older < entry; older = older + 1)
                if (entry_valid[older] && entry_bank[older] == entry_bank[entry])
                    leader[entry] = 1'b0;
        end

        // oldest bank that can be prepared now
        prepare_found  = 1'b0;
        prepare_index  = 2'd0;
        prepare_is_act = 1'b0;
        for (entry = QUEUE_DEPTH - 1; entry >= 0; entry = entry - 1) begin
            if (leader[entry] && entry_closed[entry] && !bank_masked[entry_bank[entry]] &&
                bank_act_wait[entry_bank[entry]] == 4'd0 && rrd_wait == 4'd0 && !last_act) begin
                prepare_found  = 1'b1;
                prepare_index  = entry[1:0];
                prepare_is_act = 1'b1;
            end else if (leader[entry] && entry_other[entry] && !bank_masked[entry_bank[entry]] &&
                         bank_pre_wait[entry_bank[entry]] == 4'd0) begin
                prepare_found  = 1'b1;
                prepare_index  = entry[1:0];
                prepare_is_act = 1'b0;
            end
        end

        all_pre_ready = !last_all && !last_column && !last_act;
        all_act_ready = !last_all && !last_pre && !last_act;
        any_open      = 1'b0;
        for (bank_number = 0; bank_number < 4; bank_number = bank_number + 1) begin
            if (bank_pre_wait[bank_number] != 4'd0) all_pre_ready = 1'b0;
            if (bank_act_wait[bank_number] != 4'd0) all_act_ready = 1'b0;
            if (bank_open[bank_number])             any_open      = 1'b1;
        end

        next_command  = COMMAND_NOP;
        next_bank     = 2'd0;
        next_address  = 13'd0;
        issue_column  = 1'b0;
        issue_act     = 1'b0;
        issue_pre     = 1'b0;
        issue_pre_all = 1'b0;
        issue_refresh = 1'b0;

        if (!initialized) begin
            if (init_timer == 15'd0) begin
                case (init_state)
                    INIT_PRECHARGE: begin
                        next_command  = COMMAND_PRECHARGE;
                        next_address  = 13'h0400;
                    end
                    INIT_REFRESH1, INIT_REFRESH2:
                        next_command  = COMMAND_REFRESH;
                    INIT_MODE: begin
                        next_command  = COMMAND_MODE;
                        next_address  = MODE_VALUE;
                    end
                    default: ;
                endcase
            end
        end else if (refresh_mode) begin
            if (any_open && all_pre_ready) begin
                next_command  = COMMAND_PRECHARGE;
                next_address  = 13'h0400;
                issue_pre_all = 1'b1;
            end else if (!any_open && all_act_ready) begin
                next_command  = COMMAND_REFRESH;
                issue_refresh = 1'b1;
            end
        end else if (head_hit && head_ready && !bank_masked[entry_bank[0]] && !last_column) begin
            next_command  = entry_write[0] ? COMMAND_WRITE : COMMAND_READ;
            next_bank     = entry_bank[0];
            next_address  = {4'b0000, entry_column[0], 3'b000};
            issue_column  = 1'b1;
        end else if (prepare_valid && !bank_masked[prepare_bank] && !(prepare_act && last_act)) begin
            next_bank = prepare_bank;
            if (prepare_act) begin
                next_command = COMMAND_ACTIVE;
                next_address = prepare_row;
                issue_act    = 1'b1;
            end else begin
                next_command = COMMAND_PRECHARGE;
                issue_pre    = 1'b1;
            end
        end
    end

    // The timers load from the registered decision, so their values for the
    // next cycle are known now. The head of the next cycle is entry 1 when
    // this cycle pops. A head pushed in this cycle has no hit flag yet, so
    // its stale answer is never used.
    reg rcd_ready_next [0:3];
    reg read_ready_next;
    reg write_ready_next;

    always @(*) begin
        for (ready_bank = 0; ready_bank < 4; ready_bank = ready_bank + 1)
            rcd_ready_next[ready_bank] = (last_act && last_bank == ready_bank[1:0]) ?
                                          RCD_CYCLES <= 2 : bank_rcd_wait[ready_bank] <= 4'd1;
        read_ready_next  = !last_column && read_wait <= 4'd1;
        write_ready_next = !last_column && write_wait <= 4'd1;
    end

    always @(posedge clock or posedge reset)
        if (reset)
            head_ready <= 1'b0;
        else if (issue_column)
            head_ready <= rcd_ready_next[entry_bank[1]] &&
                          (entry_write[1] ? write_ready_next : read_ready_next);
        else
            head_ready <= rcd_ready_next[entry_bank[0]] &&
                          (entry_write[0] ? write_ready_next : read_ready_next);

    // The bank to prepare is chosen one cycle ahead and issued if the command
    // in between did not touch its bank. Its timers cannot change in that
    // cycle otherwise, because a bank touched two cycles back was masked
    // when the choice was made.
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            prepare_valid <= 1'b0;
            prepare_act   <= 1'b0;
            prepare_bank  <= 2'd0;
            prepare_row   <= 13'd0;
        end else begin
            prepare_valid <= prepare_found;
            prepare_act   <= prepare_is_act;
            prepare_bank  <= entry_bank[prepare_index];
            prepare_row   <= entry_row[prepare_index];
        end
    end

    // =========================================================================
    // Queue update
    // =========================================================================
    wire [2:0] count_after_pop = queue_count - {2'b00, issue_column};

    reg flag_hit    [0:QUEUE_DEPTH-1];
    reg flag_closed [0:QUEUE_DEPTH-1];
    reg flag_other  [0:QUEUE_DEPTH-1];

    always @(*)
        for (flag_slot = 0; flag_slot < QUEUE_DEPTH; flag_slot = flag_slot + 1) begin
            flag_closed[flag_slot] = !bank_open[entry_bank[flag_slot]];
            flag_hit[flag_slot]    = bank_open[entry_bank[flag_slot]] &&
                                     bank_row[entry_bank[flag_slot]] == entry_row[flag_slot];
            flag_other[flag_slot]  = bank_open[entry_bank[flag_slot]] &&
                                     bank_row[entry_bank[flag_slot]] != entry_row[flag_slot];
        end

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
                entry_hit[slot]    <= 1'b0;
                entry_closed[slot] <= 1'b0;
                entry_other[slot]  <= 1'b0;
            end
        end else begin
            running <= 1'b1;
            for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin
                entry_hit[slot]    <= flag_hit[slot];
                entry_closed[slot] <= flag_closed[slot];
                entry_other[slot]  <= flag_other[slot];
            end
            if (issue_column) begin
                for (slot = 0; slot < QUEUE_DEPTH - 1; slot = slot + 1) begin
                    entry_valid[slot]  <= entry_valid[slot + 1];
                    entry_write[slot]  <= entry_write[slot + 1];
                    entry_port[slot]   <= entry_port[slot + 1];
                    entry_bank[slot]   <= entry_bank[slot + 1];
                    entry_row[slot]    <= entry_row[slot + 1];
                    entry_column[slot] <= entry_column[slot + 1];
                    entry_hit[slot]    <= flag_hit[slot + 1];
                    entry_closed[slot] <= flag_closed[slot + 1];
                    entry_other[slot]  <= flag_other[slot + 1];
                end
                entry_valid[QUEUE_DEPTH - 1] <= 1'b0;
            end

            // a new entry learns its bank state in the next cycle
            if (push) begin
                entry_valid[count_after_pop[1:0]]  <= 1'b1;
                entry_write[count_after_pop[1:0]]  <= req_write;
                entry_port[count_after_pop[1:0]]   <= req_port;
                entry_bank[count_after_pop[1:0]]   <= request_bank;
                entry_row[count_after_pop[1:0]]    <= req_address[20:8];
                entry_column[count_after_pop[1:0]] <= req_address[5:0];
                entry_hit[count_after_pop[1:0]]    <= 1'b0;
                entry_closed[count_after_pop[1:0]] <= 1'b0;
                entry_other[count_after_pop[1:0]]  <= 1'b0;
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

    // Bank open state follows the decision at once. The timers follow the
    // registered decision one cycle later, so every figure is loaded as its
    // spacing minus two, and the cycle in between is covered by the mask
    // below, which blocks whatever the last command constrains.
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            for (open_bank = 0; open_bank < 4; open_bank = open_bank + 1) begin
                bank_open[open_bank] <= 1'b0;
                bank_row[open_bank]  <= 13'd0;
            end
        end else begin
            if (issue_act) begin
                bank_open[next_bank] <= 1'b1;
                bank_row[next_bank]  <= next_address;
            end
            if (issue_pre)
                bank_open[next_bank] <= 1'b0;
            if (issue_pre_all)
                for (open_bank = 0; open_bank < 4; open_bank = open_bank + 1)
                    bank_open[open_bank] <= 1'b0;
        end
    end

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            last_act     <= 1'b0;
            last_pre     <= 1'b0;
            last_all     <= 1'b0;
            last_column  <= 1'b0;
            last_write   <= 1'b0;
            last_refresh <= 1'b0;
            last_mode    <= 1'b0;
            last_bank    <= 2'd0;
        end else begin
            last_act     <= issue_act;
            last_pre     <= issue_pre;
            last_all     <= next_command == COMMAND_PRECHARGE && next_address[10] ||
                            next_command == COMMAND_REFRESH || next_command == COMMAND_MODE;
            last_column  <= issue_column;
            last_write   <= entry_write[0];
            last_refresh <= next_command == COMMAND_REFRESH;
            last_mode    <= next_command == COMMAND_MODE;
            last_bank    <= next_bank;
        end
    end

    always @(*)
        for (mask_bank = 0; mask_bank < 4; mask_bank = mask_bank + 1)
            bank_masked[mask_bank] = last_all ||
                                       ((last_act || last_pre || last_column) && last_bank == mask_bank[1:0]);

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            for (timer_bank = 0; timer_bank < 4; timer_bank = timer_bank + 1) begin
                bank_rcd_wait[timer_bank] <= 4'd0;
                bank_pre_wait[timer_bank] <= 4'd0;
                bank_act_wait[timer_bank] <= 4'd0;
            end
            rrd_wait   <= 4'd0;
            read_wait  <= 4'd0;
            write_wait <= 4'd0;
        end else begin
            for (timer_bank = 0; timer_bank < 4; timer_bank = timer_bank + 1) begin
                bank_rcd_wait[timer_bank] <= count_down(bank_rcd_wait[timer_bank]);
                bank_pre_wait[timer_bank] <= count_down(bank_pre_wait[timer_bank]);
                bank_act_wait[timer_bank] <= count_down(bank_act_wait[timer_bank]);
            end
            rrd_wait   <= count_down(rrd_wait);
            read_wait  <= count_down(read_wait);
            write_wait <= count_down(write_wait);

            if (last_act) begin
                bank_rcd_wait[last_bank] <= RCD_CYCLES - 2;
                bank_pre_wait[last_bank] <= RAS_CYCLES - 2;
                bank_act_wait[last_bank] <= RC_CYCLES - 2;
                rrd_wait                 <= RRD_CYCLES - 2;
            end

            // the bank's flags still show it open for one more cycle
            if (last_pre) begin
                bank_act_wait[last_bank] <= at_least(count_down(bank_act_wait[last_bank]), RP_CYCLES - 2);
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
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            init_state <= INIT_WAIT;
            init_timer <= POWER_UP_CYCLES;
        end else if (!initialized) begin
            if (init_timer != 15'd0) begin
                init_timer <= init_timer - 15'd1;
            end else begin
                case (init_state)
                    INIT_WAIT:      begin init_state <= INIT_PRECHARGE; end
                    INIT_PRECHARGE: begin init_state <= INIT_REFRESH1; init_timer <= RP_CYCLES - 1;  end
                    INIT_REFRESH1:  begin init_state <= INIT_REFRESH2; init_timer <= RFC_CYCLES - 1; end
                    INIT_REFRESH2:  begin init_state <= INIT_MODE;     init_timer <= RFC_CYCLES - 1; end
                    INIT_MODE:      begin init_state <= INIT_DONE;     init_timer <= MRD_CYCLES - 1; end
                    default:        ;
                endcase
            end
        end
    end

    // =========================================================================
    // Command and write data stages
    // =========================================================================
    // Commands wait one cycle in a stage so that the write data, pulled from
    // the requester in the cycle after the decision, meets its command at
    // the PHY registers.
    reg  [3:0]  decided_command;
    reg  [1:0]  decided_bank;
    reg  [12:0] decided_address;
    reg  [3:0]  write_beats_left;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            decided_command  <= COMMAND_NOP;
            decided_bank     <= 2'd0;
            decided_address  <= 13'd0;
            wdata_ready      <= 1'b0;
            wdata_port       <= 1'b0;
            write_beats_left <= 4'd0;
            phy_command      <= COMMAND_NOP;
            phy_bank         <= 2'd0;
            phy_address      <= 13'd0;
            phy_dq_out       <= 32'd0;
            phy_dqm          <= 4'd0;
            phy_dq_oe        <= 1'b0;
        end else begin
            decided_command <= next_command;
            decided_bank    <= next_bank;
            decided_address <= next_address;

            if (issue_column && entry_write[0]) begin
                write_beats_left <= BURST;
                wdata_ready      <= 1'b1;
                wdata_port       <= entry_port[0];
            end else if (write_beats_left != 4'd0) begin
                write_beats_left <= write_beats_left - 4'd1;
                wdata_ready      <= write_beats_left != 4'd1;
            end

            phy_command <= decided_command;
            phy_bank    <= decided_bank;
            phy_address <= decided_address;
            phy_dq_oe   <= wdata_ready || (issue_column && entry_write[0]);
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
            if (issue_column && !entry_write[0]) begin
                read_beats_left <= BURST;
                read_issue_port <= entry_port[0];
            end else if (read_beats_left != 4'd0) begin
                read_beats_left <= read_beats_left - 4'd1;
            end
            read_beat_pipe  <= {read_beat_pipe[READ_DATA_DELAY-2:0], read_beats_left != 4'd0};
            read_port_pipe  <= {read_port_pipe[READ_DATA_DELAY-2:0], read_issue_port};
            write_done_pipe <= {write_done_pipe[WRITE_DONE_DELAY-2:0], issue_column && entry_write[0]};
            write_port_pipe <= {write_port_pipe[WRITE_DONE_DELAY-2:0], entry_port[0]};
        end
    end

    assign rdata_valid     = read_beat_pipe[READ_DATA_DELAY-1];
    assign rdata_port      = read_port_pipe[READ_DATA_DELAY-1];
    assign rdata           = phy_dq_in;
    assign write_done      = write_done_pipe[WRITE_DONE_DELAY-1];
    assign write_done_port = write_port_pipe[WRITE_DONE_DELAY-1];

endmodule
