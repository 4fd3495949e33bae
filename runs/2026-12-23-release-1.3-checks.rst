.. ============================================================================
.. 2026-12-23-release-1.3-checks.rst  Release checks of 38b80ef, release 1.3
.. ============================================================================

====================================================
Run Record: Release Checks of 38b80ef (Release 1.3)
====================================================

1 Summary
=========

make -k -j4 full was run from a clean clone of 38b80ef with an empty HOME and
passed every check in 34 min 17 s. 38b80ef is release 1.3. The aggregation
engines forward the minimum and maximum, so no row is held (specification
section 7.10). The SDRAM DQ release passes through a second register in the
PHY (SDRAM timing section 5.4), and the UART receive pin is sampled by its
I/O cell's input register (specification section 4). CI figures are given in
section 6.

2 Results
=========

The table gives each check of make full on release 1.2 and on release 1.3.

.. table:: Release checks, c928855 and 38b80ef

   ==================  ===============================================  ===============================================  ======
   Check               c928855 (release 1.2)                            38b80ef (release 1.3)                            Result
   ==================  ===============================================  ===============================================  ======
   fpga-full           four seeds routed, every clock and hold met      four seeds routed, every clock and hold met      pass
   crossing bounds     99 + 1,427 endpoints, worst slack 1.106 ns       99 + 1,427 endpoints, worst slack 4.883 ns       pass
   routed I/O check    every seed, DQ enable 7.727 to 8.433 ns          every seed, DQ enable 6.432 to 7.406 ns,         pass
                                                                        uart_rx register in its I/O cell
   bitstream           1,491,811 bytes                                  1,486,805 bytes                                  packed
   top-full            34 of 34 tests, full size                        39 of 39 tests, full size                        pass
   top-coverage        4,047 of 4,184 RTL lines, 96.7%                  4,055 of 4,192 RTL lines, 96.7%                  pass
   top-icarus          no unknown control output after reset            no unknown control output after reset            pass
   top-netlist         Q6 on the netlist, 797 tile cycles as in RTL     Q6 on the netlist, 797 tile cycles as in RTL     pass
   top-rate            tile 180.49 MB/s, host 120.57 MB/s, no drop      tile 180.47 MB/s, host 120.57 MB/s, no drop      pass
   top-extremes-rate   not in make full                                 every bar met (section 3)                        pass
   mem-full            272.1 MB/s at 150 MB/s demand, 347.3 unlimited   272.1 MB/s at 150 MB/s demand, 347.3 unlimited   pass
   vboard              full session passed in 60 s                      full session passed in 53 s                      pass
   ==================  ===============================================  ===============================================  ======

The rate job's 688,848 tile cycles and 6,144 trace entries are those of
releases 1.1 and 1.2, with and without host traffic. Q6 ends in an
aggregation without minimum and maximum and keeps its 797 tile cycles. The
release 1.0, 1.1 and 1.2 tables of the top-level cases pass unchanged, but for
the two release 1.1 jobs with minimum and maximum, whose figures changed with
the specification of the new timing (a6c26c2).

3 Minimum and maximum
=====================

make top-extremes-rate gave the figures below over 65,536 rows, each job alone
from a tile reset.

.. table:: Rate run, 65,536 rows, 38b80ef against release 1.1

   ==============================  ===============  ===============  ==============  ============
   Job                             Tile cycles 1.1  Tile cycles 1.3  Rows per cycle  Column MB/s
                                                                     1.3             alone, 1.3
   ==============================  ===============  ===============  ==============  ============
   ungrouped                       32,896           32,898           1.9921          369.07
   ungrouped, min and max          131,170          65,637           0.9985          186.56
   grouped runs                    66,259           66,261           0.9891          370.27
   grouped runs, min and max       130,718          66,293           0.9886          370.18
   alternating, min and max        66,291           66,293           0.9886          370.13
   filter, ungrouped, min and max  131,187          65,654           0.9982          190.07
   ==============================  ===============  ===============  ==============  ============

Every job is two tile cycles longer than in release 1.1 by the writer's
second pass (release 1.2). The jobs without minimum and maximum keep their
release 1.2 tile cycles exactly. The ungrouped job with minimum and maximum
takes 32,739 cycles more than the one without them, against 32,771 (n/2 + 3)
less four for each poll read that the plain job waited for, at most eight
here, so 32,735 to 32,771 by specification section 7.10. The grouped job over
runs of one group takes exactly the tile cycles of the same job with
alternating ids, 66,293.

With host writes at line rate the ungrouped job with minimum and maximum read
135.04 MB/s of column data (release 1.1: 82.64) and the grouped job over runs
175.16 MB/s (139.92), with host writes at 120.32 and 120.68 MB/s. A mix of a
grouped and a filtered job with minimum and maximum took 99,129 and 99,003
tile cycles alone and beside host writes, with equal traces of 6,144 entries.

One engine out of context (make engines-ooc at 20ba4e7, whose engine is that
of 38b80ef) takes 1,689 logic cells, 692 FF and 4 EBR at 90.02 MHz against
66.7, where release 1.2 took 1,727, 628 and 4 at 86.66 MHz. That is 5.8% over
the 1,596 of release 1.0, against the limit of 1,755.

4 Routed clocks
===============

The table gives Fmax in MHz of every clock on every seed, the DQ enable input
and the worst crossing slack. Every hold was met.

.. table:: Routed clocks, 38b80ef

   ======  ========  =======  ==========  =======  =========  ==============  ===========
   Seed    tile_clk  mem_clk  eth_tx_clk  rxc      DQ enable  Crossing slack  router1 (s)
                                                   ns         ns
   ======  ========  =======  ==========  =======  =========  ==============  ===========
   1 *     70.41     127.18   185.12      202.43   7.297      5.238           1,077
   2       68.56     124.58   169.00      200.04   6.432      5.238           1,211
   3       70.48     124.16   168.12      190.88   6.695      5.042           1,129
   4       70.71     123.70   172.44      199.88   7.406      4.883           1,169
   ======  ========  =======  ==========  =======  =========  ==============  ===========

Release 1.2 gave tile_clk 64.16 to 68.40 MHz, mem_clk 117.19 to 125.30 MHz,
DQ enable 7.727 to 8.433 ns and a worst crossing slack of 1.106 ns. The worst
crossing is now the net from the uart_rx I/O cell register into the
console's first synchronizer stage, 4.762 to 5.117 ns against one mem_clk
period. The PHY's release register sits beside the controller on seed 1
(X99/Y33), not by the pins, because its two legs cost the placer the same wire
wherever it lies between them, so the enable input came down by about 1 ns
and not to the 3.3 ns of a register by the pins (Known Issues, W3).

5 Utilization
=============

unit_utilization.py attributed the routed netlist of seed 1.

.. table:: Cells per unit, c928855 and 38b80ef, seed 1

   =================================  ========  ========  ========  ======  ======  ===  ===
   Unit                               Estimate  Logic     Logic     FF      FF      EBR  EBR
                                                c928855   38b80ef   1.2     1.3     1.2  1.3
   =================================  ========  ========  ========  ======  ======  ===  ===
   Column stream channels             8,000     8,136     8,115     3,155   3,151   16   16
   Selection units                    6,000     3,631     3,585     1,660   1,651   0    0
   Multiply-add units                 8,400     8,155     8,151     8,766   8,770   0    0
   Aggregation units                  4,800     7,506     7,396     2,506   2,754   16   16
   Regular-expression matchers        13,600    9,901     9,875     4,518   4,515   8    8
   Stream crossbar and FIFOs          3,000     7,462     7,382     5,810   5,810   16   16
   Job queues, dispatcher, registers  2,000     5,573     5,697     2,069   2,076   4    4
   Trace capture                      1,200     2,171     2,171     1,707   1,706   24   24
   Tile enable tree and other         -         65        65        70      84      0    0
   Shell                              6,000     5,683     5,653     3,434   3,435   12   12
   Total                              53,000    58,283    58,090    33,695  33,952  96   96
   =================================  ========  ========  ========  ======  ======  ===  ===

The four aggregation units take 7,396 logic cells, 8.4% over the 6,826 of
release 1.0 and under the limit of 7,508, where release 1.2 gave 7,506 with
the held engine. A seed 1 run of 20ba4e7, before the shell change, gave
7,379. The dispatcher row grows by 124 cells with unchanged RTL, the same
shift of the split among units as W11 records, and stays above its goal
(Known Issues, K3).

6 Continuous integration
========================

bash .ci/run passed all 13 stages in a fresh clone of 38b80ef with an empty
HOME in 14 min 52 s, against 20 min 18 s for release 1.2. It ran after make
full, alone on the machine. The CI top-level set passed 32 of 32 cases, the
model tests 504, and the planted-fault stage caught all 22 active rows,
F27, F28 and F31 on the changed aggregation lines among them. The fault stage
runs four checks side by side from 38b80ef, where it ran two. Run alone with
two it took 21 min 11 s at 9936f0a, and it ended CI at c928855.

7 Not run
=========

make ooc beyond make engines-ooc for the aggregation engine, make model and
the design without the matchers were not run on release 1.3. No dispatcher
or protocol RTL changed since release 1.2. A floorplan entry holding the PHY's
release register by the pins was not tried. The new top-level cases
power_up_late_lock and console_first_cycle ran at the full size in top-full,
and not in Icarus.

8 Placement
===========

The placement of the committed seed is drawn below in the colours of the
release records.

.. image:: images/2026-12-23-release-38b80ef-seed1.png
