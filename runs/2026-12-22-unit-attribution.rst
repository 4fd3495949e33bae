.. ============================================================================
.. 2026-12-22-unit-attribution.rst  Logic cells per unit, three methods
.. ============================================================================

==========================================
Run Record: Logic Cells per Unit (2dee937)
==========================================

1 Summary
=========

unit_utilization.py gave each cell the unit of its hierarchical name. After
flatten, abc9 names a LUT4 after the net it drives, which is often a port of
the next unit, so the synthesized whole design at 2dee937 put 8,713 logic
cells in the row of the job queues, dispatcher and registers. Among them were
2,514 LUT4 named after the dispatcher's store_b_write_data net and carries
whose source is the aggregation engine (628 logic cells) or the column channel
(292). Out of context the dispatcher, registers and arbiter are 5,487 LUT4.

The script now gives a cell the unit of its source file, a LUT4 the unit that
owns most of the flip-flops, carries, RAM and multipliers it connects to, and
uses the name only where neither applies. make fpga-unit-stat gives a second
figure from a synthesis with one module per unit. They put the row at 5,187
and 5,440 logic cells.

2 Methods
=========

The source file decides for every cell whose src attribute names a unit's
file. The files shared by several units (sb_tile.v, sb_engine_join.v, the
SRAM and register file wrappers, the clock gate and rtl/common) and the RAM
cells, whose src is a library file, go by name. A LUT4 takes the unit with the
most votes among the cells that drive its inputs or load its output, first
from those fixed cells and then, pass by pass, from the LUTs attributed in
earlier passes, until no cell changes. A tie goes to the unit of the name if
it is among the tied units. The script fails on an unknown cell type, on a
tile source that belongs to no unit, and on a cell that no method reaches.

Logic cells are counted as nextpnr counts TRELLIS_COMB: one per LUT4, two per
CCU2C, and six per DPR16X4 (four DPRAM cells and the two LUT positions of the
RAMW slice), which also takes one TRELLIS_RAMW. On a routed netlist of the
design without matchers the totals equal nextpnr's utilisation (45,111
TRELLIS_COMB, 119 TRELLIS_RAMW).

The gated-clock conversion needs the flat design, because each gate drives
the clocks of whole units. unit_synth.tcl therefore reads, elaborates,
flattens and converts the gates as synth.tcl does, runs the word-level passes
of synth_ecp5 on the flat design, and then moves every cell into the module of
its unit (sb_split_units, then submod) before memory mapping, techmap and abc9.
Before the split a cell still carries its instance path, so the name is exact
there. The pass fell back to the source file for 2,730 cells and to
connectivity for 2,745 cells that alumacc, share and opt had renamed.

3 Results
=========

The table gives the logic cells of each row by the three methods on 2dee937.
The name and connectivity columns divide build/flow/full/starboard_top.json
from make fpga-synth, and the last column is unit_synth.tcl, the script of
make fpga-unit-stat, run on an export of 2dee937.

.. table:: Logic cells per unit, 2dee937

   =================================  ========  ======  ======================  ===================
   Unit                               Estimate  Name    Source, connectivity    One module per unit
   =================================  ========  ======  ======================  ===================
   Column stream channels             8,000     6,741   7,355                   7,219
   Selection units                    6,000     3,642   3,451                   4,050
   Multiply-add units                 8,400     3,344   7,738                   10,248
   Aggregation units                  4,800     4,444   6,416                   6,976
   Regular-expression matchers        13,600    11,118  9,806                   10,060
   Stream crossbar and FIFOs          3,000     6,687   7,294                   7,613
   Job queues, dispatcher, registers  2,000     8,713   5,187                   5,440
   Trace capture                      1,200     2,160   2,170                   2,286
   Tile enable tree and other         -         2,744   77                      131
   Shell                              6,000     5,287   5,386                   5,368
   Total                              53,000    54,880  54,880                  59,391
   =================================  ========  ======  ======================  ===================

Of the 85,735 cells of the flat netlist, 38,957 went by source file, 45,058
by connectivity and 1,720 by name. The split synthesis has 43,937 LUT4
against 39,434 flat, because abc9 cannot merge logic across a unit's ports,
so its column is an upper bound. The multiply-add units take 2,510 of the
difference. The cause of that share was not found.

.. code-block:: text

   Unit                               Estimate   Logic    LUT4  CCU2C  DPR16X4      FF  EBR  MULT18
   Job queues, dispatcher, registers     2,000   5,440   4,636    255       49   2,142    4       0
   Multiply-add units                    8,400  10,248   6,696  1,776        0   8,748    0      96

4 Check of the attribution
==========================

The split netlist was flattened again, so that the true unit of every cell
is the module it came from, and both methods were run on it. Names put 22.2%
of its 59,391 logic cells in the wrong row, source and connectivity 4.3%, all
of the latter among the LUTs attributed by connectivity. The largest errors
left are about 460 cells each way between the dispatcher row and the channels,
and 428 cells of the aggregation units given to the dispatcher row. Equal weight
for inputs and output gave fewer errors than weighting either side double.
The names in this netlist come from one unit at a time, so the name figure
flatters that method against the flat netlist.

5 Not run
=========

The routed whole design does not exist yet (Known Issues, K1), so no routed
table is given. The self-test runs the script on a small written
netlist and on the routed board test, and refuses an unknown cell type, a
source file of no unit and a LUT with neither a connection nor a unit's name.
