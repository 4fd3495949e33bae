# starboard-proto

Pre-silicon FPGA prototype of the query operator tile of a database accelerator,
on a Lattice LFE5U-85F-8BG554 (speed grade 8). The tile is written in ASIC style
(SRAM wrappers and clock gate cells from `rtl/asic`), and the shell maps it onto
the fabric: SDRAM controller and arbiter, the speed bridge that presents the
SDRAM as a fixed-latency memory through a stall enable, gigabit Ethernet over
RGMII with the host link, a UART console and the flash master.

The host posts jobs to five queues in SDRAM. The dispatcher polls them, places
each job on idle engines (four selection, six multiply-add, four aggregation and
eight regular-expression engines), streams columns through eight channels and a
sparse crossbar with eight pipes, and writes results and a status word back.
`model/starboard` is the bit-exact Python model of the job semantics, with the
regular-expression compiler and the host link client.

## Documents

| File | Content |
|---|---|
| doc/spec.rst | design specification: clocks, resets, crossings, memory port, bridge, tile internals, sizes |
| doc/interface.rst | what the host sees: queues, descriptors, argument blocks, engines, trace, registers, host link, console, ordering rules |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/known_issues.rst | missed targets, weaknesses and parts not built |
| doc/crossbar_table.rst | crossbar connection table and the job mixes that place (generated) |
| doc/pinout.rst | pin and bank plan (generated) |
| doc/sdram_timing.rst | SDRAM interface timing budget |
| doc/rgmii_timing.rst | RGMII, flash and UART timing budgets |
| doc/host_guide.rst | connecting to the board, jobs, results, trace, link loss and the virtual board, for the host library's users |
| runs/ | records of the runs that decided something |

## Building and testing

CI runs `bash .ci/run`, which installs what it uses and calls the test command:

    make test

`make test` lints the whole design, runs the model tests (pytest), the unit
testbenches of every block, the top-level cocotb testbench on Verilator against
the model, the flow self-test, synthesis of the whole design with the tile clock
check, packing for the device, the planted-fault check and a short session of
the virtual board. The tools come with
the machine image: Yosys 0.69, nextpnr-ecp5 0.11, Verilator 5.046, Icarus 13,
Python 3.11 with cocotb 2.1 and pytest.

Outside CI:

    make model     # Murphi models of the host link and dispatcher (rumur)
    make vboard    # virtual board session over a veth pair (also in make full)
    make top-extremes-rate   # rate of aggregation with minimum and maximum
    make full      # four seeds, timing, crossings, picture, bitstream, rate runs, coverage, virtual board
    make fpga-full FPGA_VARIANT=no_matchers   # the same place and route without the matchers
    make ooc       # every unit alone, out of context, a third above its clock
    make fpga-unit-stat   # cells per unit from a synthesis with one module per unit

Outputs go to `build/`, which may be a link to a folder elsewhere. Every stage
redoes itself when its inputs' content changes.

## Status

This is release 1.5. It mends five rules of release 1.4: every CONNECT of the
current session is a retransmission and a CONNECT of another version is a bad
form (interface section 8.2), a write burst cut by a tile reset is dropped so a
status word reaches memory whole or not at all (interface section 5,
specification section 5.6), a nullable pattern with the end anchor alone
matches at the string's end (interface section 3.5), and the trace's overflow
mark goes behind its cycle's events (interface section 6). Each has a
top-level case that fails on release 1.4 and passes on 1.5. Its commit is
ed4b733, and every figure below comes from `make -k -j4 full` run on it from a
clean clone with an empty HOME (runs/2026-12-24-release-1.5-checks.rst),
unless a row names another commit. make ooc and the design without the
matchers ran on the same commit, and make model on 43ab599, whose models are
those of ed4b733. `bash .ci/run` in a fresh clone of ed4b733 passed all 13
stages in 20 min 26 s with an empty HOME, every active fault row caught, while
make full ran beside it, and in a fresh clone of dc432fd (ed4b733 with the
release documents) it passed all 13 in 20 min 5 s run alone, 5 s over the
twenty-minute aim (known issues, section 2). Later commits change documents only, unless the git
log says otherwise. Release 1.4 is 265ce01
(runs/2026-12-23-release-1.4-checks.rst), release 1.3 38b80ef, release 1.2
c928855, release 1.1 f55b230 and release 1.0 276757b.

Every job run alone keeps its release 1.4 tile cycles exactly: the release 1.0
to 1.3 tables of the top-level cases, the writer cases, the rate run and the
netlist smoke test are unchanged.

Met:

| Item | Figure |
|---|---|
| Specification, interface with the outcome of every meeting of requests, review table (R1 to R70; each release's changes reviewed from the plan, and the changed sections of the specification and interface from those sections alone before their RTL was committed) | doc/ |
| Python model, regex compiler, host library | 538 tests pass (`make model-tests`) |
| Crossbar table | 110 connections, 4 between the halves; all 5,692 legal job graphs of one to four stages (joins included) place on an idle tile (doc/crossbar_table.rst) |
| Murphi models | both proved: dispatcher with the side-by-side writer 939,104 states in 185 s (two writer entries, a grouped job of two bursts), host link 2,689,304 states in 30 s; 18 seeded faults caught, seven of them on the writer's rules (`make model` at 43ab599, runs/model/dispatcher.rst section 8) |
| RTL, every unit at full count and width | whole design lints clean (`make top-lint`) |
| Unit and tile-level testbenches | pass, failing on any RTL ERROR line or SRAM collision (`make engines-test fabric-test mem-test net-test control-test`, in CI); a monitor checks the writer's rules in every enabled cycle of the side-by-side tile cases, and a dispatcher bench with scripted units puts four last words, a status and record writes on the store port (`make control-side-by-side`); the writer's tile cases compare jobs alone with the tile of f55b230 built in the same run (`make control-writer`, `make control-writer-cx`) |
| Read-outs side by side | four 512-group jobs ending together: last status 20,558 tile cycles after the last end against 77,766 on the release 1.3 writer built in the same run; an aggregation chain took 335 tile cycles beside a 512-group read-out (18,917 on release 1.3) with its end to status as alone; a write chain 363 beside the four (bound 623); a job posted during them fetched in 42 cycles (bound 149; 39 in release 1.4, the host write's place in the poll round moves with the run) and started 104 after its fetch (bound 130); mix M and the overlapped mix give equal tile cycles and traces run twice (tb/top/test_side_by_side.py and test_writer.py in top-full, mix_m_twice in CI) |
| Dispatcher size against the derived growth | dispatcher, queues, registers and arbiter 5,814 logic cells, 2,180 FF, 4 EBR routed (5,803 and 2,183 in release 1.4), against 5,697 and 2,076 at 38b80ef and the derived 200 to 310 logic cells and 110 FF; the dispatcher alone 4,481 LUT4, 1,564 FF at 93.15 MHz against 66.7, 453 LUT4 above 38b80ef against the derived 200, traced in spec 7.7 |
| SDRAM DQ enable | 2.354 to 2.549 ns on every seed against 9.54 ns and the bar of 6 ns (6.432 to 7.406 in release 1.3), with the PHY's release register held at X2/Y60 |
| Virtual board | the whole top level in Verilator on a veth pair in a user and network namespace, RawSocketTransport unchanged in a second process: three jobs against the model, the trace, a cable pull and a host-end down and up each followed by a new session without a tile reset, three dropped frames performed once (`make vboard`, 66 s; `make vboard-short` in CI); a plain failure when the namespace, veth or socket cannot be made (`make vboard-failures`) |
| Minimum and maximum forwarded, within a tenth | one unit 1,689 logic cells, 692 FF, 4 EBR, 90.02 MHz out of context against 1,596 in release 1.0 (5.8%, limit 1,755; `make engines-ooc`); the four units 7,289 in the routed whole design against 6,826 in release 1.0 (limit 7,508) |
| Mended rules of release 1.5 | connect_current_session, connect_bad_version, status_whole_at_tile_reset (90 reset points, none torn; 11 torn on 265ce01 at the small size), nullable_end_anchor and trace_marks_under_load (87 marks in 6,144 entries at the full size, none adjacent; 4,454 on 265ce01) fail on the files of 265ce01 and pass; the unit, tile and model benches of the same rules were rewritten and fail on them too (tb/top/test_connect_rules.py, test_matcher_end.py, test_reset_status.py, test_trace_load.py, in CI) |
| Top-level testbench against the model | CI set 38 of 38, full set 51 of 51, with the four reset cases (each reset alone in mid-traffic, then an access at the first edge after its release, a loss of PLL_ETH lock included), power-up with PLL_SYS lock released late, a console command in the first cycle after a reset, the writer and side-by-side cases (failing job, HOLD and tile reset during read-outs), the forwarding cases and the release 1.0 and 1.1 jobs against their tables; planted credit overflow and SRAM collision fail the run (`make top top-full`) |
| Line coverage, four-state run | 97.0% of RTL lines, 4,085 of 4,211 (`make top-coverage`); no unknown control output after reset in Icarus (`make top-icarus`) |
| Smoke test on the synthesized netlist | Q6 in Icarus on the whole design's netlist, 797 tile cycles as in RTL (`make top-netlist`) |
| Full-size place and route of the whole design | every clock and hold met on all four seeds: tile_clk 56.48 to 62.41 MHz (64.37 to 66.71 in release 1.4, the same channel-request-to-arbiter path on every seed, record section 4), mem_clk 123.76 to 126.23, eth_tx_clk 162.97 to 181.42, receive clock 197.78 to 209.69; 99 synchronizer and 1,427 held-data crossing endpoints bounded (worst slack 4.822 ns); the routed I/O check passed on every seed; bitstream packed (router1, `make fpga-full`) |
| Every unit alone, a third above its clock | all pass (`make ooc`): dispatcher 93.15 MHz, aggregation 90.02, matcher 107.94, selection 131.41, multiply-add 153.00, crossbar 166.92, channel 120.55, trace 104.09, memory core 168.32, speed bridge 117.21 and 196.46, host link core 146.22 to 159.67 |
| Rates and determinism at the top level | tile 180.47 MB/s of column reads and result writes (bar 150) with host write data at 120.57 MB/s (bar 118), no frame dropped, refresh on; 688,848 tile cycles and 6,144 trace entries equal with and without host traffic (`make top-rate`) |
| Aggregation rates | over 65,536 rows an ungrouped job with minimum and maximum takes 65,637 tile cycles, 0.9985 counted rows per cycle, and a grouped one over runs 66,293, as with alternating ids; an ungrouped job with a row mask 65,701 and 65,708 tile cycles without and with them (0.9975 and 0.9974 rows per cycle, interface 3.4 gives 1); column reads 186.56 MB/s alone and 135.04 with host writes at line rate for the ungrouped job with them, 370.18 and 175.16 for the grouped one (`make top-extremes-rate`, in make full) |
| Memory-level rates | 272.1 MB/s carried (152.5 tile + 119.5 host) at 150 MB/s tile demand, 347.3 MB/s with the tile unlimited (`make mem-rate`) |
| Planted faults | 37 rows: active rows F2 to F5, F8, F10, F12 to F16, F18 to F25, F27, F28, F31, F32 and F35 to F37 caught, F1, F6, F7, F9, F11, F17, F26, F29, F30, F33 and F34 equivalent, each proved by a miter (`make faults`, in CI; `make faults-proofs`); F32 to F37 drawn on the dispatcher lines changed since 38b80ef |
| Hand-off | pin and bank plan (doc/pinout.rst, generated), clock and reset plan (spec sections 2 and 3), floorplan with the placement picture of the whole design (spec section 10), host guide (doc/host_guide.rst) |
| Design without the matchers | every clock and hold met on all four seeds: tile_clk 78.16 to 81.91 MHz, mem_clk 120.51 to 126.10, eth_tx_clk 173.46 to 186.85, receive clock 181.75 to 192.98; crossings (worst slack 5.205 ns) and I/O pass (`make fpga-full FPGA_VARIANT=no_matchers`) |

Open (doc/known_issues.rst):

| Item | State |
|---|---|
| Crossbar size | 7,397 logic cells in the routed whole design against the goal of about 7,000 (K2) |
| Dispatcher size | dispatcher, queues, tile registers and tile memory arbiter 5,814 logic cells against the goal of about 4,000, missed by three attempts before the writer added its growth; a microcoded sequencer was not tried (K3) |
| Writer bounds | the fetch and start bounds of a job posted during read-outs hold only while no channel of another job requests (W33); the end-to-status bound of long read-outs is loose (W34) |
| Host link on hardware | RawSocketTransport has run only on a veth pair; no network card, PHY or cable (W10) |
| router2 | does not route the whole design; the flow uses router1 (W24) |
| Column placement | columns read in step that fold to one SDRAM bank lower the memory's rate, not the tile's cycle count (W25) |
| Trace overflow count | a count of dropped events still waiting when capture ends is not written; under one event or more in every cycle it waits (W37) |
| Tile reset tile case | no committed tile-level case cuts a burst at a tile reset; the cut is checked at the top level and in the bridge bench (W38) |
