.. ============================================================================
.. host_link.rst  Run record of the host link Murphi model
.. ============================================================================

===========================
Host Link Model: Run Record
===========================

1 Model
=======

proto/host_link.m models the host and the board's host link engine at the
smallest size at which requests collide. The host keeps two requests in flight
and numbers them modulo 4. Request frames can fail their FCS check, responses
can be lost, the link can drop with a frame half received, and the host can
retransmit any unacknowledged request at any time. The host opens a first
session and may later reconnect with a second one. Requests are CONNECT, a
one-burst memory write, a one-burst memory read and a register write. The
receive FIFO is modelled as four half-frame slots with write, committed and read
pointers, so the engine can only ever see what the commit rule lets through.

The sizes are listed below.

.. table:: Model sizes

   ==============  =====  ===============================================
   Constant        Value  Stands for
   ==============  =====  ===============================================
   WINDOW          2      the host window of 32 requests
   SEQ_RANGE       4      sequence numbers modulo 2^32
   OPERATIONS      3      host requests after the first CONNECT
   SESSIONS        2      any number of reconnects
   RX_HALVES       4      the 16 KB receive buffer, two frames
   TX_DEPTH        2      responses on the wire and in the transmit FIFO
   ==============  =====  ===============================================

The checks are listed below. A message that no rule expects stops the run as
an error.

.. table:: Checks

   =================================================================  ==========
   Check                                                              Kind
   =================================================================  ==========
   write performed twice                                              assertion
   writes performed out of sequence order                             assertion
   read returned data older than an acknowledged write                assertion
   host took an acknowledgement for a request the board did not       assertion
   perform (also for CONNECT)
   engine read a partial frame, or a half frame never written         assertion
   response does not match the request at its sequence number         error
   acknowledgement beyond the requests sent                           error
   host can always finish (every state can reach the end of the       liveness
   host's requests)
   =================================================================  ==========

Eight cover statements make the run fail if a scenario is never reached. All
of them were hit in the final run, for example a partial frame dropped behind a
committed frame (1,706,454 times) and a duplicate CONNECT answered and not
performed (384,238 times).

2 Runs
======

Every run used rumur v2025.02.02-1 with deadlock detection off (the liveness
property takes its place) and the verifier built with cc -O2 -mcx16. The runs
that decided something are listed below. Runs 1, 2 and 2a used copies of the
final model edited back to the rules as first written (their outputs are in
build/model_check/history) and ran on one thread. The others ran on two.

.. table:: Runs

   ===  =============================================================  ==========  ======  ==============================================
   Run  Rules                                                          States      Time    Result
   ===  =============================================================  ==========  ======  ==============================================
   1    interface 8.2 as written                                       1,340       0 s     acknowledgement beyond the requests sent
   2    host ignores status 2, any CONNECT reopens the session         37,425      1 s     acknowledgement beyond the requests sent
   2a   run 2 with the acknowledgement check relaxed                   40,530      0 s     write performed twice
   3    both fixes, first model shape                                  >24.28 M    300 s   undecided, liveness unfinished at the limit
   4    first session starts at sequence 0                             9,814,601   171 s   No error found
   5    register value dropped                                         9,358,637   154 s   No error found
   6    request frames go straight into the receiver (final)           2,689,304   41 s    No error found
   ===  =============================================================  ==========  ======  ==============================================

Run 3 was stopped by the time limit and counts as a failure. Runs 4 and 5 cut
the model down without losing behaviour. Sequence numbers are only compared by
distance, so the first session can start at 0 and the second still starts
anywhere, and the register value was never read. Run 6 removed the separate
request wire, which queued frames ahead of the receive FIFO. At most three
request frames are now in flight instead of four (one arriving, two
committed), and a frame sent while another is arriving is lost.

3 Counterexamples
=================

3.1 Acknowledgement in a status 2 answer
----------------------------------------

The board answers a request of another session with status 2 and fills the
acknowledgement field from its own counter. In run 1 the first CONNECT failed
its FCS check, the host reconnected with session 2 from sequence 1, and that
CONNECT was lost too. The next request, a memory write of session 2, reached
the board with no session open::

   tx[0].status:WRONG_SESSION
   tx[0].seq:2
   tx[0].ack:0
   acknowledgement beyond the requests sent

The host took the acknowledgement as cumulative for its own session. Here the
value fell outside the window and the host stopped. A value inside the window
would have acknowledged a CONNECT that the board never performed. The host now
ignores every response of another session and every status 2 response, and it
keeps retransmitting the CONNECT.

3.2 Duplicate CONNECT
---------------------

Interface 8.2 lets a CONNECT with any session number make it current and set
the expected number. In run 2 a retransmitted CONNECT reached the board after
the request behind it had been performed, and the expected number went back.
With the acknowledgement check relaxed (run 2a), the host sent a register write
behind its CONNECT, retransmitted both, and the board performed the write a
second time. The expected number in the trace goes 1, 2, back to 1, then 2::

   Rule "engine takes a frame" fired.
   board_expected:2
   performed[1]:true
   Rule "host retransmits", index: 1 fired.
   Rule "receiver commits a frame" fired.
   Rule "engine takes a frame" fired.
   board_expected:1
   Rule "engine takes a frame" fired.
   Assertion failed: host_link_connect_relaxed.m:358.3-54: write performed twice

The board now answers a CONNECT of the current session with the current
acknowledgement and does not perform it again. A host that reconnects must
therefore use a session number other than the current one.

4 Seeded faults
===============

make model builds two copies of the model with one line changed and expects
each to fail at the named check. Both were caught. The state counts are from
one run and change from run to run, because the two threads reach the first
error in a different order.

.. table:: Seeded faults

   ================  ====================================  ======  =============================
   Fault             Change                                States  Caught by
   ================  ====================================  ======  =============================
   host_link_replay  a retransmitted request is performed  2,494   write performed twice
                     instead of replayed
   host_link_commit  a dropped partial frame clears the    554     engine read a half frame that
                     committed and write pointers                  was never written
   ================  ====================================  ======  =============================

5 Not checked
=============

The model leaves out register reads, trace reads, requests of a bad form
(status 1), writes of more than one burst, frame reordering on the link, a
third session and session number wrap. Retransmission timing is free, so no
timeout value is checked. The engine is modelled as finishing each request,
including write_done of a memory write, before it takes the next frame. The
liveness property shows that the end can always be reached, not that it is
reached under every schedule of losses.

6 Directed testbench cases
==========================

Each counterexample becomes a testbench case, listed below.

.. table:: Directed cases

   ========================  ==================================================================
   Case                      Steps and expected outcome
   ========================  ==================================================================
   link_wrong_session_ack    Open session A. Reconnect as session B and drop the CONNECT frame.
                             Send a memory write of session B. The board answers status 2. The
                             host library must not count the write or the CONNECT as
                             acknowledged. After the CONNECT is sent again, the write is
                             performed exactly once.
   link_duplicate_connect    Send CONNECT, then two memory writes to one address (X, then Y)
                             without waiting. Drop the responses. Send the CONNECT and the
                             first write again. The CONNECT answer carries the acknowledgement
                             after both writes, and the address still holds Y.
   ========================  ==================================================================
