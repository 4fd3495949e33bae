.. ============================================================================
.. dispatcher.rst  Run record of the dispatcher Murphi model
.. ============================================================================

============================
Dispatcher Model: Run Record
============================

1 Model
=======

proto/dispatcher.m models the job queues, the dispatcher and the tile memory
port one enabled tile cycle per rule firing. Queue 0 takes jobs that need one
engine and queue 1 takes jobs that need both engines, standing for a pipeline
job. Each queue is a ring of two slots in SDRAM with its HEAD, SEQ and ENABLE
registers. Two engines of one kind each have their own channel, which issues one
column read and then one result write for its job.

Every access goes through one in-order port. The SDRAM side performs the oldest
access at any time, independent of tile cycles. Read data is due LATENCY
enabled cycles after the request, and a tile cycle only runs when every read due
in it has been performed and the port can take one more request, which is the
stall of the speed bridge. The arbiter grants one of the requests presented at
the start of the cycle, chosen freely. Poll rounds start in any cycle. The host
posts jobs, sets and clears HOLD at any time, starts one tile reset, and
enables each queue again after it.

The dispatcher takes one job at a time through drain, status write and
placement, in that priority. Only the oldest fetched job is placed, and engines
freed meanwhile are held for it. Poll data is taken in the cycle it arrives,
whatever the dispatcher is doing. A run-time error is raised when column data
reaches an engine, and the job is then drained for DRAIN_WAIT cycles before its
error status is requested. The status word is requested only when every unit of
the job has had its last result write granted.

The sizes are listed below.

.. table:: Model sizes

   ===========  =====  ==================================================
   Constant     Value  Stands for
   ===========  =====  ==================================================
   QUEUES       2      five queues
   RING         2      rings of 2^n slots
   ENGINES      2      the engines of one kind
   LATENCY      2      L = 16 enabled cycles
   DRAIN_WAIT   3      L + 8 enabled cycles
   PORT_DEPTH   3      the bridge request FIFO of 8
   SINGLE_JOBS  3      jobs posted on queue 0
   PAIR_JOBS    1      jobs posted on queue 1
   RESETS       1      tile resets
   ===========  =====  ==================================================

The checks are listed below.

.. table:: Checks

   =============================================================  =========
   Check                                                          Kind
   =============================================================  =========
   job started again (it has a status word or is running)         assertion
   job placed ahead of an older fetched job                       assertion
   status word written twice                                      assertion
   status word performed before a result write of its job         assertion
   result write performed after the status word of its job        assertion
   job reported done without all its results                      assertion
   column read returned to an idle unit or to another job's unit  assertion
   unit freed with a column read outstanding                      assertion
   read data due behind another access                            assertion
   every job ends (every state can reach the end of all jobs)     liveness
   =============================================================  =========

Ten cover statements make the run fail if a scenario is never reached. All were
hit in the final run, among them a status write queued behind a result write of
its job (61,776 times), a request granted in the cycle its unit was aborted
(17,792 times) and a later job kept waiting behind a held engine (5,806 times).

2 Runs
======

Every run used rumur v2025.02.02-1 with deadlock detection off and the verifier
built with cc -O2 -mcx16. The runs that decided something are listed below.
Run 1 used a copy of the final model with the queue re-enable rule edited back
(its outputs are in build/model_check/history) and ran on one thread. The
others ran on two.

.. table:: Runs

   ===  ==============================================================  =========  =====  =================
   Run  Rules and sizes                                                 States     Time   Result
   ===  ==============================================================  =========  =====  =================
   1    host sets HEAD and SEQ to the oldest job without a status word  137,169    4 s    job started again
   2    jobs without a status word posted again, first model shape      4,620,587  250 s  No error found
   3    LATENCY 1, DRAIN_WAIT 2                                         1,236,494  55 s   No error found
   4    observer flag dropped, result counters undefined outside a run  263,173    12 s   No error found
   5    LATENCY 2, DRAIN_WAIT 3 (final)                                 1,017,551  60 s   No error found
   6    run 5 with DRAIN_WAIT 1                                         777,184    54 s   No error found
   ===  ==============================================================  =========  =====  =================

Run 2 passed but used most of the time limit, mostly in the liveness proof.
Before cutting, the safety part alone was run on three smaller shapes: a port of
two accesses gave 142,274 states, two jobs on queue 0 gave 1,069,864 and a
latency of 1 gave 1,236,494. The port depth and the third job were kept,
because a status write queued behind two result writes and a ring slot written
again both need them. Run 4 removed state that only observers held, after
which the latency of 2 fitted again (run 5).

Run 6 shows the limit of the drain check. Read data is taken at the start of a
cycle, before the status request of that cycle is granted, so even a one-cycle
drain frees no unit with a read outstanding in the model. The model confirms
the drain order, and the seeded fault below confirms that skipping the drain is
caught, but it does not size the L + 8 margin.

3 Counterexample: tile reset after out-of-order completion
==========================================================

Jobs 0 and 1 of queue 0 ran at once on the two engines. Job 0 had its result
write granted, but the dispatcher first drained job 1, which had hit a run-time
error, and wrote its error status. The tile was reset before job 0's status was
requested. After the reset job 1 had a status word and job 0 had none::

   Rule "tile reset" fired.
   run[0]:NOT_RUN
   run[1]:ENDED
   status_written[1]:true

The host re-enabled the queue at the oldest job without a status word, slot 0
with SEQ 0. The tile fetched job 0, which is correct, and then found job 1
still in slot 1 with the next sequence number, fetched it and ran it again::

   queue_head[0]:0
   queue_seq[0]:2
   waiting[0]:1
   Assertion failed: dispatcher_oldest.m:299.3-47: job started again

Jobs of one queue end out of order whenever two engines serve it, so the host
cannot rewind HEAD and SEQ. The host now sets HEAD to its next free slot and SEQ
to a sequence number never used before, and posts again, in order, exactly the
jobs that have no status word. Stale descriptors left in the ring hold older
sequence numbers and never match (cover "stale descriptor in the ring not
fetched", 517,188 times).

4 Seeded faults
===============

make model builds three copies of the model with one line changed and expects
each to fail at the named check. All three were caught. The state counts are
from one run and change from run to run, because the two threads reach the
first error in a different order.

.. table:: Seeded faults

   ===================  =====================================  ======  =============================
   Fault                Change                                 States  Caught by
   ===================  =====================================  ======  =============================
   dispatcher_status    a unit counts as done when its engine  650     job reported done without all
                        finishes, before its channel issues            its results
                        the result write
   dispatcher_overtake  a later job takes a free engine held   7,735   job placed ahead of an older
                        for the oldest                                 fetched job
   dispatcher_drain     an error goes straight to the status   7,571   unit freed with a column read
                        write                                          outstanding
   ===================  =====================================  ======  =============================

5 Not checked
=============

The model leaves out argument loading and its errors (codes 1 to 4 and 7), the
crossbar and pipes, engines of other kinds, more than one result write per
unit, the aggregation result written by the dispatcher, the four-cycle request
rule, POLL_INTERVAL, the round-robin order of the arbiter, trace capture, ring
sizes other than two, sequence wrap at 2^32, a second tile reset, and register
writes while a queue is enabled. The order of argument writes before the
descriptor belongs to the host link and is not modelled here. The liveness
property shows that every job can still end from every state. It does not show
that a job ends under every schedule, so the hold rule is checked as the safety
property above rather than as freedom from starvation.

6 Directed testbench case
=========================

The counterexample becomes the testbench case below.

.. table:: Directed case

   ==========================  ================================================================
   Case                        Steps and expected outcome
   ==========================  ================================================================
   reset_out_of_order_status   Post jobs A and B on one queue so that both run at once on two
                               engines, with B ending first (by a run-time error or a shorter
                               column). Start a tile reset after B's status word is written and
                               before A's. Re-enable the queue by the host rule. B is not run
                               again and its status word is unchanged. A runs once and writes
                               one status word.
   ==========================  ================================================================
