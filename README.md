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

Outputs go to `build/`, which may be a link to a folder elsewhere. Every stage
redoes itself when its inputs' content changes.

## Status

The figures below come from commit 900fc53, whose RTL the committed design
still has (73d0863 reverted the only later RTL change), unless a row names
another commit, and from the runs named beside them.
`bash .ci/run` in a fresh clone of commit 73d0863 passed all 12 stages in
13 minutes 11 seconds.

Met:

| Item | Figure |
|---|---|
| Specification, interface, review table (R1 to R20) | doc/ |
| Python model, regex compiler, host library | 338 tests pass (`make model-tests`) |
| Murphi models | both proved, 39 s and 62 s, five seeded faults caught (`make model`, runs/model) |
| RTL, every unit at full count and width | whole design lints clean (`make top-lint`) |
| Unit testbenches | pass (`make engines-test fabric-test mem-test net-test control-test`, in CI) |
| Top-level testbench against the model, CI set | 9 of 9 pass (`make top`, in CI) |
| Top-level testbench, full set | 14 of 14 pass in 4 min 10 s of tests (`make top-full`, commit c7543f9) |
| Line coverage of rtl/ | 94.8% (3,794 of 4,004 lines, 14 cases, `make top-coverage`, commit c7543f9) |
| Four-state run (Icarus) | Q6 case passes with no unknown board output or status word (`make top-icarus`, commit c7543f9) |
| Smoke test on the synthesized netlist | Q6 case passes in Icarus on the synthesized whole design, 815 tile cycles as in RTL (`make top-netlist`, 94 min, commit e0eb4ba) |
| Memory bandwidth | 272.1 MB/s carried (152.5 tile + 119.5 host, 68% of raw) at 150 MB/s tile demand with host frames at line rate, 347.3 MB/s (86.8%) at full demand (`make mem-rate`, 20 ms each, commit b1edc61) |
| Every unit alone, a third above its clock | met by every unit (runs/2026-12-21-ooc.rst); since then the SDRAM controller reaches 172.86 to 183.32 MHz, the trace 104.83 and 109.77 MHz and the MAC's receive clock 202.72 and 206.74 MHz |
| Full-size place and route without the matchers | routes on all eight seeds tried (57,299 logic cells, 69%; seeds 1 to 4, and 5 to 8 at 73d0863 with the same RTL), with no hold violation; seeds 2, 3, 4, 6, 7 and 8 meet every clock: tile_clk 55.33 to 63.66 MHz, mem_clk 102.39 to 107.67 MHz, rgmii_rxc 153.33 to 170.71 MHz, eth_tx_clk 133.26 to 165.62 MHz (`make fpga-full FPGA_VARIANT=no_matchers`, runs/2026-12-22-full-size-closure.rst) |
| Clock crossings | all 99 listed crossing endpoints within their bounds on all eight routed seeds |
| Routed I/O delays against their budgets | every SDRAM and RGMII pin passes on all eight seeds, every I/O register in its I/O cell (doc/sdram_timing.rst, doc/rgmii_timing.rst) |
| Bitstream | packed by make fpga-full from the committed seed (1,436,964 bytes), never loaded on a board |
| Synthesis and packing of the whole design | 71,256 of 83,640 logic cells (85%), 43,246 flops, 90 EBR, 96 MULT18 |
| Floorplan | every multiplier and block RAM bound to a row and column range (fpga/starboard.floorplan, doc/spec.rst section 10) |
| Planted faults | 5 active rows caught, 3 shown equivalent (`make faults`) |
| Crossbar table in two halves | 6 of 234 connections cross; every shape places, every pair of mix shapes runs together, two Q6 jobs place at once (doc/crossbar_table.rst) |

Open (doc/known_issues.rst):

| Item | State |
|---|---|
| Release rule of make fpga-full | not met: the committed seed (1) misses mem_clk at 97.37 MHz and seed 5 at 97.90 MHz, both on the register bus read path; the other six seeds meet every clock |
| Routing margin | routing succeeds only at the margin: one state and 34 flops in the register bus (86d4af6, reverted) routed three of eight seeds, and those three missed tile_clk or mem_clk (the UART console's command logic) |
| Routing of the whole design with the matchers | not finished, missed by three attempts: the crossbar table in two halves (39,975 overused wires), nine floorplan variants (best 38,714) and the global tile reset with the timing fixes (best 37,354, four seeds). The lower half's crossbar destination multiplexers are the busiest area; fewer logic cells in the crossbar and dispatcher is the lever left |
| Crossbar and dispatcher size | 16,582 and 8,417 logic cells in the routed design against estimates of 3,000 and 2,000 LUT4 (commit 86d4af6, seed 3) |
| Minimum and maximum aggregates | a later release |
