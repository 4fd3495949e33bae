.. ============================================================================
.. 2026-12-21-full-size.rst  First full-size place and route of the design
.. ============================================================================

=====================================
Full-Size Place and Route, 2026-12-21
=====================================

1 Result
========

The whole design (starboard_top with every unit at full count and width) was
synthesized and placed three times, with a different change each time, and
routing was started on each. No run finished routing within the session, so
there is no routed Fmax, hold figure or routed worst path yet. Every clock
misses its target in the placer's own estimate, tile_clk by about a third. The
target of 50, 100 and 125 MHz is not met (known_issues.rst K1).

All runs used nextpnr-ecp5 0.11.1 with --85k --package CABGA554 --speed 8
--placer static and fpga/starboard.lpf. Utilization is from nextpnr's packer.

.. table:: Attempts

   =======  =============================================  ===========  ======  ===  ======  =========================================
   Attempt  Change                                         COMB         FF      EBR  MULT18  Routing
   =======  =============================================  ===========  ======  ===  ======  =========================================
   1        synth_ecp5 -nowidelut, enable tree as written  77,879, 93%  44,504  90   98      router1, about 339k of 365k arcs left
                                                                                             after 25 min, stopped at 55 min
   2        wide LUTs (PFUMX, L6MUX)                       73,423, 87%  42,341  90   96      router1 332k arcs left after 45 min;
                                                                                             router2 87,742 overused wires at its
                                                                                             third pass after an hour, stopped
   3        no SRAM collision bypass, enable tree kept     71,454, 85%  39,115  90   96      router2 74,938 to 77,762 overused wires
            and its leaves replicated to 512 loads                                           at its fifth and sixth passes, after
                                                                                             about 65 min, no longer falling
   =======  =============================================  ===========  ======  ===  ======  =========================================

The two extra multipliers of attempt 1 were in the dispatcher's RTL of that
time and are gone from later versions.

.. table:: Placer estimates of each clock (MHz)

   =========  ====  ========  =======  ==========  ==========
   Attempt    Seed  tile_clk  mem_clk  rgmii_rxc   eth_tx_clk
   =========  ====  ========  =======  ==========  ==========
   target           50        100      125         125
   1          1     35.2      81.8     107.0       129.1
   2          1     29.7      59.0     108.9       121.4
   2          2     31.0      68.1     103.3       119.5
   3          1     32.4      76.4     109.6       128.0
   3          2     36.3      68.9     106.3       85.0
   3          3     32.8      74.2     112.7       67.9
   =========  ====  ========  =======  ==========  ==========

2 Causes
========

Congestion is the first cause. At 85 to 93% of the logic the router cannot
resolve overuse in reasonable time. Two units make most of the excess over the
specification's estimates (runs/2026-12-21-ooc.rst): the crossbar with its pipes
(14,797 LUT4 against 3,000) and the dispatcher with its registers (about 8,300
against 2,000). The crossbar's 67-bit links run from every channel and pipe to
up to nine engine ports spread over the device, and the placement picture shows
its cells drawn across the whole die (red), which is also where the routing
demand is.

The placer's slack histogram for attempt 3, seed 1, has about 1,500 endpoints
failing by 3.3 to 7.8 ns, a bus-like population. Without a routed report the
paths behind it are not identified. The likely candidates, none confirmed by a
report, are the crossbar links between a source's stage and a port's stage,
and the configuration words from the dispatcher to every engine, which are
static during a job but timed as single-cycle paths.

The enable tree had folded into one flop driving 2,394 loads in attempts 1
and 2, because Yosys keeps a ``(* keep *)`` wire but still merges its flops. That
was fixed for attempt 3. It moved tile_clk's estimate only from 29.7 to 32.4 MHz
on seed 1, so it was not the main limit.

3 State at the end of the session
=================================

Attempt 3 seeds 1, 2 and 3 were still in router2 when the session's runs
ended, at passes 5, 5 and 6 with 77,762, 74,938 and 77,442 overused wires. The
overuse had stopped falling between the fifth and sixth passes, so more time
alone would not have routed them. The placement picture below is
attempt 3, seed 1 (runs/images/2026-12-21-full-size-seed1.png), drawn from the
placed netlist by scripts/flow/placement_png.py, one colour per instance by
cell name. Cell names follow Yosys's net naming, so logic of an engine fed by a
crossbar port can be drawn in the crossbar's colour.

.. image:: images/2026-12-21-full-size-seed1.png

4 What comes next
=================

The next attempt should cut routing demand rather than logic alone: extra
pipeline stages on the long crossbar links (the 16-entry LUT RAM of each port
buffer already covers a longer credit loop at no cost), a register stage for the
engine configuration words, and a placement floorplan that keeps each engine
beside its crossbar ports. router2 should be run with several threads.

Attempts 4 and later, with the floorplan and the fixes that followed from
estimated paths, are recorded in runs/2026-12-21-full-size-floorplan.rst.
