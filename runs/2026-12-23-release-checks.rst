.. ============================================================================
.. 2026-12-23-release-checks.rst  Release checks of 276757b, release 1.0
.. ============================================================================

====================================================
Run Record: Release Checks of 276757b (Release 1.0)
====================================================

1 Summary
=========

make -k -j4 full was run from clean clones with an empty HOME on two commits,
ce4a47e and 276757b, and every check of both passed. 276757b is release 1.0.
It differs from ce4a47e by one dispatcher change (e2ebaea, no cycle-visible
change) and by documents. bash .ci/run passed all 12 stages on both, in
507 s on ce4a47e and 466 s on 276757b.

2 Results
=========

The table gives each check of make full and its result on both commits.

.. table:: Release checks

   ==================  ===============================================  ===============================================  ======
   Check               ce4a47e                                          276757b (release)                                Result
   ==================  ===============================================  ===============================================  ======
   fpga-full           four seeds routed, every clock and hold met      four seeds routed, every clock and hold met      pass
   crossing bounds     99 + 1,427 endpoints, worst slack 1.269 ns       99 + 1,427 endpoints, worst slack 2.569 ns       pass
   routed I/O check    every seed                                       every seed                                       pass
   bitstream           1,456,910 bytes                                  1,461,652 bytes                                  packed
   top-full            21 of 21 tests, full size                        21 of 21 tests, full size                        pass
   top-coverage        3,973 of 4,116 RTL lines, 96.5%                  3,973 of 4,116 RTL lines, 96.5%                  pass
   top-icarus          no unknown control output after reset            no unknown control output after reset            pass
   top-netlist         Q6 on the netlist, 795 tile cycles as in RTL     Q6 on the netlist, 795 tile cycles as in RTL     pass
   top-rate            tile 180.49 MB/s, host 120.57 MB/s, no drop      tile 180.49 MB/s, host 120.57 MB/s, no drop      pass
   mem-full            272.1 MB/s at 150 MB/s demand, 347.3 unlimited   272.1 MB/s at 150 MB/s demand, 347.3 unlimited   pass
   ==================  ===============================================  ===============================================  ======

3 Routed clocks of the release
==============================

The routed Fmax of each clock of 276757b is given below (targets 50, 100, 125
and 125 MHz). The starred seed is the committed one. Every seed has no hold
violation.

.. table:: Routed Fmax (MHz), 276757b

   ====  ============  ========  =======  ==========  ======  ===============  ==============
   Seed  Router1 time  tile_clk  mem_clk  eth_tx_clk  rxc     DQ enable in ns  Crossing slack
   ====  ============  ========  =======  ==========  ======  ===============  ==============
   1 *   1,255 s       68.20     127.39   175.72      202.84  6.184            3.847 ns
   2     1,144 s       67.09     125.22   177.56      192.90  7.197            3.642 ns
   3     1,183 s       70.85     126.50   183.82      212.09  7.351            2.569 ns
   4     1,201 s       66.85     126.26   169.20      211.51  7.438            3.371 ns
   ====  ============  ========  =======  ==========  ======  ===============  ==============

The DQ enable column is the routed delay from the fabric into the SDRAM
output enable registers, against the 9.54 ns that the check allows, and the
data inputs take 6.183 to 6.932 ns against 9.59 ns. On ce4a47e the four seeds
gave tile_clk 71.20 to 73.06 MHz and mem_clk 117.50 to 120.67 MHz. The worst
paths of the release are below. The tile_clk path starts at channel 0's
memory grant and ends in a carry chain of the same channel, and the mem_clk path from an
SDRAM DQ input register on the left edge to the host link's transmit data on
the right.

.. code-block:: text

   seed 1  tile_clk  14.66 ns, routing 11.87  channels[0] mreq_grant -> channels[0] carry chain
   seed 1  mem_clk    7.85 ns, routing  6.86  sdram_dq[28] I/O register -> u_host_link.tx_data
   seed 1  eth_tx     5.69 ns, routing  4.02  u_tx_data buffer -> RGMII transmit data register
   seed 1  rxc        4.93 ns, routing  3.44  u_mac_rx.position -> u_mac_rx.position

4 Utilization
=============

unit_utilization.py attributed the routed netlist of seed 1 of 276757b. The
estimates are the specification's LUT figures.

.. table:: Cells per unit, 276757b seed 1

   =================================  ========  ======  ======  =======  ===  ======
   Unit                               Estimate  Logic   FF      LUT RAM  EBR  MULT18
   =================================  ========  ======  ======  =======  ===  ======
   Column stream channels             8,000     8,168   3,158   0        16   0
   Selection units                    6,000     3,629   1,657   0        0    0
   Multiply-add units                 8,400     8,139   8,762   0        0    96
   Aggregation units                  4,800     6,826   2,853   0        12   0
   Regular-expression matchers        13,600    10,001  4,514   512      8    0
   Stream crossbar and FIFOs          3,000     7,414   5,811   0        16   0
   Job queues, dispatcher, registers  2,000     4,880   1,952   49       4    0
   Trace capture                      1,200     2,200   1,705   0        24   0
   Tile enable tree and other         -         57      80      0        0    0
   Shell                              6,000     5,684   3,434   70       12   0
   Total                              53,000    56,998  33,926  631      92   96
   =================================  ========  ======  ======  =======  ===  ======

The crossbar (7,414) is above its design goal of about 7,000 and the
dispatcher row (4,880) above its goal of about 4,000 (Known Issues, K2 and
K3). ce4a47e gave 7,382 and 4,943 by the same method, within the scatter of
the mapper and the attribution.

5 Placement
===========

The placement of the committed seed of the release is drawn below, the
crossbar red, the dispatcher green, the shell yellow and the trace purple.
The picture of ce4a47e is runs/images/2026-12-23-release-candidate-ce4a47e-seed1.png.

.. image:: images/2026-12-23-release-276757b-seed1.png

6 Design without the matchers
=============================

make fpga-full FPGA_VARIANT=no_matchers was run on 276757b afterwards, in the
same clone, and passed on all four seeds with router1 (520 to 578 s each).

.. table:: Routed Fmax (MHz), design without matchers, 276757b

   ====  ========  =======  ==========  ======  ====  ===============  ==============
   Seed  tile_clk  mem_clk  eth_tx_clk  rxc     Hold  DQ enable in ns  Crossing slack
   ====  ========  =======  ==========  ======  ====  ===============  ==============
   1 *   80.55     121.73   176.46      193.16  0     3.307            2.567 ns
   2     80.93     109.03   172.77      188.50  0     3.315            2.646 ns
   3     79.84     123.43   173.04      204.16  0     3.498            3.020 ns
   4     82.21     119.89   180.31      154.97  0     3.082            2.941 ns
   ====  ========  =======  ==========  ======  ====  ===============  ==============

With router2 at d378a0e the same variant gave tile_clk 65.90 to 67.47 MHz and
mem_clk 106.47 to 114.19 MHz.

7 Not checked
=============

* The bitstream was not loaded on a board, and no figure here comes from
  hardware.
* The clock figures of the I/O check are nextpnr's, whose global network has
  no delay, so the clock skew stays an assumed figure in both budgets.
* The netlist smoke test runs one job (Q6) at small size in Icarus.
