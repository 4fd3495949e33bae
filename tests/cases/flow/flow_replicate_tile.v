// =============================================================================
// flow_replicate_tile.v    Registered enable tree for replication tests
// =============================================================================

module flow_replicate_tile (
    input  wire        clock,
    input  wire        reset,
    input  wire        clear,
    input  wire        enable_early,
    input  wire [1:0]  unit_request,
    input  wire [7:0]  data_in,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output wire [35:0] read_data,
    output wire [31:0] observe
);

    // -------------------------------------------------------------------------
    // Enable tree
    // -------------------------------------------------------------------------

    (* keep *) reg       enable_root;
    (* keep *) reg       enable_branch;
    (* keep *) reg       wide_enable;
    (* keep *) reg       memory_enable;
    (* keep *) reg       chain_enable;
    (* keep *) reg [1:0] side_enable;

    always @(posedge clock or posedge reset)
        if (reset) begin
            enable_root   <= 1'b0;
            enable_branch <= 1'b0;
            wide_enable   <= 1'b0;
            memory_enable <= 1'b0;
            chain_enable  <= 1'b0;
        end else begin
            enable_root   <= enable_early;
            enable_branch <= enable_root;
            wide_enable   <= enable_branch;
            memory_enable <= enable_branch;
            chain_enable  <= enable_branch & unit_request[1];
        end

    // Bit 1 leaves reset set, so its copies must take the reset value of
    // their own bit.
    always @(posedge clock or posedge reset)
        if (reset)
            side_enable <= 2'b10;
        else
            side_enable <= {enable_branch, unit_request[0]};

    // -------------------------------------------------------------------------
    // Gates, chain_clock behind wide_clock
    // -------------------------------------------------------------------------

    wire wide_clock;
    wire memory_clock;
    wire side_clock;
    wire chain_clock;
    wire logic_clock;

    sb_clock_gate u_wide_gate (
        .clock       (clock),
        .enable      (wide_enable),
        .test_enable (1'b0),
        .gated_clock (wide_clock)
    );

    sb_clock_gate u_memory_gate (
        .clock       (clock),
        .enable      (memory_enable),
        .test_enable (1'b0),
        .gated_clock (memory_clock)
    );

    sb_clock_gate u_side_gate (
        .clock       (clock),
        .enable      (side_enable[1]),
        .test_enable (1'b0),
        .gated_clock (side_clock)
    );

    sb_clock_gate u_chain_gate (
        .clock       (wide_clock),
        .enable      (chain_enable),
        .test_enable (1'b0),
        .gated_clock (chain_clock)
    );

    sb_clock_gate u_logic_gate (
        .clock       (clock),
        .enable      (enable_branch & side_enable[0]),
        .test_enable (1'b0),
        .gated_clock (logic_clock)
    );

    // -------------------------------------------------------------------------
    // Wide unit, one register wider than the test limit
    // -------------------------------------------------------------------------

    reg [39:0] wide_history;
    reg [7:0]  wide_count;
    reg [7:0]  wide_sum;

    always @(posedge wide_clock or posedge reset)
        if (reset) begin
            wide_history <= 40'd0;
            wide_count   <= 8'd0;
        end else begin
            if (data_in[7])
                wide_history <= {wide_history[31:0], data_in};
            wide_count <= wide_count + 8'd1;
        end

    always @(posedge wide_clock)
        if (clear)
            wide_sum <= 8'd0;
        else if (data_in[0])
            wide_sum <= wide_sum + data_in;

    // -------------------------------------------------------------------------
    // Memory unit
    // -------------------------------------------------------------------------

    reg [15:0] memory_last;

    always @(posedge memory_clock or posedge reset)
        if (reset)
            memory_last <= 16'd0;
        else if (write_enable)
            memory_last <= {memory_last[7:0], data_in};

    sb_sram_1r1w #(.WIDTH(36), .DEPTH(512)) u_buffer (
        .clock         (memory_clock),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    ({wide_count[3:0], data_in, memory_last, data_in}),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // -------------------------------------------------------------------------
    // Side, chained and logic-enabled units
    // -------------------------------------------------------------------------

    reg [23:0] side_shift;
    reg [7:0]  side_count;
    reg [15:0] chain_sum;
    reg [7:0]  logic_count;

    always @(posedge side_clock or posedge reset)
        if (reset) begin
            side_shift <= 24'd0;
            side_count <= 8'd0;
        end else begin
            side_shift <= {side_shift[15:0], data_in ^ wide_count};
            side_count <= side_count + 8'd1;
        end

    always @(posedge chain_clock or posedge reset)
        if (reset)
            chain_sum <= 16'd0;
        else
            chain_sum <= chain_sum + {8'd0, data_in};

    always @(posedge logic_clock or posedge reset)
        if (reset)
            logic_count <= 8'd0;
        else
            logic_count <= logic_count + 8'd1;

    assign observe = {wide_history[39:32] ^ wide_history[31:24] ^ wide_history[23:16],
                      wide_history[15:8] ^ wide_history[7:0] ^ wide_sum,
                      side_shift[23:16] ^ side_shift[15:8] ^ side_shift[7:0] ^ logic_count ^
                      side_count,
                      chain_sum[15:8] ^ chain_sum[7:0] ^ memory_last[15:8]};

endmodule
