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

K1 Clocks of the full design
----------------------------

tile_clk 50 MHz, mem_clk 100 MHz and rgmii_rxc 125 MHz are not met on the
full design. Three attempts with different changes (no wide LUTs; wide LUTs;
no SRAM collision bypass with a kept and replicated enable tree) placed at 93%,
87% and 85% of the logic, and none finished routing in the session. The best
placer estimates are 36.3 MHz for tile_clk (attempt 3, seed 2), 81.8 MHz for
mem_clk (attempt 1) and 112.7 MHz for rgmii_rxc (attempt 3, seed 3). Congestion
from the crossbar's links limits routing; the failing paths are not yet
identified by a routed report. See runs/2026-12-21-full-size.rst.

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

Routed Fmax and hold on four seeds, the crossing bounds on routed nets, the
routed SDRAM and RGMII I/O delays against their budgets, and the bitstream of
the full design have not been produced, because no full-size run has finished
routing (K1). The flow (make fpga-full) runs all of them and has been seen to
work end to end on a small board-level test design.

T2 Netlist smoke test and four-state run at full size
-----------------------------------------------------

make top-netlist and make top-icarus exist. Their full-size results are given in
the README only where a run is recorded.

3 Weaknesses and limits
=======================

W1. The SDRAM controller meets its out-of-context bar with under 1% margin
(134.26 MHz against 133.33 MHz).

W2. The crossing check bounds synchronizer first stages only. The held-data
bus of sb_handshake_cdc is not listed in fpga/crossings.list; it is stable for
two synchronizer delays before it is sampled.

W3. The SDRAM DQ output enable stays in a fabric register, because synthesis
puts an inverter before the tristate input, so READ_TO_WRITE is 13 cycles
instead of 12.

W4. A single ungrouped sum job blocks the Q6 shape from placing. The sparse
table only promises to place every shape on an idle tile; crossbar_table.rst
lists the mixes that place.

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

W13. No floorplan constraint is applied; the placer decides where every unit
goes.

4 Parts not built
=================

P1. Minimum and maximum in the aggregation units belong to a later release.
The group table reserves their bits.
