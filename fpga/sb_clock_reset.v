// =============================================================================
// sb_clock_reset.v         Board PLLs and per-domain reset release
// =============================================================================

module sb_clock_reset (
    input  wire clk25,
    input  wire reset_n,
    output wire tile_clk,
    output wire mem_clk,
    output wire eth_tx_clk,
    output wire eth_tx_clk90,
    output wire sys_locked,
    output wire eth_locked,
    output wire mem_reset,
    output wire tile_power_reset,
    output wire eth_tx_reset
);

    // Unused PLL outputs are left open on purpose.
    /* verilator lint_off PINCONNECTEMPTY */

    // -------------------------------------------------------------------------
    // PLL_SYS, VCO 600 MHz
    // -------------------------------------------------------------------------

    // CPHASE is DIV - 1 for a zero phase output.
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "100" *)
    (* FREQUENCY_PIN_CLKOS = "50" *)
    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (4),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (6),
        .CLKOP_CPHASE     (5),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (12),
        .CLKOS_CPHASE     (11),
        .CLKOS_FPHASE     (0)
    ) u_pll_sys (
        .CLKI         (clk25),
        .CLKFB        (mem_clk),
        .CLKOP        (mem_clk),
        .CLKOS        (tile_clk),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (sys_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0)
    );

    // -------------------------------------------------------------------------
    // PLL_ETH, VCO 625 MHz
    // -------------------------------------------------------------------------

    // CLKOS lags CLKOP by 1.25 VCO periods (CPHASE 4 + 1, FPHASE 2 eighths), which
    // is 2.0 ns or 90 degrees at 125 MHz.
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (5),
        .CLKOP_CPHASE     (4),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (5),
        .CLKOS_CPHASE     (5),
        .CLKOS_FPHASE     (2)
    ) u_pll_eth (
        .CLKI         (clk25),
        .CLKFB        (eth_tx_clk),
        .CLKOP        (eth_tx_clk),
        .CLKOS        (eth_tx_clk90),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (eth_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // -------------------------------------------------------------------------
    // Reset release, mem first, then eth transmit and tile
    // -------------------------------------------------------------------------

    wire board_reset = !reset_n;

    sb_reset_sync u_mem_reset (
        .clock     (mem_clk),
        .reset_in  (board_reset || !sys_locked),
        .reset_out (mem_reset)
    );

    // A loss of PLL_ETH lock alone resets only the transmit domain. The tile
    // follows PLL_SYS and the pin, so a running job never sees it.
    sb_reset_sync u_eth_tx_reset (
        .clock     (eth_tx_clk),
        .reset_in  (mem_reset || !eth_locked),
        .reset_out (eth_tx_reset)
    );

    sb_reset_sync u_tile_reset (
        .clock     (tile_clk),
        .reset_in  (mem_reset),
        .reset_out (tile_power_reset)
    );

endmodule
