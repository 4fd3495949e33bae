// =============================================================================
// sb_clock_gate.v          Clock gate cell kept opaque for synthesis
// =============================================================================

// The gated-clock conversion in synthesis removes every instance, so the cell
// stays a black box through flatten.
(* blackbox *)
module sb_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);
endmodule
