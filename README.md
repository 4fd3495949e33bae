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

Outputs go to `build/`, which may be a link to a folder elsewhere. Every stage
redoes itself when its inputs' content changes.

## Status

The figures below come from commit f671f0e unless a row names another, and
from the runs named beside them. The full-size rows come from commits dc70399,
7d4e462 and cb7e871.
`bash .ci/run` in a fresh clone of commit 2bd0462 passed all 12 stages in
11 minutes 55 seconds.

Met:

| Item | Figure |
|---|---|
| Specification, interface, review table (R1 to R20) | doc/ |
| Python model, regex compiler, host library | 338 tests pass (`make model-tests`) |
| Murphi models | both proved, 39 s and 62 s, five seeded faults caught (`make model`, runs/model) |
| RTL, every unit at full count and width | whole design lints clean (`make top-lint`) |
| Unit testbenches | pass, including the request slice's (`make engines-test fabric-test mem-test net-test control-test`, commit cb7e871, in CI) |
| Top-level testbench against the model, CI set | 9 of 9 pass (`make top`, commit cb7e871, in CI) |
| Top-level testbench, full set | 14 of 14 pass in 4 min 29 s of tests (`make top-full`, commit cb7e871) |
| Line coverage of rtl/ | 94.8% (3,698 of 3,900 lines, 14 cases, `make top-coverage`, commit 7662989) |
| Four-state run (Icarus) | Q6 case passes with no unknown board output or status word (`make top-icarus`, commit 7662989) |
| Smoke test on the synthesized netlist | Q6 case passes in Icarus on a netlist synthesized before the SRAM and enable-tree changes, 810 tile cycles as in RTL (`make top-netlist`, 86 min, not rerun since) |
| Memory bandwidth | 272.1 MB/s carried (152.5 tile + 119.5 host, 68% of raw) at 150 MB/s tile demand with host frames at line rate, 346.8 MB/s (86.7%) at full demand (`make mem-rate`, 20 ms each, commit c74be2b) |
| Every unit alone, a third above its clock | met by every unit (runs/2026-12-21-ooc.rst); the multiply-add engine now reaches 155.5 MHz |
| Synthesis and packing of the whole design | 70,975 of 83,640 logic cells (84%), 42,650 flops, 90 EBR, 96 MULT18 (commit dc70399) |
| Floorplan | every multiplier and block RAM bound to a row and column range (fpga/starboard.floorplan, doc/spec.rst section 10) |
| Planted faults | 5 active rows caught, 3 shown equivalent (`make faults`) |
| Full-size place and route without the matchers | routes on all four seeds at commit 7d4e462 (56,806 logic cells, 68%): eth_tx_clk 141.06 to 161.08 MHz meets 125 MHz on every seed, no hold violation, all 99 crossing endpoints within their bounds (runs/2026-12-21-full-size-halves.rst) |
| Crossbar table in two halves | 6 of 234 connections cross; every shape places, every pair of mix shapes runs together, two Q6 jobs place at once (doc/crossbar_table.rst) |

Open (doc/known_issues.rst):

| Item | State |
|---|---|
| Routing of the whole design with the matchers | not finished: router2 levels off at 39,975 overused wires (84% of the logic, commit dc70399, runs/2026-12-21-full-size-halves.rst) |
| tile_clk 50 and mem_clk 100 MHz | not met on any routed seed together: tile_clk 48.45 to 52.03 MHz (met on seed 2 only), mem_clk 85.80 to 98.98 MHz (commit 7d4e462, four seeds); rgmii_rxc misses on seed 4 (116.78 MHz). The release rule of make fpga-full fails |
| Routing of the committed design | at commit cb7e871 the committed seed (1) and seeds 2 to 5 and 7 did not finish: router2 came down to 9 to 23 overused wires and climbed again. Seeds 6 and 8 routed (tile_clk 48.94 and 47.02, mem_clk 85.48 and 96.25, rgmii_rxc 129.30 and 124.63, eth_tx_clk 160.31 and 140.88 MHz). Routing succeeds only at the margin |
| Bitstream | written by hand from the committed seed of 7d4e462 (make fpga-full then stopped before it when timing failed; it now makes it whenever the committed seed routes); never loaded on a board |
| Routed I/O delays against their budgets | not compared |
| Crossbar and dispatcher size | 17,064 and 8,704 logic cells in the routed design against estimates of 3,000 and 2,000 LUT4 (commit dc70399) |
| Minimum and maximum aggregates | a later release |
