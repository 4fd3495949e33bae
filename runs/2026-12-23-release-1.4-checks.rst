.. ============================================================================
.. 2026-12-23-release-1.4-checks.rst  Release checks of 265ce01, release 1.4
.. ============================================================================

====================================================
Run Record: Release Checks of 265ce01 (Release 1.4)
====================================================

1 Summary
=========

make -k -j4 full was run from a clean clone of 265ce01 with an empty HOME and
passed every check in 64 min 24 s, beside the other runs of section 7. 265ce01 is release 1.4. The result writer serves every
aggregation job handed to it at once, with one entry per aggregation engine
(specification section 7.7), and the SDRAM PHY's release register is held by
the DQ pins by a register line of the floorplan (SDRAM timing section 5.4).
make ooc, make model and the design without the matchers were run on the same
commit in clones of their own beside it. CI figures are given in section 7.

2 Results
=========

The table gives each check of make full on release 1.3 and on release 1.4.

.. table:: Release checks, 38b80ef and 265ce01

   ==================  ===============================================  ===============================================  ======
   Check               38b80ef (release 1.3)                            265ce01 (release 1.4)                            Result
   ==================  ===============================================  ===============================================  ======
   fpga-full           four seeds routed, every clock and hold met      four seeds routed, every clock and hold met      pass
   crossing bounds     99 + 1,427 endpoints, worst slack 4.883 ns       99 + 1,427 endpoints, worst slack 4.617 ns       pass
   routed I/O check    every seed, DQ enable 6.432 to 7.406 ns          every seed, DQ enable 2.354 to 2.733 ns          pass
   bitstream           1,486,805 bytes                                  1,491,322 bytes                                  packed
   top-full            39 of 39 tests, full size                        46 of 46 tests, full size                        pass
   top-coverage        4,055 of 4,192 RTL lines, 96.7%                  4,086 of 4,220 RTL lines, 96.8%                  pass
   top-icarus          no unknown control output after reset            no unknown control output after reset            pass
   top-netlist         Q6 on the netlist, 797 tile cycles as in RTL     Q6 on the netlist, 797 tile cycles as in RTL     pass
   top-rate            tile 180.47 MB/s, host 120.57 MB/s, no drop      tile 180.47 MB/s, host 120.57 MB/s, no drop      pass
   top-extremes-rate   every bar met                                    every bar met, masked jobs added (section 4)     pass
   mem-full            272.1 MB/s at 150 MB/s demand, 347.3 unlimited   272.1 MB/s at 150 MB/s demand, 347.3 unlimited   pass
   vboard              full session passed in 53 s                      full session passed in 55 s                      pass
   ==================  ===============================================  ===============================================  ======

The rate job's 688,848 tile cycles and 6,144 trace entries are those of
releases 1.1 to 1.3, with and without host traffic. The release 1.0 to 1.3
tables of the top-level cases pass unchanged, so every job alone keeps its
release 1.3 tile cycles. make top-full and make top-coverage first build a
top level whose dispatcher is taken from 38b80ef and run four_readouts on it,
for the comparison in section 3.

3 Read-outs side by side
========================

The top-level cases of the writer gave the figures below at the full size.
Every result, result block and status word matched the model.

.. table:: Writer cases, full size

   ===============================================  ===================  ===================  ===========
   Case                                             Release 1.3 writer   265ce01              Bound
   ===============================================  ===================  ===================  ===========
   aggregation chain beside a 512-group read-out    18,917 tile cycles   335 (327 alone)      -
   its end to status beside 16 and 512 groups       -                    112 (112 alone)      214
   write chain beside a 512-group read-out          312 (300 alone)      312                  365
   four 512-group jobs: last status after last end  77,766               20,558               -
   four 512-group jobs: largest tile-cycles field   100,969              43,761               -
   write chain beside the four read-outs            -                    363 (302 alone)      623
   job posted during the four: write to fetch       -                    39                   149
   job posted during the four: fetch to start       -                    104 (104 alone)      130
   ===============================================  ===================  ===================  ===========

The four jobs end within 28 cycles of one another, and their end-to-status
delays are 20,558, 19,569, 20,563 and 19,567 cycles against 20,504, 19,478,
20,502 and 19,479 alone, against bounds of 47,560 to 70,133. Each bound is
loose for so long a read-out, because its burst term takes the worst wait for
every burst (Known Issues, W34). The release 1.3 figures of the four jobs come
from the comparison build of the same run.

mix_m_twice gave equal tile cycles and identical traces for every point of its
sweep run twice without a tile reset, and overlapped_with_host identical
traces alone and beside host writes at line rate. The failing, HOLD and tile
reset cases during read-outs passed against the outcomes of interface
section 5.

4 Aggregation rates
===================

make top-extremes-rate gave the figures of release 1.3 for every job alone:
65,637 tile cycles for the ungrouped job with minimum and maximum (0.9985
counted rows per cycle), 32,739 more than the job without them (32,735 to
32,771 by specification section 7.10), and 66,293 for the grouped job over
runs and with alternating ids. Column reads were 186.56 and 135.04 MB/s alone
and with host writes for the ungrouped job and 370.18 and 175.16 MB/s for the
grouped one. The ungrouped job with a row mask took 65,701 tile cycles without
minimum and maximum and 65,708 with them (0.9975 and 0.9974 rows per cycle,
interface section 3.4 gives 1.0, the bar being 67,563), 7 cycles apart against
4 to 8.

The mix of a grouped and a filtered job with minimum and maximum took 99,129
and 98,543 tile cycles, against 99,129 and 99,003 in release 1.3, alone and
beside host writes with equal traces. The second job's read-out no longer
waits for the first one's.

5 Routed clocks
===============

The table gives Fmax in MHz of every clock on every seed, the DQ enable input
and the worst crossing slack. Every hold was met.

.. table:: Routed clocks, 265ce01

   ======  ========  =======  ==========  =======  =========  ==============  ===========
   Seed    tile_clk  mem_clk  eth_tx_clk  rxc      DQ enable  Crossing slack  router1 (s)
                                                   ns         ns
   ======  ========  =======  ==========  =======  =========  ==============  ===========
   1 *     64.37     127.36   186.22      195.47   2.354      5.028           1,612
   2       65.89     123.55   171.91      192.09   2.711      4.823           1,477
   3       64.43     123.87   175.38      202.43   2.389      4.810           1,519
   4       66.71     123.52   167.50      196.12   2.733      4.617           1,534
   ======  ========  =======  ==========  =======  =========  ==============  ===========

Release 1.3 gave tile_clk 68.56 to 70.71 MHz, mem_clk 123.70 to 127.18 MHz and
DQ enable 6.432 to 7.406 ns. The PHY's release register is held at X2/Y60,
midway along the DQ pins, so the enable input is 2.354 to 2.733 ns on every
seed against 9.54 ns and the bar of 6 ns. tile_clk lost about 4 MHz and keeps
4.5 ns or more of slack at 50 MHz. On every seed its worst path ends at the
tile memory arbiter's capture registers, through the grant formed from the
requesters' registers across the tile: from channel 1 on seed 1, from the
dispatcher's request registers on seeds 2 and 4 and from the arbiter's own
grant register on seed 3. The loss was not traced further. The run that held
the register by the pins on the RTL of release 1.3 (331288e) gave 63.31 MHz on
seed 1 and 68.82 MHz on seed 2, so part of it comes with the placement around
the held register. The routers ran four seeds beside the no-matchers run and
other work, so their times are not comparable with release 1.3.

6 Utilization
=============

unit_utilization.py attributed the routed netlist of seed 1.

.. table:: Cells per unit, 38b80ef and 265ce01, seed 1

   =================================  ========  ========  ========  ======  ======
   Unit                               Estimate  Logic     Logic     FF      FF
                                                38b80ef   265ce01   1.3     1.4
   =================================  ========  ========  ========  ======  ======
   Column stream channels             8,000     8,115     8,110     3,151   3,150
   Selection units                    6,000     3,585     3,652     1,651   1,657
   Multiply-add units                 8,400     8,151     8,142     8,770   8,771
   Aggregation units                  4,800     7,396     7,219     2,754   2,755
   Regular-expression matchers        13,600    9,875     9,885     4,515   4,518
   Stream crossbar and FIFOs          3,000     7,382     7,391     5,810   5,818
   Job queues, dispatcher, registers  2,000     5,697     5,803     2,076   2,183
   Trace capture                      1,200     2,171     2,222     1,706   1,708
   Tile enable tree and other         -         65        58        84      71
   Shell                              6,000     5,653     5,670     3,435   3,435
   Total                              53,000    58,090    58,152    33,952  34,066
   =================================  ========  ========  ========  ======  ======

The block RAM and multiplier counts are those of release 1.3 (96 and 96). The
dispatcher row grew by 106 logic cells and 107 FF, against the 200 to 310
logic cells and 110 FF that specification section 7.7 derives. Out of
context the dispatcher grew by 453 LUT4 (4,481 against 4,028), which the
specification traces. The routed row grew by less, and the aggregation units
fell by 177 cells with unchanged RTL, so about that much of the split among
units moved between rows (Known Issues, W11). A one-seed run of the writer
before its yield change (a61215d with release 1.3's flow) gave 5,784.

7 Other runs on 265ce01
=======================

make ooc passed every unit with its margin. The dispatcher gave 4,481 LUT4,
1,564 FF, 4 EBR and 30 TRELLIS_DPR16X4 at 93.15 MHz against 66.67, and every
other unit gave the figures of release 1.3: selection 131.41 MHz, multiply-add
153.00, aggregation 90.02, matcher 110.14, channel 120.55, crossbar 166.92,
trace 114.04, memory core 168.32 (177.71 before the DQ release moved a cycle
earlier in release 1.3), speed bridge 121.42 (tile) and 210.61 (mem). make
model passed: dispatcher 939,104 states in 148 s, host link 2,689,304 states
in 21 s, and all 18 seeded faults caught, in 7 min 18 s.

The design without the matchers (make fpga-full FPGA_VARIANT=no_matchers)
met every clock and hold on all four seeds in 33 min: tile_clk 78.68 to 80.90
MHz, mem_clk 117.74 to 121.52, eth_tx_clk 168.98 to 178.99, rxc 177.15 to
206.87, worst crossing slack 5.016 ns and DQ enable 2.359 to 2.656 ns. At
276757b, its last run before this release, it gave tile_clk 79.84 to 82.21
MHz and mem_clk 109.03 to 123.43.

bash .ci/run in a fresh clone of 9b22532, which adds the fault rows F32 to F37
and this record's first version to 265ce01, passed all 13 stages in 22 min 32 s
with an empty HOME: the top-level CI set 33 of 33, 504 model tests and all 26
active fault rows caught. That is over the twenty-minute aim (14 min 52 s at
release 1.3), because F36 and F37 still ran the top-level CI set as their
check and the new tile and top-level cases run in CI. 51dad7b gave F36 and F37
the cheaper checks that catch them, and bash .ci/run in a fresh clone of
c2840eb then passed all 13 stages in 18 min 2 s, the top-level CI set 33 of
33 and all 26 active fault rows caught, within the aim.

8 Not run or not checked
========================

make full ran its four seeds beside the no-matchers run, make ooc and make
model, so router times and wall time are longer than a run alone. The
top-level bench does not show a status write waiting behind one result write,
and the HOLD outcomes of the start sequencer are not covered there (Known
Issues, W35).
