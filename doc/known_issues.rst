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

The crossbar with its pipes takes 7,397 logic cells in the routed netlist of
the whole design of release 1.5 (ed4b733 seed 1, attributed by source file and
connectivity, runs/2026-12-24-release-1.5-checks.rst) with unchanged RTL,
7,391 in release 1.4 (265ce01 seed 1), 7,382 in release 1.3 (38b80ef seed 1), 7,462 in release 1.2
(c928855 seed 1, runs/2026-12-23-release-1.2-checks.rst) and 7,469 in release 1.1
(f55b230 seed 1, runs/2026-12-23-release-1.1-checks.rst), above the design goal
of about 7,000 and well above the specification's estimate of 3,000. Release
1.0 gave 7,414 (276757b seed 1, runs/2026-12-23-release-checks.rst), with the
same crossbar RTL. The
crossbar of 276757b is that of d378a0e. With that RTL the whole design gave
7,395 by the same method (b906178 seed 1,
runs/2026-12-23-whole-design-routed.rst) and the design without matchers
5,880 (d378a0e seed 1, runs/2026-12-22-release-checks.rst), so about 1,500 of
the cells attributed to the crossbar sit on the matchers' links (their
destination terms and the channel ports they read). The design without
matchers of 276757b was routed but not attributed.

Out of context the crossbar takes 7,623 LUT4 (944b9ec,
runs/2026-12-22-rebuild.rst), and make fabric-ooc gives the same at 276757b.
The 36 two-word ports take about a third of it, the 2:1 port multiplexers and
the destinations' AND-OR terms most of the rest. That split was read from the
run of 944b9ec and is not given in its record.

K3 Job queues, dispatcher and registers
---------------------------------------

The dispatcher, queues, tile registers and tile memory arbiter take 5,814
logic cells, 2,180 FF, 79 LUT RAM cells and 4 EBR in the routed whole design
of release 1.5 (ed4b733 seed 1, runs/2026-12-24-release-1.5-checks.rst), with
unchanged RTL, and 5,803 logic cells and 2,183 FF in release 1.4 (265ce01 seed
1, runs/2026-12-23-release-1.4-checks.rst), with the side-by-side result
writer. Specification section 7.7 derives its growth
as about 200 to 310 logic cells and 110 FF. Out of context the dispatcher
grew by 453 LUT4 against the derived 200 (4,481 LUT4, 1,564 FF and 30
TRELLIS_DPR16X4 at 93.15 MHz, make control-ooc at 9f4c787), which section 7.7
traces to the four entries' load logic and selects, and the routed row grew by
106 logic cells and 107 FF while the aggregation row fell by 177 with
unchanged RTL (W11). Release 1.3 gave 5,697 logic cells, 2,076 FF, 80 LUT RAM
cells and 4 EBR (38b80ef seed 1, runs/2026-12-23-release-1.3-checks.rst), with
the RTL of release 1.2, which gave 5,573 logic cells and 2,069 FF (c928855
seed 1, runs/2026-12-23-release-1.2-checks.rst). The 124 cells are the shift
of the split among units that W11 describes. The row is against the design goal of about 4,000 and the specification's estimate of
2,000. Release 1.1 gave 5,036 logic cells, 1,950 FF and 4 EBR (f55b230 seed 1,
runs/2026-12-23-release-1.1-checks.rst) and release 1.0 gave 4,880 (276757b
seed 1, runs/2026-12-23-release-checks.rst). The growth of 537 logic cells and
119 FF is the result writer, for which specification section 7.7 derives
about 510 logic cells, 119 FF and no EBR. Out of context the dispatcher maps
to 4,028 LUT4, 1,451 FF and 31 TRELLIS_DPR16X4 at 95.68 MHz (make control-ooc
at 1ff2d8a, whose dispatcher is that of the release) against 3,763 LUT4 in
release 1.1 and 3,709 in release 1.0.

Three attempts have missed the goal. The rebuild into a sequential dispatcher
(4977cf8) took the row from 10,464 logic cells in the routed design without
matchers of 86d4af6 (runs/2026-12-22-full-size-closure.rst) to 5,487 LUT4 out
of context (runs/2026-12-22-rebuild.rst). The dispatcher's logic was then
shared out among the registers it feeds, and two changes kept (e9ace9c,
e2ebaea) took it from 3,801 to 3,709 LUT4 out of context. Nine other
restructurings measured no smaller and were not kept
(runs/2026-12-23-dispatcher-area.rst). For the writer, masking the failed
term with the writer bit in place of rewriting the slot's engine mask saved
98 LUT4 (1ff2d8a).

What remains is spread thin. A synthesis of 6ef4127, before the two changes,
shared it out as follows: the placer (about 556 LUT4), the status row fields
with their two 8:1 row multiplexers (506), the store B write data (412), the
configuration word (290), the slot end flags (213) and the range adder (203)
in the dispatcher, the read multiplexer of the registers (485 of 781) and the
write beat multiplexer of the arbiter (439 of 751)
(runs/2026-12-23-dispatcher-area.rst). The registers and the arbiter are
unchanged in 276757b, and no run of 276757b repeats the split of the
dispatcher. Most of it selects unit outputs at full width or serves the
fixed-delay end service. The unchanged dispatcher of 6ef4127 maps to 3,801
to 3,909 LUT4 depending on the other sources read beside it, so differences
under about 100 cells are not measurements. A microcoded sequencer was not
tried.

2 Tests and checks not run or not passing
=========================================

None fail at ed4b733, release 1.5 (runs/2026-12-24-release-1.5-checks.rst).
make ooc and the design without the matchers ran on it, and make model on
43ab599, whose models are the same. bash .ci/run passed all 13 stages at
ed4b733 in 20 min 26 s beside make full, and at dc432fd (ed4b733 with the
release documents) in 20 min 5 s run alone, 5 s over the twenty-minute aim.
At c2840eb (release 1.4) it took 18 min 2 s. The top-level CI set has five
more cases since (38 cases, 253 s of tests), and it runs twice, in make test
and as the baseline of fault row F20 in the planted-fault stage (285 s).

3 Weaknesses and limits
=======================

W1. The SDRAM controller's command decision missed mem_clk by 0.10 to 1.42 ns
in the routed full-size design without matchers at 7d4e462 (four seeds,
runs/2026-12-21-full-size-halves.rst). The decision is now split over two
cycles, and out of context the controller reached 172.86 to 183.32 MHz at
b1edc61 against 134.44 to 142.53 MHz before
(runs/2026-12-22-full-size-closure.rst). make mem-ooc gives 177.71 MHz for
the memory core (controller with its arbiter) at 276757b, as recorded for
6ef4127 (runs/2026-12-23-host-rate.rst). In the release (276757b) mem_clk is
met at 125.22 to 127.39 MHz on the four seeds, and the worst mem_clk path of
the committed seed is the SDRAM read data's way from a DQ input register on
the left edge to the host link on the right, 7.85 ns with 6.86 ns of routing
(runs/2026-12-23-release-checks.rst). In release 1.1 (f55b230) mem_clk is met
at 117.74 to 125.39 MHz, and the committed seed's worst path is the same one,
7.97 ns with 6.99 ns of routing (runs/2026-12-23-release-1.1-checks.rst). In release 1.2 (c928855) mem_clk is
met at 117.19 to 125.30 MHz, and the committed seed's worst path is the DQ
output enable of W3 (runs/2026-12-23-release-1.2-checks.rst).

W2. The held-data buses are bounded (Specification, section 4) in the routed
whole design, 1,427 held-bus endpoints per seed at 276757b with a worst slack
of 2.569 ns over the four seeds (runs/2026-12-23-release-checks.rst) and at
f55b230 with 3.062 ns (runs/2026-12-23-release-1.1-checks.rst), and no
unlisted crossing is found. nextpnr reports an endpoint reached from
two clocks once per clock without naming the launching one, so the check takes
its worst arrival from either, which can only be pessimistic. It does not time
the LUT RAM inputs fed by unused pins of the write slice, so the check fails
if a held bus reaches one.

W3. Resolved in release 1.4. The SDRAM DQ output enable is held inverted in a
tristate register in the I/O cell of each pin, fed by a second register in the
PHY that a register line of the floorplan table holds at X2/Y60, midway along
the DQ pins (SDRAM timing, section 5.4). The floorplan check refuses a held
register that is not loaded straight from another register. The enable input
takes 2.354 to 2.733 ns on the four seeds of 265ce01 against 9.54 ns and the
bar of 6 ns, where it took 6.432 to 7.406 ns with the register beside the
controller at 38b80ef (runs/2026-12-23-release-1.4-checks.rst,
runs/2026-12-23-dq-enable-by-the-pins.rst). The route across the device now
lies on the leg from the controller's release register, 5.930 ns against 10
ns on seed 1 of the run that placed it.

W5. The Murphi models check that the end can be reached, not fairness, and do
not check the size of the drain margin (L + 8); a one-cycle drain also passes.
The dispatcher model of release 1.4 has two writer entries and one result word
per burst, leaves out the take ready's one-cycle choice, HOLD and run-time
errors after the tile reset, and one of the four record writes, so the waits
of four counts and of the record writes are not reached there and no cycle
bound is checked (runs/model/dispatcher.rst, section 8). The tile cases and
the dispatcher bench check those (tb/unit/control/test_side_by_side.py,
test_store_port.py).

W6. The IDDRX1F simulation model pairs the rising-edge sample with the
following falling-edge sample. That pairing is assumed, not checked against the
primitive's documentation.

W7. A glitch on RXC (a clock stopping mid-pulse) could corrupt the receive
commit state. The PHY model only stops RXC cleanly.

W8. The 24-bit wrap of the matcher's end position is not tested, because it
needs strings of 16 MB.

W9. The model does not predict the tile-cycles field of the status word. It is
checked for equality between runs of one job, not against a cycle model.

W10. The host library's raw-socket transport has run only on a veth pair
against the virtual board (make vboard, runs/2026-12-23-virtual-board.rst).
No network card, PHY or cable has taken part, so their timing, their own frame
losses and a real cable pull are not covered. The error that Linux reports
again on a packet socket after its interface comes back up does not occur in
the session, because the client's receive takes it while the end is still
down, and only tests/model/test_hostlink_socket.py covers it.

W11. The aggregation and multiply-add units are over their per-unit estimates
out of context. In release 1.1 one aggregation unit, with minimum and maximum,
takes 1,727 logic cells against 1,200, and 1,596 in release 1.0
(runs/2026-12-23-aggregation-extremes.rst). One multiply-add unit takes 1,468
against 1,400 (make engines-ooc at 276757b, unchanged since). In the routed
whole design of release 1.1 the four aggregation units take 7,274 logic cells
against 4,800 and the six multiply-add units 8,152 against 8,400 (f55b230
seed 1, runs/2026-12-23-release-1.1-checks.rst). Estimates are reported, not
targets. The limit of a tenth on the growth of the aggregation units is met
(8.2% out of context, 6.6% routed in release 1.1).

In release 1.2 the aggregation RTL is that of release 1.1, but the routed
whole design attributes 7,506 logic cells to the four units (c928855 seed 1),
9.96% over release 1.0 and 2 cells under the limit. The synthesis with one
module per unit (make fpga-unit-stat) moves the same way, 7,472 at f55b230
and 7,839 at c928855, with 268 more PFUMX and 63 more L6MUX21, while the
selection units, also unchanged, go from 4,298 to 4,098. The design is
flattened and optimized before it is split into units, so logic at the
units' boundaries is shared out anew when a neighbour changes. The writer now
selects the engines' 64-bit result words for its burst buffer, and the
growth in wide multiplexers suggests that part of that selection is counted
in the aggregation units, but which cells moved was not traced. The limit is
therefore judged on the unit alone, out of context, which has not changed.

In release 1.3 the engine forwards the minimum and maximum. One unit takes
1,689 logic cells out of context (5.8% over release 1.0, make engines-ooc at
20ba4e7) and the four units 7,396 in the routed whole design (8.4%, 38b80ef
seed 1, runs/2026-12-23-release-1.3-checks.rst), both under the limit.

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
seed (-1.699 ns, cb7e871 seed 6, runs/2026-12-21-full-size-halves.rst). The
flops of every synchronizer (sb_sync) are now kept. A synthesis of two reset
synchronizers of one signal gives four flops with the keep and two without it
(0688008, runs/2026-12-22-full-size-closure.rst). In the release (276757b)
mem_clk is met on all four seeds, and the worst mem_clk path of the committed
seed is the SDRAM read data, not mem_reset (runs/2026-12-23-release-checks.rst).

W18. The comparison that put the tile reset on a global network rests on one
netlist (e0eb4ba) and four seeds of the design without matchers with and
without the buffer (three routed against one,
runs/2026-12-22-full-size-closure.rst). nextpnr models the global network
without delay, so the reset's release skew across the tile is not measured.

W19. The placement search checks one engine per cycle: up to 508 cycles for
a legal graph on an idle tile and 828 for a job that does not place on a busy
one, repeated after each free while the oldest job waits. The bounds are those
of doc/crossbar_table.rst, which make fabric-table-check regenerates and
compares in CI and which passed at 276757b (runs/2026-12-23-release-checks.rst).

W20. Resolved in release 1.4. Releases 1.2 and 1.3 read out one aggregation
job at a time in hand-off order, so an aggregation job that ended during a
512-group read-out waited about 19,000 tile cycles for its own (18,917 against
349 alone for the aggregation chain of chain_beside_readout, c928855). The
writer now serves every slot at once (Specification, section 7.7). At the full
size the chain takes 335 tile cycles beside a 16-group and a 512-group
read-out, with its end-to-status delay equal to its figure alone, and four
512-group jobs ending together give their last status 20,558 tile cycles after
the last end against 77,766 on the release 1.3 writer built in the same run
(make top-full, four_readouts and chain_beside_readout at 9f4c787). A
read-out still waits for the dispatcher's turn at the tile memory arbiter, so
beside busy channels it is paced by that turn (one burst per 4(k + 1) cycles
with k channels requesting) rather than by the division.

W21. The matchers' pattern copy takes 296 cycles per matcher inside the start
sequencer (Specification, section 7.7), so a job with matchers starts about
that much later per matcher than one without.

W23. A matcher started within 160 cycles of its last follow-row write waits
for the follow table build before it takes input (Specification, section
7.2). The start sequencer writes the rows 256 cycles before the start, so a
job never waits, but the tile-cycle count of a job started any other way
would include the wait.

W24. router2, nextpnr's newer router, does not route the whole design. On
every seed its overuse fell to 1,457 to 1,962 wires by pass 24 to 30 at
2dee937 (runs/2026-12-22-matcher-register-files.rst) and to 2,297 to 3,142 by
pass 19 to 23 at d378a0e (runs/2026-12-22-release-checks.rst), and then
climbed. Two seeds of d378a0e without timing weights did the same
(runs/2026-12-23-whole-design-routed.rst). router2 was not run on 276757b. The
flow uses router1 (Specification, section 10), which took 1,144 to 1,255 s
(19 to 21 minutes) per seed on release 1.0
(runs/2026-12-23-release-checks.rst), 1,551 to 1,650 s on release 1.1,
beside other runs (runs/2026-12-23-release-1.1-checks.rst), and 1,142 to
1,217 s on release 1.2 (runs/2026-12-23-release-1.2-checks.rst).

W25. Two columns read in step whose burst addresses fold to one bank in the
controller's bank hash cost a PRECHARGE and an ACTIVE per burst. In the rate
run this happens for 256 KB of x and y, where the tile falls from about 185
to 163 MB/s with host traffic (9b23860) and from 326 to 240 MB/s alone
(6ef4127, runs/2026-12-23-host-rate.rst). Any bank hash has such spacings,
and the controller does not reorder requests to avoid them. No run of 276757b
gives the figures per millisecond. Its make top-rate window gave tile
180.49 MB/s and host 120.57 MB/s, as at 9b23860
(runs/2026-12-23-release-checks.rst).

W26. During a loss of PLL_ETH lock the host link engine waits up to 2^16
mem_clk cycles (0.66 ms, Specification, section 6.3) for room for each
response before it drops it, so a long loss under heavy host traffic fills the
receive buffer and frames are dropped, to be retransmitted after the session
recovers. The PLL model stops its outputs while unlocked, and a PLL that keeps
running at a wrong frequency is not modelled.

W27. Releases 1.1 and 1.2 held a row behind a counted row of its own group
for a cycle, because the minimum and maximum were not forwarded, so an
ungrouped aggregation with them took two tile cycles per counted row (131,170
against 32,896 over 65,536 rows, 93.4 MB/s of column data alone and 82.6 MB/s
with host writes at line rate, make top-extremes-rate at 2c2b1c0,
runs/2026-12-23-extremes-rate.rst). Release 1.3 forwards them (Specification,
section 7.10) and the job takes one counted row per tile cycle. The figures
of the release are in runs/2026-12-23-release-1.3-checks.rst. An ungrouped
job with minimum and maximum still runs at half the row rate of one without
them when both read one column, because the one-value path issues one row per
cycle where the two-value path takes two.

W28. Resolved in release 1.4. A record write of a job being placed can wait
for counts and status beats on the slot-record store's write port, up to eight
cycles in all (Specification, section 7.7). The tile-cycles field counts from
the second record write, so a wait of the third or fourth adds to it. The
dispatcher bench checks this (test_store_port): one count beside record steps
1 to 4 adds 0, 0, 1 and 1 tile cycles, and a wait of eight on step 3 or 4 adds
eight beside four counts and a status.

W29. Resolved in release 1.4. Interface section 3.4 gives an ungrouped job
with a row mask the same row rate with and without minimum and maximum, one
row per cycle at the tile port (Specification, section 5.4). make
top-extremes-rate measures it over 65,536 rows with every row counting: 65,701
tile cycles without them and 65,708 with them (0.9975 and 0.9974 rows per
cycle, 0.9989 in the steady trace), 7 cycles apart against 4 to 8 by section
7.10, at 04aba52. A mask that keeps fewer rows was not run.

W30. The aggregation unit bench stalls the engine by gating its clock, as the
tile does, so a fault-free engine cannot see a stall, and its stall cases
check determinism more than the RTL. The clock enable conversion of the FPGA
build is exercised only by the tile and top-level benches and the netlist
smoke test.

W31. The top-level bench's SDRAM model compares DQ values only at SDRAM clock
edges, so the FPGA and the part driving the same value at once goes unseen
there. The turnaround bench of tb/unit/mem sees the FPGA's drive at the pins
and covers the controller and PHY. The top-level power-up case
power_up_late_lock cannot start at time zero, because all top-level cases
share one simulation: it drops PLL_SYS out of lock, releases the pin and holds
LOCK low for 4 us with the clocks running, and configuration-time register
values are not applied again.

W32. Resolved in release 1.4. scripts/faults/plant.py copies the working tree
for each row, so a half-made edit could fail a check and be counted as a
catch. plant.py run now refuses with exit status 3, before any copy is made,
when a file it would copy is modified, staged, deleted or untracked against
HEAD, or when the tree is not a git checkout, and a copy that differs from the
commit found at the start makes its row an error (53ae31e). make faults-script
tests both on scratch trees ahead of the fault rows.

W33. Specification section 7.7 bounds the fetch and start of a job posted
during read-outs only while no channel of another job requests. The tile case
four_readouts_beside_streaming_job also posts a job while three channels
request and holds it to a bound derived in the test from W_k and the 4k + 3
grant rule (fetched 182 cycles after posting against 216), which the
specification does not give.

W34. The end-to-status bound of section 7.7 is loose for long read-outs,
because its per-burst term assumes the worst wait for every burst: about
47,600 to 70,100 tile cycles against about 20,500 measured for the 512-group
jobs of four_readouts. The comparison with the release 1.3 writer in the same
run is the sharper check there.

W35. Some outcomes are not checked at the top level. The port shows grants
only, so a status write waiting behind one result write presented before it
is checked at the tile level alone. The HOLD outcomes that concern the start
sequencer (a placement already begun, a job in argument load) are not covered
by hold_during_readouts. Mix M of R57 cannot be set to the exact cycle there,
because the second job's end moves by a whole arbiter turn between sweep
points. The tile case mix_m_twice_without_reset sets it to the cycle.

W36. Two mutants of the writer pass every case: a take ready that rotates
over the engines, because in every tie that the cases reach the registered
holder takes first, and a yield kept after the writer empties, because a
free cycle with no read wanting clears it anyway. A mutant that releases the
status at the job's last word, not its last beat, is caught by R58's case with
all channels loaded and by the model, not by status_held_to_last_beat.

W37. A count of dropped trace events waits for a cycle whose events leave a
place in the queue (interface section 6). Under a load of one event or more in
every enabled cycle no such cycle comes, and a count still waiting when
capture ends is not written. TRACE_STATUS bit 3 then shows only that events
were dropped. trace_marks_under_load left 5 dropped events uncounted at the
end of its capture (small size), 12 at the full size.

W38. No committed tile-level case cuts a result or status burst at a tile
reset, so the tile bench's path that drops a partly sent burst is reached only
by a sweep of tile_reset_mid_job over reset points 496 to 507, run outside the
tree (points 498 and 499 cut a burst after one and two beats, and all pass).
tile_reset_mid_job counts requests before the reset's lead cycles, so a reset
point with a request in those cycles fails its check whether or not a burst
is cut. The committed point, 500, passes. The cut burst is checked at the
top level by status_whole_at_tile_reset and at the bridge by tb_bridge.

W39. The model's board reference (hostlink.Board) starts with no session,
where the board starts with session 0 and expected number 0 after a mem reset
(interface section 8.2). A CONNECT of session 0 opens a session on the
reference and is a retransmission on the board. The host library numbers its
sessions from 1 and reaches 0 only after 65,535 sessions.

4 Parts not built
=================

None. Minimum and maximum in the aggregation units, the one part left out of
release 1.0, are built (Specification, section 7.10).
