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
| runs/ | records of the runs that decided something |

## Building and testing

CI runs `bash .ci/run`, which installs what it uses and calls the test command:

    make test

`make test` lints the whole design, runs the model tests (pytest), the unit
testbenches of every block, the top-level cocotb testbench on Verilator against
the model, the flow self-test, synthesis of the whole design with the tile clock
check, packing for the device, and the planted-fault check. The tools come with
the machine image: Yosys 0.69, nextpnr-ecp5 0.11, Verilator 5.046, Icarus 13,
Python 3.11 with cocotb 2.1 and pytest.

Outside CI:

    make model     # Murphi models of the host link and dispatcher (rumur)
    make full      # four seeds, timing, crossings, picture, bitstream, rate runs, coverage
    make fpga-full FPGA_VARIANT=no_matchers   # the same place and route without the matchers
    make ooc       # every unit alone, out of context, a third above its clock
    make fpga-unit-stat   # cells per unit from a synthesis with one module per unit

Outputs go to `build/`, which may be a link to a folder elsewhere. Every stage
redoes itself when its inputs' content changes.

## Status

This is release 1.1, which adds minimum and maximum to the aggregation units.
Its commit is f55b230, and every figure below comes from `make -k -j4 full`
run on it from a clean clone with an empty HOME
(runs/2026-12-23-release-1.1-checks.rst), unless a row names another commit.
`bash .ci/run` in a fresh clone of f55b230 with an empty HOME passed all 12
stages in 14 min 53 s. Later commits change documents only, unless the git
log says otherwise. Release 1.0 is 276757b (runs/2026-12-23-release-checks.rst).

Met:

| Item | Figure |
|---|---|
| Specification, interface with the outcome of every meeting of requests, review table (R1 to R32; the transmit reset, the write issue rule and minimum and maximum reviewed) | doc/ |
| Python model, regex compiler, host library | 499 tests pass (`make model-tests`) |
| Crossbar table | 110 connections, 4 between the halves; all 5,692 legal job graphs of one to four stages (joins included) place on an idle tile (doc/crossbar_table.rst) |
| Murphi models | both proved: dispatcher 1,904,935 states, host link 2,689,304 states; seven seeded faults caught (`make model`, run at f55b230; the models cover the dispatcher and host link protocols, not the aggregation engine) |
| RTL, every unit at full count and width | whole design lints clean (`make top-lint`) |
| Unit and tile-level testbenches | pass, failing on any RTL ERROR line or SRAM collision (`make engines-test fabric-test mem-test net-test control-test`, in CI); the minimum and maximum bench passes 309 cases and 42 cycle relations |
| Minimum and maximum within a tenth | one aggregation unit 1,727 logic cells out of context against 1,596 in release 1.0 (8.2%), the four units 7,274 against 6,826 in the routed whole design (6.6%), 16 EBR against 12 (runs/2026-12-23-aggregation-baseline.rst, runs/2026-12-23-aggregation-extremes.rst) |
| Top-level testbench against the model | CI set 20 of 20, full set 25 of 25, with the four reset cases (each reset alone in mid-traffic, then an access at the first edge after its release, a loss of PLL_ETH lock included) and five release 1.0 jobs whose tile cycles equal those of 276757b; planted credit overflow and SRAM collision fail the run (`make top top-full`) |
| Line coverage, four-state run | 96.5% of RTL lines (`make top-coverage`); no unknown control output after reset in Icarus (`make top-icarus`) |
| Smoke test on the synthesized netlist | Q6 in Icarus on the whole design's netlist, 795 tile cycles as in RTL (`make top-netlist`) |
| Full-size place and route of the whole design | every clock and hold met on all four seeds: tile_clk 66.58 to 69.03 MHz, mem_clk 117.74 to 125.39, eth_tx_clk 180.54 to 184.03, receive clock 192.34 to 204.29; 99 synchronizer and 1,427 held-data crossing endpoints bounded (worst slack 3.062 ns) and the routed I/O check passed on every seed; DQ enable 6.677 to 7.627 ns against 9.54 ns; bitstream packed (router1, `make fpga-full`) |
| Every changed unit alone, a third above its clock | aggregation 86.66 MHz, dispatcher 93.92 (runs/2026-12-23-aggregation-extremes.rst); the other units as in release 1.0: matcher 110.14, crossbar 166.92, channel 120.55, trace 114.04, other engines 102.51 to 157.95, memory core 177.71 |
| Rates and determinism at the top level | tile 180.49 MB/s of column reads and result writes (bar 150) with host write data at 120.57 MB/s (bar 118), no frame dropped, refresh on; 688,848 tile cycles and 6,144 trace entries equal with and without host traffic (`make top-rate`); the trace of minimum and maximum jobs equal with and without host traffic (trace_extremes) |
| Memory-level rates | 272.1 MB/s carried (152.5 tile + 119.5 host) at 150 MB/s tile demand, 347.3 MB/s with the tile unlimited (`make mem-rate`) |
| Planted faults | 21 rows: active rows F2 to F5, F8, F10, F12 to F16 and F18 to F21 caught, F1, F6, F7, F9, F11 and F17 equivalent, each proved by a miter (`make faults`, in CI; `make faults-proofs`) |
| Hand-off | pin and bank plan (doc/pinout.rst, generated), clock and reset plan (spec sections 2 and 3), floorplan with the placement picture of the whole design (spec section 10) |
| Design without the matchers | every clock and hold met on all four seeds at 276757b with router1: tile_clk 79.84 to 82.21 MHz, mem_clk 109.03 to 123.43, eth_tx_clk 172.77 to 180.31, receive clock 154.97 to 204.16; crossings and I/O pass (`make fpga-full FPGA_VARIANT=no_matchers`); not run on release 1.1 |

Open (doc/known_issues.rst):

| Item | State |
|---|---|
| Crossbar size | 7,469 logic cells in the routed whole design against the goal of about 7,000 (K2) |
| Dispatcher size | dispatcher, queues, tile registers and tile memory arbiter 5,036 logic cells against the goal of about 4,000, missed by three attempts; a microcoded sequencer was not tried (K3) |
| router2 | does not route the whole design; the flow uses router1, 19 to 28 minutes per seed (W24) |
| Column placement | columns read in step that fold to one SDRAM bank lower the memory's rate, not the tile's cycle count (W25) |
| SDRAM DQ enable | 6.677 to 7.627 ns against 9.54 ns; its one release flip-flop sits between the controller at the right edge and the pins, and held by the pins it failed mem_clk (W3) |
