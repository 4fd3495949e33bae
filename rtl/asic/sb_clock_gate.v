// =============================================================================
// sb_clock_gate.v          Latch-based integrated clock gate
// =============================================================================

module sb_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    reg enable_latched;

    // Transparent while clock is low, so the enable is frozen for the high phase
    // and gated_clock cannot glitch.
    /* verilator lint_off LATCH */
    always @(clock or enable or test_enable)
        if (!clock)
            enable_latched = enable | test_enable;
    /* verilator lint_on LATCH */

    // Kept as a plain AND after the latch. Flops on gated_clock then fire in the
    // same time step as flops on clock and sample the same pre-edge values.
    assign gated_clock = clock & enable_latched;

endmodule
