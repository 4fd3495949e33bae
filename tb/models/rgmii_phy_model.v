// =============================================================================
// rgmii_phy_model.v  Gigabit RGMII PHY model for testbenches
// =============================================================================
`timescale 1ps/1fs

module rgmii_phy_model #(
    parameter real PERIOD_PS      = 8000.0,
    parameter      QUEUE_LOG2     = 16,
    parameter      RECEIVED_LOG2  = 20,
    parameter      RECEIVED_MAX   = 4096
) (
    // toward the FPGA
    output reg        rgmii_rxc,
    output reg        rgmii_rx_ctl,
    output reg  [3:0] rgmii_rxd,

    // from the FPGA
    input  wire       rgmii_txc,
    input  wire       rgmii_tx_ctl,
    input  wire [3:0] rgmii_txd
);

    // =========================================================================
    // Controls, set by tasks or directly by a testbench
    // =========================================================================
    real    ppm_offset     = 0.0;
    real    drift_ppm      = 0.0;
    integer drift_cycles   = 20000;
    reg     link_up        = 1'b1;
    reg     clock_stopped  = 1'b0;
    reg     verbose        = 1'b0;

    // Memory interface: fill send_buffer and send_length, then toggle
    // send_request. send_bad_fcs corrupts the FCS of that frame.
    reg  [7:0] send_buffer [0:2047];
    integer    send_length  = 0;
    reg        send_bad_fcs = 1'b0;
    reg        send_request = 1'b0;

    // Frames that carry their own FCS, as on a bridge to a network card:
    // send_with_fcs sends the last four bytes of send_buffer as the FCS, and
    // take_with_fcs hands the received FCS over after the frame.
    reg        send_with_fcs = 1'b0;
    reg        take_with_fcs = 1'b0;

    // =========================================================================
    // CRC
    // =========================================================================
    function [31:0] crc_step;
        input [31:0] crc;
        input [7:0]  value;
        integer i;
        reg [31:0] state;
        begin
            state = crc;
            for (i = 0; i < 8; i = i + 1)
                state = (state[0] ^ value[i]) ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
            crc_step = state;
        end
    endfunction

    // =========================================================================
    // Line queue toward the FPGA, one entry per RXC cycle
    // =========================================================================
    localparam QUEUE_DEPTH = 1 << QUEUE_LOG2;

    reg [9:0]  line_queue [0:QUEUE_DEPTH-1];
    integer    queue_head = 0;
    integer    queue_tail = 0;
    integer    line_cycles = 0;
    integer    frames_sent = 0;
    integer    frame_bytes_on_line = 0;

    task queue_entry;
        input       valid;
        input       error;
        input [7:0] value;
        begin
            while (queue_tail - queue_head >= QUEUE_DEPTH - 1)
                #(PERIOD_PS);
            line_queue[queue_tail % QUEUE_DEPTH] = {valid, error, value};
            queue_tail = queue_tail + 1;
        end
    endtask

    // Preamble, the frame in send_buffer, FCS and a minimum gap
    task send_frame;
        input integer length;
        input         bad_fcs;
        integer i;
        reg [31:0] crc;
        begin
            for (i = 0; i < 7; i = i + 1)
                queue_entry(1'b1, 1'b0, 8'h55);
            queue_entry(1'b1, 1'b0, 8'hD5);
            crc = 32'hFFFFFFFF;
            for (i = 0; i < length; i = i + 1) begin
                queue_entry(1'b1, 1'b0, send_buffer[i]);
                crc = crc_step(crc, send_buffer[i]);
            end
            crc = ~crc;
            if (bad_fcs)
                crc = crc ^ 32'h00010000;
            if (!send_with_fcs)
                for (i = 0; i < 4; i = i + 1)
                    queue_entry(1'b1, 1'b0, crc[8 * i +: 8]);
            for (i = 0; i < 12; i = i + 1)
                queue_entry(1'b0, 1'b0, 8'h00);
            frames_sent = frames_sent + 1;
        end
    endtask

    // Any gap, in RXC cycles
    task send_idle;
        input integer cycles;
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                queue_entry(1'b0, 1'b0, 8'h00);
        end
    endtask

    task wait_line_empty;
        begin
            while (queue_head != queue_tail)
                #(PERIOD_PS);
        end
    endtask

    // The link goes down: the rest of the queue is lost, the status reports
    // down and RXC stops for stop_ns. It then runs with the link down for
    // down_cycles before the link comes back.
    task drop_link;
        input integer stop_ns;
        input integer down_cycles;
        begin
            link_up       = 1'b0;
            queue_head    = queue_tail;
            clock_stopped = 1'b1;
            #(stop_ns * 1000.0);
            clock_stopped = 1'b0;
            send_idle(down_cycles);
            wait_line_empty;
            link_up = 1'b1;
        end
    endtask

    always @(send_request)
        if (send_length > 0)
            send_frame(send_length, send_bad_fcs);

    // =========================================================================
    // Receive clock and data toward the FPGA
    // =========================================================================
    // Data changes a quarter period ahead of each RXC edge, as a PHY with its
    // receive clock delay switched on drives it.
    real    current_ppm;
    real    half_period;
    real    position;
    reg     entry_valid;
    reg     entry_error;
    reg [7:0] entry_byte;

    initial begin
        rgmii_rxc    = 1'b0;
        rgmii_rx_ctl = 1'b0;
        rgmii_rxd    = 4'd0;
        #(PERIOD_PS / 3.0);
        forever begin
            if (clock_stopped) begin
                rgmii_rxc    = 1'b0;
                rgmii_rx_ctl = 1'b0;
                #(PERIOD_PS / 4.0);
            end else begin
                position = (line_cycles % drift_cycles) * 1.0 / drift_cycles;
                current_ppm = ppm_offset +
                              drift_ppm * ((position < 0.5) ? (4.0 * position - 1.0) : (3.0 - 4.0 * position));
                half_period = PERIOD_PS * (1.0 + current_ppm * 1.0e-6) / 2.0;

                if (queue_head != queue_tail) begin
                    {entry_valid, entry_error, entry_byte} = line_queue[queue_head % QUEUE_DEPTH];
                    queue_head = queue_head + 1;
                end else begin
                    entry_valid = 1'b0;
                    entry_error = 1'b0;
                    entry_byte  = {1'b1, 2'b10, link_up, 1'b1, 2'b10, link_up};
                end
                if (!entry_valid && !entry_error)
                    entry_byte = {1'b1, 2'b10, link_up, 1'b1, 2'b10, link_up};

                rgmii_rx_ctl = entry_valid;
                rgmii_rxd    = entry_byte[3:0];
                #(half_period / 2.0);
                rgmii_rxc = 1'b1;
                #(half_period / 2.0);
                rgmii_rx_ctl = entry_valid ^ entry_error;
                rgmii_rxd    = entry_byte[7:4];
                #(half_period / 2.0);
                rgmii_rxc = 1'b0;
                #(half_period / 2.0);
                line_cycles = line_cycles + 1;
            end
        end
    end

    // =========================================================================
    // Frames from the FPGA
    // =========================================================================
    localparam RECEIVED_BYTES = 1 << RECEIVED_LOG2;

    reg  [7:0] received_memory [0:RECEIVED_BYTES-1];
    integer    received_start  [0:RECEIVED_MAX-1];
    integer    received_length [0:RECEIVED_MAX-1];
    reg        received_good   [0:RECEIVED_MAX-1];
    integer    received_count  = 0;
    integer    received_taken  = 0;
    integer    received_fill   = 0;
    integer    tx_errors       = 0;
    integer    minimum_gap     = 1000000;

    reg        tx_rise_enable = 1'b0;
    reg  [3:0] tx_rise_nibble = 4'd0;
    reg        in_frame       = 1'b0;
    integer    gap_cycles     = 0;
    integer    byte_index     = 0;
    integer    frame_start    = 0;
    reg [31:0] tx_crc;
    reg  [7:0] tx_value;

    // A frame during which TXC stopped, as it does while PLL_ETH is out of
    // lock, is kept as a bad frame and counted as cut, not as a transmit error.
    realtime   tx_last_fall  = 0.0;
    reg        tx_clock_gap  = 1'b0;
    integer    tx_cut_frames = 0;

    always @(posedge rgmii_txc) begin
        tx_rise_enable <= rgmii_tx_ctl;
        tx_rise_nibble <= rgmii_txd;
    end

    always @(negedge rgmii_txc) begin
        tx_value = {rgmii_txd, tx_rise_nibble};
        if (in_frame && $realtime - tx_last_fall > 1.5 * PERIOD_PS)
            tx_clock_gap = 1'b1;
        tx_last_fall = $realtime;
        if (tx_rise_enable) begin
            if (rgmii_tx_ctl !== tx_rise_enable) begin
                $display("PHY ERROR %0t: TX_ER during a frame", $time);
                tx_errors = tx_errors + 1;
            end
            if (!in_frame) begin
                in_frame     = 1'b1;
                tx_clock_gap = 1'b0;
                byte_index   = 0;
                frame_start  = received_fill;
                tx_crc       = 32'hFFFFFFFF;
                if (gap_cycles < minimum_gap && received_count > 0)
                    minimum_gap = gap_cycles;
            end
            // preamble and delimiter are checked, then dropped
            if (byte_index < 8) begin
                if (tx_value !== ((byte_index == 7) ? 8'hD5 : 8'h55)) begin
                    $display("PHY ERROR %0t: preamble byte %0d is %h", $time, byte_index, tx_value);
                    tx_errors = tx_errors + 1;
                end
            end else begin
                received_memory[received_fill % RECEIVED_BYTES] = tx_value;
                received_fill = received_fill + 1;
                tx_crc = crc_step(tx_crc, tx_value);
            end
            byte_index = byte_index + 1;
        end else begin
            if (in_frame) begin
                in_frame = 1'b0;
                received_start[received_count % RECEIVED_MAX]  = frame_start;
                received_length[received_count % RECEIVED_MAX] = received_fill - frame_start - 4;
                received_good[received_count % RECEIVED_MAX]   = (tx_crc == 32'hDEBB20E3) && !tx_clock_gap;
                if (tx_clock_gap) begin
                    $display("PHY %0t: frame cut by a stopped TXC after %0d bytes", $time, received_fill - frame_start);
                    if (received_fill - frame_start < 4)
                        received_length[received_count % RECEIVED_MAX] = 0;
                    tx_cut_frames = tx_cut_frames + 1;
                end else begin
                    if (tx_crc != 32'hDEBB20E3) begin
                        $display("PHY ERROR %0t: transmitted frame with bad FCS", $time);
                        tx_errors = tx_errors + 1;
                    end
                    if (received_fill - frame_start < 64) begin
                        $display("PHY ERROR %0t: transmitted frame of %0d bytes", $time, received_fill - frame_start);
                        tx_errors = tx_errors + 1;
                    end
                end
                if (verbose)
                    $display("PHY %0t: frame of %0d bytes from the FPGA", $time, received_fill - frame_start);
                received_count = received_count + 1;
                gap_cycles = 0;
            end
            gap_cycles = gap_cycles + 1;
        end
    end

    // Copies the next frame from the FPGA, without FCS, into frame_out.
    // Length is -1 if none came within timeout_ns.
    reg [7:0] frame_out [0:2047];

    task take_frame;
        output integer length;
        output         good;
        input  integer timeout_ns;
        integer i;
        integer waited;
        begin
            waited = 0;
            while (received_taken == received_count && waited < timeout_ns) begin
                #(1000.0);
                waited = waited + 1;
            end
            if (received_taken == received_count) begin
                length = -1;
                good   = 1'b0;
            end else begin
                length = received_length[received_taken % RECEIVED_MAX];
                good   = received_good[received_taken % RECEIVED_MAX];
                if (take_with_fcs && length > 0)
                    length = length + 4;
                for (i = 0; i < length && i < 2048; i = i + 1)
                    frame_out[i] = received_memory[(received_start[received_taken % RECEIVED_MAX] + i) % RECEIVED_BYTES];
                received_taken = received_taken + 1;
            end
        end
    endtask

endmodule
