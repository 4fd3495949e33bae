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

The whole design with the matchers does not route. With the crossbar and the
dispatcher rebuilt it packs into 56,566 logic cells (67%, 4977cf8), against
71,256 (85%) before, and router2's overuse fell from a best of 37,354 to
5,095. Two runs of the rebuilt design were made. The first, a snapshot of the
rebuilt RTL taken while the dispatcher was still being debugged, reached
6,856 to 8,133 overused wires on four seeds and then climbed. Its congestion
map put the densest routing where matchers 4 to 7 sat side by side at the end
of block RAM row 70 and by the speed bridge and matcher 0 on row 46; by net,
matcher logic, the channels' write data and the pattern load bus led. The
second (4977cf8) spread the matchers along rows 46 and 82 and registered the
pattern load per half. It reached 5,095 to 5,680 on four seeds, after 16 to 27
passes, and then climbed again. Together with the three attempts on the
earlier design (best 37,354) this target has been missed by five runs. The
matchers' own logic, a 32 x 32 state network per matcher, is the densest
routing left, and the channels' write data to the tile memory arbiter the
widest bus. See runs/2026-12-22-rebuild.rst.

The rebuilt design without the matchers (45,145 logic cells, 53%, 4977cf8)
does not route either: four seeds reached 266 to 529 overused wires after 59
to 77 passes and then climbed. The earlier design without matchers, larger at
57,299 cells, routed on all eight seeds tried, with six meeting every clock
(900fc53, 73d0863). The rebuilt design's congestion is therefore local, not a
matter of fill. A heat map of seed 1 without the matchers put almost all of
it at the four pipes packed into columns 40 to 55 of each half, and df978f9
spreads them along their rows. With that floorplan the design without
matchers routes on all four seeds, with tile_clk, the Ethernet clocks, hold,
the crossing bounds and the I/O check met on each, and mem_clk missed at
88.90 to 94.43 MHz in the host link's prefetch fill level. d697105 keeps that
level in a register. Its four seeds reach 86.16 to 99.29 MHz on mem_clk,
limited by routing across the shell from the SDRAM controller through the
arbiter, bridge and host request slice, by the SDRAM reset's LUT tree into the
host link, and by a host link clock enable. 9c28e6d registers all three (a
register slice at the arbiter's host port, a kept reset register per shell
unit, a registered burst request in the host link). It has been run out of
context and in simulation only, so its routed mem_clk is not known.
The whole design with the same floorplan stood at 6,454 overused wires or
more after 16 to 19 passes, so the spread does not carry it, and with the
three attempts on the earlier design this target has been missed by six runs
(runs/2026-12-22-pipe-spread.rst). Until a seed routes,
routed timing, hold, the crossing bounds and the routed I/O check are unknown
for the rebuilt RTL, and so is whether the shortened register bus and console
paths (afbc1a7) close mem_clk on the committed seed. At 900fc53 the committed
seed missed mem_clk at 97.37 MHz on the register bus path.

K2 Crossbar and FIFOs
---------------------

The crossbar with its pipes takes 7,176 logic cells in the routed netlist of
the design without matchers (df978f9 seed 1), within the design goal of about
7,000 and above the specification's estimate of 3,000 (7,623 LUT4 out of
context). The 36 two-word ports take about a third of it, the 2:1 port
multiplexers and the destinations' AND-OR terms most of the rest.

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
with one module per unit has 5,440 (4,636 LUT4). The placement legend, 9,874
cells for the dispatcher alone, still goes by name.

2 Tests and checks not run or not passing
=========================================

T1 The routed checks of a release
---------------------------------

Routed Fmax, hold, the crossing bounds and the routed I/O check of the
rebuilt RTL exist only for the design without matchers (df978f9, four seeds),
where mem_clk fails on every seed (K1). The whole design has not routed, so
none of these checks and no bitstream exist for it. The held-data buses have
been bounded on seed 1 of the design without matchers only (W2). No bitstream
has been loaded on a board.

3 Weaknesses and limits
=======================

W1. The SDRAM controller's command decision missed mem_clk by 0.10 to 1.42 ns
in the routed full-size design at 7d4e462 (four seeds). The decision is now
split over two cycles, and out of context the controller reaches 172.86 to
183.32 MHz (seeds default, 1 and 2) against 134.44 to 142.53 MHz before. At
900fc53 and 73d0863 mem_clk is met on six of eight routed seeds, and the other
two fail on the register bus, not the controller.

W2. The held-data buses are bounded (Specification, section 4) on seed 1 of the
design without matchers routed from 1b0958c only. There 1,395 held-bus
endpoints are checked. The worst arrivals are 12.334 ns against 40 ns (register
bus to the tile), 6.402 ns against 30 ns (tile read data), 1.325 ns against 40
ns and 1.111 ns against 20 ns (tile reset phase and acknowledge), and no
unlisted crossing is found. nextpnr reports an endpoint reached from two clocks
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
registers. In the routed design without matchers (df978f9) the enable input
takes at most 3.740 ns against 9.54 ns.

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

4 Parts not built
=================

P1. Minimum and maximum in the aggregation units belong to a later release.
The group table reserves their bits.
