.. ============================================================================
.. design_review.rst  Faults found in the plan, their fixes and their tests
.. ============================================================================

==================================
Query Operator Tile: Design Review
==================================

1 Findings
==========

The plan was reviewed twice by working concrete cases through it (R1 to R17),
and the Murphi models added three more (R18 to R20). The rework of the crossbar
and the dispatcher was reviewed once more in the same way (R21 to R23), and a
reading of its RTL against the interface found two more (R24, R25). The
transmit-domain reset of ab7ced1 and the write issue rule of 9b23860 were
reviewed in the same way and gave no finding. At c153262, simulations that are
not kept applied transmit resets of 1 ns to 21 us at random points of read
responses, with eth_tx_clk stopped or running and some twice in a row, and held
write bursts of every legal length back until three were owed. No part of a
response left as a good frame, and no write beat was taken from an empty
prefetch buffer. The minimum and maximum of the aggregation engines (spec 7.10,
interface 3.4) were reviewed from the changed sections alone before their RTL
was written, with a cycle model of the one-value path that is not kept
(R26 to R32). The result writer and the virtual board were reviewed from the
plan (R33 to R37), and the changed sections of the specification and interface
from those sections alone before the writer's RTL was written (R38 to R46).
The findings of the dispatcher's Murphi model with the writer went into the
same sections and are recorded with their cases in the model's run record.
The plan's changes for release 1.3 were reviewed from the plan (R47 to R49),
and the changed aggregation section of the specification and interface from
those sections alone before the forwarding RTL was written (R50 to R55). The
changes for release 1.4 were reviewed from the plan (R56 to R58), and the
changed dispatcher sections from those sections alone before the side-by-side
writer's RTL was committed (R59 to R69). The writer's tile monitor found one
more fault in that RTL (R70). Each finding below gives
the failing case, its severity, the fix now in the specification and the test or
run that covers it. The last column gives the state of that test in the commit
that carries this table: pass, or open with the reason in known_issues.rst.

.. table:: Review findings

   ===  ========  ===============================================================  ================================================================  =================================================  =============
   ID   Severity  Failing case                                                     Fix                                                               Covered by                                         State
   ===  ========  ===============================================================  ================================================================  =================================================  =============
   R1   high      A full crossbar of 36 ports over 16 sources at 67 bits costs     Sparse crossbar on port roles: two sources per port, two pipes    tests/model/test_placement.py (every shape         pass; size K2
                  about 20,000 LUT4; the design reaches 80 to 90% of the device.   and one write channel per output (spec 7.5, R21, R23).            places); crossbar utilization in runs/
   R2   high      Pipes carved from channels: a 7-lane pipeline behind a stream    Eight pipes apart from the channels; freed units are held for     testbench case starvation                          pass
                  of regex jobs never finds 7 free lanes.                          the oldest waiting job (interface 2.3).
   R3   high      The dispatch stamp moved by 512 cycles with one extra host       Capture starts at the triggering dispatch, stamps count from it;  testbench case trace_determinism                   pass
                  frame, and idle polls filled the buffer in 1.6 ms.               hold bit; traced-job filter on memory replies.
   R4   high      Tile reset with a half-sent write burst and two reads            Reset sequence: hold enable, drop a partly sent burst, drain      tb/unit/mem bridge reset test; testbench case      pass
                  outstanding shifted later writes by two beats and fed stale      reads and writes, clear FIFOs whole, then reset (spec 5.6).       tile_reset_mid_traffic, tile_reset_first_cycle
                  beats to the first poll.
   R5   high      Link drop mid-frame reset the committed pointer alone, so        Committed state never reset alone; the partial frame is dropped   tb/unit/net link drop test; testbench case         pass
                  garbage was parsed as frames.                                    by reloading the write pointer (spec 6.1).                        link_drop_reconnect, link_loss_first_frame
   R6   high      A grouped sum hit a bad group while 300 words sat in a FIFO;     Abort by draining before the status write and the freeing of      testbench case errors pass
                  the next job on the units consumed stale rows.                   units (interface 2.6, spec 7.7).
   R7   high      "\0IT\0GB\0" ends three strings in one word; results placed by   One result per string, two per word in string order; clear        tests/model regex cases; engine unit test;         pass
                  input word paired "kiwi" with the id of "fig".                   option for counting matches (interface 3.5).                      testbench case engines
   R8   medium    A tile reset after jobs 0 to 9 reran job 0 over reused memory.   Queues come out of reset disabled until rewritten (interface      testbench case reset_no_rerun; Murphi              pass
                                                                                   2.3).                                                             dispatcher model
   R9   medium    Four columns 4 MB apart in one bank, and host bursts one at a    Row bits hashed into bank bits; whole-frame host service past     tb/unit/mem rate test                              pass
                  time, gave 63.5% efficiency against 67% needed.                  the watermark (spec 5.1, 5.3).
   R10  medium    At-most-once reads need every response kept, about 47 KB.        Reads are re-executed; no register has a read side effect         Murphi host link model; testbench case             pass
                                                                                   (interface 8.2).                                                  lost_response
   R11  medium    Minimum and maximum on both aggregation paths cost about 21%     The one-value path alone, with two comparators and a hold in      utilization of one aggregation unit before         see R31
                  of a unit against the limit of a tenth.                          place of forwarding (spec 7.10, R31).                             and after that release
   R12  medium    a = x = b = y = -2^31 wraps a 64-bit intermediate to -2^31.      66-bit intermediate (interface 3.3).                              tests/model multiply-add corner; engine unit       pass
                                                                                                                                                     test; testbench case engines
   R13  high      The receive FIFO's committed pointer jumps by a whole frame,     Frames cross as a frame-length FIFO with Gray pointers that       tb/unit/net link drop test; crossing list          pass
                  so its Gray code changes several bits at once and the mem side   step by one; the byte pointer never crosses as a jump (spec
                  can read uncommitted words.                                      6.1, 4).
   R14  high      Reads requested in two adjacent cycles overlap on the return     At most one request in any four enabled cycles; write beats in    bridge assertion in every simulation; arbiter      pass
                  channel, and six writes ahead of a read hang the tile while      the request cycle and the next three (spec 5.4).                  unit test
                  their beats are stalled.
   R15  high      Read data captured on a PLL phase clock crosses to mem_clk on    Capture in input registers on mem_clk, timed by nextpnr (spec     routed I/O check (io_timing.py) and                pass, 4 of 4
                  an untimed path; a 3 ns net misses a 2.5 ns gap.                 2).                                                               nextpnr mem_clk report                             seeds
   R16  high      Tile reset cleared the request FIFO while a write was accepted   The sequence waits for write_done of every accepted write as      tb/unit/mem bridge reset test (write accepted      pass
                  but not yet performed; its beats and the status word were lost.  well as every read (spec 5.6 step 2).                             but not performed)
   R17  medium    Releasing HOLD at different points of the poll interval started  The release restarts the poll timer and the round at queue 0;     testbench case trace_determinism                   pass
                  two released jobs in different orders.                           polls issued before the release are discarded (interface 2.3).
   R18  medium    A status 2 answer carries the acknowledgement of another         The host ignores the acknowledgement of status 2 and of other     Murphi host link model                             pass
                  session; with a lost CONNECT the host counted a CONNECT the      sessions (interface 8.2).
                  board never performed as acknowledged.
   R19  medium    A retransmitted CONNECT reopened the session, rolled the         A CONNECT of the current session is a retransmission and changes  Murphi host link model; tb/unit/net rules test     pass
                  expected number back and performed a register write twice.       nothing (interface 8.2).
   R20  medium    After a tile reset the host re-enabled a queue at its oldest     The host re-posts only jobs without a status word, at a new       Murphi dispatcher model                            pass
                  job without status; a later job that had ended on the other      sequence number (interface 2.3).
                  engine ran again.
   R21  high      With port 1 wired to one channel, a legal job whose last stage   Port 1 reaches a pipe on one selection, multiply-add and          tests/model/test_placement.py (every legal graph   pass
                  joins two stage outputs (a sum of a multiply-add output masked   aggregation engine in each half; the table is searched over all   places); testbench case join_stage; control
                  by a selection output) gets NO_PLACEMENT on an idle tile.        5,692 legal job graphs, joins included (spec 7.5, 7.6).           test_graphs
   R22  high      A one-cycle done pulse served by a free-running turn is lost     Units hold their end flag until freed; ends are served by fixed   Murphi dispatcher model; control test_end_service  pass
                  while another slot is served, and a job's status request moves   priority by slot after a fixed delay; a free clears the delay     and test_counterexamples; testbench cases
                  with its dispatch phase modulo 8.                                (spec 7.7).                                                       jobs_ending_together, trace_poll_phase
   R23  medium    The crossbar goal of 5,000 cells and a 64% fill do not add up,   Goal of about 7,000 cells for the crossbar and 55,000 to 58,000   utilization per unit from the routed netlist in    see K2, K3
                  a three-word flop buffer costs as much as the 8-word LUT RAM,    for the design; ports of two words; matcher ports on channels     runs/
                  and matcher pipe links are never used.                           alone (spec 7.5).
   R24  medium    A status write granted in the cycle of another job's dispatch    The job end event is sent in the next cycle, which has no other   control test_ordering job_end_beside_dispatch      pass
                  gave one trace event, the dispatch. The job end was lost with    dispatcher event (interface 5, spec 7.7).
                  no overflow mark, so the trace missed a job's end.
   R25  high      ENABLE written to 0 in the cycle of a fetch, then a stall: a     The advance is never delayed, and a host access to a HEAD or SEQ  control test_ordering fetch_beside_queue_disable   pass
                  HEAD write in the next enabled cycle went first, and the         in its cycle is served one cycle later (interface 5, spec 7.7).
                  advance that waited behind it overwrote it.
   R26  high      A grouped job leaves {7, 7} in the table's read register; the    Word 3 is taken from the register only in a job with minimum      tb_aggregate_extremes r26_* (6 cases)              pass
                  next ungrouped job without minimum and maximum sends them as     and maximum, otherwise it is 0 (spec 7.10).
                  result words 6 and 7 in place of 0.
   R27  medium    Port 1 ids 0, 9, 0, 0, 0, 0 against four rows on port 0: the     The mismatch ends the job only when every row of earlier words    tb_aggregate_extremes r27_* (6 cases)              pass
                  mismatch on word 1 could end the job before row 1 (id 9)         has issued and been written, so the earlier error wins (spec
                  raised GROUP_RANGE.                                              7.10).
   R28  low       An overflow in one row's write cycle and a group id error of     The older row's error wins (spec 7.10).                           tb_aggregate_extremes r28_* (4 cases)              pass
                  the next row's issue fall in one cycle; the order was unstated.
   R29  low       Ids 5 and 517 alias one entry; a read of 517 beside the write    A row with an id not below G reads and writes nothing; the hold   tb_aggregate_extremes r29_* (16 cases)             pass
                  of 5 would meet the rule of spec 7.9.                            compares the nine address bits (spec 7.9, 7.10).
   R30  low       An ungrouped job with minimum and maximum runs its rows through  Entry 0's sum is neither checked nor used in an ungrouped job      tb_aggregate_extremes r30_* (3 cases);            pass
                  entry 0's 48-bit add, so 65,537 rows of 2^31 - 1 could end       (spec 7.10).                                                      tests/model test_aggregation_extremes
                  with OVERFLOW.
   R31  high      Two comparators, two selects, the zero test and the result       The table is written in the add cycle, so count and sum forward   make engines-ooc and the routed whole design,      pass, 8.2% and
                  word cost about 143 LUT4 or more, and the plan's 128 and a       from one register, not two, which pays for part of the growth.    runs/2026-12-23-aggregation-extremes.rst           6.6%
                  tenth of a 1,200 LUT4 unit do not hold.                          Measured against release 1.0 (spec 7.10).
   R32  medium    The four tables grow from 12 to 16 EBR, a third more.            The limit of a tenth applies to logic cells; 16 EBR is the        runs/2026-12-23-aggregation-baseline.rst           pass
                                                                                   specification's estimate, and 144-bit entries take exactly four
                                                                                   blocks at 512 groups (spec 7.10).
   R33  high      A four-stage job ending in a grouped sum (G = 4) is handed to    A writer bit per slot, set at the hand-off and cleared at the     control-writer hand_off_frees_upstream_units,      pass
                  the writer and its units go to job C. The slot's end flag is     free, masks the slot's ordinary end flag. Only the results-       jobs_on_freed_units; tb/top handoff_units_reused;
                  rebuilt every cycle from the held unit flags, so the slot        written flag brings the slot back, and that pass goes straight    Murphi fault dispatcher_mask
                  becomes pending again while the aggregation engine shows its     to the status word (spec 7.7).
                  results, is handed over a second time and frees C's units mid-
                  run.
   R34  high      Slot 0 with 512 groups is in the writer for about 18,900         The hand-off, freeing included, is done at once whether the       tb/top aggregations_ending_close (fetch and end    pass
                  cycles. An ungrouped sum in slot 1 ends 500 cycles later, keeps  writer is busy or not. A slot waiting for the writer takes no     of the posted chain bounded); control-writer
                  its flag in the delay registers while it waits for the writer,   place in the pick and holds back no poll read. The writer takes   aggregation_jobs_ending_together
                  holds back poll reads and its channels, so a chain posted        slots in hand-off order.
                  meanwhile is not fetched.
   R35  high      Job A (two selections, a multiply-add, an aggregation engine,    At the hand-off the slot's engine mask and unit lists are cut to  tb/top failing_beside_readout (both status words   pass
                  512 groups) is handed off, and job C is placed on a freed        the aggregation engine. The writer bit masks the failed term to   against the model); Murphi fault dispatcher_cut
                  selection, which raises STREAM_MISMATCH. A's engine mask still   the same effect (spec 7.7).
                  lists that selection, so A is drained as failed mid read-out
                  and the writer hangs.
   R36  medium    The writer ends slot 2's read-out at cycle g and takes slot 0    The writer writes the job's count and rows in into the slot       tb/top back_to_back_readouts (status words         pass
                  at g + 1, before slot 2's results-written flag is pending at g   record before it raises the results-written flag, and the status  against the model); Murphi fault dispatcher_count
                  + 2. Rows out, counted from result words that only the writer    step reads them from there.
                  sees, would give slot 2 the partial count of slot 0.
   R37  medium    The host's veth end taken down mid-job sets ENETDOWN on the      The cable pull is made on the bridge's side. The host's end is    make vboard-short and make vboard (cable pull and  pass
                  bound packet socket. Sends fail while it is down and the error   also taken down and up once, and RawSocketTransport takes         host-end down and up, each with a new session);
                  is reported again after it is up, so the client's receive        ENETDOWN as a lost frame, so the client retries or reconnects.    tests/model/test_hostlink_socket.py
                  raises and the reconnect fails. A cable pull leaves the host's
                  card up with its carrier off.
   R38  high      A job posted during a read-out while other jobs' channels        The bounds hold while no channel of another job requests, and     tb/top posted_during_readout (fetch and start      pass
                  request: its poll reads and argument reads wait for the          use W0 = 9, the wait of a dispatcher request behind one burst     against the bounds, from the column reads)
                  arbiter's round robin as well as for the writer, so the fetch    with no channel requesting (spec 7.7).
                  and start bounds built on the writer's wait alone do not hold.
   R39  medium    W = 36 was too short. A burst presented just after a grant to    W = 40 behind one burst (spec 7.7).                               tb/top chain_beside_readout and                    pass
                  the dispatcher waits 35 cycles for its own, holds the requester                                                                    posted_during_readout use W = 40; no case forces
                  for four beats, and a dispatcher request is presented only in                                                                      the 35-cycle wait
                  the cycle after the last beat.
   R40  medium    The bound for a chain beside a read-out left out the read-out's  T' = T + 4 x (ceil(T' / 37) + 2) + W (spec 7.7).                  tb/top chain_beside_readout (262 against the       pass
                  own status write, which can delay one of the chain's grants by                                                                     bound of 342)
                  four cycles more.
   R41  medium    A status beat, the writer's count and a start sequencer record   Status beats first, then the count, then record writes. A loser   Murphi dispatcher model (store port and count      pass
                  write fall in one cycle on the single write port of the slot-    waits for the first free cycle, so the count and its flag can     wait); control-writer-cx
                  record store, and the order and wait were unstated (the count    wait up to three cycles (spec 7.7).                               count_behind_status_beats,
                  was said to wait one cycle).                                                                                                       commit_and_count_same_cycle
   R42  low       The list of what a job's end-to-status delay depends on left     Added to the list (spec 7.7). The end sequencer takes the lowest  control-writer-cx status_order_two_readouts        pass
                  out the ends served or pending in a lower slot when an           pending slot, so two status words can come out of hand-off
                  aggregation job's results-written flag becomes pending.          order.
   R43  medium    A poll read presented before an end flag forms is held until     No poll read is presented after an end flag forms, so a status    control-writer-cx status_behind_poll_before_flag;  pass
                  its grant, so the claim that a status request never waits        request waits behind at most one poll read, presented before its  section 3.3 of the dispatcher model record
                  behind a poll read was false.                                    flag (spec 7.7).
   R44  low       An aggregation job takes two end services, the hand-off and the  Two end services per aggregation job and one per other job (spec  tb/top aggregations_ending_close (posted chain     pass
                  status, so a poll round can be held by two for it, not one.      7.7).                                                             fetched within its bound); the count of services
                                                                                                                                                     is not measured
   R45  high      A status request of a slot in the writer, presented and held     The status request is not presented while the writer has a burst  Murphi dispatcher model (liveness, fault           pass
                  while the writer still has a burst of that slot, holds the       of that slot not sent (spec 7.7).                                 dispatcher_hold); every control-writer and tb/top
                  requester against the writer, which comes after the end                                                                            writer case ends
                  sequencer, so neither is granted.
   R46  low       Left open: a poll read presented when HOLD is set, the writer    Held until its grant and discarded; both cleared at the free;     control-writer hold_during_read_out; control-      pass
                  bit and flag at the free, a flag formed in the hand-off cycle,   the hand-off clears its own cycle's flag and the routes; other    writer-cx flag_in_handoff_cycle; tb/top
                  the aggregation engine's routes after the hand-off, a last       beats masked; rows counted from 0 per slot (spec 7.7).            back_to_back_readouts; Murphi dispatcher model
                  burst of fewer than four words, and where the row count starts.
   R47  high      The reset pin reaches the synchronizers' asynchronous clears     The reset pin keeps its asynchronous path and is left out of the  tb/top power_up_late_lock (pin released while      pass
                  through a gate (board reset or PLL unlocked), and no stage       I/O cell registers (spec 4).                                      PLL_SYS is out of lock, LOCK 4 us late),
                  samples it. nextpnr packs an input register only where the                                                                         board_reset_mid_traffic, board_reset_first_access
                  pad's net has that register as its one user. Sampling the pin
                  on mem_clk makes its assertion wait for a clock edge, and a
                  register cleared by mem_reset reads as a pressed button at
                  power-on, so mem_reset is never released.
   R48  medium    With the first synchronizer stage in the UART receive pin's I/O  An I/O cell register without reset samples the pin uninverted in  routed I/O check (console pin class) and the       pass
                  cell and the second beside the console, the long route lies      front of the unchanged two-flop synchronizer, one more mem_clk    crossing check's stage entry on every seed of
                  between the two stages and leaves the first about 1.5 ns to      of latency, and the inversion follows it (spec 4, interface 9).   make full; net-console-reset; tb/top
                  settle, and no crossing check looks at that net. The receive                                                                       console_first_cycle
                  path also samples the pin inverted, so the register cannot be
                  packed.
   R49  medium    A job with minimum and maximum does not lose exactly its holds.  The timing is stated directly: one row per cycle on the           make top-extremes-rate (runs and alternating both  pass
                  The release 1.1 grouped job over runs took 130,718 tile cycles   one-value path, limited by the tile port like any other job, and  66,293; ungrouped 65,637 by the n/2 + 3 rule);
                  with 64,491 holds, which gives 66,227, but at one row per cycle  a grouped job over runs takes exactly the cycles of the same job  tb/top extremes_group_order
                  it reads two columns at the tile port's full rate, and the same  with alternating ids (spec 7.10).
                  job with alternating ids took 66,291.
   R50  medium    The overflow was said to be found in the cycle of the row's      The overflow is found in the cycle after the row's issue, in      tb_aggregate_extremes error rule (GROUP_RANGE in   pass
                  table write, as in release 1.0, whose write came a cycle later.  which its entry is written and in which release 1.0 found it      the issue cycle, OVERFLOW in the write cycle,
                  Read either way, a grouped job with an overflow followed by a    (its add cycle). A mismatch ends the job in the cycle in which    mismatch when done), r28_overflow_range_*,
                  group id of G either ends a cycle earlier than in release 1.0    the earlier rows are done (spec 7.10).                            o_overflow_*; release 1.0 bench
                  or lets the newer GROUP_RANGE win. The mismatch rule had the
                  same wording.
   R51  medium    An ungrouped job with minimum and maximum and port 1 connected   In an ungrouped job every row's group id is taken as 0 and never  tb_aggregate_extremes t_ungrouped_mask_*,          pass
                  as a row mask: read literally, the group range rule and the      checked, so the mask's values play no part (spec 7.10).           c_first_write_u_masked, p_gap1_u_mask_unsigned
                  nine-bit forwarding test apply to the mask's values (5 and 7),
                  so the second row reads entry 0 while it is written and takes
                  20 as both minimum and maximum.
   R52  low       The mismatch ended the job when every earlier row had issued     The mismatch ends the job when the earlier rows are done by the   tb_aggregate_extremes k_mismatch_*, x_mismatch_*   pass
                  and been written, which never holds for a row that writes        rules of spec 7.10, which cover rows that write nothing and the
                  nothing, and said nothing of the two-value path.                 two-value path.
   R53  low       Spec 7.9 still listed a hold for the group table, and nothing    7.9 names the forwarded entry. No word is taken and no row        tb_aggregate_extremes clear rule (first take G     pass
                  kept a row from issuing during the clear: with G = 512 a group   issues until the clear has ended (spec 7.9, 7.10).                cycles after the start), a_abort_in_clear_g512,
                  511 row issued in the last clear cycle reads entry 511 while it                                                                    r_reset_in_clear_g512; every bench fails on an
                  is cleared.                                                                                                                        SRAM collision report
   R54  low       The cell derivation gave the clear select's 157 cells to         The derivation keeps to what was measured; the committed RTL and  make engines-ooc (1,689 logic cells at 20ba4e7);   pass
                  carry-chain outputs, which explains about 80, and left open      the routed figure are given in the release record.                unit_utilization.py on the routed whole design
                  whether its figure was that of the committed RTL; the routed
                  figure of the four engines was not given.
   R55  low       Interface 3.4 said an ungrouped job with minimum and maximum     The sentence names the one-column case and gives the same rate    not measured at the top level; the port's rate is  open, W29
                  runs at half the row rate of one without them. With a row mask   for masked and grouped jobs (interface 3.4).                      that of spec 5.4
                  both read two columns and are held to one row per cycle by the
                  tile port.
   R56  high      Four grouped jobs with minimum and maximum (G = 512) are in the  After the last beat of a result burst, a waiting argument or      tile four_readouts_beside_streaming_job (posted    pass
                  writer beside a job with three channels requesting, so the       poll read is presented ahead of the writer's next burst, so each  job fetched 57 and 182 cycles after posting,
                  dispatcher's turn comes every 16 cycles. When a result burst's   read waits behind at most one result burst (spec 7.7, interface   bounds 101 and 216) with writer_monitor's rule of
                  beats end, another entry always holds a full burst, and the      5). A poll read that waits only for a reply's ring fields still   one result burst per read; top-level
                  writer ranks above argument and poll reads, so no argument or    holds the yield.                                                  beside_four_readouts (fetched 15 to 39 cycles,
                  poll read is presented for 2,048 x 16 = 32,768 cycles and a job                                                                    bound 149, started 104 to 105, bound 130); model
                  posted meanwhile is not fetched.                                                                                                   fault dispatcher_read
   R57  medium    A rotation over engines keeps its position after the writer      Words are taken from the lowest waiting engine and full bursts    tile mix_m_twice_without_reset (3,247 and 1,010    pass
                  empties. Mix M (J1 with G = 64 on engine 10, J2 with G = 8 on    are sent in the order in which they filled. Neither rule keeps    tile cycles in both runs, equal traces);
                  engine 11, J2's first word offered in the cycle of J1's group    state once the writer is empty (spec 7.7).                        top-level mix_m_twice (CI and full) and
                  1) run again without a tile reset takes J2's word first, so the                                                                    overlapped_with_host
                  tile-cycles fields and job end trace entries of the two runs
                  differ.
   R58  low       Four grouped read-outs take their last words in c - 1 to c + 2   Counts are written in the order of their last words. Spec 7.7     dispatcher bench test_store_port, R58 case         pass
                  while a status sends beat 0 in c and beats 1 to 3 in c + 2 to c  states the longest wait of a count (four cycles) and of the       (counts in c + 1, c + 5, c + 6, c + 7, record
                  + 4. The counts are written in c + 1, c + 5, c + 6 and c + 7, a  record writes (eight in all), and the tile-cycles rule for a      writes from c + 8) and W28 case
                  wait of four cycles, and a record write wanted in c in c + 8,    waiting record write.
                  where the released specification gave three cycles.
   R59  medium    The bound on the fetch of a job posted during read-outs left     The bound adds W_0 for each status write and argument read of     top-level beside_four_readouts; tile               pass
                  out the end services that hold a poll round back. Four           another job and the end services that hold the round (at most     four_readouts_beside_streaming_job
                  results-written flags and a job failing its checks hold the      two per read-out and one for each other job that ends), spec
                  round from cycle r to r + 82 + 4s, and the fetch comes 13        7.7.
                  cycles after the bound.
   R60  medium    The specification said that read-out statuses come in the order  Slots become pending in the order of their last words and are     control-writer-cx status_order_two_readouts;       pass
                  of the last words. A drain of slot 6 spans the last words of     served lowest pending first, so two slots pending together get    top-level aggregations_ending_close and
                  slots 5 and 1 (c and c + 1), and the end sequencer then takes    their status words in slot order (spec 7.7, interface 5).         back_to_back_readouts; model fault
                  slot 1 first.                                                                                                                      dispatcher_turn
   R61  low       A read-out also reaches other jobs through the store's write     Spec 7.7 names both paths and adds up to eight cycles of record   test_store_port W28 case (a count beside record    pass
                  port, where its count goes ahead of record writes, and through   writes to the start bound and to the write-channel chain bound    steps 1 to 4 adds 0, 0, 1, 1 tile cycles) and R58
                  the end sequencer. A count in cycle p delays the third record    T'.                                                               sweep
                  write of a job being placed, whose tile-cycles field grows by
                  one.
   R62  low       The interface row for units freed at a hand-off was read as      None. The row in interface section 5 is whole. The extract of     interface section 5 as committed                   no change
                  ending mid-sentence.                                             the changed rows that the review worked from had cut it.
   R63  low       A result burst of a job alone can wait behind a poll read, so    A burst alone is sent within W_0 + 4 = 13 cycles, which still     control-writer jobs_alone against the release 1.1  pass
                  its last beat comes up to 13 cycles after it fills, not ten,     keeps an aggregation job alone at two cycles more than release    tile; top-level release 1.0 to 1.3 tables
                  and the itemized cycles of the second pass gave eight, not       1.1, and the seven and nine cycles are itemized (spec 7.7).
                  nine.
   R64  high      If a poll read held back by an end flag counts as wanting the    A poll read wants the requester only while its round is due and   dispatcher model (make model) with poll reads      pass
                  requester, the yield never clears: the last burst of a slot in   it is neither held back nor stopped by HOLD (spec 7.7).           held back by end flags; writer_monitor; top-level
                  the writer is not presented, its status is held while its entry                                                                    hold_during_readouts
                  is open, and the end sequencer stays at work, so the poll read
                  stays held back.
   R65  high      If the take ready stays with its last holder when no entry can   The take ready is low for every engine when no entry can take in  tile mix_m_twice_without_reset (a mutant that      pass
                  take, a job run again on the same aggregation engine without a   the next cycle, and after a reset (spec 7.7).                     keeps the ready after a reset gives 396 rows out
                  tile reset has its first result word taken before its hand-off                                                                     against 400)
                  and lost, and its result block and status differ.
   R66  high      The flag path was not given in register terms. If the pending    The second delay register is the pending set. Both delay          model faults dispatcher_mask and dispatcher_flag;  pass
                  set were a register of its own, a slot freed in cycle f would    registers load 0 for the slot in the cycle of its free or         control-writer-cx flag_in_handoff_cycle
                  be pending again in f + 2 and a job placed in it would be        hand-off, and from the next cycle its flag is masked by its
                  served, and a slot handed off would be taken again in h + 1.     running or writer bit (spec 7.7).
   R67  medium    The specification did not say what a tile reset does to the      A tile reset clears the entries, both orders, the yield and the   top-level tile_reset_during_readouts;              pass
                  writer, or to a result burst whose beats were partly sent.       take ready. The bridge drops a partly sent burst, and no slot in  control-writer tile_reset_during_read_out
                                                                                   the writer gets its status word (spec 7.7, 5.6).
   R68  low       W_0 = 9 did not follow from W_k = 4k + 8, which gives 8 with no  W_0 = 9 allows for a single grant to a channel in the cycle in    specification text                                 no test
                  channel requesting.                                              which the request is decided, and requests decided and presented
                                                                                   are told apart (spec 7.7).
   R69  low       The pattern copy was given as 296 words into the first store,    A pattern of 37 bursts is copied from the first store into the    specification text                                 no test
                  which does not match its 37 argument bursts.                     matcher 32 bits per cycle, 296 cycles (spec 7.7).
   R70  medium    The yield of the first side-by-side RTL was cleared in a free    The yield holds the next burst while a poll read is due and       tile four_readouts_beside_streaming_job with       pass
                  cycle in which a poll read was due but waited for the two        waits only for the ring fields (spec 7.7, 9f4c787).               writer_monitor (40 faults at a61215d, none since)
                  cycles in which a poll reply's ring fields are read, and the
                  next burst went first. In four_readouts_beside_streaming_job 40
                  reads waited behind two result bursts.
   ===  ========  ===============================================================  ================================================================  =================================================  =============

A count in the plan's pin table was also wrong: the SDRAM uses 57 pins, not 58.

2 Where the tests run
=====================

The top-level cases named above are in tb/top/test_top.py and run in CI
(make top). The unit cases run under make mem-test, net-test, engines-test,
fabric-test and control-test, the model cases under make model-tests, and the
Murphi models under make model. The rate run of R9 is make mem-rate, outside CI.

Each reset is also tested alone in mid-traffic, followed by an access in the
first cycle after it ends. The end of a reset is taken from the signal that
releases the domain in the RTL. The testbench starts the access as that signal
falls and checks that it is on the pins or the line at the first clock edge
after it, and that no port touched by the case took a transfer while the logic
behind it was in reset. The cases are listed below, all in the CI set.

.. table:: Reset cases

   ==================  ==========================================  =============================  =============================  =====
   Reset               Released by                                 Mid-traffic case               First-cycle case               State
   ==================  ==========================================  =============================  =============================  =====
   tile                tile_reset_global (bridge reset_pipe)       tile_reset_mid_traffic         tile_reset_first_cycle         pass
   eth receive         receive_reset (sb_net_mac), after RXC       link_drop_reconnect            link_loss_first_frame          pass
                       returns
   power-on, pin       bus_reset for the console, receive_reset    board_reset_mid_traffic        board_reset_first_access       pass
                       for the host link
   eth transmit        eth_tx_reset after PLL_ETH relocks, and     transmit_reset_first_response  transmit_reset_first_response  pass
                       the transmit FIFOs' write-side reset
   ==================  ==========================================  =============================  =============================  =====

In the transmit case the access is a response that waited in the host link
engine through the reset. The FIFO write side is ready at the first mem_clk
edge after its release, the engine sees the room at that edge, and the
response's first word is taken at the third, the engine's own latency.

board_reset_first_access found that after the pin the receive domain left
reset for two RXC cycles and was reset again for 88, until the link monitor
released it. The synchronizer that carries the monitor's reset request into
eth_rx_clk cleared to 0 with the receive domain's power reset, so it read no
request for its first two cycles, and the CONNECT started at the first edge
after that first release was lost. The request now crosses inverted, so the
cleared synchronizer holds the domain in reset, and the case passes. It also
checks that the shell's reset copies release in the third mem_clk cycle after
mem_reset, as section 3 of the Specification gives.
