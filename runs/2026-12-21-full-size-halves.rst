.. ============================================================================
.. 2026-12-21-full-size-halves.rst  Full-size runs with the tile in two halves
.. ============================================================================

======================================================
Full-Size Runs with the Tile in Two Halves, 2026-12-21
======================================================

1 Result
========

The design without the matchers routed at full size for the first time
(dc70399, make fpga-full FPGA_VARIANT=no_matchers, seed 2). Router2 ended
with no overused wire after 201 passes and 1,009 s. Both Ethernet clocks meet
their targets and both memory-side clocks miss, tile_clk by 1.47 ns and
mem_clk by 0.32 ns. nextpnr reported no hold violation, and every one of the
99 listed crossing endpoints is within its bound (check_crossings.py).

.. table:: Routed Fmax, dc70399 without matchers, seed 2

   ==========  ==========  ========  ========  ===
   Clock       Target MHz  Fmax MHz  Slack ns  Met
   ==========  ==========  ========  ========  ===
   tile_clk    50          46.58     -1.469    no
   mem_clk     100         96.95     -0.315    no
   rgmii_rxc   125         135.14    0.600     yes
   eth_tx_clk  125         155.93    1.587     yes
   ==========  ==========  ========  ========  ===

The other three seeds did not finish. Their overuse fell as fast as seed 2's,
to 5, 17 and 22 wires, and then rose and fell between about 20 and 600 wires
for 370 to 390 passes until they were stopped. The whole design with its
matchers (70,975 logic cells, 84%) levelled off at 39,975 overused wires
after seven passes, against 61,871 to 78,000 in every earlier attempt, so it
still does not route.

All runs used nextpnr-ecp5 0.11.1 with --85k --package CABGA554 --speed 8,
fpga/starboard.lpf, the floorplan of their commit, the static placer and
router2.

2 Change
========

In every earlier run the port multiplexers of the crossbar gathered in the
band between the two block RAM rows that held the channels and pipes, because
each port read two channels and two pipes from anywhere in the tile and the
placer draws a multiplexer toward the middle of its four sources.
scripts/flow/wire_demand.py, a RUDY estimate on the placed netlist, put the
demand there at about two and a half times the device's mean.

The connection table was searched again (scripts/crossbar_search.py --halves)
so that all but 6 of its 234 connections stay within one of two halves of the
tile, and the floorplan puts each half's channels, pipes and aggregation tables
on its own block RAM row beside its own multiply-add row (spec section 10).
Every job shape still places, every pair of mix shapes runs together, and two
Q6 jobs place at once. The placements below are seed 1 of each commit, from
the same nextpnr options.

.. table:: Wire demand of the placed design without matchers (wire_demand.py)

   ========================================  ========================  ===========================
   Figure                                    f671f0e                   dc70399
   ========================================  ========================  ===========================
   placer wirelength after annealing         500,708                   456,886
   mean demand per tile                      56.9                      52.7
   demand at the busiest tenth of the tiles  115.8 and over            94.3 and over
   busiest 8 x 8 band                        165                       128
   router2 overused wires, passes 1, 4, 8    80,950  26,154  16,774    75,819  18,133  5,279
   router2 result                            levelled at about 16,300  0 after 201 passes (seed 2)
   ========================================  ========================  ===========================

Two side trials with the same netlist moved the upper half's pipes to columns
78 to 93, or to 96 to 120 with the MAC on the middle row. Their placements had
a higher mean demand (54.8 and 58.1) and busiest tenth (100.7 and 109.3), so
they were not routed.

3 Utilization
=============

Logic cells are nextpnr's TRELLIS_COMB, one LUT4 or half of a carry or LUT RAM
cell each, counted by the hierarchy of the routed netlist. The estimates are
the specification's LUT figures.

.. table:: Utilization, dc70399 without matchers, seed 2

   =================================  ============  ======  ===  ======  ==============================
   Unit                               Logic cells   Flops   EBR  MULT18  Estimate, LUT4
   =================================  ============  ======  ===  ======  ==============================
   crossbar with pipes                17,064        6,794   16   0       3,000
   dispatcher                         8,704         3,857   2    0       2,000 (with queues, registers)
   multiply-add engines (6)           8,243         8,724   0    96      8,400
   column channels (8)                5,624         2,043   16   0       8,000
   selection engines (4)              3,494         1,639   0    0       6,000
   trace                              3,339         1,648   24   0       1,200
   aggregation engines (4)            2,176         1,340   12   0       4,800
   tile registers and memory arbiter  888           509     0    0       in the dispatcher's
   MAC and host link                  2,542         1,322   10   0       6,000 for the shell
   SDRAM controller and arbiter       963           441     0    0
   speed bridge                       815           493     2    0
   register bus, console, flash       953           870     0    0
   I/O, enable tree, gates            2,163         126     0    0
   total                              56,968 (68%)  29,806  82   96      39,400 without matchers
   =================================  ============  ======  ===  ======  ==============================

4 Routed worst paths
====================

nextpnr's critical paths were read with scripts/flow/placed_timing.py given
the routed net delays (an SDF written from the routed netlist), which gives the
same Fmax as nextpnr for every clock and lists every failing endpoint.

All 35 failing tile_clk endpoints start at one flop of the trace's registered
event inputs. The placer kept that flop beside its source in the crossbar, 117
tiles from the trace, so 6.7 ns of the path is one net, and a further 6.1 ns
net over six tiles was a detour that router2 took through a congested area.
The rest is the trace's queue logic, about ten levels.

The six failing mem_clk endpoints are the speed bridge's write pledge count,
reached from the request FIFO through the take decision and a 59-tile net
(-0.315 ns), the trace buffer's read data into the register bus's read
multiplexer (-0.129 ns), and the SDRAM controller's command decision (-0.112 ns,
W1).

.. table:: Fixes made for the next run

   ============================================  ======================================================
   Path                                          Fix
   ============================================  ======================================================
   trace event input across the tile             a second register on every event input, so one can
                                                 sit by the source and one by the trace (events are
                                                 taken two cycles late, interface section 6)
   bridge take decision into the pledge count    a taken write is counted a cycle later, and at most
                                                 one write is taken in three cycles instead of two
   trace buffer read data into the register bus  registered once, one more mem_clk cycle per trace read
   ============================================  ======================================================

The SDRAM controller's path is left as it is (W1).

5 Placement
===========

The routed placement of seed 2 is drawn below (scripts/flow/placement_png.py).
The crossbar (red) sits in two bands, one in each half, the dispatcher (green)
in the middle, and the shell (yellow) on the right.

.. image:: images/2026-12-21-full-size-halves-no-matchers-seed2.png

6 What failed or was not checked
================================

tile_clk and mem_clk miss their targets on the one routed seed. Seeds 1, 3 and
4 did not finish routing, so the committed seed (1) has no routed result, and
make fpga-full made no picture or bitstream of its own. The routed I/O delays
of the SDRAM and RGMII interfaces were not compared with their budgets. The
whole design with the matchers did not route.
