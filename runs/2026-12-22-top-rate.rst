.. ============================================================================
.. 2026-12-22-top-rate.rst  Top-level rate run with host writes at line rate
.. ============================================================================

==============================
Run Record: Top-Level Rate Run
==============================

1 Summary
=========

make top-rate runs the whole prototype (fpga/starboard_top.v in the top-level
testbench) in Verilator with the SDRAM model and the RGMII PHY model. A
multiply-add over two columns of 458,752 rows, written back as a third column,
streams while the host writes full frames at gigabit line rate. On e991bb1 the
tile moved 190.33 MB/s against its bar of 150 MB/s, but the board took only
105.94 MB/s of host write data against the bar of 118 MB/s. The host link fell
behind the line, its receive buffer filled and frames were dropped, so the run
fails. The job's result matched the model, every host byte reached the SDRAM
model, and the trace and the tile-cycle count were the same with and without
host traffic.

2 Run
=====

The test (tb/top/test_rate.py) loads both columns over the link and runs the
job twice from a tile reset, with the same argument block, status word, ring
slot, sequence number and job tag. In run A the descriptor is the only host
memory access while the job runs, and the end of the job is polled in the
SDRAM model rather than over the link. In run B the descriptor is the 17th of
1,771 write frames sent back to back (1,770 frames of 1,472 data bytes,
2.6 MB), so the dispatch and the whole trace capture fall under line-rate
traffic. POLL_INTERVAL is 4,096 in both runs, and SDRAM refresh runs as in
normal operation.

The rates come from the shell's own counters, tile_bursts, host_bursts and
refreshes of sb_shell (registers TILE_BURSTS, HOST_BURSTS and REFRESHES),
which count the requests accepted on the arbiter's bridge and host ports. They
are read through VPI at exact simulation times, every millisecond from the
start of the stream. The window is the 20 ms that follow 1 ms of warm-up. A
burst is 32 bytes and a MB is 10^6 bytes. One poll read per 4,096 tile cycles
(246 bursts in the window) is taken off the tile count as a bound. The line
figure is the write data that the PHY model put on the line, from its queue
position.

The run fails when a figure is below its bar, when the board drops a frame or
the host retransmits one, when the job ends or the stream stops inside the
window, when the job was not streaming in the last millisecond of warm-up,
when a result or host byte differs from what was written, or when the traces
or tile cycles of the two runs differ. A counter that cannot be read fails the
test at the first sample. A simulated-time limit of 400 ms and a wall-clock
limit of 3 h (TOP_RATE_TIMEOUT) end a hung run as a failure. The bars can be
raised from the command line (TOP_RATE_BARS) but never set below 150 and 118.

3 Figures
=========

Every commit was run from a clean export. e0e12d1 adds the register slice on
the arbiter's host port. e991bb1, with a dispatcher change after it, gave the
figures of e0e12d1 in every row. The table gives the window figures.

.. table:: Rates in the 20 ms window

   ===============================  =======  =======  =======
   Figure                           Bar      bf01216  e0e12d1
   ===============================  =======  =======  =======
   tile traffic (MB/s)              150      190.21   190.33
   host write data (MB/s)           118      106.09   105.94
   together (MB/s)                  -        296.30   296.27
   write data on the line (MB/s)    -        120.58   120.58
   refreshes                        > 0      2,564    2,564
   frames dropped by the board      0        8        9
   frames retransmitted             0        320      320
   tile alone, whole job (MB/s)     -        293.32   293.32
   result against the model         equal    equal    equal
   host bytes in the SDRAM model    equal    equal    equal
   ===============================  =======  =======  =======

The millisecond samples of e0e12d1 show the host link keeping close to the
line at first and collapsing once frames are dropped.

.. code-block:: text

   rate:   1000 to   2000 us after the stream start, tile 187.4 MB/s, host 120.0 MB/s
   rate:   2000 to   3000 us after the stream start, tile 182.5 MB/s, host 116.8 MB/s
   rate:   6000 to   7000 us after the stream start, tile 184.9 MB/s, host 118.3 MB/s
   rate:   7000 to   8000 us after the stream start, tile 260.2 MB/s, host 56.5 MB/s
   rate:  17000 to  18000 us after the stream start, tile 207.3 MB/s, host 47.1 MB/s
   rate: window 20000 us from 1000 us, tile 190.33 MB/s (bar 150, 246 poll bursts
         taken off), host payload 105.94 MB/s (bar 118), together 296.27 MB/s,
         2564 refreshes, line busy 1.0000 carrying 120.58 MB/s
   rate: 1771 frames in the stream, 9 dropped by the board, 320 retransmitted

4 Host Link Behind the Line
===========================

The PHY model sends 1,472 data bytes in 1,526 bytes on the wire (12-byte gap),
120.58 MB/s, and the line was busy in every cycle of the window. From the
first millisecond the board took host bursts at 116.8 to 120.1 MB/s per
millisecond, 118.3 MB/s on average over the first 7 ms. The 16 KB it fell
behind in that time is the size of the receive buffer. The board then dropped
frames, and the go-back-N retransmission of the requests behind each drop
(320 frames in all) held the host at 47 to 104 MB/s in the milliseconds that
followed, while the tile took the freed bursts. The 5 ms from 1 ms of the same
run give 118.5 MB/s, which is why the window is 20 ms long.

The memory-level rate run (make mem-rate, 119.5 MB/s of host data at 150 MB/s
of tile demand) differs in two ways. It caps the tile's demand at 150 MB/s,
and its host port model presents every frame's 46 bursts at once with the
frame flag raised. At the top level the tile asks for
all it can get, and the host link engine takes one frame at a time and waits
for write_done of its last burst before it takes the next. The receive
buffer's watermark was ruled out. With WATERMARK_WORDS at 0 in place of 378,
so that the frame flag is raised whenever a whole frame waits, bf01216 gave
106.05 MB/s and 9 dropped frames. In the arbiter, whole-frame service ends in
the first cycle in which the controller is ready and the host port presents no
request, which a gap in the host link's burst requests would cause. This was
not measured. The cause is not located and no fix was made here.

5 Frame Service Through Gaps
============================

The arbiter ended a frame in the first cycle in which the host port presented
nothing, and the host link leaves such a gap after every burst while its
prefetch refills, so frames fell back to alternation with the tile's reads.
Seven arbiter variants were run with make top-rate, G on e991bb1, A on
13d7747 and the others on 24a1a98, which has the RTL of 13d7747, each from a
worktree of its own. In all of them a frame
counts only host bursts. In G it ends below the watermark with the host port
idle, in the others after 46 host bursts or after 15 cycles without a host
request.

.. table:: Arbiter variants, 20 ms window

   ====  ===========================================  =========  ==========  ====  =======
   Run   Gap cycles of a frame go to                  Watermark  Host MB/s   Tile  Dropped
   ====  ===========================================  =========  ==========  ====  =======
   -     frame ends at the first gap (e991bb1)        378        105.94      190   9
   G     any bridge request, frame ends when idle     378        106.15      190   9
   A     nobody, the host keeps the port              378        113.94      186   4
   B     bridge writes only                           378        115.18      186   2
   C     bridge writes only                           0          113.64      190   3
   D     nobody                                       0          111.15      194   5
   E     bridge writes only, host first outside       378        114.45      187   3
   F     as E                                         0          113.72      191   4
   ====  ===========================================  =========  ==========  ====  =======

In run E the host is granted whenever it presents a request, except for the
one grant owed to the bridge after a full frame. B is the committed arbiter.
With it the host takes 120.0 to 121.2 MB/s in every millisecond from 1 ms to
17 ms, against the line's 120.58 MB/s. In the millisecond from 17 ms to 18 ms
both ports slow down together in every variant, E included, where the tile
cannot hold the host back (tile 168.2 and host 108.9 MB/s in run E). That
millisecond puts the board about a buffer behind, frames are dropped, and the
retransmission holds the host near 70 to 80 MB/s for the rest of the window.
A copy of the test sampled every 50 us on d378a0e (not committed). It shows
no stall and an even refresh rate (6 or 7 refreshes per 50 us). From 17.0 to
18.5 ms the two ports together carry about 280 MB/s in place of about
310 MB/s, and the host keeps the same share of it, about 0.65 of the tile's,
until the board drops its first frame at 18.5 ms. The SDRAM's efficiency
therefore falls for about 1.5 ms, and the host link does not take a larger
share when it falls behind, strict host priority included. The host link
engine waits for write_done of a frame's last burst before it takes the next
frame, so its rate follows the controller's latency. Bank and row conflicts
between the host's and the tile's addresses at that time, and the engine's
wait between frames, are the likely causes. Neither was checked, because the
run does not record the controller's commands.

.. code-block:: text

   16550 to 16600 us, tile 197.8 MB/s, host 127.4 MB/s, refresh 6
   17100 to 17150 us, tile 160.0 MB/s, host 105.0 MB/s, refresh 7
   18000 to 18050 us, tile 159.4 MB/s, host 104.3 MB/s, refresh 6
   18550 to 18600 us, tile 239.4 MB/s, host   0.0 MB/s, refresh 7

6 Determinism
=============

Both runs gave 688,848 tile cycles in the status word, and the two traces of
6,144 entries (dispatch, handshake and memory reply events of the traced job)
were equal entry for entry. The capture fills in the first 10,550 tile cycles
of the job, all under line-rate traffic in run B. The tile-cycle count covers
the whole job.

7 Checks Shown to Fail
======================

Each failure path below was made to fail once on a bad input.

.. table:: Failures on a bad input

   ===========================================  ========  ================================================
   Input                                        Commit    Result
   ===========================================  ========  ================================================
   tile bar raised to 400 (TOP_RATE_BARS)       bf01216   fails: tile traffic 190.21 MB/s below 400
   sb_shell counters not public to VPI (*)      bf01216   fails at the first sample, no counter found
   wall-clock limit of 90 s (TOP_RATE_TIMEOUT)  bf01216   make fails after 90 s, no simulator left running
   ===========================================  ========  ================================================

The row marked (*) ran a copy of the test shortened to 8,192 rows and a
200 us window. The run at the specification's bars fails on its own on the host figure and
the dropped frames.

8 Not Checked
=============

The trace covers the first 1.5% of the job's tile cycles, because the buffer
holds 6,144 entries. The host only writes. Register, trace and memory reads,
a drifting receive clock and link loss were not combined with the rate run.
One job kind runs, a single multiply-add. The run uses the RTL, not the
synthesized netlist.

Verilator wall time of make top-rate was 9 min 13 s on e991bb1 (build 30 s,
test 522 s), 9 min 24 s on e0e12d1, and about 10 min 10 s on bf01216 with a
second run beside it.
