// =============================================================================
// lint.vlt  Verilator waivers for the net unit
// =============================================================================
`verilator_config

// Simulation models of vendor cells keep the vendor port names and parameters.
lint_off -file "*tb/models/*"

// Status outputs of the common FIFO cells that the net unit has no use for are
// left open on purpose.
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/*"

// Only the simulation models carry a timescale.
lint_off -rule TIMESCALEMOD
