.. ============================================================================
.. 2026-12-23-dispatcher-area.rst  Dispatcher, registers and arbiter logic by source
.. ============================================================================

=======================================================
Run Record: Dispatcher, Registers and Arbiter Area (K3)
=======================================================

1 Summary
=========

The dispatcher, tile registers and tile memory arbiter were measured out of
context and their logic was shared out among the registers it feeds. No
single structure dominates. The largest consumers are the placer, the status
row fields with their two 8:1 row multiplexers, the store B write data, the
configuration word, the slot end flags and the range adder in the dispatcher,
the read multiplexer in the registers and the write beat multiplexer in the
arbiter. Two changes were kept (e9ace9c, e2ebaea). They take the dispatcher
from 3,801 to 3,709 LUT4 out of context, and no cycle-visible behaviour
changed. The design goal of about 4,000 logic cells for the row is not
reached, and the gain is of the size of the mapper's own scatter (section 5).

2 Out-of-context figures
========================

Figures come from scripts/flow/ooc.sh, run by make control-ooc for the
dispatcher with its placer and run the same way on the registers and the
arbiter. The clock is constrained at 66.67 MHz (50 MHz and a third). Before
is 6ef4127, after is e2ebaea.

.. table:: Units out of context, before (6ef4127) and after (e2ebaea)

   ======================  ======  =====  ======  =====  ======  ======  ===  =======
   Unit                    LUT4    LUT4   FF      FF     Fmax    Fmax    EBR  DPR16X4
                           before  after  before  after  before  after
   ======================  ======  =====  ======  =====  ======  ======  ===  =======
   sb_dispatcher           3,801   3,709  1,348   1,330  95.53   95.12   4    0
   sb_tile_registers       768     768    228     228    192.34  192.34  0    42
   sb_tile_memory_arbiter  736     736    250     250    104.45  104.45  0    7
   ======================  ======  =====  ======  =====  ======  ======  ===  =======

LUT4 counts a CCU2C twice. The dispatcher went from 3,455 LUT4 cells and 173
CCU2C to 3,433 and 138. Fmax is in MHz. The registers and the arbiter were
not changed, and every unit keeps more than a third of margin.

The whole design was also synthesized both ways. The table gives the row of
the job queues, dispatcher and registers.

.. table:: Row of the job queues, dispatcher and registers in the whole design

   ==============================================  =======  =======  =======
   Synthesis                                       6ef4127  e9ace9c  e2ebaea
   ==============================================  =======  =======  =======
   make fpga-unit-stat, logic cells                5,228    5,017    5,123
   flat, without matchers, logic cells by source   5,051    5,013    4,904
   flat, without matchers, design total            43,392   43,462   43,531
   ==============================================  =======  =======  =======

The flat rows come from make FPGA_VARIANT=no_matchers on the synthesized
netlist and unit_utilization.py, the method of the routed figures.

3 Where the logic is
====================

The dispatcher was synthesized as the flow does, with each flop's register
name carried through the mapping, and every LUT4 and CCU2C was shared out
equally among the flops, block RAM inputs and ports that its output reaches
through logic. The table groups the largest consumers of the 3,862 LUT4 of
that synthesis of 6ef4127.

.. table:: Dispatcher LUT4 by the registers they feed (6ef4127)

   ======================================================  =====
   Consumer                                                LUT4
   ======================================================  =====
   placer (candidate tables, fit checks, job masks)        556
   status rows and rows in (end_rows, end_rows_in)         506
   store B write data (records, results, status beats)     412
   configuration word and unit (config_data, emit_unit)    290
   slot end flags (flag_delayed, failed_held)              213
   range adder (area_size, area_address, address_range)    203
   request address (mreq_address, end_request_address)     149
   poll timer, ring advance and fetch order                128
   status cycles and error code (end_cycles, end_error)    112
   start checks (bad_argument, setup_error)                104
   ======================================================  =====

Tying one path off in a scratch copy gave these differences against the
3,801 LUT4 of the flow.

.. code-block:: text

   store B write data to 0 (records, results, status)   -855
   status beats out of store B                           -548
   written rows and matched rows to 0                    -222
   slot end flags to 0                                   -194
   range check to 0                                      -146
   aggregation result word to 0                          -138

The two row multiplexers (8:1 of 27 bits each) and the result word (4:1 of 64
bits) select unit outputs and cannot be narrowed without cutting a width. The
slot flags are a 14-bit AND-OR and a 16:1 select per slot, formed in every
cycle for the fixed delay of the end service. In the registers 485 of 781
LUT4 feed reg_read_data, the read multiplexer of about 20 registers, and 42
DPR16X4 hold the ring fields twice, 69 bits for the dispatcher and 95 for host
reads. In the arbiter 439 of 751 LUT4 are the 9:1 write beat multiplexer and
172 the granted request address.

4 Changes
=========

e9ace9c forms every request address on one adder from a base and an offset
in bursts, in place of an adder each for polls, argument reads and results
and a 21-bit end request register. The end sequencer keeps one area register,
the result area until the last result burst and then the status address, read
from the record in the status step that reads the placement cycle, and a burst
count in place of its word count. A channel's word count, from a string
length or from the row count, is made on one incrementer. The operand
exchange and port fields of each stage are formed once from the word being
checked and kept, in place of four copies formed from the kept sources.

e2ebaea keeps the sources and kind of the stage being checked from its first
word for the later check steps, in place of 4:1 selects of the per-stage
source fields, which are then unused and removed.

5 Attempts not kept and the scatter
===================================

Each attempt was synthesized in a scratch copy as the flow does and compared
with the state it was built on.

.. table:: Attempts not kept

   ===================================================================  =============================
   Change                                                               Result
   ===================================================================  =============================
   store B word as one 8:1 multiplexer on an encoded source             +52 LUT4
   end rows added on one adder for results and written rows             +190 LUT4
   range sum in 4-byte words on a 25-bit adder                          +56 LUT4
   status rows in and tile cycles taken without registers               +78 LUT4, 64 FF fewer
   register read data as an AND-OR of kept selects                      +672 LUT4
   arbiter request through a kept grant number                          +181 LUT4
   placer table lookups as constant case tables                         +125 LUT4
   host ring reads through the dispatcher's port, 18 DPR16X4 fewer      registers +350 LUT4, row +58
   the same with the fields taken into flops and served a cycle later   registers -76 cells, row +96
   ===================================================================  =============================

The row figures of the last two lines are from make fpga-unit-stat against
e9ace9c. The shared ring port also changes the register access time in the
interface, so it was dropped once the whole-design figure came out larger.

abc9 maps equivalent netlists to quite different counts. The unchanged
dispatcher gave 3,801 to 3,909 LUT4 with four different sets of source files
read beside it, the row moved by +106 and -109 in the two whole-design
syntheses for the change of e2ebaea, and from 6ef4127 to e2ebaea the flat
design total grew by 139 cells while the row shrank by 147. The changes kept here were smaller out of context both
with and without wide LUTs. A difference below about 100 logic cells is not a
measurement. Synthesized with -nowidelut the registers take 605 LUT4 against
768 and the arbiter 679 against 736, while the dispatcher is unchanged. The
flow keeps wide LUTs for the whole design.

6 Tests
=======

Each kept step passed make control-test, make model-tests, make top-lint and
the top-level CI set (make TOP_DIR=build/dispatcher-area/top-step4 and the
like), and for e9ace9c the last two also on a clean export with only the
dispatcher changed. make control-ooc met the margin at each step.
scripts/faults/plant.py run --timeout 600 passed on e9ace9c (9 caught), and
its two dispatcher rows, F13 and F14, were run again on e2ebaea and caught.

7 Not run
=========

No place and route of the whole design was run, so there is no routed figure
for e9ace9c or e2ebaea. make model was not run, because no rule of the Murphi
dispatcher model changed, and neither was make control-long. The registers and
the arbiter were not changed, so make fabric-test was not needed.
