// =============================================================================
// tb_console_reset.v  Console commands in the first cycles after its reset
// =============================================================================
`timescale 1ps/1ps

module tb_console_reset;

    parameter CLOCKS_PER_BIT = 16;
    parameter LAST_DELAY     = 2 * CLOCKS_PER_BIT;

    // mem_clk cycles from the start edge of a command's carriage return at the
    // pin to the bus request: three to the synchronizer's output, start
    // detection, half a bit and nine bits, then the character classes, the
    // parser and the request register
    parameter RECEIVE_LATENCY = 1 + 2 + 1 + (CLOCKS_PER_BIT / 2 + 1) + 9 * CLOCKS_PER_BIT + 3;

    localparam PERIOD = 10000;
    localparam BIT_PS = CLOCKS_PER_BIT * PERIOD;

    integer errors = 0;

    // =========================================================================
    // Pin register, console and a register bus stub
    // =========================================================================
    reg clock = 1'b0;
    reg reset = 1'b1;

    always #(PERIOD / 2) clock = ~clock;

    // The pin's I/O cell register as the shell places it, without reset
    reg         uart_rx = 1'b1;
    wire        uart_rx_sampled;

    sb_input_register u_pin_register (
        .clock  (clock),
        .reset  (1'b0),
        .enable (1'b1),
        .d      (uart_rx),
        .q      (uart_rx_sampled)
    );

    wire        uart_tx;
    wire        bus_request, bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    reg         bus_ack       = 1'b0;
    reg  [31:0] bus_read_data = 32'd0;

    sb_uart_console #(
        .CLOCKS_PER_BIT (CLOCKS_PER_BIT)
    ) console (
        .clock          (clock),
        .reset          (reset),
        .uart_rx        (uart_rx_sampled),
        .uart_tx        (uart_tx),
        .bus_request    (bus_request),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_ack        (bus_ack),
        .bus_read_data  (bus_read_data)
    );

    // A read returns 5342 and the address, two cycles after the request.
    integer bus_wait     = 0;
    integer bus_accesses = 0;

    always @(posedge clock) begin
        bus_ack <= 1'b0;
        if (reset) begin
            bus_wait <= 0;
        end else if (bus_request && !bus_ack) begin
            bus_wait <= bus_wait + 1;
            if (bus_wait == 1) begin
                bus_wait      <= 0;
                bus_ack       <= 1'b1;
                bus_read_data <= {16'h5342, bus_address};
                bus_accesses  = bus_accesses + 1;
            end
        end
    end

    // =========================================================================
    // Bus request time
    // =========================================================================
    // A sample 1 ps after the rising edge holds the outputs of that edge.
    time request_time = 0;
    reg  request_before = 1'b0;

    always @(posedge clock) begin
        #1;
        if (bus_request && !request_before)
            request_time = $time - 1;
        request_before = bus_request;
    end

    // =========================================================================
    // UART line
    // =========================================================================
    // Data bits hold their value only in the middle half of the bit and the
    // complement outside it, so a receiver that samples a quarter bit or more
    // away from the middle reads a wrong character. Start and stop bits are
    // whole.
    time character_start = 0;

    task send_character;
        input [7:0] value;
        integer i;
        begin
            character_start = $time;
            uart_rx = 1'b0;
            #(BIT_PS);
            for (i = 0; i < 8; i = i + 1) begin
                uart_rx = !value[i];
                #(BIT_PS / 4);
                uart_rx = value[i];
                #(BIT_PS / 2);
                uart_rx = !value[i];
                #(BIT_PS - BIT_PS / 4 - BIT_PS / 2);
            end
            uart_rx = 1'b1;
            #(BIT_PS);
        end
    endtask

    task send_line;
        input [8*16-1:0] text;
        integer i;
        begin
            for (i = 15; i >= 0; i = i - 1)
                if (text[8 * i +: 8] != 8'd0)
                    send_character(text[8 * i +: 8]);
        end
    endtask

    reg  [7:0] answer_text [0:31];
    integer    answer_length = 0;
    reg  [7:0] received;
    integer    j;

    initial begin
        forever begin
            @(negedge uart_tx);
            #(BIT_PS / 2);
            if (uart_tx !== 1'b0) begin
                $display("ERROR %0t ps: false start bit on uart_tx", $time);
                errors = errors + 1;
            end
            for (j = 0; j < 8; j = j + 1) begin
                #(BIT_PS);
                received[j] = uart_tx;
            end
            #(BIT_PS);
            if (uart_tx !== 1'b1) begin
                $display("ERROR %0t ps: missing stop bit on uart_tx", $time);
                errors = errors + 1;
            end
            if (answer_length < 32)
                answer_text[answer_length] = received;
            answer_length = answer_length + 1;
        end
    end

    task expect_answer;
        input [8*16-1:0] text;
        input integer    characters;
        input [8*64-1:0] what;
        integer i;
        integer waited;
        reg mismatch;
        begin
            waited = 0;
            while (answer_length < characters + 2 && waited < 12 * (characters + 2) + 20) begin
                #(BIT_PS);
                waited = waited + 1;
            end
            #(4 * BIT_PS);
            mismatch = answer_length != characters + 2;
            for (i = 0; i < characters; i = i + 1)
                if (answer_text[i] !== text[8 * (characters - 1 - i) +: 8])
                    mismatch = 1'b1;
            if (answer_text[characters] !== 8'h0D || answer_text[characters + 1] !== 8'h0A)
                mismatch = 1'b1;
            if (mismatch) begin
                $write("ERROR %0s: answer \"", what);
                for (i = 0; i < answer_length && i < 32; i = i + 1)
                    if (answer_text[i] >= 8'h20)
                        $write("%c", answer_text[i]);
                    else
                        $write("<%0h>", answer_text[i]);
                $display("\", expected \"%0s\"", text);
                errors = errors + 1;
            end
            answer_length = 0;
        end
    endtask

    // =========================================================================
    // Reset and the first command after it
    // =========================================================================
    // The shell releases the console's reset from a register on mem_clk, so
    // the release follows a rising edge here too.
    task console_reset;
        input integer cycles;
        begin
            @(posedge clock);
            #1 reset = 1'b1;
            repeat (cycles) @(posedge clock);
            #1 reset = 1'b0;
        end
    endtask

    // A read of ABC8 starts in the middle of the mem_clk cycle that lies delay
    // cycles after the release. Its latency is checked on the last character.
    integer latency;
    integer latency_errors = 0;
    integer cases          = 0;

    task read_after_release;
        input integer    delay;
        input [8*64-1:0] what;
        begin
            #(delay * PERIOD + PERIOD / 2 - 1);
            if (answer_length != 0 || bus_accesses != 0 || uart_tx !== 1'b1) begin
                $display("ERROR %0s: %0d answer characters and %0d accesses before the command",
                         what, answer_length, bus_accesses);
                errors = errors + 1;
            end
            send_line("r ABC8\015");
            expect_answer("ABC8 5342ABC8", 13, what);
            if (request_time < character_start) begin
                $display("ERROR %0s: no bus request", what);
                errors = errors + 1;
            end else begin
                latency = (request_time - character_start + PERIOD / 2) / PERIOD;
                if (latency != RECEIVE_LATENCY) begin
                    $display("ERROR %0s: bus request %0d cycles after the start edge of CR, expected %0d",
                             what, latency, RECEIVE_LATENCY);
                    latency_errors = latency_errors + 1;
                end
            end
            if (bus_accesses != 1) begin
                $display("ERROR %0s: %0d bus accesses", what, bus_accesses);
                errors = errors + 1;
            end
            bus_accesses = 0;
            cases = cases + 1;
        end
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================
    integer delay;
    reg [8*64-1:0] name;

    initial begin
        #(10 * PERIOD);
        @(posedge clock) #1 reset = 1'b0;
        #(20 * BIT_PS);

        // idle line after the release, then a command
        console_reset(4);
        #(30 * BIT_PS);
        read_after_release(0, "idle line after reset");

        // start bit in each of the first cycles after the release
        for (delay = 0; delay <= LAST_DELAY; delay = delay + (delay < 8 ? 1 : 3)) begin
            #(3 * BIT_PS);
            console_reset(4);
            $sformat(name, "start bit %0d cycles after reset", delay);
            read_after_release(delay, name);
        end

        // reset in the middle of a character, then a command at once
        for (delay = 0; delay < 3; delay = delay + 1) begin
            #(3 * BIT_PS);
            fork
                send_line("w 0010 1234\015");
                begin
                    #((3 + delay) * BIT_PS + delay * 3 * PERIOD);
                    console_reset(2 + delay);
                end
            join_any
            disable fork;
            uart_rx = 1'b1;
            $sformat(name, "command %0d cycles after a reset mid-character", delay);
            read_after_release(delay, name);
        end

        $display("tb_console_reset: %0d clocks per bit, %0d cases, latency %0d cycles, %0d latency errors, %0d other errors",
                 CLOCKS_PER_BIT, cases, RECEIVE_LATENCY, latency_errors, errors);
        if (errors == 0 && latency_errors == 0)
            $display("PASS tb_console_reset");
        else
            $display("FAIL tb_console_reset");
        $finish;
    end

    initial begin
        #(2000 * 100 * BIT_PS);
        $display("FAIL tb_console_reset: time-out");
        $finish;
    end

endmodule
