.. ============================================================================
.. 2026-12-22-rebuild.rst  Rebuilt crossbar and dispatcher, unit and full-size runs
.. ============================================================================

=====================================================
Run Record: Rebuilt Crossbar and Dispatcher (Routing)
=====================================================

1 Summary
=========

The crossbar was rebuilt on port roles (spec 7.5) and the dispatcher around
two sequencers and a narrow configuration bus (spec 7.7). Every rebuilt unit
meets its clock out of context with a third of margin. The whole design now
packs into 56,566 logic cells (67%) against 71,256 (85%) before, and
router2's best overuse fell from 37,354 to 5,095, but it still does not route.
The design without the matchers (45,145 logic cells, 53%) came down to 266 to
529 overused wires and then climbed again, where the earlier design without
matchers (57,299 cells) routed on every seed. No routed netlist of the rebuilt
RTL exists, so no placement picture, routed Fmax, crossing bound or I/O check
was made for it.

2 Units out of context
======================

Each unit was synthesized alone with scripts/flow/ooc.sh and placed and routed
by nextpnr-ecp5 with the clock constrained at 66.67 MHz (50 MHz and a third).
Before figures are the committed units before the rebuild, run the same way.

.. table:: Rebuilt units out of context (tile_clk, 66.67 MHz constraint)

   ====================  ===============  =====  ===  ==========  ==================
   Unit                  LUT4             FF     EBR  Fmax (MHz)  Before (LUT4, MHz)
   ====================  ===============  =====  ===  ==========  ==================
   sb_crossbar           7,623            5,794  16   166.92      see section 4
   sb_column_channel     878              394    2    120.55      857, 122.19
   sb_dispatcher         3,908            1,347  4    92.24       6,885, 87.54
   sb_tile_registers     843              276    0    177.8       2,493, 195
   sb_tile_memory_arb.   736              250    0    104.5       994, 96.6
   sb_trace              2,241            1,739  24   114.04      -
   sb_select_engine      1,051            412    0    133.69      1,105, 137.46
   sb_multiply_add       1,756            1,460  0    157.95      1,730, 162.73
   sb_aggregate_engine   1,633            716    3    108.28      1,535, 98.63
   sb_regex_engine       1,323            1,454  1    102.51      1,282, 105.99
   ====================  ===============  =====  ===  ==========  ==================

The crossbar, channel, dispatcher and trace rows come from make fabric-ooc and
make control-ooc at 944b9ec; the registers, arbiter and engines from the
same script run on each unit while it was rebuilt, before its commit.

3 Full-size runs
================

All runs used make fpga-full (router2, static placer, the floorplan of
fpga/starboard.floorplan) on four seeds side by side.

.. table:: Place and route of the rebuilt design

   ================================  =============  ===========  ==========  ===========================
   Run                               Logic cells    Seeds        Passes      Best overused wires
   ================================  =============  ===========  ==========  ===========================
   whole design, snapshot            56,425 (67%)   1 to 4       24 to 26    6,856 to 8,133
   whole design, 4977cf8             56,566 (67%)   1 to 4       16 to 32    5,095 to 5,680
   without matchers, 4977cf8         45,145 (53%)   1 to 4       59 to 77    266 to 529, then rising
   whole design before, 900fc53      71,256 (85%)   1 to 4       -           37,354 to 38,618
   ================================  =============  ===========  ==========  ===========================

The snapshot was the working tree while the dispatcher was still being
debugged, with the final connection table and the first floorplan of the
rebuild. A fifth seed of it was run with router2's heat map. Its congestion by
tile put the densest routing at rows 72 to 80, columns 104 to 120, where
matchers 4 to 7 sat side by side at the end of block RAM row 70, and at rows
48 to 56, columns 0 to 8, by the speed bridge and matcher 0. By net it led
with the matchers' own logic, the multiply-add engines, the channels' write
data to the tile memory arbiter and the matcher pattern load bus.

.. code-block:: text

   4081 u_tile.matchers[].present.u_engine
   3001 u_tile.streaming_engines[].multiply_add.u_engine
   1423 u_tile.request_wdata[]
   1339 u_tile.pattern_data[]
   1015 u_tile.streaming_engines[].selection.u_engine
    892 u_tile.u_crossbar.destinations[].pipe

4977cf8 spread the matchers along rows 46 and 82 and registered the pattern
load bus once with a copy per half. The best overuse fell from 6,856 to 5,095,
and every seed climbed again after its best pass. The same netlist without the
matchers came within a few hundred wires of routing and then climbed as well,
so the matchers alone are not the cause. No heat map of 4977cf8 was made.

The first run of the snapshot failed the netlist check: no port read pipe 4
in the connection table of that moment, so synthesis removed its block RAM.
The table search now requires every pipe to be read by some port, and the
second failure, four dispatcher block RAMs in a floorplan range of two sites,
was fixed in the floorplan.

Seed 1 of both variants was run again at 6cc1a9c (RTL as 4977cf8) with
router2's heat map. Without the matchers the best pass (31) left 431 overused
wires, and its congestion by tile sat almost entirely at rows 8 to 31,
columns 32 to 55, with a smaller spot at rows 56 to 71 in the same columns.
Those are the columns where the floorplan packed the four pipes of each half
(columns 40 to 55 of block RAM rows 22 and 70). By net, the pipes' own logic
and their head words led, then the multiply-add and selection engines that
feed and read them and the channels' write data.

.. code-block:: text

   congestion 863 in all, per 8 x 8 band (without matchers, pass 31)
   rows        24    32    40    48    56
   8            2    24    80   100    16
   16           2    30   172   126    22
   24           0     6    40    47    14
   64           0     2    32    30     4

   by net (pass 31)               without matchers   whole design (pass 21)
   crossbar pipes                 209                665
   crossbar pipe head words       92                 506
   multiply-add engines           113                721
   channels' write data           111                798
   selection engines              93                 683
   matchers                       -                  1,535

The whole design's best pass (21) left 4,766 overused wires, spread over the
same columns, the speed bridge at rows 40 to 55 columns 0 to 15, and the
matchers of row 82. df978f9 spreads the four pipes of each half along its
row, between the aggregation units (columns 28 to 86), and both variants were
started on four seeds from it. Their outcome is recorded in the next run
record once they finish.

4 Before and after
==================

The table compares the earlier design with the rebuilt one. Routed figures of
the earlier design come from 86d4af6 seed 3; the rebuilt design has no routed
netlist, so its figures are out of context or from packing.

.. table:: Before and after the rebuild

   ===================================  ========================  ==========================
   Item                                 Before                    Rebuilt
   ===================================  ========================  ==========================
   Crossbar connections                 234                       110
   Crossbar with pipes, logic cells     16,582 (routed)           7,623 LUT4 (out of context)
   Dispatcher, registers, arbiter       10,464 (routed)           5,487 LUT4 (out of context)
   Whole design, logic cells            71,256 (85%)              56,566 (67%)
   Whole design, best overuse           37,354                    5,095
   Design without matchers              routes, 8 of 8 seeds      does not route, best 266
   ===================================  ========================  ==========================

5 What failed or was not run
============================

* The whole design with the matchers does not route (K1). Neither does the
  rebuilt design without the matchers on the four seeds tried.
* No routed netlist exists, so the per-unit utilization from a routed netlist,
  routed Fmax and hold, the crossing bounds, the routed I/O check (the per-lane
  DQ release included), the placement picture and the bitstream were not
  made for the rebuilt RTL. Per-unit counts from the packed netlist were not
  used, because cell names before placement do not follow the hierarchy well
  enough to attribute them.
* Whether the register bus and console changes (afbc1a7) close mem_clk on the
  committed seed is unknown until a routed run exists.
