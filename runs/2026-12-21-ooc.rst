.. ============================================================================
.. 2026-12-21-ooc.rst  Out-of-context timing and size of every unit
.. ============================================================================

====================================
Out-of-Context Unit Runs, 2026-12-21
====================================

1 Runs
======

Each unit was synthesized alone with synth_ecp5 -nowidelut and placed and
routed with nextpnr-ecp5 --out-of-context --placer static, its clock
constrained a third above its target (66.7 MHz for tile units, 133.3 MHz for
mem_clk units, 166.7 MHz for the Ethernet clocks). The figures come from the
make targets engines-ooc, fabric-ooc, control-ooc, mem-ooc and net-ooc, run on
the sources as committed in the commits that added each unit. LUT4 counts CCU2C
cells twice. Engine Fmax is measured with every port registered, since nextpnr
does not time paths from unregistered ports.

.. table:: Tile units (target 50 MHz, bar 66.7 MHz)

   ===================  ============  =====  ===  ======  ==========  =======================
   Unit                 LUT4          FF     EBR  MULT18  Fmax (MHz)  Estimate per unit, LUT4
   ===================  ============  =====  ===  ======  ==========  =======================
   selection engine     978           268    0    0       130.5       1,500
   multiply-add engine  1,556         942    0    16      95.9        1,400
   aggregation engine   1,551         875    3    0       88.9        1,200
   matcher              1,239         1,494  1    0       101.4       1,700
   column channel       929           381    2    0       109.9       1,000
   crossbar with pipes  14,797 8,042         16   0       99.7        3,000
   dispatcher           6,810         8,139  2    0       90.0        2,000 with registers
   trace                2,156         1,273  24   0       86.5        1,200
   ===================  ============  =====  ===  ======  ==========  =======================

The dispatcher's flop count includes 4,928 configuration flops that the whole
tile trims to the bits the engines read. The registers unit was synthesized but
not timed (about 1,290 LUT4 and 180 CCU2C).

.. table:: Shell units

   ===============================  =====  =====  ===  ========================================================
   Unit                             LUT4   FF     EBR  Fmax (MHz), four seeds where run
   ===============================  =====  =====  ===  ========================================================
   SDRAM controller and arbiter     931    408    0    134.26 at 133.33 (seed 1)
   speed bridge                     685    490    2    mem 137.0, tile 100.1
   MAC and host link (sb_net_core)  2,245  1,271  10   rx 174.2 to 185.7; tx 159.6 to 177.9; mem 136.4 to 150.4
   register bus and console         856    n/a    0    143.2 to 156.4
   ===============================  =====  =====  ===  ========================================================

2 Findings
==========

Every tile unit meets its bar alone. The crossbar is five times its estimate:
about three quarters of it are the 67-bit 4:1 port multiplexers and the up to
8:1 pipe and write-channel multiplexers that the connection table needs. The
dispatcher with its registers is about four times its estimate.

The transmit clock of sb_net_core missed 166.7 MHz on seeds 2 and 4 (159.6 and
161.5 MHz) on a path inside sb_async_fifo, from the synchronized Gray pointer
through its binary decode to the FIFO's fetch and RAM enable. The read-side
decode is now registered. That change was measured on seed 1 (174.7 MHz) and
seed 2 (164.4 MHz, still short, now on the EBR read into the FIFO's output
buffer); the other seeds were not rerun.

The SDRAM controller meets its bar with under 1% margin.
