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

This is release 1.3. The aggregation engines forward the minimum and maximum,
so a job with them issues one row per tile cycle on the one-value path
(doc/spec.rst section 7.10). The SDRAM DQ release passes through a second
register in the PHY (doc/sdram_timing.rst section 5.4), and the UART receive
pin is sampled in its I/O cell in front of its synchronizer (doc/spec.rst
section 4). Its commit is 38b80ef, and every figure below comes from
`make -k -j4 full` run on it from a clean clone with an empty HOME
(runs/2026-12-23-release-1.3-checks.rst), unless a row names another commit.
`bash .ci/run` in a fresh clone of 38b80ef with an empty HOME passed all 13
stages in 14 min 52 s. Later commits change documents only, unless the git log
says otherwise. Release 1.2 is c928855 (runs/2026-12-23-release-1.2-checks.rst),
release 1.1 is f55b230 (runs/2026-12-23-release-1.1-checks.rst) and release
1.0 is 276757b (runs/2026-12-23-release-checks.rst).

A job without minimum and maximum keeps its tile cycles of release 1.2
exactly. The two jobs with them in the release 1.1 table of the top-level
cases changed in the commit that specifies the new timing (a6c26c2).

Met:

| Item | Figure |
|---|---|
| Specification, interface with the outcome of every meeting of requests, review table (R1 to R55; the release 1.2 and 1.3 changes reviewed from the plan, and the changed sections of the specification and interface from those sections alone before their RTL) | doc/ |
| Python model, regex compiler, host library | 504 tests pass (`make model-tests`) |
| Crossbar table | 110 connections, 4 between the halves; all 5,692 legal job graphs of one to four stages (joins included) place on an idle tile (doc/crossbar_table.rst) |
| Murphi models | both proved: dispatcher with the writer 1,081,706 states (three job slots, two aggregation jobs and a pipeline), host link 2,689,304 states; eleven seeded faults caught; five findings of the writer model, each a tile-level case (`make model`, runs/model/dispatcher.rst) |
| RTL, every unit at full count and width | whole design lints clean (`make top-lint`) |
| Unit and tile-level testbenches | pass, failing on any RTL ERROR line or SRAM collision (`make engines-test fabric-test mem-test net-test control-test`, in CI); the aggregation bench with minimum and maximum checks 435 cases and 91 cycle relations of spec 7.10 against the model; the SDRAM turnaround bench sees the FPGA's drive at the DQ pins and the console bench a start bit in each of the first cycles after a reset; the writer's tile cases compare jobs alone with the tile of f55b230 built in the same run, both with the release's aggregation engine (`make control-writer`, `make control-writer-cx`) |
| Result writer bars | at the full size a 120-row chain ending in a write channel took 312 tile cycles beside both a 16- and a 512-group read-out, against 300 alone and the bound of 392 (release 1.1: a 90-row aggregation chain took 2,588 beside 512 groups against 298); a job posted during a 512-group read-out was fetched 34 cycles after its sequence write (bound 149) and started 104 after its fetch (bound 122, idle figure 104); two runs of the overlapped mix give identical traces with and without host traffic (tb/top/test_writer.py in top-full) |
| Dispatcher size against the derived growth | dispatcher, queues, registers and arbiter 5,573 logic cells, 2,069 FF, 4 EBR in the routed whole design of release 1.2 against 5,036, 1,950 and 4 at f55b230 seed 1; +537 logic cells and +119 FF against the derived 510 and 119 (spec 7.7); 5,697 at 38b80ef with the same RTL (W11); the dispatcher alone 95.68 MHz out of context against 66.7 (`make control-ooc` at 1ff2d8a) |
| Virtual board | the whole top level in Verilator on a veth pair in a user and network namespace, RawSocketTransport unchanged in a second process: three jobs against the model, the trace, a cable pull and a host-end down and up each followed by a new session without a tile reset, three dropped frames performed once (`make vboard`, 53 s; `make vboard-short` in CI, 17 s); a plain failure when the namespace, veth or socket cannot be made (`make vboard-failures`) |
| Minimum and maximum forwarded, within a tenth | one unit 1,689 logic cells, 692 FF, 4 EBR, 90.02 MHz out of context against 1,596 in release 1.0 (5.8%, limit 1,755; `make engines-ooc` at 20ba4e7, the engine of the release); the four units 7,396 in the routed whole design against 6,826 in release 1.0 (8.4%, limit 7,508) and 7,506 in release 1.2; the cells came from taking the table clear out of the write data (spec 7.10) |
| Top-level testbench against the model | CI set 32 of 32, full set 39 of 39, with the four reset cases (each reset alone in mid-traffic, then an access at the first edge after its release, a loss of PLL_ETH lock included), power-up with PLL_SYS lock released late, a console command in the first cycle after a reset, the eight writer cases, the forwarding cases (every row counted, group order, GROUP_RANGE behind forwarded rows) and the release 1.0 and 1.1 jobs against their tables; planted credit overflow and SRAM collision fail the run (`make top top-full`) |
| Line coverage, four-state run | 96.7% of RTL lines, 4,055 of 4,192 (`make top-coverage`); no unknown control output after reset in Icarus (`make top-icarus`) |
| Smoke test on the synthesized netlist | Q6 in Icarus on the whole design's netlist, 797 tile cycles as in RTL (`make top-netlist`) |
| Full-size place and route of the whole design | every clock and hold met on all four seeds: tile_clk 68.56 to 70.71 MHz, mem_clk 123.70 to 127.18, eth_tx_clk 168.12 to 185.12, receive clock 190.88 to 202.43; 99 synchronizer and 1,427 held-data crossing endpoints bounded (worst slack 4.883 ns, the uart_rx I/O cell register into its synchronizer, 1.106 ns in release 1.2) and the routed I/O check passed on every seed with the uart_rx register in its I/O cell; DQ enable 6.432 to 7.406 ns against 9.54 ns (7.727 to 8.433 in release 1.2); bitstream packed (router1, `make fpga-full`) |
| Every changed unit alone, a third above its clock | aggregation 90.02 MHz (`make engines-ooc` at 20ba4e7); dispatcher 95.68 MHz (`make control-ooc` at 1ff2d8a); the other units as in release 1.0: matcher 110.14, crossbar 166.92, channel 120.55, trace 114.04, other engines 102.51 to 157.95, memory core 177.71 |
| Rates and determinism at the top level | tile 180.47 MB/s of column reads and result writes (bar 150) with host write data at 120.57 MB/s (bar 118), no frame dropped, refresh on; 688,848 tile cycles and 6,144 trace entries equal with and without host traffic (`make top-rate`) |
| Minimum and maximum at one row per cycle | over 65,536 rows an ungrouped job with them took 65,637 tile cycles, 0.9985 counted rows per cycle (release 1.1: 131,170, 0.4996), 32,739 more than the job without them against 32,735 to 32,771 by the n/2 + 3 rule of spec 7.10; a grouped job over runs took exactly the 66,293 tile cycles of the same job with alternating ids (release 1.1: 130,718 against 66,291); column reads 186.56 MB/s alone and 135.04 MB/s with host writes at line rate for the ungrouped job (release 1.1: 93.4 and 82.6), 370.18 and 175.16 for the grouped one; results against the model, jobs without them at their release 1.2 tile cycles, and a mix with equal traces with and without host writes (`make top-extremes-rate`, in make full) |
| Memory-level rates | 272.1 MB/s carried (152.5 tile + 119.5 host) at 150 MB/s tile demand, 347.3 MB/s with the tile unlimited (`make mem-rate`) |
| Planted faults | 31 rows: active rows F2 to F5, F8, F10, F12 to F16, F18 to F25, F27, F28 and F31 caught, F1, F6, F7, F9, F11, F17, F26, F29 and F30 equivalent, each proved by a miter (`make faults`, in CI; `make faults-proofs`) |
| Hand-off | pin and bank plan (doc/pinout.rst, generated), clock and reset plan (spec sections 2 and 3), floorplan with the placement picture of the whole design (spec section 10), host guide (doc/host_guide.rst) |
| Design without the matchers | every clock and hold met on all four seeds at 276757b with router1: tile_clk 79.84 to 82.21 MHz, mem_clk 109.03 to 123.43, eth_tx_clk 172.77 to 180.31, receive clock 154.97 to 204.16; crossings and I/O pass (`make fpga-full FPGA_VARIANT=no_matchers`); not run on release 1.1 or 1.2 |

Open (doc/known_issues.rst):

| Item | State |
|---|---|
| Crossbar size | 7,382 logic cells in the routed whole design against the goal of about 7,000 (K2) |
| Dispatcher size | dispatcher, queues, tile registers and tile memory arbiter 5,697 logic cells against the goal of about 4,000, missed by three attempts before the writer added its derived 510; a microcoded sequencer was not tried (K3) |
| Aggregation jobs in the writer | read out one at a time, so one that ends during a 512-group read-out waits about 19,000 tile cycles (W20) |
| Masked ungrouped rate | the equal rate with and without minimum and maximum of an ungrouped job with a row mask is derived from the port's rate, not measured (W29) |
| Host link on hardware | RawSocketTransport has run only on a veth pair; no network card, PHY or cable (W10) |
| router2 | does not route the whole design; the flow uses router1 (W24) |
| Column placement | columns read in step that fold to one SDRAM bank lower the memory's rate, not the tile's cycle count (W25) |
| SDRAM DQ enable | 6.432 to 7.406 ns against 9.54 ns; the PHY's second release register is placed beside the controller, not by the pins, and a floorplan entry for it was not tried (W3) |
