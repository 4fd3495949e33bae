.. ============================================================================
.. 2026-12-23-whole-design-routed.rst  Whole design routed with router1
.. ============================================================================

=============================================
Run Record: Whole Design Routed with router1
=============================================

1 Summary
=========

The whole design with the matchers now routes and meets every clock, hold
too, on all four seeds. The netlist is that of d378a0e, which router2 had
left at 2,297 to 3,142 overused wires on every seed. b906178 changes only the
router of make fpga-full from router2 to router1, and the run from a clean
clone of b906178 routed seeds 1 to 4 in 1,396 to 1,510 s each. Every listed
crossing endpoint is within its bound, every SDRAM and RGMII pin passes the
routed I/O check, and the bitstream of seed 1 packs.

2 Cause
=======

router2 brought the overuse of every seed down to about 1,500 to 3,000 wires
by pass 18 to 30 and then climbed, to 10,000 by pass 55, with the total wire
use rising in each pass. The first guess was its timing weighting: router2
scales each arc's congestion cost by one minus the square of its criticality,
so the most critical arcs keep overused wires while the others detour. Two
seeds of the same netlist were therefore placed and routed with
--no-tmdriv. They fell to 2,939 and 2,847 overused wires at pass 18 and 16 and
climbed in the same way, so the timing weight is not the cause.

A second pair was placed with the flow's options and then routed from the
placed netlist. nextpnr takes the router and the timing settings from the
settings stored in such a netlist, not from the command line, so this pair
ran router1, the default, and the clock constraints were lost on reload.
Seed 2 routed in about 33 minutes. router1 rips up and reroutes one arc at a
time until no wire is shared, with no pass-wide cost schedule to climb, and
on this design its queue of arcs to route fell steadily. The flow's earlier
choice of router2 rested on a run of the design before its rebuild (71,256
logic cells), in which router1 had left most arcs unrouted after 13 minutes.

b906178 switches make fpga-full to router1 and adds the place-and-route
options to the stamp of that stage. 69cc4a8 makes timing_report.py fail a
clock whose target differs from the constraint file, because the reload above
timed every clock at nextpnr's default of 12 MHz and the report passed it.
The report of 69cc4a8 passes the four seeds of section 3 against the
constraint file.

3 Routed clocks
===============

make fpga-full ran the four seeds side by side from a clean clone of b906178
(static placer, router1, the committed floorplan). The starred seed is the
committed one, and the targets are 50, 100, 125 and 125 MHz.

.. table:: Routed Fmax (MHz) and hold, whole design, b906178

   ====  ============  ========  =======  ==========  ======  ============  =========  ====
   Seed  Router1 time  tile_clk  mem_clk  eth_tx_clk  rxc     Hold failing  Crossings  I/O
   ====  ============  ========  =======  ==========  ======  ============  =========  ====
   1 *   1,510 s       68.11     124.18   160.69      203.54  0             pass       pass
   2     1,413 s       64.32     128.63   165.54      193.09  0             pass       pass
   3     1,444 s       68.67     125.72   162.55      196.46  0             pass       pass
   4     1,396 s       67.64     125.98   170.53      198.22  0             pass       pass
   ====  ============  ========  =======  ==========  ======  ============  =========  ====

Each seed bounded 99 synchronizer and net endpoints and 1,427 held-data
endpoints, with a worst slack of 1.555 to 2.540 ns. The worst paths are
below. On every seed the tile_clk path starts at the dispatcher's memory
grant and ends in its trace payload or store, and the mem_clk path runs from
an SDRAM DQ input register on the left edge to the host link's transmit data
on the right, 7.19 ns of it routing.

.. code-block:: text

   seed 1  tile_clk  14.68 ns, routing 11.47  u_dispatcher.mreq_grant -> trace_event_payload
   seed 1  mem_clk    8.05 ns, routing  7.19  sdram_dq[26] I/O register -> u_host_link.tx_data
   seed 1  eth_tx     6.22 ns, routing  4.03  u_tx_data write pointer synchronizer -> u_mac_tx.data_level
   seed 1  rxc        4.91 ns, routing  3.33  u_mac_rx.byte_count -> u_mac_rx.word_data

The SDRAM DQ output enable reaches its I/O cells in 6.433 to 7.644 ns against
the 9.54 ns that the check allows, and the data inputs in 6.546 to 6.902 ns
against 9.59 ns. Both are longer than in the design without matchers
(3.5 to 4.4 ns for the enable), and both pass on every seed.

4 Before and after
==================

The table compares the last router2 runs of the same RTL with this run.

.. table:: Whole design, router2 against router1

   ===========================  ============================  ===========================
   Figure                       router2 (d378a0e, 4 seeds)    router1 (b906178, 4 seeds)
   ===========================  ============================  ===========================
   seeds routed                 none, best 2,297 to 3,142     4 of 4
   seeds meeting every clock    none                          4 of 4
   mem_clk                      not routed                    124.18 to 128.63 MHz
   tile_clk                     not routed                    64.32 to 68.67 MHz
   hold violations              not routed                    0
   crossing bounds, I/O check   not routed                    pass on every seed
   bitstream                    none                          packed, 1,454,232 bytes
   ===========================  ============================  ===========================

5 Utilization
=============

unit_utilization.py attributed the cells of the routed netlist of seed 1 by
source file, then by connectivity, then by name. The estimates are the
specification's LUT figures, and logic cells are TRELLIS_COMB.

.. table:: Cells per unit, whole design, b906178 seed 1

   =================================  ========  ======  ======  =======  ===  ======
   Unit                               Estimate  Logic   FF      LUT RAM  EBR  MULT18
   =================================  ========  ======  ======  =======  ===  ======
   Column stream channels             8,000     8,088   3,153   0        16   0
   Selection units                    6,000     3,590   1,660   0        0    0
   Multiply-add units                 8,400     8,163   8,772   0        0    96
   Aggregation units                  4,800     6,538   2,850   0        12   0
   Regular-expression matchers        13,600    9,999   4,515   512      8    0
   Stream crossbar and FIFOs          3,000     7,395   5,815   0        16   0
   Job queues, dispatcher, registers  2,000     5,021   1,971   49       4    0
   Trace capture                      1,200     2,149   1,705   0        24   0
   Tile enable tree and other         -         52      69      0        0    0
   Shell                              6,000     5,678   3,432   70       12   0
   Total                              53,000    56,673  33,942  631      92   96
   =================================  ========  ======  ======  =======  ===  ======

The crossbar with its pipes is 7,395 logic cells against the design goal of
about 7,000, 5,880 in the design without matchers. The dispatcher row
(queues, dispatcher, tile registers and tile memory arbiter) is 5,021 against
the goal of about 4,000.

6 Placement
===========

The placement of the committed seed is drawn below
(scripts/flow/placement_png.py). The crossbar is red, the dispatcher green,
the shell yellow and the trace purple.

.. image:: images/2026-12-23-whole-design-b906178-seed1.png

7 What failed or was not checked
================================

* router2 without timing weights (two seeds, placement and routing) climbed
  as before and was stopped at pass 28 and 29.
* The reloaded pair of section 2 ran with its clock constraints lost. Its
  seed 2 figures are not used here, and seed 1 was stopped.
* The design without matchers was not run with router1.
* This run is of the RTL of d378a0e. The release checks of a later commit are
  recorded separately.
* The bitstream was not loaded on a board.
