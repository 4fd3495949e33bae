// =============================================================================
// sb_net_rx_buffer.v  Receive frame buffer with commit after FCS check
// =============================================================================
// The write pointer never leaves eth_rx_clk. The mem side learns of a frame
// only through the frame-length FIFO, whose gray pointers step by one per
// frame, so a dropped frame is undone by reloading the write pointer from the
// committed pointer without any pointer crossing.

module sb_net_rx_buffer #(
    parameter DEPTH_LOG2      = 12,
    parameter QUEUE_LOG2      = 5,
    parameter WATERMARK_WORDS = 378
) (
    // receive side (eth_rx_clk)
    input  wire                  rx_clock,
    input  wire                  rx_power_reset,
    input  wire                  receive_reset,
    input  wire                  word_valid,
    input  wire [31:0]           word_data,
    input  wire                  frame_start,
    input  wire                  frame_end,
    input  wire                  frame_good,
    input  wire                  frame_counted,
    input  wire [10:0]           frame_bytes,

    // mem side (mem_clk)
    input  wire                  clock,
    input  wire                  reset,
    output wire                  frame_valid,
    output wire [10:0]           frame_bytes_out,
    input  wire                  frame_pop,
    input  wire                  word_read,
    output wire [31:0]           word_read_data,
    output reg                   host_frame_pending,
    output reg  [31:0]           rx_frames,
    output reg  [31:0]           rx_dropped
);

    localparam DEPTH       = 1 << DEPTH_LOG2;
    localparam QUEUE_DEPTH = 1 << QUEUE_LOG2;

    function [DEPTH_LOG2:0] to_gray;
        input [DEPTH_LOG2:0] binary;
        to_gray = binary ^ (binary >> 1);
    endfunction

    // Each bit is the parity of the Gray bits above it, written as its own
    // reduction so that synthesis builds a tree and not a ripple chain, which
    // was twelve LUTs deep in the routed design.
    function [DEPTH_LOG2:0] to_binary;
        input [DEPTH_LOG2:0] gray;
        integer i;
        for (i = 0; i <= DEPTH_LOG2; i = i + 1)
            to_binary[i] = ^(gray >> i);
    endfunction

    // =========================================================================
    // Receive side
    // =========================================================================
    reg  [DEPTH_LOG2:0] read_pointer;
    reg  [DEPTH_LOG2:0] read_pointer_gray;
    reg  [DEPTH_LOG2:0] write_pointer;
    reg  [DEPTH_LOG2:0] committed_pointer;
    reg                 overflow;
    reg                 frame_open;
    reg  [3:0]          drop_count;
    reg  [3:0]          drop_count_gray;
    wire [DEPTH_LOG2:0] read_pointer_gray_synced;
    reg  [DEPTH_LOG2:0] read_pointer_seen;
    reg                 has_room;
    wire [DEPTH_LOG2:0] level = write_pointer - read_pointer_seen;
    wire                store = word_valid && has_room && !overflow && !receive_reset;
    wire                length_ready;
    wire                commit = frame_end && frame_good && !overflow && length_ready && !receive_reset;
    wire                drop   = receive_reset ? frame_open : (frame_end && !commit && frame_counted);

    sb_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_read_pointer_sync (
        .clock    (rx_clock),
        .reset    (rx_power_reset),
        .data_in  (read_pointer_gray),
        .data_out (read_pointer_gray_synced)
    );

    // Room is judged two cycles late with four words in hand, which covers
    // the one word that can arrive every four cycles. The synchronized
    // pointer is registered once more before its decode, so the decode does
    // not start at a synchronizer flop placed by the other clock's logic. An
    // older read pointer only understates the room.
    reg  [DEPTH_LOG2:0] read_pointer_gray_held;

    always @(posedge rx_clock or posedge rx_power_reset) begin
        if (rx_power_reset) begin
            read_pointer_gray_held <= {(DEPTH_LOG2+1){1'b0}};
            read_pointer_seen      <= {(DEPTH_LOG2+1){1'b0}};
            has_room               <= 1'b0;
        end else begin
            read_pointer_gray_held <= read_pointer_gray_synced;
            read_pointer_seen      <= to_binary(read_pointer_gray_held);
            has_room               <= level < DEPTH - 4;
        end
    end

    // The committed pointer and drop count are cleared only with the whole
    // buffer. A receive reset drops the open frame and nothing else.
    always @(posedge rx_clock or posedge rx_power_reset) begin
        if (rx_power_reset) begin
            write_pointer     <= {(DEPTH_LOG2+1){1'b0}};
            committed_pointer <= {(DEPTH_LOG2+1){1'b0}};
            overflow          <= 1'b0;
            frame_open        <= 1'b0;
            drop_count        <= 4'd0;
            drop_count_gray   <= 4'd0;
        end else begin
            if (receive_reset || (frame_end && !commit))
                write_pointer <= committed_pointer;
            else if (store)
                write_pointer <= write_pointer + 1'b1;

            if (commit)
                committed_pointer <= write_pointer;

            if (receive_reset || frame_start || frame_end)
                overflow <= 1'b0;
            else if (word_valid && !has_room)
                overflow <= 1'b1;

            if (receive_reset || frame_end)
                frame_open <= 1'b0;
            else if (frame_start)
                frame_open <= 1'b1;

            if (drop) begin
                drop_count      <= drop_count + 1'b1;
                drop_count_gray <= (drop_count + 1'b1) ^ ((drop_count + 1'b1) >> 1);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Storage
    // -------------------------------------------------------------------------
    sb_sram_2c #(.WIDTH(32), .DEPTH(DEPTH)) u_storage (
        .write_clock   (rx_clock),
        .write_enable  (store),
        .write_address (write_pointer[DEPTH_LOG2-1:0]),
        .write_data    (word_data),
        .read_clock    (clock),
        .read_enable   (word_read),
        .read_address  (read_pointer[DEPTH_LOG2-1:0]),
        .read_data     (word_read_data)
    );

    // -------------------------------------------------------------------------
    // Frame lengths
    // -------------------------------------------------------------------------
    wire        length_valid;
    wire [10:0] length_data;
    wire        length_take;

    sb_async_fifo #(.WIDTH(11), .DEPTH_LOG2(2)) u_lengths (
        .reset              (reset),
        .write_clock        (rx_clock),
        .write_valid        (commit),
        .write_ready        (length_ready),
        .write_data         (frame_bytes),
        .write_level        (),
        .write_reset_active (),
        .read_clock         (clock),
        .read_valid         (length_valid),
        .read_ready         (length_take),
        .read_data          (length_data),
        .read_level         (),
        .read_reset_active  ()
    );

    // =========================================================================
    // Mem side
    // =========================================================================
    // Lengths move at once into a local queue, so the words of every
    // committed frame are known here for the watermark.
    reg [10:0]          queue_memory [0:QUEUE_DEPTH-1];
    reg [QUEUE_LOG2:0]  queue_write;
    reg [QUEUE_LOG2:0]  queue_read;
    reg [DEPTH_LOG2:0]  committed_words;
    wire [QUEUE_LOG2:0] queue_level = queue_write - queue_read;
    wire [8:0]          length_words = length_data[10:2] + {8'd0, |length_data[1:0]} + 9'd1;

    assign length_take     = length_valid && (queue_level != QUEUE_DEPTH[QUEUE_LOG2:0]);
    assign frame_valid     = queue_level != {(QUEUE_LOG2+1){1'b0}};
    assign frame_bytes_out = queue_memory[queue_read[QUEUE_LOG2-1:0]];

    always @(posedge clock)
        if (length_take)
            queue_memory[queue_write[QUEUE_LOG2-1:0]] <= length_data;

    // The watermark count takes each length a cycle later, which keeps the
    // length FIFO's output off the adder. The watermark flag is registered too.
    reg        length_added;
    reg  [8:0] added_words;

    always @(posedge clock or posedge reset)
        if (reset) begin
            length_added <= 1'b0;
            added_words  <= 9'd0;
        end else begin
            length_added <= length_take;
            added_words  <= length_words;
        end

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            queue_write       <= {(QUEUE_LOG2+1){1'b0}};
            queue_read        <= {(QUEUE_LOG2+1){1'b0}};
            committed_words   <= {(DEPTH_LOG2+1){1'b0}};
            read_pointer      <= {(DEPTH_LOG2+1){1'b0}};
            read_pointer_gray <= {(DEPTH_LOG2+1){1'b0}};
            rx_frames         <= 32'd0;
        end else begin
            if (length_take) begin
                queue_write <= queue_write + 1'b1;
                rx_frames   <= rx_frames + 1'b1;
            end
            if (length_added)
                committed_words <= committed_words + {{(DEPTH_LOG2-8){1'b0}}, added_words};
            if (frame_pop && frame_valid)
                queue_read <= queue_read + 1'b1;
            if (word_read) begin
                read_pointer      <= read_pointer + 1'b1;
                read_pointer_gray <= to_gray(read_pointer + 1'b1);
            end
        end
    end

    wire [DEPTH_LOG2:0] unread_words = committed_words - read_pointer;

    always @(posedge clock or posedge reset)
        if (reset)
            host_frame_pending <= 1'b0;
        else
            host_frame_pending <= unread_words > WATERMARK_WORDS;

    // -------------------------------------------------------------------------
    // Drop count
    // -------------------------------------------------------------------------
    wire [3:0] drop_gray_synced;
    reg  [3:0] drop_seen;
    wire [3:0] drop_now = drop_gray_synced ^ (drop_gray_synced >> 1) ^
                          (drop_gray_synced >> 2) ^ (drop_gray_synced >> 3);

    sb_sync #(.WIDTH(4)) u_drop_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (drop_count_gray),
        .data_out (drop_gray_synced)
    );

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            drop_seen  <= 4'd0;
            rx_dropped <= 32'd0;
        end else begin
            drop_seen  <= drop_now;
            rx_dropped <= rx_dropped + {28'd0, drop_now - drop_seen};
        end
    end

endmodule
