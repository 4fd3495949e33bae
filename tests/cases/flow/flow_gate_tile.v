// =============================================================================
// flow_gate_tile.v         Gated units and an SRAM for conversion tests
// =============================================================================

module flow_gate_tile (
    input  wire        clock,
    input  wire        reset,
    input  wire        clear,
    input  wire        scan_mode,
    input  wire        stall_enable,
    input  wire [1:0]  unit_enable,
    input  wire [7:0]  data_in,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output wire [35:0] read_data,
    output wire [31:0] observe
);

    wire stall_clock;
    wire shift_clock;
    wire side_clock;

    // -------------------------------------------------------------------------
    // Gates, shift_clock chained behind stall_clock
    // -------------------------------------------------------------------------

    sb_clock_gate u_stall_gate (
        .clock       (clock),
        .enable      (stall_enable),
        .test_enable (scan_mode),
        .gated_clock (stall_clock)
    );

    sb_clock_gate u_shift_gate (
        .clock       (stall_clock),
        .enable      (unit_enable[0]),
        .test_enable (1'b0),
        .gated_clock (shift_clock)
    );

    sb_clock_gate u_side_gate (
        .clock       (clock),
        .enable      (unit_enable[1]),
        .test_enable (1'b0),
        .gated_clock (side_clock)
    );

    // -------------------------------------------------------------------------
    // Stall domain
    // -------------------------------------------------------------------------

    reg [7:0] cycle_count;

    always @(posedge stall_clock or posedge reset)
        if (reset)
            cycle_count <= 8'd0;
        else
            cycle_count <= cycle_count + 8'd1;

    // -------------------------------------------------------------------------
    // Shift unit and its SRAM
    // -------------------------------------------------------------------------

    reg [23:0] shift_data;
    reg [3:0]  shift_count;

    always @(posedge shift_clock)
        if (data_in[7])
            shift_data <= {shift_data[15:0], data_in};

    always @(posedge shift_clock)
        if (clear)
            shift_count <= 4'd0;
        else
            shift_count <= shift_count + 4'd1;

    sb_sram_1r1w #(.WIDTH(36), .DEPTH(512)) u_buffer (
        .clock         (shift_clock),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    ({shift_data[11:0], data_in, cycle_count, data_in}),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // -------------------------------------------------------------------------
    // Side unit, sync reset over enable
    // -------------------------------------------------------------------------

    reg [7:0] side_sum;
    reg [7:0] side_last;

    always @(posedge side_clock) begin
        if (clear)
            side_sum <= 8'd0;
        else if (data_in[0])
            side_sum <= side_sum + data_in;
        side_last <= data_in;
    end

    // -------------------------------------------------------------------------
    // Ungated register
    // -------------------------------------------------------------------------

    reg [7:0] free_count;

    always @(posedge clock or posedge reset)
        if (reset)
            free_count <= 8'd0;
        else
            free_count <= free_count + 8'd1;

    assign observe = {cycle_count ^ free_count, shift_data[7:0] ^ side_last,
                      side_sum, shift_count, shift_data[23:20] ^ shift_data[19:16]};

endmodule
