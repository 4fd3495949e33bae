.. ============================================================================
.. 2026-12-22-no-matchers-closure.rst  Shell mem_clk fixes, design without matchers
.. ============================================================================

=====================================================
Run Record: Design Without Matchers Meets Every Clock
=====================================================

1 Summary
=========

At d697105 the design without the matchers routed on four seeds but missed
mem_clk on each, at 86.16 to 99.29 MHz, on three paths that crossed the
device between the SDRAM controller and the host link
(runs/2026-12-22-pipe-spread.rst). 9c28e6d registers all three: a two-entry
register slice at the arbiter's host port, so the controller's accept ends on
the SDRAM side, a kept reset register per shell unit after its own
synchronizer, and a burst request of the host link decided from registers.
With it, make fpga-full FPGA_VARIANT=no_matchers meets every clock and hold on
all four seeds, and the crossing bounds, now with the held-data buses, and the
routed I/O check pass on each.

The synthesized sources are those of e991bb1. The run was started from the
working tree at 533dab8 while the dispatcher and tile register change of
e991bb1 was being made, and the content stamp of the synthesis inputs equals
that of e991bb1.

2 Routed clocks
===============

The table gives the routed Fmax of each clock (targets 50, 100, 125 and
125 MHz) and the router2 time of each seed. The starred seed is the
committed one.

.. table:: Design without the matchers, e991bb1

   ====  ============  ========  =======  ==========  ======  ============  ====  =========
   Seed  Router2 time  tile_clk  mem_clk  eth_tx_clk  rxc     Hold failing  I/O   Crossings
   ====  ============  ========  =======  ==========  ======  ============  ====  =========
   1 *   336 s         55.48     107.39   145.03      182.78  0             pass  pass
   2     316 s         59.74     109.77   137.89      154.27  0             pass  pass
   3     328 s         69.11     113.13   143.41      172.03  0             pass  pass
   4     288 s         64.24     112.56   138.95      144.18  0             pass  pass
   ====  ============  ========  =======  ==========  ======  ============  ====  =========

The crossing check bounded 99 synchronizer and net endpoints and 1,427
held-data endpoints on each seed, worst slack 2.725 to 3.036 ns. The SDRAM DQ
output enable reaches its I/O cells in 3.365 to 4.526 ns against 9.54 ns.

The worst mem_clk path of seed 1 still crosses the shell, now between the
host link and the shell's own host request slice, which the placer pulls
toward the SDRAM side. It leaves 0.688 ns.

.. code-block:: text

   seed 1  mem_clk 107.39 MHz
   0.40  0.40  u_host_link state register, clock to output
   1.92  2.32  net to the host request slice take logic (59,30) -> (29,35)
   3.20  5.70  u_host_request_slice.take (29,35) -> (95,28)
   3.61  9.31  host link transmit word clock enable, four LUTs

3 Before and after
==================

The table compares the committed seed with d697105.

.. table:: Committed seed, design without matchers

   ==========  ========  =======  =============================================
   Commit      tile_clk  mem_clk  Worst mem_clk path
   ==========  ========  =======  =============================================
   d697105     59.16     86.16    SDRAM reset LUT tree into the host slice
   e991bb1     55.48     107.39   host link state to host request slice take
   ==========  ========  =======  =============================================

The placement of seed 1 is runs/images/2026-12-22-no-matchers-e991bb1-seed1.png.

4 Utilization
=============

unit_utilization.py (13d7747) attributes the cells of the routed netlist of
seed 1 by source file, then by the registers and hard blocks each LUT
touches, and by name last.

.. table:: Cells per unit, design without matchers, e991bb1 seed 1

   =================================  ========  ======  ======  =======  ===  ======
   Unit                               Estimate  Logic   FF      LUT RAM  EBR  MULT18
   =================================  ========  ======  ======  =======  ===  ======
   Column stream channels             8,000     8,100   3,138   0        16   0
   Selection units                    6,000     3,632   1,661   0        0    0
   Multiply-add units                 8,400     8,103   8,768   0        0    96
   Aggregation units                  4,800     6,553   2,849   0        12   0
   Stream crossbar and FIFOs          3,000     5,928   4,693   0        16   0
   Job queues, dispatcher, registers  2,000     4,954   1,930   49       4    0
   Trace capture                      1,200     2,155   1,708   0        24   0
   Tile enable tree and other         -         57      66      0        0    0
   Shell                              6,000     5,668   3,428   70       12   0
   Total                              53,000    45,150  28,241  119      84   96
   =================================  ========  ======  ======  =======  ===  ======

The crossbar with its pipes is within its design goal of about 7,000 logic
cells. The dispatcher, queues, tile registers and tile memory arbiter are
4,954 against the goal of about 4,000.

5 Not checked
=============

* The whole design with the matchers does not route
  (runs/2026-12-22-matcher-register-files.rst), so none of these figures hold
  for it.
* The placement legend attributes cells by name, so its per-unit counts are
  not those of the utilization table.
