// =============================================================================
// sb_uart_console.v  UART register console
// =============================================================================

module sb_uart_console #(
    parameter CLOCKS_PER_BIT = 868
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        uart_rx,
    output reg         uart_tx,

    // register bus master
    output reg         bus_request,
    output reg         bus_write,
    output reg  [15:0] bus_address,
    output reg  [31:0] bus_write_data,
    input  wire        bus_ack,
    input  wire [31:0] bus_read_data
);

    localparam COUNT_WIDTH = $clog2(CLOCKS_PER_BIT + 1);
    localparam [COUNT_WIDTH-1:0] FULL_BIT = CLOCKS_PER_BIT;
    localparam [COUNT_WIDTH-1:0] HALF_BIT = CLOCKS_PER_BIT / 2;

    // =========================================================================
    // Receiver
    // =========================================================================
    // The line is synchronized inverted so that the reset value reads idle.
    wire line_low;
    wire line = !line_low;

    sb_sync u_rx_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (!uart_rx),
        .data_out (line_low)
    );

    reg [1:0]             rx_state;
    reg [COUNT_WIDTH-1:0] rx_count;
    reg [3:0]             rx_bit;
    reg [7:0]             rx_shift;
    reg                   rx_valid;
    reg [7:0]             rx_data;

    localparam [1:0] RX_IDLE = 2'd0, RX_START = 2'd1, RX_DATA = 2'd2, RX_STOP = 2'd3;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            rx_state <= RX_IDLE;
            rx_count <= {COUNT_WIDTH{1'b0}};
            rx_bit   <= 4'd0;
            rx_shift <= 8'd0;
            rx_valid <= 1'b0;
            rx_data  <= 8'd0;
        end else begin
            rx_valid <= 1'b0;
            case (rx_state)
                RX_IDLE: begin
                    rx_count <= {COUNT_WIDTH{1'b0}};
                    if (!line)
                        rx_state <= RX_START;
                end

                // middle of the start bit
                RX_START: begin
                    rx_count <= rx_count + 1'b1;
                    if (line) begin
                        rx_state <= RX_IDLE;
                    end else if (rx_count == HALF_BIT) begin
                        rx_count <= {COUNT_WIDTH{1'b0}};
                        rx_bit   <= 4'd0;
                        rx_state <= RX_DATA;
                    end
                end

                RX_DATA: begin
                    rx_count <= rx_count + 1'b1;
                    if (rx_count == FULL_BIT - 1'b1) begin
                        rx_count <= {COUNT_WIDTH{1'b0}};
                        rx_shift <= {line, rx_shift[7:1]};
                        rx_bit   <= rx_bit + 1'b1;
                        if (rx_bit == 4'd7)
                            rx_state <= RX_STOP;
                    end
                end

                // a byte without its stop bit is dropped
                default: begin
                    rx_count <= rx_count + 1'b1;
                    if (rx_count == FULL_BIT - 1'b1) begin
                        rx_valid <= line;
                        rx_data  <= rx_shift;
                        rx_state <= line ? RX_IDLE : RX_STOP;
                        rx_count <= {COUNT_WIDTH{1'b0}};
                    end
                end
            endcase
        end
    end

    // =========================================================================
    // Command parser
    // =========================================================================
    localparam [2:0] P_COMMAND = 3'd0,
                     P_SPACE   = 3'd1,
                     P_ADDRESS = 3'd2,
                     P_DATA    = 3'd3,
                     P_ERROR   = 3'd4,
                     P_ACCESS  = 3'd5,
                     P_ANSWER  = 3'd6;

    localparam [1:0] ANSWER_READ = 2'd0, ANSWER_OK = 2'd1, ANSWER_ERROR = 2'd2;

    reg  [2:0]  parse_state;
    reg         command_write;
    reg  [3:0]  digit_count;
    reg  [1:0]  answer_kind;
    reg  [3:0]  answer_index;
    reg  [31:0] answer_data;
    reg         answer_start;
    wire        answer_done;

    wire       is_digit   = rx_data >= "0" && rx_data <= "9";
    wire       is_upper   = rx_data >= "A" && rx_data <= "F";
    wire       is_lower   = rx_data >= "a" && rx_data <= "f";
    wire       is_hex     = is_digit || is_upper || is_lower;
    wire [3:0] nibble     = is_digit ? rx_data[3:0] : rx_data[3:0] + 4'd9;
    wire       is_return  = rx_data == 8'h0D;
    wire       is_space   = rx_data == " ";

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            parse_state    <= P_COMMAND;
            command_write  <= 1'b0;
            digit_count    <= 4'd0;
            answer_kind    <= ANSWER_ERROR;
            answer_data    <= 32'd0;
            answer_start   <= 1'b0;
            bus_request    <= 1'b0;
            bus_write      <= 1'b0;
            bus_address    <= 16'd0;
            bus_write_data <= 32'd0;
        end else begin
            answer_start <= 1'b0;

            // Line feeds are ignored so that CR LF line ends work. Bytes that
            // arrive during an access or an answer are dropped.
            if (rx_valid && rx_data != 8'h0A && parse_state < P_ACCESS) begin
                if (is_return) begin
                    if ((parse_state == P_ADDRESS && !command_write && digit_count != 4'd0) ||
                        (parse_state == P_DATA && digit_count != 4'd0)) begin
                        parse_state <= P_ACCESS;
                    end else begin
                        answer_kind  <= ANSWER_ERROR;
                        answer_start <= 1'b1;
                        parse_state  <= P_ANSWER;
                    end
                end else begin
                    case (parse_state)
                        P_COMMAND: begin
                            digit_count    <= 4'd0;
                            bus_address    <= 16'd0;
                            bus_write_data <= 32'd0;
                            command_write  <= rx_data == "w" || rx_data == "W";
                            if (rx_data == "r" || rx_data == "R" || rx_data == "w" || rx_data == "W")
                                parse_state <= P_SPACE;
                            else
                                parse_state <= P_ERROR;
                        end

                        P_SPACE: begin
                            parse_state <= is_space ? P_ADDRESS : P_ERROR;
                        end

                        P_ADDRESS: begin
                            if (is_hex && digit_count != 4'd4) begin
                                bus_address <= {bus_address[11:0], nibble};
                                digit_count <= digit_count + 1'b1;
                            end else if (is_space && command_write && digit_count != 4'd0) begin
                                digit_count <= 4'd0;
                                parse_state <= P_DATA;
                            end else begin
                                parse_state <= P_ERROR;
                            end
                        end

                        P_DATA: begin
                            if (is_hex && digit_count != 4'd8) begin
                                bus_write_data <= {bus_write_data[27:0], nibble};
                                digit_count    <= digit_count + 1'b1;
                            end else begin
                                parse_state <= P_ERROR;
                            end
                        end

                        default: ;
                    endcase
                end
            end

            if (parse_state == P_ACCESS) begin
                if (bus_address[1:0] != 2'd0) begin
                    answer_kind  <= ANSWER_ERROR;
                    answer_start <= 1'b1;
                    parse_state  <= P_ANSWER;
                end else if (!bus_request) begin
                    bus_request <= 1'b1;
                    bus_write   <= command_write;
                end else if (bus_ack) begin
                    bus_request  <= 1'b0;
                    answer_data  <= bus_read_data;
                    answer_kind  <= command_write ? ANSWER_OK : ANSWER_READ;
                    answer_start <= 1'b1;
                    parse_state  <= P_ANSWER;
                end
            end

            if (parse_state == P_ANSWER && answer_done)
                parse_state <= P_COMMAND;
        end
    end

    // =========================================================================
    // Answer text
    // =========================================================================
    function [7:0] hex_character;
        input [3:0] value;
        hex_character = (value < 4'd10) ? ("0" + {4'd0, value}) : ("A" - 8'd10 + {4'd0, value});
    endfunction

    reg  [7:0] answer_character;
    wire [3:0] answer_length = (answer_kind == ANSWER_READ) ? 4'd15 :
                               (answer_kind == ANSWER_OK)   ? 4'd4  : 4'd3;

    always @(*) begin
        answer_character = 8'h0A;
        case (answer_kind)
            ANSWER_READ: begin
                case (answer_index)
                    4'd0:  answer_character = hex_character(bus_address[15:12]);
                    4'd1:  answer_character = hex_character(bus_address[11:8]);
                    4'd2:  answer_character = hex_character(bus_address[7:4]);
                    4'd3:  answer_character = hex_character(bus_address[3:0]);
                    4'd4:  answer_character = " ";
                    4'd13: answer_character = 8'h0D;
                    4'd14: answer_character = 8'h0A;
                    default: answer_character = hex_character(answer_data[4 * (12 - answer_index) +: 4]);
                endcase
            end
            ANSWER_OK: begin
                case (answer_index)
                    4'd0:    answer_character = "o";
                    4'd1:    answer_character = "k";
                    4'd2:    answer_character = 8'h0D;
                    default: answer_character = 8'h0A;
                endcase
            end
            default: begin
                case (answer_index)
                    4'd0:    answer_character = "?";
                    4'd1:    answer_character = 8'h0D;
                    default: answer_character = 8'h0A;
                endcase
            end
        endcase
    end

    // =========================================================================
    // Transmitter
    // =========================================================================
    reg                   tx_busy;
    reg                   answering;
    reg [COUNT_WIDTH-1:0] tx_count;
    reg [3:0]             tx_bit;
    reg [8:0]             tx_shift;

    assign answer_done = answering && !tx_busy && answer_index == answer_length;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            uart_tx      <= 1'b1;
            tx_busy      <= 1'b0;
            answering    <= 1'b0;
            answer_index <= 4'd0;
            tx_count     <= {COUNT_WIDTH{1'b0}};
            tx_bit       <= 4'd0;
            tx_shift     <= 9'h1FF;
        end else begin
            if (answer_start) begin
                answering    <= 1'b1;
                answer_index <= 4'd0;
            end else if (answer_done) begin
                answering <= 1'b0;
            end

            if (tx_busy) begin
                tx_count <= tx_count + 1'b1;
                if (tx_count == FULL_BIT - 1'b1) begin
                    tx_count <= {COUNT_WIDTH{1'b0}};
                    uart_tx  <= tx_shift[0];
                    tx_shift <= {1'b1, tx_shift[8:1]};
                    tx_bit   <= tx_bit + 1'b1;
                    if (tx_bit == 4'd9)
                        tx_busy <= 1'b0;
                end
            end else if (answering && !answer_start && answer_index != answer_length) begin
                uart_tx      <= 1'b0;
                tx_shift     <= {1'b1, answer_character};
                tx_busy      <= 1'b1;
                tx_count     <= {COUNT_WIDTH{1'b0}};
                tx_bit       <= 4'd0;
                answer_index <= answer_index + 1'b1;
            end
        end
    end

endmodule
