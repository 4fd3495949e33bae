.. ============================================================================
.. host_guide.rst  Driving the prototype from a host
.. ============================================================================

=========================================
Query Operator Tile Prototype: Host Guide
=========================================

1 Design
========

The host reaches the prototype over gigabit Ethernet with raw frames of
EtherType 0x88B5. Each frame carries one request or one response of the host
link (Interface, section 8). The host library ``starboard.hostlink`` holds the
client, which keeps up to 32 requests in flight and retransmits on a timeout,
and the raw-socket transport, which sends and receives the frames on a Linux
interface. The rest of the ``starboard`` package builds argument blocks and
descriptors, runs the bit-exact model of a job and decodes trace entries.

The table below lists the parts a driver uses.

.. table:: Library parts

   ===============================  ======================================================================
   Name                             Use
   ===============================  ======================================================================
   ``hostlink.RawSocketTransport``  frames on one interface, the FCS left to the network card
   ``hostlink.Client``              sessions, windowed requests, retransmission, memory, registers, trace
   ``jobs.build_argument_block``    argument block of one to four stages (Interface, section 2.4)
   ``jobs.build_descriptor``        32-byte queue slot (Interface, section 2.2)
   ``model.run_job``                status word and result bytes the tile must write
   ``trace.decode_all``             named records of 72-bit trace entries (Interface, section 6)
   ===============================  ======================================================================

Every example below is read from this file and run by the virtual board's
session script (section 7), which fails when one of them is never called.

2 Connecting
============

The host needs one Ethernet interface on the link to the board, with an MTU of
at least 1,492 bytes, the largest payload (a READ_MEMORY or READ_TRACE response
of 1,472 data bytes and a 20-byte header). A packet socket needs CAP_NET_RAW,
which a driver gets by running as root, by a file capability on its
interpreter, or inside a user and network namespace as the virtual board does.

The link parameters are listed below.

.. table:: Link parameters

   ========================  ===================  ===============================================
   Parameter                 Value                Note
   ========================  ===================  ===============================================
   EtherType                 0x88B5
   Board address             02:53:42:00:00:01    fixed in the shell
   Host address              the interface's own  responses go to the request's source
   Window                    32 requests
   Timeout, board            0.05 s               ``Client`` default
   Retries, board            10                   ``Client`` default
   Timeout, virtual board    1.0 s                14 times the round trip of the largest read
   Retries, virtual board    8
   ========================  ===================  ===============================================

The timeout is the wait for any progress, so it must cover one round trip of
the largest response. A connection is opened and checked as follows.

.. code-block:: python

   import struct
   import time

   from starboard import hostlink, registers as reg, trace
   from starboard.jobs import build_argument_block, build_descriptor
   from starboard.model import StatusWord, run_job

   BURST = 32


   def open_board(interface, timeout=0.05, retries=10):
       transport = hostlink.RawSocketTransport(interface)
       client = hostlink.Client(transport, timeout=timeout, retries=retries)
       client.connect()
       identity = client.read_register(reg.ID)
       if identity != reg.ID_VALUE:
           raise hostlink.LinkError(f"ID reads {identity:#x} on {interface}")
       return client

A connection does not reset the tile. A driver that starts afresh resets it,
which disables every queue and sets HOLD, and then enables the queues it uses.

.. code-block:: python

   def reset_tile(client, poll_interval=256):
       client.write_register(reg.TILE_RESET, 1)
       while client.read_register(reg.SHELL_STATUS) & 0b1100:
           pass
       client.write_register(reg.POLL_INTERVAL, poll_interval)


   class Ring:
       def __init__(self, queue, base, size_log2, head=0, sequence=1):
           self.queue = queue
           self.base = base
           self.size_log2 = size_log2
           self.head = head
           self.sequence = sequence


   def start_queue(client, ring):
       client.write_registers(reg.queue_register(ring.queue, reg.QUEUE_BASE),
                              [ring.base, ring.size_log2, ring.head, ring.sequence, 1])
       if client.read_register(reg.queue_register(ring.queue, reg.QUEUE_ENABLE)) != 1:
           raise hostlink.LinkError(f"queue {ring.queue} did not enable")

3 Jobs
======

3.1 Loading and posting
-----------------------

A job's columns, pattern blocks and argument block are written first and its
descriptor last, so the tile never fetches a job whose inputs are incomplete.
The host keeps a mirror of every byte it writes (a ``starboard.Memory``), so
that the model can run the job as it is posted. The model writes the job's
results and status word into the mirror.

.. code-block:: python

   def write_area(client, mirror, address, data):
       data = bytes(data) + bytes(-len(data) % BURST)
       client.write_memory(address, data)
       mirror.write(address, data)


   def load_job(client, mirror, argument, stages, columns, rows=0, output=0, result=0,
                patterns=()):
       for column in columns:
           write_area(client, mirror, column.address, column.to_bytes())
       for address, block in patterns:
           write_area(client, mirror, address, block)
       block = build_argument_block(stages, row_count=rows, columns=columns,
                                    output_address=output, result_address=result)
       write_area(client, mirror, argument, block)


   def post_job(client, mirror, ring, opcode, argument, status, tag):
       write_area(client, mirror, status, bytes(BURST))
       descriptor = build_descriptor(ring.sequence, opcode, argument, status, tag)
       write_area(client, mirror, ring.base + BURST * ring.head, descriptor)
       ring.head = (ring.head + 1) % (1 << ring.size_log2)
       ring.sequence = (ring.sequence + 1) & 0xFFFFFFFF
       return run_job(mirror, descriptor, ring.queue)

Jobs posted while HOLD is set start together, in a fixed order, when HOLD is
cleared (``client.write_register(reg.TILE_CONTROL, 0)``).

3.2 Polling
-----------

A job is done when bit 0 of its status word is set. The status word is written
after every result of the job, so a host that sees the done bit also reads
every result.

.. code-block:: python

   def wait_status(client, address, seconds=1.0):
       deadline = time.monotonic() + seconds
       while True:
           data = client.read_memory(address, BURST)
           if data[0] & 1:
               return StatusWord.from_bytes(data)
           if time.monotonic() > deadline:
               raise TimeoutError(f"no status word at {address:#x} after {seconds} s")

4 Results
=========

An output column holds rows-out values. An aggregation result block holds one
entry per group, or a single burst for an ungrouped job (Interface, section
3.4). The functions below read both, and compare a finished job with the
model, leaving out the tile-cycle count, which the model cannot predict.

.. code-block:: python

   def read_column(client, address, rows):
       data = client.read_memory(address, 4 * rows + (-4 * rows) % BURST)
       return list(struct.unpack_from(f"<{rows}i", data))


   def read_aggregate(client, address, groups=0, extremes=False):
       if not groups:
           count, _, low, high, average, _, minimum, maximum = struct.unpack(
               "<IIIiiIii", client.read_memory(address, BURST))
           return [(count, high << 32 | low, average, minimum, maximum)]
       size = BURST if extremes else 16
       data = client.read_memory(address, size * groups + (-size * groups) % BURST)
       entries = []
       for group in range(groups):
           count, low, high, average = struct.unpack_from("<Iiii", data, size * group)
           minimum, maximum = struct.unpack_from("<ii", data, size * group + 24) \
               if extremes else (0, 0)
           entries.append((count, high << 32 | low & 0xFFFFFFFF, average, minimum, maximum))
       return entries


   def check_job(client, mirror, outcome, status):
       differences = status.differences(outcome.status)
       if differences:
           raise AssertionError(f"status {status} differs from the model in {differences}")
       for address, length in outcome.writes[:-1]:
           first = address - address % BURST
           count = address + length - first
           data = client.read_memory(first, count + (-count) % BURST)
           if data[address - first:address - first + length] != mirror.read(address, length):
               raise AssertionError(f"{length} bytes at {address:#x} differ from the model")

The sum of an ungrouped job is 64 bits wide and that of a group 48 bits, sign
extended. Minimum and maximum read 0 unless the job requested them.

5 Trace
=======

The trace is armed by a write to TRACE_CONTROL and starts at the next dispatch
that matches its trigger. Its stamps count enabled tile cycles from that
dispatch, so two runs of one job mix give identical traces whatever the host
link does. The bits used here are listed below (Interface, section 7.2).

.. table:: TRACE_CONTROL bits used by the examples

   =====  ===================  ==============================================
   Bit    Name                 Effect
   =====  ===================  ==============================================
   0      armed                clears TRACE_COUNT and arms the trace
   1      stop                 stops capture, entries below TRACE_COUNT stay
   4      dispatch events      dispatch and job end of every job
   6      memory replies       first beat of every read return
   7      traced job only      replies to the traced job's channels only
   12     trigger on job tag   start at the dispatch of the job tag in 31:16
   =====  ===================  ==============================================

.. code-block:: python

   ARM, STOP, DISPATCH_EVENTS, REPLY_EVENTS = 1 << 0, 1 << 1, 1 << 4, 1 << 6
   TRACED_JOB_ONLY, TRIGGER_ON_TAG = 1 << 7, 1 << 12


   def arm_trace(client, tag):
       client.write_register(reg.TRACE_CONTROL, ARM | DISPATCH_EVENTS | REPLY_EVENTS
                             | TRACED_JOB_ONLY | TRIGGER_ON_TAG | tag << 16)


   def read_trace(client):
       client.write_register(reg.TRACE_CONTROL, STOP)
       status = client.read_register(reg.TRACE_STATUS)
       count = status >> 16 & 0x1FFF
       return status, trace.decode_all(client.read_trace(0, count) if count else [])

The first record is the triggering dispatch at cycle 0. Records are
``trace.Dispatch``, ``trace.JobEnd``, ``trace.Handshakes``,
``trace.MemoryReply`` and ``trace.Overflow`` named tuples.

6 Link loss and reconnect
=========================

When the link drops, the tile and the memory run on, running jobs finish and
their status words reach memory. Frames in flight are lost. A pulled cable
leaves the host's interface up without a carrier, so its frames are lost
without an error. An interface that goes down makes Linux report ENETDOWN on
the bound socket, on every send while it is down and once more on the next
receive or send. The transport counts these errors in
``RawSocketTransport.network_down`` and handles them as lost frames, so the
client retries as it does for any loss.

When the retries run out the client raises ``hostlink.LinkTimeout``. The host
then opens a new session, never resends the requests that were not
acknowledged, because a write among them may have been performed, and reads
back what it needs, such as the status words of the jobs it posted. The tile
is not reset and the image is not reloaded.

.. code-block:: python

   def reconnect(client, attempts=10):
       for attempt in range(attempts):
           try:
               return client.reconnect()
           except hostlink.LinkTimeout:
               if attempt == attempts - 1:
                   raise


   def wait_status_across_loss(client, address, seconds):
       try:
           return wait_status(client, address, seconds)
       except hostlink.LinkTimeout:
           reconnect(client)
           return wait_status(client, address, seconds)

A descriptor whose write was not acknowledged may or may not have been
performed. The host reads the slot and the queue's HEAD and SEQ registers
before it posts the job again.

7 Virtual board
===============

The virtual board is the Verilator build of the whole top level, the same as
the top-level testbench, run as a board on a veth pair. A bridge in the
testbench moves frames between the RGMII PHY model and the board's end of the
pair, and the host library runs unchanged in a second process on the other end.
Both ends live in an unprivileged user and network namespace (``unshare -rn``),
which gives the processes CAP_NET_RAW on the pair alone.

On the way into the design the bridge pads a short frame to 60 bytes and
appends the FCS, as a network card does. On the way out it checks the FCS and
strips it. Both ends bind EtherType 0x88B5 and have an MTU of 1,500 bytes, and
IPv6 is switched off on them. The simulation runs at 250 to 280 us of
simulated time per second, about 4,000 times slower than the board. A register
read takes 11 ms and the largest read 70 ms, which sets the virtual board's
timeout and retries (section 2).

The make targets are listed below. Both build the simulation into their own
folder under build/vboard and write their figures to short.json or full.json
there.

.. table:: Virtual board targets

   ========================  ==========================================================================
   Target                    Session
   ========================  ==========================================================================
   ``make vboard-short``     small jobs, every check once, and the forced failures (CI, about 1 minute)
   ``make vboard``           ten times the rows, and 256 KB written and read back under 2% random loss
                             each way (about 2 minutes)
   ``make vboard-failures``  the namespace, the veth pair, a packet socket and the MTU, each made to
                             fail once, which must fail the run with its message
   ========================  ==========================================================================

The session script (tb/vboard/vboard_session.py) connects, sends one request
without padding, resets the tile, loads and posts a filter, multiply and sum
job, a grouped minimum and maximum job and a regular-expression job, polls
their status words, checks every result against the model, and arms, reads
and decodes the trace. It then cuts the link twice while a job runs. The first
cut is a cable pull on the bridge's side, which stops RXC at the PHY model and
takes the bridge's end of the pair down, so the host's end loses its carrier.
The second takes the host's own end down and up. After each cut the session
opens a new session without a tile reset and finds the job's status word in
memory, where the bridge has already seen it through the SDRAM model while the
link was down.

The bridge drops three chosen frames on the way: the acknowledgement of the
TILE_RESET write, the first frame of a column load and the response to a
status read. A second TILE_RESET would restart CYCLE_COUNT, and a second
memory write would count again in HOST_BURSTS, so the session shows from both
registers that each write was performed once.

A run fails with a plain message when the namespace, the veth pair, a packet
socket or an MTU of at least 1,492 bytes cannot be had. The virtual board has
no network card, PHY or cable, so their timing and faults are not covered.
