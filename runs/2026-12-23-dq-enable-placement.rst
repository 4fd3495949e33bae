.. ============================================================================
.. 2026-12-23-dq-enable-placement.rst  SDRAM DQ enable input, release register
.. ============================================================================

==========================================================
Run Record: SDRAM DQ Enable Input and the Release Register
==========================================================

1 Summary
=========

In the routed whole design of release 1.0 the DQ enable input (the TSDATA0
arrival at the tristate registers) takes 6.184 to 7.438 ns against 9.54 ns,
and in the design without matchers 3.082 to 3.498 ns. The routes were read on
all four seeds of the whole design. The enable is driven by one flip-flop, not
four. The controller keeps one release register per byte lane, but synthesis
folds the four bits into one, so a single flip-flop drives all 32 tristate
registers. That flip-flop is placed 84 to 108 columns from its pins, between
the pins and the SDRAM controller, which sits at the right edge of the device
beside the host link. Holding it by the DQ pins brought the enable input down
to 2.590 ns but moved the crossing onto its own input, and mem_clk failed at
88.14 MHz. The design is unchanged. The enable input passes the check with at
least 2.10 ns of margin on every seed.

All runs used the netlist of 276757b, synthesized in a clone, and router1. The
four seeds before the change gave exactly the figures of the release record
(runs/2026-12-23-release-checks.rst).

2 Before: placement and routes
==============================

The table below gives, for each seed, the columns that hold most of the
controller's cells (tenth to ninetieth percentile), the site of the release
flip-flop, the arrival at its own input (from the SDF, slow corner) and the
latest enable input of lane 3 (rows 35 to 41) and lane 0 (rows 83 and 86).

.. table:: Release flip-flop at 276757b, whole design

   ====  ==========  =========  ===========  =============  =============
   Seed  Controller  Flip-flop  Its input    Lane 3 enable  Lane 0 enable
   ====  ==========  =========  ===========  =============  =============
   1     99 to 123   X84/Y42    7.261 ns     4.664 ns       6.184 ns
   2     95 to 120   X102/Y33   7.242 ns     5.340 ns       7.197 ns
   3     99 to 122   X103/Y29   6.459 ns     5.498 ns       7.351 ns
   4     95 to 123   X108/Y33   6.332 ns     5.454 ns       7.438 ns
   ====  ==========  =========  ===========  =============  =============

The DQ pins are in column 0. Lane 3 is in bank 7 and lanes 2 to 0 (rows 50
to 86) are in bank 6. On every seed the net of the flip-flop leaves along its
own row on 15 to 18 horizontal wires of six tiles, reaches column 3 and then
runs down the edge on vertical wires of six and two tiles to rows 35 to 86.
Lane 0, furthest down, is the latest on every seed, and lane 3 the earliest.

The flip-flop's input is the controller's issue decision, six LUT levels
from the controller's own registers. The input and the enable together take
13.4 to 14.4 ns over the two cycles, and the placer has split them about
evenly. The controller itself is placed beside the host link (columns 103 to
123) and the memory arbiter, with most of its cells in rows 6 to 29. In the
design without matchers, seed 1 of the same commit put most controller cells
in columns 2 to 30 and the flip-flop at X8/Y47, and its enable input took
3.307 ns.

A 4-bit kept register alone, run through scripts/flow/synth.tcl, also ends as
one flip-flop. Stepping through the passes shows wreduce reducing its $adff
cell, which carries the keep attribute, from four bits to one, because all
four bits have the same input and reset value.

.. code-block:: text

   seed 4  release flip-flop X108/Y33, input 6.332 ns
   1.358  pick_found LUT, from the issue_pre register at X121/Y11
   1.902  bank_masked[3] LUT
   2.762  issue_column LUTs, two levels
   4.313  issue_column_LUT4_D at X116/Y18
   6.034  dq_release LUT at X108/Y33, after a 1.541 ns wire
   6.332  dq_release flip-flop, DI

   sdram fabric to I/O enable input    7.438 ns    9.54 ns    pass

3 Attempt: release flip-flop held by the DQ pins
================================================

The floorplan table was given a line that holds the flip-flop in row 60,
columns 2 to 4, midway along the DQ pins. scripts/flow/floorplan.py first set
the cell's BEL attribute, as it does for block RAMs and multipliers. All four
seeds stopped at the first step of annealing with "Assertion failure: slot ==
nullptr" (nextpnr exit 134). The flip-flop shares a slice with the LUT in
front of it on every seed, and nextpnr packs the two as one cluster, so
binding the flip-flop alone is the likely cause. The script was changed to
constrain the cell to a region of those three tiles instead. Seed 2 placed
and routed. Seeds 1, 3 and 4 were still in the static placer's strict
legalisation after more than 25 minutes and were stopped. That legaliser
draws sites until the cluster fits at one inside the region, most likely
with no slice of the three tiles free for the pair.

.. table:: Seed 2, before and with the flip-flop held by the pins

   ============================  ============  ===============
   Figure                        Before        Held in row 60
   ============================  ============  ===============
   Flip-flop site                X102/Y33      X4/Y60
   Input of flip-flop            7.242 ns      11.346 ns
   Enable input                  7.197 ns      2.590 ns
   Data input                    6.885 ns      6.958 ns
   tile_clk                      67.09 MHz     66.00 MHz
   mem_clk                       125.22 MHz    88.14 MHz, fail
   eth_tx_clk                    177.56 MHz    181.26 MHz
   rxc                           192.90 MHz    203.00 MHz
   Hold violations               0             0
   Crossing check, worst slack   3.642 ns      3.648 ns
   ============================  ============  ===============

The cross-device wire moved onto the flip-flop's own input, which became the
worst mem_clk path.

.. code-block:: text

   seed 2  mem_clk 88.14 MHz
    0.40  controller register at (110,12), clock to output
    5.70  issue logic, five LUT levels, the last at (100,31)
   11.05  Net issue_column_LUT4_D_Z[4] (100,31) -> (4,60), 5.35 ns
   11.23  dq_release LUT
   11.35  dq_release flip-flop, DI
   1.48 ns logic, 9.87 ns routing

The enable input can only come down together with that wire, either with the
controller placed by its pins, or with a second register stage so that the
crossing gets a cycle of its own. The attempt was not kept, and the floorplan
table and script are unchanged.

4 Clocks of the seeds run
=========================

The routed Fmax of each clock before the attempt is given below (targets 50,
100, 125 and 125 MHz). Every seed met every clock with no hold violation.

.. table:: Routed Fmax (MHz), 276757b, whole design

   ====  ========  =======  ==========  ======  ====
   Seed  tile_clk  mem_clk  eth_tx_clk  rxc     Hold
   ====  ========  =======  ==========  ======  ====
   1     68.20     127.39   175.72      202.84  0
   2     67.09     125.22   177.56      192.90  0
   3     70.85     126.50   183.82      212.09  0
   4     66.85     126.26   169.20      211.51  0
   ====  ========  =======  ==========  ======  ====

5 Not checked
=============

* Seeds 1, 3 and 4 of the attempt did not finish placement, so the attempt
  has routed figures from seed 2 only.
* Only seed 1 of the design without matchers was placed again, to see where
  the controller lies, and its enable figures of section 1 for the other
  seeds come from the release record.
* A floorplan region for the whole controller, and a second release stage,
  were not tried.
