.. ============================================================================
.. 2026-12-24-release-1.5-checks.rst  Release checks of ed4b733, release 1.5
.. ============================================================================

====================================================
Run Record: Release Checks of ed4b733 (Release 1.5)
====================================================

1 Summary
=========

make -k -j4 full was run from a clean clone of ed4b733 with an empty HOME and
passed every check in 50 min 1 s, beside the other runs of section 6.
ed4b733 is release 1.5. It mends five rules of release 1.4 (265ce01) that were
seen broken at the board's pins in RTL simulations of the whole top level,
and adds a top-level case for each. make ooc, make model and the design
without the matchers were run on the same commit in a clone of their own.

2 Rules mended
==============

Each mend is at the rule's cause, and each new case fails on the files of
265ce01 (given to run_top.py with --replace) and passes on the mended RTL.
The table gives the rule, its cause, the mend and the case with its figures
before and after.

.. table:: Mends and their cases

   =====================================  ===============================  ============================================  ===========================================
   Rule                                   Cause                            Mend                                          Case, on 265ce01 and on ed4b733
   =====================================  ===============================  ============================================  ===========================================
   CONNECT of the current session         sb_host_link re-opened the       every CONNECT of the current session is a     connect_current_session: acknowledgement 6
   (interface 8.2)                        session unless its number was    retransmission                                and the write at 105 unanswered, then 105
                                          within 32 behind the expected                                                  and the write performed
   CONNECT of another version             the CONNECT branch came before   the version is checked first: status 1,       connect_bad_version: status 0 and the
   (interface 8.2)                        the version check                session and expected number kept              session replaced, then status 1 and kept
   Status word at a tile reset            the bridge completed a burst     a burst cut by the hold has no request, and   status_whole_at_tile_reset: 11 of 90
   (interface 5, specification 5.6)       cut by the hold with masked      its beats are cleared with the data FIFO      points torn, then none (34 whole, 56
                                          beats                                                                          without a status word)
   Nullable pattern with the end anchor   final_hit took the last byte's   final_hit also holds for a nullable pattern   nullable_end_anchor: ``[a]*$`` gave 0 for
   alone (interface 3.5)                  hit alone                        without the start anchor                      "b", then 0x80000001
   Overflow marks (interface 6)           the mark entered the queue       the mark goes behind the cycle's events,      trace_marks_under_load: 4,521 marks in
                                          first, in every cycle with a     into a place they leave free                  6,144 entries, then 94 (small size)
                                          count pending
   =====================================  ===============================  ============================================  ===========================================

The model's board reference took the same CONNECT branch before the version
check and was mended with the host link. The unit and tile benches that
encoded the old rules were rewritten to the mended ones and are seen to fail
on the files of 265ce01: the trace bench (its reference and a phase at 1.10
events per cycle, where 3,800 of 3,939 entries were marks), the bridge bench
(five reset rounds cut a burst, and 265ce01 wrote each), the tile bench's
bridge model, the two matcher benches (348 and 124 wrong words), a host link
bench case and model tests (538 pass).

The first trace mend (43ab599) also offered the mark only once an event had
entered the queue since the last mark. That term is always true: one entry
leaves the queue in every enabled cycle of capture, so a cycle's first item
always finds a place and every drop has an event of its cycle ahead of it.
It was removed (d4094cd), and the make full run then under way on 43ab599 was
stopped after 31 minutes, before its seeds had routed. No figure of that run
is used.

3 Results
=========

The table gives each check of make full on release 1.4 and on release 1.5.

.. table:: Release checks, 265ce01 and ed4b733

   ==================  ===============================================  ===============================================  ======
   Check               265ce01 (release 1.4)                            ed4b733 (release 1.5)                            Result
   ==================  ===============================================  ===============================================  ======
   fpga-full           four seeds routed, every clock and hold met      four seeds routed, every clock and hold met      pass
   crossing bounds     99 + 1,427 endpoints, worst slack 4.617 ns       99 + 1,427 endpoints, worst slack 4.822 ns       pass
   routed I/O check    every seed, DQ enable 2.354 to 2.733 ns          every seed, DQ enable 2.354 to 2.549 ns          pass
   bitstream           1,491,322 bytes                                  1,489,121 bytes                                  packed
   top-full            46 of 46 tests, full size                        51 of 51 tests, full size                        pass
   top-coverage        4,086 of 4,220 RTL lines, 96.8%                  4,085 of 4,211 RTL lines, 97.0%                  pass
   top-icarus          no unknown control output after reset            no unknown control output after reset            pass
   top-netlist         Q6 on the netlist, 797 tile cycles as in RTL     Q6 on the netlist, 797 tile cycles as in RTL     pass
   top-rate            tile 180.47 MB/s, host 120.57 MB/s, no drop      tile 180.47 MB/s, host 120.57 MB/s, no drop      pass
   top-extremes-rate   every bar met                                    every bar met, figures of release 1.4            pass
   mem-full            272.1 MB/s at 150 MB/s demand, 347.3 unlimited   272.1 MB/s at 150 MB/s demand, 347.3 unlimited   pass
   vboard              full session passed in 55 s                      full session passed in 66 s                      pass
   ==================  ===============================================  ===============================================  ======

Every job alone keeps its release 1.4 tile cycles: the rate job's 688,848
tile cycles and 6,144 trace entries with and without host traffic, the
release 1.0 to 1.3 tables of the top-level cases, Q6's 797 on the netlist and
the writer cases (four 512-group read-outs, last status 20,558 cycles after
the last end against 77,766 on the release 1.3 writer built in the same run).
The job posted during the four read-outs was fetched 42 cycles after its
write (bound 149, 39 in release 1.4), because the host write falls at another
point of the poll round, and started 104 cycles after its fetch as before.
At the full size status_whole_at_tile_reset stopped the enable inside the
status burst at 16 of its 90 points and found no torn word, and
trace_marks_under_load wrote 87 marks in 6,144 entries counting 1,155 dropped
events, with no two marks adjacent.

4 Routed clocks
===============

The table gives Fmax in MHz of every clock on every seed, the DQ enable input
and the worst crossing slack. Every hold was met.

.. table:: Routed clocks, ed4b733

   ======  ========  =======  ==========  =======  =========  ==============  ===========
   Seed    tile_clk  mem_clk  eth_tx_clk  rxc      DQ enable  Crossing slack  router1 (s)
                                                   ns         ns
   ======  ========  =======  ==========  =======  =========  ==============  ===========
   1 *     62.41     126.23   181.42      209.69   2.359      5.032           1,407
   2       59.88     123.85   172.74      197.78   2.359      5.260           1,527
   3       56.48     123.76   164.64      208.55   2.354      4.822           1,441
   4       61.69     124.30   162.97      200.92   2.549      5.238           1,492
   ======  ========  =======  ==========  =======  =========  ==============  ===========

Release 1.4 gave tile_clk 64.37 to 66.71 MHz. tile_clk keeps 2.3 ns or more
of slack at 50 MHz. On every seed its worst path is the one of release 1.4's
seed 1: from a counter register of channel 1 through the request grants of
channels 2 and 7 to the tile memory arbiter's capture registers, whose RTL
no mend touched. The arbiter's registers sit at X60 to X62 and the channels
at X3 to X28 on every seed, and routing takes 12.9 to 14.6 ns of the path's
16.0 to 17.7 ns. The trace, matcher, bridge and host link units were timed
alone (section 6) and keep their margins. The loss was not traced further.

5 Utilization
=============

unit_utilization.py attributed the routed netlist of seed 1.

.. table:: Cells per unit, 265ce01 and ed4b733, seed 1

   =================================  ========  ========  ========  ======  ======
   Unit                               Estimate  Logic     Logic     FF      FF
                                                265ce01   ed4b733   1.4     1.5
   =================================  ========  ========  ========  ======  ======
   Column stream channels             8,000     8,110     8,197     3,150   3,157
   Selection units                    6,000     3,652     3,626     1,657   1,657
   Multiply-add units                 8,400     8,142     8,160     8,771   8,767
   Aggregation units                  4,800     7,219     7,289     2,755   2,760
   Regular-expression matchers        13,600    9,885     9,866     4,518   4,514
   Stream crossbar and FIFOs          3,000     7,391     7,397     5,818   5,815
   Job queues, dispatcher, registers  2,000     5,803     5,814     2,183   2,180
   Trace capture                      1,200     2,222     2,207     1,708   1,705
   Tile enable tree and other         -         58        65        71      76
   Shell                              6,000     5,670     5,611     3,435   3,433
   Total                              53,000    58,152    58,232    34,066  34,064
   =================================  ========  ========  ========  ======  ======

The block RAM and multiplier counts are those of release 1.4 (96 and 96).
The rows whose RTL is unchanged moved by up to 87 cells, as the split among
units does from run to run (Known Issues, W11).

6 Other runs on ed4b733
=======================

make ooc passed every unit with its margin, in a clone of its own. The trace
gave 2,259 LUT4 at 104.09 MHz (114.04 in release 1.4), the matcher 853 LUT4 at
107.94 MHz (110.14), the speed bridge 117.21 MHz in tile_clk and 196.46 MHz in
mem_clk (121.42 and 210.61), against 66.67 and 133.33, and the host link core
146.22 to 159.67 MHz in mem_clk on four seeds against 133.33. The dispatcher
(93.15 MHz), aggregation (90.02), selection, multiply-add, channel, crossbar
and memory core gave the figures of release 1.4. make model passed on 43ab599,
whose Murphi models and model check scripts are those of ed4b733: dispatcher
939,104 states in 185 s, host link 2,689,304 states in 30 s, and all 18
seeded faults caught, in 7 min 49 s.

The design without the matchers met every clock and hold on all four seeds
in 26 min 21 s: tile_clk 78.16 to 81.91 MHz, mem_clk 120.51 to 126.10,
eth_tx_clk 173.46 to 186.85, rxc 181.75 to 192.98, worst crossing slack
5.205 ns and DQ enable 2.359 to 2.760 ns.

bash .ci/run in a fresh clone of ed4b733 passed all 13 stages in 20 min 26 s
with an empty HOME, the top-level CI set 38 of 38, 538 model tests and all
26 active fault rows caught. It ran beside the last 26 minutes of make full.
In a fresh clone of dc432fd, which adds this record and the release documents
to ed4b733, it passed all 13 stages in 20 min 5 s run alone, 5 s over the
twenty-minute aim. The top-level CI set (38 cases, 32 s of build and 253 s of
tests) runs twice, in make test and as the planted-fault stage's baseline of
F20 (285 s).

7 Not run or not checked
========================

make full ran its first half beside make ooc and the no-matchers run, and
its last half beside CI, so its wall time and router times are not those of
a run alone. No committed tile-level case cuts a burst at a tile reset (Known
Issues, W38). The count of dropped trace events that is still waiting when
capture ends is not written (W37). No new fault rows were drawn on the mended
lines. The five cases were seen to fail on the files of 265ce01 in the
engineers' own build folders, not in make full.
