// =============================================================================
// sb_mac_rx.v  Receive framing, address filter and FCS check
// =============================================================================

module sb_mac_rx #(
    parameter [47:0] STATION_ADDRESS = 48'h02_53_42_00_00_01,
    parameter [15:0] ETHER_TYPE      = 16'h88B5,
    parameter        MIN_FRAME_BYTES = 64,
    parameter        MAX_FRAME_BYTES = 1522
) (
    input  wire        clock,
    input  wire        power_reset,
    input  wire        receive_reset,

    input  wire        rx_control_rise,
    input  wire        rx_control_fall,
    input  wire [7:0]  rx_byte,

    // stored bytes start at the source address
    output reg         word_valid,
    output reg  [31:0] word_data,
    output reg         frame_start,
    output reg         frame_end,
    output reg         frame_good,
    output reg         frame_counted,
    output reg  [10:0] frame_bytes,

    output reg         inband_link_up,
    output wire        alive_toggle
);

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    localparam [2:0] STATE_IDLE     = 3'd0,
                     STATE_PREAMBLE = 3'd1,
                     STATE_FRAME    = 3'd2,
                     STATE_FLUSH    = 3'd3,
                     STATE_END      = 3'd4,
                     STATE_DISCARD  = 3'd5;

    // -------------------------------------------------------------------------
    // Clock activity and in-band link status
    // -------------------------------------------------------------------------
    // These survive the receive reset, because the link monitor releases that
    // reset only after it has seen them again.
    reg [2:0] activity_count;

    always @(posedge clock or posedge power_reset) begin
        if (power_reset)
            activity_count <= 3'd0;
        else
            activity_count <= activity_count + 1'b1;
    end

    assign alive_toggle = activity_count[2];

    // Header bytes are compared with their expected values on the way in
    reg       line_valid;
    reg       line_error;
    reg [7:0] line_byte;
    reg [5:0] line_is_station;
    reg [1:0] line_is_type;
    integer   i;

    always @(posedge clock) begin
        line_valid <= rx_control_rise;
        line_error <= rx_control_rise ^ rx_control_fall;
        line_byte  <= rx_byte;
        for (i = 0; i < 6; i = i + 1)
            line_is_station[i] <= rx_byte == STATION_ADDRESS[47 - 8 * i -: 8];
        line_is_type <= {rx_byte == ETHER_TYPE[7:0], rx_byte == ETHER_TYPE[15:8]};
    end

    // status nibble: [0] link, [2:1] speed (2 is 1000 Mb/s), [3] full duplex
    always @(posedge clock or posedge power_reset) begin
        if (power_reset)
            inband_link_up <= 1'b0;
        else if (!line_valid && !line_error)
            inband_link_up <= line_byte[0] && (line_byte[2:1] == 2'b10);
    end

    // -------------------------------------------------------------------------
    // Frame state
    // -------------------------------------------------------------------------
    reg  [2:0]  state;
    reg  [10:0] byte_count;
    reg  [31:0] crc;
    reg         line_fault;
    wire [31:0] crc_next;

    sb_crc32_byte u_crc (
        .crc_in  (crc),
        .data    (line_byte),
        .crc_out (crc_next)
    );

    // Header positions run as a one-hot shift register, and the length limit
    // is flagged a byte ahead, to keep the byte counter off the decode.
    reg  [13:0] position;
    reg         at_limit;
    reg         past_address;
    wire [1:0]  stored_index = byte_count[1:0] - 2'd2;
    wire        type_byte     = position[12] || position[13];
    wire        address_match = |(position[5:0] & line_is_station);
    wire        type_match    = |(position[13:12] & line_is_type);

    always @(posedge clock) begin
        if (receive_reset) begin
            state         <= STATE_IDLE;
            byte_count    <= 11'd0;
            position      <= 14'd1;
            at_limit      <= 1'b0;
            past_address  <= 1'b0;
            crc           <= 32'hFFFFFFFF;
            line_fault    <= 1'b0;
            word_valid    <= 1'b0;
            word_data     <= 32'd0;
            frame_start   <= 1'b0;
            frame_end     <= 1'b0;
            frame_good    <= 1'b0;
            frame_counted <= 1'b0;
            frame_bytes   <= 11'd0;
        end else begin
            word_valid  <= 1'b0;
            frame_start <= 1'b0;
            frame_end   <= 1'b0;

            case (state)
                // preamble and start of frame delimiter
                STATE_IDLE, STATE_PREAMBLE: begin
                    byte_count   <= 11'd0;
                    position     <= 14'd1;
                    at_limit     <= 1'b0;
                    past_address <= 1'b0;
                    crc          <= 32'hFFFFFFFF;
                    line_fault   <= 1'b0;
                    if (line_valid) begin
                        if (line_error)
                            state <= STATE_DISCARD;
                        else if (line_byte == 8'hD5)
                            state <= STATE_FRAME;
                        else if (line_byte == 8'h55)
                            state <= STATE_PREAMBLE;
                        else
                            state <= STATE_DISCARD;
                    end else begin
                        state <= STATE_IDLE;
                    end
                end

                // frame bytes up to the end of RX_DV
                STATE_FRAME: begin
                    if (!line_valid) begin
                        state <= STATE_FLUSH;
                    end else if (!past_address && !address_match) begin
                        state <= STATE_DISCARD;
                    end else if (type_byte && !type_match) begin
                        frame_end     <= 1'b1;
                        frame_good    <= 1'b0;
                        frame_counted <= 1'b0;
                        state         <= STATE_DISCARD;
                    end else if (at_limit) begin
                        frame_end     <= 1'b1;
                        frame_good    <= 1'b0;
                        frame_counted <= 1'b1;
                        state         <= STATE_DISCARD;
                    end else begin
                        byte_count   <= byte_count + 1'b1;
                        position     <= {position[12:0], 1'b0};
                        at_limit     <= byte_count == MAX_FRAME_BYTES[10:0] - 11'd1;
                        past_address <= past_address || position[5];
                        crc          <= crc_next;
                        line_fault   <= line_fault | line_error;
                        if (position[6])
                            frame_start <= 1'b1;
                        if (past_address) begin
                            word_data[8 * stored_index +: 8] <= line_byte;
                            word_valid <= stored_index == 2'd3;
                        end
                    end
                end

                // last partial word, then the verdict
                STATE_FLUSH: begin
                    word_valid <= byte_count > 11'd6 && stored_index != 2'd0;
                    state      <= STATE_END;
                end

                STATE_END: begin
                    frame_end     <= 1'b1;
                    frame_counted <= 1'b1;
                    frame_good    <= (crc == CRC_RESIDUE) && !line_fault &&
                                     byte_count >= MIN_FRAME_BYTES[10:0];
                    frame_bytes   <= byte_count - 11'd10;
                    state         <= STATE_IDLE;
                end

                default: begin
                    if (!line_valid)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
