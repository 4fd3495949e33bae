.. ============================================================================
.. 2026-12-21-full-size-halves.rst  Full-size runs with the tile in two halves
.. ============================================================================

======================================================
Full-Size Runs with the Tile in Two Halves, 2026-12-21
======================================================

1 Result
========

The design without the matchers now routes at full size. With the crossbar
table and floorplan split into two halves (dc70399) one seed of four routed.
With the timing fixes of section 4 (7d4e462) all four seeds routed, each after
116 to 415 router2 passes and 11 to 23 minutes of routing. With the next fixes
(cb7e871) none of the four did, and two of four further seeds (6 and 8) did.
Every routed seed meets eth_tx_clk and all but two meet rgmii_rxc, one meets
tile_clk, and none meets mem_clk, so make fpga-full still reports a failed
release. nextpnr reported no hold violation on any seed, and every listed
crossing endpoint (99, and 127 at cb7e871) is within its bound on every seed
(check_crossings.py).

.. table:: Routed Fmax (MHz) by seed, without matchers

   =======  =============  ===========  ===========  =============  ==============  ========================
   Commit   Seed           tile_clk 50  mem_clk 100  rgmii_rxc 125  eth_tx_clk 125  Router2 passes
   =======  =============  ===========  ===========  =============  ==============  ========================
   dc70399  2              46.58        96.95        135.14         155.93          201
   dc70399  1, 3, 4        not routed                                               stopped after 367 to 393
   7d4e462  1 (committed)  48.45        96.62        127.31         161.08          315
   7d4e462  2              52.03        85.80        130.91         144.63          116
   7d4e462  3              49.34        98.98        135.34         148.17          415
   7d4e462  4              49.46        95.28        116.78         141.06          139
   cb7e871  1 to 4         not routed                                               stopped after 535 to 860
   cb7e871  6              48.94        85.48        129.30         160.31          354
   cb7e871  8              47.02        96.25        124.63         140.88          305
   cb7e871  5, 7           not routed                                               stopped after 290 to 457
   =======  =============  ===========  ===========  =============  ==============  ========================

At dc70399 seeds 1, 3 and 4 came down to 5, 17 and 22 overused wires and then
wandered between about 20 and 600 for over 350 passes until they were
stopped. At cb7e871, whose only changes from 7d4e462 are four reset
synchronizers and eleven flops in the shell (section 4), no seed finished:
the four came down to 23, 9, 20 and 20 overused wires and then climbed again,
to between 103 and 5,703 after 535 to 860 passes, when they were stopped. Seed 4 of
cb7e871 was placed and routed again with --router2-tmg-ripup, which came
down to 9 overused wires and then wandered between about 20 and 55 for 600
passes, and with --router2-alt-weights, which was still at 1,911 after 110
passes. Both were stopped. Seeds 5 to 8 of cb7e871 were then run side by side with the
flow's own options, and seeds 6 and 8 routed. The design is therefore routable
by router2 only at the margin, and whether a seed finishes turns on small
changes.

The mem_reset fix of cb7e871 did not take effect: synthesis merged the four
new synchronizers into one, and seed 6's worst mem_clk path is again that
reset, 8.7 ns from the merged synchronizer to the SDRAM PHY registers
(-1.699 ns). A keep attribute on the wire between them did not stop the merge,
because the attribute reaches only flops that drive a kept wire directly. The
synchronizer flops themselves must be kept; that change is not made yet.

The whole design with its matchers (70,975 logic cells, 84%) levelled off at 39,975 overused wires after seven passes at dc70399, against
61,871 to 78,000 in every earlier attempt, so it still does not route.
Placed at 7d4e462 (seed 1, not routed), its wire demand averages 70.0 per tile
against 52.7 without the matchers, and peaks at 160 in an 8 x 8 band of the
lower half's hub (rows 72 to 79), where that half's channels, pipes,
aggregation tables and matchers meet. The crossbar's port multiplexers and
destinations make 58% of the demand in the busiest tenth of the tiles, and the
dispatcher 11%.

make fpga-full stopped at its seed summary when timing failed, before the
picture and bitstream (it now makes both whenever the committed seed routes). For 7d4e462 both were made by hand from seed 1's routed netlist
with the flow's own commands (scripts/flow/placement_png.py, and ecppack
--compress, which wrote a 1,444,149-byte bitstream). The bitstream has not
been loaded on a board.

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
   placer wirelength after annealing         500,708                   457,015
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

The routed paths of dc70399, seed 2, were read with scripts/flow/placed_timing.py
given the routed net delays (an SDF written from the routed netlist), which
gives the same Fmax as nextpnr for every clock and lists every failing
endpoint.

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

The SDRAM controller's path was left as it was (W1).

The routed paths of 7d4e462, read the same way, are the ones below. tile_clk
now fails by 0.2 to 0.6 ns on three seeds, mostly from the trace's event input
flops to its buffer write data. The trace's 24 block RAMs span 58
columns of the middle row, so its queue logic is spread and one input flop can
still sit over 50 tiles from the logic it feeds. On seed 1 three crossbar links
into write channels 1 and 2 also fail, by up to 0.39 ns.

.. table:: Routed failing paths of 7d4e462 and the fixes made for cb7e871

   =========  ============================================  ==================  ===========================================
   Clock      Path                                          Worst slack         Fix
   =========  ============================================  ==================  ===========================================
   mem_clk    mem_reset from its synchronizer to the SDRAM  -1.655 ns (seed 2)  a synchronizer of mem_reset for each group
              PHY registers at the far edge (8.4 ns net)                        of mem_clk units, placed beside it
   mem_clk    SDRAM controller command decision (W1)        -1.42 ns (seed 2),  none
                                                            -0.10 to -0.50 ns
   mem_clk    speed bridge read-data valid into the host    -0.35 ns (seed 1)   none
              link's data check
   rgmii_rxc  receive buffer's Gray decode from the         -0.563 ns (seed 4)  the synchronized pointer is registered once
              synchronizer flop                                                 more before the decode
   tile_clk   trace event input flop to the buffer write    -0.22 to -0.64 ns   none
              data
   =========  ============================================  ==================  ===========================================

5 Placement
===========

The routed placement of seed 2 is drawn below (scripts/flow/placement_png.py).
The crossbar (red) sits in two bands, one in each half, the dispatcher (green)
in the middle, and the shell (yellow) on the right.

.. image:: images/2026-12-21-full-size-halves-no-matchers-seed2.png

Seed 1 of 7d4e462 and seed 6 of cb7e871 are drawn below in the same way.

.. image:: images/2026-12-21-full-size-halves-no-matchers-7d4e462-seed1.png

.. image:: images/2026-12-21-full-size-halves-no-matchers-cb7e871-seed6.png

6 What failed or was not checked
================================

No seed meets all four clocks, so the release rule of make fpga-full (the
committed seed and one other) is not met and its picture and bitstream were
made by hand (the flow now makes them whenever the committed seed routes). The committed seed of cb7e871 did not route, and its mem_reset fix was undone by
synthesis. mem_clk misses on every seed and tile_clk on three of four. The
routed I/O delays of the SDRAM and RGMII interfaces were not compared with
their budgets. The bitstream has not been loaded on a board. The whole design
with the matchers did not route.
