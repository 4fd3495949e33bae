.. ============================================================================
.. dispatcher.rst  Run record of the dispatcher Murphi model
.. ============================================================================

============================
Dispatcher Model: Run Record
============================

1 Model
=======

Sections 1 to 6 record the model of release 1.1, which had two job slots and
no result writer. Section 7 records the model as changed for the result writer
of specification section 7.7, which is the one make model now runs.

proto/dispatcher.m models the job queues, the rebuilt dispatcher and the tile
memory port one enabled tile cycle per rule firing. Queue 0 takes jobs that
need one engine and queue 1 takes a pipeline job that needs both. Each queue is
a ring of two slots in SDRAM with its HEAD, SEQ and ENABLE registers.

A single job reads one column through its engine's channel and then either
writes its result through that channel or, for job 1, leaves an aggregation
result that the dispatcher writes. The pipeline job runs stage 0 on the lower
engine, which reads a column into a pipe, and stage 1 on the other, which
reads its own column, joins it with the pipe and writes the result. A
run-time error can be raised whenever column data reaches an engine.

Every engine and channel holds its finished flag and its error flag from its
end until the dispatcher frees it. The end flag of each job slot (failed when
any unit of the job holds an error, otherwise finished when the final unit
holds finished) passes through END_DELAY registers. The last register is the
pending set. The END sequencer, when idle, takes the lowest pending slot and
serves it: result write if the job aggregates, then the status write, then the
free of units and slot at the status grant. A failed job is aborted, waits
DRAIN_WAIT cycles and then writes its error status. The START sequencer takes
the oldest fetched job, reads its arguments, and places and starts it when
enough engines are free, in the lowest free job slot.

Both sequencers and the poll share the dispatcher's requester. A request stays
presented until it is granted. When the requester is free, the END sequencer
goes first, then the argument read, then the poll. Every access goes through
one in-order port, and the SDRAM side performs the oldest access at any time,
independent of tile cycles. Read data is due LATENCY enabled cycles after the
request, and a tile cycle only runs when every read due in it has been
performed and the port can take one more request. The arbiter grants one of
the requests presented at the start of the cycle. A cycle may pass without a
grant while only channels request. The host posts jobs, sets and clears HOLD at
any time, starts one tile reset, and enables each queue again after it.

The sizes are listed below.

.. table:: Model sizes

   =============  =====  ==================================================
   Constant       Value  Stands for
   =============  =====  ==================================================
   QUEUES         2      five queues
   RING           2      rings of 2^n slots
   ENGINES        2      engines with their channels
   JOB_SLOTS      2      the 8 job slots
   LATENCY        2      L = 16 enabled cycles
   DRAIN_WAIT     3      L + 8 enabled cycles
   END_DELAY      2      the fixed end flag delay D
   PORT_DEPTH     3      the bridge request FIFO of 8
   SINGLE_JOBS    3      jobs posted on queue 0
   PAIR_JOBS      1      jobs posted on queue 1
   RESETS         1      tile resets
   =============  =====  ==================================================

The checks are listed below.

.. table:: Checks

   ===============================================================  =========
   Check                                                            Kind
   ===============================================================  =========
   job started again (it has a status word or is running)           assertion
   job placed ahead of an older fetched job                         assertion
   status word written twice                                        assertion
   status word performed before a result write of its job           assertion
   result write performed after the status word of its job          assertion
   job reported done without all its results                        assertion
   column read returned to an idle unit or to another job's unit    assertion
   unit freed with a column read outstanding                        assertion
   read data due behind another access                              assertion
   job ending lost (an ended job is neither flagged, delayed,       invariant
   pending nor being served)
   job served ahead of a pending job in a lower slot                assertion
   unit started while it holds an end flag                          assertion
   ending served for a free job slot                                assertion
   every job ends and frees its units and slot                      liveness
   ===============================================================  =========

Eighteen cover statements make the run fail if a scenario is never reached.
All were hit in the final run, among them jobs ending in the same cycle
(10,464 times), two jobs finishing in the same cycle (4,668), jobs ending in
adjacent cycles (34,796), a lower slot served while a higher one is pending
(10,240), a status request held behind a presented poll read (6,027) and a
request granted in the cycle its unit was aborted (12,534).

2 Runs
======

Every run used rumur v2025.02.02-1 with deadlock detection off and the verifier
built with cc -O2 -mcx16. Run 1 ran on one thread and the others on two. Runs 1
to 6 checked the first dispatcher, which served one job at a time and saw unit
ends at once. Runs 7 onwards check the rebuilt dispatcher. The runs that
decided something are listed below.

.. table:: Runs

   ===  ===============================================================  =========  =====  ===============================
   Run  Rules and sizes                                                  States     Time   Result
   ===  ===============================================================  =========  =====  ===============================
   1    host sets HEAD and SEQ to the oldest job without a status word   137,169    4 s    job started again
   2    jobs without a status word posted again, first model shape       4,620,587  250 s  No error found
   3    LATENCY 1, DRAIN_WAIT 2                                          1,236,494  55 s   No error found
   4    observer flag dropped, result counters undefined outside a run   263,173    12 s   No error found
   5    LATENCY 2, DRAIN_WAIT 3                                          1,017,551  60 s   No error found
   6    run 5 with DRAIN_WAIT 1                                          777,184    54 s   No error found
   7    two sequencers, delay line kept when a slot is freed             44,474     1 s    ending served for a free job
                                                                                           slot
   8    delay line cleared with the slot                                 2,042,270  74 s   two covers not hit
   9    run 8 with a fixed requester hold                                2,433,002  212 s  No error found
   10   error and round choices only where they change the state         939,229    15 s   cover not hit
   11   run 10 with a cycle without a grant at any time                  3,223,050  267 s  No error found
   12   run 11 with PORT_DEPTH 2                                         2,539,324  153 s  liveness violated
   13   run 11 with LATENCY 1, DRAIN_WAIT 2                              835,735    64 s   No error found
   14   run 11, no grant only while the dispatcher does not request      1,904,935  137 s  No error found
        (final)
   15   run 14 with END_DELAY 1, adjacent-cycle cover left out           1,544,750  92 s   No error found
   16   run 14 with END_DELAY 3                                          2,326,808  147 s  No error found
   ===  ===============================================================  =========  =====  ===============================

Run 8 was a modelling error. A poll presented in a cycle in which a channel
was granted was dropped instead of held, so no status request was ever seen
behind a poll. Run 10 let a request wait only while another one was granted,
so the channel read of a pipeline stage was always granted before its job was
aborted, three cycles after the error. Run 11 allowed a cycle without a grant
at any time and passed, but close to the time limit, mostly in the liveness
proof (about 180 s). Run 14 keeps such cycles only while channels alone
request, which still reaches every cover.

Run 12 was built with --pack-state off. In it the port filled with two reads
that were not yet due, the bridge stopped every cycle and no job could end.
Reads stay in the port until their data is due, so the port must be deeper than
LATENCY. Run 13 passed, but the drain fault below was then not caught. With a
one-cycle latency every read issued before the abort returns before the status
request can be granted, and the run failed only on the cover of a drain.
LATENCY 2 was kept.

The probes below each used a copy of the final model with one change, made to
see a check fail or to show a case that the rules leave open.

.. table:: Probes

   ==========================================================  =======  ==========================================
   Change                                                      States   Result
   ==========================================================  =======  ==========================================
   finished flag not cleared when a unit is freed              68,452   unit started while it holds an end flag
   JOB_SLOTS 1                                                 3,596    no free job slot
   argument read grant leaves the START sequencer presenting   1,092    argument data with no load waiting
   assertion that no status request waits behind a poll read   103,812  assertion failed (section 3.3)
   aborted channel holds its read request until granted        20,778   unit freed with a column read outstanding
   LATENCY 1, DRAIN_WAIT 2 and the drain fault                 741,200  cover "job ended by a run-time error" not
                                                                        hit
   ==========================================================  =======  ==========================================

3 Counterexamples
=================

3.1 Tile reset after out-of-order completion
--------------------------------------------

Jobs 0 and 1 of queue 0 ran at once on the two engines. Job 1 hit a run-time
error and its error status was written before job 0's status was requested.
The tile was then reset, so job 1 had a status word and job 0 had none. The
host re-enabled the queue at the oldest job without a status word, slot 0 with
SEQ 0. The tile fetched job 0, then found job 1 still in slot 1 with the next
sequence number and ran it again::

   queue_head[0]:0
   queue_seq[0]:2
   waiting[0]:1
   Assertion failed: dispatcher_oldest.m:299.3-47: job started again

The host now sets HEAD to its next free slot and SEQ to a sequence number never
used before, and posts again, in order, exactly the jobs that have no status
word (cover "stale descriptor in the ring not fetched", 202,474 times).

3.2 End flag left in the delay after the free
---------------------------------------------

The rules fix a delay of D cycles from the end flag to the pending set but say
nothing of the flags still in the delay when a slot is freed. Job 0 had its
result write granted, the END sequencer took slot 0 D + 1 cycles later, and its
status write was granted and freed the slot. In the next cycle the last delay
register still held the finished flag of the freed slot, and the idle END
sequencer took it again::

   Rule "tile cycle", grant: 2, fail: false, round: false fired.
   ending served for a free job slot

With a job placed in the slot within D cycles of the free, the same flag would
end that job before it had run. The free now clears every delay register of
the slot in the cycle of the status grant.

3.3 Status request held behind a poll read
------------------------------------------

The rules say that the delay from a job's end to its status request is fixed
when the END sequencer is idle at the flag, but also that a presented request
is held until granted. Job 0 finished in slot 0 while job 1 in slot 1 had its
channel read presented. A poll round started, the poll was presented in the
cycle in which the END sequencer took slot 0, and the arbiter granted the
channel. The poll stayed presented, so the status request had to wait for the
poll's grant::

   request:POLL_READ
   end_state:STATUS
   end_slot:0
   Assertion failed: p2.m:594.7-81: probe: status request held behind a poll read

The same happens behind an argument read of the START sequencer (cover, 1,574
times). The delay then depends on the poll phase and on the START sequencer,
which the rules exclude. This is left open in the model, which only covers the
case. It needs a rule, for example that the requester presents no new poll or
argument read while any slot has an end flag in its delay, with D at least the
longest grant wait of the arbiter, or a requester of its own for the END
sequencer.

3.4 Aborted channel holding its request
---------------------------------------

The drain wait counts from the abort. In the probe an aborted channel kept its
read request presented until granted, as every other requester does. Stage 0
of the pipeline job failed while stage 1's read was still waiting for a grant.
The read was granted three cycles after the abort, in the cycle in which the
wait ended, and the unit was freed with it outstanding::

   unit_state[1]:ABORT_REQUEST
   drain_timer:1
   port[0].kind:COLUMN_READ
   Assertion failed: p3.m:515.9-517.58: unit freed with a column read outstanding

In the model an abort withdraws a channel's request after the cycle of the
abort, and a request granted in that cycle returns within the wait.

4 Seeded faults
===============

make model builds five copies of the model with one line changed and expects
each to fail at the named check. All five were caught. The state counts are
from one run and change from run to run, because the two threads reach the
first error in a different order.

.. table:: Seeded faults

   ===================  ==========================================  =======  ===============================
   Fault                Change                                      States   Caught by
   ===================  ==========================================  =======  ===============================
   dispatcher_status    the final unit counts as finished while     27,139   job reported done without all
                        its channel still requests the result                its results
                        write
   dispatcher_overtake  a later job takes a free engine held for    1,769    job placed ahead of an older
                        the oldest                                           fetched job
   dispatcher_drain     an error goes straight to the status write  8,955    unit freed with a column read
                                                                             outstanding
   dispatcher_pulse     the finished flag lasts one cycle instead   81,617   job ending lost
                        of holding until the free
   dispatcher_turn      a pending slot is served only in its turn,  172,558  job served ahead of a pending
                        not lowest first                                     job in a lower slot
   ===================  ==========================================  =======  ===============================

The pulse fault reproduces the lost ending of a one-cycle done pulse. Job 1 in
slot 0 failed and was being drained when job 2 in slot 1 finished. Its one-cycle
flag passed through the delay while the END sequencer was busy, and no trace of
the ending was left. The model counts no cycles, so the turn of the last fault
takes its phase from the free choice of the poll round start.

5 Not checked
=============

The model leaves out argument checks and their errors (codes 1 to 4 and 7), the
placement search and the configuration bus (a job is placed and started in one
cycle after its argument read), crossbar links and their flush, the four-cycle
request rule and the round-robin order of the arbiter, POLL_INTERVAL, trace
capture, more than two job slots, more than one result write per unit, ring
sizes other than two, sequence wrap at 2^32, a second tile reset, and register
writes while a queue is enabled. A cycle without a grant is allowed only while
the dispatcher does not request, so a dispatcher request never waits for the
arbiter's spacing. The model does not count cycles, so it cannot show that the
delay from an end to its status request is fixed. It only shows the case of
section 3.3, in which it is not. The liveness property shows that every job can
still end from every state, not that it ends under every schedule.

6 Directed testbench cases
==========================

Each counterexample becomes a testbench case, listed below.

.. table:: Directed cases

   ==========================  ================================================================
   Case                        Steps and expected outcome
   ==========================  ================================================================
   reset_out_of_order_status   Post jobs A and B on one queue so that both run at once on two
                               engines, with B ending first (by a run-time error or a shorter
                               column). Start a tile reset after B's status word is written and
                               before A's. Re-enable the queue by the host rule. B is not run
                               again and its status word is unchanged. A runs once and writes
                               one status word.
   end_flag_after_free         Run job A alone in slot 0. Post job B so that it is placed in
                               slot 0 within D cycles of A's status grant. A gets one status
                               word, the END sequencer stays idle for the D cycles after the
                               grant, and B ends only when its own units finish.
   end_during_drain            Run job A in slot 0 and job B in slot 1. A fails, and B's final
                               unit finishes while A is drained. After A's error status B is
                               served, its status word is written and its units run a later
                               job.
   status_behind_poll          Let job A finish while another job's channel request is granted
                               in the cycle a poll read is presented. Record the cycles from
                               A's end to its status request for two poll phases. The rule of
                               section 3.3 decides the expected result.
   abort_with_request_waiting  Fail stage 0 of a pipeline while stage 1's channel read waits
                               for a grant. The channel drops the request after the abort, no
                               read data reaches it after the free, and the next job on it
                               reads its own column.
   ==========================  ================================================================

7 Result writer
===============

7.1 Model
---------

The model was rewritten for the result writer from specification section 7.7
as revised after its review. It landed at c9a8268, after the writer's RTL
(bb70392), and the RTL was not changed by it. Queue 0 now
takes two aggregation jobs and queue 1 the pipeline job, and three job slots
let two read-outs and one write-channel job run at once. Each of the two
engines feeds an aggregation engine of its own.

A finished aggregation job is handed to the writer in the cycle of the end
sequencer's pick, because the four-cycle record read is folded into it. The
hand-off frees the upstream engine and channel, cuts the slot's unit lists to
the aggregation engine, sets the writer bit and appends the slot to the
writer's queue. The writer bit masks the slot's ordinary flag, finished or
failed. The writer takes each queued slot in hand-off order, presents one
result burst, and in the next cycle writes the count and sets the
results-written flag, which passes through the delay registers like an end
flag. The count and the flag wait while the status beats take the store's
write port. The status request of a slot in the writer is not presented until
its burst is granted. The requester takes the end sequencer first, then the
writer, the start sequencer and the poll, and a poll read presented under
HOLD is held until its grant and discarded.

The sizes that changed are listed below. The others are those of section 1.

.. table:: Model sizes of the writer model

   ==============  =====  =================================================
   Constant        Value  Stands for
   ==============  =====  =================================================
   JOB_SLOTS       3      the 8 job slots
   AGGREGATORS     2      the 4 aggregation engines and writer queue entries
   BEATS           2      the four status beats after the grant
   AGGREGATE_JOBS  2      aggregation jobs posted on queue 0
   PIPELINE_JOBS   1      pipeline jobs posted on queue 1
   SEQ_LIMIT       5      sequence numbers, enough to post every job twice
   ==============  =====  =================================================

The checks of section 1 are kept. Those added are listed below.

.. table:: Checks added for the writer

   ===============================================================  =========
   Check                                                            Kind
   ===============================================================  =========
   job end served twice                                             assertion
   results-written flag of a slot not in the writer                 assertion
   status word without its rows out                                 assertion
   rows out of another job in the status word                       assertion
   unit freed while another job holds it                            assertion
   idle unit freed                                                  error
   job slot freed twice                                             error
   hand-off to a full writer queue                                  assertion
   count and flag of two jobs waiting at once                       assertion
   slot in the writer lost                                          invariant
   ===============================================================  =========

7.2 Run
-------

make model ran on this machine with rumur v2025.02.02-1, two threads, deadlock
detection off and the verifier built with cc -O2 -mcx16, at c9a8268. The
dispatcher model explored 1,081,706 states and fired 3,677,274 rules in 78 s
with no error, and the whole of make model, the host link model and the
eleven seeded faults included, took 2 min 45 s. Every one of its 27 cover
statements was hit, among them two aggregation jobs finishing in the same
cycle (1,146 times), a hand-off while the writer reads out another job
(1,708), results written and a job ending in the same cycle (10,744), the
count and flag waiting for the store (5,681), a job failing during a read-out
(3,950), an error of a pipeline on units freed by a hand-off (108,432), HOLD
set during a read-out (108,803) and a tile reset during a read-out (26,230).
The runs made while the model was being written were not recorded.

7.3 Findings
------------

What the model found while it was being written was put into specification
section 7.7 before the model landed. The traces of those runs were not kept.

* A status request waited behind a poll read presented in the cycle before
  its job's end flag formed, which the text then excluded. The specification
  now holds back poll reads only from the cycle the flag forms, so a status
  request waits behind at most one poll read. The final model passes a cycle
  without a grant only while the dispatcher does not request or has an
  argument read presented, so it does not reach this case again.
* The count and the results-written flag waited more than the one cycle
  stated, for as long as a status burst held the store's write port. The
  specification now gives the port's order and a wait of up to three cycles.
* The start sequencer's record write and the writer's count fell in one cycle
  on the same port, with no order stated. The count now goes first.
* The aggregation engine's finished flag, formed again in the cycle of the
  hand-off, passed into the delay registers and made the slot pending a second
  time (job end served twice). The hand-off now also clears the flag of its
  own cycle.
* Two aggregation status words came out of hand-off order when the higher slot
  was handed off first and both results-written flags were pending while the
  end sequencer served a third job. This is not an error, because the end
  sequencer takes the lowest pending slot, and the specification now lists
  ends pending in a lower slot among what an aggregation job's status waits
  for.

7.4 Seeded faults
-----------------

The five faults of section 4 are kept and four are added on the writer's
rules. All eleven faults of make model, those of the host link model
included, were caught in the run above.

.. table:: Seeded faults of the writer model

   ===================  ==========================================  =======  ===============================
   Fault                Change                                      States   Caught by
   ===================  ==========================================  =======  ===============================
   dispatcher_mask      the writer bit masks only a slot whose      12,701   job end served twice
                        results are written
   dispatcher_hold      the status request of a slot in the         70,455   job reported done without all
                        writer is not held behind its burst                  its results
   dispatcher_cut       the hand-off frees the upstream engines     39,598   idle unit freed
                        but leaves them in the slot's list
   dispatcher_count     the count is taken from the newest          136,625  rows out of another job in the
                        entry's engine                                       status word
   ===================  ==========================================  =======  ===============================

7.5 Not checked
---------------

Beyond section 5, the writer model leaves out the bursts of a grouped result
(one burst per job, its words taken in one cycle), the four beats of a burst
(taken in one cycle), the rows in taken from a matcher, more than two writer
entries and three job slots. It counts no cycles, so neither the two-cycle
increment of an aggregation job alone nor the bounds beside a read-out are
checked. The model holds a status request until its slot's burst is granted,
and the specification until the burst is sent. The two differ only while
the burst's beats are sent, during which the requester is taken.

7.6 Directed testbench cases
----------------------------

Each finding of section 7.3 becomes a tile-level case in
tb/unit/control/test_writer_counterexamples.py, run by make control-writer-cx
as part of make control-test, where all five pass in 8 s at f9944e1. The cases are listed below. Each asserts that its meeting was reached, and
each failed once on a copy of the dispatcher with the rule it checks changed
(the poll hold, the count's and the record's port, the hand-off clear and the
pick order).

.. table:: Directed cases of the writer model

   ==============================  ==================================================================
   Case                            Steps and expected outcome
   ==============================  ==================================================================
   status_behind_poll_before_flag  Run a chain and a selection beside a short job so that a poll read
                                   is presented a few cycles before the short job's end flag and
                                   waits for a channel's grant. The status request is granted right
                                   after that poll read, and no poll read is presented while any
                                   job's end flag is delayed or served.
   count_behind_status_beats       End a grouped aggregation job's read-out while another slot's
                                   status beats hold the store's write port. The count and the
                                   results-written flag wait for the first free cycle (one and three
                                   cycles were reached), and the rows in and rows out of the status
                                   word match the model.
   commit_and_count_same_cycle     Release a job held by HOLD so that one of its record writes falls
                                   in the cycle of the writer's count. The count is written first,
                                   the record write a cycle later, each record write is done once and
                                   both status words match the model.
   flag_in_handoff_cycle           Hand off a grouped sum and a grouped chain whose aggregation
                                   engine forms its finished flag again in the hand-off cycle. The
                                   slot is neither delayed nor pending again before its count, with
                                   one hand-off, one status word and one job-end trace event, and the
                                   status step comes nine cycles after the last word.
   status_order_two_readouts       Hand off a job in slot 1 and then one in slot 0, and drain a
                                   failing job in slot 2 while both results-written flags are
                                   pending. Slot 0 is served first, and each status word is written
                                   once, after its own result writes.
   ==============================  ==================================================================
