// =============================================================================
// lint_top.vlt  Lint waivers for the whole design under starboard_top
// =============================================================================
`verilator_config

// Status outputs of the async FIFOs that the MAC does not need are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/net/*"

// The shell reports the tile reset state through SHELL_STATUS, not these
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/sb_shell.v" -match "*tile_reset_done*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/sb_shell.v" -match "*tile_enable*"

// Primitive models carry the vendor's module names and parameters
lint_off -rule DECLFILENAME -file "*tb/models/*"
lint_off -rule UNUSEDSIGNAL -file "*tb/models/*"
lint_off -rule UNUSEDPARAM -file "*tb/models/*"
lint_off -rule PROCASSINIT -file "*tb/models/*"
