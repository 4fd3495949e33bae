// =============================================================================
// sb_host_link.v  Host link request engine
// =============================================================================

module sb_host_link #(
    parameter [47:0] STATION_ADDRESS = 48'h02_53_42_00_00_01,
    parameter        TX_DEPTH_LOG2   = 10,
    parameter        TX_WAIT_LOG2    = 16
) (
    input  wire                     clock,
    input  wire                     reset,

    // receive buffer
    input  wire                     frame_valid,
    input  wire [10:0]              frame_bytes,
    output wire                     frame_pop,
    output wire                     word_read,
    input  wire [31:0]              word_read_data,

    // transmit FIFOs
    output reg                      tx_data_valid,
    output reg  [31:0]              tx_data,
    input  wire [TX_DEPTH_LOG2:0]   tx_data_level,
    output reg                      tx_length_valid,
    input  wire                     tx_length_ready,
    output reg  [10:0]              tx_length,

    // host burst port
    output wire                     host_req_valid,
    input  wire                     host_req_ready,
    output wire                     host_req_write,
    output wire [20:0]              host_req_address,
    input  wire                     host_wdata_ready,
    output wire [31:0]              host_wdata,
    output wire [3:0]               host_wmask,
    input  wire                     host_rdata_valid,
    input  wire [31:0]              host_rdata,
    input  wire                     host_write_done,

    // register bus master
    output reg                      bus_request,
    output reg                      bus_write,
    output reg                      bus_trace,
    output reg  [15:0]              bus_address,
    output reg  [31:0]              bus_write_data,
    input  wire                     bus_ack,
    input  wire [31:0]              bus_read_data,
    input  wire [71:0]              bus_trace_data,

    output reg  [15:0]              session,
    output reg  [31:0]              expected,
    output reg  [31:0]              tx_frames
);

    // -------------------------------------------------------------------------
    // Opcodes, states, fixed header words
    // -------------------------------------------------------------------------
    localparam [7:0] OP_CONNECT      = 8'd1,
                     OP_WRITE_MEMORY = 8'd2,
                     OP_READ_MEMORY  = 8'd3,
                     OP_WRITE_REGS   = 8'd4,
                     OP_READ_REGS    = 8'd5,
                     OP_READ_TRACE   = 8'd6;

    localparam [7:0] STATUS_DONE          = 8'd0,
                     STATUS_BAD_REQUEST   = 8'd1,
                     STATUS_WRONG_SESSION = 8'd2;

    localparam [3:0] S_IDLE         = 4'd0,
                     S_HEADER       = 4'd1,
                     S_CHECK        = 4'd2,
                     S_DECIDE       = 4'd3,
                     S_WRITE_MEMORY = 4'd4,
                     S_WRITE_REGS   = 4'd5,
                     S_TX_WAIT      = 4'd6,
                     S_TX_HEADER    = 4'd7,
                     S_READ_MEMORY  = 4'd8,
                     S_READ_REGS    = 4'd9,
                     S_READ_TRACE   = 4'd10,
                     S_TX_FINISH    = 4'd11,
                     S_DISCARD      = 4'd12,
                     S_CHECK_SUMS   = 4'd13;

    localparam [31:0] STATION_WORD_LOW  = {STATION_ADDRESS[23:16], STATION_ADDRESS[31:24],
                                           STATION_ADDRESS[39:32], STATION_ADDRESS[47:40]};
    localparam [31:0] STATION_WORD_HIGH = {16'hB588, STATION_ADDRESS[7:0], STATION_ADDRESS[15:8]};

    localparam [1:0] REPLY_STATUS = 2'd0,
                     REPLY_MEMORY = 2'd1,
                     REPLY_REGS   = 2'd2,
                     REPLY_TRACE  = 2'd3;

    localparam [TX_DEPTH_LOG2:0] TX_DEPTH = 1 << TX_DEPTH_LOG2;

    (* fsm_encoding = "one-hot" *)
    reg [3:0] state;

    // -------------------------------------------------------------------------
    // Frame prefetch
    // -------------------------------------------------------------------------
    reg  [8:0]  fetch_remaining;
    reg  [8:0]  consume_remaining;
    reg         fetch_pending;
    reg  [31:0] prefetch_memory [0:15];
    reg  [4:0]  prefetch_write;
    reg  [4:0]  prefetch_read;

    // The fill level is kept in a register of its own rather than taken as
    // the pointer difference, because that subtractor led the mem_clk paths
    // into the burst request and the pop.
    reg  [4:0]  prefetch_count;
    wire        prefetch_ready = prefetch_count != 5'd0;
    wire [31:0] prefetch_head  = prefetch_memory[prefetch_read[3:0]];
    wire        fetch = (fetch_remaining != 9'd0) &&
                        (prefetch_count + {4'd0, fetch_pending} < 5'd16);
    wire        prefetch_pop;

    wire [8:0]  frame_words = frame_bytes[10:2] + {8'd0, |frame_bytes[1:0]} + 9'd1;
    wire        frame_start = (state == S_IDLE) && frame_valid &&
                              fetch_remaining == 9'd0 && consume_remaining == 9'd0;

    assign frame_pop = frame_start;
    assign word_read = fetch;

    always @(posedge clock)
        if (fetch_pending)
            prefetch_memory[prefetch_write[3:0]] <= word_read_data;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            fetch_remaining   <= 9'd0;
            consume_remaining <= 9'd0;
            fetch_pending     <= 1'b0;
            prefetch_write    <= 5'd0;
            prefetch_read     <= 5'd0;
            prefetch_count    <= 5'd0;
        end else begin
            fetch_pending <= fetch;
            if (fetch_pending)
                prefetch_write <= prefetch_write + 1'b1;
            if (prefetch_pop)
                prefetch_read <= prefetch_read + 1'b1;
            if (fetch_pending && !prefetch_pop)
                prefetch_count <= prefetch_count + 1'b1;
            else if (prefetch_pop && !fetch_pending)
                prefetch_count <= prefetch_count - 1'b1;

            if (frame_start)
                fetch_remaining <= frame_words;
            else if (fetch)
                fetch_remaining <= fetch_remaining - 1'b1;

            if (frame_start)
                consume_remaining <= frame_words;
            else if (prefetch_pop)
                consume_remaining <= consume_remaining - 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Request header
    // -------------------------------------------------------------------------
    reg  [10:0] request_bytes;
    reg  [2:0]  header_index;
    reg  [31:0] source_low;
    reg  [15:0] source_high;
    reg  [31:0] request_word;
    reg  [31:0] request_sequence;
    reg  [31:0] address;
    reg  [15:0] length;

    wire [7:0]  version         = request_word[7:0];
    wire [7:0]  opcode          = request_word[15:8];
    wire [15:0] request_session = request_word[31:16];

    // -------------------------------------------------------------------------
    // Checks, two register stages ahead of the decision
    // -------------------------------------------------------------------------
    reg is_next;
    reg is_repeat;
    reg same_session;
    reg version_ok;
    reg memory_form_ok;
    reg register_form_ok;
    reg trace_form_ok;
    reg data_present;

    reg [31:0] difference;
    reg [32:0] span_end;

    always @(posedge clock) begin
        difference       <= request_sequence - expected;
        span_end         <= {1'b0, address} + {17'd0, length};
        is_next          <= difference == 32'd0;
        is_repeat        <= difference >= 32'hFFFFFFE0;
        same_session     <= request_session == session;
        version_ok       <= version == 8'd1;
        memory_form_ok   <= length[4:0] == 5'd0 && length != 16'd0 && length <= 16'd1472 &&
                            address[4:0] == 5'd0 && span_end <= 33'h4000000;
        register_form_ok <= length[1:0] == 2'd0 && length != 16'd0 && length <= 16'd256 &&
                            address[1:0] == 2'd0 && span_end <= 33'h10000;
        trace_form_ok    <= length != 16'd0 && length <= 16'd92 && span_end <= 33'd6144;
        data_present     <= {6'd0, request_bytes} >= 17'd24 + {1'b0, length};
    end

    // -------------------------------------------------------------------------
    // Response and work counters
    // -------------------------------------------------------------------------
    reg  [7:0]              response_status;
    reg  [8:0]              response_words;
    reg  [1:0]              reply_kind;
    reg                     items_done;
    reg  [3:0]              reply_index;
    reg  [TX_WAIT_LOG2-1:0] wait_count;
    reg  [8:0]              item_count;
    reg  [8:0]              item_index;
    reg  [15:0]             item_address;
    reg  [2:0]              trace_lane;
    reg  [71:0]             trace_entry;
    reg  [5:0]              bursts_to_request;
    reg  [4:0]              beats_owed;
    reg  [5:0]              bursts_pending;
    reg  [8:0]              beats_to_receive;
    reg  [20:0]             burst_address;

    wire [TX_DEPTH_LOG2:0]  tx_needed = {{(TX_DEPTH_LOG2-8){1'b0}}, response_words} + 9;
    reg                     tx_room;

    // Registered, because the FIFO level behind it is deep logic. Nothing is
    // written to the transmit side while the engine waits for room.
    always @(posedge clock or posedge reset) begin
        if (reset)
            tx_room <= 1'b0;
        else
            tx_room <= tx_length_ready && tx_data_level <= TX_DEPTH - tx_needed;
    end

    // -------------------------------------------------------------------------
    // Burst port
    // -------------------------------------------------------------------------
    // A write is presented once the prefetch buffer holds every beat still
    // owed to earlier writes and at least eight words. Its own beats may still
    // be in the receive buffer, because the frame there is whole and the
    // prefetch refills one word per cycle, as fast as beats are taken. Three
    // bursts can then be owed in place of two, so the host rate no longer
    // falls with the controller's latency under tile traffic.
    wire write_ready_to_issue = prefetch_count >= beats_owed && prefetch_count >= 5'd8;

    // Whether a burst is due is registered, so that the burst address enable
    // is one gate of flops. The flag is a cycle old, so nothing is presented
    // in the cycle after an accept, whose counts it has not yet seen. Between
    // accepts the prefetch count less the beats owed never falls.
    reg  request_due;
    reg  burst_accepted;

    assign host_req_valid   = request_due && !burst_accepted;
    assign host_req_write   = state == S_WRITE_MEMORY;
    assign host_req_address = burst_address;
    assign host_wdata       = prefetch_head;
    assign host_wmask       = 4'hF;

    wire burst_accept = host_req_valid && host_req_ready;
    wire beat_taken   = host_wdata_ready && state == S_WRITE_MEMORY;
    wire writes_idle  = bursts_to_request == 6'd0 && beats_owed == 5'd0 && bursts_pending == 6'd0;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            request_due    <= 1'b0;
            burst_accepted <= 1'b0;
        end else begin
            request_due    <= bursts_to_request != 6'd0 &&
                              ((state == S_WRITE_MEMORY && write_ready_to_issue) ||
                               state == S_READ_MEMORY);
            burst_accepted <= burst_accept;
        end
    end

    // -------------------------------------------------------------------------
    // Prefetch consumers
    // -------------------------------------------------------------------------
    wire header_pop   = state == S_HEADER && prefetch_ready;
    wire discard_pop  = state == S_DISCARD && prefetch_ready;
    wire register_pop = state == S_WRITE_REGS && !bus_request && !items_done &&
                        prefetch_ready;

    assign prefetch_pop = header_pop || discard_pop || register_pop || beat_taken;

    // -------------------------------------------------------------------------
    // Transmit writes
    // -------------------------------------------------------------------------
    wire header_push = state == S_TX_HEADER;
    wire memory_push = state == S_READ_MEMORY && host_rdata_valid;
    wire regs_push   = state == S_READ_REGS && bus_request && bus_ack;
    wire trace_push  = state == S_READ_TRACE && trace_lane != 3'd0;

    reg [31:0] tx_word;

    // One register stage into the FIFOs keeps their full logic off the
    // engine. The next room check comes many cycles after the last push.
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            tx_data_valid   <= 1'b0;
            tx_data         <= 32'd0;
            tx_length_valid <= 1'b0;
            tx_length       <= 11'd0;
        end else begin
            tx_data_valid   <= header_push || memory_push || regs_push || trace_push;
            tx_data         <= tx_word;
            tx_length_valid <= state == S_TX_FINISH;
            tx_length       <= 11'd34 + {response_words, 2'b00};
        end
    end

    always @(*) begin
        tx_word = 32'd0;
        if (header_push) begin
            case (reply_index)
                4'd0:    tx_word = {source_low[15:0], 16'h0000};
                4'd1:    tx_word = {source_high[15:0], source_low[31:16]};
                4'd2:    tx_word = STATION_WORD_LOW;
                4'd3:    tx_word = STATION_WORD_HIGH;
                4'd4:    tx_word = {request_session, 1'b1, opcode[6:0], 8'h01};
                4'd5:    tx_word = request_sequence;
                4'd6:    tx_word = address;
                4'd7:    tx_word = {8'h00, response_status, length};
                default: tx_word = expected;
            endcase
        end else if (memory_push) begin
            tx_word = host_rdata;
        end else if (regs_push) begin
            tx_word = bus_read_data;
        end else if (trace_push) begin
            case (trace_lane)
                3'd1:    tx_word = trace_entry[31:0];
                3'd2:    tx_word = trace_entry[63:32];
                3'd3:    tx_word = {24'd0, trace_entry[71:64]};
                default: tx_word = 32'd0;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Request state machine
    // -------------------------------------------------------------------------
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            state             <= S_IDLE;
            request_bytes     <= 11'd0;
            header_index      <= 3'd0;
            source_low        <= 32'd0;
            source_high       <= 16'd0;
            request_word      <= 32'd0;
            request_sequence  <= 32'd0;
            address           <= 32'd0;
            length            <= 16'd0;
            session           <= 16'd0;
            expected          <= 32'd0;
            tx_frames         <= 32'd0;
            response_status   <= STATUS_DONE;
            response_words    <= 9'd0;
            reply_kind        <= REPLY_STATUS;
            items_done        <= 1'b1;
            reply_index       <= 4'd0;
            wait_count        <= {TX_WAIT_LOG2{1'b0}};
            item_count        <= 9'd0;
            item_index        <= 9'd0;
            item_address      <= 16'd0;
            trace_lane        <= 3'd0;
            trace_entry       <= 72'd0;
            bursts_to_request <= 6'd0;
            beats_owed        <= 5'd0;
            bursts_pending    <= 6'd0;
            beats_to_receive  <= 9'd0;
            burst_address     <= 21'd0;
            bus_request       <= 1'b0;
            bus_write         <= 1'b0;
            bus_trace         <= 1'b0;
            bus_address       <= 16'd0;
            bus_write_data    <= 32'd0;
        end else begin
            // burst bookkeeping
            if (burst_accept) begin
                bursts_to_request <= bursts_to_request - 1'b1;
                burst_address     <= burst_address + 1'b1;
            end
            beats_owed     <= beats_owed + ((burst_accept && host_req_write) ? 5'd8 : 5'd0) -
                              (beat_taken ? 5'd1 : 5'd0);
            bursts_pending <= bursts_pending + ((burst_accept && host_req_write) ? 6'd1 : 6'd0) -
                              (host_write_done ? 6'd1 : 6'd0);
            if (memory_push)
                beats_to_receive <= beats_to_receive - 1'b1;

            case (state)
                S_IDLE: begin
                    header_index <= 3'd0;
                    if (frame_start) begin
                        request_bytes <= frame_bytes;
                        state         <= (frame_bytes < 11'd24) ? S_DISCARD : S_HEADER;
                    end
                end

                S_HEADER: begin
                    if (prefetch_ready) begin
                        header_index <= header_index + 1'b1;
                        case (header_index)
                            3'd0:    source_low       <= prefetch_head;
                            3'd1:    source_high      <= prefetch_head[15:0];
                            3'd2:    request_word     <= prefetch_head;
                            3'd3:    request_sequence <= prefetch_head;
                            3'd4:    address          <= prefetch_head;
                            default: length           <= prefetch_head[15:0];
                        endcase
                        if (header_index == 3'd5)
                            state <= S_CHECK;
                    end
                end

                S_CHECK: begin
                    state <= S_CHECK_SUMS;
                end

                S_CHECK_SUMS: begin
                    state <= S_DECIDE;
                end

                // sequence and session rules
                S_DECIDE: begin
                    response_status   <= STATUS_DONE;
                    response_words    <= 9'd0;
                    reply_kind        <= REPLY_STATUS;
                    item_index        <= 9'd0;
                    trace_lane        <= 3'd0;
                    wait_count        <= {TX_WAIT_LOG2{1'b0}};
                    burst_address     <= address[25:5];
                    bursts_to_request <= 6'd0;
                    beats_to_receive  <= length[10:2];
                    state             <= S_TX_WAIT;

                    // A CONNECT of the current session is a retransmission, whatever
                    // its number, so a late duplicate never rolls the session back.
                    if (opcode == OP_CONNECT) begin
                        if (!version_ok) begin
                            response_status <= STATUS_BAD_REQUEST;
                        end else if (!same_session) begin
                            session  <= request_session;
                            expected <= request_sequence + 1'b1;
                        end
                    end else if (!same_session) begin
                        response_status <= STATUS_WRONG_SESSION;
                    end else if (!is_next && !is_repeat) begin
                        state <= S_DISCARD;
                    end else if (!version_ok) begin
                        // another version is a bad form: answered, and counted as performed
                        response_status <= STATUS_BAD_REQUEST;
                        if (is_next)
                            expected <= expected + 1'b1;
                    end else begin
                        case (opcode)
                            OP_WRITE_MEMORY: begin
                                if (is_next && !(memory_form_ok && data_present)) begin
                                    response_status <= STATUS_BAD_REQUEST;
                                    expected        <= expected + 1'b1;
                                end else if (is_next) begin
                                    bursts_to_request <= length[10:5];
                                    state             <= S_WRITE_MEMORY;
                                end
                            end

                            OP_WRITE_REGS: begin
                                if (is_next && !(register_form_ok && data_present)) begin
                                    response_status <= STATUS_BAD_REQUEST;
                                    expected        <= expected + 1'b1;
                                end else if (is_next) begin
                                    item_count   <= {1'b0, length[9:2]};
                                    item_address <= address[15:0];
                                    items_done   <= 1'b0;
                                    state        <= S_WRITE_REGS;
                                end
                            end

                            OP_READ_MEMORY: begin
                                if (is_next)
                                    expected <= expected + 1'b1;
                                if (!memory_form_ok) begin
                                    response_status <= STATUS_BAD_REQUEST;
                                end else begin
                                    response_words    <= length[10:2];
                                    bursts_to_request <= length[10:5];
                                    reply_kind        <= REPLY_MEMORY;
                                end
                            end

                            OP_READ_REGS: begin
                                if (is_next)
                                    expected <= expected + 1'b1;
                                if (!register_form_ok) begin
                                    response_status <= STATUS_BAD_REQUEST;
                                end else begin
                                    response_words <= length[10:2];
                                    item_count     <= {1'b0, length[9:2]};
                                    item_address   <= address[15:0];
                                    items_done     <= 1'b0;
                                    reply_kind     <= REPLY_REGS;
                                end
                            end

                            OP_READ_TRACE: begin
                                if (is_next)
                                    expected <= expected + 1'b1;
                                if (!trace_form_ok) begin
                                    response_status <= STATUS_BAD_REQUEST;
                                end else begin
                                    response_words <= {length[6:0], 2'b00};
                                    item_count     <= {2'b00, length[6:0]};
                                    item_address   <= address[15:0];
                                    items_done     <= 1'b0;
                                    reply_kind     <= REPLY_TRACE;
                                end
                            end

                            default: begin
                                response_status <= STATUS_BAD_REQUEST;
                                if (is_next)
                                    expected <= expected + 1'b1;
                            end
                        endcase
                    end
                end

                // performed once every burst is in the SDRAM
                S_WRITE_MEMORY: begin
                    if (writes_idle && !burst_accept) begin
                        expected <= expected + 1'b1;
                        state    <= S_TX_WAIT;
                    end
                end

                S_WRITE_REGS: begin
                    if (bus_request) begin
                        if (bus_ack) begin
                            bus_request  <= 1'b0;
                            item_index   <= item_index + 1'b1;
                            items_done   <= item_index + 1'b1 == item_count;
                            item_address <= item_address + 16'd4;
                        end
                    end else if (items_done) begin
                        expected <= expected + 1'b1;
                        state    <= S_TX_WAIT;
                    end else if (prefetch_ready) begin
                        bus_request    <= 1'b1;
                        bus_write      <= 1'b1;
                        bus_trace      <= 1'b0;
                        bus_address    <= item_address;
                        bus_write_data <= prefetch_head;
                    end
                end

                // room for the whole response, or it is dropped
                S_TX_WAIT: begin
                    wait_count <= wait_count + 1'b1;
                    if (tx_room && wait_count != {TX_WAIT_LOG2{1'b0}}) begin
                        reply_index <= 4'd0;
                        state       <= S_TX_HEADER;
                    end else if (&wait_count) begin
                        state <= S_DISCARD;
                    end
                end

                S_TX_HEADER: begin
                    reply_index <= reply_index + 1'b1;
                    if (reply_index == 4'd8) begin
                        case (reply_kind)
                            REPLY_MEMORY: state <= S_READ_MEMORY;
                            REPLY_REGS:   state <= S_READ_REGS;
                            REPLY_TRACE:  state <= S_READ_TRACE;
                            default:      state <= S_TX_FINISH;
                        endcase
                    end
                end

                S_READ_MEMORY: begin
                    if (bursts_to_request == 6'd0 && beats_to_receive == 9'd0)
                        state <= S_TX_FINISH;
                end

                S_READ_REGS: begin
                    if (bus_request) begin
                        if (bus_ack) begin
                            bus_request  <= 1'b0;
                            item_index   <= item_index + 1'b1;
                            items_done   <= item_index + 1'b1 == item_count;
                            item_address <= item_address + 16'd4;
                        end
                    end else if (items_done) begin
                        state <= S_TX_FINISH;
                    end else begin
                        bus_request <= 1'b1;
                        bus_write   <= 1'b0;
                        bus_trace   <= 1'b0;
                        bus_address <= item_address;
                    end
                end

                S_READ_TRACE: begin
                    if (trace_lane != 3'd0) begin
                        trace_lane <= (trace_lane == 3'd4) ? 3'd0 : trace_lane + 1'b1;
                        if (trace_lane == 3'd4) begin
                            item_index   <= item_index + 1'b1;
                            items_done   <= item_index + 1'b1 == item_count;
                            item_address <= item_address + 16'd1;
                        end
                    end else if (bus_request) begin
                        if (bus_ack) begin
                            bus_request <= 1'b0;
                            trace_entry <= bus_trace_data;
                            trace_lane  <= 3'd1;
                        end
                    end else if (items_done) begin
                        state <= S_TX_FINISH;
                    end else begin
                        bus_request <= 1'b1;
                        bus_write   <= 1'b0;
                        bus_trace   <= 1'b1;
                        bus_address <= item_address;
                    end
                end

                S_TX_FINISH: begin
                    tx_frames <= tx_frames + 1'b1;
                    state     <= S_DISCARD;
                end

                // rest of the frame
                default: begin
                    if (consume_remaining == 9'd0 || (consume_remaining == 9'd1 && discard_pop))
                        state <= S_IDLE;
                end
            endcase
        end
    end

endmodule
