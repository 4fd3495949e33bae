.. ============================================================================
.. spec.rst  Design specification of the tile and the shell
.. ============================================================================

=============================================
Query Operator Tile Prototype: Specification
=============================================

1 Design
========

The prototype carries the query operator tile inside a shell on an
LFE5U-85F-8BG554. The tile is written in ASIC style: it instantiates SRAM
wrappers and clock gate cells from the project library (rtl/asic) and no FPGA
primitive. The shell holds the SDRAM controller and arbiter, the speed bridge,
the Ethernet MAC and host link engine, the UART console, the flash master, the
PLLs and the reset logic. What the host sees is specified in interface.rst.

The units and the specification's estimates are listed below. The estimates are
not targets; measured figures are reported against them in runs/.

.. table:: Units

   ==========================================  =====  ======  ===  ======  =========
   Unit                                        Count  LUT4    EBR  MULT18  Clock
   ==========================================  =====  ======  ===  ======  =========
   Column stream channels                      8      8,000   32   0       tile
   Selection units                             4      6,000   0    0       tile
   Multiply-add units                          6      8,400   0    96      tile
   Aggregation units                           4      4,800   16   0       tile
   Regular-expression matchers                 8      13,600  24   0       tile
   Stream crossbar and FIFOs                   1      3,000   16   0       tile
   Job queues, dispatcher, registers           1      2,000   6    0       tile
   Shell: SDRAM, speed bridge, MAC, host link  1      6,000   12   0       mem, eth
   Trace capture                               1      1,200   24   0       tile, mem
   Total                                              53,000  130  96
   ==========================================  =====  ======  ===  ======  =========

2 Clocks
========

A 25 MHz oscillator on pin W2 feeds two PLLs. The clocks are listed below.

.. table:: Clocks

   ============  =========  ===============  ===============================================================================
   Clock         Frequency  Source           Logic
   ============  =========  ===============  ===============================================================================
   tile_clk      50 MHz     PLL_SYS          tile, trace write side, tile side of the bridge
   mem_clk       100 MHz    PLL_SYS          SDRAM controller and I/O, arbiter, host link engine, registers, trace read side
   eth_tx_clk    125 MHz    PLL_ETH          MAC transmit
   eth_tx_clk90  125 MHz    PLL_ETH, 90 deg  RGMII TXC only
   eth_rx_clk    125 MHz    PHY RXC pin      MAC receive; stops when the link drops
   ============  =========  ===============  ===============================================================================

SDRAM read data is captured in input registers on the rising edge of mem_clk,
not on a separate phase, so the path from the capture register onward is timed
by nextpnr within mem_clk. The capture cycle and margins are derived in
sdram_timing.rst. tile_clk and mem_clk come from one PLL but nextpnr does not
relate them, so every path between them is a listed crossing (section 4).

3 Resets
========

Every domain has its own reset, asserted asynchronously and released
synchronously to its clock. The table gives what each reset does.

.. table:: Resets

   ============  ======================  ==============================================================================
   Reset         Source                  Effect
   ============  ======================  ==============================================================================
   power-on      PLL lock, reset pin     every domain, in the order mem, eth, tile; SDRAM initialization runs
   tile          TILE_RESET register     tile domain only, by the sequence of 5.6; SDRAM content and the shell are kept
   eth receive   loss of RXC or of link  receive domain only; the partial frame is dropped (6.1)
   eth transmit  power-on only           transmit domain; a frame in flight at link loss is sent out and lost
   ============  ======================  ==============================================================================

No port accepts a transfer while the logic behind it is in reset. The bridge
accepts no tile request during the tile reset, and the host link engine accepts
no frame from the receive FIFO while it is in reset. An async FIFO is only reset
as a whole, from one side, with both pointer sets cleared together.

Tile flops use an asynchronous reset, released synchronously by the shell while
the stall enable is low. The tile's own registered enable tree is reset too, so
no enable reaches a unit until the bridge raises it again. On the device the
tile reset is carried from its register to the tile on a global network
(sb_global_buffer, a DCCA), because it reaches about 26,000 slices.

4 Clock crossings
=================

Every crossing is built from the cells in rtl/common and listed below. The
routed delay of every synchronizer input net and gray pointer bit is bounded by
one period of the faster clock, checked on nextpnr's routed net report.

.. table:: Clock crossings

   ===================================  ==============  ========================================================
   Crossing                             From, to        Method
   ===================================  ==============  ========================================================
   tile requests and write data         tile, mem       sb_async_fifo
   read returns                         mem, tile       sb_async_fifo
   register access                      mem, tile, mem  sb_handshake_cdc (toggle request, held data, toggle ack)
   trace readout                        tile, mem       sb_sram_2c; TRACE_COUNT through the register handshake
   tile reset request and done          mem, tile, mem  sb_handshake_cdc
   receive frames                       rx, mem         sb_async_fifo of bytes plus a frame-length FIFO (6.1)
   transmit frames                      mem, tx         sb_async_fifo with a frame-length FIFO
   link state, UART receive, reset pin  any, mem        sb_sync two-flop synchronizer
   tile reset state for SHELL_STATUS    tile, mem       sb_sync two-flop synchronizer
   bridge FIFO reset status             tile, mem       sb_sync two-flop synchronizer
   ===================================  ==============  ========================================================

A Gray-coded pointer is only safe when it steps by one. No pointer in the design
jumps by more than one between samples of the other side.

5 Memory
========

5.1 SDRAM and address map
-------------------------

The SDRAM is 32 bits wide, 64 MB, in 4 banks of 8,192 rows of 512 columns, run at
100 MHz with bursts of eight (32 bytes). Its assumed timing figures are listed in
sdram_timing.rst. A burst address b[20:0] is the byte address divided by 32.

.. table:: Burst address mapping

   ======  =================================================================================================
   Field   Bits
   ======  =================================================================================================
   column  b[5:0], times 8
   row     b[20:8]
   bank    b[7:6] xor b[9:8] xor b[11:10] xor b[13:12] xor b[15:14] xor b[17:16] xor b[19:18] xor {0, b[20]}
   ======  =================================================================================================

Sequential bursts change bank every 2 KB, and four columns placed 4 MB apart
land in four different banks.

5.2 Burst port
--------------

The arbiter has two burst ports in mem_clk, one for the bridge and one for the
host link engine, with the signals below. Requests of one port are performed in
issue order.

.. table:: Burst port (mem_clk)

   ====================  =========  =======================================
   Signal                Direction  Meaning
   ====================  =========  =======================================
   req_valid, req_ready  in, out    request handshake
   req_write             in         1 write, 0 read
   req_address[20:0]     in         burst address
   wdata_ready           out        controller takes one write beat
   wdata[31:0]           in         write beat
   wmask[3:0]            in         byte enables, 1 writes the byte
   rdata_valid           out        read beat, 8 per read, in request order
   rdata[31:0]           out        read data
   write_done            out        one pulse per write burst performed
   ====================  =========  =======================================

A requester presents a write request only when it can give its 8 beats on
consecutive wdata_ready cycles. A write burst is performed when its data is in
the SDRAM array, so any request accepted after write_done sees the new data.

5.3 Arbiter
-----------

The arbiter alternates between the ports burst by burst. When the host link's
receive buffer is above its watermark (host_frame_pending) at a grant, the host
port is served for up to 46 bursts in a row, one full frame, so that host writes
keep line rate and turnarounds stay few. Refresh is postponed while a burst
sequence runs, within the SDRAM's limit of eight postponed refreshes.

5.4 Tile memory port
--------------------

The tile has one memory port in tile_clk. Its timing is counted in enabled tile
cycles, the cycles in which the stall enable is high.

.. table:: Tile memory port (tile_clk, enabled cycles)

   =====================  =========  ==================================================================================
   Signal                 Direction  Meaning
   =====================  =========  ==================================================================================
   mem_req_valid          out        a request in this cycle; it is always accepted
   mem_req_write          out        1 write, 0 read
   mem_req_address[20:0]  out        burst address
   mem_wdata[63:0]        out        write beat: beat 0 with the request, beats 1 to 3 in the next three enabled cycles
   mem_wmask[7:0]         out        byte enables of the beat
   mem_rvalid             in         read beat
   mem_rdata[63:0]        in         read data: a read requested in enabled cycle t returns in t+16 to t+19
   =====================  =========  ==================================================================================

The tile obeys two rules, which the bridge asserts in simulation:

* at most one request of any kind in any four consecutive enabled cycles, so
  read returns never overlap and write beats never overlap;
* a write's four beats come in the request cycle and the three enabled cycles
  after it.

Requests are performed in issue order. The latency L = 16 and the look-ahead
K = 4 are specification parameters, shared with the chip's cycle model. With
these rules no request can wait for data that the tile has not yet sent: every
write ahead of a read has all its beats within three enabled cycles of its
request, long before the read is due.

5.5 Speed bridge
----------------

The bridge presents the SDRAM to the tile as the fixed-latency port above by
stopping the tile. It owns the stall enable. The enable of real tile cycle n is
decided in cycle n-4 and registered (enable_early); the tile carries it through
three more register levels, a replicated tree kept from merging in synthesis,
to the clock gate of every unit. Cycle n is enabled only if:

* every read beat due in the enabled cycle that n would be is already in the
  return FIFO, as seen in tile_clk when the decision is made, and
* the request and write-data FIFOs have room for everything the tile can
  present up to and including cycle n.

The tile therefore sees the same memory on every run, whatever refresh, host
traffic or the link do. The same rule holds back the tile's demand, which can
reach 400 MB/s in tile time, to what the SDRAM gives. Each 64-bit tile beat
becomes two SDRAM beats, low word first.

5.6 Tile reset sequence
-----------------------

A write of 1 to TILE_RESET starts the sequence below in the bridge. TILE_RESET
bit 3 of SHELL_STATUS reads 1 until it ends.

1. The enable is held low from the next cycle that can still be decided. A
   write burst whose beats are partly sent is completed with masked beats.
2. The bridge waits until every accepted read has returned, and is discarded,
   and every accepted write, the padded one too, has been performed
   (write_done).
3. Both bridge FIFOs are cleared as a whole.
4. The tile reset is asserted for 16 tile cycles and released.
5. The bridge accepts a request in the first enabled cycle after the release.

Running jobs end without a status word. Every write the tile issued before the
reset is performed, so a status word already issued reaches memory. The queues
come out of reset disabled (interface.rst 2.3).

6 Host link engine
==================

6.1 Receive path
----------------

The MAC receives in eth_rx_clk, checks the destination, EtherType and FCS, and
writes bytes into a receive FIFO (sb_async_fifo) as they arrive. At the end of a
good frame it pushes the frame's length into a small frame-length FIFO, which
crosses to mem_clk with Gray pointers that step by one per frame. The host link
engine reads a frame only after its length has arrived, so it never sees a byte
that is not part of a whole, checked frame. A bad or cut frame is dropped by
reloading the byte FIFO's write pointer with its committed value, which is held
in eth_rx_clk and never crosses. The byte FIFO's read pointer advances on every
byte read. On loss of RXC or of link, the receive domain is reset and its
partial frame dropped the same way; the committed value and both FIFOs' mem side
are not reset.

6.2 Request execution
---------------------

The engine takes one request at a time from the receive FIFO in sequence order
(interface.rst 8.2), and finishes it, including write_done of the last burst of
a memory write, before it takes the next frame. The acknowledgement it sends is
therefore always the expected number. A memory write becomes bursts on the host burst port. Its
acknowledgement is sent once write_done has been seen for its last burst. A
register write waits for every earlier memory write. Reads become response
frames directly. Responses go through a transmit FIFO to eth_tx_clk. Nothing in
the engine waits on the link: when the transmit side cannot send, responses are
dropped and the host retransmits.

7 Tile
======

7.1 Clock gating and the enable tree
------------------------------------

Every tile unit sits behind its own sb_clock_gate, enabled by a leaf of the
enable tree. In the FPGA build a gated-clock conversion step in the synthesis
script moves every flop and memory port behind a gate onto tile_clk with the
gate's enable as its clock enable, and a check fails the build if any tile
register ends up on another clock.

.. table:: Tile top ports (sb_tile)

   ===========================  =========  ====================================================================
   Signal                       Direction  Meaning
   ===========================  =========  ====================================================================
   clock                        in         tile_clk
   reset                        in         tile reset, asynchronous assert
   enable_early                 in         stall enable, three cycles ahead of use
   mem_*                        both       tile memory port (5.4)
   reg_request_toggle           in         register request, synchronized to tile_clk by the shell
   reg_write, reg_address[9:0]  in         held while a request is open; address is the word offset from 0x1000
   reg_write_data[31:0]         in         held write data
   reg_ack_toggle               out        flips when the access is done, in an enabled cycle
   reg_read_data[31:0]          out        held read data
   trace_read_clock             in         mem_clk
   trace_read_address[12:0]     in         trace entry index
   trace_read_data[71:0]        out        entry, one read_clock cycle after the address
   ===========================  =========  ====================================================================

7.2 Engine interface
--------------------

Every engine has the ports below. All of them are in the engine's gated clock.

.. table:: Engine ports

   =================================================  =========  ============================================================
   Signal                                             Direction  Meaning
   =================================================  =========  ============================================================
   start                                              in         one cycle; configuration is valid from this cycle until done
   configuration[223:0]                               in         stage words 1 to 7, word 1 in bits 31:0
   port1_connected                                    in         port 1 has a source
   abort                                              in         drain: take and drop every input word, send nothing, go idle
   busy                                               out        between start and done
   done                                               out        one cycle at the end of the job
   error[7:0]                                         out        valid with done; a run-time error code or 0
   in0_valid, in0_ready                               in, out    port 0 handshake
   in0_data[63:0], in0_slot_valid[1:0], in0_last in              port 0 word
   in1_*                                              both       port 1, not on the matcher
   out_valid, out_ready                               out, in    output handshake, not on aggregation
   out_data[63:0], out_slot_valid[1:0], out_last out             output word
   =================================================  =========  ============================================================

An engine raises done when its last output word has been taken, or for
aggregation when its last result word has been taken. A run-time error raises
done at once with the error code, and the dispatcher then drains the job.

The aggregation engine also has a result stream to the dispatcher
(result_valid, result_ready, result_data[63:0], result_last): four words for an
ungrouped result, two per group for a grouped one, in the byte order of the
result block. The matcher has a pattern load port (pattern_write,
pattern_address[8:0] as the word index in the pattern block, pattern_data[31:0])
and a string_count[31:0] output, and reads 8 bytes per input word, byte 0 in
bits 7:0.

7.3 Column stream channels
--------------------------

A channel either reads a column into the crossbar or writes a stream from the
crossbar to memory. In read mode it is given a burst address, a word count and a
row count; it issues a read only when its buffer has room for the four returning
beats of every outstanding read, and marks slot 1 of the last word invalid when
the row count is odd. In byte mode (string columns) both slots are valid. In
write mode it packs the valid slots densely and writes full bursts, and the last
burst with masked bytes, so exactly 4 x rows bytes are written. Each channel has
one 512 x 72 buffer (sb_sram_1r1w).

7.4 Tile memory arbiter
-----------------------

Nine requesters share the tile memory port: the eight channels (0 to 7) and the
dispatcher (8). A requester holds mreq_valid, mreq_write and mreq_address until
it sees mreq_grant for one enabled cycle. A write requester then gives beat k in
enabled cycle grant + 1 + k, and the arbiter sends the request with beat 0 in
cycle grant + 2. The arbiter grants at most once in four enabled cycles, round
robin from the requester after the last one granted. Read beats are routed back
by a tag FIFO to the requester (mrdata_valid, mrdata), four beats in consecutive
enabled cycles.

7.5 Crossbar and pipes
----------------------

The crossbar joins 16 sources, the eight read channels and the eight pipes, to
the 36 engine input ports, and the 18 engine outputs to the eight pipe inputs and
the eight write-channel inputs. It is sparse: every engine port reaches two
channels and two pipes, and every engine output feeds two pipes and three write
channels. A full switch at 67 bits would cost about 20,000 LUT4. The connection
table is in crossbar_table.rst, generated from model/starboard/placement.py.
It was searched (scripts/crossbar_search.py --halves) for tables on which every
chain shape places, every pair of the mix shapes runs together, and the fewest
connections join an engine to a channel or pipe of the other half of the
floorplan (section 10): 6 of its 234 connections do.

Each pipe is a 512 x 72 FIFO (sb_sram_1r1w, 2 EBR). A source has exactly one
consumer. Every link is pipelined through two registered stages with credit
flow control, and every engine port and pipe input has an 8-word buffer, which
covers the credit round trip of 2 x 2 + 2 cycles with two words to spare.

7.6 Placement
-------------

The dispatcher places the stages of a job in order. Each stage takes the
lowest-numbered free engine of its kind whose ports can all be given a free
source: a column input takes the first free channel of the port in table order,
a stage input the first free pipe that the producing engine feeds and the port
reads, and a last stage that is not aggregation takes the first free channel its
output can write. There is no backtracking across stages. The check is done one
candidate engine per cycle. The Python model implements the same rule
(model/starboard/placement.py), and a test places every job shape on an idle
tile.

Every chain of one to four stages places on an idle tile: the first stage reads
columns, each later stage takes the previous output on either port and at most a
column on the other, aggregation only ends a chain and a matcher only starts
one. That is 1,942 shapes. The filter, multiply and sum of the Q6 shape (two
selections, one multiply-add, one sum) uses four channels and three pipes. The
concurrent mixes that place are tabulated in crossbar_table.rst.

7.7 Dispatcher
--------------

The dispatcher polls the queues, fetches jobs, places them and loads their
arguments, starts their units, and on completion writes their results and
status word. Its states for one job are: fetch, load arguments (the header and
stage bursts, and the pattern blocks of matchers), check, place, configure the
crossbar and channels, start, run, write the aggregation results, write the
status word, free the units. It handles one job at a time through these steps,
except run, in which any number of jobs can be. The status word is requested
only after every result write of the job has been granted by the tile memory
arbiter. Poll data is taken whatever the dispatcher is doing. Among its own
steps the dispatcher gives priority to a drain, then a status write, then a
placement, and a placement that fails returns it to idle. The arbiter grants
from the requests presented at the start of a cycle, so a unit can be granted in
the cycle in which it is aborted; the drain wait counts from the abort and covers
this. On a run-time error
the dispatcher drains the job: it aborts the job's channels, engines and pipes,
waits for L + 8 enabled cycles so every outstanding read has returned, clears the
job's crossbar links and credits, then writes the error status and frees the
units.

7.8 Trace capture
-----------------

The trace unit takes events from the dispatcher, the crossbar and the tile
memory arbiter, queues them in a 16-entry FIFO and writes one entry per enabled
cycle into a buffer of 6,144 x 72 bits. The buffer is four 6,144 x 18
sb_sram_2c (six EBR each), and each has its own copy of the write address, data
and enable registers, placed by its block RAMs. The data and address copies are
loaded straight from the queue's head register and entry count, so the long
nets along the buffer row start at registers. An entry is therefore written
one enabled cycle after it leaves the queue. The read port is in mem_clk.

7.9 SRAM wrappers
-----------------

The tile's memories are sb_sram_1r1w and sb_sram_2c. Read data is registered
and holds until the next read. A read of the address written in the same cycle
(for sb_sram_2c, at a coinciding edge) returns undefined data on the FPGA,
because the wrappers carry no collision bypass. The behavioural models return
the old word, report each such read as SRAM COLLISION and count it in
collision_count. No user may take the data of such a read. The instances and
the reason each is safe are listed below.

.. table:: SRAM instances

   ============================  =====  =====================================================================================
   Instance                      Count  Why a collided read is never used
   ============================  =====  =====================================================================================
   channel buffer 512 x 72       8      a read needs a stored word and a write a free one; read mode keeps at most 508 stored
   pipe 512 x 72                 8      eight credits keep the occupancy at most 512; at 512 no word waits to be written
   group table 512 x 144         4      a row that reads the group being written takes the forwarded value instead
   matcher class table 256 x 32  8      written only by pattern load into an idle matcher, read only while a job runs
   dispatcher store 128 x 64     1      regions are written and read in different states, a pattern beat one cycle apart
   trace buffer 6,144 x 18       4      the host reads only entries below TRACE_COUNT, written in earlier cycles
   ============================  =====  =====================================================================================

8 Sizes and margins
===================

8.1 Memory bandwidth
--------------------

The SDRAM gives 400 MB/s raw (4 bytes at 100 MHz). The prototype must carry
150 MB/s of tile column reads and result writes while the host writes at line
rate. Gigabit Ethernet carries 1,472 data bytes per 1,538 bytes on the wire, at
most 119.6 MB/s, taken as 118. Together that is 268 MB/s, 67% of raw. A burst
of eight takes 8 cycles of data. A bank activate and precharge overlap with data
of another bank, and a read to write turnaround costs about 3 cycles. With bank
hashing and whole-frame service of host writes the controller's goal on the
mixed pattern is 72%.

8.2 Buffers
-----------

The bridge's request FIFO holds 8 requests and its write-data FIFO 32 tile beats.
The decision for cycle n is made four cycles ahead, so the tile may present at
most one request (the four-cycle rule) that the decision could not see, and the
FIFOs leave room for two. The return FIFO holds 64 tile beats, which covers 16
outstanding reads at the four-cycle rule.

The receive buffer holds 16 KB, ten full frames. The host's window of 32 requests
can overrun it only when the host link engine falls behind, and such frames are
dropped and retransmitted. The watermark is one full frame.

A read channel keeps at most (512 - 4) / 4 reads outstanding, far more than the
four that cover L = 16 at the four-cycle rule. The trace buffer holds 6,144
entries.

9 Pins and banks
================

The SDRAM takes the left banks 6 and 7 at 3.3 V and the PHY bank 2 at 2.5 V.
The full pin table is in pinout.rst, generated from the Trellis database. SDRAM
outputs use I/O registers and the SDRAM clock leaves through an ODDR. RGMII uses
IDDR and ODDR cells with TXC from the 90-degree clock.

.. table:: Banks

   =====  =====  ==================================================  ====
   Bank   VCCIO  Signals                                             Pins
   =====  =====  ==================================================  ====
   6, 7   3.3 V  SDRAM (57), UART, reset, four LEDs (7), oscillator  65
   2      2.5 V  RGMII, MDC, MDIO, PHY reset, PHY interrupt          16
   8      3.3 V  configuration flash (clock through USRMCLK)         5
   Total                                                             86
   =====  =====  ==================================================  ====

10 Floorplan
============

The device has three multiplier rows (tile rows 10, 34 and 58, 52 multipliers
each) and four block RAM rows (22, 46, 70 and 82, 52 blocks each), with
columns 4 to 120 between the I/O ring. Only the multipliers and block RAMs are
placed by hand, from fpga/starboard.floorplan, and the placer pulls every
unit's logic toward them. The SDRAM pins run down the left edge (rows 11 to
89) and the RGMII pins down the upper right edge (rows 11 to 44).

The tile is laid out in two halves. The upper half holds selection engines 0
and 1, multiply-add engines 0 to 2, aggregation engines 0 and 1, matchers 0 to
3, channels 0 to 3 and pipes 0 to 3; the lower half holds the rest. The
connection table (section 7.5) keeps all but a few connections within a half,
so the crossbar's port multiplexers, which the placer draws toward the middle
of their sources, gather in two bands of the device instead of one. The
dispatcher, the trace buffer and the speed bridge, which reach both halves,
take the middle block RAM row.

.. table:: Hard block sites

   ===================================  =========  ===  ===========  ======
   Unit                                 Primitive  Row  Columns      Blocks
   ===================================  =========  ===  ===========  ======
   Multiply-add engines 0 to 2          MULT18     10   4 to 110     48
   Column stream channels 0 to 3        EBR        22   8 to 24      8
   Pipes 0 to 3                         EBR        22   40 to 55     8
   Aggregation tables 0 and 1, 3 each   EBR        22   60 to 85     6
   MAC receive and transmit buffers     EBR        22   96 to 120    10
   Speed bridge return FIFO             EBR        46   4 to 6       2
   Matchers 0 to 3                      EBR        46   8 to 51      4
   Dispatcher store                     EBR        46   56 to 60     2
   Trace buffer                         EBR        46   62 to 120    24
   Multiply-add engines 3 to 5          MULT18     58   4 to 110     48
   Column stream channels 4 to 7        EBR        70   8 to 24      8
   Pipes 4 to 7                         EBR        70   40 to 55     8
   Aggregation tables 2 and 3, 3 each   EBR        70   60 to 85     6
   Matchers 4 to 7                      EBR        70   88 to 120    4
   ===================================  =========  ===  ===========  ======

Each multiply-add engine takes 16 consecutive multiplier sites, 36 columns of
a row, because the four multipliers of one 32 x 32 product must sit together.
Without these sites the placer spread one engine's multipliers over up to 111
columns and two rows. The engines use the outer multiplier rows because
router2's overuse gathered in the band of the device around the crossbar's
sources: with the engines on the middle row as well and all sources in one
row, that band held 72% of the congestion. With a connection table that mixed
every port's sources over the whole tile, the port multiplexers still gathered
between the two source rows, in rows 24 to 40 of the middle of the device.
There scripts/flow/wire_demand.py put the wire demand of the placed design
without matchers at about two and a half times the device's mean.
