.. ============================================================================
.. 2026-12-21-full-size-floorplan.rst  Full-size runs with the floorplan
.. ============================================================================

=============================================
Full-Size Runs with the Floorplan, 2026-12-21
=============================================

1 Result
========

No full-size run finished routing. With the multiply-add engines on the outer
multiplier rows and the crossbar's sources split over two block RAM rows
(f671f0e), router2's overuse on the variant without the matchers fell from
about 81,000 to between 16,121 and 17,285 wires on the four seeds of make
fpga-full after seven or eight passes, the lowest of any run, and had levelled
off when the runs were stopped. An identical seed-1 run started earlier was at
16,570 and 16,310 wires after its ninth and tenth passes. The whole design with
its matchers (84% of the logic) levelled off at 65,000 to 78,000 wires in
attempts 3 to 6, and attempt 7 was at 61,871 after four passes. There is
therefore still no routed Fmax, hold figure, routed worst path, crossing bound
or bitstream, and K1 stays open.

The estimated paths of the placed designs (section 4) meet tile_clk with
margin, and mem_clk and rgmii_rxc within about 1 ns, so routing, not logic
depth, now limits closure.

All runs used nextpnr-ecp5 0.11.1 with --85k --package CABGA554 --speed 8,
fpga/starboard.lpf, router2 and, but for one trial, the static placer. The
multipliers and block RAMs were bound before placement by
scripts/flow/floorplan.py from the floorplan of their commit. The runs without the matchers used the same
sources with REGEX_ENGINES set to 0 (make fpga-full FPGA_VARIANT=no_matchers).

2 Runs
======

Each attempt on the whole design kept the fixes of the one before. Placer
figures are nextpnr's own estimates after placement, and the overuse is
router2's count of overused wires after each pass, with the number of the last
pass in parentheses. Every row is seed 1 unless it says otherwise.

.. table:: Whole design, eight matchers

   =======  =======  =====================================  ==========  ======  ===========  ===========================
   Attempt  Commit   Change                                 COMB        FF      Placer MHz   router2 overused wires
                                                                                tile / mem   pass 1, pass 4, last
   =======  =======  =====================================  ==========  ======  ===========  ===========================
   3        bf636d6  (the last of the earlier record)       71,454 85%  39,115  32.4 / 76.4  121,101  77,877  77,762 (5)
   4        97e9df8  multipliers and block RAMs bound       71,454 85%  39,115  37.5 / 61.0  119,890  66,200  65,541 (5)
                     to sites
   5        ebe54da  partial products registered at the     70,797 84%  42,368  44.8 / 63.7  123,840  74,503  74,503 (4)
                     multipliers, trace events registered,
                     FIFO write side decodes from a flop
   6        71c0f2d  shell paths cut, channels and pipes    70,880 84%  42,635  45.2 / 73.1  120,019  68,103  67,118 (6)
                     split over two block RAM rows
   7        f671f0e  multiply-add engines on the outer      70,880 84%  42,635  46.0 / 52.5  120,055  61,871  61,871 (4)
                     multiplier rows
   =======  =======  =====================================  ==========  ======  ===========  ===========================

.. table:: Without the matchers, 56,304 to 56,415 logic cells (67%)

   =================  =======  ==============================  ===========  ==========================
   Run                Commit   Placement                       Placer MHz   router2 overused wires
                                                               tile / mem   pass 1, pass 4, last
   =================  =======  ==============================  ===========  ==========================
   first              ebe54da  engines on three rows, sources  54.4 / 66.0  82,808  33,495  26,893 (7)
                               in one row
   second             c74be2b  as first                        53.0 / 74.1  82,410  32,878  32,878 (4)
   trial              c74be2b  engines on the outer rows,      42.8 / 52.4  79,221  n/a  33,640 (3)
                               sources in two rows (seed 2)
   make fpga-full     71c0f2d  engines on three rows, sources  48.3 / 71.5  81,032  29,325  24,312 (9)
                               in two rows
   alternate weights  71c0f2d  as make fpga-full, with         48.3 / 71.5  50,685  32,504  24,936 (9)
                               --router2-alt-weights
   heap placer        71c0f2d  as make fpga-full, with         48.5 / 55.7  84,098  n/a  38,137 (3)
                               --placer heap
   make fpga-full     f671f0e  engines on the outer rows,      50.5 / 66.3  80,950  26,154  16,774 (8)
                               sources in two rows
   =================  =======  ==============================  ===========  ==========================

The trial moved the multiply-add engines to the outer multiplier rows and
split the crossbar sources over two block RAM rows. Its overuse fell fastest,
but its placer estimate of tile_clk was 43 MHz, so only the split was committed
first (71c0f2d). That run levelled off at 23,600 to 24,800 wires on all four
seeds after nine passes, and the alternate router2 weights did no better. The
heap placer started from 16% more wirelength (581,644 against 499,638) and was
stopped, and --placer-heap-beta 0.7 gave the same placement as the default.
Router1 on the second run's placement left 252,026 of about 265,000 arcs after
763 s and was stopped. The engines were then moved to the outer rows as well
(f671f0e), where the placer's tile_clk estimate was 50.5 MHz.

3 Causes
========

Without sites for the multipliers the placer spread the 16 multipliers of one
multiply-add engine over up to 111 columns and two rows, and the engines' nets
took a quarter of the placed wirelength. Binding each engine to 36 columns of
one row halved that share.

.. table:: Placed wirelength by driving unit (scripts/flow/wirelength_report.py)

   =====================  ==============  ==============  ==============  ===============
   Unit                   Attempt 3       Attempt 4       Attempt 6       No matchers
                          seed 1          seed 2          seed 4          f671f0e, seed 1
   =====================  ==============  ==============  ==============  ===============
   crossbar link sources  121,545  18.4%  139,587  22.9%  133,917  21.7%  124,061  24.7%
   multiply-add engines   165,658  25.1%  83,128  13.6%   93,021  15.1%   77,334  15.4%
   dispatcher             67,729  10.2%   73,842  12.1%   72,326  11.7%   60,661  12.1%
   matchers               65,967  10.0%   66,863  10.9%   64,212  10.4%   none
   crossbar port buffers  65,815  10.0%   54,985  9.0%    60,780  9.9%    59,251  11.8%
   total                  661,020         610,670         615,755         501,396
   =====================  ==============  ==============  ==============  ===============

The crossbar's sixteen sources each drive 67 bits to about nine engine ports
spread over the device, and its eighteen engine outputs drive 67 bits to about
seven pipe and channel inputs, so about 2,300 nets cross much of the die, and
the port multiplexers and their buffers are drawn toward the sources. The
overuse that router2 could not resolve sat in that band. On the first run
without matchers, scripts/flow/congestion_report.py puts 72% of the fourth
pass's congestion in rows 16 to 55, 40 of the device's 95 rows, with
multiply-add engines on row 34 inside it. Nets of more than 100 loads carry 9%
of the overuse at the first pass of attempt 5, the largest being the tile
reset (39,524 loads, 3,165 of 374,752), so high-fanout nets are not the cause.

4 Estimated paths and the fixes they led to
============================================

Without a routed report, scripts/flow/placed_timing.py gave the worst paths of
each placed design. It reproduces nextpnr's routed Fmax when given routed net
delays, and with its distance model it came within 0.3% to 10% of the routed
Fmax of a small uncongested design, so on a congested device its figures are
upper bounds.

.. table:: Estimated worst paths and their fixes

   =========  ==============================================================  ==============================================================
   Clock      Path on the placed design                                       Fix
   =========  ==============================================================  ==============================================================
   tile_clk   32 x 32 product formed through four multipliers placed apart    partial products registered at each multiplier (engine out
              (about 1,500 endpoints 3 to 8 ns short in the placer)           of context from 95.9 to 155.5 MHz)
   tile_clk   a channel's request state across the die into the trace's       trace events registered where they enter the trace
              event queue (-2.6 ns)
   mem_clk    read-pointer synchronizer through the Gray decode into the      FIFO write side registers its decoded read pointer
              transmit room check (-3.7 ns)
   mem_clk    host link request through the arbiter's grant into the          bridge refills its request register only when empty,
              bridge's request FIFO (-1.2 ns)                                 host link requests pass a two-entry register slice
   mem_clk    receive length FIFO through two adders into the watermark       watermark count takes each length a cycle later
              count (-1.0 ns)
   mem_clk    link monitor across 149 tiles into the register read mux        register bus reads its state and counters from registers
              (-0.6 ns)
   =========  ==============================================================  ==============================================================

.. table:: Estimates after the fixes (MHz)

   ==========  ======  ====================  ====================
   Clock       Target  Whole design          No matchers
                       attempt 6, seed 4     f671f0e, seed 1
   ==========  ======  ====================  ====================
   tile_clk    50      63.2 (placer 47.5)    61.2 (placer 50.5)
   mem_clk     100     95.1 (placer 78.3)    91.2 (placer 66.3)
   rgmii_rxc   125     123.2 (placer 133.1)  130.9 (placer 173.3)
   eth_tx_clk  125     145.9 (placer 108.3)  139.4 (placer 111.3)
   ==========  ======  ====================  ====================

The worst remaining mem_clk paths are the SDRAM controller's command decision
(-0.5 ns on the whole design, W1) and, without the matchers, the host link's
prefetch logic into the receive buffer's block RAM (-1.0 ns). The worst
rgmii_rxc path runs from the read-pointer synchronizer into the receive
buffer's room check (-0.1 ns on the whole design).

The placement of the no-matcher run at f671f0e, seed 1, is drawn below
(runs/images/2026-12-21-full-size-no-matchers-seed1.png, from the placed
netlist by scripts/flow/placement_png.py). Cells are coloured by the unit in
their names, which follow Yosys's net naming, so some engine logic is drawn in
the crossbar's colour (red).

.. image:: images/2026-12-21-full-size-no-matchers-seed1.png

5 What failed or was not checked
================================

No run routed, so the routed checks of a release (Fmax and hold on four seeds,
crossing bounds on routed nets, I/O delays against their budgets) and the
bitstream were not produced. The make fpga-full runs were stopped by hand,
the one at 71c0f2d after nine passes and the one at f671f0e after seven or eight
passes, before the four-hour limit that the flow now sets per seed. The
estimates of section 4 were not checked against a routed netlist of this size.
Attempt 7 was stopped after its fourth pass.

6 What comes next
=================

The crossbar's sources and port multiplexers must stop gathering in one band.
Two changes follow from the figures above. Regional copies of each source's
stage register would draw each port multiplexer toward its own engine. Each
port buffer's LUT RAM holds 16 entries of which 8 are used, so the longer
credit loop costs no logic. A connection
table searched for locality as well as for placing every job shape would put
a source's readers in fewer regions. The whole design also needs fewer logic
cells than its 84%, where the crossbar (14,797 LUT4) and the dispatcher (about
8,300) are far over their estimates (K2, K3).
