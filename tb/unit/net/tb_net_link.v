// =============================================================================
// tb_net_link.v  Host link engine through the MAC, PHY model and register bus
// =============================================================================
`timescale 1ps/1ps

module tb_net_link;

    localparam [47:0] STATION = 48'h02_53_42_00_00_01;
    localparam [47:0] HOST    = 48'h02_00_00_00_00_AA;

    localparam [7:0] OP_CONNECT      = 8'd1,
                     OP_WRITE_MEMORY = 8'd2,
                     OP_READ_MEMORY  = 8'd3,
                     OP_WRITE_REGS   = 8'd4,
                     OP_READ_REGS    = 8'd5,
                     OP_READ_TRACE   = 8'd6;

    reg [8*16-1:0] test_name;
    integer errors = 0;
    integer seed   = 3;

    // =========================================================================
    // Clocks and resets
    // =========================================================================
    reg mem_clock  = 1'b0;
    reg tile_clock = 1'b0;
    reg tx_clock   = 1'b0;
    reg tx_clock90 = 1'b0;
    reg reset      = 1'b1;
    reg tx_reset   = 1'b1;
    reg tile_reset = 1'b1;

    always #5000  mem_clock  = ~mem_clock;
    always #10000 tile_clock = ~tile_clock;
    always #4000  tx_clock   = ~tx_clock;
    initial begin
        #2000;
        forever #4000 tx_clock90 = ~tx_clock90;
    end

    // =========================================================================
    // PHY model and design
    // =========================================================================
    wire       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
    wire [3:0] rgmii_rxd, rgmii_txd;
    wire       phy_mdc, phy_mdio, phy_reset_n;

    rgmii_phy_model phy (
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd)
    );

    wire        host_req_valid, host_req_ready, host_req_write;
    wire [20:0] host_req_address;
    wire        host_wdata_ready, host_rdata_valid, host_write_done, host_frame_pending;
    wire [31:0] host_wdata, host_rdata;
    wire [3:0]  host_wmask;
    wire        bus_request, bus_write, bus_trace, bus_ack;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data, bus_read_data;
    wire [71:0] bus_trace_data;
    wire        link_up;
    wire [15:0] session;
    wire [31:0] rx_frames, rx_dropped, tx_frames;
    reg         memory_slow = 1'b0;
    reg         memory_hold = 1'b0;

    sb_net #(
        .STATION_ADDRESS (STATION),
        .PHY_RESET_LOG2  (4)
    ) dut (
        .clock              (mem_clock),
        .reset              (reset),
        .tx_clock           (tx_clock),
        .tx_clock90         (tx_clock90),
        .tx_reset           (tx_reset),
        .rgmii_rxc          (rgmii_rxc),
        .rgmii_rx_ctl       (rgmii_rx_ctl),
        .rgmii_rxd          (rgmii_rxd),
        .rgmii_txc          (rgmii_txc),
        .rgmii_tx_ctl       (rgmii_tx_ctl),
        .rgmii_txd          (rgmii_txd),
        .phy_mdc            (phy_mdc),
        .phy_mdio           (phy_mdio),
        .phy_reset_n        (phy_reset_n),
        .phy_int_n          (1'b1),
        .host_req_valid     (host_req_valid),
        .host_req_ready     (host_req_ready),
        .host_req_write     (host_req_write),
        .host_req_address   (host_req_address),
        .host_wdata_ready   (host_wdata_ready),
        .host_wdata         (host_wdata),
        .host_wmask         (host_wmask),
        .host_rdata_valid   (host_rdata_valid),
        .host_rdata         (host_rdata),
        .host_write_done    (host_write_done),
        .host_frame_pending (host_frame_pending),
        .bus_request        (bus_request),
        .bus_write          (bus_write),
        .bus_trace          (bus_trace),
        .bus_address        (bus_address),
        .bus_write_data     (bus_write_data),
        .bus_ack            (bus_ack),
        .bus_read_data      (bus_read_data),
        .bus_trace_data     (bus_trace_data),
        .link_up            (link_up),
        .session            (session),
        .rx_frames          (rx_frames),
        .rx_dropped         (rx_dropped),
        .tx_frames          (tx_frames)
    );

    net_memory_stub memory (
        .clock       (mem_clock),
        .reset       (reset),
        .slow        (memory_slow),
        .hold        (memory_hold),
        .req_valid   (host_req_valid),
        .req_ready   (host_req_ready),
        .req_write   (host_req_write),
        .req_address (host_req_address),
        .wdata_ready (host_wdata_ready),
        .wdata       (host_wdata),
        .wmask       (host_wmask),
        .rdata_valid (host_rdata_valid),
        .rdata       (host_rdata),
        .write_done  (host_write_done)
    );

    // =========================================================================
    // Register bus with tile and trace stubs
    // =========================================================================
    reg         tile_in_reset      = 1'b0;
    reg         tile_reset_running = 1'b0;
    wire        tile_reset_request;
    wire        flash_select, flash_start;
    wire [7:0]  flash_write_data;
    wire [12:0] trace_read_address;
    wire        trace_read_enable;
    reg  [71:0] trace_read_data = 72'd0;
    wire        tile_reg_request_toggle;
    wire        tile_reg_write;
    wire [9:0]  tile_reg_address;
    wire [31:0] tile_reg_write_data;
    reg         tile_reg_ack_toggle = 1'b0;
    reg  [31:0] tile_reg_read_data  = 32'd0;
    wire [31:0] unused_read_data;

    sb_register_bus bus (
        .clock                   (mem_clock),
        .reset                   (reset),
        .link_request            (bus_request),
        .link_write              (bus_write),
        .link_trace              (bus_trace),
        .link_address            (bus_address),
        .link_write_data         (bus_write_data),
        .link_ack                (bus_ack),
        .console_request         (1'b0),
        .console_write           (1'b0),
        .console_address         (16'd0),
        .console_write_data      (32'd0),
        .console_ack             (),
        .read_data               (bus_read_data),
        .trace_data              (bus_trace_data),
        .sdram_ready             (1'b1),
        .link_up                 (link_up),
        .tile_in_reset           (tile_in_reset),
        .tile_reset_running      (tile_reset_running),
        .session                 (session),
        .rx_frames               (rx_frames),
        .rx_dropped              (rx_dropped),
        .tx_frames               (tx_frames),
        .tile_bursts             (32'h7171),
        .host_bursts             (memory.bursts_done),
        .refreshes               (32'h4242),
        .tile_reset_request      (tile_reset_request),
        .flash_select            (flash_select),
        .flash_start             (flash_start),
        .flash_write_data        (flash_write_data),
        .flash_busy              (1'b0),
        .flash_read_data         (8'h3C),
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

    always @(posedge mem_clock)
        if (trace_read_enable)
            trace_read_data <= {trace_read_address[7:0] ^ 8'h5A,
                                19'h7A000, trace_read_address,
                                19'h40DE0, trace_read_address};

    // tile registers answer after a few tile cycles
    reg [31:0] tile_registers [0:1023];
    integer    tile_delay = 0;

    always @(posedge tile_clock) begin
        if (tile_reset) begin
            tile_reg_ack_toggle <= 1'b0;
            tile_delay          <= 0;
        end else if (tile_reg_request_toggle != tile_reg_ack_toggle) begin
            tile_delay <= tile_delay + 1;
            if (tile_delay == 3) begin
                tile_delay <= 0;
                if (tile_reg_write)
                    tile_registers[tile_reg_address] <= tile_reg_write_data;
                tile_reg_read_data  <= tile_registers[tile_reg_address];
                tile_reg_ack_toggle <= tile_reg_request_toggle;
            end
        end
    end

    // Write beats come only from the prefetch buffer
    always @(posedge mem_clock)
        if (host_wdata_ready && dut.u_core.u_host_link.prefetch_count == 5'd0) begin
            $display("LINK ERROR %0t: write beat taken with nothing buffered", $time);
            errors = errors + 1;
        end

    // =========================================================================
    // Host side
    // =========================================================================
    reg  [7:0] host_data [0:2047];
    reg  [7:0] response_opcode;
    reg [15:0] response_session;
    reg [31:0] response_sequence;
    reg [31:0] response_address;
    reg [15:0] response_length;
    reg  [7:0] response_status;
    reg [31:0] response_ack;
    integer    response_bytes;
    reg        response_good;

    task send_request;
        input [7:0]   opcode;
        input [15:0]  request_session;
        input [31:0]  sequence_number;
        input [31:0]  address;
        input [15:0]  length;
        input integer data_bytes;
        input         bad_fcs;
        input [7:0]   version;
        integer i;
        integer total;
        begin
            for (i = 0; i < 6; i = i + 1) begin
                phy.send_buffer[i]     = STATION[47 - 8 * i -: 8];
                phy.send_buffer[6 + i] = HOST[47 - 8 * i -: 8];
            end
            phy.send_buffer[12] = 8'h88;
            phy.send_buffer[13] = 8'hB5;
            phy.send_buffer[14] = version;
            phy.send_buffer[15] = opcode;
            phy.send_buffer[16] = request_session[7:0];
            phy.send_buffer[17] = request_session[15:8];
            for (i = 0; i < 4; i = i + 1) begin
                phy.send_buffer[18 + i] = sequence_number[8 * i +: 8];
                phy.send_buffer[22 + i] = address[8 * i +: 8];
            end
            phy.send_buffer[26] = length[7:0];
            phy.send_buffer[27] = length[15:8];
            phy.send_buffer[28] = 8'd0;
            phy.send_buffer[29] = 8'd0;
            for (i = 0; i < data_bytes; i = i + 1)
                phy.send_buffer[30 + i] = host_data[i];
            total = 30 + data_bytes;
            for (i = total; i < 60; i = i + 1)
                phy.send_buffer[i] = 8'd0;
            if (total < 60)
                total = 60;
            phy.send_frame(total, bad_fcs);
        end
    endtask

    task request;
        input [7:0]   opcode;
        input [15:0]  request_session;
        input [31:0]  sequence_number;
        input [31:0]  address;
        input [15:0]  length;
        input integer data_bytes;
        begin
            send_request(opcode, request_session, sequence_number, address, length, data_bytes, 1'b0, 8'd1);
        end
    endtask

    task take_response;
        input integer timeout_ns;
        integer i;
        begin
            phy.take_frame(response_bytes, response_good, timeout_ns);
            if (response_bytes >= 34) begin
                response_opcode   = phy.frame_out[15];
                response_session  = {phy.frame_out[17], phy.frame_out[16]};
                response_sequence = {phy.frame_out[21], phy.frame_out[20], phy.frame_out[19], phy.frame_out[18]};
                response_address  = {phy.frame_out[25], phy.frame_out[24], phy.frame_out[23], phy.frame_out[22]};
                response_length   = {phy.frame_out[27], phy.frame_out[26]};
                response_status   = phy.frame_out[28];
                response_ack      = {phy.frame_out[33], phy.frame_out[32], phy.frame_out[31], phy.frame_out[30]};
                for (i = 0; i < 6; i = i + 1)
                    if (phy.frame_out[i] !== HOST[47 - 8 * i -: 8] ||
                        phy.frame_out[6 + i] !== STATION[47 - 8 * i -: 8]) begin
                        $display("LINK ERROR %0t: response address byte %0d", $time, i);
                        errors = errors + 1;
                    end
                if (phy.frame_out[12] !== 8'h88 || phy.frame_out[13] !== 8'hB5 || phy.frame_out[14] !== 8'd1) begin
                    $display("LINK ERROR %0t: response EtherType or version", $time);
                    errors = errors + 1;
                end
            end
        end
    endtask

    task expect_response;
        input [7:0]  opcode;
        input [31:0] sequence_number;
        input [7:0]  status;
        input [31:0] ack;
        begin
            take_response(100000);
            if (response_bytes < 0) begin
                $display("LINK ERROR %0t: no response to opcode %0d sequence %0d", $time, opcode, sequence_number);
                errors = errors + 1;
            end else if (response_opcode !== {1'b1, opcode[6:0]} || response_sequence !== sequence_number ||
                         response_status !== status || response_ack !== ack) begin
                $display("LINK ERROR %0t: response opcode %h sequence %0d status %0d ack %0d, expected %h %0d %0d %0d",
                         $time, response_opcode, response_sequence, response_status, response_ack,
                         {1'b1, opcode[6:0]}, sequence_number, status, ack);
                errors = errors + 1;
            end
        end
    endtask

    task expect_silence;
        input integer timeout_ns;
        begin
            take_response(timeout_ns);
            if (response_bytes >= 0) begin
                $display("LINK ERROR %0t: unexpected response opcode %h sequence %0d status %0d",
                         $time, response_opcode, response_sequence, response_status);
                errors = errors + 1;
            end
        end
    endtask

    // response data word k, little-endian
    function [31:0] response_word;
        input integer k;
        response_word = {phy.frame_out[34 + 4 * k + 3], phy.frame_out[34 + 4 * k + 2],
                         phy.frame_out[34 + 4 * k + 1], phy.frame_out[34 + 4 * k]};
    endfunction

    function [31:0] memory_word;
        input [31:0] byte_address;
        memory_word = memory.memory[byte_address[21:2]];
    endfunction

    task fill_host_data;
        input integer bytes;
        input [31:0]  base;
        integer i;
        begin
            for (i = 0; i < bytes; i = i + 1)
                host_data[i] = base[7:0] + i * 7 + (i >> 8);
        end
    endtask

    task check_memory;
        input [31:0]  address;
        input integer bytes;
        integer i;
        reg [31:0] word;
        begin
            for (i = 0; i < bytes; i = i + 4) begin
                word = memory_word(address + i);
                if (word !== {host_data[i + 3], host_data[i + 2], host_data[i + 1], host_data[i]}) begin
                    if (errors < 30)
                        $display("LINK ERROR %0t: memory %h is %h expected %h", $time, address + i, word,
                                 {host_data[i + 3], host_data[i + 2], host_data[i + 1], host_data[i]});
                    errors = errors + 1;
                end
            end
        end
    endtask

    task check_response_memory;
        input [31:0]  address;
        input integer bytes;
        integer i;
        begin
            if (response_length != bytes || response_bytes != 34 + bytes) begin
                $display("LINK ERROR %0t: read response of %0d bytes, length %0d, expected %0d",
                         $time, response_bytes, response_length, bytes);
                errors = errors + 1;
            end
            for (i = 0; i < bytes / 4; i = i + 1)
                if (response_word(i) !== memory_word(address + 4 * i)) begin
                    if (errors < 30)
                        $display("LINK ERROR %0t: read word %0d is %h, memory holds %h", $time, i,
                                 response_word(i), memory_word(address + 4 * i));
                    errors = errors + 1;
                end
        end
    endtask

    task check_word;
        input integer k;
        input [31:0]  expected_value;
        begin
            if (response_word(k) !== expected_value) begin
                $display("LINK ERROR %0t: response word %0d is %h expected %h", $time, k,
                         response_word(k), expected_value);
                errors = errors + 1;
            end
        end
    endtask

    // =========================================================================
    // Sequence and session rules
    // =========================================================================
    integer i;
    integer k;
    reg [31:0] prior_word;

    task test_rules;
        begin
            // connect
            request(OP_CONNECT, 16'h1234, 32'd100, 32'd0, 16'd0, 0);
            expect_response(OP_CONNECT, 100, 0, 101);
            if (session !== 16'h1234) begin
                $display("LINK ERROR: session %h after connect", session);
                errors = errors + 1;
            end

            // write, read back
            fill_host_data(64, 32'h11);
            request(OP_WRITE_MEMORY, 16'h1234, 32'd101, 32'h1000, 16'd64, 64);
            expect_response(OP_WRITE_MEMORY, 101, 0, 102);
            check_memory(32'h1000, 64);
            request(OP_READ_MEMORY, 16'h1234, 32'd102, 32'h1000, 16'd64, 0);
            expect_response(OP_READ_MEMORY, 102, 0, 103);
            check_response_memory(32'h1000, 64);

            // duplicate write: acknowledged, not performed again
            fill_host_data(64, 32'h99);
            request(OP_WRITE_MEMORY, 16'h1234, 32'd101, 32'h1000, 16'd64, 64);
            expect_response(OP_WRITE_MEMORY, 101, 0, 103);
            fill_host_data(64, 32'h11);
            check_memory(32'h1000, 64);

            // duplicate read: performed again with current data
            fill_host_data(64, 32'h33);
            request(OP_WRITE_MEMORY, 16'h1234, 32'd103, 32'h1000, 16'd64, 64);
            expect_response(OP_WRITE_MEMORY, 103, 0, 104);
            request(OP_READ_MEMORY, 16'h1234, 32'd102, 32'h1000, 16'd64, 0);
            expect_response(OP_READ_MEMORY, 102, 0, 104);
            check_response_memory(32'h1000, 64);
            check_memory(32'h1000, 64);

            // gap: dropped without an answer, then performed in order
            fill_host_data(32, 32'h55);
            request(OP_WRITE_MEMORY, 16'h1234, 32'd106, 32'h2000, 16'd32, 32);
            expect_silence(20000);
            prior_word = memory_word(32'h2000);
            if (prior_word === {host_data[3], host_data[2], host_data[1], host_data[0]}) begin
                $display("LINK ERROR: request ahead of a gap was performed");
                errors = errors + 1;
            end
            request(OP_READ_REGS, 16'h1234, 32'd104, 32'h0000, 16'd4, 0);
            expect_response(OP_READ_REGS, 104, 0, 105);
            check_word(0, 32'h53420001);
            host_data[0] = 8'h0D; host_data[1] = 8'hF0; host_data[2] = 8'hFE; host_data[3] = 8'hCA;
            request(OP_WRITE_REGS, 16'h1234, 32'd105, 32'h0010, 16'd4, 4);
            expect_response(OP_WRITE_REGS, 105, 0, 106);
            fill_host_data(32, 32'h55);
            request(OP_WRITE_MEMORY, 16'h1234, 32'd106, 32'h2000, 16'd32, 32);
            expect_response(OP_WRITE_MEMORY, 106, 0, 107);
            check_memory(32'h2000, 32);

            // window edges: 33 back is dropped, 32 back is a retransmission
            fill_host_data(32, 32'h66);
            request(OP_WRITE_MEMORY, 16'h1234, 32'd74, 32'h2000, 16'd32, 32);
            expect_silence(20000);
            request(OP_WRITE_MEMORY, 16'h1234, 32'd75, 32'h2000, 16'd32, 32);
            expect_response(OP_WRITE_MEMORY, 75, 0, 107);
            fill_host_data(32, 32'h55);
            check_memory(32'h2000, 32);

            // wrong session: status 2, not performed
            fill_host_data(32, 32'h77);
            request(OP_WRITE_MEMORY, 16'h9999, 32'd107, 32'h2000, 16'd32, 32);
            expect_response(OP_WRITE_MEMORY, 107, 2, 107);
            fill_host_data(32, 32'h55);
            check_memory(32'h2000, 32);

            // bad forms: status 1, counted as performed
            request(OP_WRITE_MEMORY, 16'h1234, 32'd107, 32'h2010, 16'd32, 32);
            expect_response(OP_WRITE_MEMORY, 107, 1, 108);
            request(OP_READ_MEMORY, 16'h1234, 32'd108, 32'h2000, 16'd33, 0);
            expect_response(OP_READ_MEMORY, 108, 1, 109);
            request(OP_READ_REGS, 16'h1234, 32'd109, 32'h0000, 16'd0, 0);
            expect_response(OP_READ_REGS, 109, 1, 110);
            request(8'd9, 16'h1234, 32'd110, 32'h0000, 16'd0, 0);
            expect_response(8'd9, 110, 1, 111);
            request(OP_WRITE_MEMORY, 16'h1234, 32'd111, 32'h03FFFFE0, 16'd64, 64);
            expect_response(OP_WRITE_MEMORY, 111, 1, 112);
            request(OP_WRITE_MEMORY, 16'h1234, 32'd112, 32'h2000, 16'd1472, 32);
            expect_response(OP_WRITE_MEMORY, 112, 1, 113);
            request(OP_READ_TRACE, 16'h1234, 32'd113, 32'd6100, 16'd45, 0);
            expect_response(OP_READ_TRACE, 113, 1, 114);

            // a version other than 1 is a bad form; a bad FCS gets no answer
            send_request(OP_READ_REGS, 16'h1234, 32'd113, 32'h0000, 16'd4, 0, 1'b0, 8'd2);
            expect_response(OP_READ_REGS, 113, 1, 114);
            fill_host_data(32, 32'h88);
            send_request(OP_WRITE_MEMORY, 16'h1234, 32'd114, 32'h2000, 16'd32, 32, 1'b1, 8'd1);
            expect_silence(20000);
            fill_host_data(32, 32'h55);
            check_memory(32'h2000, 32);

            // shell registers, several at once
            request(OP_READ_REGS, 16'h1234, 32'd114, 32'h0000, 16'd44, 0);
            expect_response(OP_READ_REGS, 114, 0, 115);
            check_word(0, 32'h53420001);
            check_word(1, 32'h00000003);
            check_word(3, 32'h00001234);
            check_word(4, 32'hCAFEF00D);
            check_word(9, memory.bursts_done);
            check_word(10, 32'h4242);

            // tile registers through the toggle handshake
            for (i = 0; i < 16; i = i + 1)
                host_data[i] = 8'hA0 + i;
            request(OP_WRITE_REGS, 16'h1234, 32'd115, 32'h1100, 16'd16, 16);
            expect_response(OP_WRITE_REGS, 115, 0, 116);
            request(OP_READ_REGS, 16'h1234, 32'd116, 32'h1100, 16'd16, 0);
            expect_response(OP_READ_REGS, 116, 0, 117);
            check_word(0, 32'hA3A2A1A0);
            check_word(3, 32'hAFAEADAC);

            // trace entries
            request(OP_READ_TRACE, 16'h1234, 32'd117, 32'd100, 16'd3, 0);
            expect_response(OP_READ_TRACE, 117, 0, 118);
            for (k = 0; k < 3; k = k + 1) begin
                check_word(4 * k,     {19'h40DE0, 13'd100 + k[12:0]});
                check_word(4 * k + 1, {19'h7A000, 13'd100 + k[12:0]});
                check_word(4 * k + 2, {24'd0, 8'd100 + k[7:0] ^ 8'h5A});
                check_word(4 * k + 3, 32'd0);
            end

            // a tile register in reset reads 0 without waiting
            @(negedge mem_clock) tile_in_reset = 1'b1;
            request(OP_READ_REGS, 16'h1234, 32'd118, 32'h1100, 16'd4, 0);
            expect_response(OP_READ_REGS, 118, 0, 119);
            check_word(0, 32'd0);
            @(negedge mem_clock) tile_in_reset = 1'b0;

            // the largest read
            fill_host_data(1472, 32'hC3);
            request(OP_WRITE_MEMORY, 16'h1234, 32'd119, 32'h8000, 16'd1472, 1472);
            expect_response(OP_WRITE_MEMORY, 119, 0, 120);
            check_memory(32'h8000, 1472);
            request(OP_READ_MEMORY, 16'h1234, 32'd120, 32'h8000, 16'd1472, 0);
            expect_response(OP_READ_MEMORY, 120, 0, 121);
            check_response_memory(32'h8000, 1472);

            // reconnect with a new session
            request(OP_CONNECT, 16'h5678, 32'd5000, 32'd0, 16'd0, 0);
            expect_response(OP_CONNECT, 5000, 0, 5001);
            request(OP_READ_REGS, 16'h1234, 32'd121, 32'h000C, 16'd4, 0);
            expect_response(OP_READ_REGS, 121, 2, 5001);
            request(OP_READ_REGS, 16'h5678, 32'd5001, 32'h000C, 16'd4, 0);
            expect_response(OP_READ_REGS, 5001, 0, 5002);
            check_word(0, 32'h5678);

            // a repeated connect inside the window changes nothing
            request(OP_CONNECT, 16'h5678, 32'd5000, 32'd0, 16'd0, 0);
            expect_response(OP_CONNECT, 5000, 0, 5002);
            fill_host_data(32, 32'h44);
            request(OP_WRITE_MEMORY, 16'h5678, 32'd5001, 32'h3000, 16'd32, 32);
            expect_response(OP_WRITE_MEMORY, 5001, 0, 5002);
            request(OP_WRITE_MEMORY, 16'h5678, 32'd5002, 32'h3000, 16'd32, 32);
            expect_response(OP_WRITE_MEMORY, 5002, 0, 5003);
            check_memory(32'h3000, 32);

            // sequence numbers wrap modulo 2^32
            request(OP_CONNECT, 16'h0042, 32'hFFFFFFFE, 32'd0, 16'd0, 0);
            expect_response(OP_CONNECT, 32'hFFFFFFFE, 0, 32'hFFFFFFFF);
            request(OP_READ_REGS, 16'h0042, 32'hFFFFFFFF, 32'h0000, 16'd4, 0);
            expect_response(OP_READ_REGS, 32'hFFFFFFFF, 0, 32'h0);
            request(OP_READ_REGS, 16'h0042, 32'h0, 32'h0000, 16'd4, 0);
            expect_response(OP_READ_REGS, 32'h0, 0, 32'h1);
            request(OP_READ_REGS, 16'h0042, 32'hFFFFFFFF, 32'h0000, 16'd4, 0);
            expect_response(OP_READ_REGS, 32'hFFFFFFFF, 0, 32'h1);
        end
    endtask

    // =========================================================================
    // CONNECT of the current session and of another version
    // =========================================================================
    task expect_wrong_session;
        input [7:0]  opcode;
        input [31:0] sequence_number;
        begin
            take_response(100000);
            if (response_bytes < 0 || response_opcode !== {1'b1, opcode[6:0]} ||
                response_sequence !== sequence_number || response_status !== 8'd2) begin
                $display("LINK ERROR %0t: no status 2 to opcode %0d sequence %0d (%0d bytes, status %0d)",
                         $time, opcode, sequence_number, response_bytes, response_status);
                errors = errors + 1;
            end
        end
    endtask

    task check_session;
        input [15:0] expected_session;
        begin
            if (session !== expected_session) begin
                $display("LINK ERROR %0t: session %h, expected %h", $time, session, expected_session);
                errors = errors + 1;
            end
        end
    endtask

    task test_connect;
        begin
            request(OP_CONNECT, 16'h1234, 32'd100, 32'd0, 16'd0, 0);
            expect_response(OP_CONNECT, 100, 0, 101);

            // four requests, 105 expected
            fill_host_data(32, 32'h21);
            request(OP_WRITE_MEMORY, 16'h1234, 32'd101, 32'h5000, 16'd32, 32);
            expect_response(OP_WRITE_MEMORY, 101, 0, 102);
            request(OP_READ_MEMORY, 16'h1234, 32'd102, 32'h5000, 16'd32, 0);
            expect_response(OP_READ_MEMORY, 102, 0, 103);
            check_response_memory(32'h5000, 32);
            host_data[0] = 8'h11; host_data[1] = 8'h22; host_data[2] = 8'h33; host_data[3] = 8'h44;
            request(OP_WRITE_REGS, 16'h1234, 32'd103, 32'h1100, 16'd4, 4);
            expect_response(OP_WRITE_REGS, 103, 0, 104);
            request(OP_READ_REGS, 16'h1234, 32'd104, 32'h1100, 16'd4, 0);
            expect_response(OP_READ_REGS, 104, 0, 105);
            check_word(0, 32'h44332211);

            // a late CONNECT of the session changes nothing
            request(OP_CONNECT, 16'h1234, 32'd5, 32'd0, 16'd0, 0);
            expect_response(OP_CONNECT, 5, 0, 105);
            check_session(16'h1234);
            host_data[0] = 8'h0D; host_data[1] = 8'hF0; host_data[2] = 8'h0D; host_data[3] = 8'h60;
            request(OP_WRITE_REGS, 16'h1234, 32'd105, 32'h0010, 16'd4, 4);
            expect_response(OP_WRITE_REGS, 105, 0, 106);
            request(OP_READ_REGS, 16'h1234, 32'd106, 32'h0010, 16'd4, 0);
            expect_response(OP_READ_REGS, 106, 0, 107);
            check_word(0, 32'h600DF00D);

            // the write at 101 is not performed again
            fill_host_data(32, 32'h99);
            request(OP_WRITE_MEMORY, 16'h1234, 32'd101, 32'h5000, 16'd32, 32);
            expect_response(OP_WRITE_MEMORY, 101, 0, 107);
            fill_host_data(32, 32'h21);
            check_memory(32'h5000, 32);

            // the first number again, the expected one and one far ahead
            request(OP_CONNECT, 16'h1234, 32'd100, 32'd0, 16'd0, 0);
            expect_response(OP_CONNECT, 100, 0, 107);
            request(OP_CONNECT, 16'h1234, 32'd107, 32'd0, 16'd0, 0);
            expect_response(OP_CONNECT, 107, 0, 107);
            request(OP_CONNECT, 16'h1234, 32'h8000006B, 32'd0, 16'd0, 0);
            expect_response(OP_CONNECT, 32'h8000006B, 0, 107);
            request(OP_READ_REGS, 16'h1234, 32'd107, 32'h000C, 16'd4, 0);
            expect_response(OP_READ_REGS, 107, 0, 108);
            check_word(0, 32'h00001234);

            // another version is a bad form, whatever its session
            send_request(OP_CONNECT, 16'h123D, 32'd7, 32'd0, 16'd0, 0, 1'b0, 8'd2);
            expect_response(OP_CONNECT, 7, 1, 108);
            check_session(16'h1234);
            request(OP_READ_REGS, 16'h123D, 32'd8, 32'h000C, 16'd4, 0);
            expect_wrong_session(OP_READ_REGS, 8);
            send_request(OP_CONNECT, 16'h1234, 32'd300, 32'd0, 16'd0, 0, 1'b0, 8'd0);
            expect_response(OP_CONNECT, 300, 1, 108);
            send_request(OP_CONNECT, 16'h4321, 32'd400, 32'd0, 16'd0, 0, 1'b0, 8'hFF);
            expect_response(OP_CONNECT, 400, 1, 108);
            check_session(16'h1234);
            request(OP_READ_REGS, 16'h1234, 32'd108, 32'h000C, 16'd4, 0);
            expect_response(OP_READ_REGS, 108, 0, 109);
            check_word(0, 32'h00001234);
        end
    endtask

    // =========================================================================
    // Memory slow and random, a window of requests in flight
    // =========================================================================
    integer window_base;

    task test_window;
        begin
            @(negedge mem_clock) memory_slow = 1'b1;
            request(OP_CONNECT, 16'h0777, 32'd1000, 32'd0, 16'd0, 0);
            expect_response(OP_CONNECT, 1000, 0, 1001);
            window_base = 1001;
            for (i = 0; i < 32; i = i + 1) begin
                fill_host_data(256, i);
                request(OP_WRITE_MEMORY, 16'h0777, window_base + i, 32'h10000 + 256 * i, 16'd256, 256);
            end
            for (i = 0; i < 32; i = i + 1)
                expect_response(OP_WRITE_MEMORY, window_base + i, 0, window_base + i + 1);
            for (i = 0; i < 32; i = i + 1) begin
                fill_host_data(256, i);
                check_memory(32'h10000 + 256 * i, 256);
            end
            window_base = window_base + 32;
            for (i = 0; i < 32; i = i + 1)
                request(OP_READ_MEMORY, 16'h0777, window_base + i, 32'h10000 + 256 * i, 16'd256, 0);
            for (i = 0; i < 32; i = i + 1) begin
                expect_response(OP_READ_MEMORY, window_base + i, 0, window_base + i + 1);
                check_response_memory(32'h10000 + 256 * i, 256);
            end
            window_base = window_base + 32;

            // frames pile up while the memory serves someone else
            if (host_frame_pending) begin
                $display("LINK ERROR: host_frame_pending with an empty buffer");
                errors = errors + 1;
            end
            @(negedge mem_clock) memory_hold = 1'b1;
            for (i = 0; i < 4; i = i + 1) begin
                fill_host_data(1472, 8 * i);
                request(OP_WRITE_MEMORY, 16'h0777, window_base + i, 32'h30000 + 1472 * i, 16'd1472, 1472);
            end
            phy.wait_line_empty;
            #2000000;
            if (!host_frame_pending) begin
                $display("LINK ERROR: host_frame_pending low with %0d words unread",
                         dut.u_core.u_mac.u_rx_buffer.unread_words);
                errors = errors + 1;
            end
            @(negedge mem_clock) memory_hold = 1'b0;
            for (i = 0; i < 4; i = i + 1)
                expect_response(OP_WRITE_MEMORY, window_base + i, 0, window_base + i + 1);
            for (i = 0; i < 4; i = i + 1) begin
                fill_host_data(1472, 8 * i);
                check_memory(32'h30000 + 1472 * i, 1472);
            end
            if (host_frame_pending) begin
                $display("LINK ERROR: host_frame_pending stays high");
                errors = errors + 1;
            end
            @(negedge mem_clock) memory_slow = 1'b0;
        end
    endtask

    // =========================================================================
    // Link lost in the middle of a write
    // =========================================================================
    integer cut_at;
    integer dropped_before;

    task test_link_drop;
        begin
            request(OP_CONNECT, 16'h0101, 32'd200, 32'd0, 16'd0, 0);
            expect_response(OP_CONNECT, 200, 0, 201);
            fill_host_data(1472, 32'h00);
            request(OP_WRITE_MEMORY, 16'h0101, 32'd201, 32'h20000, 16'd1472, 1472);
            expect_response(OP_WRITE_MEMORY, 201, 0, 202);

            // cut a write of new data after 600 bytes
            dropped_before = rx_dropped;
            fill_host_data(1472, 32'h5C);
            cut_at = phy.queue_head + 8 + 600;
            request(OP_WRITE_MEMORY, 16'h0101, 32'd202, 32'h20000, 16'd1472, 1472);
            wait (phy.queue_head >= cut_at);
            phy.drop_link(5000, 3000);
            wait (link_up);
            expect_silence(5000);
            fill_host_data(1472, 32'h00);
            check_memory(32'h20000, 1472);
            if (rx_dropped != dropped_before + 1) begin
                $display("LINK ERROR: RX_DROPPED %0d after a cut frame, %0d prior_word", rx_dropped, dropped_before);
                errors = errors + 1;
            end

            // reconnect and write again
            request(OP_CONNECT, 16'h0102, 32'd300, 32'd0, 16'd0, 0);
            expect_response(OP_CONNECT, 300, 0, 301);
            fill_host_data(1472, 32'h5C);
            request(OP_WRITE_MEMORY, 16'h0102, 32'd301, 32'h20000, 16'd1472, 1472);
            expect_response(OP_WRITE_MEMORY, 301, 0, 302);
            check_memory(32'h20000, 1472);
        end
    endtask

    // =========================================================================
    // Line rate
    // =========================================================================
    integer rate_frames = 200;
    integer busy_cycles = 0;
    integer busy_max    = 0;
    integer busy_now    = 0;
    integer busy_frames = 0;
    integer pending_cycles = 0;
    time    rate_start;
    time    rate_end;
    reg     measuring = 1'b0;

    // cycles from taking a frame to pushing its response
    always @(posedge mem_clock) begin
        if (measuring) begin
            if (dut.u_core.u_host_link.state != 4'd0)
                busy_now = busy_now + 1;
            if (dut.u_core.u_host_link.tx_length_valid) begin
                busy_cycles = busy_cycles + busy_now;
                if (busy_now > busy_max)
                    busy_max = busy_now;
                busy_now    = 0;
                busy_frames = busy_frames + 1;
            end
            if (host_frame_pending)
                pending_cycles = pending_cycles + 1;
        end
    end

    task test_rate;
        begin
            request(OP_CONNECT, 16'h0303, 32'd0, 32'd0, 16'd0, 0);
            expect_response(OP_CONNECT, 0, 0, 1);
            dropped_before = rx_dropped;
            fill_host_data(1472, 32'h21);
            rate_start = $time;
            measuring  = 1'b1;
            for (i = 1; i <= rate_frames; i = i + 1) begin
                host_data[0] = i[7:0];
                host_data[1] = i[15:8];
                request(OP_WRITE_MEMORY, 16'h0303, i, 32'h40000 + 1472 * (i % 64) / 32 * 32, 16'd1472, 1472);
            end
            for (i = 1; i <= rate_frames; i = i + 1)
                expect_response(OP_WRITE_MEMORY, i, 0, i + 1);
            rate_end  = $time;
            measuring = 1'b0;
            if (rx_dropped != dropped_before) begin
                $display("LINK ERROR: %0d frames dropped at line rate", rx_dropped - dropped_before);
                errors = errors + 1;
            end
            // 1472 data bytes take 1526 byte times on the wire with preamble,
            // 30 header bytes, FCS and gap
            $display("line rate: %0d writes of 1472 bytes in %0d ns, %.1f MB/s of data (wire limit %.1f at %0d ppm)",
                     rate_frames, (rate_end - rate_start) / 1000,
                     rate_frames * 1472.0 * 1.0e6 / (rate_end - rate_start),
                     1472.0 / (1526.0 * 8.0e-3) * (1.0 + phy.ppm_offset * 1.0e-6), phy.ppm_offset);
            $display("line rate: engine busy %0d cycles per frame on average, %0d at most, against a frame period of %.0f cycles",
                     busy_cycles / busy_frames, busy_max, 1526.0 * 8.0 / 10.0);
            $display("line rate: host_frame_pending high in %0d of %0d cycles",
                     pending_cycles, (rate_end - rate_start) / 10000);

            // reads back to back fill the transmit side, and none is lost
            for (i = 0; i < 40; i = i + 1)
                request(OP_READ_MEMORY, 16'h0303, rate_frames + 1 + i, 32'h40000 + 32 * i, 16'd1472, 0);
            for (i = 0; i < 40; i = i + 1) begin
                expect_response(OP_READ_MEMORY, rate_frames + 1 + i, 0, rate_frames + 2 + i);
                check_response_memory(32'h40000 + 32 * i, 1472);
            end
        end
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "all";
        if ($value$plusargs("frames=%d", rate_frames)) ;
        phy.ppm_offset = 80;
        phy.drift_ppm  = 100;

        #100000;
        reset      = 1'b0;
        tx_reset   = 1'b0;
        tile_reset = 1'b0;
        // no unknown control output once out of reset
        #1000000;
        if (^{host_req_valid, host_req_write, bus_request, host_frame_pending, link_up, rgmii_tx_ctl,
              rgmii_txd, rgmii_txc, phy_reset_n, tile_reg_request_toggle, tile_reset_request,
              flash_select, flash_start} === 1'bx) begin
            $display("LINK ERROR: unknown control output after reset");
            errors = errors + 1;
        end
        wait (link_up);

        if (test_name == "all" || test_name == "rules") begin
            test_rules;
            $display("rules done at %0t ps, %0d errors", $time, errors);
        end
        if (test_name == "all" || test_name == "window") begin
            test_window;
            $display("window done at %0t ps, %0d errors", $time, errors);
        end
        if (test_name == "all" || test_name == "link") begin
            test_link_drop;
            $display("link done at %0t ps, %0d errors", $time, errors);
        end
        if (test_name == "all" || test_name == "connect") begin
            test_connect;
            $display("connect done at %0t ps, %0d errors", $time, errors);
        end
        if (test_name == "rate") begin
            test_rate;
            $display("rate done at %0t ps, %0d errors", $time, errors);
        end

        errors = errors + phy.tx_errors + memory.errors;
        if (phy_mdc !== 1'b0 || phy_mdio !== 1'bz || phy_reset_n !== 1'b1) begin
            $display("LINK ERROR: PHY management pins %b %b %b", phy_mdc, phy_mdio, phy_reset_n);
            errors = errors + 1;
        end
        $display("tb_net_link %0s: %0d requests, %0d responses, %0d errors",
                 test_name, phy.frames_sent, phy.received_count, errors);
        if (errors == 0)
            $display("PASS tb_net_link %0s", test_name);
        else
            $display("FAIL tb_net_link %0s", test_name);
        $finish;
    end

    initial begin
        #100000000000;
        $display("FAIL tb_net_link: time-out");
        $finish;
    end

endmodule
