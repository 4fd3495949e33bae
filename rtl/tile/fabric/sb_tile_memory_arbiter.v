// =============================================================================
// sb_tile_memory_arbiter.v  Round-robin arbiter for the tile memory port
// =============================================================================

module sb_tile_memory_arbiter (
    input  wire            clock,
    input  wire            reset,

    input  wire [8:0]      mreq_valid,
    input  wire [8:0]      mreq_write,
    input  wire [9*21-1:0] mreq_address,
    output wire [8:0]      mreq_grant,
    input  wire [9*64-1:0] mwdata,
    input  wire [9*8-1:0]  mwmask,
    output reg  [8:0]      mrdata_valid,
    output reg  [63:0]     mrdata,

    output reg             mem_req_valid,
    output reg             mem_req_write,
    output reg  [20:0]     mem_req_address,
    output reg  [63:0]     mem_wdata,
    output reg  [7:0]      mem_wmask,
    input  wire            mem_rvalid,
    input  wire [63:0]     mem_rdata,

    output reg             reply_valid,
    output reg  [20:0]     reply_address,
    output reg  [3:0]      reply_requester
);

    localparam REQUESTERS = 9;

    // -------------------------------------------------------------------------
    // Grant
    // -------------------------------------------------------------------------

    reg  [1:0] cooldown;
    reg  [8:0] last_grant;

    // Requesters after the last one granted come first, then the rest from 0.
    wire [8:0] after_last  = ~((last_grant << 1) - 9'd1) & mreq_valid;
    wire [8:0] candidates  = (after_last != 9'd0) ? after_last : mreq_valid;
    wire [8:0] lowest      = candidates & (~candidates + 9'd1);

    assign mreq_grant = (cooldown == 2'd0) ? lowest : 9'd0;

    wire       granted = mreq_grant != 9'd0;
    reg  [3:0] grant_number;
    reg        grant_write;
    reg [20:0] grant_address;
    integer    i;

    // The grant is one-hot, so the granted request is an AND-OR of the
    // requests and never a shift by the requester number
    always @(*) begin
        grant_number  = 4'd0;
        grant_write   = 1'b0;
        grant_address = 21'd0;
        for (i = 0; i < REQUESTERS; i = i + 1)
            if (mreq_grant[i]) begin
                grant_number  = grant_number | i[3:0];
                grant_write   = grant_write | mreq_write[i];
                grant_address = grant_address | mreq_address[21*i +: 21];
            end
    end

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            cooldown   <= 2'd0;
            last_grant <= 9'b1_0000_0000;
        end else if (granted) begin
            cooldown   <= 2'd3;
            last_grant <= mreq_grant;
        end else if (cooldown != 2'd0) begin
            cooldown <= cooldown - 2'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Request pipeline: grant, beat 0 capture, port
    // -------------------------------------------------------------------------

    reg        request_valid;
    reg        request_write;
    reg [20:0] request_address;
    reg [3:0]  request_requester;
    reg [3:0]  beat_owner;
    reg [2:0]  beats_to_capture;

    // Write beat of the requester that owns the beats
    reg [63:0] owner_data;
    reg [7:0]  owner_mask;
    always @(*) begin
        case (beat_owner)
            4'd0:    begin owner_data = mwdata[63:0];    owner_mask = mwmask[7:0];   end
            4'd1:    begin owner_data = mwdata[127:64];  owner_mask = mwmask[15:8];  end
            4'd2:    begin owner_data = mwdata[191:128]; owner_mask = mwmask[23:16]; end
            4'd3:    begin owner_data = mwdata[255:192]; owner_mask = mwmask[31:24]; end
            4'd4:    begin owner_data = mwdata[319:256]; owner_mask = mwmask[39:32]; end
            4'd5:    begin owner_data = mwdata[383:320]; owner_mask = mwmask[47:40]; end
            4'd6:    begin owner_data = mwdata[447:384]; owner_mask = mwmask[55:48]; end
            4'd7:    begin owner_data = mwdata[511:448]; owner_mask = mwmask[63:56]; end
            default: begin owner_data = mwdata[575:512]; owner_mask = mwmask[71:64]; end
        endcase
    end

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            request_valid     <= 1'b0;
            request_write     <= 1'b0;
            request_address   <= 21'd0;
            request_requester <= 4'd0;
            beat_owner       <= 4'd0;
            beats_to_capture <= 3'd0;
            mem_req_valid    <= 1'b0;
            mem_req_write    <= 1'b0;
            mem_req_address  <= 21'd0;
            mem_wdata        <= 64'd0;
            mem_wmask        <= 8'd0;
        end else begin
            request_valid <= granted;
            if (granted) begin
                request_write     <= grant_write;
                request_address   <= grant_address;
                request_requester <= grant_number;
            end

            mem_req_valid <= request_valid;
            if (request_valid) begin
                mem_req_write   <= request_write;
                mem_req_address <= request_address;
            end

            // Beat k arrives in grant + 1 + k and leaves in grant + 2 + k.
            if (granted && grant_write) begin
                beat_owner       <= grant_number;
                beats_to_capture <= 3'd4;
            end else if (beats_to_capture != 3'd0) begin
                beats_to_capture <= beats_to_capture - 3'd1;
            end
            if (beats_to_capture != 3'd0) begin
                mem_wdata <= owner_data;
                mem_wmask <= owner_mask;
            end else begin
                mem_wmask <= 8'd0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Tag FIFO and read return routing
    // -------------------------------------------------------------------------

    reg [24:0] tags [0:7];
    reg [2:0]  tag_write_pointer;
    reg [2:0]  tag_read_pointer;
    reg [3:0]  tag_count;
    reg [1:0]  return_beat;

    wire        tag_push = request_valid && !request_write;
    wire        tag_pop  = mem_rvalid && return_beat == 2'd3;
    wire [24:0] tag_head = tags[tag_read_pointer];

    always @(posedge clock)
        if (tag_push)
            tags[tag_write_pointer] <= {request_requester, request_address};

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            tag_write_pointer <= 3'd0;
            tag_read_pointer  <= 3'd0;
            tag_count         <= 4'd0;
            return_beat       <= 2'd0;
            mrdata_valid      <= 9'd0;
            mrdata            <= 64'd0;
            reply_valid       <= 1'b0;
            reply_address     <= 21'd0;
            reply_requester   <= 4'd0;
        end else begin
            if (tag_push)
                tag_write_pointer <= tag_write_pointer + 3'd1;
            if (tag_pop)
                tag_read_pointer <= tag_read_pointer + 3'd1;
            tag_count <= tag_count + {3'd0, tag_push} - {3'd0, tag_pop};

            if (mem_rvalid)
                return_beat <= return_beat + 2'd1;
            mrdata_valid <= mem_rvalid ? (9'd1 << tag_head[24:21]) : 9'd0;
            if (mem_rvalid)
                mrdata <= mem_rdata;

            reply_valid <= mem_rvalid && return_beat == 2'd0;
            if (mem_rvalid && return_beat == 2'd0) begin
                reply_address   <= tag_head[20:0];
                reply_requester <= tag_head[24:21];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Simulation checks
    // -------------------------------------------------------------------------

`ifdef SIMULATION
    integer idle_cycles;
    initial idle_cycles = 4;
    always @(posedge clock) begin
        if (mem_req_valid && idle_cycles < 3)
            $display("ERROR: %m request %0d cycles after the previous one at %0t", idle_cycles + 1, $time);
        idle_cycles <= mem_req_valid ? 0 : idle_cycles + 1;
        if (mem_rvalid && tag_count == 4'd0)
            $display("ERROR: %m read beat with no read outstanding at %0t", $time);
        if (tag_push && !tag_pop && tag_count == 4'd8)
            $display("ERROR: %m tag FIFO overflow at %0t", $time);
    end
`endif

endmodule
