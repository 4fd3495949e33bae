.. ============================================================================
.. interface.rst  Host-visible formats, registers and ordering rules
.. ============================================================================

==========================================
Query Operator Tile Prototype: Interface
==========================================

1 Overview
==========

The host sees the prototype through two things: the 64 MB SDRAM, which holds the
job queues, argument blocks, columns, results and status words, and a register
space. Both are reached over the host link (raw Ethernet, section 8). The UART
console reaches the registers alone (section 9).

All multi-byte values in memory, in registers and in host link frames are
little-endian. Memory addresses are byte addresses below 2^26. A "burst" is 32
bytes at a 32-byte aligned address. A "word" in memory is 32 bits.

2 Jobs
======

2.1 Queues
----------

The tile polls five ring queues in SDRAM, one per operator kind. Each queue is a
ring of 2^n descriptor slots of 32 bytes. The queue number decides which opcode
it accepts.

.. table:: Queues and opcodes

   =====  ==================  ======
   Queue  Kind                Opcode
   =====  ==================  ======
   0      selection           1
   1      multiply-add        2
   2      aggregation         3
   3      regular expression  4
   4      pipeline            5
   =====  ==================  ======

The queue registers (section 7.3) hold the ring base, its size, the head slot
index and the expected sequence number. A slot is posted when its sequence word
equals the queue's expected sequence number. The tile never writes a queue slot.

2.2 Descriptor
--------------

A descriptor fills one slot. The host writes it with a single 32-byte aligned
memory write, which the tile sees whole. A host that writes the slot in pieces
must write the sequence word last, in a later request.

.. table:: Descriptor

   ====  =====  =====================================================================
   Word  Bits   Field
   ====  =====  =====================================================================
   0     31:0   sequence number, equal to the queue's expected number
   1     7:0    opcode (table above)
   1     31:16  job tag, copied into the status word and matched by the trace trigger
   2     31:0   argument block address (32-byte aligned)
   3     31:0   status word address (32-byte aligned)
   4-7          reserved, written 0
   ====  =====  =====================================================================

2.3 Polling and dispatch
------------------------

The dispatcher starts a poll round every POLL_INTERVAL enabled tile cycles. A
round that falls due before the last reply of the round before has arrived
starts in the enabled cycle after that reply. A round reads the head slot of each enabled queue that has no fetched job waiting,
in queue order 0 to 4. When the slot's sequence word equals the expected number,
the job is fetched, HEAD advances by one modulo the ring size and SEQ by one
modulo 2^32. Otherwise the slot is left alone and polled again in the next
round.

Fetched jobs wait in fetch order, at most one per queue. Only the oldest waiting
job may be placed. While it cannot be placed, no later job is placed, so every
engine, channel and pipe that is freed is held for it. A job that cannot be
placed even with the whole tile idle ends with NO_PLACEMENT.

Setting HOLD in TILE_CONTROL stops polling and placement. Poll reads already
issued when HOLD is set are discarded: their slots are neither fetched nor
advanced. Clearing HOLD restarts the poll timer, so that the first round starts
in the enabled cycle after the one in which HOLD is seen cleared, with queue 0.
Jobs posted while HOLD is set are therefore fetched and placed in a fixed order
and on fixed cycles relative to the release.

After a tile reset every queue is disabled and every queue register reads 0.
Jobs of one queue can end out of order, so the host sets HEAD to its next free
slot and SEQ to a number it has not used before, and posts again, in order, only
the jobs that have no status word. A slot may be written again only after the
job in it has its status word.
A write of 1 to ENABLE takes effect only when BASE, SIZE, HEAD and SEQ have each
been written since the reset; otherwise it is ignored and ENABLE reads 0. So a
queue is never polled from its reset values, and a job that ran before the reset
is not run again.

2.4 Argument block
------------------

The argument block describes a job as a pipeline of one to four stages. Jobs on
queues 0 to 3 have exactly one stage of the queue's kind. The block is a header
burst followed by one burst per stage.

.. table:: Argument block header (burst 0)

   ====  ====  ==================================================================
   Word  Bits  Field
   ====  ====  ==================================================================
   0     2:0   stage count, 1 to 4
   1     31:0  output column address, used when the last stage is not aggregation
   2     31:0  result block address, used when the last stage is aggregation
   3     31:0  row count R of every input column that is not a string column
   4-7   31:0  address of column 0 to 3
   ====  ====  ==================================================================

.. table:: Stage burst (burst 1 + stage number)

   ====  =====  =============================================================================
   Word  Bits   Field
   ====  =====  =============================================================================
   0     3:0    engine kind: 1 selection, 2 multiply-add, 3 aggregation, 4 regular expression
   0     11:8   source of port 0
   0     15:12  source of port 1
   1-7          engine configuration (section 3)
   ====  =====  =============================================================================

A source code is 0 for none, 1 to 4 for column 0 to 3, and 8 to 11 for the output
of stage 0 to 3. A stage may only take the output of an earlier stage. Port 0 of
every stage must be connected. The output of every stage except the last must be
taken by exactly one later stage. Aggregation may only be the last stage. A
regular-expression stage takes a column, never a stage output, on port 0 and
nothing on port 1.

Every job that follows these rules places on an idle tile, whichever ports its
stage outputs and columns are given to, joins of two stage outputs included.
The tile may run a stage with its two operands exchanged internally, which
changes neither its results nor its status word.

Columns are dense arrays of 32-bit values, R values long and 32-byte aligned.
A string column is a byte area holding NUL-terminated strings back to back; its
length in bytes is given in the regular-expression stage. The output column
receives the valid rows of the last stage's output, packed, so it holds exactly
rows-out values.

2.5 Status word
---------------

When a job ends, the tile writes its status word as one burst. The status word
is written only after every result write of the job has been issued to memory,
and memory performs the tile's writes in order, so a host that sees the done bit
also sees every result.

.. table:: Status word

   ====  ====  ==============================================================
   Word  Bits  Field
   ====  ====  ==============================================================
   0     0     done, always 1
   0     15:8  error code (table below), 0 on success
   1     31:0  sequence number of the descriptor
   2     31:0  rows in
   3     31:0  rows out
   4     31:0  tile cycles, enabled cycles from placement to the status word
   5     15:0  job tag
   6-7         0
   ====  ====  ==============================================================

Rows in is R, or for a job whose first stage is a regular expression, the number
of strings in its string column. Rows out is the number of rows written to the
output column, or the count of an aggregation. Both are 0 when the error code is
not 0. Tile cycles counts from the enabled cycle in which the placement is
recorded to the one in which the dispatcher forms the status word, so the wait
of the status write for the memory port is not in it. It depends only on the
job and the tile's state when it is placed, never on refresh or host traffic.

2.6 Error codes
---------------

The table below lists every error code. Codes 1 to 4 and 7 are found while the
arguments are loaded, before any unit runs. Codes 5, 6 and 8 are found while the
job runs. The job is then drained: its channels stop reading, outstanding reads
return and are discarded, a started write burst is completed, and its pipes,
crossbar stages and engines are emptied before the status word is written and
its units are freed. Result and output writes issued before the error stay in
memory.

.. table:: Error codes

   ====  =================  =============================================================================================
   Code  Name               Raised when
   ====  =================  =============================================================================================
   0     OK                 the job completed
   1     BAD_OPCODE         the opcode is not the queue's, or is not 1 to 5
   2     BAD_ARGUMENT       a field of the argument block breaks a rule of 2.4 or 3, or an address is not 32-byte aligned
   3     ADDRESS_RANGE      an argument block, column, output, result or pattern area reaches beyond 2^26
   4     PATTERN_TOO_LARGE  the pattern block holds more than 32 positions
   5     GROUP_RANGE        a valid group id is not below the group count
   6     OVERFLOW           a grouped sum leaves the signed 48-bit range
   7     NO_PLACEMENT       the job cannot be placed on an idle tile
   8     STREAM_MISMATCH    two streams joined at an engine end on different words
   ====  =================  =============================================================================================

A descriptor whose status address is not 32-byte aligned or reaches beyond 2^26
is dropped without a status write and counted in STATUS_LOST.

When a job breaks several rules, the first check in this order gives the code:
the opcode; the argument block address (alignment, then range); the stage count
(0, more than 4, or not 1 on queues 0 to 3 is BAD_ARGUMENT) and the range of the
stage bursts; every field rule; every area's alignment and range; the pattern
blocks (PATTERN_TOO_LARGE); placement. An area is out of range when its address
plus its size exceeds 2^26. The output area counts as 4 x R bytes, or 4 x the
string area length when the job starts with a matcher. Only the areas a job uses
are checked, and only the fields marked "must be 0" must be 0.

After a run-time error no aggregation result is written, and the output column
holds an unspecified prefix of the rows sent before the error. Within one word a
STREAM_MISMATCH wins over a row error. Within one row the group check comes
before the overflow check, and a valid group slot is checked even when its value
slot is invalid.

3 Engines
=========

3.1 Streams
-----------

Every stream word holds two 32-bit rows (slot 0 is the lower row), a valid bit
per slot and a last flag on the final word. A column of R rows becomes ceil(R/2)
words, with slot 1 of the last word invalid when R is odd, and one word with both
slots invalid when R is 0. A column of R = 0 rows, and a string area of
length 0, is read as one burst at its address. Selection, multiply-add and aggregation consume and
emit one word per input word, so streams joined at an engine stay aligned by row.
An invalid slot is skipped by every later engine. Its data is unspecified.

3.2 Selection
-------------

Each slot is tested by two predicates, combined by AND or OR. A predicate
compares port 0 (A) or port 1 (B) with its constants.

.. table:: Selection configuration

   ====  =====  ===============================
   Word  Bits   Field
   ====  =====  ===============================
   1     3:0    predicate 1 operator
   1     4      predicate 1 operand, 0 A, 1 B
   1     11:8   predicate 2 operator
   1     12     predicate 2 operand
   1     16     combine, 0 AND, 1 OR
   1     17     1 signed comparison, 0 unsigned
   1     21:20  output: 0 A, 1 B, 2 row index
   2, 3         predicate 1 constants K1 and H1
   4, 5         predicate 2 constants K2 and H2
   ====  =====  ===============================

.. table:: Predicate operators

   ========  =====  ===========
   Operator  Name   True when
   ========  =====  ===========
   0         TRUE   always
   1         LT     v < K
   2         LE     v <= K
   3         GT     v > K
   4         GE     v >= K
   5         EQ     v = K
   6         NE     v != K
   7         RANGE  K <= v <= H
   ========  =====  ===========

Operators 8 to 15, an operand B or output B without a port 1 source, and output
code 3 are BAD_ARGUMENT. The output slot is valid when the A slot is valid, the
B slot is valid (when port 1 is connected) and the combined predicate is true.
The B valid bits thus act as an incoming mask. The row index output is
2 x word number + slot, counted from 0 at the first word of the stream.

3.3 Multiply-add
----------------

For every slot the engine computes r = (a x X + b x Y + c) >> s with a, b, c, X
and Y signed 32-bit values, the products and sum in a 66-bit signed
intermediate, an arithmetic right shift (rounding toward minus infinity) and
saturation to the signed 32-bit range. Y is port 1, or 0 when port 1 is not
connected. The output slot is valid when both input slots are valid.

.. table:: Multiply-add configuration

   ====  ====  ================================
   Word  Bits  Field
   ====  ====  ================================
   1     31:0  a
   2     31:0  b
   3     31:0  c, sign-extended
   4     5:0   s, 0 to 63 (bits 31:6 must be 0)
   ====  ====  ================================

With a = b = X = Y = -2^31 and c = s = 0 the sum is 2^63 and the result
saturates to 2^31 - 1.

3.4 Aggregation
---------------

Aggregation computes the count, sum and average of the valid values on port 0,
over all rows or per group, and on request their minimum and maximum. With a
group count of 0 the job is ungrouped and the sum is held in 64 bits, which no
column of fewer than 2^32 rows can overflow. An ungrouped job with port 1
connected uses its valid bits as a row mask. With a group count G of 1 to 512,
port 1 carries the group id of each row and must be connected. A row counts
when both its value and group slots are valid. A valid group id of G or more
ends the job with GROUP_RANGE. Each group's sum is held in 48 bits, and a sum
that leaves the signed 48-bit range after any addition ends the job with
OVERFLOW. The average is the sum divided by the count, truncated toward zero,
and 0 for a count of 0.

.. table:: Aggregation configuration

   ====  =====  =========================================================
   Word  Bits   Field
   ====  =====  =========================================================
   1     9:0    group count G, 0 to 512 (bits 31:10 must be 0)
   2     0      1 adds the minimum and maximum to the result
   2     1      order of the minimum and maximum, 0 signed, 1 unsigned
   2     31:2   reserved, 0
   3-7          reserved, 0
   ====  =====  =========================================================

The minimum and maximum are taken over the rows that count, in signed or
unsigned 32-bit order. For a group, or an ungrouped job, in which no row
counts, both are 0. They change neither the count, sum and average nor the
error rules above, and an ungrouped job still never overflows. Word 2 bit 1 has
no effect unless bit 0 is set.

The ungrouped result block is one burst: count in word 0, 0 in word 1, the sum in
words 2 and 3 (low word first), the average in word 4, 0 in word 5, and the
minimum and maximum in words 6 and 7, which are 0 when they are not requested.

Without the minimum and maximum the grouped result block holds 16 bytes per
group, group g at offset 16 x g: count, sum bits 31:0, sum bits 47:32
sign-extended to 32 bits, and the average. Exactly 16 x G bytes are written.
With them it holds one burst per group, group g at offset 32 x g: the same four
words, 0 in words 4 and 5, and the minimum and maximum in words 6 and 7.
Exactly 32 x G bytes are written, and the result area checked for
ADDRESS_RANGE is 32 x G bytes.

The minimum and maximum take the engine's one-value path at one row per cycle
(specification section 7.10). An ungrouped job over one column that requests
them runs at half the row rate of one that does not. A grouped job, and an
ungrouped one with a row mask, which both read two columns, run at the same
row rate with or without them, whatever the order of the group ids. A job that does not request them has the
result block and tile cycles that it has on a tile without them.

3.5 Regular expression
----------------------

The matcher scans a string column, one string at a time, and emits one 32-bit
result per string in string order, two per stream word. Bit 31 of a result is the
match flag and bits 23:0 are the end position, the smallest e such that some
substring ending before byte e of the string matches (0 when there is no match).
When the clear option is set, the slot of a string that does not match is made
invalid, so that a following aggregation counts matches.

.. table:: Regular-expression configuration

   ====  ====  ================================================
   Word  Bits  Field
   ====  ====  ================================================
   1     31:0  pattern block address (32-byte aligned)
   2     31:0  string area length in bytes
   3     0     clear the valid bit of strings that do not match
   ====  ====  ================================================

Bytes after the last NUL of the string area are ignored. The number of strings is
the number of NUL bytes in the area.

The pattern language is a subset of the usual syntax: literal bytes, ``.``
(any byte), bracket classes with ranges and negation, the escapes ``\d \w \s \D
\W \S`` and escaped punctuation, grouping with ``( )``, alternation ``|``, the
repeats ``* + ?``, ``^`` as the first character and ``$`` as the last. Every
occurrence of a literal, class or ``.`` is one position; a pattern may hold at
most 32. The compiler in the Python model turns a pattern into the pattern
block below, and rejects any other syntax with an error naming the offending
character.

.. table:: Pattern block (37 bursts, 1,184 bytes)

   ======  ====  =========================================================
   Word    Bits  Field
   ======  ====  =========================================================
   0       7:0   position count P, 0 to 32 (more gives PATTERN_TOO_LARGE)
   0       8     anchored at start (``^``)
   0       9     anchored at end (``$``)
   0       10    nullable, the empty string matches the pattern
   1       31:0  first set, positions that can start a match
   2       31:0  final set, positions that can end a match
   3-7           0
   8-39    31:0  follow set of position 0 to 31
   40-295  31:0  byte class table, the positions that accept byte 0 to 255
   ======  ====  =========================================================

For each string the matcher keeps a set D of live positions, empty at the start.
For byte k (from 0) of the string it computes
D = (union of follow sets of D, plus the first set unless anchored at start and
k > 0) AND class table[byte]. A match ends at e = k + 1 when D meets the final
set. A nullable pattern matches the empty string everywhere, so it matches at
e = 0, or with the end anchor alone at e = string length. With the end anchor only a
match at e = string length counts. The end position is kept modulo 2^24. The
matcher takes one byte per enabled cycle.

The compiler rejects ``^`` or ``$`` next to a top-level ``|``, because the anchor
bits apply to the whole pattern, and rejects a text pattern that is not ASCII.

4 Memory layout rules
=====================

The tile reads and writes SDRAM only at the addresses its jobs name, plus the
queue slots and status words. The host may place anything anywhere, and every
placement gives the same results and tile-cycle counts. The memory controller
hashes row bits into the bank bits (Specification, section 5.1), so large
power-of-two strides do not fall into one bank. Two columns
read in step whose burst addresses fold to one bank cost a precharge and an
activate per burst while they do, which lowers the memory's rate but not the
tile's cycle count. For example, x at 0x400100 and y at 0x5C0120 share a bank
from row 262,144 to row 327,679, where the tile's rate under host traffic falls
from about 185 to 163 MB/s.

5 Ordering where requests meet
==============================

Requests of one requester are performed in the order it issues them: the host
link's in sequence order, the tile's in the order of its memory arbiter, and
each master's register accesses one at a time. The table below gives the
outcome wherever requests of different requesters, or two events of one unit,
can meet on one address or resource. Where it says that the order is free, a
test must accept either outcome.

.. table:: Outcomes of concurrent requests

   ============================================  ============================================================================================
   Case                                          Outcome
   ============================================  ============================================================================================
   Host write and tile read of one burst         The SDRAM performs bursts in the order the memory arbiter accepts them, alternately from the
                                                 two ports or up to 46 host bursts in a row while a host frame waits, and performs each burst
                                                 whole. A tile read accepted after the host write returns the new burst, one accepted before
                                                 it the old burst, never a mix, and the read returns in the same enabled cycle either way.
                                                 When the tile's read is accepted depends on host traffic and refresh, so the tile sees the
                                                 new data for certain only when the host write was acknowledged before the descriptor that
                                                 leads to the read was written. Otherwise the order is free.
   Host write of several bursts and a tile read  The bursts of one WRITE_MEMORY request are performed one at a time in address order, and
                                                 tile bursts can fall between them. A tile read can therefore see some bursts of the request
                                                 new and others old.
   Host read and tile write of one burst         The host reads the old or the new burst whole.
   Host write and tile write of one burst        The burst accepted later is performed later. Bytes that a masked tile write leaves out keep
                                                 their content. The order is free.
   Host write of a queue slot and a poll of it   The poll reads the slot whole, so it sees the old or the new slot when the slot is written
                                                 in one aligned 32-byte write. A fetched job runs from the words of that poll read, and later
                                                 writes to the slot are not seen by it.
   Host write of a job's arguments or columns    As for a host write and a tile read of one burst. A job reads its argument and pattern
                                                 blocks after it is fetched and before it is placed, and its columns while it runs.
   Status word and the job's results             Results are performed first. A host that reads the done bit reads every result.
   Jobs running at once on overlapping areas     Each access is performed in the order of the tile memory arbiter. The interface does not
                                                 define which job's access comes first, so the order is free.
   Tile memory requests in one cycle             The tile memory arbiter grants at most once in four enabled cycles, round robin from the
                                                 requester after the one last granted (channels 0 to 7, dispatcher 8). After a tile reset the
                                                 lowest-numbered requester comes first. The order depends only on the tile's own state.
   Dispatcher's own memory requests              The dispatcher presents its status writes first, then result writes, then the reads of the
                                                 job being started, then poll reads. A request once presented is held until it is granted, so
                                                 a status write can wait behind one result write or read presented before it. After the last
                                                 beat of a result burst, a waiting argument or poll read is presented ahead of the next
                                                 result burst, so every read waits behind at most one result burst. No poll read is presented
                                                 while a job's end is pending or being served, but poll reads go on while results are read
                                                 out.
   Two queues competing for one engine or pipe   The job fetched first is placed first. Jobs fetched in one round are fetched in queue order
                                                 0 to 4. While the oldest fetched job cannot be placed, no later job is placed, and every
                                                 unit freed is held for it.
   Two jobs ending in one cycle                  A placed job takes the lowest free of eight job slots, which it keeps until its status word
                                                 has been written. In every enabled cycle a job whose engine holds an error code is failed,
                                                 and otherwise one whose final unit has finished is finished. Two enabled cycles later it is
                                                 pending. The end sequencer, when idle, takes the lowest pending slot and serves it whole
                                                 before it takes the next: a failed job is drained and gets its status word, a job ending in
                                                 a write channel gets its status word, and a job ending in aggregation is handed to the
                                                 result writer, which frees every unit of the job but its aggregation engine. Jobs that end
                                                 in one cycle, or while another job's end is served, are therefore served in slot order. A
                                                 job that failed its checks before placement is served only when no slot is pending.
                                                 JOBS_DONE and JOBS_FAILED count each status write when the tile memory arbiter grants it,
                                                 and the trace's job end events come in the same order. The tile cycles field of a job that
                                                 waited includes the wait.
   Two aggregation jobs ending in one cycle      Both are handed to the writer, the lower slot first, five enabled cycles apart, and their
                                                 results are read out side by side. The writer takes at most one result word per enabled
                                                 cycle, from the lowest-numbered engine waiting, and sends full bursts one at a time in the
                                                 order in which they became full. Each job's count is written and its slot becomes pending
                                                 again after its own last result word is taken, in the order of the last words. The end
                                                 sequencer serves pending slots lowest first, so two slots pending together get their status
                                                 words in slot order. The status word of each job follows the last beat of its own result
                                                 writes. Every other job's end is served while results are read out. The order of the result
                                                 writes of two jobs on overlapping result areas is free.
   Job placed on units freed by a hand-off       The units freed at a hand-off can be placed in another job in the next enabled cycle, while
                                                 the results are read out. The slot in the writer then holds its aggregation engine alone,
                                                 and an error of a unit of the other job is never counted against it.
   Job failing during a read-out                 The failed job is drained and gets its status word while the read-out goes on. The drain
                                                 aborts and flushes only the failed job's units. Its status write can wait behind one result
                                                 write presented before it.
   HOLD written while jobs run                   Setting HOLD ends the poll round, discards poll replies still due, and keeps the start
                                                 sequencer from taking a fetched job or beginning a placement. A placement already begun
                                                 completes, and the job starts if it places. A job whose arguments are being loaded continues
                                                 to its checks and waits before placement, and one that fails them gets its status word.
                                                 Running jobs finish, read-outs go on, and their status words are written. Clearing HOLD
                                                 starts a round as given in 2.3.
   Register write while a job runs               A running job takes nothing from the registers, because its configuration and areas come
                                                 from its argument block. TILE_CONTROL, POLL_INTERVAL, TRACE_CONTROL and every QUEUE_ENABLE
                                                 can be written at any time, and writes to read-only registers are ignored. POLL_INTERVAL is
                                                 compared with the poll timer in every enabled cycle, so a new value applies to the interval
                                                 already running, and a round is due in the next enabled cycle when the timer has passed it.
   Queue register write while enabled            Writes to QUEUE_BASE, QUEUE_SIZE, QUEUE_HEAD and QUEUE_SEQ are ignored while ENABLE is 1.
                                                 The design has no tail register, because a job is posted by its sequence word.
   QUEUE_ENABLE write of 0 during a poll         A poll reply that fetches in the enabled cycle of the write still fetches its job, and its
                                                 HEAD and SEQ advance before any later access to a HEAD or SEQ is performed. A host write of
                                                 that queue's HEAD or SEQ after the write of 0 therefore holds, and a read returns the
                                                 advanced value. A reply due later is discarded, and a job fetched before the write is placed
                                                 and run.
   Fetch and host write of HEAD or SEQ           The two share one write port. The advance is written in the enabled cycle after the fetch,
                                                 and a host access to any queue's HEAD or SEQ in that cycle is performed in the next enabled
                                                 cycle, after the advance. Fetches are at least four enabled cycles apart, so the access
                                                 waits one cycle at most. Neither is lost.
   Register access while the tile is stalled     A tile register access completes in the next enabled tile cycle, or in the one after when
                                                 it is a HEAD or SEQ access that meets an advance (previous row).
   Host link and console on the register bus     The bus performs one register access at a time. When both masters request in one cycle, the
                                                 one not served last goes first, and after a mem reset the host link. Each register or trace
                                                 entry of a WRITE_REGS, READ_REGS or READ_TRACE request is one access, so console accesses
                                                 can fall between them. A console write is not ordered behind host link memory writes.
   Shell register access behind a tile access    A shell register access waits while the other master's tile register access is on the bus,
                                                 until the tile acknowledges it or a tile reset ends it.
   Both masters writing one register             The last write in bus order holds. TRACE_DATA0 to TRACE_DATA2 each read the entry at
                                                 TRACE_INDEX when they are read, so a TRACE_INDEX write by the other master between them
                                                 mixes two entries. READ_TRACE names its entries in the request and does not use TRACE_INDEX.
   Both masters using the flash master           The flash master has no owner and makes one transfer at a time. A FLASH_DATA write while
                                                 busy reads 1 is dropped. A FLASH_CONTROL write of 0 releases the chip select at once, also
                                                 during a transfer. FLASH_DATA bits 7:0 hold the byte of the last transfer, whichever master
                                                 started it.
   Trace readout during capture                  Entries below TRACE_COUNT are written and stay until the next arm, and can be read while
                                                 capture goes on. An entry at or above TRACE_COUNT can be written while it is read and reads
                                                 unspecified data.
   Trace arm or stop during readout              An arm clears TRACE_COUNT at once and capture writes again from entry 0, so an entry read
                                                 after the arm returns unspecified data until it is below the new TRACE_COUNT. A READ_TRACE
                                                 response can hold entries read before and after an arm by the console. A stop keeps every
                                                 entry below TRACE_COUNT.
   Trace events in one enabled cycle             The items of one cycle enter the trace queue in the order dispatcher event, handshakes,
                                                 memory reply, overflow mark, and an event that finds the queue full is dropped and counted
                                                 (section 6). A dispatch and the grant of a status write in one enabled cycle give the
                                                 dispatch event in that cycle and the job end event in the next, which never has another
                                                 dispatcher event. The job end is then stamped one cycle after the dispatch.
   Tile reset while jobs run                     Running and ending jobs get no status word, except one whose status write burst the tile
                                                 sent whole before the enable stopped. A job whose results are being read out gets no status
                                                 word, and part of its result area may be written. Every write burst the tile sent whole is
                                                 performed, and one whose beats were partly sent is dropped, so a status word reaches memory
                                                 whole or not at all. Fetched jobs not yet started are dropped, and their slots were
                                                 advanced, so the host posts them again (2.3). Queues come out disabled, HOLD is set, and
                                                 TRACE_COUNT reads 0. The trace buffer keeps its content.
   Tile register access during a tile reset      From the TILE_RESET write until SHELL_STATUS bits 3:2 read 0, a tile register access ends at
                                                 once: a read returns 0 and a write is dropped. An access already passed to the tile ends the
                                                 same way, and a write among them that reaches the tile is undone by the reset. Shell
                                                 registers, memory and the trace buffer are served throughout. An access made after
                                                 SHELL_STATUS bits 3:2 read 0 is performed normally.
   TILE_RESET written while a sequence runs      One more sequence runs after the current one. Further writes during it add none.
   CONNECT and requests of the old session       Frames are taken one at a time in arrival order, and each request is finished, a memory
                                                 write up to its last burst in the SDRAM, before the next frame is taken. A CONNECT therefore
                                                 never cuts a request, and requests of the old session taken after it are answered with
                                                 status 2.
   Link loss during a request                    The request and every frame already whole in the receive buffer are performed. Their
                                                 responses are sent and lost, and the partial frame is dropped. A frame is whole in the
                                                 receive buffer once RXC has run six cycles after its last byte. A frame cut sooner is
                                                 dropped and counted. A frame that begins before link up reads 1 again is lost and not
                                                 counted. The tile does not see the link, so running jobs and read-outs finish and their
                                                 status words are written.
   Loss of PLL_ETH lock during a response        The response on the wire is cut, and the responses queued behind it are lost. Requests
                                                 go on being performed in order. Each response waits for the transmit side to return and is
                                                 dropped if it has not within 0.66 ms, and the next request is taken after it. The session,
                                                 the tile and the memory are kept, so the host retransmits or reconnects and reads back
                                                 what it needs. TX_FRAMES counts the cut and lost responses, but not those dropped after
                                                 the wait.
   ============================================  ============================================================================================

6 Trace
=======

The trace buffer holds 6,144 entries of 72 bits. Capture starts at the first
dispatch after the trace is armed that matches the trigger (any job, a named
queue, or a named job tag). Every entry is stamped with the number of enabled
tile cycles since that dispatch, so the host link's timing cannot move an entry.
At most one entry is written per enabled cycle. Events that cannot be written at
once wait in a 16-entry queue. An event that finds the queue full is dropped and
counted. The count enters the queue as an overflow mark behind the events of a
later cycle, the first in which a place is left after that cycle's own events. A
mark therefore never takes the place of an event of its cycle. One entry leaves
the queue in every enabled cycle of capture, so the first event of a cycle
always finds a place, and two marks always have an event between them. The count
saturates at 65,535. A count still waiting when capture ends is not written, and
TRACE_STATUS bit 3 shows that events were dropped. Capture stops when the buffer
is full or the host writes STOP.

Events pass two registers on their way into the trace and are taken two
enabled cycles after they occur, while arm and stop act in the cycle they are
written. An event in the two cycles before a stop is therefore not recorded,
and a dispatch in the cycle before the arm can start capture. Stamps count
from the triggering dispatch, so the extra cycles do not change them.

An entry is written into the buffer one enabled cycle after it leaves the
queue, and TRACE_COUNT counts only written entries. A full buffer therefore
shows in TRACE_STATUS, as stopped with a count of 6,144, one enabled cycle
after the last entry leaves the queue. An arm or a stop written by the host
shows at once, with TRACE_COUNT at 0 after an arm and at its final value after
a stop.

.. table:: Trace entry

   =====  =====================================================================================
   Bits   Field
   =====  =====================================================================================
   71:68  event: 1 dispatch, 2 job end, 3 crossbar handshakes, 4 memory reply, 15 overflow mark
   67:40  enabled tile cycles since the trigger, modulo 2^28
   39:0   payload (table below)
   =====  =====================================================================================

.. table:: Trace payloads

   ============  ========================================================================================================================================================================================
   Event         Payload
   ============  ========================================================================================================================================================================================
   dispatch      [2:0] queue, [18:3] job tag, [38:19] engine of stage 0 to 3, 5 bits each (selection 0-3, multiply-add 4-9, aggregation 10-13, regular expression 14-21, 31 for no stage)
   job end       [2:0] queue, [18:3] job tag, [26:19] error code
   handshakes    [15:0] sources that passed a word (channels 0-7, pipes 8-15), [31:16] sources holding a word that was not taken; written only when this 32-bit pattern differs from the one last written
   memory reply  [20:0] burst address, [24:21] requester (channels 0-7, 8 dispatcher), [25] write
   overflow      [15:0] dropped events, saturating
   ============  ========================================================================================================================================================================================

The handshake pattern last written is taken as 0 after an arm. The memory
reply class records the first beat of every read return, so bit 25 of its
payload is always 0. With the traced-job option only replies to the
traced job's channels are recorded, so idle polls do not fill the buffer. The
dispatcher reads a job's arguments before its dispatch, so none of its replies
is recorded with this option.

7 Registers
===========

Registers are 32 bits wide at word-aligned addresses. No register has a read
side effect, so a read may be repeated. Bits not listed read 0 and are ignored on
write. An address that no table lists reads 0 and ignores writes.

7.1 Shell registers
-------------------

Shell registers are in mem_clk. An access to one waits only while the other
master's tile register access is on the bus (section 5).

.. table:: Shell registers

   =======  =============  ====  ===================================================================================
   Address  Name           Type  Content
   =======  =============  ====  ===================================================================================
   0x0000   ID             RO    0x53420001
   0x0004   SHELL_STATUS   RO    [0] SDRAM ready, [1] link up, [2] tile in reset, [3] tile reset sequence running
   0x0008   TILE_RESET     WO    write 1 to bit 0 to start the tile reset sequence
   0x000C   SESSION        RO    current host link session number
   0x0010   SCRATCH        RW    free for the host
   0x0014   RX_FRAMES      RO    frames to the board accepted into the receive buffer
   0x0018   RX_DROPPED     RO    frames to the board dropped (below)
   0x001C   TX_FRAMES      RO    frames sent
   0x0020   TILE_BURSTS    RO    bursts performed for the tile
   0x0024   HOST_BURSTS    RO    bursts performed for the host link
   0x0028   REFRESHES      RO    SDRAM refreshes performed
   0x0040   FLASH_CONTROL  RW    [0] flash chip select asserted
   0x0044   FLASH_DATA     RW    write: start a one-byte transfer of [7:0]; read: [7:0] last byte received, [8] busy
   0x0100   TRACE_INDEX    RW    [12:0] entry to read, 0 to 6,143 (6,144 and above read unspecified data)
   0x0104   TRACE_DATA0    RO    entry bits 31:0
   0x0108   TRACE_DATA1    RO    entry bits 63:32
   0x010C   TRACE_DATA2    RO    entry bits 71:64
   =======  =============  ====  ===================================================================================

RX_FRAMES counts the frames to the board's address and EtherType that are
accepted into the receive buffer. RX_DROPPED counts those that are dropped for
a bad FCS, a bad length or a receive error, a full buffer, or a link loss after
the destination address has arrived. A frame dropped for a full buffer is not
counted in RX_FRAMES. Frames to another address or of another EtherType count
in neither.

7.2 Tile registers
------------------

Tile registers are in tile_clk and are read and written in enabled tile cycles.
A tile reset returns them to the values shown.

.. table:: Tile registers

   =======  =============  ====  =====  ====================================================================================================================================================================================================
   Address  Name           Type  Reset  Content
   =======  =============  ====  =====  ====================================================================================================================================================================================================
   0x1000   TILE_CONTROL   RW    1      [0] HOLD
   0x1004   TILE_STATUS    RO    0      [3:0] selection busy, [9:4] multiply-add busy, [13:10] aggregation busy, [21:14] regular expression busy
   0x1008   POLL_INTERVAL  RW    256    [15:0] enabled cycles between poll rounds, 16 to 65,535 (smaller values read back as 16)
   0x100C   CYCLE_COUNT    RO    0      enabled tile cycles since the tile reset, bits 31:0
   0x1010   JOBS_DONE      RO    0      status words written with code 0
   0x1014   JOBS_FAILED    RO    0      status words written with a code other than 0
   0x1018   STATUS_LOST    RO    0      descriptors dropped for a bad status address
   0x101C   UNITS_BUSY     RO    0      [7:0] channels busy, [15:8] pipes busy
   0x1020   TRACE_CONTROL  RW    0      [0] armed, [1] stop (write 1), [4] dispatch events, [5] handshake events, [6] memory reply events, [7] traced job only, [8] trigger on queue, [11:9] queue, [12] trigger on job tag, [31:16] job tag
   0x1024   TRACE_STATUS   RO    0      [0] armed, [1] capturing, [2] stopped, [3] overflow seen, [28:16] TRACE_COUNT
   =======  =============  ====  =====  ====================================================================================================================================================================================================

Writing 1 to TRACE_CONTROL bit 0 clears TRACE_COUNT and arms the trace. The
armed bit clears when capture starts. With bits 8 and 12 both set, capture
starts at a dispatch that matches both the queue and the job tag.

7.3 Queue registers
-------------------

Queue q (0 to 4) has five registers at 0x1100 + 0x20 x q. All reset to 0.

.. table:: Queue registers

   ======  ============  ====  ========================================================================
   Offset  Name          Type  Content
   ======  ============  ====  ========================================================================
   0x00    QUEUE_BASE    RW    ring base byte address, bits 4:0 read 0
   0x04    QUEUE_SIZE    RW    [3:0] n, the ring has 2^n slots, 0 to 12 (larger values read back as 12)
   0x08    QUEUE_HEAD    RW    slot the dispatcher polls next
   0x0C    QUEUE_SEQ     RW    sequence number expected in that slot
   0x10    QUEUE_ENABLE  RW    [0] enable polling
   ======  ============  ====  ========================================================================

Writes to BASE, SIZE, HEAD and SEQ are ignored while ENABLE is 1. A write of 1
to ENABLE is ignored until each of the four has been written since the tile reset. HEAD is used
modulo the ring size and wraps when it advances.

8 Host link
===========

8.1 Frames
----------

The host link uses Ethernet II frames with EtherType 0x88B5 (IEEE local
experimental). The board's MAC address is 02:53:42:00:00:01. Frames to any other
destination, with another EtherType or with a bad FCS are dropped. Each frame
carries one request or one response after a 16-byte header.

.. table:: Request and response header

   ======  ====  ==================================================================================
   Offset  Size  Field
   ======  ====  ==================================================================================
   0       1     version, 1
   1       1     opcode; a response has bit 7 set
   2       2     session number
   4       4     sequence number
   8       4     address: byte address for memory, register address, or first trace entry
   12      2     length: bytes of memory data, bytes of register data, or trace entries
   14      1     status in a response: 0 done, 1 bad request, 2 wrong session
   15      1     0
   16      4     acknowledgement in a response: every request before this number has been performed
   ======  ====  ==================================================================================

A request's data starts at offset 16; a response's data starts at offset 20.

.. table:: Requests

   ======  ============  ===============================================================================
   Opcode  Name          Meaning
   ======  ============  ===============================================================================
   1       CONNECT       open a session; the sequence number is the session's first
   2       WRITE_MEMORY  write length bytes (a multiple of 32, 32 to 1,472) at a 32-byte aligned address
   3       READ_MEMORY   read length bytes (a multiple of 32, 32 to 1,472) at a 32-byte aligned address
   4       WRITE_REGS    write length/4 registers (1 to 64) from address up
   5       READ_REGS     read length/4 registers (1 to 64)
   6       READ_TRACE    read length trace entries (1 to 92), 16 bytes each, bits 71:0 in the low bytes
   ======  ============  ===============================================================================

8.2 Rules
---------

The board keeps a session number and an expected sequence number. A CONNECT
request with a session number other than the current one makes it current, sets
the expected sequence number to the request's number plus one, and is answered
with a CONNECT response. A CONNECT of the current session is a retransmission,
whatever its sequence number: it is answered with the current acknowledgement
and changes nothing. A CONNECT of another version is a bad form (below): it is
answered with status 1 and the current acknowledgement and changes nothing,
whatever its session number. A request
of another session is answered with status 2 and not performed. The
acknowledgement field of a status 2 response carries no meaning for the host.

Within the session, the board performs requests strictly in sequence order.
With d = sequence - expected, taken modulo 2^32 as a signed number:

* d = 0: the request is performed and the expected number advances.
* -32 <= d < 0: a retransmission. A write is not performed again and is
  answered with an acknowledgement. A read is performed again and answered with
  the data current when it is performed.
* any other d: the request is dropped without an answer.

The host keeps at most 32 requests unacknowledged, which keeps the link at line
rate. Acknowledgements are cumulative. A memory write is acknowledged once every
burst of it has been performed at the SDRAM. A register write is performed only
after every earlier memory write has been performed. Every read is answered with
its data. A request of a bad form (version, an opcode that the table does not list,
length, alignment, a memory area that reaches past 2^26, a register area that
reaches past 0xFFFF, or a trace entry past 6,143) is answered with status 1,
without data, and counts as performed. A response echoes the request's address
and length.

After a mem reset the current session is 0 with expected number 0, so a host
opens its session with another number.

When the link drops, the tile and memory keep running, frames in flight are
lost, and nothing in the host link holds up the memory or the tile. A loss of
PLL_ETH lock stops only the transmit side and is recovered the same way
(section 5). The host reconnects with a new session number, without reloading
the image. Requests of the old session that were never acknowledged are not
resent in the new one, because a write among them may already have been
performed; the host reads back what it needs to know.

9 UART console
==============

The console runs at 115,200 baud, 8 data bits, no parity, one stop bit. It takes
lines ending in carriage return and answers with a line ending in carriage return
and line feed. Numbers are hexadecimal. In a command, AAAA is one to four digits
and DDDDDDDD one to eight, and digits and command letters are taken in either
case. Answers use upper-case digits, and nothing is echoed. An address that is
not word aligned is answered with ``?``. Characters that arrive while a command
is performed or answered are dropped, so a line is sent only after the answer
to the one before.

.. table:: Console commands

   ===================  =======================================
   Command              Answer
   ===================  =======================================
   ``r AAAA``           ``AAAA DDDDDDDD``, the register's value
   ``w AAAA DDDDDDDD``  ``ok``
   anything else        ``?``
   ===================  =======================================

The console is reset by a mem reset (the reset pin, power-on or a loss of
PLL_SYS lock) and leaves reset in the third mem_clk cycle after mem_reset is
released (Specification, section 3). The receive line reaches the receiver
three mem_clk cycles after the pin, through the input register of the pin's I/O
cell and a two-flop synchronizer. A reset never shows the receiver a start bit
that the line did not carry. Every character whose start bit reaches uart_rx
once the console has left reset is received, one that starts in the first
cycle after the reset included. A character or an answer under way when the
reset begins is cut, and a character whose start bit began during the reset
may be lost or misread.
