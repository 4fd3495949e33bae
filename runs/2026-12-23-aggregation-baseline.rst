.. ============================================================================
.. 2026-12-23-aggregation-baseline.rst  Aggregation unit size before minimum and maximum
.. ============================================================================

==============================================
Run Record: Aggregation Unit Baseline (276757b)
==============================================

1 Summary
=========

The aggregation unit of release 1.0 (276757b) was measured before minimum and
maximum were added. These figures are the baselines of the specification's
limit that the aggregation units grow by a tenth at most. The limit applies to
logic cells, once for one unit out of context and once for the four units in
the routed whole design. FF and EBR are reported beside them.

2 Out of context
================

One sb_aggregate_engine was measured by make engines-ooc (target
build/engines/ooc/aggregate.summary) at 276757b. The settings are those of
tb/unit/engines/engines.mk at that commit and are listed below, so that the
change is measured the same way.

.. table:: Settings of the out-of-context run

   ==============  ===============================================================================
   Stage           Setting
   ==============  ===============================================================================
   Cell count      yosys synth_ecp5 -top sb_aggregate_engine -nowidelut, then stat
   Timing netlist  the engine inside engines_timing_shell_aggregate, which registers every port
   Place, route    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static
                   --freq 66.7 --seed 1
   ==============  ===============================================================================

A logic cell is a LUT4 or one half of a CCU2C, as nextpnr counts them.

.. table:: One aggregation unit out of context, 276757b

   ===========  ========  =====  ===  ===  ==================
   Logic cells  LUT4      CCU2C  FF   EBR  Fmax (66.7 MHz)
   ===========  ========  =====  ===  ===  ==================
   1,596        1,198     199    716  3    91.09 MHz
   ===========  ========  =====  ===  ===  ==================

3 Whole design
==============

The four units in the routed whole design are taken from the release record
of 276757b, seed 1, attributed by unit_utilization.py.

.. table:: Four aggregation units in the routed whole design, 276757b seed 1

   ===========  =====  ===
   Logic cells  FF     EBR
   ===========  =====  ===
   6,826        2,853  12
   ===========  =====  ===

4 Limits
========

A tenth over the baseline gives at most 1,755 logic cells for one unit out of
context (1,596 x 1.1 = 1,755.6) and at most 7,508 for the four units in the
routed whole design (6,826 x 1.1 = 7,508.6).

Release 1.0 reserves bits 143:80 of the 512 x 144 group table entry and writes
them as 0. Synthesis removes those constant columns, so each table takes 3 EBR
(80 bits in three 512 x 36 blocks) and the four units 12. With minimum and
maximum in those bits each table takes 4 EBR (144 / 36) and the four units 16,
the specification's estimate.
