.. ============================================================================
.. 2026-12-23-release-1.2-checks.rst  Release checks of c928855, release 1.2
.. ============================================================================

====================================================
Run Record: Release Checks of c928855 (Release 1.2)
====================================================

1 Summary
=========

make -k -j4 full was run from a clean clone of c928855 with an empty HOME and
passed every check in 37 min 21 s. make control-ooc (49 s) and make model
(3 min 20 s) were run after it in the same clone and passed. c928855 is
release 1.2, which adds the result writer beside the end sequencer and the
virtual board. Its design sources are those of 1ff2d8a. A clean clone of
c9a8268, with the same design sources, had been run through make full on the
same machine before, and gave the same bitstream, timing, crossing, I/O and
utilization reports and placement picture. bash .ci/run passed all 13 stages
in a fresh clone of c928855 in 20 min 18 s, over the twenty-minute aim by
18 s.

2 Results
=========

The table gives each check of make full on release 1.1 and on release 1.2.

.. table:: Release checks, f55b230 and c928855

   ==================  ===============================================  ===============================================  ======
   Check               f55b230 (release 1.1)                            c928855 (release 1.2)                            Result
   ==================  ===============================================  ===============================================  ======
   fpga-full           four seeds routed, every clock and hold met      four seeds routed, every clock and hold met      pass
   crossing bounds     99 + 1,427 endpoints, worst slack 3.062 ns       99 + 1,427 endpoints, worst slack 1.106 ns       pass
   routed I/O check    every seed, DQ enable 6.677 to 7.627 ns          every seed, DQ enable 7.727 to 8.433 ns          pass
   bitstream           1,480,446 bytes                                  1,491,811 bytes                                  packed
   top-full            25 of 25 tests, full size                        34 of 34 tests, full size                        pass
   top-coverage        3,981 of 4,124 RTL lines, 96.5%                  4,047 of 4,184 RTL lines, 96.7%                  pass
   top-icarus          no unknown control output after reset            no unknown control output after reset            pass
   top-netlist         Q6 on the netlist, 795 tile cycles as in RTL     Q6 on the netlist, 797 tile cycles as in RTL     pass
   top-rate            tile 180.49 MB/s, host 120.57 MB/s, no drop      tile 180.49 MB/s, host 120.57 MB/s, no drop      pass
   mem-full            272.1 MB/s at 150 MB/s demand, 347.3 unlimited   272.1 MB/s at 150 MB/s demand, 347.3 unlimited   pass
   vboard              not built                                        full session passed in 60 s                      pass
   control-ooc         dispatcher 93.92 MHz, 3,763 LUT4                 dispatcher 95.68 MHz, 4,028 LUT4                 pass
   ==================  ===============================================  ===============================================  ======

Q6 ends in an aggregation engine and takes the two cycles of the writer's
second pass. The rate job ends in write channels, and its 688,848 tile cycles
and 6,144 trace entries are those of release 1.1. sb_dispatcher.v is covered
at 97.5% of its lines. make model explored 1,081,706 states of the dispatcher
model in 84 s and 2,689,304 of the host link model in 25 s, and caught all
eleven seeded faults.

The writer cases of top-full gave the figures below at the full size.

.. table:: Writer cases, full size, c928855

   ==========================  ===========================================================
   Case                        Figures
   ==========================  ===========================================================
   chain_beside_readout        write-channel chain 300 tile cycles alone, 312 beside 16
                               and 512 groups, bound 392; extremes chain 349 alone, 565
                               and 18,917 beside
   posted_during_readout       fetched 34 cycles after its sequence write (bound 149),
                               started 104 after the fetch (bound 122, idle figure 104)
   aggregations_ending_close   posted chain fetched 70 cycles after its write, started 149
                               after the fetch (bounds 149 and 176), 333 tile cycles
                               against 321 alone and the bound of 417
   readout_determinism         2,076 trace entries in both runs, equal
   ==========================  ===========================================================

3 Routed clocks
===============

The table gives Fmax in MHz of every clock on every seed. Every hold was met.

.. table:: Routed clocks, c928855

   ======  ========  =======  ==========  =======  ===========
   Seed    tile_clk  mem_clk  eth_tx_clk  rxc      router1 (s)
   ======  ========  =======  ==========  =======  ===========
   1 *     64.24     118.79   182.32      189.54   1,195
   2       66.49     119.05   184.06      177.05   1,143
   3       68.40     125.30   189.36      179.08   1,217
   4       64.16     117.19   175.84      193.84   1,142
   ======  ========  =======  ==========  =======  ===========

Release 1.1 gave tile_clk 66.58 to 69.03 MHz and mem_clk 117.74 to 125.39
MHz. The committed seed's worst tile_clk path runs from the dispatcher's
grant logic through a carry chain to a channel's read_last, 15.57 ns with
12.47 ns of routing. Its worst mem_clk path is now the SDRAM controller's DQ
release flip-flop to the tristate register of a DQ pin, 8.42 ns with 7.92 ns
of routing (Known Issues, W3), where release 1.1 had the SDRAM read data. The
worst crossing is the UART receive pin to the first stage of its
synchronizer, 8.894 ns against its bound of 10 ns.

4 Utilization
=============

unit_utilization.py attributed the routed netlist of seed 1.

.. table:: Cells per unit, f55b230 and c928855, seed 1

   =================================  ========  ========  ========  ======  ======  ===  ===
   Unit                               Estimate  Logic     Logic     FF      FF      EBR  EBR
                                                f55b230   c928855   1.1     1.2     1.1  1.2
   =================================  ========  ========  ========  ======  ======  ===  ===
   Column stream channels             8,000     8,118     8,136     3,157   3,155   16   16
   Selection units                    6,000     3,616     3,631     1,657   1,660   0    0
   Multiply-add units                 8,400     8,152     8,155     8,771   8,766   0    0
   Aggregation units                  4,800     7,274     7,506     2,503   2,506   16   16
   Regular-expression matchers        13,600    9,998     9,901     4,516   4,518   8    8
   Stream crossbar and FIFOs          3,000     7,469     7,462     5,812   5,810   16   16
   Job queues, dispatcher, registers  2,000     5,036     5,573     1,950   2,069   4    4
   Trace capture                      1,200     2,165     2,171     1,707   1,707   24   24
   Tile enable tree and other         -         65        65        69      70      0    0
   Shell                              6,000     5,676     5,683     3,434   3,434   12   12
   Total                              53,000    57,569    58,283    33,576  33,695  96   96
   =================================  ========  ========  ========  ======  ======  ===  ===

The dispatcher row grows by 537 logic cells and 119 FF with no EBR, against
the 510, 119 and none derived in specification section 7.7. It holds 80 LUT
RAM cells, the writer's queue and burst buffer among them. The aggregation
RTL is unchanged, but the row moves from 7,274 to 7,506, 9.96% over the 6,826
of release 1.0 and 2 cells under the limit of a tenth. make fpga-unit-stat,
run on f55b230 and c928855 on this machine, moves the same way (7,472 to
7,839) while the unchanged selection units go from 4,298 to 4,098, so the
split of the flattened design among the units shifts when a neighbour
changes (Known Issues, W11). Out of context the aggregation unit is unchanged
at 1,727 logic cells, 8.2% over release 1.0.

5 Not run
=========

make ooc was not run on release 1.2 beyond make control-ooc, because no other
unit changed since release 1.1. The design without the matchers was not run.
The four writer rows of the planted-fault table were caught in the CI run of
c928855, each in about four minutes.

6 Placement
===========

The placement of the committed seed is drawn below, the crossbar red, the
shell green, the dispatcher yellow, aggregation engine 1 blue and the trace
orange.

.. image:: images/2026-12-23-release-c928855-seed1.png
