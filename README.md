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

The crossbar and the dispatcher were rebuilt (crossbar on port roles,
sequential dispatcher with a narrow configuration bus). Figures marked
"rebuilt" come from commit 4977cf8 or later, whose RTL the committed design
has; the other rows come from the commit they name and describe the design
before the rebuild. `bash .ci/run` in a fresh clone of commit f47147e passed
all 12 stages in 13 min 28 s.

Met on the rebuilt design:

| Item | Figure |
|---|---|
| Specification, interface, review table (R1 to R23) | doc/ |
| Python model, regex compiler, host library | 349 tests pass (`make model-tests`) |
| Crossbar table | 110 connections, 4 between the halves; all 5,692 legal job graphs of one to four stages (joins included) place on an idle tile; every pair of mix shapes runs together (doc/crossbar_table.rst) |
| Murphi models | both proved: dispatcher 1,904,935 states in 137 s with held end flags and fixed-priority service, host link 40 s; seven seeded faults caught (`make model`, runs/model) |
| RTL, every unit at full count and width | whole design lints clean (`make top-lint`) |
| Unit testbenches | pass, failing on any RTL ERROR line or SRAM collision (`make engines-test fabric-test mem-test net-test control-test`, in CI) |
| Tile-level dispatcher tests | end service, the Murphi counterexamples, 40 join and exchanged graphs (`make control-contract`, in CI); all 5,055 join and exchanged graphs and 45,536 busy placements pass (`make control-long`) |
| Top-level testbench against the model, CI set | 12 of 12 pass, with R21 and R22 cases; planted credit overflow and SRAM collision both fail the run (`make top`, in CI) |
| Every rebuilt unit alone, a third above 50 MHz | crossbar 166.92 MHz, channel 120.55, dispatcher 92.24, trace 114.04, engines 102.51 to 157.95 (runs/2026-12-22-rebuild.rst) |
| Whole design packed | 56,566 of 83,640 logic cells (67%, 71,256 before), 41,030 flops, 92 EBR, 96 MULT18 |
| Planted faults | 13 rows: active rows F2 to F5, F8, F10, F12 and F13 caught, F1, F6, F7, F9 and F11 equivalent (`make faults`) |
| Top-level full set, coverage, four-state run | 17 of 17, 96.1% of RTL lines, no unknown control output after reset (`make top-full top-coverage top-icarus`, 6cc1a9c) |
| Smoke test on the synthesized netlist | Q6 in Icarus, 795 tile cycles as in RTL (`make top-netlist`, 6cc1a9c) |
| Full-size place and route without the matchers | routes on four of four seeds with the pipes spread (45,145 logic cells); tile_clk 62.29 to 68.83 MHz, eth_tx_clk and the receive clock met, no hold failure, 99 crossings bounded and the I/O check passed on every seed, DQ enable 3.740 ns against 9.54 ns (df978f9, runs/2026-12-22-pipe-spread.rst) |
| Crossbar size | 7,176 logic cells in the routed netlist without matchers, within the goal of about 7,000 (df978f9 seed 1) |

Met before the rebuild, not yet repeated:

| Item | Figure |
|---|---|
| Memory bandwidth | 272.1 MB/s carried (152.5 tile + 119.5 host) at 150 MB/s tile demand with host frames at line rate (`make mem-rate`, commit b1edc61) |

Open (doc/known_issues.rst):

| Item | State |
|---|---|
| Routing of the whole design | not met, missed by six runs; rebuilt design best 5,095 overused wires (37,354 before), 6,454 with the pipes spread; matcher logic, the pipes and the channels' write data are the densest routing (K1, runs/2026-12-22-rebuild.rst, runs/2026-12-22-pipe-spread.rst) |
| mem_clk without the matchers | 86.16 to 99.29 MHz on the four seeds of d697105 (88.90 to 94.43 at df978f9); the paths cross the shell between the SDRAM controller, the arbiter and bridge, and the host link (K1, runs/2026-12-22-pipe-spread.rst) |
| Dispatcher size | dispatcher, registers and arbiter 5,487 LUT4 out of context against about 4,000; the routed netlist attributes 10,224 cells to the row, cause not found (K3) |
| Top-level rate run, reset cases with first-cycle access, ordering outcomes, held-data crossing bounds, release 1.0 | not started |
| Minimum and maximum aggregates | a later release |
