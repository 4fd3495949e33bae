.. ============================================================================
.. 2026-12-22-held-crossings.rst  Held-data buses bounded on a routed seed
.. ============================================================================

=====================================
Run Record: Held-Data Crossing Bounds
=====================================

1 Summary
=========

Until this run the crossing check bounded only the first stage of each
synchronizer, and the held-data buses behind the register and tile reset
handshakes were not checked. The crossing list now gives each held bus with
its stage count, and the check follows the bus from its flops to every register
that samples it, with a bound of that many periods of the sampling clock
(Specification, section 4). The check also fails on any register-to-register
path between clocks that no entry covers. On seed 1 of the design without
matchers every held bus is within its bound and no unlisted crossing is found.

2 Run
=====

make fpga-full FPGA_VARIANT=no_matchers FPGA_OTHER_SEEDS= synthesized and
routed seed 1 alone from 1b0958c (router2, static placer). The run reported
the routed clocks below. The release summary fails because only one seed was
run.

.. code-block:: text

   Clock seed1                             Target      Fmax   Slack ns  Pass
   eth_tx_clk                              125.00    126.76      0.111   yes
   mem_clk                                 100.00    102.41      0.235   yes
   tile_clk                                 50.00     68.13      5.322   yes
   u_shell.rgmii_rxc                       125.00    190.08      2.739   yes
   hold violations: 0

The new check was then run on that seed's report and routed netlist with the
new list. It bounded 99 synchronizer inputs (worst slack 2.874 ns) and 1,395
held-bus endpoints. The table gives each bus.

.. table:: Held-data buses on seed 1 without matchers (1b0958c)

   ================================  ======  =====  =========  ========  =====  =======  =======
   Bus                               Stages  Flops  Endpoints  Clock     Bound  Worst    Slack
   ================================  ======  =====  =========  ========  =====  =======  =======
   register bus to the tile          2       43     1,359      tile_clk  40 ns  12.334   27.666
   tile read data                    3       32     32         mem_clk   30 ns  6.402    23.598
   tile reset acknowledge            2       2      2          mem_clk   20 ns  1.111    18.889
   tile reset phase                  2       2      2          tile_clk  40 ns  1.325    38.675
   ================================  ======  =====  =========  ========  =====  =======  =======

The register bus reaches far into the tile, because the tile registers arm
and stop the trace in the access cycle. Its worst endpoint is a trace bank
register, 12.334 ns from the write data flops.

3 Findings
==========

The first attempt matched the sampling registers by cell name. Synthesis
names most flops and nets after nearby logic (the tile's read data flops are
named after the shell's read multiplexer, for example), so names could not
identify either end of a bus. Each bus is now named by the source file of the
flops that hold it, which synthesis keeps, and followed through the routed
netlist.

nextpnr does not time the LUT RAM inputs fed by unused pins of the write
slice (address bit 3 of the 8-word ring memories, and the data of an unused
bit). Followed as if every slice input reached every output, the register bus
seemed to reach them. The slice is now followed pin by pin, and the check
fails if a held bus still reaches an input that nextpnr does not time.

An endpoint reached from two clocks is reported once per launching clock,
under the event of the net's first entry. The read data register of the
register bus is such an endpoint, so the check takes its worst arrival from
either clock.

4 Not run
=========

Seeds 2 to 4 and the whole design were not routed with the new check.
