.. ============================================================================
.. sdram_timing.rst  SDRAM interface timing budget
.. ============================================================================

=============================
SDRAM Interface Timing Budget
=============================

1 Interface
===========

The SDRAM runs from mem_clk at 100 MHz (T = 10 ns). Commands, addresses and
masks leave through output registers in the I/O cells. Write data leaves
through DDR output cells with both halves equal, which act as output registers
and let nextpnr place the capture register of the same pin in the I/O cell as
well. The output enable of each DQ pin comes from a tristate register in the
same I/O cell. It holds the inverted enable (1 releases the pin), so it drives
the pad's T input with no inverter in between. It is loaded from a release
register in the fabric beside the pins, which the controller loads one cycle
ahead (section 5.4). The tristate registers clear to
0 at configuration, so DQ is driven low until the first edge of mem_clk. This
causes no contention, because the SDRAM drives DQ only after a READ. The SDRAM
clock leaves through a DDR output with D0 = 0 and D1 = 1, so it rises at the
falling edge of mem_clk, half a cycle after the command registers. Read data is
captured on the rising edge of mem_clk in the input register of each DQ pin, so
the path from the capture register onward is timed by nextpnr within mem_clk.

In this document E is the rising edge of mem_clk at which a command enters its
I/O register, and S is the SDRAM clock edge that samples it.

2 Figures
=========

The SDRAM figures below are assumed for the board part (a 32-bit SDR SDRAM of
64 MB, CL = 3 at 100 MHz). The SDRAM model (tb/models/sdram_model.v) checks the
same figures.

.. table:: SDRAM figures, all assumed

   =============================  ========  ==================
   Figure                         Value     Controller setting
   =============================  ========  ==================
   CAS latency                    3         CAS_LATENCY 3
   tRCD, ACTIVE to READ or WRITE  18 ns     2 cycles
   tRP, PRECHARGE to ACTIVE       18 ns     2 cycles
   tRAS, ACTIVE to PRECHARGE      42 ns     5 cycles
   tRC, ACTIVE to ACTIVE          60 ns     6 cycles
   tRRD, ACTIVE to ACTIVE         2 cycles  2 cycles
   tWR, last write data to PRE    2 cycles  2 cycles
   tMRD, LOAD MODE to command     2 cycles  2 cycles
   tRFC, REFRESH to command       70 ns     7 cycles
   tREFI, average refresh period  7.81 us   780 cycles
   Postponed refreshes            8         8
   Power-up wait                  100 us    10,000 cycles
   tIS, input setup               1.5 ns
   tIH, input hold                0.8 ns
   tAC, clock to data out (CL 3)  5.4 ns
   tOH, data out hold             2.7 ns
   tLZ, clock to data driven      1.0 ns
   tHZ, clock to data released    5.4 ns
   =============================  ========  ==================

The FPGA figures come from the Trellis timing database for speed grade 8
(minimum and maximum of its three corners), except where marked assumed.

.. table:: FPGA and board figures

   ======================================  =============  ======================
   Figure                                  Value          Source
   ======================================  =============  ======================
   DDR output cell, clock to output        0.74 ns        Trellis
   Output register, clock to output        1.02 ns        Trellis
   Tristate register, clock to output      0.76 ns        Trellis
   Input register setup, hold              0.32, 0.26 ns  Trellis
   LVCMOS33 output buffer                  1.82 to 2.19   Trellis
   LVCMOS33 output enable to pad           2.11 to 2.54   Trellis
   LVCMOS33 input buffer                   0.92 to 0.97   Trellis
   Clock skew between left-edge I/O cells  0.3 ns         assumed
   Board trace, each signal and direction  0.5 ns         assumed
   ======================================  =============  ======================

3 Budget
========

3.1 Clock
---------

The SDRAM clock reaches the part 5 ns after E plus the DDR output, the output
buffer and the trace, so S lies between E + 8.06 ns and E + 8.44 ns.

3.2 Commands, addresses and masks
---------------------------------

A command reaches the part between E + 3.34 ns and E + 3.71 ns and holds until
the same delay after the next edge.

3.3 Write data
--------------

Write data takes the same path as the clock apart from the half cycle, so it
reaches the part between E + 3.06 ns and E + 3.44 ns. The output enable leaves
its tristate register 0.76 ns after the clock edge and takes 2.11 to 2.54 ns
more to the pad. It passes two registers in the fabric before it. The
controller forms the enable from its issue decision and loads it at
E - 20 ns, the release register by the pins takes it at E - 10 ns, and the
tristate registers take it at E, together with the first beat. DQ is therefore
driven at the part from E + 3.37 ns to E + 3.81 ns on, which is 2.75 ns before
the setup point of the first beat (S - tIS).

The end of a burst is known in advance, so the controller forms the release
one cycle earlier than the enable, at E + 60 ns. The release register takes it
at E + 70 ns, with the last beat entering its DDR cell, and the tristate
registers at E + 80 ns, the edge after the last beat. This is the same edge as
with a single release register.

3.4 Read capture
----------------

The part drives beat i of a read issued at E from S + (CL - 1 + i) T + tAC to
S + (CL + i) T + tOH, and the data reaches the input register 1.42 to 1.47 ns
later. For beat 0 the valid window at the register is E + 35.31 ns to
E + 42.18 ns. Only the rising edge at E + 40 ns, CL + 1 cycles after the
command, falls inside it: the edge before comes 5.3 ns before the window and
the edge after comes 7.8 ns after it. The controller therefore takes read beat
i at E + (CL + 1 + i) T (CAPTURE_DELAY = 1).

3.5 Margins
-----------

The margins below are the slack left after the part's or the register's own
setup and hold time and the assumed clock skew.

.. table:: Margins at 100 MHz

   ====================  ===========  =======  =======
   Path                  Requirement  Setup    Hold
   ====================  ===========  =======  =======
   Commands at the part  tIS, tIH     2.55 ns  3.80 ns
   Write data            tIS, tIH     2.82 ns  3.52 ns
   Write enable          tIS          2.45 ns  -
   Read capture          0.32, 0.26   4.07 ns  1.62 ns
   ====================  ===========  =======  =======

The smallest margin, 1.62 ns of read hold, assumes the board traces. Every
nanosecond more of clock or data trace adds to the read hold margin and takes
the same from the read setup margin.

3.6 Bus turnaround
------------------

After a read the part releases DQ by S + (CL + 7) T + tHZ, which is at most
E + 113.84 ns for a read at E. A write may follow a read 13 cycles later (the
controller's READ_TO_WRITE). Its enable enters the tristate registers with the
write, at E + 130 ns, and drives DQ at the part no sooner than E + 133.37 ns
(0.76 ns, 2.11 ns and the 0.5 ns trace). The gap is 19.54 ns, or 19.24 ns after
the assumed clock skew. Twelve cycles would leave 9.24 ns, and with eleven the
FPGA could drive DQ up to 0.46 ns (0.76 ns with the skew) before the part
releases it, so twelve is the shortest spacing. READ_TO_WRITE stays 13, as in
the releases whose enable was raised one cycle before the write. The command
spacing on the SDRAM pins, and with it every memory rate, is then unchanged,
and the cycle is kept as margin.

After a write the enable falls at the edge that enters the next READ, so the
FPGA releases DQ at the part by E + 3.81 ns for that READ at E. The part starts
to drive the read data at S + (CL - 1) T + tLZ, no sooner than E + 29.06 ns,
which leaves 24.9 ns after the assumed clock skew.

4 Verification
==============

The controller testbench drives the part through transport delays of 4.5 ns for
the clock and commands and 1.0 ns for read data, and the model drives the
complement of each word between tOH and tAC, so a capture outside the window
reads wrong data. The results of the capture sweeps are listed below.

.. table:: Capture sweeps (tb_sdram, Icarus)

   ============  =================  =========  ======
   Capture edge  Clock and command  Data back  Result
   ============  =================  =========  ======
   CL + 1        4.5 ns             1.0 ns     pass
   CL            4.5 ns             1.0 ns     fail
   CL + 2        4.5 ns             1.0 ns     fail
   CL + 1        2.0 ns             0.5 ns     pass
   CL + 1        8.0 ns             1.5 ns     pass
   ============  =================  =========  ======

Section 5 compares the routed I/O figures with this budget.

5 Routed check
==============

scripts/flow/io_timing.py reads a routed netlist and the SDF that nextpnr writes
from it, and checks every SDRAM pin against the figures of section 2. Every
command, address, mask, data, capture and tristate register must sit in the
I/O cell of its pin. The data input is the delay from the clock of a fabric
register to a data input of an I/O cell (TXDATA0 and TXDATA1, and TSDATA0 of
the tristate register). Its limit is one period less the setup of that I/O
register and the assumed clock skew, which gives the limits below.

.. table:: Data input limits at 100 MHz

   ==================  ===========  ========
   I/O register        Setup        Limit
   ==================  ===========  ========
   Output, DDR output  0.113 ns     9.587 ns
   Tristate            0.155 ns     9.545 ns
   ==================  ===========  ========

The tristate registers are fed straight from the release register by the
pins, with no LUT on the path, and nextpnr times this path within mem_clk
(section 5.4). Before the inverter was removed, one inverter LUT after a
single enable register drove them, and one routed seed left only 0.30 ns.
Note that the earlier enable path, a fabric register and the same kind of
inverter driving all 32 pads, took up to 10.08 ns at 7d4e462 (section 5.3),
when it ended at the pads and nextpnr did not time it.

5.1 Routed figures at 276757b
-----------------------------

The check was run on the four routed seeds of the whole design at 276757b
(router1). The worst figure of each path class and the site of the release
register are listed below.

.. table:: Routed check at 276757b, whole design

   ======  ================  ================  ==========  ============  ======
   Seed    Registers in I/O  Release register  Data input  Enable input  Result
   ======  ================  ================  ==========  ============  ======
   1       57 of 57 pins     X84/Y42           6.784 ns    6.184 ns      pass
   2       57 of 57 pins     X102/Y33          6.885 ns    7.197 ns      pass
   3       57 of 57 pins     X103/Y29          6.183 ns    7.351 ns      pass
   4       57 of 57 pins     X108/Y33          6.932 ns    7.438 ns      pass
   Limit   all                                 9.59 ns     9.54 ns
   ======  ================  ================  ==========  ============  ======

The clock skew was 0.000 ns on every seed, which is again nextpnr's model of
the global network (section 5.3). In the design without matchers the enable
input took 3.082 to 3.498 ns on the four seeds of the same commit.

5.2 Placement of the release register
-------------------------------------

In the whole design the controller is placed at the right edge, beside the host
link and the memory arbiter, with most of its cells in columns 95 to 123 and
rows 6 to 29. Its DQ pins are in column 0, rows 35 to 86. The release register
sits between the two, in columns 84 to 108. Its net runs along one row on 15 to
18 horizontal wires of six tiles to column 3 and then along the edge, so lane 0
in rows 83 and 86 is the latest on every seed. The register is loaded through
six LUT levels from the controller's issue registers, and its input arrives
6.33 to 7.26 ns after the clock. The two cycles together take 13.4 to 14.4 ns,
and the placer splits them about evenly. In the design without matchers the
controller is placed by its pins (columns 2 to 30), and seed 1 put the register
at X8/Y47 with an enable input of 3.307 ns.

The register cannot be moved to the banks while the controller stays at the
right edge. Held in row 60 by the DQ pins, it gave an enable input of 2.590 ns
on seed 2, but its own input took 11.35 ns and mem_clk failed at 88.14 MHz
(runs/2026-12-23-dq-enable-placement.rst). The enable input can come down only
with the controller by its pins, or with a second register stage that gives the
crossing a cycle of its own. Release 1.3 adds that stage (section 5.4).
Sections 5.1 and 5.2 describe the single release register of releases 1.0 to
1.2.

5.3 Earlier structure at 7d4e462
--------------------------------

In the earlier structure the enable was one fabric register and an inverter
that drove the T inputs of all 32 DQ pads, and the budget assumed 1.4 to 3.7 ns
for that path. The check was run on the four routed seeds of the design without
matchers at commit 7d4e462 (seeds 1 to 4). The worst figure of each path class
is listed below.

.. table:: Routed check at 7d4e462, earlier structure

   ======  ================  ==========  ==========  ================  ======
   Seed    Registers in I/O  Clock skew  Data input  Enable to T       Result
   ======  ================  ==========  ==========  ================  ======
   1       57 of 57 pins     0.000 ns    5.32 ns     5.79 to 9.85 ns   fail
   2       57 of 57 pins     0.000 ns    4.99 ns     5.69 to 10.08 ns  fail
   3       57 of 57 pins     0.000 ns    4.86 ns     5.52 to 9.36 ns   fail
   4       57 of 57 pins     0.000 ns    5.01 ns     5.58 to 8.57 ns   fail
   Budget  all               0.3 ns      9.59 ns     1.4 to 3.7 ns
   ======  ================  ==========  ==========  ================  ======

Every command, address, mask and data register and the clock output sat in
their I/O cells on all four seeds, so the command, write data and read capture
margins of section 3.5 stand as derived. The clock skew of zero is nextpnr's
model of the global network, which has no delay in it, and not a measured
figure. The skew therefore stays assumed.

The enable failed its assumed range on every seed. The nets from the inverter
to the pads, which span rows 11 to 89 of the left edge, took 4.1 to 8.2 ns
alone. No margin of the interface was negative with the routed figures, but
the path lay outside the assumed range. The tristate registers of section 1
replace this path.

5.4 Release register by the pins
--------------------------------

From release 1.3 the enable passes two registers in the fabric. The
controller's release register is loaded from its issue registers through
logic, and it feeds the release register in the PHY over a plain route with no
LUT. The PHY's register feeds the 32 tristate registers. Each leg starts at a
register and has a whole mem_clk cycle, so the route across the device from the
controller at the right edge to the DQ pins at the left edge no longer shares
a cycle with the controller's logic.

Both registers are declared one bit per byte lane, but synthesis folds the four
bits of each into one flip-flop, because wreduce merges identical bits of a
register whatever its keep attribute. One flip-flop by the pins therefore
drives all 32 tristate registers over both banks, as the single register did
in the design without matchers, where the enable input took 3.082 to 3.498 ns.
The legs and their limits are listed below. A slice flip-flop has no setup
time in the Trellis database, so a fabric leg has the whole period.

.. table:: Enable legs at 100 MHz

   =============================================  ========  =====================
   Leg                                            Limit     Checked by
   =============================================  ========  =====================
   Issue registers to the controller's release    10 ns     nextpnr, mem_clk
   Controller's release to the release register   10 ns     nextpnr, mem_clk
   Release register to the tristate registers     9.545 ns  io_timing.py
   =============================================  ========  =====================

Left to itself the placer put the PHY's register beside the controller,
because wire length does not change as it moves along the route. From release
1.4 the PHY's register is held by a register line of the floorplan table at
X2/Y60, in the first slice column beside the pins and 25 and 26 rows from the
top and bottom DQ pins. The floorplan check refuses a held register that is
not loaded straight from another register, because nextpnr packs a register
with the LUT in front of it and cannot place the pair from a site given to the
register alone.

Seed 1 of the whole design was placed and routed at 1e1d574 (one seed, not a
release run). The placer put the controller's release register at X105/Y24
and the PHY's at X99/Y33, beside it. The legs are listed below against seed 1
at c928855, whose single release register sat at X115/Y17, and at 331288e,
with the PHY's register held at X2/Y60.

.. table:: Enable legs on seed 1

   ================================  ===========  ==========  ==========
   Figure                            c928855      1e1d574     331288e
   ================================  ===========  ==========  ==========
   Controller's release input        7.718 ns     6.790 ns    7.216 ns
   Release to the release register   -            1.644 ns    5.930 ns
   Enable input (TSDATA0)            8.318 ns     7.297 ns    2.656 ns
   mem_clk                           118.79 MHz   127.18 MHz  123.96 MHz
   ================================  ===========  ==========  ==========

With the register held by the pins (331288e, runs/2026-12-23-dq-enable-by-the-pins.rst)
the enable input keeps 6.88 ns against its limit on seed 1 and the leg from
the controller 4.07 ns. The worst mem_clk path is the read data from a DQ
input register to the host link. On the four seeds of release 1.4 the enable
input takes 2.354 to 2.733 ns (runs/2026-12-23-release-1.4-checks.rst).
