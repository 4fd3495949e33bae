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

Without the matchers (make fpga-full FPGA_VARIANT=no_matchers) all eight seeds
tried of the committed RTL route (seeds 1 to 4 at 900fc53, 5 to 8 at 73d0863),
and six of them meet every clock with no hold violation. The committed seed 1
misses mem_clk at 97.37 MHz (-0.270 ns) and seed 5 at 97.90 MHz, both on the
register bus path into read_data, from the tile acknowledge synchronizer or
the access address through the shell read multiplexer. The release rule (the
committed seed and one other) is therefore not met. A cycle of its own for
that decode (86d4af6) routed only three of eight seeds, and those missed
mem_clk on the UART console's command logic or tile_clk, so it was reverted.
Routing of this design succeeds only at the margin and turns on small changes,
and mem_clk on every seed needs the console and register bus paths shortened
together.

The whole design with the matchers (71,256 logic cells, 85%) does not route.
Three attempts have missed it: the crossbar table and floorplan in two halves
(dc70399, 39,975 overused wires at router2's best pass), nine floorplan
variants (best 38,714) and the global tile reset with the timing fixes of
900fc53 (37,354 to 38,618 on four seeds). The busiest area is the lower half's
crossbar destination multiplexers, and the design without matchers routes at
a mean wire demand of 52.7 per tile against about 70 with them. Fewer logic
cells in the crossbar and dispatcher (K2, K3) is the lever left. See
runs/2026-12-22-full-size-closure.rst.

K2 Crossbar and FIFOs
---------------------

The crossbar with its eight pipes takes 16,582 logic cells in the routed
design (86d4af6, seed 3) against the specification's estimate of 3,000 and
the 6,000 expected when the sparse table was chosen (design review R1).
About three quarters of it are the 67-bit multiplexers that the connection
table needs: 36 ports of four sources and 16 destinations of up to eight
feeders. The estimate is not a target, but the size drives K1.

K3 Job queues, dispatcher and registers
---------------------------------------

The dispatcher takes 8,417 logic cells in the routed design (86d4af6, seed 3)
and the tile registers and memory arbiter 2,047, against an estimate of 2,000
for both. The state machine's multiplexers, six range adders, the
per-slot service logic and the placer dominate. A microcoded dispatcher would
be smaller.

2 Tests and checks not run or not passing
=========================================

T1 The routed checks of a release
---------------------------------

Routed Fmax, hold, the crossing bounds and the routed I/O check exist for
eight seeds of the design without the matchers (900fc53, 73d0863), and make
fpga-full packed a bitstream from the committed seed. The bitstream has not
been loaded on a board. The release rule fails on the committed seed (K1), and nothing of
the whole design with the matchers has routed.

T2 Netlist smoke test and four-state run at full size
-----------------------------------------------------

make top-netlist passed at e0eb4ba (Q6 case on the synthesized whole design in
Icarus, 815 tile cycles as in RTL) and make top-icarus at c7543f9. The netlist
run takes about 94 minutes, so it is not repeated for every commit. The
netlist of e0eb4ba has the tile reset on general routing, not yet on the
global buffer.

3 Weaknesses and limits
=======================

W1. The SDRAM controller's command decision missed mem_clk by 0.10 to 1.42 ns
in the routed full-size design at 7d4e462 (four seeds). The decision is now
split over two cycles, and out of context the controller reaches 172.86 to
183.32 MHz (seeds default, 1 and 2) against 134.44 to 142.53 MHz before. At
900fc53 and 73d0863 mem_clk is met on six of eight routed seeds, and the other
two fail on the register bus, not the controller.

W2. The crossing check bounds synchronizer first stages only. The held-data
bus of sb_handshake_cdc is not listed in fpga/crossings.list; it is stable for
two synchronizer delays before it is sampled.

W3. The SDRAM DQ output enable is held inverted in a tristate register in the
I/O cell of each pin. The controller still raises it one cycle before the first
write beat, so READ_TO_WRITE stays at 13 cycles (with 12 the FPGA could drive
DQ up to 0.46 ns before the part releases it). At 900fc53 one inverter LUT fed
all 32 tristate registers, and that input took 8.42 to 9.24 ns against the
9.54 ns the check allows, so seed 2 left only 0.30 ns. The release is now held
in four kept registers, one per byte lane, with no LUT before the tristate
registers. No routed run of this structure has been made yet.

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
with the keep and two without it, and at 900fc53 mem_reset is not the worst
mem_clk path of any seed.

W18. The comparison that put the tile reset on a global network rests on one
netlist (e0eb4ba) and four seeds with and without the buffer (three routed
against one). nextpnr models the global network without delay, so the reset's
release skew across the tile is not measured.

4 Parts not built
=================

P1. Minimum and maximum in the aggregation units belong to a later release.
The group table reserves their bits.
