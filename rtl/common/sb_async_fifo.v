// =============================================================================
// sb_async_fifo.v  Dual-clock FIFO with gray pointers
// =============================================================================
// One reset clears both pointer sets. It is asserted asynchronously in both
// domains and released by each domain's own synchronizer, so the pointers of
// the two sides never disagree about a cleared FIFO.
//
// A clear from one side is a handshake. Both sides stop transferring, the
// owner raises reset from a register and holds it until it has seen both
// *_reset_active outputs high (the far one through a synchronizer), then
// drops it and waits until both are low again. With SRAM storage the FIFO
// holds two words more than its depth.

module sb_async_fifo #(
    parameter WIDTH      = 32,
    parameter DEPTH_LOG2 = 4,
    parameter USE_SRAM   = 0
) (
    input  wire                  reset,

    input  wire                  write_clock,
    input  wire                  write_valid,
    output wire                  write_ready,
    input  wire [WIDTH-1:0]      write_data,
    output wire [DEPTH_LOG2:0]   write_level,
    output wire                  write_reset_active,

    input  wire                  read_clock,
    output wire                  read_valid,
    input  wire                  read_ready,
    output wire [WIDTH-1:0]      read_data,
    output wire [DEPTH_LOG2:0]   read_level,
    output wire                  read_reset_active
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // -------------------------------------------------------------------------
    // Domain resets
    // -------------------------------------------------------------------------
    // The synchronized resets also gate the handshakes, because a port must
    // not accept a transfer while its side is held in reset.
    /* verilator lint_off SYNCASYNCNET */
    wire write_reset;
    wire read_reset;
    /* verilator lint_on SYNCASYNCNET */

    sb_reset_sync u_write_reset (.clock(write_clock), .reset_in(reset), .reset_out(write_reset));
    sb_reset_sync u_read_reset  (.clock(read_clock),  .reset_in(reset), .reset_out(read_reset));

    assign write_reset_active = write_reset;
    assign read_reset_active  = read_reset;

    // -------------------------------------------------------------------------
    // Gray code helpers
    // -------------------------------------------------------------------------
    function [DEPTH_LOG2:0] to_gray;
        input [DEPTH_LOG2:0] binary;
        to_gray = binary ^ (binary >> 1);
    endfunction

    function [DEPTH_LOG2:0] to_binary;
        input [DEPTH_LOG2:0] gray;
        integer i;
        begin
            to_binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
            for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
                to_binary[i] = to_binary[i + 1] ^ gray[i];
        end
    endfunction

    // -------------------------------------------------------------------------
    // Write side
    // -------------------------------------------------------------------------
    reg  [DEPTH_LOG2:0] write_pointer;
    reg  [DEPTH_LOG2:0] write_pointer_gray;
    wire [DEPTH_LOG2:0] read_pointer_gray_synced;
    wire                write_accept = write_valid && write_ready;

    // Registered like the read side's decode, so the level and full flag start
    // from a flop. The write side sees a read one cycle later, never earlier.
    reg  [DEPTH_LOG2:0] read_pointer_seen;

    always @(posedge write_clock or posedge write_reset)
        if (write_reset)
            read_pointer_seen <= {(DEPTH_LOG2+1){1'b0}};
        else
            read_pointer_seen <= to_binary(read_pointer_gray_synced);

    // The full flag is registered from the read pointer already seen, so it
    // can stay set one cycle longer than needed but never clears early.
    reg                 write_full;
    wire [DEPTH_LOG2:0] level_if_idle    = write_pointer - read_pointer_seen;
    wire [DEPTH_LOG2:0] level_if_written = write_pointer + 1'b1 - read_pointer_seen;

    assign write_level = level_if_idle;
    assign write_ready = !write_reset && !write_full;

    always @(posedge write_clock or posedge write_reset) begin
        if (write_reset) begin
            write_pointer      <= {(DEPTH_LOG2+1){1'b0}};
            write_pointer_gray <= {(DEPTH_LOG2+1){1'b0}};
            write_full         <= 1'b0;
        end else begin
            write_full <= write_accept ? level_if_written == DEPTH[DEPTH_LOG2:0]
                                       : level_if_idle    == DEPTH[DEPTH_LOG2:0];
            if (write_accept) begin
                write_pointer      <= write_pointer + 1'b1;
                write_pointer_gray <= to_gray(write_pointer + 1'b1);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Read side pointers
    // -------------------------------------------------------------------------
    wire [DEPTH_LOG2:0] write_pointer_gray_synced;

    // The decode is registered to keep it off the fetch and RAM enable path at
    // 125 MHz. The read side then sees a write one cycle later, never earlier.
    reg  [DEPTH_LOG2:0] write_pointer_seen;

    always @(posedge read_clock or posedge read_reset)
        if (read_reset)
            write_pointer_seen <= {(DEPTH_LOG2+1){1'b0}};
        else
            write_pointer_seen <= to_binary(write_pointer_gray_synced);
    reg  [DEPTH_LOG2:0] fetch_pointer;
    reg  [DEPTH_LOG2:0] fetch_pointer_gray;
    wire                fetch;

    always @(posedge read_clock or posedge read_reset) begin
        if (read_reset) begin
            fetch_pointer      <= {(DEPTH_LOG2+1){1'b0}};
            fetch_pointer_gray <= {(DEPTH_LOG2+1){1'b0}};
        end else if (fetch) begin
            fetch_pointer      <= fetch_pointer + 1'b1;
            fetch_pointer_gray <= to_gray(fetch_pointer + 1'b1);
        end
    end

    // -------------------------------------------------------------------------
    // Pointer crossings
    // -------------------------------------------------------------------------
    sb_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_read_pointer_sync (
        .clock    (write_clock),
        .reset    (write_reset),
        .data_in  (fetch_pointer_gray),
        .data_out (read_pointer_gray_synced)
    );

    sb_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_write_pointer_sync (
        .clock    (read_clock),
        .reset    (read_reset),
        .data_in  (write_pointer_gray),
        .data_out (write_pointer_gray_synced)
    );

    // -------------------------------------------------------------------------
    // Storage
    // -------------------------------------------------------------------------
    generate
        if (USE_SRAM == 0) begin : g_registers
            reg [WIDTH-1:0] storage [0:DEPTH-1];

            always @(posedge write_clock)
                if (write_accept)
                    storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

            assign fetch      = read_valid && read_ready;
            assign read_valid = !read_reset && (write_pointer_seen != fetch_pointer);
            assign read_data  = storage[fetch_pointer[DEPTH_LOG2-1:0]];
            assign read_level = write_pointer_seen - fetch_pointer;

        end else begin : g_sram
            wire [WIDTH-1:0] sram_read_data;

            sb_sram_2c #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_storage (
                .write_clock   (write_clock),
                .write_enable  (write_accept),
                .write_address (write_pointer[DEPTH_LOG2-1:0]),
                .write_data    (write_data),
                .read_clock    (read_clock),
                .read_enable   (fetch),
                .read_address  (fetch_pointer[DEPTH_LOG2-1:0]),
                .read_data     (sram_read_data)
            );

            // Two-entry output buffer restores first-word fall-through
            // behind the registered SRAM read.
            reg [WIDTH-1:0] buffer_data [0:1];
            reg             buffer_head;
            reg [1:0]       buffer_count;
            reg             fetch_pending;

            wire consume  = read_valid && read_ready;
            wire [1:0] in_flight = buffer_count + {1'b0, fetch_pending};

            assign fetch = !read_reset && (write_pointer_seen != fetch_pointer) &&
                           (in_flight < 2'd2 || (in_flight == 2'd2 && consume));

            always @(posedge read_clock or posedge read_reset) begin
                if (read_reset) begin
                    buffer_head   <= 1'b0;
                    buffer_count  <= 2'd0;
                    fetch_pending <= 1'b0;
                end else begin
                    fetch_pending <= fetch;
                    buffer_head   <= buffer_head ^ consume;
                    buffer_count  <= buffer_count - {1'b0, consume} + {1'b0, fetch_pending};
                end
            end

            always @(posedge read_clock)
                if (fetch_pending)
                    buffer_data[buffer_head ^ buffer_count[0]] <= sram_read_data;

            assign read_valid = !read_reset && (buffer_count != 2'd0);
            assign read_data  = buffer_data[buffer_head];
            assign read_level = write_pointer_seen - fetch_pointer + {{(DEPTH_LOG2-1){1'b0}}, in_flight};
        end
    endgenerate

endmodule
