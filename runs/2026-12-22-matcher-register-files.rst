.. ============================================================================
.. 2026-12-22-matcher-register-files.rst  Matcher follow tables in LUT RAM, routing
.. ============================================================================

===================================================
Run Record: Matcher Follow Tables in Register Files
===================================================

1 Summary
=========

The matchers' own logic was the densest routing left in the whole design
(runs/2026-12-22-rebuild.rst). Each matcher held its 32 follow rows in 1,024
flip-flops and formed the follower set with a 32 x 32 AND-OR, so every live
bit reached 32 multiplexers. 2dee937 keeps the rows in eight 16 x 32 register
files per matcher (spec 7.2), one per group of four positions, addressed by the
group's live bits. The follower set is then the OR of eight reads. The whole
design still does not route, but router2's best overuse fell from 5,095 to
1,457 wires, and the remaining congestion sits at the crossbar's destination
multiplexers, not at the matchers.

2 Matcher out of context
========================

make engines-ooc synthesized the matcher in its timing shell and placed and
routed it alone at 66.7 MHz.

.. table:: Matcher out of context

   ===========================  ======  =====  ===  =======  ==========
   Commit                       LUT4    FF     EBR  LUT RAM  Fmax (MHz)
   ===========================  ======  =====  ===  =======  ==========
   before (rebuild record)      1,323   1,454  1    0        102.51
   2dee937                      871     567    1    64       110.14
   ===========================  ======  =====  ===  =======  ==========

The LUT RAM column counts TRELLIS_DPR16X4 cells, four bits of 16 entries
each. The class table grew from 256 to 512 entries, which still fits one
block RAM, to park the follow rows during the build.

3 Whole design, 2dee937
=======================

make fpga-full ran four seeds side by side (static placer, router2, the
floorplan of df978f9). The design packs into 56,878 logic cells, 33,929
flip-flops (41,030 before), 631 LUT RAM write cells and 92 block RAMs.

.. table:: Router2 overuse, whole design

   ====  ==================  ====================================
   Seed  Best overused       Last pass before the run was stopped
   ====  ==================  ====================================
   1     1,637 (pass 29)     10,291 (pass 53)
   2     1,457 (pass 28)     8,558 (pass 55)
   3     1,962 (pass 24)     10,778 (pass 52)
   4     1,477 (pass 30)     10,349 (pass 57)
   ====  ==================  ====================================

Every seed climbed after its best pass, as in the earlier runs, and the runs
were stopped. Against the best of 5,095 at 4977cf8 and 6,454 at df978f9 the
overuse fell by a factor of 3.5.

A second run of seed 4 wrote router2's heat map. At pass 28 its congestion
sits in two areas, one per half of the tile, and the right third of the
device is almost free of it.

.. code-block:: text

   congestion 3259 in all, per 8 x 8 band (seed 4, pass 28)
   rows        24    32    40    48    56    64
   8           82   124   124    22     6     2
   16         183   364   200    72    26     8
   24          46   122   114    36     4     4
   56          14    60   140   116    40     4
   64          56   124   158    94    36     4
   72          82   102   124    66     6     2

A placement of the same seed (nextpnr --no-route) shows why. The logic density
is even, 55 to 70% of the logic cells in every 8 x 8 band, so the hot areas
are not fuller than the rest. They hold the crossbar's destination logic,
the pipe and write-channel multiplexers of each destination: in columns 24 to
47 of the upper half the crossbar has 1,481 logic cells, and the medians of
the four upper destinations lie at columns 34 to 48 while their pipe block
RAMs sit at columns 28 to 86. Each write-channel multiplexer is pulled
toward its channel, and the floorplan packed the four channels of each half
at columns 8 to 24, so every destination of the half gathered at the same
place, beside the matchers and selection engines that feed it.

4 Next step
===========

The floorplan was made again from the connection table. A small model
places each unit's block RAMs or multipliers, sets the selection engines and
the tile memory arbiter at the median of their links, and scores the
placement by the squared wire demand over a grid of 4 x 4 tiles, each 64-bit
link spread over its bounding box. Interleaving the channels with the pipes
and aggregation units along rows 22 and 70, moving multiply-add units 0 to 2
among their multiplier ranges and moving the matchers toward the pipes they
feed lowers that score by 40% and the modelled wire length by 21%. The run
of that floorplan is recorded in section 5.

5 Interleaved floorplan
=======================

The interleaved floorplan was run on four seeds from e0e12d1, whose tile RTL
is that of 2dee937, with the floorplan of section 4 in place of the committed
one. It did worse than the floorplan it was meant to improve.

.. table:: Router2 overuse, interleaved floorplan

   ====  ===============  ===============
   Seed  Best overused    Packed channels
   ====  ===============  ===============
   1     1,762 (pass 21)  1,637
   2     2,140 (pass 18)  1,457
   3     1,716 (pass 19)  1,962
   4     2,114 (pass 18)  1,477
   ====  ===============  ===============

Every seed climbed from pass 18 to 21 on and the runs were stopped. The model
scores wire demand from the connection table alone and leaves out the
engines' own logic, the configuration bus, the enable tree and the dispatcher,
so its ranking of floorplans did not hold. The committed floorplan was kept,
and neither the model nor the trial floorplan is part of the repository.
With the three attempts on the earlier design this target has now been missed
by eight runs.

6 Not checked
=============

* No seed routed, so no routed Fmax, hold, crossing bound, I/O check,
  placement picture or bitstream exists for 2dee937.
* The heat map was made for seed 4 only.
* The per-unit cell counts of the placement are attributed by cell name,
  which misplaces LUTs that abc merged across units (K3).
