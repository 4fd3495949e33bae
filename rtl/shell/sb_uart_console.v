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
    // Received character classes
    // =========================================================================
    // The classes are registered before the parser sees the character, so
    // the parser decides on flags alone. Line feeds are ignored so that CR LF
    // line ends work.
    wire is_digit = rx_data >= "0" && rx_data <= "9";
    wire is_upper = rx_data >= "A" && rx_data <= "F";
    wire is_lower = rx_data >= "a" && rx_data <= "f";

    reg       received_valid;
    reg       received_return;
    reg       received_space;
    reg       received_hex;
    reg [3:0] received_nibble;
    reg       received_read;
    reg       received_write;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            received_valid  <= 1'b0;
            received_return <= 1'b0;
            received_space  <= 1'b0;
            received_hex    <= 1'b0;
            received_nibble <= 4'd0;
            received_read   <= 1'b0;
            received_write  <= 1'b0;
        end else begin
            received_valid  <= rx_valid && rx_data != 8'h0A;
            received_return <= rx_data == 8'h0D;
            received_space  <= rx_data == " ";
            received_hex    <= is_digit || is_upper || is_lower;
            received_nibble <= is_digit ? rx_data[3:0] : rx_data[3:0] + 4'd9;
            received_read   <= rx_data == "r" || rx_data == "R";
            received_write  <= rx_data == "w" || rx_data == "W";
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
    reg  [31:0] answer_data;
    reg         answer_start;
    reg         answer_done;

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

            // Bytes that arrive during an access or an answer are dropped.
            if (received_valid && parse_state < P_ACCESS) begin
                if (received_return) begin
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
                            command_write  <= received_write;
                            parse_state    <= (received_read || received_write) ? P_SPACE : P_ERROR;
                        end

                        P_SPACE: begin
                            parse_state <= received_space ? P_ADDRESS : P_ERROR;
                        end

                        P_ADDRESS: begin
                            if (received_hex && digit_count != 4'd4) begin
                                bus_address <= {bus_address[11:0], received_nibble};
                                digit_count <= digit_count + 1'b1;
                            end else if (received_space && command_write && digit_count != 4'd0) begin
                                digit_count <= 4'd0;
                                parse_state <= P_DATA;
                            end else begin
                                parse_state <= P_ERROR;
                            end
                        end

                        P_DATA: begin
                            if (received_hex && digit_count != 4'd8) begin
                                bus_write_data <= {bus_write_data[27:0], received_nibble};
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
    // A character is chosen by the count of characters left in the answer.
    // Address and data digits are shifted out of one register, so the next
    // digit is always on top, and every character is registered before the
    // transmitter takes it.
    function [7:0] hex_character;
        input [3:0] value;
        hex_character = (value < 4'd10) ? ("0" + {4'd0, value}) : ("A" - 8'd10 + {4'd0, value});
    endfunction

    reg        answering;
    reg [3:0]  answer_remaining;
    reg [47:0] answer_digits;
    reg [7:0]  answer_character;
    reg        answer_is_digit;
    reg        answer_ready;
    reg [7:0]  next_text;
    reg        next_is_digit;
    wire       answer_take;
    wire       transmitter_free;

    always @(*) begin
        next_text     = 8'h0A;
        next_is_digit = 1'b0;
        if (answer_remaining == 4'd2) begin
            next_text = 8'h0D;
        end else if (answer_remaining != 4'd1) begin
            case (answer_kind)
                ANSWER_READ: begin
                    next_text     = " ";
                    next_is_digit = answer_remaining != 4'd11;
                end
                ANSWER_OK: next_text = (answer_remaining == 4'd4) ? "o" : "k";
                default:   next_text = "?";
            endcase
        end
    end

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            answering        <= 1'b0;
            answer_remaining <= 4'd0;
            answer_digits    <= 48'd0;
            answer_character <= 8'd0;
            answer_is_digit  <= 1'b0;
            answer_ready     <= 1'b0;
            answer_done      <= 1'b0;
        end else begin
            answer_done <= 1'b0;
            if (answer_start) begin
                answering        <= 1'b1;
                answer_remaining <= (answer_kind == ANSWER_READ) ? 4'd15 :
                                    (answer_kind == ANSWER_OK)   ? 4'd4  : 4'd3;
                answer_digits    <= {bus_address, answer_data};
                answer_ready     <= 1'b0;
            end else if (answer_take) begin
                answer_ready     <= 1'b0;
                answer_remaining <= answer_remaining - 1'b1;
                if (answer_is_digit)
                    answer_digits <= {answer_digits[43:0], 4'd0};
            end else if (answering && !answer_ready) begin
                if (answer_remaining != 4'd0) begin
                    answer_character <= next_is_digit ? hex_character(answer_digits[47:44]) : next_text;
                    answer_is_digit  <= next_is_digit;
                    answer_ready     <= 1'b1;
                end else if (transmitter_free) begin
                    answering   <= 1'b0;
                    answer_done <= 1'b1;
                end
            end
        end
    end

    // =========================================================================
    // Transmitter
    // =========================================================================
    // Bits go out on a free-running bit clock, so an answer starts up to one
    // bit time after its first character is ready.
    reg [COUNT_WIDTH-1:0] baud_count;
    reg                   baud_tick;
    reg [8:0]             tx_shift;
    reg [3:0]             tx_bits;

    assign transmitter_free = baud_tick && tx_bits == 4'd0;
    assign answer_take      = transmitter_free && answer_ready;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            uart_tx    <= 1'b1;
            baud_count <= {COUNT_WIDTH{1'b0}};
            baud_tick  <= 1'b0;
            tx_shift   <= 9'h1FF;
            tx_bits    <= 4'd0;
        end else begin
            baud_tick  <= baud_count == {COUNT_WIDTH{1'b0}};
            baud_count <= (baud_count == {COUNT_WIDTH{1'b0}}) ? FULL_BIT - 1'b1 : baud_count - 1'b1;

            // start bit, eight data bits, stop bit
            if (baud_tick) begin
                if (tx_bits != 4'd0) begin
                    uart_tx  <= tx_shift[0];
                    tx_shift <= {1'b1, tx_shift[8:1]};
                    tx_bits  <= tx_bits - 1'b1;
                end else if (answer_ready) begin
                    uart_tx  <= 1'b0;
                    tx_shift <= {1'b1, answer_character};
                    tx_bits  <= 4'd9;
                end
            end
        end
    end

endmodule
