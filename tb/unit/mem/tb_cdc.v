// =============================================================================
// tb_cdc.v  Self-checking testbench for the CDC cells
// =============================================================================
`timescale 1ps/1ps

// -----------------------------------------------------------------------------
// One FIFO under random throttling, with a whole-FIFO clear midway
// -----------------------------------------------------------------------------
module cdc_fifo_check #(
    parameter WRITE_PERIOD = 10000,
    parameter READ_PERIOD  = 7300,
    parameter USE_SRAM     = 0,
    parameter SEED         = 1,
    parameter WORDS        = 4000
) (
    output reg         done,
    output reg [31:0]  errors
);

    localparam DEPTH_LOG2 = 3;

    reg write_clock = 1'b0;
    reg read_clock  = 1'b0;
    always #(WRITE_PERIOD / 2) write_clock = ~write_clock;
    always #(READ_PERIOD / 2)  read_clock  = ~read_clock;

    reg         reset = 1'b1;
    reg         write_valid = 1'b0;
    reg  [31:0] write_data  = 32'd0;
    reg         read_ready  = 1'b0;
    wire        write_ready, read_valid, write_reset_active, read_reset_active;
    wire [31:0] read_data;
    wire [DEPTH_LOG2:0] write_level, read_level;

    sb_async_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2), .USE_SRAM(USE_SRAM)) dut (
        .reset              (reset),
        .write_clock        (write_clock),
        .write_valid        (write_valid),
        .write_ready        (write_ready),
        .write_data         (write_data),
        .write_level        (write_level),
        .write_reset_active (write_reset_active),
        .read_clock         (read_clock),
        .read_valid         (read_valid),
        .read_ready         (read_ready),
        .read_data          (read_data),
        .read_level         (read_level),
        .read_reset_active  (read_reset_active)
    );

    integer seed_write = SEED;
    integer seed_read  = SEED * 7 + 3;
    integer write_duty = 50;
    integer read_duty  = 50;
    reg     writer_on  = 1'b0;
    reg     reader_on  = 1'b0;
    reg     saw_full   = 1'b0;
    reg     saw_empty_read = 1'b0;
    reg [31:0] expected = 32'd0;
    reg [31:0] received = 32'd0;

    // writer
    always @(posedge write_clock) begin
        if (write_valid && write_ready)
            write_data <= write_data + 1'b1;
        if (!writer_on)
            write_valid <= 1'b0;
        else if (!(write_valid && !write_ready))
            write_valid <= (write_data + (write_valid && write_ready) < WORDS) &&
                           (($random(seed_write) & 127) < write_duty);
        if (write_level > (1 << DEPTH_LOG2)) begin
            $display("CDC ERROR fifo %0d: write_level %0d", SEED, write_level);
            errors = errors + 1;
        end
        if (!write_ready && !write_reset_active)
            saw_full <= 1'b1;
    end

    // reader and scoreboard
    always @(posedge read_clock) begin
        read_ready <= reader_on && (($random(seed_read) & 127) < read_duty);
        if (read_valid && read_ready) begin
            if (read_data !== expected) begin
                $display("CDC ERROR fifo %0d: read %0d expected %0d", SEED, read_data, expected);
                errors = errors + 1;
            end
            expected <= expected + 1'b1;
            received <= received + 1'b1;
        end
        // the SRAM form holds two more words in its output buffer
        if (read_level > (1 << DEPTH_LOG2) + 2 * USE_SRAM || (read_valid && read_level == 0)) begin
            $display("CDC ERROR fifo %0d: read_level %0d valid %b", SEED, read_level, read_valid);
            errors = errors + 1;
        end
    end

    // Traffic in two halves with a whole-FIFO clear between them. The clear
    // follows the handshake: quiet both sides, assert reset, wait until both
    // domains show it, release, wait until both have left it.
    initial begin
        done   = 1'b0;
        errors = 0;
        #(40 * WRITE_PERIOD + 40 * READ_PERIOD);
        reset = 1'b0;
        wait (!write_reset_active && !read_reset_active);

        writer_on = 1'b1;
        reader_on = 1'b1;
        repeat (4) begin
            write_duty = 16 + ($random(seed_write) & 127) % 112;
            read_duty  = 16 + ($random(seed_read) & 127) % 112;
            #(200 * WRITE_PERIOD);
        end
        write_duty = 128;
        read_duty  = 8;
        #(200 * WRITE_PERIOD);

        // clear with words still stored
        writer_on = 1'b0;
        reader_on = 1'b0;
        #(4 * WRITE_PERIOD + 4 * READ_PERIOD);
        if (read_level == 0) begin
            $display("CDC ERROR fifo %0d: nothing stored before clear", SEED);
            errors = errors + 1;
        end
        @(negedge write_clock) reset = 1'b1;
        wait (write_reset_active && read_reset_active);
        @(negedge write_clock) reset = 1'b0;
        wait (!write_reset_active && !read_reset_active);
        if (write_level != 0 || read_level != 0 || read_valid) begin
            $display("CDC ERROR fifo %0d: not empty after clear", SEED);
            errors = errors + 1;
        end
        expected = write_data;

        writer_on = 1'b1;
        reader_on = 1'b1;
        write_duty = 100;
        read_duty  = 100;
        wait (write_data == WORDS);
        wait (expected == WORDS);
        #(10 * WRITE_PERIOD + 10 * READ_PERIOD);
        if (read_valid) begin
            $display("CDC ERROR fifo %0d: extra word", SEED);
            errors = errors + 1;
        end
        if (!saw_full) begin
            $display("CDC ERROR fifo %0d: never full", SEED);
            errors = errors + 1;
        end
        $display("fifo %0d (write %0d ps, read %0d ps, sram %0d): %0d words read, %0d errors",
                 SEED, WRITE_PERIOD, READ_PERIOD, USE_SRAM, received, errors);
        done = 1'b1;
    end

endmodule

// -----------------------------------------------------------------------------
// Held-data crossing under random gaps
// -----------------------------------------------------------------------------
module cdc_handshake_check #(
    parameter SOURCE_PERIOD      = 10000,
    parameter DESTINATION_PERIOD = 13100,
    parameter SEED               = 11,
    parameter TRANSFERS          = 300
) (
    output reg        done,
    output reg [31:0] errors
);

    reg source_clock = 1'b0;
    reg destination_clock = 1'b0;
    always #(SOURCE_PERIOD / 2)      source_clock = ~source_clock;
    always #(DESTINATION_PERIOD / 2) destination_clock = ~destination_clock;

    reg         reset = 1'b1;
    reg         source_valid = 1'b0;
    reg  [31:0] source_data = 32'd0;
    wire        source_ready;
    wire        destination_valid;
    wire [31:0] destination_data;

    sb_handshake_cdc #(.WIDTH(32)) dut (
        .reset             (reset),
        .source_clock      (source_clock),
        .source_valid      (source_valid),
        .source_ready      (source_ready),
        .source_data       (source_data),
        .destination_clock (destination_clock),
        .destination_valid (destination_valid),
        .destination_data  (destination_data)
    );

    integer seed = SEED;
    reg [31:0] sent [0:TRANSFERS-1];
    integer sent_count = 0;
    integer received_count = 0;

    always @(posedge source_clock) begin
        if (source_valid && source_ready) begin
            sent[sent_count] = source_data;
            sent_count = sent_count + 1;
        end
        if (!source_valid || source_ready) begin
            source_valid <= !reset && sent_count < TRANSFERS && ($random(seed) & 3) != 0;
            source_data  <= $random(seed);
        end
    end

    always @(posedge destination_clock) begin
        if (destination_valid) begin
            if (received_count >= sent_count || destination_data !== sent[received_count]) begin
                $display("CDC ERROR handshake: transfer %0d got %h", received_count, destination_data);
                errors = errors + 1;
            end
            received_count = received_count + 1;
        end
    end

    initial begin
        done   = 1'b0;
        errors = 0;
        #(20 * DESTINATION_PERIOD);
        @(negedge source_clock) reset = 1'b0;
        wait (received_count == TRANSFERS);
        #(20 * DESTINATION_PERIOD);
        if (received_count != TRANSFERS) begin
            $display("CDC ERROR handshake: %0d transfers for %0d sent", received_count, TRANSFERS);
            errors = errors + 1;
        end
        $display("handshake (source %0d ps, destination %0d ps): %0d transfers, %0d errors",
                 SOURCE_PERIOD, DESTINATION_PERIOD, received_count, errors);
        done = 1'b1;
    end

endmodule

// -----------------------------------------------------------------------------
// Synchronizer latency and reset
// -----------------------------------------------------------------------------
module cdc_sync_check (
    output reg        done,
    output reg [31:0] errors
);

    reg clock = 1'b0;
    always #5000 clock = ~clock;

    reg        reset = 1'b1;
    reg  [3:0] data_in = 4'd0;
    wire [3:0] data_two, data_three;

    sb_sync #(.WIDTH(4), .STAGES(2)) sync_two   (.clock(clock), .reset(reset), .data_in(data_in), .data_out(data_two));
    sb_sync #(.WIDTH(4), .STAGES(3)) sync_three (.clock(clock), .reset(reset), .data_in(data_in), .data_out(data_three));

    reg [3:0] history [0:3];
    integer cycle;

    initial begin
        done   = 1'b0;
        errors = 0;
        data_in = 4'ha;
        #20000;
        if (data_two !== 4'd0 || data_three !== 4'd0) begin
            $display("CDC ERROR sync: output not cleared in reset");
            errors = errors + 1;
        end
        @(negedge clock) reset = 1'b0;
        for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
            history[3] = history[2];
            history[2] = history[1];
            history[1] = history[0];
            history[0] = data_in;
            @(posedge clock);
            #1;
            if (cycle >= 3 && (data_two !== history[1] || data_three !== history[2])) begin
                $display("CDC ERROR sync: cycle %0d outputs %h %h", cycle, data_two, data_three);
                errors = errors + 1;
            end
            @(negedge clock) data_in = cycle[3:0] ^ 4'h5;
        end
        $display("sync: 40 cycles, %0d errors", errors);
        done = 1'b1;
    end

endmodule

// -----------------------------------------------------------------------------
// Top
// -----------------------------------------------------------------------------
module tb_cdc;

    wire [5:0]  done;
    wire [31:0] errors [0:5];

    cdc_fifo_check #(.WRITE_PERIOD(10000), .READ_PERIOD(7300),  .SEED(1)) fifo_fast_read   (done[0], errors[0]);
    cdc_fifo_check #(.WRITE_PERIOD(3100),  .READ_PERIOD(13700), .SEED(2)) fifo_slow_read   (done[1], errors[1]);
    cdc_fifo_check #(.WRITE_PERIOD(20000), .READ_PERIOD(10000), .SEED(3)) fifo_tile_mem    (done[2], errors[2]);
    cdc_fifo_check #(.WRITE_PERIOD(9900),  .READ_PERIOD(10100), .SEED(4), .USE_SRAM(1)) fifo_sram (done[3], errors[3]);
    cdc_handshake_check #(.SOURCE_PERIOD(10000), .DESTINATION_PERIOD(23300)) handshake (done[4], errors[4]);
    cdc_sync_check sync_check (done[5], errors[5]);

    integer total;
    initial begin
        wait (&done);
        total = errors[0] + errors[1] + errors[2] + errors[3] + errors[4] + errors[5];
        if (total == 0)
            $display("PASS tb_cdc");
        else
            $display("FAIL tb_cdc: %0d errors", total);
        $finish;
    end

    initial begin
        #2000000000;
        $display("FAIL tb_cdc: timeout");
        $finish;
    end

endmodule
