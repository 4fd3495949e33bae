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
    make ooc       # every unit alone, out of context, a third above its clock

Outputs go to `build/`, which may be a link to a folder elsewhere. Every stage
redoes itself when its inputs' content changes.

## Status

Figures come from commit STATUS_COMMIT unless a run record says otherwise.

| Item | State |
|---|---|
| Specification, interface, review table | written |
| Python model, regex compiler, host library | 336 tests pass (`make model-tests`) |
| Murphi models | both proved, five seeded faults caught (`make model`, runs/model) |
| RTL, every unit at full count and width | built; whole design lints clean |
| Unit testbenches | pass (`make engines-test fabric-test mem-test net-test control-test`) |
| Top-level testbench against the model | STATUS_TOP |
| Synthesis and packing of the whole design | STATUS_SYNTH |
| Full-size place and route at 50/100/125 MHz | STATUS_PNR |
| Planted faults | STATUS_FAULTS |

Open items, with reasons, are in doc/known_issues.rst.
