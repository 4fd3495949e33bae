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

K1 Routing and clocks of the whole design
-----------------------------------------

The whole design with the matchers does not route, so no clock, hold,
crossing or I/O figure and no bitstream exist for it. Nine runs have missed
this target. Three were made on the earlier design (best 37,354 overused
wires). The rebuild of the crossbar and dispatcher (4977cf8) packed the design
into 56,566 logic cells against 71,256 and reached 5,095, and spreading the
pipes along their rows (df978f9) reached 6,454. 2dee937 moved the matchers'
follow rows from 1,024 flip-flops and a 32 x 32 AND-OR per matcher into eight
16 x 32 LUT RAM register files, which took the best overuse to 1,457 on four
seeds (56,878 logic cells, 68%). The release checks at d378a0e, whose tile is
that of 2dee937 with the dispatcher hazards fixed, reached 2,297 to 3,142
(56,673 logic cells), so the figure moves with small changes elsewhere. An
interleaved floorplan, chosen by a wire-demand model of the connection table,
did worse (1,716 to 2,140), and so did synthesis without wide LUTs, which
spreads the destination multiplexers over plain LUT4s (3,321 to 3,525 at the
RTL of d378a0e). Every seed climbs again after 18 to 30 passes.

The remaining congestion sits in two areas, one per half, at columns 24 to 63
of block RAM rows 22 and 70. The logic density there is that of the rest of
the device, 55 to 70%, but the area holds the crossbar's destination logic:
the pipe and write-channel multiplexers of every destination of a half lie
within a few columns of each other, pulled toward their sources and toward
the channels packed at the left end of the row
(runs/2026-12-22-matcher-register-files.rst). The design without the
matchers, 45,150 logic cells, routes with the same floorplan and meets every
clock, hold, the crossing bounds and the I/O check on all four seeds at
d378a0e, with mem_clk at 106.47 to 114.19 MHz, since 9c28e6d registered the
three shell paths that missed it (runs/2026-12-22-no-matchers-closure.rst,
runs/2026-12-22-release-checks.rst).
The whole design's routed timing, including mem_clk on the committed seed, is
therefore not known.

K2 Crossbar and FIFOs
---------------------

The crossbar with its pipes takes 5,928 logic cells in the routed netlist of
the design without matchers (e991bb1 seed 1, attributed by source and
connectivity), within the design goal of about 7,000 and above the
specification's estimate of 3,000 (7,623 LUT4 out of context). The 36
two-word ports take about a third of it, the 2:1 port multiplexers and the
destinations' AND-OR terms most of the rest.

K3 Job queues, dispatcher and registers
---------------------------------------

The rebuilt dispatcher, tile registers and tile memory arbiter are 5,487 LUT4
out of context (dispatcher 3,908, registers 843, arbiter 736), against the
design goal of about 4,000 logic cells and the specification's estimate of
2,000; the routed design before the rebuild had 10,464. No routed figure
exists yet (K1). What remains is
spread thin: the status, result and record data path, the placer, the
per-slot failure logic, the range adder and the configuration word
multiplexer. A microcoded sequencer was not tried. The 10,224 logic cells
that the routed netlist without matchers (df978f9 seed 1) gave this row came
from attributing cells by name, which after flatten gives it LUTs that abc9
named after dispatcher nets. By source file and connectivity the synthesized
whole design at 2dee937 has 5,187 logic cells in this row, and a synthesis
with one module per unit has 5,440 (4,636 LUT4). The routed netlist without matchers
(e991bb1 seed 1) has 4,954 in this row by the same method, against the goal
of about 4,000. The placement legend still attributes cells by name.

2 Tests and checks not run or not passing
=========================================

T1 The routed checks of a release
---------------------------------

Routed Fmax, hold, the crossing bounds with the held-data buses and the
routed I/O check pass on all four seeds of the design without matchers
(e991bb1), and none of them exist for the whole design, which does not route
(K1). No bitstream of the whole design exists, and none has been loaded on a
board.

T2 Host write rate at the top level
-----------------------------------

make top-rate carries the tile's multiply-add at 186.05 MB/s against its bar
of 150 MB/s, but the host's write data at 115.18 MB/s against 118 MB/s, with
2 frames dropped by the board and 128 retransmitted. The arbiter now serves a
host frame through the gaps between its bursts (105.94 MB/s and 9 drops
before). From 1 to 17 ms the host keeps the line's 120.58 MB/s in every
millisecond. Between 17 and 18 ms both ports slow down together, the tile to
about 170 MB/s and the host to about 109 MB/s, in every arbiter variant run,
strict host priority included, so the board falls a receive buffer behind and
drops frames. Sampled every 50 us, the two ports together carry about 10%
less in that time with no stall and no change in refresh, and the host keeps
its share instead of taking more. The likely causes, bank and row conflicts
between the host's and the tile's addresses and the host link engine's wait
for write_done between frames, were not checked
(runs/2026-12-22-top-rate.rst).

3 Weaknesses and limits
=======================

W1. The SDRAM controller's command decision missed mem_clk by 0.10 to 1.42 ns
in the routed full-size design at 7d4e462 (four seeds). The decision is now
split over two cycles, and out of context the controller reaches 172.86 to
183.32 MHz (seeds default, 1 and 2) against 134.44 to 142.53 MHz before. At
900fc53 and 73d0863 mem_clk is met on six of eight routed seeds, and the other
two fail on the register bus, not the controller.

W2. The held-data buses are bounded (Specification, section 4) in the routed
design without matchers only, 1,427 held-bus endpoints per seed at e991bb1
with a worst slack of 2.725 ns on all four seeds, and no unlisted crossing is
found. nextpnr reports an endpoint reached from two clocks
once per clock without naming the launching one, so the check takes its worst
arrival from either, which can only be pessimistic. It does not time the LUT
RAM inputs fed by unused pins of the write slice, so the check fails if a held
bus reaches one.

W3. The SDRAM DQ output enable is held inverted in a tristate register in the
I/O cell of each pin. The controller still raises it one cycle before the first
write beat, so READ_TO_WRITE stays at 13 cycles (with 12 the FPGA could drive
DQ up to 0.46 ns before the part releases it). At 900fc53 one inverter LUT fed
all 32 tristate registers, and that input took 8.42 to 9.24 ns against the
9.54 ns the check allows, so seed 2 left only 0.30 ns. The release is now held
in four kept registers, one per byte lane, with no LUT before the tristate
registers. In the routed design without matchers (e991bb1, four seeds) the
enable input takes 3.365 to 4.526 ns against 9.54 ns.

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

W12. Every SRAM instance is shown free of collided reads by a reason in spec
section 7.9 and by simulation, not by a proof. Every testbench now fails on a
collision report, so a collision that a test reaches is caught.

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

W19. The placement search checks one engine per cycle: up to 508 cycles for
a legal graph on an idle tile and 828 for a job that does not place on a busy
one, repeated after each free while the oldest job waits.

W20. Poll reads wait while an end is pending or served, so a poll round can
start late by one end service, at most the read-out of a grouped result.

W21. The matchers' pattern copy takes 296 cycles per matcher inside the start
sequencer, so a job with matchers starts about that much later per matcher
than one without.

W22. A loss of lock of the Ethernet PLL alone resets the transmit domain and
the tile at once (eth_tx_reset drives the tile's power reset), without the
drain sequence of a tile reset, and the transmit FIFOs keep the rest of a
half-sent frame. The board must then be reset from reset_n
(Specification, section 3). No test covers it.

W23. A matcher started within 160 cycles of its last follow-row write waits
for the follow table build before it takes input (Specification, section
7.2). The start sequencer writes the rows 256 cycles before the start, so a
job never waits, but the tile-cycle count of a job started any other way
would include the wait.

4 Parts not built
=================

P1. Minimum and maximum in the aggregation units belong to a later release.
The group table reserves their bits.
