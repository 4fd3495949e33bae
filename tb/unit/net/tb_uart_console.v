// =============================================================================
// tb_uart_console.v  UART console, register bus and flash master
// =============================================================================
`timescale 1ps/1ps

module tb_uart_console;

    parameter CLOCKS_PER_BIT = 16;
    parameter FULL_RUN       = 1;

    integer errors = 0;

    // =========================================================================
    // Clocks and resets
    // =========================================================================
    reg mem_clock  = 1'b0;
    reg tile_clock = 1'b0;
    reg reset      = 1'b1;
    reg tile_reset = 1'b1;

    always #5000  mem_clock  = ~mem_clock;
    always #10000 tile_clock = ~tile_clock;

    // =========================================================================
    // Console, register bus, flash master
    // =========================================================================
    reg         uart_rx = 1'b1;
    wire        uart_tx;
    wire        console_request, console_write, console_ack;
    wire [15:0] console_address;
    wire [31:0] console_write_data;
    wire [31:0] read_data;
    wire [71:0] trace_data;

    sb_uart_console #(
        .CLOCKS_PER_BIT (CLOCKS_PER_BIT)
    ) console (
        .clock          (mem_clock),
        .reset          (reset),
        .uart_rx        (uart_rx),
        .uart_tx        (uart_tx),
        .bus_request    (console_request),
        .bus_write      (console_write),
        .bus_address    (console_address),
        .bus_write_data (console_write_data),
        .bus_ack        (console_ack),
        .bus_read_data  (read_data)
    );

    reg         link_request    = 1'b0;
    reg         link_write      = 1'b0;
    reg         link_trace      = 1'b0;
    reg  [15:0] link_address    = 16'd0;
    reg  [31:0] link_write_data = 32'd0;
    wire        link_ack;

    wire        tile_reset_request;
    wire        flash_select, flash_start, flash_busy;
    wire [7:0]  flash_write_data, flash_read_data;
    wire [12:0] trace_read_address;
    wire        trace_read_enable;
    reg  [71:0] trace_read_data = 72'd0;
    wire        tile_reg_request_toggle, tile_reg_write;
    wire [9:0]  tile_reg_address;
    wire [31:0] tile_reg_write_data;
    reg         tile_reg_ack_toggle = 1'b0;
    reg  [31:0] tile_reg_read_data  = 32'd0;
    reg         tile_in_reset       = 1'b0;

    sb_register_bus bus (
        .clock                   (mem_clock),
        .reset                   (reset),
        .link_request            (link_request),
        .link_write              (link_write),
        .link_trace              (link_trace),
        .link_address            (link_address),
        .link_write_data         (link_write_data),
        .link_ack                (link_ack),
        .console_request         (console_request),
        .console_write           (console_write),
        .console_address         (console_address),
        .console_write_data      (console_write_data),
        .console_ack             (console_ack),
        .read_data               (read_data),
        .trace_data              (trace_data),
        .sdram_ready             (1'b1),
        .link_up                 (1'b0),
        .tile_in_reset           (tile_in_reset),
        .tile_reset_running      (1'b0),
        .session                 (16'hBEEF),
        .rx_frames               (32'd11),
        .rx_dropped              (32'd12),
        .tx_frames               (32'd13),
        .tile_bursts             (32'd14),
        .host_bursts             (32'd15),
        .refreshes               (32'd16),
        .tile_reset_request      (tile_reset_request),
        .flash_select            (flash_select),
        .flash_start             (flash_start),
        .flash_write_data        (flash_write_data),
        .flash_busy              (flash_busy),
        .flash_read_data         (flash_read_data),
        .trace_read_address      (trace_read_address),
        .trace_read_enable       (trace_read_enable),
        .trace_read_data         (trace_read_data),
        .tile_clock              (tile_clock),
        .tile_reset              (tile_reset),
        .tile_reg_request_toggle (tile_reg_request_toggle),
        .tile_reg_write          (tile_reg_write),
        .tile_reg_address        (tile_reg_address),
        .tile_reg_write_data     (tile_reg_write_data),
        .tile_reg_ack_toggle     (tile_reg_ack_toggle),
        .tile_reg_read_data      (tile_reg_read_data)
    );

    wire flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;

    sb_flash_master flash (
        .clock        (mem_clock),
        .reset        (reset),
        .select       (flash_select),
        .start        (flash_start),
        .write_data   (flash_write_data),
        .busy         (flash_busy),
        .read_data    (flash_read_data),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (flash_miso),
        .flash_wp_n   (flash_wp_n),
        .flash_hold_n (flash_hold_n)
    );

    wire flash_clock_pin = flash.u_clock.u_usrmclk.pad;

    // =========================================================================
    // Stubs: trace port, tile registers, SPI flash
    // =========================================================================
    always @(posedge mem_clock)
        if (trace_read_enable)
            trace_read_data <= {8'hC3, 51'd0, trace_read_address};

    reg [31:0] tile_registers [0:1023];
    integer    tile_delay = 0;

    always @(posedge tile_clock) begin
        if (tile_reset) begin
            tile_reg_ack_toggle <= 1'b0;
            tile_delay          <= 0;
        end else if (tile_reg_request_toggle != tile_reg_ack_toggle) begin
            tile_delay <= tile_delay + 1;
            if (tile_delay == 5) begin
                tile_delay <= 0;
                if (tile_reg_write)
                    tile_registers[tile_reg_address] <= tile_reg_write_data;
                tile_reg_read_data  <= tile_registers[tile_reg_address];
                tile_reg_ack_toggle <= tile_reg_request_toggle;
            end
        end
    end

    // mode 0 flash that answers READ JEDEC ID (9F) with EF 40 18
    reg  [7:0]  flash_in     = 8'd0;
    reg  [23:0] flash_out    = 24'd0;
    integer     flash_bits   = 0;
    reg         flash_output = 1'b0;
    reg  [7:0]  flash_command = 8'd0;

    assign #5000 flash_miso = flash_output;

    always @(negedge flash_cs_n) begin
        flash_bits = 0;
        flash_out  = 24'd0;
    end

    always @(posedge flash_clock_pin)
        if (!flash_cs_n) begin
            flash_in   = {flash_in[6:0], flash_mosi};
            flash_bits = flash_bits + 1;
            if (flash_bits == 8) begin
                flash_command = flash_in;
                if (flash_in == 8'h9F)
                    flash_out = 24'hEF4018;
            end
        end

    always @(negedge flash_clock_pin)
        if (!flash_cs_n && flash_bits >= 8) begin
            flash_output = flash_out[23];
            flash_out    = {flash_out[22:0], 1'b0};
        end

    // =========================================================================
    // Host link master running alongside the console
    // =========================================================================
    integer link_accesses = 0;
    reg     link_running  = 1'b0;

    always @(posedge mem_clock) begin
        if (link_request && link_ack) begin
            link_accesses <= link_accesses + 1;
            if (link_trace) begin
                if (trace_data !== {8'hC3, 51'd0, link_address[12:0]}) begin
                    $display("CONSOLE ERROR %0t: link trace entry %h", $time, trace_data);
                    errors = errors + 1;
                end
            end else if (read_data !== 32'h53420001) begin
                $display("CONSOLE ERROR %0t: link read of ID gave %h", $time, read_data);
                errors = errors + 1;
            end
            link_request <= 1'b0;
        end else if (!link_request && link_running) begin
            link_request <= 1'b1;
            link_trace   <= link_accesses[0];
            link_address <= link_accesses[0] ? link_accesses[15:0] : 16'h0000;
        end
    end

    // =========================================================================
    // UART line
    // =========================================================================
    localparam integer BIT_PS = CLOCKS_PER_BIT * 10000;

    task send_character;
        input [7:0] value;
        integer i;
        begin
            uart_rx = 1'b0;
            #(BIT_PS);
            for (i = 0; i < 8; i = i + 1) begin
                uart_rx = value[i];
                #(BIT_PS);
            end
            uart_rx = 1'b1;
            #(BIT_PS);
        end
    endtask

    task send_line;
        input [8*24-1:0] text;
        integer i;
        begin
            for (i = 23; i >= 0; i = i - 1)
                if (text[8 * i +: 8] != 8'd0)
                    send_character(text[8 * i +: 8]);
        end
    endtask

    // answers collected from uart_tx
    reg  [7:0] answer_text [0:63];
    integer    answer_length = 0;
    reg  [7:0] received;
    integer    j;

    initial begin
        forever begin
            @(negedge uart_tx);
            #(BIT_PS / 2);
            if (uart_tx !== 1'b0) begin
                $display("CONSOLE ERROR %0t: false start bit", $time);
                errors = errors + 1;
            end
            for (j = 0; j < 8; j = j + 1) begin
                #(BIT_PS);
                received[j] = uart_tx;
            end
            #(BIT_PS);
            if (uart_tx !== 1'b1) begin
                $display("CONSOLE ERROR %0t: missing stop bit", $time);
                errors = errors + 1;
            end
            if (answer_length < 64)
                answer_text[answer_length] = received;
            answer_length = answer_length + 1;
        end
    end

    task expect_answer;
        input [8*16-1:0] text;
        input integer    characters;
        integer i;
        integer waited;
        reg mismatch;
        begin
            waited = 0;
            while (answer_length < characters + 2 && waited < 40 * characters + 100) begin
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
                $write("CONSOLE ERROR %0t: answer \"", $time);
                for (i = 0; i < answer_length && i < 64; i = i + 1)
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
    // Sequence
    // =========================================================================
    integer polls;
    reg     saw_tile_reset = 1'b0;

    always @(posedge mem_clock)
        if (tile_reset_request)
            saw_tile_reset <= 1'b1;

    initial begin
        #100000;
        reset      = 1'b0;
        tile_reset = 1'b0;
        #(20 * BIT_PS);

        send_line("r 0000\015");
        expect_answer("0000 53420001", 13);

        if (FULL_RUN) begin
            link_running = 1'b1;

            send_line("w 0010 DEADBEEF\015");
            expect_answer("ok", 2);
            send_line("r 10\015");
            expect_answer("0010 DEADBEEF", 13);
            send_line("W 0010 c0ffee\015\012");
            expect_answer("ok", 2);
            send_line("R 0010\015\012");
            expect_answer("0010 00C0FFEE", 13);
            send_line("r 000C\015");
            expect_answer("000C 0000BEEF", 13);
            send_line("r 0018\015");
            expect_answer("0018 0000000C", 13);
            send_line("r 0FF0\015");
            expect_answer("0FF0 00000000", 13);

            // malformed lines
            send_line("x\015");
            expect_answer("?", 1);
            send_line("r 0002\015");
            expect_answer("?", 1);
            send_line("r\015");
            expect_answer("?", 1);
            send_line("w 0010\015");
            expect_answer("?", 1);
            send_line("r 12345\015");
            expect_answer("?", 1);
            send_line("w 0010 123456789\015");
            expect_answer("?", 1);
            send_line("r  0000\015");
            expect_answer("?", 1);
            send_line("\015");
            expect_answer("?", 1);
            send_line("r 0010\015");
            expect_answer("0010 00C0FFEE", 13);

            // tile registers
            send_line("w 1004 00000005\015");
            expect_answer("ok", 2);
            send_line("w 1FFC 87654321\015");
            expect_answer("ok", 2);
            send_line("r 1004\015");
            expect_answer("1004 00000005", 13);
            send_line("r 1FFC\015");
            expect_answer("1FFC 87654321", 13);
            @(negedge mem_clock) tile_in_reset = 1'b1;
            send_line("r 1004\015");
            expect_answer("1004 00000000", 13);
            @(negedge mem_clock) tile_in_reset = 1'b0;

            // trace entry through TRACE_INDEX
            send_line("w 0100 00000123\015");
            expect_answer("ok", 2);
            send_line("r 0100\015");
            expect_answer("0100 00000123", 13);
            send_line("r 0104\015");
            expect_answer("0104 00000123", 13);
            send_line("r 010C\015");
            expect_answer("010C 000000C3", 13);

            // tile reset request
            send_line("w 0008 00000001\015");
            expect_answer("ok", 2);
            if (!saw_tile_reset) begin
                $display("CONSOLE ERROR: TILE_RESET write gave no request");
                errors = errors + 1;
            end

            // flash JEDEC ID
            send_line("w 0040 00000001\015");
            expect_answer("ok", 2);
            send_line("w 0044 0000009F\015");
            expect_answer("ok", 2);
            send_line("w 0044 00000000\015");
            expect_answer("ok", 2);
            send_line("r 0044\015");
            expect_answer("0044 000000EF", 13);
            send_line("w 0044 00000000\015");
            expect_answer("ok", 2);
            send_line("r 0044\015");
            expect_answer("0044 00000040", 13);
            send_line("w 0040 00000000\015");
            expect_answer("ok", 2);
            if (flash_command !== 8'h9F || flash_cs_n !== 1'b1 || flash_wp_n !== 1'b1 || flash_hold_n !== 1'b1) begin
                $display("CONSOLE ERROR: flash command %h, pins %b%b%b", flash_command, flash_cs_n, flash_wp_n, flash_hold_n);
                errors = errors + 1;
            end

            link_running = 1'b0;
            #(100 * 10000);
            if (link_accesses < 100) begin
                $display("CONSOLE ERROR: link master served only %0d times", link_accesses);
                errors = errors + 1;
            end
        end

        $display("tb_uart_console: %0d clocks per bit, %0d link accesses alongside, %0d errors",
                 CLOCKS_PER_BIT, link_accesses, errors);
        if (errors == 0)
            $display("PASS tb_uart_console");
        else
            $display("FAIL tb_uart_console");
        $finish;
    end

    initial begin
        #(4000 * 200 * BIT_PS);
        $display("FAIL tb_uart_console: time-out");
        $finish;
    end

endmodule
