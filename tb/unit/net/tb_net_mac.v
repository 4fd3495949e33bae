// =============================================================================
// tb_net_mac.v  MAC loopback through the PHY model
// =============================================================================
`timescale 1ps/1ps

module tb_net_mac;

    localparam [47:0] STATION = 48'h02_53_42_00_00_01;
    localparam [47:0] HOST    = 48'h02_00_00_00_00_AA;

    integer ppm       = 100;
    integer drift     = 150;
    integer frames    = 150;
    integer seed      = 1;
    integer errors    = 0;

    // =========================================================================
    // Clocks and resets
    // =========================================================================
    reg mem_clock   = 1'b0;
    reg tx_clock    = 1'b0;
    reg tx_clock90  = 1'b0;
    reg reset       = 1'b1;
    reg tx_reset    = 1'b1;

    always #5000 mem_clock = ~mem_clock;
    always #4000 tx_clock  = ~tx_clock;
    initial begin
        #2000;
        forever #4000 tx_clock90 = ~tx_clock90;
    end

    // =========================================================================
    // PHY model, I/O cells and MAC
    // =========================================================================
    wire       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
    wire [3:0] rgmii_rxd, rgmii_txd;

    rgmii_phy_model phy (
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd)
    );

    wire       rx_clock, rx_control_rise, rx_control_fall, tx_enable;
    wire [7:0] rx_byte, tx_byte;

    sb_rgmii_io u_io (
        .rgmii_rxc       (rgmii_rxc),
        .rgmii_rx_ctl    (rgmii_rx_ctl),
        .rgmii_rxd       (rgmii_rxd),
        .rx_clock        (rx_clock),
        .rx_control_rise (rx_control_rise),
        .rx_control_fall (rx_control_fall),
        .rx_byte         (rx_byte),
        .tx_clock        (tx_clock),
        .tx_clock90      (tx_clock90),
        .tx_enable       (tx_enable),
        .tx_byte         (tx_byte),
        .rgmii_txc       (rgmii_txc),
        .rgmii_tx_ctl    (rgmii_tx_ctl),
        .rgmii_txd       (rgmii_txd)
    );

    wire        frame_valid;
    wire [10:0] frame_bytes;
    reg         frame_pop       = 1'b0;
    reg         word_read       = 1'b0;
    wire [31:0] word_read_data;
    wire        host_frame_pending;
    reg         tx_data_valid   = 1'b0;
    reg  [31:0] tx_data         = 32'd0;
    wire [10:0] tx_data_level;
    reg         tx_length_valid = 1'b0;
    wire        tx_length_ready;
    reg  [10:0] tx_length       = 11'd0;
    wire        link_up;
    wire [31:0] rx_frames, rx_dropped;

    sb_net_mac #(
        .STATION_ADDRESS (STATION)
    ) dut (
        .clock              (mem_clock),
        .reset              (reset),
        .rx_clock           (rx_clock),
        .rx_control_rise    (rx_control_rise),
        .rx_control_fall    (rx_control_fall),
        .rx_byte            (rx_byte),
        .tx_clock           (tx_clock),
        .tx_reset           (tx_reset),
        .tx_enable          (tx_enable),
        .tx_byte            (tx_byte),
        .frame_valid        (frame_valid),
        .frame_bytes        (frame_bytes),
        .frame_pop          (frame_pop),
        .word_read          (word_read),
        .word_read_data     (word_read_data),
        .host_frame_pending (host_frame_pending),
        .tx_data_valid      (tx_data_valid),
        .tx_data            (tx_data),
        .tx_data_level      (tx_data_level),
        .tx_length_valid    (tx_length_valid),
        .tx_length_ready    (tx_length_ready),
        .tx_length          (tx_length),
        .link_up            (link_up),
        .rx_frames          (rx_frames),
        .rx_dropped         (rx_dropped)
    );

    // =========================================================================
    // Expected frames, as the loopback returns them
    // =========================================================================
    reg  [7:0] expected_memory [0:(1 << 20)-1];
    integer    expected_start  [0:1023];
    integer    expected_length [0:1023];
    integer    expected_count = 0;
    integer    expected_fill  = 0;
    integer    checked        = 0;
    integer    good_sent      = 0;
    integer    drops_expected = 0;

    // =========================================================================
    // Mem-side loopback
    // =========================================================================
    // Each frame read from the receive buffer is sent back to its source
    // with the payload untouched.
    reg  [31:0] loop_words [0:511];
    integer     loop_bytes;
    integer     loop_stored_words;
    integer     loop_out_words;
    integer     loop_index;
    integer     loop_frames = 0;
    integer     peak_unread = 0;

    initial begin
        forever begin
            @(posedge mem_clock);
            if (frame_valid && !reset) begin
                loop_bytes        = frame_bytes;
                loop_stored_words = (loop_bytes + 7) / 4;
                #1 frame_pop = 1'b1;
                @(posedge mem_clock);
                #1 frame_pop = 1'b0;
                for (loop_index = 0; loop_index <= loop_stored_words; loop_index = loop_index + 1) begin
                    word_read = loop_index < loop_stored_words;
                    @(posedge mem_clock);
                    if (loop_index > 0)
                        loop_words[loop_index - 1] = word_read_data;
                    #1;
                end
                word_read = 1'b0;

                loop_out_words = 4 + (loop_bytes - 8 + 3) / 4;
                while (!(tx_length_ready && tx_data_level + loop_out_words <= 1024))
                    @(posedge mem_clock);
                #1;
                for (loop_index = 0; loop_index < loop_out_words; loop_index = loop_index + 1) begin
                    tx_data_valid = 1'b1;
                    case (loop_index)
                        0:       tx_data = {loop_words[0][15:0], 16'h0000};
                        1:       tx_data = {loop_words[1][15:0], loop_words[0][31:16]};
                        2:       tx_data = {STATION[23:16], STATION[31:24], STATION[39:32], STATION[47:40]};
                        3:       tx_data = {loop_words[1][31:16], STATION[7:0], STATION[15:8]};
                        default: tx_data = loop_words[loop_index - 2];
                    endcase
                    @(posedge mem_clock);
                    #1;
                end
                tx_data_valid   = 1'b0;
                tx_length_valid = 1'b1;
                tx_length       = loop_bytes + 6;
                @(posedge mem_clock);
                #1 tx_length_valid = 1'b0;
                loop_frames = loop_frames + 1;
            end
        end
    end

    always @(posedge mem_clock)
        if (dut.u_rx_buffer.unread_words > peak_unread)
            peak_unread = dut.u_rx_buffer.unread_words;

    // =========================================================================
    // Frame builder
    // =========================================================================
    // kind: 0 good, 1 bad FCS, 2 other destination, 3 other EtherType,
    // 4 runt, 5 oversize
    task send_test_frame;
        input integer length;
        input integer kind;
        integer i;
        reg [47:0] destination;
        begin
            destination = (kind == 2) ? 48'h02_53_42_00_00_02 : STATION;
            for (i = 0; i < 6; i = i + 1)
                phy.send_buffer[i] = destination[47 - 8 * i -: 8];
            for (i = 0; i < 6; i = i + 1)
                phy.send_buffer[6 + i] = HOST[47 - 8 * i -: 8];
            phy.send_buffer[12] = 8'h88;
            phy.send_buffer[13] = (kind == 3) ? 8'hB6 : 8'hB5;
            phy.send_buffer[14] = expected_count[7:0];
            phy.send_buffer[15] = expected_count[15:8];
            for (i = 16; i < length; i = i + 1)
                phy.send_buffer[i] = $random(seed);

            if (kind == 0) begin
                expected_start[expected_count]  = expected_fill;
                expected_length[expected_count] = length;
                for (i = 0; i < 6; i = i + 1)
                    expected_memory[expected_fill + i] = HOST[47 - 8 * i -: 8];
                for (i = 0; i < 6; i = i + 1)
                    expected_memory[expected_fill + 6 + i] = STATION[47 - 8 * i -: 8];
                for (i = 12; i < length; i = i + 1)
                    expected_memory[expected_fill + i] = phy.send_buffer[i];
                expected_fill  = expected_fill + length;
                expected_count = expected_count + 1;
                good_sent      = good_sent + 1;
            end
            if (kind == 1 || kind == 4 || kind == 5)
                drops_expected = drops_expected + 1;
            phy.send_frame(length, kind == 1);
        end
    endtask

    // =========================================================================
    // Checker of returned frames
    // =========================================================================
    integer returned_length;
    reg     returned_good;
    integer i;

    task check_returned;
        input integer timeout_ns;
        begin
            while (checked < expected_count) begin
                phy.take_frame(returned_length, returned_good, timeout_ns);
                if (returned_length < 0) begin
                    $display("NET ERROR %0t: frame %0d did not come back", $time, checked);
                    errors = errors + 1;
                    checked = expected_count;
                end else begin
                    if (returned_length != (expected_length[checked] < 60 ? 60 : expected_length[checked])) begin
                        $display("NET ERROR %0t: frame %0d length %0d expected %0d", $time, checked,
                                 returned_length, expected_length[checked]);
                        errors = errors + 1;
                    end
                    for (i = 0; i < expected_length[checked]; i = i + 1)
                        if (phy.frame_out[i] !== expected_memory[expected_start[checked] + i]) begin
                            if (errors < 20)
                                $display("NET ERROR %0t: frame %0d byte %0d is %h expected %h", $time, checked, i,
                                         phy.frame_out[i], expected_memory[expected_start[checked] + i]);
                            errors = errors + 1;
                        end
                    checked = checked + 1;
                end
            end
        end
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================
    integer n;
    integer kind;
    integer length;
    integer cut_bytes;
    reg     saw_link_down = 1'b0;

    always @(posedge mem_clock)
        if (!reset && !link_up && phy.link_up == 1'b0)
            saw_link_down <= 1'b1;

    initial begin
        if ($value$plusargs("ppm=%d", ppm)) ;
        if ($value$plusargs("drift=%d", drift)) ;
        if ($value$plusargs("frames=%d", frames)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        phy.ppm_offset   = ppm;
        phy.drift_ppm    = drift;
        phy.drift_cycles = 30000;

        #100000;
        reset    = 1'b0;
        tx_reset = 1'b0;
        wait (link_up);
        $display("link up at %0t ps, receive clock %0d ppm with %0d ppm drift", $time, ppm, drift);

        // random traffic at the minimum gap
        for (n = 0; n < frames; n = n + 1) begin
            kind   = (n % 7 == 3) ? 1 : (n % 11 == 5) ? 2 : (n % 13 == 8) ? 3 : 0;
            length = (n % 10 == 0) ? 60 : (n % 10 == 1) ? 1514 : 60 + ({$random(seed)} % 1455);
            send_test_frame(length, kind);
        end
        send_test_frame(40, 4);
        send_test_frame(1600, 5);
        send_test_frame(200, 0);
        phy.wait_line_empty;
        check_returned(200000);

        // RXC stops for 1 us in the middle of a frame
        cut_bytes = phy.queue_head + 8 + 300;
        send_test_frame(1000, 6);
        wait (phy.queue_head >= cut_bytes);
        phy.clock_stopped = 1'b1;
        phy.queue_head    = phy.queue_tail;
        drops_expected    = drops_expected + 1;
        #1000000;
        phy.clock_stopped = 1'b0;
        wait (link_up);
        send_test_frame(500, 0);
        phy.wait_line_empty;
        check_returned(200000);

        // link lost in the middle of a frame, with the status reported down
        cut_bytes = phy.queue_head + 8 + 700;
        send_test_frame(1400, 6);
        wait (phy.queue_head >= cut_bytes);
        drops_expected = drops_expected + 1;
        phy.drop_link(3000, 2000);
        wait (link_up);
        for (n = 0; n < 5; n = n + 1)
            send_test_frame(64 + 97 * n, 0);
        phy.wait_line_empty;
        check_returned(200000);
        #20000000;

        // counters and summary
        if (rx_frames != good_sent) begin
            $display("NET ERROR: RX_FRAMES %0d, %0d good frames sent", rx_frames, good_sent);
            errors = errors + 1;
        end
        if (rx_dropped != drops_expected) begin
            $display("NET ERROR: RX_DROPPED %0d expected %0d", rx_dropped, drops_expected);
            errors = errors + 1;
        end
        if (loop_frames != good_sent) begin
            $display("NET ERROR: %0d frames reached the mem side, %0d good frames sent", loop_frames, good_sent);
            errors = errors + 1;
        end
        if (!saw_link_down) begin
            $display("NET ERROR: link loss not reported");
            errors = errors + 1;
        end
        if (phy.minimum_gap < 12) begin
            $display("NET ERROR: transmit gap of %0d cycles", phy.minimum_gap);
            errors = errors + 1;
        end
        errors = errors + phy.tx_errors;
        $display("tb_net_mac: %0d frames sent, %0d good returned, %0d dropped, min gap %0d, peak unread %0d words, %0d errors",
                 phy.frames_sent, checked, rx_dropped, phy.minimum_gap, peak_unread, errors);
        if (errors == 0)
            $display("PASS tb_net_mac");
        else
            $display("FAIL tb_net_mac");
        $finish;
    end

    initial begin
        #200000000000;
        $display("FAIL tb_net_mac: time-out");
        $finish;
    end

endmodule
