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

K2 Crossbar and FIFOs
---------------------

The crossbar with its pipes takes 7,414 logic cells in the routed netlist of
the whole design (276757b seed 1, attributed by source file and
connectivity), above the design goal of about 7,000 and well above the
specification's estimate of 3,000. b906178 gave 7,395 by the same method and
the design without matchers 5,880, so about 1,500 of the cells attributed to
the crossbar sit on the matchers' links (their destination terms and the
channel ports they read). The 36 two-word ports take about a third of it, the
2:1 port multiplexers and the destinations' AND-OR terms most of the rest
(runs/2026-12-23-release-checks.rst).

K3 Job queues, dispatcher and registers
---------------------------------------

The dispatcher, queues, tile registers and tile memory arbiter take 4,880
logic cells in the routed whole design (276757b seed 1, 5,021 at b906178),
against the design goal of about 4,000 and the specification's estimate of
2,000. Three attempts
have missed the goal. The rebuild into a sequential dispatcher (4977cf8) took
the row from 10,464 to about 5,000. The dispatcher's logic was then shared
out among the registers it feeds, and two changes kept (e9ace9c, e2ebaea)
took it from 3,801 to 3,709 LUT4 out of context. Nine other restructurings
measured no smaller and were not kept (runs/2026-12-23-dispatcher-area.rst).
What remains is spread thin: the placer (about 556 LUT4), the status row
fields with their two 8:1 row multiplexers (506), the store B write data
(412), the configuration word (290), the slot end flags (213) and the range
adder (203) in the dispatcher, the read multiplexer of the registers (485 of
768) and the write beat multiplexer of the arbiter (439 of 736). Most of it
selects unit outputs at full width or serves the fixed-delay end service. The
same unchanged dispatcher maps to 3,801 to 3,909 LUT4 depending on the other
sources read beside it, so differences under about 100 cells are not
measurements. A microcoded sequencer was not tried.

2 Tests and checks not run or not passing
=========================================

None at 276757b, release 1.0 (runs/2026-12-23-release-checks.rst). The whole design routes and meets
every clock and hold on all four seeds since the flow uses router1
(runs/2026-12-23-whole-design-routed.rst), and make top-rate carries the host's
write data at line rate with no frame dropped since 9b23860
(runs/2026-12-23-host-rate.rst).

3 Weaknesses and limits
=======================

W1. The SDRAM controller's command decision missed mem_clk by 0.10 to 1.42 ns
in the routed full-size design at 7d4e462 (four seeds). The decision is now
split over two cycles, and out of context the controller reaches 172.86 to
183.32 MHz against 134.44 to 142.53 MHz before. In the release (276757b) the
worst mem_clk path of every seed is the SDRAM read data's way from the DQ
input registers on the left edge to the host link on the right, 7.85 to
7.99 ns with about 6.9 ns of routing, and mem_clk is met at 125.22 to
127.39 MHz.

W2. The held-data buses are bounded (Specification, section 4) in the routed
whole design, 1,427 held-bus endpoints per seed at 276757b with a worst slack
of 2.569 ns over the four seeds, and no unlisted crossing is found. nextpnr reports an endpoint reached from two clocks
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
registers. In the routed whole design (276757b, four seeds) the enable input
takes 6.184 to 7.438 ns against 9.54 ns, longer than the 3.4 to 4.5 ns of the
design without matchers. The routes of the longer figures were not examined.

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

W23. A matcher started within 160 cycles of its last follow-row write waits
for the follow table build before it takes input (Specification, section
7.2). The start sequencer writes the rows 256 cycles before the start, so a
job never waits, but the tile-cycle count of a job started any other way
would include the wait.

W24. router2, nextpnr's newer router, does not route the whole design. On
every seed of d378a0e its overuse fell to 1,457 to 3,142 wires by pass 18 to
30 and then climbed, with and without timing weights. The flow uses router1,
which takes 19 to 29 minutes per seed on it (Specification, section 10).

W25. Two columns read in step whose burst addresses fold to one bank in the
controller's bank hash cost a PRECHARGE and an ACTIVE per burst. In the rate
run this happens for 256 KB of x and y, where the tile falls from about 185
to 163 MB/s with host traffic and from 326 to 240 MB/s alone. Any bank hash
has such spacings, and the controller does not reorder requests to avoid them
(runs/2026-12-23-host-rate.rst).

W26. During a loss of PLL_ETH lock the host link engine waits up to 2^16
mem_clk cycles (0.66 ms) for room for each response before it drops it, so a
long loss under heavy host traffic fills the receive buffer and frames are
dropped, to be retransmitted after the session recovers. The PLL model stops
its outputs while unlocked, and a PLL that keeps running at a wrong frequency
is not modelled.

4 Parts not built
=================

P1. Minimum and maximum in the aggregation units belong to a later release.
The group table reserves their bits.
