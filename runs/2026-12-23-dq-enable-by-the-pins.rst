.. ============================================================================
.. 2026-12-23-dq-enable-by-the-pins.rst  SDRAM DQ release register by the pins
.. ============================================================================

======================================================
Run Record: SDRAM DQ Release Register Held by the Pins
======================================================

1 Summary
=========

The PHY's DQ release register (u_shell.u_sdram_phy.dq_release_pins) is held
at X2/Y60, midway along the DQ pins, by a register line in the floorplan
table. On seeds 1 and 2 of the whole design the enable input takes 2.656 and
2.565 ns against 7.297 and 6.432 ns at 38b80ef, where the target is 6 ns and
the limit 9.54 ns. Both seeds meet every clock with no hold violation. The
cross-device wire now lies on the leg from the controller's release register,
which takes 5.930 ns on seed 1.

The runs were made in a clone of 3a114ee with the change applied, one
synthesis and seeds 1 and 2 side by side (make
build/flow/full/utilization.txt and the io_timing.txt of each seed). The RTL
and flow scripts of 3a114ee are those of 38b80ef, so the before figures are
the release 1.3 run (runs/2026-12-23-release-1.3-checks.rst).

2 Cause
=======

Synthesis folds the four lane bits of each release stage into one
flip-flop. At 38b80ef the placer put the PHY's flip-flop beside the
controller (X99/Y33 on seed 1, X91/Y40 on seed 2), because the wire across
the device costs the same on either leg. The enable input then carries that
wire, and lane 0 (rows 83 and 86) is the latest on both seeds.

The attempt on release 1.0 bound a flip-flop that nextpnr had packed with the
LUT in front of it, and placement stopped on an assertion. The PHY's
flip-flop is loaded straight from the controller's release flip-flop, with no
LUT, so it can be bound to a site of its own.

3 Fix
=====

scripts/flow/floorplan.py takes TRELLIS_FF lines beside the multiplier and
block RAM lines. A register line sets the BEL of each flip-flop it matches to
the free slice flip-flop sites of its row and columns, in column order, and
every other flip-flop is left to the placer. Before placement the check
refuses a held register that is loaded from anything but another register.
fpga/flow.mk shows that refusal on every synthesis with a table whose line
names the controller's release register instead:

.. code-block:: text

   floorplan: build/flow/full/floorplan_lut_fed.txt:74:
   u_shell.u_sdram_controller.dq_release_TRELLIS_FF_Q is loaded from
   u_shell.u_sdram_controller.dq_release_TRELLIS_FF_Q_DI_LUT4_Z (LUT4), not
   from a register

With the register check taken out of a copy of the script, that step of the
rule, run by hand, fails because the table is accepted.

The new line holds the flip-flop in row 60, columns 2 to 4, and it took
X2/Y60/SLICEA.FF0 on both seeds. Column 2 is the first slice column beside
the pins. The DQ pins sit in column 0 at rows 35 to 41 (lane 3), 50 to 56
(lane 2), 71 to 74 (lane 1) and 83 to 86 (lane 0), so row 60 is 25 rows
from the top pin and 26 from the bottom one.

Both fabric legs must fit in one mem_clk period (10 ns, no setup time on a
slice flip-flop) and the enable input in 9.54 ns. The leg from the
controller now crosses 100 columns and 27 rows in 0.395 ns from clock to
output and 5.535 ns of wire, so it keeps about 4 ns wherever the register
lies along column 2 between the pin rows, and the enable input takes at
most 2.7 ns to any lane.

4 Results
=========

The legs of the enable and the clocks of each seed are compared below with
38b80ef. Leg delays are the latest arrivals in the routed SDF (slow corner).
Fmax is in MHz.

.. table:: Enable legs and clocks, 38b80ef and the held register

   ===============================  ===========  ===========  ===========  ===========
   Figure                           Seed 1       Seed 1       Seed 2       Seed 2
                                    38b80ef      held         38b80ef      held
   ===============================  ===========  ===========  ===========  ===========
   Controller's release register    X105/Y24     X102/Y33     X105/Y25     X99/Y32
   PHY's release register           X99/Y33      X2/Y60       X91/Y40      X2/Y60
   Controller's release input       6.790 ns     7.216 ns     6.137 ns     6.729 ns
   Release to the release register  1.644 ns     5.930 ns     2.140 ns     5.757 ns
   Enable input (TSDATA0)           7.297 ns     2.656 ns     6.432 ns     2.565 ns
   Fabric to I/O data input         6.945 ns     6.697 ns     6.410 ns     7.415 ns
   tile_clk                         70.41        63.31        68.56        68.82
   mem_clk                          127.18       123.96       124.58       124.16
   eth_tx_clk                       185.12       158.96       169.00       178.60
   rxc                              202.43       182.68       200.04       203.87
   Hold violations                  0            0            0            0
   Crossing check, worst slack      5.238 ns     4.836 ns     5.238 ns     4.858 ns
   router1 time                     1,077 s      1,687 s      1,211 s      1,674 s
   ===============================  ===========  ===========  ===========  ===========

The latest enable input of each lane is given below.

.. table:: Enable input by byte lane (ns)

   ====  =========  ==========  =========  ==========
   Lane  Seed 1     Seed 1      Seed 2     Seed 2
         38b80ef    held        38b80ef    held
   ====  =========  ==========  =========  ==========
   3     5.113      2.656       4.555      2.359
   2     5.854      1.774       5.157      1.774
   1     6.778      2.005       6.080      2.039
   0     7.297      2.359       6.432      2.565
   ====  =========  ==========  =========  ==========

The routed checks of seed 1 report:

.. code-block:: text

   mem_clk                                 100.00    123.96      1.933   yes
   tile_clk                                 50.00     63.31      4.205   yes
   hold violations: 0
   sdram fabric to I/O data input             6.697 ns               9.59 ns        pass
   sdram fabric to I/O enable input           2.656 ns               9.54 ns        pass
   99 synchronizer and net endpoints, 1427 held-bus endpoints checked, worst slack 4.836 ns

The worst mem_clk path is still the read data from a DQ input register to the
host link (8.067 ns on seed 1, 7.863 ns before), and the worst tile_clk path
is still the dispatcher's grant into the read fetch of channel 4 (15.795 ns on
seed 1, 14.202 ns before). The worst crossing is still the net from the
uart_rx I/O register into the console's first synchronizer stage (5.164 ns
on seed 1 against 4.762 ns).

5 Not checked
=============

* Seeds 3 and 4 were not run, and make full was not run on the change.
* tile_clk on seed 1 fell by 7.1 MHz on the same path as before. Seed 2 rose
  by 0.26 MHz, so the fall was not traced to the held register, and it was
  not checked whether another site of the register avoids it.
* router1 took 610 and 463 s longer on seeds 1 and 2. The two seeds ran
  side by side, and the release run ran four, so the times are not directly
  comparable.
* The register check reads the synthesized netlist before placement. The
  script run inside nextpnr does not check the packed cell again.

6 Placement
===========

The placement of seed 1 is drawn below in the colours of the release
records.

.. image:: images/2026-12-23-dq-enable-by-the-pins-seed1.png
