.. ============================================================================
.. known_issues.rst  Missed targets, failing tests, parts not built, weaknesses
.. ============================================================================

=================================
Query Operator Tile: Known Issues
=================================

Every missed target, failing test, part not yet built and known weakness is
listed here with its reason. The README names the commit these entries were
last checked against.

1 Targets not met
=================

K1 Routing and clocks of the full design
----------------------------------------

The design without the matchers routes on all four seeds at 7d4e462 (make
fpga-full FPGA_VARIANT=no_matchers), since its crossbar table and floorplan
were split into two halves, but no seed meets all four clocks. At cb7e871,
four reset synchronizers and eleven flops later, the committed seed and four
others did not finish routing (router2 came down to 9 to 23 overused wires and
climbed again) and seeds 6 and 8 routed, so routing succeeds only at the
margin. eth_tx_clk
meets 125 MHz on every seed (141.06 to 161.08 MHz) and rgmii_rxc on three
(116.78 to 135.34 MHz). tile_clk reaches 48.45 to 52.03 MHz of 50, failing
on three seeds in the trace's queue logic. mem_clk reaches 85.80 to 98.98 MHz
of 100 on the mem_reset tree, the SDRAM controller's command decision (W1) and
the bridge's read return. The whole design with the matchers (84% of the
logic) does not route: router2 levels off at 39,975 overused wires (dc70399),
against 61,000 to 78,000 before the split. See
runs/2026-12-21-full-size-halves.rst.

K2 Crossbar and FIFOs
---------------------

The crossbar with its eight pipes takes 14,797 LUT4 out of context against the
specification's estimate of 3,000 and the 6,000 expected when the sparse
table was chosen (design review R1).
About three quarters of it are the 67-bit multiplexers that the connection
table needs: 36 ports of four sources and 16 destinations of up to eight
feeders. The estimate is not a target, but the size drives K1.

K3 Job queues, dispatcher and registers
---------------------------------------

These take about 8,300 LUT4 (dispatcher 6,810 out of context) against an
estimate of 2,000. The state machine's multiplexers, six range adders, the
per-slot service logic and the placer dominate. A microcoded dispatcher would
be smaller.

2 Tests and checks not run or not passing
=========================================

T1 The routed checks of a release
---------------------------------

Routed Fmax, hold and the crossing bounds exist for all four seeds of the
design without the matchers (K1), and a bitstream was written from the
committed seed by hand, because make fpga-full stops before it when timing
fails. The bitstream has not been loaded on a board. The routed SDRAM and RGMII
I/O delays have not been compared with their budgets. Nothing of the whole
design with the matchers has routed.

T2 Netlist smoke test and four-state run at full size
-----------------------------------------------------

make top-netlist and make top-icarus exist. Their full-size results are given in
the README only where a run is recorded.

3 Weaknesses and limits
=======================

W1. The SDRAM controller's command decision missed mem_clk by 0.10 to 1.42 ns
in the routed full-size design at 7d4e462 (four seeds). The decision is now
split over two cycles, and out of context the controller reaches 172.86 to
183.32 MHz (seeds default, 1 and 2) against 134.44 to 142.53 MHz before. Its
routed full-size figure is not yet measured.

W2. The crossing check bounds synchronizer first stages only. The held-data
bus of sb_handshake_cdc is not listed in fpga/crossings.list; it is stable for
two synchronizer delays before it is sampled.

W3. The SDRAM DQ output enable is held inverted in a tristate register in the
I/O cell of each pin. The controller still raises it one cycle before the first
write beat, so READ_TO_WRITE stays at 13 cycles (with 12 the FPGA could drive
DQ up to 0.46 ns before the part releases it). The routed I/O check of this
structure has not been run. One inverter LUT still feeds all 32 tristate
registers. At 7d4e462 the earlier register and inverter took up to 10.08 ns to
the pads, and the check now allows 9.545 ns into the tristate registers.

W5. The Murphi models check that the end can be reached, not fairness, and do
not check the size of the drain margin (L + 8); a one-cycle drain also passes.

W6. The IDDRX1F simulation model pairs the rising-edge sample with the
following falling-edge sample. That pairing is assumed, not checked against the
primitive's documentation.

W7. A glitch on RXC (a clock stopping mid-pulse) could corrupt the receive
commit state. The PHY model only stops RXC cleanly.

W8. The 24-bit wrap of the matcher's end position is not tested, because it
needs strings of 16 MB.

W9. The model does not predict the tile-cycles field of the status word. It is
checked for equality between runs of one job, not against a cycle model.

W10. RawSocketTransport of the host library has never been run; there is no
board or network here.

W11. The aggregation and multiply-add units are over their per-unit estimates
(1,551 LUT4 against 1,200, and 1,556 against 1,400). Estimates are reported,
not targets.

W12. The pipe, channel and dispatcher SRAM instances are shown free of
collided reads by reasoning and by simulation counts, not by a proof. A
collision message in a simulation log does not fail CI.

W13. The floorplan binds only multipliers and block RAMs (fpga/starboard.floorplan).
The placer places all other logic, and nextpnr's static placer cannot hold
cells to regions (a region constraint stalls its legalizer), so no unit's logic
is kept to an area. The two halves of the tile (spec section 10) are kept
apart only by the connection table and the hard block sites.

W15. scripts/flow/placed_timing.py fits its net delays on an uncongested
design. On a congested device the routed delays will be longer, so its
estimates are upper bounds on Fmax, not predictions.

W17. The four mem_reset synchronizers of the shell (sb_shell, one per group of
mem_clk units) were merged by synthesis into one at cb7e871, so mem_reset was
still a single tree across the device and the worst mem_clk path of one routed
seed (-1.699 ns, cb7e871 seed 6). The flops of every synchronizer (sb_sync) are
now kept. A synthesis of two reset synchronizers of one signal gives four flops
with the keep and two without it. The routed effect is not yet measured.

4 Parts not built
=================

P1. Minimum and maximum in the aggregation units belong to a later release.
The group table reserves their bits.
