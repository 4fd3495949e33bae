.. ============================================================================
.. 2026-12-23-host-rate.rst  Host write rate at the top level
.. ============================================================================

====================================================
Run Record: Host Write Rate at the Top Level
====================================================

1 Summary
=========

make top-rate now passes. At 9b23860 the tile moved 180.49 MB/s against its bar
of 150 MB/s and the host 120.57 MB/s against 118 MB/s, the whole line rate,
with no frame dropped or retransmitted. Before, with the RTL of d378a0e, the
host took 115.18 MB/s and the board dropped 2 frames. Two causes were found. A
stretch of the job puts both of its input columns in one SDRAM bank, which
costs the memory about 8% of its data cycles for several milliseconds. The
host link engine could not take a larger share when that happened, because it
kept at most two write bursts owed and its rate followed the controller's
latency. The engine's issue rule was changed so that three bursts can be owed.
The bank conflict was measured and left as it is.

2 Instrumentation
=================

A probe module, not committed, was added to the testbench through the
runner's --plant option and printed counters every 50 us of simulated time. It
counted, from the SDRAM controller's PHY commands, every ACTIVE by the port of
the next READ or WRITE to its bank, every PRECHARGE by the port that had used
the row last and the port that asked for the new row, and READ and WRITE
commands per port. From the host link engine it counted cycles by state: idle
with and without a frame waiting, moving write data with and without a burst
request presented, waiting for write_done of the last burst (the tail), and the
rest (header, checks and response). It also took the peak level of the receive
buffer in words and the cycles in which a host request waited at the arbiter.
With the probe in place, 6ef4127 (the RTL of d378a0e) gave the figures of the
release exactly, so the probe did not disturb the run.

3 Cause
=======

3.1 Bank conflict between the tile's own columns
------------------------------------------------

The job reads x at 0x400100 and y at 0x5C0120 and writes z at 0x780140. The
columns are 0x1C0020 bytes apart, and x and y are read in step. The controller
takes the bank as the exclusive OR of the burst address bit pairs from bits
7:6 upward. From burst 32,768 to burst 40,960 of each column (rows 262,144 to
327,679), the burst addresses of x and y differ by 0x1E000 in their upper bits,
whose pairs (10, 11 and 01) fold to 00. Both columns are then in one bank with
different rows for 256 KB each, and every tile burst needs a PRECHARGE and an
ACTIVE. Conflicts between the host's rows and the tile's rows fell in that
stretch, so they were not the cause. The table compares a fast and a slow
interval of the run at 6ef4127, timed from the start of the host stream.

.. table:: Controller commands at 6ef4127

   ==================================  ============  ==============
   Figure                              15 to 16 ms   17.2 to 18.4 ms
   ==================================  ============  ==============
   tile bursts                         5,833         6,453
   ACTIVE for a tile burst             1,979         6,400
   tile row closed for a tile burst    145           5,700
   host row closed for a tile burst    1,521         598
   tile row closed for a host burst    1,512         600
   data bus busy                       0.767         0.708
   tile (MB/s)                         186.7         172.1
   host (MB/s)                         120.0         111.1
   ==================================  ============  ==============

The same stretch shows in run A, where the tile runs alone. The tile then
moved 240 MB/s for 3.5 ms, with an ACTIVE for 99% of its bursts, against
326 MB/s elsewhere. Two shorter stretches with fewer conflicts gave 273 and
299 MB/s. In run B the receive buffer passed 4,000 words and the first frame
was dropped at 18.4 ms.

.. code-block:: text

   rate:  16000 to  17000 us after the stream start, tile 187.8 MB/s, host 120.5 MB/s, line 120.6 MB/s
   rate:  17000 to  18000 us after the stream start, tile 172.2 MB/s, host 111.5 MB/s, line 120.6 MB/s
   rate:  18000 to  19000 us after the stream start, tile 187.7 MB/s, host 81.1 MB/s, line 120.6 MB/s

3.2 Host link engine bound by latency
-------------------------------------

Before the fix, the engine spent 93.8% of its cycles moving write data and
presented no request in 90% of all cycles, while a presented request waited at
the arbiter in only 1.2%. It never waited for a frame. A write burst was
presented only when its own 8 beats, on top of every beat still owed to
earlier bursts, were in the 16-word prefetch buffer, so at most two bursts were
owed. Each burst then took about 25 mem_clk cycles, two per round trip through
the two request slices, the controller queue and the write data phase. That
made the engine's rate about the line rate and no more, whatever the arbiter
granted, so the host kept its share when the memory slowed down. The arbiter's
frame service was already active in 43% of the cycles and could not help. The
wait for write_done of a frame's last burst took 4.2% of the cycles (about 50
per frame), and the header, checks and response 2.0%.

4 Fix
=====

9b23860 presents a write burst once the prefetch buffer holds every beat owed
to earlier bursts and at least 8 words. The burst's own beats can still be in
the receive buffer. The frame there is whole, and the prefetch refills one
word per cycle, as fast as the controller takes beats, so the 8 beats of a
burst are still given on consecutive wdata_ready cycles. Three bursts can now
be owed. Specification section 6.2 states the rule (d478baf).

With the fix the engine is idle without a frame in 14% to 18% of its cycles,
its requests wait at the arbiter in about 30%, and in the window the receive
buffer never held more than 411 words, where one full frame takes 375. The
bank conflict still slows the tile from about 185 to 163 MB/s from 17 ms on,
and the host keeps the line through it.

.. code-block:: text

   rate:  18000 to  19000 us after the stream start, tile 163.1 MB/s, host 120.5 MB/s, line 120.6 MB/s
   rate: window 20000 us from 1000 us, tile 180.49 MB/s (bar 150, 246 poll bursts taken off), host payload 120.57 MB/s (bar 118), together 301.06 MB/s, 2558 refreshes, line busy 1.0000 carrying 120.58 MB/s
   rate: 1771 frames in the stream, 0 dropped by the board, 0 retransmitted

A 32-word prefetch buffer with the old rule, four bursts owed, gave tile
180.19 MB/s and host 120.57 MB/s with no drop. It was not kept, because it
widens the write data read that crosses the device to the SDRAM controller.
Taking the next frame before write_done of the last burst was not needed, and
the order of requests is unchanged. The host link's Murphi model therefore
still holds as written.

5 Figures
=========

Both columns come from make top-rate. The earlier figures are those of d378a0e
and were given again by 6ef4127 with the probe.

.. table:: make top-rate, 20 ms window

   ===============================  =======  ========  ========
   Figure                           Bar      d378a0e   9b23860
   ===============================  =======  ========  ========
   tile traffic (MB/s)              150      186.05    180.49
   host write data (MB/s)           118      115.18    120.57
   together (MB/s)                  -        301.23    301.06
   write data on the line (MB/s)    -        120.58    120.58
   refreshes                        > 0      2,564     2,558
   frames dropped by the board      0        2         0
   frames retransmitted             0        128       0
   tile cycles, alone               -        688,848   688,848
   tile cycles, with host traffic   equal    688,848   688,848
   traces of 6,144 entries          equal    equal     equal
   host bytes in the SDRAM model    equal    equal     equal
   tile alone, whole job (MB/s)     -        293.32    293.32
   ===============================  =======  ========  ========

make top-rate took 9 min 28 s at 9b23860 (build 32 s, test 536 s).

6 Checks
========

The checks below ran at 9b23860 from a clean worktree, each in a build folder
of its own.

.. table:: Checks at 9b23860

   ====================================  =====================================================
   Check                                 Result
   ====================================  =====================================================
   make net-test                         pass, line rate 120.3 MB/s in tb_net_link rate
   make mem-test                         pass
   make mem-rate                         pass, host 119.5 MB/s at tile 152.5 and 227.8 MB/s
   top-level CI set (ci.pass), 16 tests  pass, 0 failures, 0 failure lines
   make top-rate                         pass (section 5)
   make model                            pass, host_link 2,689,304 states in 25 s, all 7
                                         seeded faults caught
   ====================================  =====================================================

The unit check that no write beat is taken from an empty prefetch buffer
(tb_net_link) was made to fail once. A copy of the engine that presents a
burst with one word buffered and refills at half rate failed net-link with
"write beat taken with nothing buffered" and wrong memory words. With the
refill at full rate, even a burst presented in every cycle did not empty the
buffer, so the rule keeps a margin.

mem_clk timing of the host link engine was checked out of context with make
net-ooc (sb_net_core at 133.33 MHz). In every run the worst mem_clk path ran
from response_words to the transmit FIFO's room check, not through the burst
request. The column for the fix alone is 6ef4127 with the new rule, and
9b23860 also holds the transmit reset changes of sb_net_mac.v.

.. table:: net-ooc, sb_net_core clock (MHz) by seed

   ==========================  ======  ======  ======  ======  =====
   Commit                      1       2       3       4       LUT4
   ==========================  ======  ======  ======  ======  =====
   6ef4127                     154.89  164.10  155.96  158.30  2,352
   6ef4127 with the new rule   155.59  159.26  154.66  157.08  2,354
   9b23860                     153.21  151.40  149.03  153.07  2,329
   ==========================  ======  ======  ======  ======  =====

make mem-ooc gave 177.71 MHz for the memory core and 210.61 MHz (mem_clock)
and 121.42 MHz (tile_clock) for the speed bridge at 6ef4127. Its inputs did
not change, and it does not contain the host link engine.

7 Not Checked
=============

The bank conflict between the tile's columns was not fixed. Any fold of
address bits into the bank puts some pairs of column offsets into one bank, so
another placement moves the stretch rather than removing it. The controller
performs requests in arrival order, and a fix would need reordering or longer
runs per column. The tile stayed at 162 to 169 MB/s per millisecond through
the stretch, but a job whose three columns all share a bank was not run. No
full-size place and route was run, so mem_clk of the routed design is
unchecked for this change. The run covers one job kind and host writes only,
as before, and the probe module is not part of the repository.
