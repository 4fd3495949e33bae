// =============================================================================
// sb_sdram_phy.v  SDRAM pad registers and clock output
// =============================================================================

module sb_sdram_phy (
    input  wire        clock,

    input  wire [3:0]  command,
    input  wire [1:0]  bank,
    input  wire [12:0] address,
    input  wire [31:0] dq_out,
    input  wire [3:0]  dqm,
    input  wire [3:0]  dq_release,
    output wire [31:0] dq_in,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    // -------------------------------------------------------------------------
    // Clock output
    // -------------------------------------------------------------------------
    // The SDRAM clock is the inverted mem_clk, so it rises in the middle of
    // the cycle. On the device this is a DDR output register with D0 = 0 and
    // D1 = 1.
    sb_oddr u_clock_out (
        .clock (clock),
        .data0 (1'b0),
        .data1 (1'b1),
        .q     (sdram_clk)
    );

    // -------------------------------------------------------------------------
    // Command, address and mask
    // -------------------------------------------------------------------------
    // The I/O registers clear to zero at configuration. The SDRAM clock does
    // not run until mem_clk does, and the first edge loads a NOP, so the
    // part never sees the cleared value.
    wire [23:0] control_out;

    sb_output_register #(.WIDTH(24)) u_control_out (
        .clock  (clock),
        .reset  (1'b0),
        .enable (1'b1),
        .d      ({1'b1, command, bank, address, dqm}),
        .q      (control_out)
    );

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
            sdram_ba, sdram_a, sdram_dqm} = control_out;

    // -------------------------------------------------------------------------
    // Data
    // -------------------------------------------------------------------------
    // nextpnr puts an input and an output flip-flop of one pin in its I/O
    // cell only when the output side is a DDR cell, so each write data bit
    // leaves through a DDR output with both halves equal.
    wire [31:0] dq_out_register;
    wire [31:0] dq_release_register;
    wire [31:0] dq_in_register;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_dq_out
            sb_oddr u_data_out (
                .clock (clock),
                .data0 (dq_out[bit_index]),
                .data1 (dq_out[bit_index]),
                .q     (dq_out_register[bit_index])
            );
        end
    endgenerate

    // The controller sits far from the DQ pins, so its release passes one
    // fabric register that the placer can put by them, and the route across
    // the device gets a cycle of its own. The controller forms the release
    // a cycle early to make up for it.
    reg [3:0] dq_release_pins;

    always @(posedge clock)
        dq_release_pins <= dq_release;

    // Each pin has its own register holding the release (1 for high
    // impedance), loaded from its byte lane's bit, so it drives T with no
    // inverter and is placed in the I/O cell. Both stages clear to 0 at
    // configuration, so DQ is driven low until the second mem_clk edge. The
    // SDRAM drives DQ only after a READ, so the two never contend.
    sb_output_register #(.WIDTH(32)) u_dq_release (
        .clock  (clock),
        .reset  (1'b0),
        .enable (1'b1),
        .d      ({{8{dq_release_pins[3]}}, {8{dq_release_pins[2]}},
                  {8{dq_release_pins[1]}}, {8{dq_release_pins[0]}}}),
        .q      (dq_release_register)
    );

    sb_input_register #(.WIDTH(32)) u_dq_in (
        .clock  (clock),
        .reset  (1'b0),
        .enable (1'b1),
        .d      (sdram_dq),
        .q      (dq_in_register)
    );

    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_dq
            assign sdram_dq[bit_index] = dq_release_register[bit_index] ? 1'bz : dq_out_register[bit_index];
        end
    endgenerate

    assign dq_in = dq_in_register;

endmodule
