.. ============================================================================
.. 2026-12-23-release-1.1-checks.rst  Release checks of f55b230, release 1.1
.. ============================================================================

====================================================
Run Record: Release Checks of f55b230 (Release 1.1)
====================================================

1 Summary
=========

make -k -j4 full was run from a clean clone of f55b230 with an empty HOME and
passed every check in 42 min 56 s. f55b230 is release 1.1, which adds minimum
and maximum to the aggregation units. Its design sources differ from those of
44ba95b (runs/2026-12-23-aggregation-extremes.rst) by two comments in the
SDRAM controller and PHY, and the two runs gave the same netlist apart from
the clone path in its source attributes, the same timing, utilization and I/O
reports and the same placement picture. bash .ci/run passed all 12 stages in
a fresh clone of f55b230 in 14 min 53 s, and make model passed there.

2 Results
=========

The table gives each check of make full on release 1.0 and on release 1.1.

.. table:: Release checks, 276757b and f55b230

   ==================  ===============================================  ===============================================  ======
   Check               276757b (release 1.0)                            f55b230 (release 1.1)                            Result
   ==================  ===============================================  ===============================================  ======
   fpga-full           four seeds routed, every clock and hold met      four seeds routed, every clock and hold met      pass
   crossing bounds     99 + 1,427 endpoints, worst slack 2.569 ns       99 + 1,427 endpoints, worst slack 3.062 ns       pass
   routed I/O check    every seed, DQ enable 6.184 to 7.438 ns          every seed, DQ enable 6.677 to 7.627 ns          pass
   bitstream           1,461,652 bytes                                  1,480,446 bytes                                  packed
   top-full            21 of 21 tests, full size                        25 of 25 tests, full size                        pass
   top-coverage        3,973 of 4,116 RTL lines, 96.5%                  3,981 of 4,124 RTL lines, 96.5%                  pass
   top-icarus          no unknown control output after reset            no unknown control output after reset            pass
   top-netlist         Q6 on the netlist, 795 tile cycles as in RTL     Q6 on the netlist, 795 tile cycles as in RTL     pass
   top-rate            tile 180.49 MB/s, host 120.57 MB/s, no drop      tile 180.49 MB/s, host 120.57 MB/s, no drop      pass
   mem-full            272.1 MB/s at 150 MB/s demand, 347.3 unlimited   272.1 MB/s at 150 MB/s demand, 347.3 unlimited   pass
   ==================  ===============================================  ===============================================  ======

The rate job asks for no minimum or maximum, and its 688,848 tile cycles and
6,144 trace entries are those of release 1.0. The four new top-level cases are
in top-full and in the coverage run. sb_aggregate_engine.v is covered at 95.1%
of its lines.

3 Routed clocks
===============

The table gives Fmax in MHz of every clock on every seed. Every hold was met.

.. table:: Routed clocks, f55b230

   ======  ========  =======  ==========  =======  ===========
   Seed    tile_clk  mem_clk  eth_tx_clk  rxc      router1 (s)
   ======  ========  =======  ==========  =======  ===========
   1 *     69.03     125.39   183.82      204.29   1,597
   2       67.24     117.74   180.54      192.34   1,650
   3       66.58     123.59   181.98      196.73   1,586
   4       66.80     125.22   184.03      200.36   1,551
   ======  ========  =======  ==========  =======  ===========

Release 1.0 gave tile_clk 66.85 to 70.85 MHz and mem_clk 125.22 to 127.39 MHz.
The committed seed's worst mem_clk path is the SDRAM read data from a DQ input
register to the host link, 7.97 ns with 6.99 ns of routing, as in release 1.0.
router1 ran beside bash .ci/run and make model, and took longer than the
1,144 to 1,255 s of release 1.0.

4 Utilization
=============

unit_utilization.py attributed the routed netlist of seed 1.

.. table:: Cells per unit, 276757b and f55b230, seed 1

   =================================  ========  ========  ========  ======  ======  ===  ===
   Unit                               Estimate  Logic     Logic     FF      FF      EBR  EBR
                                                276757b   f55b230   1.0     1.1     1.0  1.1
   =================================  ========  ========  ========  ======  ======  ===  ===
   Column stream channels             8,000     8,168     8,118     3,158   3,157   16   16
   Selection units                    6,000     3,629     3,616     1,657   1,657   0    0
   Multiply-add units                 8,400     8,139     8,152     8,762   8,771   0    0
   Aggregation units                  4,800     6,826     7,274     2,853   2,503   12   16
   Regular-expression matchers        13,600    10,001    9,998     4,514   4,516   8    8
   Stream crossbar and FIFOs          3,000     7,414     7,469     5,811   5,812   16   16
   Job queues, dispatcher, registers  2,000     4,880     5,036     1,952   1,950   4    4
   Trace capture                      1,200     2,200     2,165     1,705   1,707   24   24
   Tile enable tree and other         -         57        65        80      69      0    0
   Shell                              6,000     5,684     5,676     3,434   3,434   12   12
   Total                              53,000    56,998    57,569    33,926  33,576  92   96
   =================================  ========  ========  ========  ======  ======  ===  ===

The aggregation units grow by 6.6%, within the limit of a tenth (7,508). Units
whose RTL did not change move by up to 55 cells, which is the scatter of the
mapper and the attribution. The crossbar (7,469) and the dispatcher row (5,036)
stay above their design goals of about 7,000 and 4,000 (Known Issues, K2 and
K3).

5 Not run
=========

make ooc was not run on release 1.1. The two changed units were run alone
(runs/2026-12-23-aggregation-extremes.rst), and the others are unchanged since
release 1.0. The design without the matchers was not run on release 1.1.

6 Placement
===========

The placement of the committed seed is drawn below, the crossbar red, the
dispatcher green, the shell yellow and the trace purple.

.. image:: images/2026-12-23-release-f55b230-seed1.png
