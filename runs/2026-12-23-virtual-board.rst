.. ============================================================================
.. 2026-12-23-virtual-board.rst  Host library on the virtual board
.. ============================================================================

==============================================
Run Record: Host Library on the Virtual Board
==============================================

1 Summary
=========

The host library's raw-socket transport ran for the first time on a kernel
socket, against the Verilator build of the whole top level bridged to a veth
pair in a user and network namespace (host guide, section 7). The first
session found one fault in the library. Taking the host's own end down made
Linux report ENETDOWN on the bound packet socket, and the transport passed the
OSError up through the client, so the session stopped in the middle of a poll.
abb547a takes that error as a lost frame, and the session now rides through
the down and up by retrying and opens a new session afterwards. Everything
else passed on the first run: three jobs against the model, the trace, the
cable pull on the bridge's side and the three dropped frames. One check of the
session itself was wrong at first. It counted the host's frames lost in the
cable pull at the bridge, where none can arrive while the bridge's end is
down, and now reads the transmit drops of the host's end.
make vboard-short takes 43 s from a clean build folder and make vboard 83 s,
both at fb9212d with the RTL of the working tree.

2 Finding and fix
=================

While an interface is down every send on a packet socket bound to it fails
with ENETDOWN. The down event also leaves ENETDOWN pending on the socket,
which makes select() report it readable and is returned once by the next
receive or send, also after the interface is up again. This was read from the
kernel in a namespace before the session was written:

.. code-block:: text

   send down -> err [Errno 100] Network is down
   select -> True
   recv nb -> err [Errno 100] Network is down
   select2 -> False
   send up -> 60

The client expects the transport to return a frame or None, so the error left
the client from the first send after the end went down. The session as
committed here, run with the library of 3c5a31d, passed every step up to the
cable pull and then failed in RawSocketTransport.send:

.. code-block:: text

   vboard: cable pull and reconnect: ok, 7.3 s, 1955 us simulated
   vboard: session failed: OSError: [Errno 100] Network is down

The transport now tries a failed send once more, because the error can be the
stale one, and then takes the frame as lost. A receive that meets the pending
error goes on waiting for the rest of its timeout and reads without blocking,
so a readiness that an error gave can never hang it. Both count the error in
RawSocketTransport.network_down. The five tests of
tests/model/test_hostlink_socket.py run the transport on a socket that behaves
as the kernel does above. All five failed with OSError before the fix and pass
after it.

.. table:: Host end down and up, before and after the fix

   ============================================  ==========================  ==============================================
   Case                                          Library of 3c5a31d          Library of abb547a
   ============================================  ==========================  ==============================================
   Session, host end down for 3 s during a poll  OSError, session stopped    poll rode through, 7 errors, 4 retransmissions
   Reconnect after the end came up               not reached                 new session 4, status word found
   tests/model/test_hostlink_socket.py           5 failed                    5 passed
   ============================================  ==========================  ==============================================

Linux also hands a bound packet socket every frame that the socket sends. The
client drops these as frames not addressed to it. All 12 retransmissions of the
short session are accounted for by the three dropped frames and the two cuts,
so the echoes cause none, and the transport was left to pass them.

3 Figures
=========

The sessions ran on an otherwise idle machine. The simulation ran at 250 to
280 us of simulated time per second. A register read took 10 ms of wall time
and a read of 1,472 bytes 66 ms, against the session's timeout of 1.0 s with
8 retries.

.. table:: Sessions at fb9212d

   ====================================  =================  ==================
   Figure                                make vboard-short  make vboard
   ====================================  =================  ==================
   Verilator build                       22 s               23 s
   Session, wall                         17.4 s             58.9 s
   Session, simulated                    4,691 us           15,466 us
   Target from a clean folder            43 s               83 s
   Frames to the board                   130                1,081
   Frames to the host                    128                772
   Retransmissions                       12                 332
   ENETDOWN errors ridden through        7                  7
   Host frames lost in the cable pull    6                  6
   Random losses, to board and to host   none               15 and 2
   ====================================  =================  ==================

The three jobs of the short session gave 22 rows out of 301 for the filter,
multiply and sum job, 300 rows in 16 groups with minimum and maximum, and 22
matches among 61 strings, every byte equal to the model. The trace held 88
entries (3 dispatches, 3 job ends, 82 memory replies) and decoded without
error. The full session's 332 retransmissions come mostly from the random
loss, where each of the 17 lost frames made the client go back over the rest
of its window of 32.

The acknowledgement of the TILE_RESET write was dropped at 171 us and the
write retransmitted at 472 us. CYCLE_COUNT read 15,560 at 484 us, where a
reset performed at the retransmission could have counted at most 600. The
first frame of a column load was dropped, and HOST_BURSTS rose by 282, the
bursts written, after 1 retransmission. In the full session the same loss
cost 9 retransmissions for 2,376 bursts, and the 256 KB written under random
loss rose HOST_BURSTS by exactly 8,192.

.. code-block:: text

   vboard: tile reset, acknowledgement lost: ok, 1.1 s, 320 us simulated
   vboard: cable pull and reconnect: ok, 7.3 s, 2014 us simulated
   vboard: host end down, up and reconnect: ok, 5.3 s, 1437 us simulated
   vboard: 130 frames to the board, 128 to the host, 12 retransmissions, 17 s

4 Checks seen to fail
=====================

make vboard-failures made each setup step fail once and passed only on each
step's own message:

.. code-block:: text

   vboard: cannot create a user and network namespace (unshare -rn): unshare: unshare failed: No space left on device
   vboard: cannot create the veth pair va-name-too-long-for-linux and vb: Error: Attribute failed policy validation.
   vboard: cannot open a packet socket on va: PermissionError: [Errno 1] Operation not permitted
   vboard: MTU of vb is 1400, below the largest payload of 1492 bytes

Three faults were planted in copies of the session files, not committed, and
each failed the short session. A bridge that did not pad short frames left the
30-byte request unanswered, because the board's MAC drops a frame under 64
bytes. A second TILE_RESET written by the session after the retransmission
gave CYCLE_COUNT 410 against a bound of 1,050. An example added to the host
guide and never called failed the run with its name.

5 Not run
=========

The pending ENETDOWN reported after the interface is up does not arise in the
session, because the client's receive takes it while the end is still down.
Only the tests of tests/model/test_hostlink_socket.py cover that case. The
top-level testbench was not run after the PHY model gained send_with_fcs and
take_with_fcs, whose defaults leave the model as it was. The session was not
run in CI, nor in a container that refuses unprivileged user namespaces, where
it fails with the first message above. No network card, PHY or cable took
part, so their timing, their own losses and a real cable pull are not covered.
