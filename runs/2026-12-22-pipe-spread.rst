.. ============================================================================
.. 2026-12-22-pipe-spread.rst  Pipes spread along their rows, full-size runs
.. ============================================================================

======================================
Run Record: Pipes Spread (Full Size)
======================================

1 Summary
=========

The heat maps of seed 1 (runs/2026-12-22-rebuild.rst, section 3) put the
congestion of the rebuilt design at the four pipes of each half, which the
floorplan packed into columns 40 to 55 of block RAM rows 22 and 70. df978f9
spreads them along the same rows, between the aggregation units (pipes at
columns 28, 48, 57 and 79, aggregation units at 37 and 66). With that change
alone the design without the matchers routes on all four seeds, where it
climbed past 2,500 overused wires before. tile_clk, eth_tx_clk and the receive
clock are met with hold on every seed, the crossing bounds and the routed I/O
check pass on every seed, and mem_clk misses on every seed in the host link.

2 Design without the matchers, df978f9
======================================

make fpga-full FPGA_VARIANT=no_matchers ran the four seeds side by side
(router2, static placer). The table gives the routed Fmax of each clock.

.. table:: Routed clocks without the matchers (df978f9)

   ====  ============  ========  =======  ==========  ======  ============  ====  =========
   Seed  Router2 time  tile_clk  mem_clk  eth_tx_clk  rxc     Hold failing  I/O   Crossings
   ====  ============  ========  =======  ==========  ======  ============  ====  =========
   1 *   588 s         62.29     94.43    139.06      159.34  0             pass  pass
   2     507 s         64.56     93.27    143.10      144.91  0             pass  pass
   3     421 s         68.83     88.90    144.70      168.58  0             pass  pass
   4     492 s         66.00     94.14    149.61      182.12  0             pass  pass
   ====  ============  ========  =======  ==========  ======  ============  ====  =========

Targets are 50, 100, 125 and 125 MHz, and the starred seed is the committed
one. The crossing check bounded 99 endpoints on each seed.
The worst mem_clk path on every seed starts at the host link's prefetch
pointers and runs through the pointer subtractor that gave the fill level,
then the burst-request compare, into the pop logic.

.. code-block:: text

   seed 3  mem_clk 88.90 MHz
   0.40  1.45  Net u_host_link.prefetch_read[1]
   0.35  2.19  prefetch_count subtractor (CCU2C chain)
   0.87  3.07  write_ready_to_issue compare (CCU2C chain)
   0.59  4.34  sb_host_link.v:234, then the pop and enable logic

d697105 keeps the fill level in a register of its own, updated by the push
and the pop, so the subtractor leaves the path. The net unit tests, the
top-level CI set and the lint pass on it. The design without the matchers was
run again from d697105 (section 5).

The SDRAM DQ output enable, now released from one kept register per byte
lane, reaches its I/O cells in at most 3.740 ns against the 9.54 ns the
check allows (seed 2), where one shared LUT left 0.30 ns at 900fc53.

.. code-block:: text

   Path class                           Routed     Budget    Result
   sdram fabric to I/O data input       4.879 ns   9.59 ns   pass
   sdram fabric to I/O enable input     3.740 ns   9.54 ns   pass
   rgmii transmit fabric to I/O data    2.004 ns   7.59 ns   pass

The placement of seed 1 is runs/images/2026-12-22-no-matchers-df978f9-seed1.png.

3 Utilization of the routed netlist
===================================

unit_utilization.py on seed 1 attributes cells by their hierarchical names.

.. table:: Cells per unit, design without matchers, df978f9 seed 1

   =================================  ========  ======  ======  ===  ======
   Unit                               Estimate  Logic   FF      EBR  MULT18
   =================================  ========  ======  ======  ===  ======
   Column stream channels             8,000     5,383   2,141   16   0
   Selection units                    6,000     3,972   1,715   0    0
   Multiply-add units                 8,400     5,967   7,404   0    96
   Aggregation units                  4,800     4,506   2,570   12   0
   Stream crossbar and FIFOs          3,000     7,176   5,683   16   0
   Job queues, dispatcher, registers  2,000     10,224  3,581   4    0
   Trace capture                      1,200     2,296   1,691   24   0
   Tile enable tree and other         -         43      64      0    0
   Shell                              6,000     5,578   3,380   12   0
   Total                              53,000    45,145  28,229  84   96
   =================================  ========  ======  ======  ===  ======

The crossbar's 7,176 logic cells are within its design goal of about 7,000.
The dispatcher row, 10,224, is far above the 5,487 LUT4 of the dispatcher,
registers and arbiter out of context, and the placement legend gives the
dispatcher alone 9,874 cells. The cause was not found in this run. Cells that
nextpnr names after a dispatcher net (the configuration bus and its copies
to each half, which every engine's configuration registers load from) are the
likely share, and the count is left as measured.

4 Whole design, df978f9
=======================

The four seeds of the whole design ran at the same time. After 16 to 19
passes they stood at 6,591 to 8,860 overused wires (best 6,454), against
5,095 to 5,680 for the packed pipes, so spreading the pipes did not help the
whole design, whose congestion includes the matchers' own logic. The heat map
of seed 1 before the change (pass 21, 4,766) puts the matcher rows and the
speed bridge beside the pipe columns.

5 Design without the matchers, d697105
======================================

The four seeds were run again with the host link's fill level in a register.
The subtractor path is gone from every report, and mem_clk improved on three
seeds of four.

.. table:: Routed clocks without the matchers (d697105)

   ====  ============  ========  =======  ==========  ======  ============  ====  =========
   Seed  Router2 time  tile_clk  mem_clk  eth_tx_clk  rxc     Hold failing  I/O   Crossings
   ====  ============  ========  =======  ==========  ======  ============  ====  =========
   1 *   514 s         59.16     86.16    142.25      160.26  0             pass  pass
   2     427 s         61.06     93.91    147.34      146.80  0             pass  pass
   3     636 s         61.94     97.37    140.71      173.37  0             pass  pass
   4     593 s         68.21     99.29    137.55      165.62  0             pass  pass
   ====  ============  ========  =======  ==========  ======  ============  ====  =========

The worst mem_clk paths are now routing across the shell, with three causes.
On seeds 2 and 4 the SDRAM controller's accept runs through the memory
arbiter, the speed bridge and the host request slice back to the
controller's request registers, with three wires of 2.27 to 2.90 ns between
the units. On seed 1 the synchronized SDRAM reset reaches the host link's
registers through a LUT tree into their LSR inputs. On seed 3 a host link
state term drives the clock enable of the burst address. The host link sits
by the PHY pins and the controller by the SDRAM pins, on opposite sides of
the device, so each of these paths crosses it. Registering the arbiter's
accept toward the host request slice, and a registered reset copy per shell
unit, are the fixes for the next run. Neither was made, for lack of time to
route and test them.

.. code-block:: text

   seed 2  mem_clk 93.91 MHz
   0.40   0.40  u_sdram_controller.entry_write[0] clock to output
   2.27   2.66  Net u_arbiter.accepted
   2.86   5.83  Net u_bridge.accepted
   2.90   8.91  Net u_host_request_slice.give
   0.82  10.65  u_sdram_controller.req_address clock enable

The DQ output enable takes 3.619 to 4.942 ns against 9.54 ns on the four
seeds. The placement of seed 1 is
runs/images/2026-12-22-no-matchers-d697105-seed1.png.

6 What failed or was not run
============================

* mem_clk misses on every seed of the design without matchers, at 88.90 to
  94.43 MHz (df978f9) and 86.16 to 99.29 MHz (d697105), on the shell paths
  of section 5.
* The whole design does not route (K1).
* No bitstream or picture of the whole design exists. The bitstream of the
  design without matchers was packed by the flow from seed 1 and is not
  committed.
