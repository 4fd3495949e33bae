.. ============================================================================
.. 2026-12-22-release-checks.rst  Release checks of d378a0e from clean clones
.. ============================================================================

====================================
Run Record: Release Checks (d378a0e)
====================================

1 Summary
=========

The release checks were run on d378a0e from two clean clones with an empty
HOME: make -k -j4 full, with the place-and-route time limit lowered to 75
minutes (FPGA_PNR_TIMEOUT=75m), and make fpga-full FPGA_VARIANT=no_matchers.
Every check passes except two. The whole design with the matchers does not
route, and the top-level rate run misses the host bar. This commit is
therefore not release 1.0.

2 Results
=========

The table gives each check of make full and its result.

.. table:: Release checks, d378a0e

   ====================================  ==========================================================  ======
   Check                                 Figure                                                      Result
   ====================================  ==========================================================  ======
   fpga-full, whole design               best 2,297 to 3,142 overused wires, does not route           fail
   fpga-full, without matchers           every clock and hold met on all four seeds                  pass
   top-full                              20 of 20 tests, full size                                   pass
   top-coverage                          3,941 of 4,091 RTL lines, 96.3%                             pass
   top-icarus                            no unknown control output after reset                       pass
   top-netlist                           Q6 on the synthesized netlist, 795 tile cycles as in RTL     pass  
   mem-full                              272.1 MB/s at 150 MB/s tile demand, 347.3 unlimited         pass
   top-rate                              tile 186.05 MB/s, host 115.18 MB/s against 118              fail
   ====================================  ==========================================================  ======

3 Design without the matchers
=============================

The routed Fmax of each clock (targets 50, 100, 125 and 125 MHz) and the
router2 time of each seed are given below. The starred seed is the committed
one.

.. table:: Design without the matchers, d378a0e

   ====  ============  ========  =======  ==========  ======  ============  ====  =========
   Seed  Router2 time  tile_clk  mem_clk  eth_tx_clk  rxc     Hold failing  I/O   Crossings
   ====  ============  ========  =======  ==========  ======  ============  ====  =========
   1 *   294 s         67.47     109.39   134.41      178.83  0             pass  pass
   2     279 s         66.30     106.47   140.92      154.51  0             pass  pass
   3     271 s         65.90     114.19   139.51      168.41  0             pass  pass
   4     265 s         67.17     113.33   150.01      155.88  0             pass  pass
   ====  ============  ========  =======  ==========  ======  ============  ====  =========

Each seed bounded 99 synchronizer and net endpoints and 1,427 held-data
endpoints, worst slack 3.445 to 3.855 ns. The SDRAM DQ output enable reaches
its I/O cells in 3.523 to 4.352 ns against 9.54 ns, and the bitstream of
seed 1 packs. The placement of seed 1 is
runs/images/2026-12-22-no-matchers-d378a0e-seed1.png.

.. table:: Cells per unit, design without matchers, d378a0e seed 1

   =================================  ========  ======  ======  =======  ===  ======
   Unit                               Estimate  Logic   FF      LUT RAM  EBR  MULT18
   =================================  ========  ======  ======  =======  ===  ======
   Column stream channels             8,000     8,076   3,157   0        16   0
   Selection units                    6,000     3,597   1,646   0        0    0
   Multiply-add units                 8,400     8,120   8,767   0        0    96
   Aggregation units                  4,800     6,638   2,855   0        12   0
   Stream crossbar and FIFOs          3,000     5,880   4,685   0        16   0
   Job queues, dispatcher, registers  2,000     4,933   1,932   49       4    0
   Trace capture                      1,200     2,210   1,706   0        24   0
   Tile enable tree and other         -         42      65      0        0    0
   Shell                              6,000     5,686   3,432   70       12   0
   Total                              53,000    45,182  28,245  119      84   96
   =================================  ========  ======  ======  =======  ===  ======

4 Whole design
==============

The whole design packs into 56,673 logic cells (67%), 33,942 flip-flops,
631 LUT RAM write cells, 92 block RAMs and 96 multipliers. Router2's best
overuse on the four seeds was 3,024 (pass 20), 2,901 (pass 22), 3,142
(pass 19) and 2,297 (pass 23), against 1,457 to 1,962 at 2dee937 with the
same floorplan. Every seed then climbed, to 14,090 to 15,597 overused wires by
pass 45 to 50, when the 75-minute limit ended the runs (nextpnr exit 124). No seed routed,
so no summary, picture or bitstream of the whole design was made, and
fpga-full failed.

5 Whole design without wide LUTs
================================

The multiplexers of the crossbar's destinations, where the congestion sits,
map onto PFUMX and L6MUX21 chains when wide LUTs are on, which gathers up to
eleven inputs in one slice pair. The whole design of 7035491, whose RTL is that
of d378a0e, was therefore synthesized with SYNTH_NOWIDELUT=1 in a clean clone
and placed and routed on four seeds. It packs into 56,405 logic cells with no
wide-LUT multiplexer, against 56,673 with them. Router2's best overuse was
3,321 (pass 21), 3,493 (pass 23), 3,525 (pass 18) and 3,516 (pass 19), worse
than with wide LUTs, and every seed was climbing when the runs were stopped
by hand after pass 26 to 28. The committed flow keeps wide LUTs.

6 Not checked
=============

* The whole design's routed timing, hold, crossing bounds, I/O check,
  bitstream and per-unit routed utilization, because it does not route.
* The place-and-route limit was lowered from 4 hours to 75 minutes for the
  whole design, where every earlier run had climbed past its best pass within
  40 minutes.
* make model ran on the working tree of d378a0e, not a clean clone.
