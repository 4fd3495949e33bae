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

This is release 1.2, which adds the result writer beside the end sequencer
(doc/spec.rst section 7.7, doc/interface.rst section 5) and the virtual board
(`make vboard`, doc/host_guide.rst). Its commit is c928855, and every figure
below comes from `make -k -j4 full` run on it from a clean clone with an empty
HOME (runs/2026-12-23-release-1.2-checks.rst), unless a row names another
commit. `bash .ci/run` in a fresh clone of c928855 with an empty HOME passed
all 13 stages in 20 min 18 s, 18 s over the twenty-minute aim. Later commits
change documents only, unless the git log says otherwise. Release 1.1 is
f55b230 (runs/2026-12-23-release-1.1-checks.rst) and release 1.0 is 276757b
(runs/2026-12-23-release-checks.rst).

An aggregation job that runs alone now takes exactly two tile cycles more
than in release 1.1, and a job ending in a write channel that runs alone takes
the tile cycles of release 1.1. The release 1.0 and 1.1 cycle tables of the top-level
cases changed by that rule alone (1aa20fd).

Met:

| Item | Figure |
|---|---|
| Specification, interface with the outcome of every meeting of requests, review table (R1 to R46; the writer and virtual board reviewed from the plan and the changed sections from those sections alone) | doc/ |
| Python model, regex compiler, host library | 504 tests pass (`make model-tests`) |
| Crossbar table | 110 connections, 4 between the halves; all 5,692 legal job graphs of one to four stages (joins included) place on an idle tile (doc/crossbar_table.rst) |
| Murphi models | both proved: dispatcher with the writer 1,081,706 states (three job slots, two aggregation jobs and a pipeline), host link 2,689,304 states; eleven seeded faults caught; five findings of the writer model, each a tile-level case (`make model`, runs/model/dispatcher.rst) |
| RTL, every unit at full count and width | whole design lints clean (`make top-lint`) |
| Unit and tile-level testbenches | pass, failing on any RTL ERROR line or SRAM collision (`make engines-test fabric-test mem-test net-test control-test`, in CI); the writer's tile cases compare jobs alone with the tile of f55b230 built in the same run (`make control-writer`, `make control-writer-cx`) |
| Result writer bars | at the full size a 120-row chain ending in a write channel took 312 tile cycles beside both a 16- and a 512-group read-out, against 300 alone and the bound of 392 (release 1.1: a 90-row aggregation chain took 2,588 beside 512 groups against 298); a job posted during a 512-group read-out was fetched 34 cycles after its sequence write (bound 149) and started 104 after its fetch (bound 122, idle figure 104); two runs of the overlapped mix give identical traces with and without host traffic (tb/top/test_writer.py in top-full) |
| Dispatcher size against the derived growth | dispatcher, queues, registers and arbiter 5,573 logic cells, 2,069 FF, 4 EBR in the routed whole design against 5,036, 1,950 and 4 at f55b230 seed 1; +537 logic cells and +119 FF against the derived 510 and 119 (spec 7.7); the dispatcher alone 95.68 MHz out of context against 66.7 (`make control-ooc`) |
| Virtual board | the whole top level in Verilator on a veth pair in a user and network namespace, RawSocketTransport unchanged in a second process: three jobs against the model, the trace, a cable pull and a host-end down and up each followed by a new session without a tile reset, three dropped frames performed once (`make vboard`, 60 s; `make vboard-short` in CI, 17 s); a plain failure when the namespace, veth or socket cannot be made (`make vboard-failures`) |
| Minimum and maximum within a tenth | aggregation RTL unchanged since release 1.1: one unit 1,727 logic cells out of context against 1,596 in release 1.0 (8.2%, runs/2026-12-23-aggregation-extremes.rst); the four units 7,506 in the routed whole design against 6,826 in release 1.0 (9.96%, up from 7,274 in release 1.1 by attribution alone, W11) |
| Top-level testbench against the model | CI set 29 of 29, full set 34 of 34, with the four reset cases (each reset alone in mid-traffic, then an access at the first edge after its release, a loss of PLL_ETH lock included), the eight writer cases and the release 1.0 and 1.1 jobs against their tables; planted credit overflow and SRAM collision fail the run (`make top top-full`) |
| Line coverage, four-state run | 96.7% of RTL lines, 4,047 of 4,184 (`make top-coverage`); no unknown control output after reset in Icarus (`make top-icarus`) |
| Smoke test on the synthesized netlist | Q6 in Icarus on the whole design's netlist, 797 tile cycles as in RTL (`make top-netlist`) |
| Full-size place and route of the whole design | every clock and hold met on all four seeds: tile_clk 64.16 to 68.40 MHz, mem_clk 117.19 to 125.30, eth_tx_clk 175.84 to 189.36, receive clock 177.05 to 193.84; 99 synchronizer and 1,427 held-data crossing endpoints bounded (worst slack 1.106 ns, the UART receive pin) and the routed I/O check passed on every seed; DQ enable 7.727 to 8.433 ns against 9.54 ns; bitstream packed (router1, `make fpga-full`) |
| Every changed unit alone, a third above its clock | dispatcher 95.68 MHz (`make control-ooc`); aggregation 86.66 MHz (runs/2026-12-23-aggregation-extremes.rst); the other units as in release 1.0: matcher 110.14, crossbar 166.92, channel 120.55, trace 114.04, other engines 102.51 to 157.95, memory core 177.71 |
| Rates and determinism at the top level | tile 180.49 MB/s of column reads and result writes (bar 150) with host write data at 120.57 MB/s (bar 118), no frame dropped, refresh on; 688,848 tile cycles and 6,144 trace entries equal with and without host traffic (`make top-rate`) |
| Memory-level rates | 272.1 MB/s carried (152.5 tile + 119.5 host) at 150 MB/s tile demand, 347.3 MB/s with the tile unlimited (`make mem-rate`) |
| Planted faults | 25 rows: active rows F2 to F5, F8, F10, F12 to F16 and F18 to F25 caught, F1, F6, F7, F9, F11 and F17 equivalent, each proved by a miter (`make faults`, in CI; `make faults-proofs`) |
| Hand-off | pin and bank plan (doc/pinout.rst, generated), clock and reset plan (spec sections 2 and 3), floorplan with the placement picture of the whole design (spec section 10), host guide (doc/host_guide.rst) |
| Design without the matchers | every clock and hold met on all four seeds at 276757b with router1: tile_clk 79.84 to 82.21 MHz, mem_clk 109.03 to 123.43, eth_tx_clk 172.77 to 180.31, receive clock 154.97 to 204.16; crossings and I/O pass (`make fpga-full FPGA_VARIANT=no_matchers`); not run on release 1.1 or 1.2 |

Open (doc/known_issues.rst):

| Item | State |
|---|---|
| Crossbar size | 7,462 logic cells in the routed whole design against the goal of about 7,000 (K2) |
| Dispatcher size | dispatcher, queues, tile registers and tile memory arbiter 5,573 logic cells against the goal of about 4,000, missed by three attempts before the writer added its derived 510; a microcoded sequencer was not tried (K3) |
| CI time | 20 min 18 s against the aim of twenty minutes; the four planted-fault rows on the writer take about four minutes each |
| Aggregation jobs in the writer | read out one at a time, so one that ends during a 512-group read-out waits about 19,000 tile cycles (W20) |
| Minimum and maximum rate | two tile cycles per counted row in an ungrouped job, 93.4 MB/s of column data, because the minimum and maximum are not forwarded within the limit of a tenth (W27) |
| Host link on hardware | RawSocketTransport has run only on a veth pair; no network card, PHY or cable (W10) |
| router2 | does not route the whole design; the flow uses router1 (W24) |
| Column placement | columns read in step that fold to one SDRAM bank lower the memory's rate, not the tile's cycle count (W25) |
| SDRAM DQ enable | 7.727 to 8.433 ns against 9.54 ns and the worst mem_clk path of seed 1; its one release flip-flop sits between the controller at the right edge and the pins (W3) |
