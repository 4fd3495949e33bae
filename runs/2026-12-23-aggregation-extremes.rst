.. ============================================================================
.. 2026-12-23-aggregation-extremes.rst  Aggregation units with minimum and maximum
.. ============================================================================

=====================================================
Run Record: Aggregation Minimum and Maximum (44ba95b)
=====================================================

1 Summary
=========

The aggregation engines gained minimum and maximum on the one-value path, with
two comparators and a one-cycle hold in place of forwarding them (Specification,
section 7.10). Out of context one engine grows from 1,596 to 1,727 logic cells
(8.2%), and in the routed whole design the four engines grow from 6,826 to
7,274 (6.6%). Both are within the specification's limit of a tenth. make -k -j4
full from a clean clone of 44ba95b with an empty HOME passed every check, with
every clock and hold met on all four seeds.

2 Design steps and their cost
=============================

The growth was measured on the engine alone with yosys synth_ecp5 -nowidelut
and stat, before the RTL was committed. The settings are those of the baseline
(runs/2026-12-23-aggregation-baseline.rst). The steps below were tried in this
order, each on top of the one before it.

.. table:: Logic cells of one engine by design step

   ==================================================================  ===========  ======
   Step                                                                Logic cells  FF
   ==================================================================  ===========  ======
   release 1.0 (276757b)                                               1,596        716
   table written in the add cycle, count and sum forwarded from one     1,544        635
   register (no minimum or maximum)
   one-value path for ungrouped jobs, entry 0, result word 3 from      1,701        636
   the table's read register, no comparison
   comparators and selects, count-0 test                               1,835        637
   result word 3 as one 2:1 stage after the release 1.0 multiplexer    1,749        637
   group id forced to 0 at issue in place of a cleared register        1,741        637
   take rule that never overwrites a held row (e07c138 lost rows)      1,751        637
   clear and read-out end on index + 1 against the entries in use      1,727        628
   ==================================================================  ===========  ======

Writing the table in the add cycle takes one forwarding source out of the count
and sum (3:1 to 2:1) and 81 FF, and pays for about a third of the comparators.
The read-out multiplexer was the largest single cost (118 cells) until word 3
was made a separate stage behind the release 1.0 words. Empty groups
initialized to the identity values in place of the count-0 test would have
saved 6 to 19 cells and were not kept, so that an empty group reads 0 as its
average does. Differences of about 10 cells are within the mapper's scatter.

3 Out of context
================

make engines-ooc (aggregate) and scripts/flow/ooc.sh (dispatcher, 50 MHz
constrained at 66.67 MHz) were run at 74bdef6, whose engine and dispatcher are
those of 44ba95b.

.. table:: Changed units out of context, 276757b and 74bdef6

   =====================  ===============  ===============  =========  =========  ===  ===
   Unit                   Logic cells      Logic cells      FF         FF         EBR  EBR
                          276757b          74bdef6          276757b    74bdef6    old  new
   =====================  ===============  ===============  =========  =========  ===  ===
   sb_aggregate_engine    1,596            1,727 (+8.2%)    716        628        3    4
   sb_dispatcher          3,709            3,763            1,330      1,332      4    4
   =====================  ===============  ===============  =========  =========  ===  ===

The engine reaches 86.66 MHz against 91.09 (constrained at 66.7), and the
dispatcher 93.92 MHz against 95.12. Both keep a third of margin at 50 MHz. The
path that grew is the take decision of the input join, which now waits for
the hold. The dispatcher's change is two registers and two terms, and its 54
cells are within the scatter recorded in runs/2026-12-23-dispatcher-area.rst.

4 Whole design
==============

unit_utilization.py attributed the routed netlist of 44ba95b seed 1.

.. table:: Cells per unit in the routed whole design, 276757b and 44ba95b, seed 1

   =================================  ========  ========  ======  ======  ===  ===
   Unit                               Logic     Logic     FF      FF      EBR  EBR
                                      276757b   44ba95b   before  after   old  new
   =================================  ========  ========  ======  ======  ===  ===
   Aggregation units                  6,826     7,274     2,853   2,503   12   16
   Job queues, dispatcher, registers  4,880     5,036     1,952   1,950   4    4
   Stream crossbar and FIFOs          7,414     7,469     5,811   5,812   16   16
   Total                              56,998    57,569    33,926  33,576  92   96
   =================================  ========  ========  ======  ======  ===  ===

The four engines grow by 448 logic cells (6.6%), against a limit of 7,508. The
dispatcher row grows by 156, most of it scatter in the attribution, and stays
above its goal of about 4,000 (Known Issues, K3). An earlier run of the
engine of e07c138, which lost rows behind a hold, gave 7,434 for the four
engines, 8.9%.

5 Routed clocks
===============

The table gives Fmax in MHz on every seed of 44ba95b. Every hold was met.

.. table:: Routed clocks, 44ba95b

   ======  ========  =======  ==========  =======  ============  ==================
   Seed    tile_clk  mem_clk  eth_tx_clk  rxc      DQ enable ns  Crossing slack ns
   ======  ========  =======  ==========  =======  ============  ==================
   1 *     69.03     125.39   183.82      204.29   6.677         3.062
   2       67.24     117.74   180.54      192.34   7.627         4.420
   3       66.58     123.59   181.98      196.73   6.731         3.999
   4       66.80     125.22   184.03      200.36   7.435         3.960
   ======  ========  =======  ==========  =======  ============  ==================

Release 1.0 gave tile_clk 66.85 to 70.85 MHz and mem_clk 125.22 to 127.39 MHz.
router1 took 1,491 to 1,550 s per seed with another full-size run on the
machine.

6 Tests
=======

The cases were written from the specification by a writer of neither the RTL
nor the model. tb_aggregate_extremes first failed 72 of 265 cases on e07c138:
a word was taken while a held row waited and overwrote it. 74bdef6 fixed the
take rule. The bench then found that the specification did not say when a held
last row costs a cycle, or when the two-value path is done, and 7.10 now gives
both. At 2cf8157 it passes 309 cases and 42 cycle relations, the review cases
R26 to R30 among them. The top-level cases extremes_chain, extremes_grouped,
release_1_0_jobs and trace_extremes failed on db0ad22 for the same cause and
pass from 74bdef6. The release 1.0 cycle counts in both benches were measured
on 276757b and typed in.

7 Placement
===========

The placement of seed 1 of 44ba95b is drawn below in the colours of the
release records.

.. image:: images/2026-12-23-extremes-44ba95b-seed1.png
