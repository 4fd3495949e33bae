// =============================================================================
// sb_mac_tx.v  Transmit framing, padding and FCS
// =============================================================================
// A frame is held in the data FIFO as 32-bit words whose first two bytes are
// padding, so that the host link data after the 34-byte header is word
// aligned. The length entry gives the frame bytes after those two.

module sb_mac_tx #(
    parameter DEPTH_LOG2 = 10
) (
    input  wire                  clock,
    input  wire                  reset,

    input  wire                  length_valid,
    input  wire [10:0]           length_data,
    output reg                   length_take,

    input  wire                  data_valid,
    input  wire [31:0]           data_word,
    input  wire [DEPTH_LOG2:0]   data_level,
    output wire                  data_take,

    output reg                   tx_enable,
    output reg  [7:0]            tx_byte,
    output reg                   frame_sent
);

    localparam [2:0] STATE_IDLE     = 3'd0,
                     STATE_PREAMBLE = 3'd1,
                     STATE_DATA     = 3'd2,
                     STATE_PAD      = 3'd3,
                     STATE_FCS      = 3'd4,
                     STATE_GAP      = 3'd5;

    reg  [2:0]  state;
    reg  [10:0] frame_bytes;
    reg  [10:0] sent_bytes;
    reg  [1:0]  lane;
    reg  [3:0]  step;
    reg  [31:0] crc;
    reg  [7:0]  crc_feed;
    reg         crc_feed_valid;
    wire [7:0]  data_byte = data_word[8 * lane +: 8];
    wire [31:0] crc_next;
    wire [31:0] crc_now;
    wire [8:0]  frame_words = length_data[10:2] + {8'd0, &length_data[1:0]} + 9'd1;
    reg         last_byte;

    // The start test is registered twice, so it sees the FIFO two cycles
    // late. Both levels only grow while the MAC waits in idle.
    reg [8:0]          words_needed;
    reg [DEPTH_LOG2:0] level_seen;
    reg                length_seen;
    reg                frame_ready;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            words_needed <= 9'd0;
            level_seen   <= {(DEPTH_LOG2+1){1'b0}};
            length_seen  <= 1'b0;
            frame_ready  <= 1'b0;
        end else begin
            words_needed <= frame_words;
            level_seen   <= data_level;
            length_seen  <= length_valid && data_valid && state == STATE_IDLE && !length_take;
            frame_ready  <= length_seen && level_seen >= {{(DEPTH_LOG2-8){1'b0}}, words_needed} &&
                            state == STATE_IDLE && !length_take;
        end
    end

    // The FIFO output is first-word fall-through, so the word is released in
    // the cycle that sends its last byte.
    assign data_take = (state == STATE_DATA) && (lane == 2'd3 || last_byte);

    // The CRC takes each byte a cycle after it is sent, so the FIFO read
    // does not run into the CRC logic. The first FCS byte uses the update
    // still in flight.
    sb_crc32_byte u_crc (
        .crc_in  (crc),
        .data    (crc_feed),
        .crc_out (crc_next)
    );

    assign crc_now = crc_feed_valid ? crc_next : crc;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            state          <= STATE_IDLE;
            frame_bytes    <= 11'd0;
            sent_bytes     <= 11'd0;
            lane           <= 2'd0;
            step           <= 4'd0;
            last_byte      <= 1'b0;
            crc            <= 32'hFFFFFFFF;
            crc_feed       <= 8'h00;
            crc_feed_valid <= 1'b0;
            length_take    <= 1'b0;
            tx_enable      <= 1'b0;
            tx_byte        <= 8'h00;
            frame_sent     <= 1'b0;
        end else begin
            length_take    <= 1'b0;
            frame_sent     <= 1'b0;
            crc_feed_valid <= 1'b0;
            if (crc_feed_valid)
                crc <= crc_next;

            case (state)
                // start only with the whole frame in the FIFO
                STATE_IDLE: begin
                    tx_enable <= 1'b0;
                    tx_byte   <= 8'h00;
                    step      <= 4'd0;
                    crc       <= 32'hFFFFFFFF;
                    if (frame_ready && !length_take) begin
                        frame_bytes <= length_data;
                        length_take <= 1'b1;
                        state       <= STATE_PREAMBLE;
                    end
                end

                STATE_PREAMBLE: begin
                    tx_enable  <= 1'b1;
                    tx_byte    <= (step == 4'd7) ? 8'hD5 : 8'h55;
                    step       <= step + 1'b1;
                    sent_bytes <= 11'd0;
                    last_byte  <= frame_bytes == 11'd1;
                    lane       <= 2'd2;
                    if (step == 4'd7)
                        state <= STATE_DATA;
                end

                STATE_DATA: begin
                    tx_byte        <= data_byte;
                    crc_feed       <= data_byte;
                    crc_feed_valid <= 1'b1;
                    lane       <= lane + 1'b1;
                    sent_bytes <= sent_bytes + 1'b1;
                    last_byte  <= sent_bytes + 11'd2 == frame_bytes;
                    if (last_byte)
                        state <= (frame_bytes < 11'd60) ? STATE_PAD : STATE_FCS;
                    step <= 4'd0;
                end

                STATE_PAD: begin
                    tx_byte        <= 8'h00;
                    crc_feed       <= 8'h00;
                    crc_feed_valid <= 1'b1;
                    sent_bytes <= sent_bytes + 1'b1;
                    if (sent_bytes + 1'b1 == 11'd60)
                        state <= STATE_FCS;
                end

                STATE_FCS: begin
                    tx_byte <= ~crc_now[8 * step[1:0] +: 8];
                    step    <= step + 1'b1;
                    if (step == 4'd3) begin
                        state      <= STATE_GAP;
                        step       <= 4'd0;
                        frame_sent <= 1'b1;
                    end
                end

                // eleven gap cycles here and one in idle
                default: begin
                    tx_enable <= 1'b0;
                    tx_byte   <= 8'h00;
                    step      <= step + 1'b1;
                    if (step == 4'd10)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
