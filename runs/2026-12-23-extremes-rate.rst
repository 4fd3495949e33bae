.. ============================================================================
.. 2026-12-23-extremes-rate.rst  Aggregation rates with minimum and maximum
.. ============================================================================

==========================================================================
Run Record: Aggregation Rates with Minimum and Maximum (2c2b1c0)
==========================================================================

1 Summary
=========

make top-extremes-rate runs sums over 65,536 rows on the whole prototype in
Verilator with the SDRAM and PHY models and checks every result and status
word against the model. On 2c2b1c0, whose RTL is that of release 1.1
(f55b230), an ungrouped sum with minimum and maximum took 131,170 tile cycles
against 32,896 without them, 0.4996 rows per tile cycle against 1.9922, so it
runs at a quarter of the rate. A grouped sum over runs of equal group ids took
130,718 tile cycles against 66,259, which is half the rate. Both figures are
those of the Specification, section 7.10. The run passed from a clean export
of 2c2b1c0 in 3 min 32 s (build 25 s, test 186 s), so it is kept out of CI and
make full.

2 Run
=====

The test (tb/top/test_extremes_rate.py) loads three columns, each in its own
4 MB: signed values (1% of them at the ends of the 32-bit range), group ids in
1,045 runs of 8 to 120 rows over 16 groups, and group ids that alternate (row
k in group k mod 16). Each job runs alone from a tile reset with POLL_INTERVAL
at 4,096. The ungrouped and the run-grouped jobs then run again with their
descriptor as the first of 98 full write frames sent at line rate.

The tile cycles come from the status word. The trace records the dispatch and
the job's read replies in enabled tile cycles, and the steady rate is read
from the replies after the first 512, which the channels take at the port's
rate while they fill their buffers. The shell's tile_bursts and host_bursts
and the tile's CYCLE_COUNT are read through VPI every 20 us. A job alone is
measured over the middle half of its sample intervals with tile traffic, and
a job with host writes over the 800 us after 200 us of warm-up. One poll read
per 4,096 enabled cycles is taken off the tile bursts as a bound. A clock
cycle is one 20 ns period of tile_clk, enabled or not.

The expected rate is computed from the table of section 7.10: 2 rows per cycle
on the two-value path, 1 for a grouped job, and 1 less the holds with minimum
and maximum (65,535 holds ungrouped, 64,491 in the runs, none alternating). It
is never above the tile port's rate of one request per four enabled cycles
(section 5.4), which is 1 row per cycle for two columns. The test fails on a
result that differs from the model, on a rate more than 3% from the expected
one, on a counter or trace that cannot be read, and, with host writes, on a
dropped or resent frame, on a job or stream that ends inside the window, or
on tile cycles or a trace that differ from the run alone.

3 Figures
=========

The table gives the jobs run alone. Rows per cycle are rows per enabled tile
cycle, from the status word over the whole job and from the trace in the
steady part, and rows per clock are rows per 20 ns of tile_clk in the counter
window. The MB/s in tile time are those of a tile that is never stopped.

.. table:: Jobs alone, 65,536 rows, 2c2b1c0

   ==============================  ========  =======  ========  ======  =========  ======  =======  ======
   Job                             Expected  Tile     Rows per  Trace   Tile time  Reads   Enabled  Rows
                                   rows per  cycles   cycle             MB/s       MB/s             per
                                   cycle                                                            clock
   ==============================  ========  =======  ========  ======  =========  ======  =======  ======
   ungrouped                       2.0000    32,896   1.9922    1.9979  398.44     369.16  0.9241   1.8458
   ungrouped, min and max          0.5000    131,170  0.4996    0.5000  99.93      93.39   0.9340   0.4670
   grouped runs                    1.0000    66,259   0.9891    0.9989  395.64     370.22  0.9265   0.9256
   grouped runs, min and max       0.5040    130,718  0.5014    0.5039  200.54     188.68  0.9362   0.4717
   alternating, min and max        1.0000    66,291   0.9886    0.9989  395.44     370.18  0.9264   0.9254
   filter, ungrouped               2.0000    32,913   1.9912    1.9979  398.24     369.33  0.9244   1.8467
   filter, ungrouped, min and max  0.5000    131,187  0.4996    0.5000  99.91      93.39   0.9340   0.4669
   ==============================  ========  =======  ========  ======  =========  ======  =======  ======

The filter, a selection that every row passes, adds 17 tile cycles and
changes no rate. The start and end of an ungrouped job take 128 cycles without
minimum and maximum and 99 with them (131,170 less 2 x 65,536 - 1), and the
read-out of 16 groups with the start and end 723 and 691 cycles.

With host writes at line rate the tile cycles and traces were those of the
runs alone, and no frame was dropped or resent. The table gives the window
figures.

.. table:: Jobs with host writes at line rate, 800 us window, 2c2b1c0

   ==========================  ==========  ==========  =======  ==============  ================
   Job                         Reads MB/s  Host MB/s   Enabled  Rows per clock  Alone, per clock
   ==========================  ==========  ==========  =======  ==============  ================
   ungrouped                   166.08      120.76      0.4156   0.8304          1.8458
   ungrouped, min and max      82.64       120.00      0.8268   0.4132          0.4670
   grouped runs                174.28      120.68      0.4361   0.4357          0.9256
   grouped runs, min and max   139.92      120.40      0.6942   0.3498          0.4717
   ==========================  ==========  ==========  =======  ==============  ================

.. code-block:: text

   extremes: ungrouped_extremes    alone, 131170 tile cycles, 0.4996 rows per cycle (trace 0.5000,
             specification 0.5000), 99.93 MB/s in tile time, 93.39 MB/s of column reads at
             0.9340 enabled, 0.4670 rows per clock cycle
   extremes: ungrouped_extremes    host writes at line rate, 82.64 MB/s of column reads and
             120.00 MB/s of host writes in 800 us at 0.8268 enabled, 0.4132 rows per clock cycle

4 Cause
=======

Minimum and maximum take the one-value path, which issues one row per cycle
into a read-modify-write of the group table. A row whose entry is written in
its own issue cycle takes the count and sum from registers, but its minimum
and maximum are not forwarded: the row is held for one cycle and then reads
the written entry (section 7.10). An ungrouped job keeps every row in entry
0, so every row but the first is held, and it takes two cycles per row where
the two-value path takes two rows per cycle. A grouped job is held on every
row that follows a row of its own group, so runs halve its rate, while
alternating groups hold no row and run at the rate without minimum and maximum
(66,291 tile cycles against 66,259, the 32 being two more read-out cycles per
group).

The engine, not the memory, sets the rate of the ungrouped job with minimum and
maximum. It asks for 100 MB/s in tile time, and one column was read at 369 MB/s
alone and at 166 MB/s (0.83 rows per clock cycle) with host writes at line
rate. With host writes it therefore runs at half the plain job's rate in real
time and a quarter in tile cycles. The grouped job over runs asks for 200 MB/s
of two columns, more than the 174 MB/s that the plain grouped job got beside
the host. With host writes it read 140 MB/s and was 20% slower than the plain
one, against half alone. make top-rate's 180.49 MB/s counts the reads and
writes of a multiply-add together over 20 ms, so it is not the read-only
figure.

Forwarding the minimum and maximum, or a two-value comparison path for
ungrouped jobs, would remove the hold. The engine takes 1,727 logic cells
against 1,596 in release 1.0, and the limit of a tenth allows 1,755, which
leaves 28 cells. Forwarding selects each of the two 32-bit values, about 64
cells at one cell per bit, and the first pair of comparators with their
selects cost 134 cells (runs/2026-12-23-aggregation-extremes.rst, section 2).
Both are likely to exceed the 28 cells. Neither was built, so neither cost was
measured.

The tile is stopped in 6 to 8% of its cycles alone at any demand, and with host
writes the ungrouped job with minimum and maximum is stopped in 17% of them,
though its 100 MB/s and the host's 120 MB/s are below the 287 MB/s the memory
carried for the plain job. The bridge enables a cycle only when the read beats
due in it have returned (section 5.5), and a read behind a host frame of up to
46 bursts (section 5.3) waits about 3.7 us, so latency rather than bandwidth
is the likely cause. The controller's commands were not recorded, so this was
not checked.

5 Checks Shown to Fail
======================

Each failure path below was made to fail once on a bad input.

.. table:: Failures on a bad input

   ============================================  ====================  ============================================================
   Input                                         Test                  Result
   ============================================  ====================  ============================================================
   holds counted in the plain grouped rate       draft of 2c2b1c0      fails: grouped_runs 0.9989 rows per cycle, specification 0.5040
   one word of the model's value column changed  copy of 2c2b1c0 (*)   fails: ungrouped: byte 0x400208 holds 0x79, model 0x99
   sb_tile_registers not public to VPI           2c2b1c0               fails at the first sample, no object u_tile
   wall-clock limit of 60 s                      2c2b1c0               make fails after 60 s, no simulator left running
   ============================================  ====================  ============================================================

The copy marked (*) ran the first two jobs alone, on a working tree whose
dispatcher had an uncommitted change that moved the tile cycles by 2 and no
rate.

6 Not Checked
=============

The RTL was run, not the synthesized netlist, and only in Verilator. Host
writes were added to four of the seven jobs, in a window of 800 us, where the
rate run's host link keeps the line for about 17 ms
(runs/2026-12-22-top-rate.rst). The trace holds the first 6,143 read replies,
75% of an ungrouped job's reads and 37.5% of a grouped job's. Every row counts,
so an ungrouped job with rows that do not count, which issues only the
counted rows, was not measured. Unsigned order, more than 16 groups, and
errors were not run at this size.

A clean export of 03eb969, whose dispatcher has the result writer of section
7.7 (bb70392), also passed in 3 min 27 s. Every job took exactly two tile
cycles more, the rows per tile cycle moved by 0.0001 at most, and every trace
and counter figure above was unchanged.
