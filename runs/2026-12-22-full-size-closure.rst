.. ============================================================================
.. 2026-12-22-full-size-closure.rst  Full-size timing closure without matchers
.. ============================================================================

==========================================================
Full-Size Timing Closure Without the Matchers, 2026-12-22
==========================================================

1 Result
========

The design without the matchers now routes on every seed tried and meets all
four clocks on six of eight. At 900fc53 (make fpga-full
FPGA_VARIANT=no_matchers) all four seeds routed after 95 to 138 router2 passes,
and seeds 2, 3 and 4 met every clock with no hold violation. The committed
seed 1 missed mem_clk by 0.270 ns on the register bus, so the release rule
(the committed seed and one other) is still not met. A fix of that path
(86d4af6) routed on three of eight seeds and was reverted (section 5), so the
committed RTL is that of 900fc53. The same RTL at 73d0863 was run again on
seeds 5 to 8: all four routed, and seeds 6, 7 and 8 met every clock while seed
5 missed mem_clk on the register bus as well. Every listed crossing endpoint
(99) is within its bound and every SDRAM and RGMII pin passes the routed I/O
check on all eight seeds. The whole design with the matchers still does not
route (section 7).

.. table:: Routed Fmax (MHz) by seed, without matchers (73d0863 has the RTL of 900fc53)

   =======  =============  ===========  ===========  =============  ==============  ====  ======
   Commit   Seed           tile_clk 50  mem_clk 100  rgmii_rxc 125  eth_tx_clk 125  Hold  Passes
   =======  =============  ===========  ===========  =============  ==============  ====  ======
   900fc53  1 (committed)  62.25        97.37        153.94         159.87          0     138
   900fc53  2              58.73        104.89       160.54         160.31          0     95
   900fc53  3              55.57        107.62       153.33         165.62          0     106
   900fc53  4              61.97        102.39       165.34         141.78          0     131
   73d0863  5              64.05        97.90        161.58         140.94          0     93
   73d0863  6              55.33        107.67       170.71         149.32          0     141
   73d0863  7              63.66        107.39       162.26         158.91          0     129
   73d0863  8              59.99        105.93       162.55         133.26          0     106
   =======  =============  ===========  ===========  =============  ==============  ====  ======

The table below compares the four seeds of 900fc53 with those of the last
recorded run.

.. table:: Before and after, without matchers

   ===================  =========================  ==========================
   Figure               7d4e462 (four seeds)       900fc53 (four seeds)
   ===================  =========================  ==========================
   seeds routed         4 of 4, 116 to 415 passes  4 of 4, 95 to 138 passes
   tile_clk             48.45 to 52.03 MHz         55.57 to 62.25 MHz
   mem_clk              85.80 to 98.98 MHz         97.37 to 107.62 MHz
   rgmii_rxc            116.78 to 135.34 MHz       153.33 to 165.34 MHz
   eth_tx_clk           141.06 to 161.08 MHz       141.78 to 165.62 MHz
   seeds meeting all    none                       2, 3 and 4
   ===================  =========================  ==========================

All runs used nextpnr-ecp5 0.11.1 with --85k --package CABGA554 --speed 8,
fpga/starboard.lpf, the floorplan of their commit, the static placer and
router2.

2 Timing fixes
==============

Each fix below comes from a routed path of 7d4e462 or cb7e871 (the record of
2026-12-21, full-size-halves) and was measured out of context or in the unit
benches before the full-size runs.

.. table:: Fixes and their unit figures

   =======  ===================================  =============================================  =========================================
   Commit   Path                                 Change                                         Unit figure
   =======  ===================================  =============================================  =========================================
   0688008  mem_reset from one merged            synchronizer flops kept (sb_sync), so the      two synchronizers of one signal keep four
            synchronizer to the SDRAM PHY        four local copies stay apart                   flops in synthesis (two before)
            registers (-1.70 ns)
   119a769  controller read valid to the         read beats registered at the bridge input      mem-rate unchanged at 272.1 MB/s
            bridge's outstanding count (-0.35)
   b00593c  crossbar select code into an         taker select registered per engine output      fabric, control and top-level tests pass
            output stage enable (-0.39)
   b1edc61  SDRAM controller command decision    decision over two cycles: terms, candidates    172.86 to 183.32 MHz out of context
            (-0.10 to -1.42, W1)                 and pick registered                            (134.44 to 142.53 before)
   c7543f9  trace event inputs to the buffer     head register, kept write stage per group of   104.83 and 109.77 MHz out of context
            write data (-0.2 to -0.6)            six block RAMs, shallower queue logic          (73.81 and 79.37 before)
   27241f5  DQ output enable, 5.5 to 10.1 ns     one I/O-cell register per DQ pin               all 32 in the I/O cells (phy alone)
            to the pads (I/O budget)
   900fc53  receive buffer Gray decode, twelve   decode as a parity tree                        rx_clock 202.72 and 206.74 MHz out of
            LUTs (rgmii_rxc -0.26 and -1.01)                                                    context (174.2 to 185.7 before)
   =======  ===================================  =============================================  =========================================

3 Tile reset on a global network
================================

At e0eb4ba (all fixes above but the last) the four seeds were placed and routed
twice from one synthesized netlist, once as synthesized and once with a DCCA
inserted between the tile reset register and its 25,755 slice loads. The
netlist was edited with a short script and otherwise unchanged, and both sets
ran side by side with the flow's nextpnr options.

.. table:: Router2 result by seed at e0eb4ba, without matchers

   ====  ===================================  ==========================================
   Seed  Tile reset on general routing        Tile reset on a global network
   ====  ===================================  ==========================================
   1     fewest 4 overused wires (pass 129),  routed after 137 passes, every clock met
         387 at pass 413, stopped
   2     fewest 70 (pass 71), 2,791 at        fewest 3 (pass 220), 750 at pass 404,
         pass 160, stopped                    stopped
   3     fewest 4 (pass 127), 1,170 at        routed after 80 passes
         pass 313, stopped
   4     routed after 226 passes              routed after 92 passes
   ====  ===================================  ==========================================

.. table:: Routed Fmax (MHz) at e0eb4ba, without matchers

   =======================  ========  =======  =========  ==========  ===============
   Run                      tile_clk  mem_clk  rgmii_rxc  eth_tx_clk  Hold violations
   =======================  ========  =======  =========  ==========  ===============
   seed 4, general routing  63.31     99.57    126.98     147.25      not read
   seed 1, global           59.35     105.06   128.98     165.32      0
   seed 3, global           60.52     102.05   121.07     151.70      0
   seed 4, global           65.12     100.62   110.96     160.72      0
   =======================  ========  =======  =========  ==========  ===============

Seed 1 with the reset on a global network is the first full-size run that
meets all four clocks, with 0.247 ns of rgmii_rxc slack left. The two
rgmii_rxc misses both ran through the receive buffer's Gray decode, a ripple of
twelve LUTs, which 900fc53 rewrote as a parity tree. The same edit of the
cb7e871 netlist routed seeds 1 and 2 (308 and 418 passes) where none of the
four had routed before, but with tile_clk at 40.73 and 38.79 MHz, because the
last passes pushed the dispatcher's nets onto detours of up to 10.6 ns.

In the passes where router2 wanders, the nets it keeps overusing are the
dispatcher's abort and placement logic and the lower multiply-add engines,
read from its congestion files (--router2-heatmap, cb7e871 with the global
reset, seed 3, last 150 passes).

4 Routed I/O check
==================

scripts/flow/io_timing.py compared every SDRAM and RGMII pin of the eight
routed seeds with the budgets (sdram_timing.rst, rgmii_timing.rst), and all
eight passed. Every register sits in its I/O cell, the 32 DQ output
enables included. The worst fabric-to-I/O figures are below.

.. table:: Worst routed fabric-to-I/O delay (ns), seeds 1 to 4 at 900fc53 and 5 to 8 at 73d0863

   =====  =============  ============  =================  ======
   Seed   SDRAM data in  DQ enable in  RGMII transmit in  Result
   =====  =============  ============  =================  ======
   1      7.528          8.555         1.751              pass
   2      7.643          9.243         1.587              pass
   3      7.442          8.851         1.734              pass
   4      7.508          8.422         1.906              pass
   5      7.061          8.601         1.955              pass
   6      6.941          8.356         1.970              pass
   7      7.609          8.708         1.931              pass
   8      7.381          9.083         2.085              pass
   limit  9.59           9.54          7.59
   =====  =============  ============  =================  ======

The DQ enable input is the tightest. One inverter after the controller's
dq_oe register drives the 32 enable registers along the left edge, and seed 2
leaves 0.30 ns. The clock figures are nextpnr's model of the global network,
which has no delay in it, so the clock skew stays an assumed figure in both
budgets.

5 Register bus attempt
======================

The committed seed's mem_clk miss at 900fc53 (-0.270 ns) ran from the tile
acknowledge synchronizer of the register bus through the shell read
multiplexer into read_data, with a 4.42 ns detour over four tiles by the MAC.

.. code-block:: text

   routing 4.42 7.98 Net u_shell.flash_cs_n_LUT4_Z_D_LUT4_B_D_LUT4_Z_B_LUT4_C_Z_LUT4_Z_B[2] (121,51) -> (117,49)
   setup   0.00 10.27 Source u_shell.u_register_bus.read_data_TRELLIS_FF_Q_28.DI

86d4af6 gave the address decode and the shell read value a state of their own
(one more mem_clk cycle per access, 34 flops). The net and top-level tests
passed, but the full-size routing did not: seed 3 routed after 390 passes with
tile_clk at 48.88 MHz, seeds 1 and 2 came down to 79 and 282 overused wires and
climbed past 3,900, and seed 4 wandered between 5 and 21 after 450 passes.
Seeds 5 to 8 of the same netlist, run side by side, gave two more routed seeds
(7 and 8, after 149 and 405 passes), and both missed mem_clk (98.08 and 99.53
MHz) on the UART console's command logic, the next path of the shell near
10 ns. Since one state and 34 flops turned eight routed seeds into three, the
change was reverted (73d0863) and the path is left as a known issue. Routing
of this design remains sensitive to small changes, and mem_clk closure on
every seed needs the console and register bus paths shortened together.

6 Utilization
=============

Logic cells are nextpnr's TRELLIS_COMB, counted by the hierarchy of the routed
netlist of 86d4af6 seed 3, which differs from the committed RTL by the register
bus state of section 5. The estimates are the specification's LUT figures.

.. table:: Utilization without matchers (86d4af6, seed 3)

   =================================  ============  ======  ===  ======  ==============================
   Unit                               Logic cells   Flops   EBR  MULT18  Estimate, LUT4
   =================================  ============  ======  ===  ======  ==============================
   crossbar with pipes                16,582        6,720   16   0       3,000
   dispatcher                         8,417         3,700   2    0       2,000 (with queues, registers)
   multiply-add engines (6)           8,160         8,705   0    96      8,400
   column channels (8)                6,026         2,003   16   0       8,000
   selection engines (4)              3,479         1,681   0    0       6,000
   trace                              2,926         2,092   24   0       1,200
   aggregation engines (4)            2,203         1,360   12   0       4,800
   tile registers and memory arbiter  2,047         709     0    0       in the dispatcher's
   MAC and host link                  2,348         1,258   10   0       6,000 for the shell
   SDRAM controller and arbiter       1,054         482     0    0
   speed bridge                       948           591     2    0
   register bus, console, flash       648           716     0    0
   I/O, enable tree, gates            2,457         380     0    0
   total                              57,295 (69%)  30,397  82   96      39,400 without matchers
   =================================  ============  ======  ===  ======  ==============================

7 Whole design with the matchers
================================

make fpga-full (FPGA_VARIANT=full) at 900fc53 placed 71,256 logic cells (85%),
43,246 flops, 90 block RAMs and 96 multipliers. On all four seeds router2 came
down to 37,354 to 38,618 overused wires after seven or eight passes and was
climbing (40,069 to 41,611) at pass 10, when the runs were stopped. This is the
third well-founded attempt on this target, after the crossbar table in two
halves (dc70399, 39,975) and the global tile reset and timing fixes of this
record.

Nine floorplan variants were placed from one netlist of the same design
(seed 1, the flow's options) and measured with wire_demand.py, and the most
promising were routed. None routed.

.. table:: Floorplan variants of the whole design (seed 1)

   ==========================================  ===========  ==================  ===================================
   Variant                                     Mean demand  Busiest 8 x 8 band  Router2 overused wires
   ==========================================  ===========  ==================  ===================================
   committed floorplan                         70.7         155                 39,975 at pass 7 (dc70399)
   matchers 4 to 7 on block RAM row 82         70.7         154                 40,276 at pass 7
   the same, under their sources               69.9         146                 46,081 at pass 5
   matchers 4 to 7 and aggregation 2, 3 on 82  70.1         149                 38,714 at pass 7, 53,226 at pass 13
   pipes 4 to 7 on row 82                      70.8         159                 47,717 at pass 4
   pipes, aggregation and matchers on row 82   70.6         163                 39,693 at pass 7, 47,073 at pass 11
   lower sources spread along row 70           72.5         136                 43,633 at pass 7
   both halves spread                          73.9         140                 stopped after pass 1
   a logic region for matchers 4 to 7          71.0         168                 stopped after pass 1
   ==========================================  ===========  ==================  ===================================

The busy area is the lower half's crossbar destination multiplexers (the pipe
and write-channel inputs 4 to 7), which take 1,744 of the 2,967 logic cells in
columns 24 to 55, rows 68 to 83. Moving the matchers barely changes the
figures, and spreading the sources lowers the peak band but adds 5 to 7% of
wire. nextpnr's static placer ignores regions in its global stage, so a region
for the matchers held 11,000 of their 11,069 cells but raised the demand. The
design without the matchers routes at a mean demand of 52.7 per tile, against
about 70 here, so the lever left is fewer logic cells and wires in the
crossbar and the dispatcher (K2, K3 of known_issues.rst).

8 Placement
===========

The routed placement of the committed seed of 900fc53 is drawn below
(scripts/flow/placement_png.py). The crossbar (red) lies in two bands, one in
each half, the dispatcher (green) in the middle, the shell (yellow) and the
tile registers (orange) on the right, and the trace (blue) at the lower right.

.. image:: images/2026-12-22-full-size-closure-no-matchers-900fc53-seed1.png

9 What failed or was not checked
================================

The committed seed of 900fc53 misses mem_clk, so make fpga-full reports a
failed release, although five other seeds of the same RTL meet every clock.
Its picture and bitstream were made by the flow (a 1,436,964-byte bitstream,
never loaded on a board). The whole design with the matchers did not route.
The comparison of the global tile reset rests on one netlist and four seeds
each. The clock figures of the I/O check are nextpnr's, whose global network
has no delay. The per-unit counts come from a run of 86d4af6, not of the
committed RTL.
