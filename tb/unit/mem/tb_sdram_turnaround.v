// =============================================================================
// tb_sdram_turnaround.v  DQ drive at the pins around bus turnarounds
// =============================================================================
`timescale 1ps/1ps

module tb_sdram_turnaround;

    parameter SEED              = 5;
    parameter RANDOM_REQUESTS   = 400;
    parameter READ_TO_WRITE     = 13;
    parameter CLOCK_OUT_DELAY   = 4500;
    parameter DATA_BACK_DELAY   = 1000;

    // Figures of the SDRAM interface timing budget
    localparam SPACING_READ_TO_WRITE = 13;
    localparam BEATS                 = 8;

    localparam PERIOD        = 10000;
    localparam POWER_UP      = 2000;
    localparam MAX_CYCLES    = 40000;
    localparam ENTRIES       = 32;
    localparam MAX_REQUESTS  = 512;

    // =========================================================================
    // Clock, reset and design
    // =========================================================================
    reg clock = 1'b0;
    reg reset = 1'b0;
    always #(PERIOD / 2) clock = ~clock;
    initial #1 reset = 1'b1;

    reg         req_valid   = 1'b0;
    reg         req_write   = 1'b0;
    reg  [20:0] req_address = 21'd0;
    wire        req_ready;
    wire        wdata_ready, wdata_port;
    wire [31:0] wdata;
    wire        rdata_valid, rdata_port;
    wire [31:0] rdata;
    wire        write_done, write_done_port;

    wire [3:0]  phy_command;
    wire [1:0]  phy_bank;
    wire [12:0] phy_address;
    wire [31:0] phy_dq_out, phy_dq_in;
    wire [3:0]  phy_dqm;
    wire [3:0]  phy_dq_release;
    wire        initialized;

    sb_sdram_controller #(
        .POWER_UP_CYCLES (POWER_UP),
        .READ_TO_WRITE   (READ_TO_WRITE)
    ) u_controller (
        .clock           (clock),
        .reset           (reset),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_write       (req_write),
        .req_address     (req_address),
        .req_port        (1'b0),
        .wdata_ready     (wdata_ready),
        .wdata_port      (wdata_port),
        .wdata           (wdata),
        .wmask           (4'hf),
        .rdata_valid     (rdata_valid),
        .rdata_port      (rdata_port),
        .rdata           (rdata),
        .write_done      (write_done),
        .write_done_port (write_done_port),
        .phy_command     (phy_command),
        .phy_bank        (phy_bank),
        .phy_address     (phy_address),
        .phy_dq_out      (phy_dq_out),
        .phy_dqm         (phy_dqm),
        .phy_dq_release  (phy_dq_release),
        .phy_dq_in       (phy_dq_in),
        .initialized     (initialized)
    );

    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;

    sb_sdram_phy u_phy (
        .clock       (clock),
        .command     (phy_command),
        .bank        (phy_bank),
        .address     (phy_address),
        .dq_out      (phy_dq_out),
        .dqm         (phy_dqm),
        .dq_release  (phy_dq_release),
        .dq_in       (phy_dq_in),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

    // =========================================================================
    // Board
    // =========================================================================
    // The part's read data reaches the DQ pins with weak strength, so the
    // strength of a pin tells whether the FPGA drives it, whatever the two
    // values are.
    reg        clk_at_part     = 1'b0;
    reg        cke_at_part     = 1'b0;
    reg [3:0]  command_at_part = 4'b1111;
    reg [1:0]  ba_at_part      = 2'd0;
    reg [12:0] a_at_part       = 13'd0;
    reg [3:0]  dqm_at_part     = 4'd0;
    reg [31:0] data_at_part    = 32'd0;
    reg        fpga_at_part    = 1'b0;

    always @(sdram_clk) clk_at_part <= #(CLOCK_OUT_DELAY) sdram_clk;
    always @(sdram_cke) cke_at_part <= #(CLOCK_OUT_DELAY) sdram_cke;
    always @(sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n)
        command_at_part <= #(CLOCK_OUT_DELAY) {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    always @(sdram_ba)  ba_at_part   <= #(CLOCK_OUT_DELAY) sdram_ba;
    always @(sdram_a)   a_at_part    <= #(CLOCK_OUT_DELAY) sdram_a;
    always @(sdram_dqm) dqm_at_part  <= #(CLOCK_OUT_DELAY) sdram_dqm;
    always @(sdram_dq)  data_at_part <= #(CLOCK_OUT_DELAY) sdram_dq;

    wire [31:0] part_dq;
    wire        part_driving;
    wire [31:0] sdram_errors;

    assign part_dq = fpga_at_part ? data_at_part : 32'bz;

    sdram_model #(
        .POWER_UP_TIME (POWER_UP * PERIOD)
    ) u_part (
        .clk         (clk_at_part),
        .cke         (cke_at_part),
        .cs_n        (command_at_part[3]),
        .ras_n       (command_at_part[2]),
        .cas_n       (command_at_part[1]),
        .we_n        (command_at_part[0]),
        .ba          (ba_at_part),
        .a           (a_at_part),
        .dqm         (dqm_at_part),
        .dq          (part_dq),
        .error_count (sdram_errors),
        .driving     (part_driving)
    );

    reg        part_at_fpga      = 1'b0;
    reg [31:0] part_data_at_fpga = 32'd0;

    always @(part_driving)     part_at_fpga      <= #(DATA_BACK_DELAY) part_driving;
    always @(u_part.dq_value)  part_data_at_fpga <= #(DATA_BACK_DELAY) u_part.dq_value;

    assign (weak0, weak1) sdram_dq = part_at_fpga ? part_data_at_fpga : 32'bz;

    // =========================================================================
    // Pins, once a cycle
    // =========================================================================
    // The I/O registers change at the rising edge, so a sample 1 ps later
    // holds the pins of the whole cycle.
    localparam [3:0] COMMAND_READ  = 4'b0101;
    localparam [3:0] COMMAND_WRITE = 4'b0100;

    reg [3:0] pin_command [0:MAX_CYCLES-1];
    reg       pin_driven  [0:MAX_CYCLES-1];
    integer   cycle       = 0;
    integer   errors      = 0;
    integer   split_pins  = 0;

    reg       fpga_driving = 1'b0;
    integer   driven_pins;
    integer   pin;
    reg [8*8-1:0] strength;

    always @(fpga_driving) fpga_at_part <= #(CLOCK_OUT_DELAY) fpga_driving;

    always @(posedge clock) begin
        #1;
        if (!reset && cycle < MAX_CYCLES) begin
            driven_pins = 0;
            for (pin = 0; pin < 32; pin = pin + 1) begin
                $sformat(strength, "%v", sdram_dq[pin]);
                if (strength[8*3-1 -: 16] == "St")
                    driven_pins = driven_pins + 1;
            end
            if (driven_pins != 0 && driven_pins != 32) begin
                if (split_pins < 4)
                    $display("ERROR %0t ps cycle %0d: FPGA drives %0d of 32 DQ pins", $time, cycle,
                             driven_pins);
                split_pins = split_pins + 1;
            end
            fpga_driving       = driven_pins != 0;
            pin_command[cycle] = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
            pin_driven[cycle]  = fpga_driving;
            cycle = cycle + 1;
        end
    end

    // =========================================================================
    // Contention at both ends of the traces
    // =========================================================================
    integer contention_fpga = 0;
    integer contention_part = 0;

    always @(part_at_fpga or fpga_driving)
        if (part_at_fpga && fpga_driving) begin
            if (contention_fpga < 4)
                $display("ERROR %0t ps cycle %0d: DQ driven from both ends at the FPGA pins",
                         $time, cycle - 1);
            contention_fpga = contention_fpga + 1;
        end

    always @(part_driving or fpga_at_part)
        if (part_driving && fpga_at_part) begin
            if (contention_part < 4)
                $display("ERROR %0t ps cycle %0d: DQ driven from both ends at the SDRAM pins",
                         $time, cycle - 1);
            contention_part = contention_part + 1;
        end

    // =========================================================================
    // Requests and reference
    // =========================================================================
    // Entry e is a burst in bank (e / 8) % 4. Its columns 0 to 5 lie in row 0
    // and 6 and 7 in row 1, so row changes occur as well.
    function [20:0] entry_address;
        input integer number;
        reg [12:0] row;
        reg [1:0]  bank;
        reg [5:0]  column;
        begin
            row    = (number % 8 >= 6) ? 13'd1 : 13'd0;
            bank   = (number / 8) % 4;
            column = 5 * (number % 8) + 2;
            entry_address = {row, bank ^ row[1:0], column};
        end
    endfunction

    reg [31:0] reference [0:ENTRIES*BEATS-1];
    reg        request_write [0:MAX_REQUESTS-1];
    integer    request_entry [0:MAX_REQUESTS-1];
    integer    request_gap   [0:MAX_REQUESTS-1];
    integer    request_count = 0;

    task add_request;
        input        write;
        input integer number;
        input integer gap;
        begin
            request_write[request_count] = write;
            request_entry[request_count] = number;
            request_gap[request_count]   = gap;
            request_count = request_count + 1;
        end
    endtask

    reg [31:0] beat_data  [0:255];
    integer    beat_head  = 0;
    integer    beat_tail  = 0;
    reg [31:0] expect_data [0:255];
    integer    expect_head = 0;
    integer    expect_tail = 0;
    integer    reads_issued  = 0;
    integer    writes_issued = 0;
    integer    writes_done   = 0;
    integer    seed          = SEED;

    assign wdata = beat_data[beat_head % 256];

    integer next_request = 0;
    integer idle_cycles  = 0;
    integer beat;
    integer entry;
    reg     started = 1'b0;

    always @(posedge clock) begin
        if (req_valid && req_ready) begin
            entry = request_entry[next_request];
            for (beat = 0; beat < BEATS; beat = beat + 1)
                if (request_write[next_request]) begin
                    reference[entry * BEATS + beat] = $random(seed);
                    beat_data[beat_tail % 256]     = reference[entry * BEATS + beat];
                    beat_tail = beat_tail + 1;
                end else begin
                    expect_data[expect_tail % 256] = reference[entry * BEATS + beat];
                    expect_tail = expect_tail + 1;
                end
            if (request_write[next_request])
                writes_issued = writes_issued + 1;
            else
                reads_issued = reads_issued + 1;
            next_request = next_request + 1;
            idle_cycles  = 0;
        end else if (!req_valid && started) begin
            idle_cycles = idle_cycles + 1;
        end

        if (wdata_ready)
            beat_head <= beat_head + 1;

        if (rdata_valid) begin
            if (expect_head == expect_tail) begin
                $display("ERROR %0t ps: read beat with none expected", $time);
                errors = errors + 1;
            end else if (rdata !== expect_data[expect_head % 256]) begin
                $display("ERROR %0t ps: read %h, expected %h", $time, rdata,
                         expect_data[expect_head % 256]);
                errors = errors + 1;
            end
            expect_head = expect_head + 1;
        end

        if (write_done)
            writes_done = writes_done + 1;

        if (started && next_request < request_count && idle_cycles >= request_gap[next_request]) begin
            req_valid   <= 1'b1;
            req_write   <= request_write[next_request];
            req_address <= entry_address(request_entry[next_request]);
        end else begin
            req_valid <= 1'b0;
        end
    end

    // =========================================================================
    // Expected drive and spacings at the pins
    // =========================================================================
    // The FPGA drives DQ from each WRITE through its eighth beat, and in no
    // other cycle.
    integer scan;
    integer write_cycle;
    integer last_column_cycle;
    reg     last_column_write;
    reg     expected_drive;
    integer drive_errors   = 0;
    integer write_beats    = 0;
    integer read_to_write  = 0;
    integer shortest_read_to_write;
    integer write_to_read  = 0;
    integer shortest_write_to_read;
    integer write_to_write = 0;

    task check_pins;
        begin
            shortest_read_to_write = MAX_CYCLES;
            shortest_write_to_read = MAX_CYCLES;
            last_column_cycle      = -MAX_CYCLES;
            last_column_write      = 1'b0;
            write_cycle            = -MAX_CYCLES;
            for (scan = 0; scan < cycle; scan = scan + 1) begin
                if (pin_command[scan] == COMMAND_READ || pin_command[scan] == COMMAND_WRITE) begin
                    if (pin_command[scan] == COMMAND_WRITE && !last_column_write) begin
                        read_to_write = read_to_write + 1;
                        if (scan - last_column_cycle < shortest_read_to_write)
                            shortest_read_to_write = scan - last_column_cycle;
                    end
                    if (pin_command[scan] == COMMAND_READ && last_column_write) begin
                        write_to_read = write_to_read + 1;
                        if (scan - last_column_cycle < shortest_write_to_read)
                            shortest_write_to_read = scan - last_column_cycle;
                    end
                    if (pin_command[scan] == COMMAND_WRITE && last_column_write &&
                        scan - last_column_cycle == BEATS)
                        write_to_write = write_to_write + 1;
                    last_column_cycle = scan;
                    last_column_write = pin_command[scan] == COMMAND_WRITE;
                end
            end

            for (scan = 0; scan < cycle; scan = scan + 1) begin
                if (pin_command[scan] == COMMAND_WRITE)
                    write_cycle = scan;
                expected_drive = scan - write_cycle < BEATS;
                if (expected_drive && pin_driven[scan] === 1'b1)
                    write_beats = write_beats + 1;
                if (pin_driven[scan] !== expected_drive) begin
                    if (drive_errors < 8)
                        $display("ERROR cycle %0d: FPGA %0s DQ, last WRITE at cycle %0d, command %b",
                                 scan, pin_driven[scan] ? "drives" : "does not drive",
                                 write_cycle, pin_command[scan]);
                    drive_errors = drive_errors + 1;
                end
            end

            if (shortest_read_to_write != SPACING_READ_TO_WRITE) begin
                $display("ERROR shortest READ to WRITE at the pins is %0d cycles, not %0d",
                         shortest_read_to_write, SPACING_READ_TO_WRITE);
                errors = errors + 1;
            end
            if (shortest_write_to_read != BEATS) begin
                $display("ERROR no READ directly after a write burst, shortest %0d cycles",
                         shortest_write_to_read);
                errors = errors + 1;
            end
        end
    endtask

    // =========================================================================
    // Run
    // =========================================================================
    integer number;
    integer total;

    initial begin
        // read after write, write after read, back to back in one row
        add_request(1, 0, 0);
        add_request(0, 0, 0);
        add_request(1, 1, 0);
        add_request(1, 2, 0);
        add_request(0, 1, 0);
        add_request(0, 2, 0);
        add_request(1, 3, 0);
        add_request(0, 3, 0);
        add_request(0, 0, 0);

        // the same in other banks, after a pause and with a row change
        add_request(1, 16, 30);
        add_request(0, 16, 0);
        add_request(1, 24, 0);
        add_request(0, 14, 0);
        add_request(1, 8, 0);
        add_request(0, 24, 0);

        for (number = 0; number < RANDOM_REQUESTS; number = number + 1)
            add_request($random(seed) & 1, {$random(seed)} % ENTRIES,
                        ({$random(seed)} % 4 == 0) ? {$random(seed)} % 24 : 0);

        #(20 * PERIOD);
        for (entry = 0; entry < ENTRIES * BEATS; entry = entry + 1)
            u_part.backdoor_read({6'd0, entry_address(entry / BEATS), 5'd0} + (entry % BEATS) * 4,
                                 reference[entry]);
        @(negedge clock) reset = 1'b0;
        wait (initialized);
        @(negedge clock) started = 1'b1;

        wait (next_request == request_count);
        #(200 * PERIOD);

        check_pins;
        if (expect_head != reads_issued * BEATS || expect_head != expect_tail) begin
            $display("ERROR %0d read beats for %0d reads", expect_head, reads_issued);
            errors = errors + 1;
        end
        if (writes_done != writes_issued || beat_head != beat_tail) begin
            $display("ERROR %0d writes done of %0d", writes_done, writes_issued);
            errors = errors + 1;
        end

        $display("tb_sdram_turnaround: READ_TO_WRITE %0d, %0d reads, %0d writes, %0d cycles",
                 READ_TO_WRITE, reads_issued, writes_issued, cycle);
        $display("turnarounds: %0d read to write (shortest %0d), %0d write to read (shortest %0d), %0d writes back to back",
                 read_to_write, shortest_read_to_write, write_to_read, shortest_write_to_read,
                 write_to_write);
        $display("drive: %0d write beats driven, %0d cycles off the expected drive, %0d split cycles",
                 write_beats, drive_errors, split_pins);
        $display("contention: %0d at the FPGA pins, %0d at the SDRAM pins, %0d SDRAM model errors",
                 contention_fpga, contention_part, sdram_errors);

        total = errors + drive_errors + split_pins + contention_fpga + contention_part + sdram_errors;
        if (write_beats != writes_issued * BEATS) begin
            $display("ERROR %0d write beats counted for %0d writes", write_beats, writes_issued);
            total = total + 1;
        end
        if (total == 0)
            $display("PASS tb_sdram_turnaround");
        else
            $display("FAIL tb_sdram_turnaround: %0d errors", total);
        $finish;
    end

    initial begin
        #(MAX_CYCLES * PERIOD);
        $display("FAIL tb_sdram_turnaround: time-out");
        $finish;
    end

endmodule
