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

A 25 MHz oscillator on pin W2 (clk25) feeds two PLLs, and the PHY supplies the
receive clock. PLL_SYS runs its VCO at 600 MHz and PLL_ETH at 625 MHz, and each
takes its first output as feedback. The clocks and the units on each are
listed below.

.. table:: Clocks

   ============  =========  ============================  ==================================================================
   Clock         Frequency  Source                        Units
   ============  =========  ============================  ==================================================================
   mem_clk       100 MHz    PLL_SYS CLKOP, VCO / 6        SDRAM controller and its I/O registers, memory arbiter, host
                                                          request slice, memory side of the speed bridge, host link engine,
                                                          read side of the receive buffer, write side of the transmit FIFOs,
                                                          link monitor, PHY reset timer, register bus and shell registers,
                                                          UART console, flash master, read port of the trace buffer
   tile_clk      50 MHz     PLL_SYS CLKOS, VCO / 12       every tile unit (channels, engines, crossbar and pipes, tile
                                                          memory arbiter, dispatcher, tile registers, trace capture and the
                                                          write port of the trace buffer), tile side of the speed bridge,
                                                          tile side of the register handshake
   eth_tx_clk    125 MHz    PLL_ETH CLKOP, VCO / 5        MAC transmit, read side of the transmit FIFOs, RGMII data and
                                                          control output cells
   eth_tx_clk90  125 MHz    PLL_ETH CLKOS, 2.0 ns later   RGMII TXC output cell only
   eth_rx_clk    125 MHz    PHY RXC on pin N21            RGMII input cells, MAC receive, write side of the receive buffer.
                                                          It stops when the link drops.
   ============  =========  ============================  ==================================================================

mem_clk and tile_clk leave PLL_SYS with zero phase, so every rising edge of
tile_clk falls on a rising edge of mem_clk. nextpnr does not relate them, and every path between
them is a listed crossing (section 4). In the FPGA build every tile unit's
gated clock becomes a clock enable on tile_clk (7.1), so tile_clk is the only
clock of the tile.

SDRAM read data is captured in input registers on the rising edge of mem_clk,
not on a separate phase, so the path from the capture register onward is timed
by nextpnr within mem_clk. The SDRAM clock is mem_clk sent out through an ODDR.
The capture cycle and margins are derived in the SDRAM Interface Timing Budget,
section 3.4. The flash clock is a mem_clk register that toggles at mem_clk / 4
and leaves through USRMCLK, so it is not a clock of the design.

3 Resets
========

Every reset is asserted asynchronously and released synchronously to its
clock, except the receive reset, which is applied synchronously because RXC
may be stopped. The resets, their sources and the logic each clears are listed
below. Every async FIFO also releases its reset through its own sb_reset_sync
in each of its clocks.

.. table:: Resets

   ==================  ==============================  ==============================  ==========================================
   Reset               Source                          Released by                     Logic reset
   ==================  ==============================  ==============================  ==========================================
   mem_reset           reset_n pin low, or PLL_SYS     sb_reset_sync in mem_clk, then  every mem_clk unit, and through the resets
                       not locked                      in each shell unit one more     below every other domain
                                                       and a kept register (SDRAM,
                                                       bridge, host request slice,
                                                       Ethernet, register bus)
   eth_tx_reset        mem_reset, or PLL_ETH not       sb_reset_sync in eth_tx_clk     MAC transmit, and both transmit FIFOs on
                       locked                                                          both sides (6.3)
   tile_power_reset    mem_reset                       sb_reset_sync in tile_clk       tile side of the speed bridge, the bridge
                                                                                       FIFOs and their handshakes, and tile_reset
   tile_reset          tile_power_reset, or the        the speed bridge, after at      every tile flop (sequencers, job slots and
                       TILE_RESET sequence (5.6)       least 16 tile cycles of reset,  end flags of the dispatcher, crossbar
                                                       on a global network             routes, credits and pipe pointers, the
                                                                                       enable tree, tile registers, trace state),
                                                                                       the tile side of the register handshake
   rx power reset      the Ethernet copy of mem_reset  sb_reset_sync in eth_rx_clk,    MAC receive, write side of the receive
                                                       so only while RXC runs          buffer with its committed pointer
   receive reset       link monitor (mem_clk): RXC     sb_sync into eth_rx_clk,        MAC receive state and the frame open in
                       silent for 16 mem_clk cycles    applied synchronously           the receive buffer
                       or in-band link status down,
                       held 64 mem_clk cycles after
                       both are good
   phy_reset_n         mem_reset                       PHY reset timer, low for 2^20   the PHY, by its pin
                                                       mem_clk cycles (10.5 ms)
   ==================  ==============================  ==============================  ==========================================

At power-on mem_reset is released first. The eth transmit and tile resets
follow it, each at the second edge of its own clock, and eth transmit also
waits for PLL_ETH lock. SDRAM initialization then waits 10,000 mem_clk cycles
(SHELL_STATUS bit 0).
The tile comes out of every reset with HOLD set and every queue disabled. The
table below gives what a reset of one domain alone does.

.. table:: Reset of one domain alone

   ==============  ==========================================================================================================
   Domain          Effect
   ==============  ==========================================================================================================
   mem             Never alone, because mem_reset asserts every other reset. The board starts as at power-on: SDRAM
                   initialization runs again and the SDRAM content is not kept, because no refresh is issued while the
                   controller is in reset, the host link session returns to 0, the PHY is reset, and the tile is reset
                   without the sequence of 5.6.
   tile            By TILE_RESET, the sequence of 5.6. The shell, the SDRAM content, the host link session and the trace
                   buffer content are kept. What the host sees is given in the Interface, section 5.
   eth receive     On loss of RXC or of link. The frame being received is dropped, frames already whole in the receive buffer
                   are performed, and link up (SHELL_STATUS bit 1) reads 0 until the link has been good for 64 mem_clk
                   cycles. The tile, the memory and the transmit side keep running.
   eth transmit    Only on a loss of PLL_ETH lock without one of PLL_SYS, during which eth_tx_clk may stop. The MAC
                   transmit state and both transmit FIFOs are reset, so the frame being sent is cut on the wire and the
                   responses queued behind it are lost. A response being written into the FIFOs when the reset starts is
                   dropped whole (6.3). The tile, the memory, the receive side and the host link session keep running,
                   and the host link engine goes on performing requests. The host recovers by retransmission or a new
                   session. Both PLLs take the same reference, so a fault of the reference unlocks both and gives a mem
                   reset instead.
   ==============  ==========================================================================================================

No port accepts a transfer while the logic behind it is in reset. The bridge
accepts no tile request during the tile reset, and the host link engine accepts
no frame from the receive FIFO while it is in reset. The transmit FIFOs take no
word while the transmit domain is in reset, and the engine waits for room. The
register bus ends a tile register access at once while the tile is in reset or
its reset sequence runs. An async FIFO is only reset as a whole, from one side,
with both pointer sets cleared together.

Each shell unit in mem_clk is reset from its own kept register, placed beside
the unit, so no reset reaches a unit through logic of another. All the copies
are released in the same cycle, the third after the release of mem_reset.

Tile flops use an asynchronous reset, released synchronously by the shell while
the stall enable is low. The tile's own registered enable tree is reset too, so
no enable reaches a unit until the bridge raises it again. On the device the
tile reset is carried from its register to the tile on a global network
(sb_global_buffer, a DCCA), because it reaches about 26,000 slices.

4 Clock crossings
=================

Every crossing is built from the cells in rtl/common and listed below. Each
is bounded on the routed design by scripts/flow/check_crossings.py, which reads
nextpnr's detailed timing report and the routed netlist. The routed delay of
every synchronizer input, gray pointer bits included, is bounded by one period
of the faster clock. Held-data buses are bounded as given at the end of this
section, and synchronized input pins as given after them. Every other path
from a register into a register on another clock fails the check, except reset
inputs, which the reset synchronizers release, and pins, which the interface
timing budgets cover.

.. table:: Clock crossings

   ===================================  ==============  ========================================================
   Crossing                             From, to        Method
   ===================================  ==============  ========================================================
   tile requests and write data         tile, mem       sb_async_fifo
   read returns                         mem, tile       sb_async_fifo
   register access                      mem, tile, mem  toggle request and ack through sb_sync, held data
   trace readout                        tile, mem       sb_sram_2c; TRACE_COUNT through the register handshake
   tile reset request and done          mem, tile, mem  sb_handshake_cdc
   receive frames                       rx, mem         sb_net_rx_buffer, Gray read pointer, frame-length FIFO (6.1)
   transmit frames                      mem, tx         sb_async_fifo with a frame-length FIFO
   link state                           rx, mem         sb_sync two-flop synchronizer
   UART receive pin                     pin, mem        I/O cell input register, then sb_sync (below)
   reset pin                            pin, mem        asynchronous clear of every sb_reset_sync (3)
   transmit reset                       tx, mem         reset input of the transmit FIFOs' own sb_reset_sync
   tile reset state for SHELL_STATUS    tile, mem       sb_sync two-flop synchronizer
   bridge FIFO reset status             tile, mem       sb_sync two-flop synchronizer
   ===================================  ==============  ========================================================

A Gray-coded pointer is only safe when it steps by one. No pointer in the design
jumps by more than one between samples of the other side.

A held-data bus is loaded on the same edge as its request toggle and stays
unchanged until the acknowledge returns. It is first sampled a fixed number of
destination clock edges after the toggle's first synchronizer stage, so its
routed arrival must stay within that many destination periods. The check
follows every bus from its flops through logic to each register that samples
it, LUT RAM write ports included. The buses, their stage counts and bounds are
listed below.

.. table:: Held-data buses

   ===============================================  =========  ======  =====
   Bus (flops in)                                   From, to   Stages  Bound
   ===============================================  =========  ======  =====
   register write, address, data (sb_register_bus)  mem, tile  2       40 ns
   tile read data (sb_tile_registers)               tile, mem  3       30 ns
   tile reset phase (sb_handshake_cdc)              mem, tile  2       40 ns
   tile reset acknowledge (sb_handshake_cdc)        tile, mem  2       20 ns
   ===============================================  =========  ======  =====

The tile takes the register bus in its access cycle, the first after the
request leaves its synchronizer. The register bus registers the read select
one cycle after the acknowledge leaves its synchronizer and loads read_data
in the next, hence three stages. The FIFO storage and the trace buffer are
LUT RAM or block RAM written on one clock and read on the other, so no routed
path crosses. The trace read data is registered (trace_read_held) on mem_clk,
the clock of the buffer's read port.

An input pin that is synchronized, not timed against a clock, is sampled first
by the input register of its I/O cell (sb_input_register) on mem_clk, and the
two-flop synchronizer follows it in the fabric. The delay from the pad to that
register is fixed by the I/O cell, and the route to the synchronizer, which can
cross the device, lies between two mem_clk registers. The check bounds it as a
synchronizer input, by one mem_clk period, and fails unless the first stage is
fed from a register in an I/O cell, directly or through logic such as an
inverter. The register samples the pin uninverted,
because nextpnr packs an input register only when it is the one load of the
pad's net, so an inversion follows the register. The register has no reset and
follows the pin while the logic behind it is in reset. The synchronizer, which
resets to the idle level, then takes the pin's level from the first edge after
the reset ends, and no reset makes a start bit that the pin did not carry. The
pin gains one mem_clk cycle of latency, three cycles in all to the
synchronizer's output. For uart_rx the register is instantiated in the shell
(sb_shell) and feeds the console's uart_rx port. sb_uart_console is unchanged,
and from its own uart_rx port the line reaches its receiver two cycles later.

The input pins other than the clocks (clk25, rgmii_rxc) and SDRAM DQ are
listed below with the way each is taken in. Only uart_rx is synchronized.

.. table:: Input pins

   =======================  =======================================  ===========================================
   Pin                      Taken in by                              Reason
   =======================  =======================================  ===========================================
   uart_rx                  I/O cell input register, then sb_sync    an asynchronous line with no clock to time
                                                                     it against
   reset_n                  asynchronous clear of the reset          An input register would make the assertion
                            synchronizers (section 3), no register   wait for a mem_clk edge, and one cleared by
                                                                     mem_reset would read a pressed button after
                                                                     power-on and hold mem_reset for good.
   flash_miso               fabric register at a fixed mem_clk edge  timed against the flash clock that the
                                                                     flash master sends (RGMII Interface Timing
                                                                     Budget, section 4.1)
   rgmii_rx_ctl, rgmii_rxd  IDDR cells on RXC                        timed against RXC (RGMII Interface Timing
                                                                     Budget, section 3)
   phy_int_n, phy_mdio      not read                                 no logic uses them
   =======================  =======================================  ===========================================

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
keep line rate and turnarounds stay few. The host link leaves gaps of a few
cycles between the bursts of a frame while its prefetch refills. A gap is
granted only to a bridge write, which needs no bus turnaround, and the frame
goes on. It ends after its 46th host burst or after 15 cycles without a host
request, and the bridge then gets one grant before another frame starts. Refresh is postponed while a burst
sequence runs, within the SDRAM's limit of eight postponed refreshes.

The host port enters the arbiter through a two-entry register slice, and
host_frame_pending is registered beside it. The port's req_ready is therefore a
register, and the controller's accept ends at the slice. The shell puts a
second slice between the host link engine and the arbiter, so a host request
reaches the grant two cycles after the engine presents it. Both slices pass one
request per cycle.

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
   write request enters the request FIFO with its last beat, so a burst whose
   beats were partly sent has no request. Its beats are dropped in step 3.
2. The bridge waits until every accepted read has returned, and is discarded,
   and every accepted write has been performed (write_done).
3. The bridge FIFOs are cleared as a whole.
4. The tile reset is asserted for 16 tile cycles and released.
5. The bridge accepts a request in the first enabled cycle after the release.

Running jobs end without a status word. Every write burst the tile sent whole
before the reset is performed and a partly sent one is not, so a status word
reaches memory whole or not at all. The queues come out of reset disabled
(Interface, section 2.3).

6 Host link engine
==================

6.1 Receive path
----------------

The MAC receives in eth_rx_clk, checks the destination, EtherType and FCS, and
writes 32-bit words into the receive buffer (sb_net_rx_buffer, 4,096 words in
block RAM) as they arrive. At the end of a good frame it pushes the frame's
length into a small frame-length FIFO, which crosses to mem_clk with Gray
pointers that step by one per frame. The host link engine reads a frame only
after its length has arrived, so it never sees a word that is not part of a
whole, checked frame. A bad or cut frame is dropped by reloading the buffer's
write pointer with its committed value, which is held in eth_rx_clk and never
crosses. The read pointer advances on every word read and crosses to
eth_rx_clk in Gray code, where it gives the room left. On loss of RXC or of
link, the receive domain is reset and its partial frame dropped the same way.
The committed value and the mem side of both the buffer and the frame-length
FIFO are not reset.

6.2 Request execution
---------------------

The engine takes one request at a time from the receive FIFO in sequence order
(interface.rst 8.2), and finishes it, including write_done of the last burst of
a memory write, before it takes the next frame. The acknowledgement it sends is
therefore always the expected number. A memory write becomes bursts on the host burst port. A
burst is presented once the engine's 16-word prefetch buffer holds every beat
owed to bursts already accepted and at least 8 words, so up to three accepted
bursts wait for their data. The buffer refills one word per cycle from the
frame, which is whole in the receive FIFO, as fast as wdata_ready takes beats,
so the 8 beats of a burst are given on consecutive cycles. The write's
acknowledgement is sent once write_done has been seen for its last burst. The
engine decides a cycle ahead, from registers, whether a burst is due, and
presents none in the cycle after an accept, so it issues at most one burst in
two cycles. A register write waits for every earlier memory write. Reads become response
frames directly. Responses go through a transmit FIFO to eth_tx_clk. Nothing in
the engine waits on the link: when the transmit side cannot send, responses are
dropped and the host retransmits.

6.3 Transmit path
-----------------

The engine writes a response into a data FIFO of 1,024 words in block RAM and
then its length into a frame-length FIFO of 8 entries. Before each response it
checks that both have room for all of it, and it waits up to 2^16 mem_clk
cycles (0.66 ms) for that room before it drops the response. The MAC starts a
frame only when its length and every word of it have arrived, so the frame
leaves without a gap.

eth_tx_reset clears the MAC and both FIFOs together. It is asserted on both
sides of each FIFO at once and released by each side's own synchronizer, so
nothing of a cut frame stays behind and the MAC starts again on a frame
boundary. The write side refuses words while it is in reset. A response that
is being written then is dropped, its later words and its length entry
included, so the FIFOs never hold part of a response. Responses checked for
room after the release are sent normally.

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
   trace_read_enable            in         read strobe, high only for a host read of an entry
   trace_read_data[71:0]        out        entry, one read_clock cycle after the strobe, held
   ===========================  =========  ====================================================================

7.2 Configuration bus and unit control
--------------------------------------

The dispatcher configures every engine and channel over one narrow bus, and
each unit keeps in its own registers only the bits it uses. A write carries a
unit number, a word index and 32 data bits. The tile decodes the unit number
into a write strobe per unit through a register stage per half of the
floorplan, so every unit sees its own strobe two enabled cycles after the
dispatcher drives the bus. Words are written while the unit is idle and hold
until the next write.

.. table:: Configuration bus

   ==================  =========  ===============================================================
   Signal              Direction  Meaning
   ==================  =========  ===============================================================
   config_write        out        one word write
   config_unit[4:0]    out        0 to 21 engines, 22 to 29 channels 0 to 7
   config_index[2:0]   out        word index within the unit
   config_data[31:0]   out        word
   route_write         out        crossbar route of engine config_unit, in config_data[6:0]
   unit_start[29:0]    out        one cycle, bit 22 + c for channel c
   unit_abort[29:0]    out        held from the start of a drain until the unit is freed
   unit_free[29:0]     out        one cycle, clears the unit's end flag and error code
   ==================  =========  ===============================================================

Engine word 0 is written by the dispatcher itself: bit 0 is set when port 1
has a source, and bit 1, used by aggregation alone, exchanges the ports' roles
(section 7.6). Bits 2 and 3, also for aggregation alone, are bits 0 and 1 of
its stage word 2 (minimum and maximum, unsigned order). Words 1 to 7 are the
stage words of the argument block, and aggregation is sent word 1 alone. The
dispatcher reads stage word 2 in a check step that every stage already takes,
so a job with minimum and maximum is checked and configured in the same cycles
as one without. Channel
words are the mode (0 column read, 1 byte-column read, 2 write), the burst
address, the word count and the row count, in words 0 to 3.

Engines are numbered selection 0 to 3, multiply-add 4 to 9, aggregation 10 to
13 and matchers 14 to 21. Their stream outputs are numbered in the same order
without the aggregation engines, 0 to 17.

.. table:: Engine ports

   ==================================================  =========  ============================================================
   Signal                                              Direction  Meaning
   ==================================================  =========  ============================================================
   config_write, config_index[2:0], config_data[31:0]  in         configuration word, strobe decoded for this engine
   start                                               in         one cycle, after the words are written
   abort                                               in         level: take and drop every input word, send nothing
   free                                                in         one cycle: clear finished and error, return to idle
   busy                                                out        from start until free
   finished                                            out        held from the end of the job until free
   error[7:0]                                          out        held with finished, a run-time error code or 0
   in0_valid, in0_ready                                in, out    port 0 handshake
   in0_data[63:0], in0_slot_valid[1:0], in0_last       in         port 0 word
   in1_*                                               both       port 1, not on the matcher
   out_valid, out_ready                                out, in    output handshake, not on aggregation
   out_data[63:0], out_slot_valid[1:0], out_last       out        output word, from registers in the engine
   ==================================================  =========  ============================================================

An engine sets finished when its last output word has been taken, or for
aggregation when its last result word has been taken. A run-time error sets
finished at once with the error code. The flag and the code hold until the
dispatcher frees the engine, so no ending can be missed.

The aggregation engine also has a result stream to the dispatcher
(result_valid, result_ready, result_data[63:0], result_last): four words for an
ungrouped result, two per group for a grouped one, in the byte order of the
result block. The matcher has a pattern load port (pattern_write,
pattern_address[8:0] as the word index in the pattern block, pattern_data[31:0])
and a string_count[31:0] output, and reads 8 bytes per input word, byte 0 in
bits 7:0.

The matcher keeps its 32 follow rows in eight register files of 16 x 32
(sb_register_file), one per group of four positions. The entry at address a of
group g is the OR of the follow rows of the positions 4g + k whose bit k is set
in a, and the four live bits of the group are its read address, so the
follower set is the OR of eight reads. Pattern load parks each follow row in
the upper half of the class table, and every row write restarts a build that
reads the rows back and writes the 128 entries in 160 cycles. In the start
sequencer's order the rows are words 8 to 39 and the build ends while the class
words are still being written. A start that comes within 160 cycles of the last
row write is taken, but the matcher accepts its first input word only when the
build has ended.

7.3 Column stream channels
--------------------------

A channel either reads a column into the crossbar or writes a stream from the
crossbar to memory. In read mode it is given a burst address, a word count and a
row count; it issues a read only when its buffer has room for the four returning
beats of every outstanding read, and marks slot 1 of the last word invalid when
the row count is odd. Its head word is the buffer's registered read data. In
byte mode (string columns) both slots are valid. In write mode it takes words
from the crossbar straight into its buffer, packs the valid slots densely and
writes full bursts, and the last burst with masked bytes, so exactly 4 x rows
bytes are written. A write channel sets finished when its last burst has been
granted, and a read channel when its last word has been taken. Both hold the
flag, and a write channel its rows written, until freed. The beats of the last
burst follow its grant in the next four enabled cycles, so a write channel must
not be freed earlier. The dispatcher frees it no earlier than the grant of the
job's status write, which the arbiter's four-cycle rule puts at least four
enabled cycles after the channel's last grant. Each channel has one
512 x 72 buffer (sb_sram_1r1w).

7.4 Tile memory arbiter
-----------------------

Nine requesters share the tile memory port: the eight channels (0 to 7) and the
dispatcher (8). A requester holds mreq_valid, mreq_write and mreq_address until
it sees mreq_grant for one enabled cycle. A write requester then gives beat k in
enabled cycle grant + 1 + k, and the arbiter sends the request with beat 0 in
cycle grant + 2. The arbiter grants at most once in four enabled cycles, round
robin from the requester after the last one granted. A channel that is aborted
withdraws a request it has not yet been granted, which is the one exception to
holding a request until its grant. Read beats are routed back
by a tag FIFO to the requester (mrdata_valid, mrdata), four beats in consecutive
enabled cycles.

7.5 Crossbar and pipes
----------------------

The crossbar joins 16 sources, the eight read channels and eight pipes, to the
36 engine input ports, and the 18 engine outputs to the eight pipes and the
eight write channels. Each pipe is a 512 x 72 FIFO (sb_sram_1r1w, 2 EBR). A
source has exactly one consumer. Connections follow the ports' roles:

* Port 0 of every engine is its stream port. It reads one channel or one pipe,
  so its multiplexer is 2:1. On a matcher, which never reads a stage output, it
  is wired to a channel alone.
* Port 1 of selection, multiply-add and aggregation engines is the column port,
  wired to one channel. On at least one engine of each of these kinds in each
  half of the floorplan it also reaches one pipe, for a stage that joins two
  stage outputs.
* Every engine output feeds two pipes and one write channel, through an AND-OR
  of one-hot registered selects into the destination's input register.

The dispatcher writes a route per engine: bits 1:0 select port 0's source (0
none, 1 its channel, 2 its pipe), bits 3:2 port 1's source likewise, and bits
6:4 the output's destination one-hot (first pipe, second pipe, write channel).
A route takes effect one cycle after it is written. The connection table is in
crossbar_table.rst, generated from model/starboard/placement.py together with
the RTL include sb_crossbar_table.vh.

Every link has one registered stage each way. A source sends its head word
(the registered read data of its channel buffer or pipe) through the port's
multiplexer into the port's stage register, and each word the engine takes
returns a credit to the source through one register. The source holds two
credits while a route selects it. A word sent in cycle t can be taken in
t + 1 and its credit reused by the source in t + 2, so two credits carry one
word per cycle, and the port needs room for two words: the stage register and
one skid register. The engine takes the skid word first.

A pipe or write-channel input has no credits. It absorbs the words in flight in
the free space of its own buffer and raises a registered almost-full flag,
which reaches the engine's out_ready through the output's select.
The flag is registered from the count of stored words plus the word in the
input register, so one more word can arrive after the count reaches the
threshold. The threshold is therefore 511 of the buffer's 512 words, and a
simulation check reports any word that would overflow. A pipe's head word is
the registered read data of its buffer, so the source side needs no register
of its own.

Flush inputs clear a source's credits, an engine's port words and route, and a
pipe's contents. The dispatcher uses them when it drains a job and when it
frees the job's units.

7.6 Placement
-------------

The dispatcher places the stages of a job by engine. With fixed ports, a
choice of engine for each stage decides every channel and pipe: a column on
port 0 takes the engine's port-0 channel, a stage output on port 0 its port-0
pipe, which the producing engine must feed, a column on port 1 its port-1
channel, a stage output on port 1 its port-1 pipe, and a last stage that is not
aggregation its output's write channel. All of a job's engines, channels and
pipes are distinct and free.

A stage whose port 0 takes a column and whose port 1 takes a stage output is
run with its operands exchanged in configuration, not in the crossbar. The
dispatcher connects the stage output to port 0 and the column to port 1 and
changes the stage's words as it sends them: multiply-add exchanges a and b
(words 1 and 2), selection inverts both operand bits and exchanges output codes
0 (A) and 1 (B), and aggregation gets bit 1 of its control word, which takes
the value from port 1 and the group id or mask from port 0. Results are the
same. A stage whose ports both take stage outputs (a join) is not exchanged.

Stages are assigned in stage order, and the assignment taken is the first
feasible one in lexicographic order of engine indices, stage 0 most
significant. The dispatcher finds it by a depth-first search with
backtracking that checks one candidate engine per enabled cycle, a candidate
being an engine of the stage's kind that is free and not taken by an earlier
stage of the job. A placement without backtracking is not enough on this
table: it leaves 5,202 of the 5,692 legal job graphs unplaced on an idle tile.

The table has 110 connections, four of which join an engine to a pipe of the
other half. It was searched (scripts/crossbar_search.py) over every legal job
graph of one to four stages, joins included, and all 5,692 place on an idle
tile. The search takes at most 508 steps for a graph that places on an idle
tile, and at most 828 for a job that does not place on a busy one. The Q6
shape (two selections, one multiply-add and one sum) uses four channels and
three pipes, and one copy of it places beside a job of every mix shape.

The Python model implements the same rule (model/starboard/placement.py), a
model test places every legal job graph on an idle tile, and the concurrent
mixes that place are tabulated in crossbar_table.rst.

7.7 Dispatcher
--------------

The dispatcher has two sequencers, a result writer and one memory requester.
The start sequencer takes one job at a time through fetch, argument load (the
header and stage bursts, and the pattern blocks of matchers), check, placement,
commit, configuration and start. The end sequencer serves jobs that have ended,
and the result writer reads the results of aggregation jobs out to memory. Poll
rounds are timed by the poll interval, and a round that falls due before the
last reply of the round before has arrived starts in the enabled cycle after
that reply. Poll data is taken whatever the sequencers are doing. The requester takes the end sequencer's requests first,
then the writer's, then argument reads, then poll reads, except just after a
result burst (below), and a request once presented is held until it is
granted. A poll read presented when HOLD is set
is held until its grant and then discarded like one already issued.

The checks use one adder over several cycles and follow the interface's check
order. A job that passes them is placed, given the lowest free of eight job
slots, and recorded in small tables that give the job slot of every engine,
channel and pipe. Its configuration words are then read from the dispatcher's
store and sent over the bus, one per cycle, with the routes and the channel
words, and every unit of the job is started in the same cycle. Only the oldest
fetched job may be placed. While it cannot be placed no later job is, so every
unit freed is held for it, and its placement is tried again after each free.

Every cycle each job slot's end flag is formed from the held unit flags: failed
when an engine of the job holds an error code, finished when the job's final
unit holds finished (the last stage's write channel, or its aggregation engine
with the results ready). Failed wins over finished. The flags are levels and
pass through two delay registers, the second of which is the pending set, and
the end sequencer, when idle, takes the lowest pending slot. In the cycle in
which a slot is freed or handed to the writer, both delay registers load 0 for
that slot, and from the next cycle its flag is masked by its cleared running
bit or its set writer bit, so a slot is never served twice for one flag.

The end sequencer reads the slot record in four cycles and then does one of
four things:

* A failed job is drained. Its channels, engines and pipes are aborted, the end
  sequencer waits L + 8 enabled cycles so every outstanding read has returned,
  flushes the job's sources, ports and pipes, writes the error status and frees
  the units. The arbiter grants from the requests presented at the start of a
  cycle, so a unit can be granted in the cycle in which it is aborted; the drain
  wait counts from the abort and covers this.
* A finished job whose final unit is a write channel gets its status word, and
  then its units and slot are freed.
* A finished job whose final unit is an aggregation engine is handed to the
  writer, in the fourth cycle of the record read. The end sequencer clears the
  aggregation engine's input routes, so that its ports read no source, and
  flushes its ports. It frees and flushes every other engine, channel and pipe
  of the job, sets the slot's writer bit, which cuts its engine mask and unit
  lists to the aggregation engine, and loads the writer's entry of that engine. The slot's flag
  is cleared in both delay registers and in the cycle's own flag. The end
  sequencer is idle again in the next cycle.
* A slot whose writer bit is set comes back when its results are written, and
  goes straight to its status word, after which the aggregation engine and the
  slot are freed.

The writer bit masks the slot's ordinary end flag, finished or failed, from
the hand-off until the slot is freed, when the bit and the results-written
flag are both cleared. The aggregation engine's held flags therefore cannot
make the slot pending again, and an error of a unit that is now placed in
another job is not counted against the slot. Masking the failed term has the
effect of cutting the engine mask to the aggregation engine, because that
engine has finished and holds no error, and it saves the 98 LUT4 that
rewriting eight 14-bit masks costs. While the bit is set, the end sequencer
reads the record's unit lists as holding the aggregation engine alone. The hand-off is
done at once whether the writer is busy or not, so a slot waiting for the
writer holds no channel, pipe or other engine, takes no place in the end
sequencer's pick and does not hold back poll reads. Freeing the upstream units
at the hand-off lets the oldest fetched job be placed during a read-out.

The writer keeps one entry for each aggregation engine, and a slot keeps its
engine until it is freed, so every slot handed off has an entry at once. The
hand-off loads the entry of the job's aggregation engine with the slot, the
grouped bit, the result area and the rows in, and clears its rows counted,
bursts sent and burst words. The entry is busy from the next enabled cycle
until the job's last result word is taken, and open until the last beat of
the job's last burst. Entries are served side by side, and nothing of an entry
is kept once it is closed. A tile reset clears the entries, both orders
below, the yield and the take ready with the rest of the tile. A result or
status burst whose beats were partly sent is dropped by the bridge (section
5.6), and no slot in the writer gets its status word.

The writer takes at most one result word per enabled cycle, into the part of
its 16 x 64 burst buffer that belongs to the word's engine. An entry can take a
word while it is busy and its four words do not form a full burst. The take
ready of the engines is a register and is high for one engine at a time. In
each enabled cycle the entries that can take in the next are those that are
busy and hold no full burst in this cycle, less one whose word taken in this
cycle fills its burst. The writer gives the ready for the next cycle to the
lowest engine that offers a word in this cycle, has no word taken in it and
whose entry can take in the next. When no engine waits so, the ready stays
with the engine that holds it while that entry can take in the next, and
otherwise goes to the lowest engine whose entry can. When no entry can take in the next
cycle, the ready is low for every engine, as it is after a reset, so a word
offered before its hand-off waits for its entry. A waiting word is therefore taken
in the next cycle from the lowest waiting engine, and an engine whose entry is
the only one busy takes every word in the cycle of release 1.3. An entry that
takes its fourth word or the job's last word holds a full burst and takes no
more words until that burst's last beat has been sent. It can take again from
the second enabled cycle after that beat. One word is taken per cycle, so at
most one burst becomes full in any cycle.

Full bursts are sent in the order in which they became full. The send order is
a queue of engines, four deep, because an entry holds at most one full burst.
The writer wants the requester while that queue is not empty, presents the
burst at its head with the entry's result area as base and its bursts sent as
offset, and removes it after its last beat, when the entry counts one burst
more. A burst can thus wait behind at most three others. A last burst of fewer
than four words is sent with the other beats masked.

The writer counts the rows out of each entry from 0: the count word of an
ungrouped result, or the sum of the count words of the groups. When an entry
takes its job's last word, its engine joins the count order, a second queue of
four. The count and rows in of the entry at the head of that queue are written
into its slot record in the first enabled cycle after the last word in which
the store's write port is free, and the slot's results-written flag is set in
the same cycle. The flag passes through the two delay registers into the
pending set like an ordinary end flag, so the slots become pending in the order
in which their last words were taken. The end sequencer still takes the lowest
pending slot, so slots that are pending together are served in slot order, and
the status words follow the order of the last words only where each slot is
taken before the next becomes pending.

The requester keeps its order, the end sequencer's status writes, then the
writer's bursts, then argument reads, then poll reads, with one exception
after a result burst. The last beat of a result burst sets the writer's yield.
While the yield is set and an argument or poll read wants the requester, the
writer's next burst is not presented. An argument read wants it while the start
sequencer has a read to present, and a poll read while its round is due and it
is neither held back (below) nor stopped by HOLD. A poll read that waits only
for the two cycles in which a poll reply's ring fields are read still wants
it, so the yield holds the burst for those cycles. The yield is cleared in the first cycle
in which the requester presents a burst or a read, or is free with no argument
or poll read wanting it. A status write presented in that time leaves it set.
Every argument or poll read therefore waits behind at most one result burst.
Without the exception several entries hold a full burst whenever the requester
frees, and no job would be fetched or loaded for the whole of their read-outs.

The store of the slot records has one write port, which goes first to the end
sequencer's status beats (steps 1, 3, 4 and 5 of a status), then to the count
at the head of the count order, then to the start sequencer's record writes.
Statuses begin at least 19 enabled cycles apart, and four counts can be wanted
in four consecutive cycles, so a count waits at most four cycles for the port
(last words in c - 1 to c + 2 beside a status with beat 0 in c are written in
c + 1, c + 5, c + 6 and c + 7), and the four record writes of a job being
placed wait at most eight cycles in all. The tile-cycles field of a job counts
from the cycle of its second record write, which holds the placement cycle.
A wait of its third or fourth record write therefore adds to the field, and a
wait of its first or second does not.

The status request of a slot whose writer bit is set is not presented while
that slot's entry is open, so the status word is requested only after the last
beat of every result burst of the job, and memory performs the tile's writes
in order. Every write holds the requester through its beats, so holding the
status only until its job's last burst is granted would give the same order,
but the rule is kept at the last beat. A job whose first stage is a regular expression has its rows in
taken from its matcher at the hand-off, because the matcher is freed then.

The delays above depend only on tile-cycle events. A job whose final unit is a
write channel takes the tile cycles of release 1.1 when it runs alone. An
aggregation job run alone takes exactly two enabled cycles more, and the
cycles of release 1.3. Its first result word is taken in the same cycle as in
release 1.1, because the hand-off falls in the cycle in which the end
sequencer used to begin the read-out and its entry is busy from the next.
Its last word is then taken in the same cycle too, because every result burst
is sent within W_0 + 4 = 13 cycles, a poll read presented before it included,
and the engine spends at least 37 cycles on each
group, and an ungrouped result is one burst. From the last word to the status
step, release 1.1 took seven cycles: the burst presented, granted, its four
beats sent and the end sequencer's next step. The second pass takes nine: the
count written, the flag registered, the flag in the two delay registers, the
end sequencer's pick and its four-cycle record read.

The delay from a job's end to its status request therefore depends only on the
end service under way when its flag becomes pending, on the slots pending in a
lower slot whenever the end sequencer picks, on a request the requester has
already presented, on memory grants and, for an aggregation job, on the words
and bursts of the other entries. Poll
rounds keep a fixed phase to the dispatch of every job they fetch, because a
job is fetched by a round and placed a fixed number of cycles after it, so a
presented poll read delays a job's status by the same amount on every run.
Neither the word nor the burst order keeps state once the writer is empty.
Nothing depends on a free-running counter, and two runs of one job mix give
the same tile-cycles fields and trace.

Poll reads are held back while an ordinary or results-written end flag is in
the delay registers or the end sequencer is at work. No poll read is decided
after an end flag forms, and one decided in the cycle in which the flag forms
is presented in the next, because the block is taken from the first delay
register and not from the forming flag, whose unit flags come from across the
tile. A status request therefore waits behind at most one poll
read. An end service never includes a read-out, so
a poll round is held by at most two end services for each aggregation job
(the hand-off and the status) and one for each other job that ends in it,
whatever the group counts of the jobs in the writer.

A read-out reaches other jobs through the requester and the tile memory
arbiter, through the store's write port, where its count goes ahead of record
writes, and through the end sequencer, which serves its hand-off and its
status. The requester decides a request in a cycle in which it is free, and
the request is presented on the registered outputs from the next cycle until
its grant. The arbiter grants at most once in four cycles, round robin, so
with k channels requesting a request of the dispatcher is granted at most
4k + 3 cycles after the cycle in which it is decided, and the requester
decides its next request five cycles after the grant of a write. A request
therefore waits at most W_k = 4k + 8 cycles behind one request of the
dispatcher, counted between the cycles in which the two are decided, for
1 <= k <= 8 (W = 40 with eight channels requesting), and W_0 = 9 with none,
which allows for a single grant to a channel in the cycle in which the request
is decided. The bounds below follow for a job X beside up to three other
read-outs, and none depends on another job's group count.

* A word of X offered while X's entry can take it is taken at most 13 cycles
  later. Each lower engine offers at most four words per group of at least 37
  cycles, and the engine reads a group only after the last word of the one
  before is taken.
* A burst of X is sent, up to its last beat, at most (9 + s) W_k + 1 cycles
  after it becomes full, where s is the number of status writes presented
  meanwhile. Ahead of it are the request already presented, at most three
  bursts of other entries, a read after each result burst and the status
  writes.
* The end-to-status delay of X is at most its figure alone plus 13 cycles for
  each group (one for an ungrouped result), (9 W_k + 1) for each burst, W_k for
  each status write presented during its read-out, four for its count, and the
  end services that its hand-off and its status wait for. An end service takes at most 2 W_k + 13
  cycles, L + 8 more for a drain, and 12 W_k + 13 for a status held until its
  slot's last burst is sent.
* A job whose final unit is a write channel and which runs for T enabled
  cycles alone takes at most T' = T + 4 x r x (ceil(T' / 37) + 2) + W_k cycles
  beside r read-outs, plus the end services its status waits for and up to
  eight cycles of its record writes behind counts and status beats. Each grant
  of a result burst within its run, and each read-out's own status write,
  delays one of its own grants by at most four cycles, an entry fills at most
  one burst per 37 cycles, and its status request can wait behind one
  request.
* A job posted during read-outs, while no channel of another job requests, is
  fetched by the first poll round that starts after its sequence word is
  written, at most POLL_INTERVAL + 5 x (W_0 + 4) + L + 4 enabled cycles after
  that write, because each poll read waits behind at most one result burst,
  plus W_0 for each status write and each argument read of another job in
  that time, and the end services that hold the round back (at most two for
  each read-out and one for each other job that ends).
  It is started at most its fetch-to-start figure on an idle tile (table
  below) plus W_0 for each of its argument reads (the header burst, one burst
  per stage and 37 per matcher) and up to eight cycles of its record writes
  after its fetch, when its units are free and no other job ends meanwhile.

Four grouped read-outs beside no channel give W_0 = 9, so a burst of X is sent
within 82 cycles of becoming full, plus 9 for each status write in that time.

A fetch is decided on the second beat of its poll reply, and the new HEAD and
SEQ are written to the tile registers in the next enabled cycle, which can be
the first with the queue disabled. The tile registers serve a host access to
any HEAD or SEQ that falls in that cycle one cycle later, so it always comes
after the advance.

The dispatcher sends at most one trace event per cycle. A job end whose status
write is granted in the cycle of a dispatch is sent in the next cycle, while
the end sequencer still holds its fields for the write beats.

The start and end sequencers keep their words in two stores, 512 x 64 for the
argument, descriptor and pattern words of the job being started and 64 x 64
for the slot records and the status burst being written. The writer keeps its
four bursts in a 16 x 64 register file, the result areas in a 4 x 21 one read
by the send order and the rows in in a 4 x 32 one read by the count order.
A matcher's
pattern, 37 bursts, is copied from the first store into the matcher 32 bits
per cycle, 296 cycles per matcher. The table below
gives the cycles measured on an idle tile with the stall enable always high
and only the job's own queue enabled. Fetch to start counts from the second
beat of the poll reply at the tile memory port to the cycle in which the job's
units see their start. At the top level the figure is the stamp of the job's
dispatch event, less the stamp of its poll reply's memory reply event, less
one. The tile memory arbiter registers that event one cycle after the beat, so
the top level gives one cycle less for the same job. A stage whose
port 1 reads a column takes three cycles more than one without, because the
channel's four configuration words replace one skipped cycle, so the
two-column selection of the top-level testbench measures 104.

.. table:: Dispatcher cycles on an idle tile

   ==================================================  ==============  =========  ============================
   Job                                                 Fetch to start  Top level  End flag to status request
   ==================================================  ==============  =========  ============================
   one-stage selection, one column                     102             101        15
   two selections and two multiply-adds, four columns  210             209        15
   ending in a write channel
   Q6, ending in aggregation                           177             176        28
   ==================================================  ==============  =========  ============================

Each figure is one or two cycles higher when other queues are enabled, because
their poll reads can be presented ahead of the job's argument reads (five
queues at a poll interval of 16 give 103, 212 and 179). The figures were
measured at 53ae31e, whose dispatcher is that of release 1.3.

The writer's size follows from its parts. Its queue (4 x 59) and burst buffer
(4 x 64) are 31 TRELLIS_DPR16X4 cells, and its registers, the writer and
results-written bits of the eight slots and the wider requester add 119
flip-flops net of the end sequencer's burst registers that moved into it. Its
logic is the end sequencer's read-out moved across, plus the result and status
sources of the memory write data (64 LUT4), the fourth requester (about 30),
the rows in taken at the hand-off and the rows read back for the status (about
64), the cut unit lists and the units freed at the hand-off (about 70) and the
writer's control. The table below compares the dispatcher alone with release
1.1 (make control-ooc at 50 MHz constrained a third higher).

.. table:: Dispatcher alone, release 1.1 and with the result writer

   ==================  =====  =====  ===  ===============  =========
   Commit              LUT4   FF     EBR  TRELLIS_DPR16X4  Fmax
   ==================  =====  =====  ===  ===============  =========
   f55b230 (1.1)       3,763  1,332  4    0                93.92 MHz
   1ff2d8a (writer)    4,028  1,451  4    31               95.68 MHz
   ==================  =====  =====  ===  ===============  =========

Placed and routed, a DPR16X4 cell takes about eight logic cells with its write
port, so the dispatcher's row of the whole design is expected to grow by about
265 + 31 x 8, some 510 logic cells, 119 flip-flops and no EBR, against the
5,036 logic cells, 1,950 FF and 4 EBR of release 1.1 (f55b230 seed 1).

The entries of release 1.4 are derived the same way, against the single entry
they replace. Each entry keeps in flip-flops its slot (3), grouped, busy and
full bits, the position in its burst (2), the rows counted (32) and the bursts
sent (9), 49 bits, and the two queues of engines with their pointers take 30
more with the yield and the presented bit, about 228 flip-flops against the
118 of the single entry, the queue pointers and the writer's state, so 110
more. The burst buffer stays 16 cells, and the result areas and rows in take
6 and 8 cells in place of the queue's 15, one DPR16X4 fewer. The logic adds
the select of the taking engine's rows in front of the one rows adder (about
64 LUT4), the count word's select by the count order (about 64), the bursts
sent selected by the send order (about 18), the take ready's priority and each
entry's take and fill control (about 50), the two queues (about 30) and the
yield and the slot of the count (about 10), less the single entry's control
(about 40). That is about 200 LUT4, so the dispatcher alone is expected at
about 200 LUT4 and 110 flip-flops above release 1.3, and its row of the whole
design at about 200 logic cells more, and up to 310 where the new flip-flops
find no free place beside a LUT, against 5,697 logic cells at 38b80ef (seed 1).

Out of context the dispatcher of 9f4c787 maps to 4,481 LUT4, 1,564 FF, 4 EBR
and 30 TRELLIS_DPR16X4 at 93.15 MHz, 453 LUT4 and 113 FF above 38b80ef, so the
flip-flops and cells match the derivation and the LUT4 exceed it by more than
double. The difference was traced on trial copies of the writer of a61215d
(4,453 LUT4), each with one part taken out, as the table below gives. The
parts share logic, so their figures do not add to the total.

.. table:: Parts of the writer taken out of trial copies, a61215d

   =========================================================  ==========  =======
   Part taken out                                             LUT4 saved  Derived
   =========================================================  ==========  =======
   rows counted: four counters, their two selects, the adder  362         128
   the count word's select alone                              142         64
   send and count orders (head selects)                       106         30
   bursts sent: four counters and their select                90          18
   take ready's priority                                      66          50
   yield                                                      60          10
   =========================================================  ==========  =======

A select of four 32-bit words takes about three LUT4 per bit without wide
function cells, not two, and each entry's registers need their own load logic,
which the single entry of release 1.3 had once and the four entries have four
times. The derivation left that logic out. The yield sits in front of the
requester's request select, where it touches every presented address. A first
version that selected the entries' fields by part-selects indexed by engine
took 4,587 LUT4, because a 9-bit field at an index times nine mapped to a
shifter. Case selects, a shared incrementer of the bursts sent and a first-word
bit in place of clearing the rows at the hand-off took it to 4,453.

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
because the wrappers carry no collision bypass. No unit issues such a read. The
behavioural models return the old word, report each such read as SRAM COLLISION
and count it in collision_count, and print the count at the end of a run, and
every testbench fails on either report. The instances and the reason each
never collides are listed below. The matchers' follow tables are
sb_register_file, 16 entries with an asynchronous read, which maps onto LUT
RAM. Their reads are used only while a job runs, after the build has ended.

.. table:: SRAM instances

   ===============================  =====  ========================================================================================
   Instance                         Count  Why no read meets a write of its address
   ===============================  =====  ========================================================================================
   channel buffer 512 x 72          8      a read needs a stored word and a write a free one; read mode keeps at most 508 stored
   pipe 512 x 72                    8      the almost-full flag keeps the occupancy at most 512; at 512 no word waits to be written
   group table 512 x 144            4      a row whose group is being written reads nothing and takes the forwarded entry; no row
                                           issues during the clear (section 7.10)
   matcher class table 512 x 32     8      loaded only while idle; a row write stops that cycle's build read
   dispatcher start store 512 x 64  1      regions are written by read beats and read in later steps of the start sequencer
   dispatcher record store 64 x 64  1      a record is written at commit and read only after its slot's end flag
   trace buffer 6,144 x 18          4      read only during a host read, of an entry below TRACE_COUNT, written in earlier cycles
   ===============================  =====  ========================================================================================

7.10 Aggregation engine
-----------------------

The aggregation engine has two paths. The two-value path serves ungrouped
count and sum: each word's two valid values are added in one cycle and the pair
is added to a 64-bit total in the next, so it takes one word per cycle. The
one-value path serves grouped jobs and every job with minimum and maximum. A
word is held, and its rows issue one per cycle into a read-modify-write of the
group table. The table is an sb_sram_1r1w of 512 x 144, one entry per group, laid
out as below.

.. table:: Group table entry

   =======  ================================
   Bits     Field
   =======  ================================
   31:0     count
   79:32    sum, signed 48 bits
   111:80   minimum
   143:112  maximum
   =======  ================================

Each table takes four 512 x 36 block RAMs, and the four engines 16, the
specification's estimate. Release 1.0 wrote bits 143:80 as 0, so synthesis
removed them and the engines took 12.

A row reads its entry in its issue cycle. In the next cycle the adder forms
the new sum, an incrementer the new count and two comparators the new minimum
and maximum, and the entry is written. A row whose entry is written in its own
issue cycle, because the row issued just before it counted in the same group,
drops its read (section 7.9) and takes count, sum, minimum and maximum from the
registers of that write. No row is ever held, with or without minimum and
maximum. A row whose entry holds a count of 0 takes its value as both minimum
and maximum. Signed order is compared as unsigned order with the sign bits
inverted. A row that does not count, or whose group id is not below G, reads
and writes nothing. The forwarding test compares the nine address bits of the
group id, so a row with an id of 512 or more can match the row before it, and
it still ends the job with GROUP_RANGE in its issue cycle. In an ungrouped job
the group id of every row is taken as 0 and never checked, so with port 1
connected as a row mask its values play no part.

The table is cleared through the same write. In each clear cycle the four
fields of the entry are taken as a count of all ones, a sum, minimum and
maximum of 0 and a value of 0, so the incrementer, the adder and the
comparators form an entry of zeros. This replaces a 144-bit select in front
of the write data. No word is taken and no row issues until the clear has
ended, so no read meets a clear write. A job of G groups clears for G cycles,
and an ungrouped one with minimum and maximum for one.

A grouped job issues every row whose group slot is valid, so that its group id
is checked, and writes only rows that count. An ungrouped job with minimum and
maximum uses entry 0 for every row, issues only the rows that count and keeps
its count and sum on the two-value path, in 64 bits. A word is taken in a
cycle in which at most one row of the word before it is waiting, because that
row then issues. The rows of a job are done in the first cycle that comes
after the issue of its last row and at least three cycles after the issue of
its last counted row, and the two-value path in the third cycle after the take
of its last word. No job's rows are done before the cycle after the take of
its last word, and an ungrouped job with minimum and maximum reads entry 0
back only when both its paths are done. A row is thus kept in flight for one
cycle after its table write, and a job without minimum and maximum ends in
the same cycle as in release 1.0, when the write came a cycle later. An
overflow is found in the cycle after the row's issue, in which its entry is
written, forwarded or not. Release 1.0 found it in the same cycle, its add
cycle, with the write a cycle later. In an ungrouped job the sum of entry 0
is neither checked nor used, so it can pass the 48-bit range without an
error.

Errors of older rows win. An overflow found in a row's write cycle wins over a
group id error of the row issued in the same cycle, which is the row just
behind it and may be a row forwarded from it. A word whose last flags disagree
is not taken, and the mismatch ends the job in the cycle in which the rows of
the earlier words are done by the rules above, so an error of an earlier row
wins over it.

The rates are listed below for a stream that is never stalled and never late.
On the one-value path a word takes one cycle for each row that issues, and at
least one.

.. table:: Aggregation rates

   ===================================  ===================================================
   Job                                  Rows per cycle
   ===================================  ===================================================
   ungrouped                            2
   ungrouped with minimum and maximum   1, and only rows that count issue
   grouped                              1
   grouped with minimum and maximum     1
   ===================================  ===================================================

A grouped job reads two columns, so at one row per cycle it takes every slot
of the tile port (section 5.4), like a grouped job without minimum and
maximum, and a poll read or another job's port traffic then costs it cycles.
The order of the group ids changes no cycle. A grouped job with minimum and
maximum takes the tile cycles of the same job with any other group ids that
are all below G, and over runs of one group it takes those of the same job
with alternating ids.

A job with minimum and maximum also takes more cycles around its rows. An
ungrouped one clears entry 0 in one cycle at its start, which falls before its
first word arrives, and reads it back in two at its end. Its last counted row
issues n cycles after the take of its first word for n counted rows, two to
a word, and its rows are done three cycles later, where the same job without
minimum and maximum is done n/2 + 2 cycles after its first take. With the two
cycles that read entry 0 back it therefore takes n/2 + 3 tile cycles more than
that job, less every cycle in which that job waited for a word after its
first. A grouped one reads out four result words per group in
place of two, and its results are written as one burst per group in place of
one per two groups.

The results are read back entry by entry into the count and sum registers,
the average is formed by a 32-step restoring division of the magnitude, and
the words leave on the result stream. The next entry is read only after the
last word of a group has been taken. In a job with minimum and maximum, word 3
of a group or of the ungrouped result is taken straight from the table's read
register, which holds until the next read. In any other job word 3 is 0,
because the register can still hold an entry of an earlier job.

The cells of the forwarding were found inside the engine before the RTL was
changed, on the engine alone with synth_ecp5 -nowidelut and stat, as in the
baseline. Each step was a trial copy of the engine. The table below gives
the steps. The limit of a tenth applies to
logic cells and is 1,755 for one engine out of context.

.. table:: Logic cells of one engine by design step, release 1.3

   ============================================================  ===========  ===
   Step                                                          Logic cells  FF
   ============================================================  ===========  ===
   release 1.0 (276757b)                                         1,596        716
   release 1.2 (c928855), minimum and maximum held               1,727        628
   minimum and maximum forwarded, no hold                        1,857        692
   table cleared through the add stage, no write data select     1,700        692
   ============================================================  ===========  ===

Forwarding costs 130 cells, 64 of them for the two 32-bit selects in front of
the comparators. Taking the clear out of the write data saved 157. The count
and sum, 80 bits, leave carry chains, which cannot absorb a select, so each of
their bits took a cell of its own. The other 77 cells come from the minimum
and maximum bits and from the mapper's different cover of the logic around
them, which was not traced further. In the add stage's base selects the clear
is one more input of a LUT that already selects between the read data and the
forwarding registers. Differences of about 10 cells between runs of equal
logic are within the mapper's scatter. The committed RTL and the routed figure
of the four engines are given in the release record.

The block RAM count grows from 12 to 16 for the four engines because the
144-bit entry that release 1.0 reserved is written from release 1.1 on.
Release 1.1 took 1,727 logic cells for one engine out of context and 7,274 for
the four engines in the routed whole design against 6,826
(runs/2026-12-23-aggregation-extremes.rst), and release 1.2 7,506
(runs/2026-12-23-release-1.2-checks.rst).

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

The receive buffer holds 16 KB, ten full frames. At most 36 frames of any size
wait in it, the 4 lengths of its frame-length FIFO and the 32 of its queue, and
a frame that ends while both are full is dropped. The host's window of 32 requests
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
take the middle block RAM row. The four pipes of each half are spread along
their block RAM row between the two aggregation tables.

.. table:: Hard block sites

   ===================================  =========  ===  ===========  ======
   Unit                                 Primitive  Row  Columns      Blocks
   ===================================  =========  ===  ===========  ======
   Multiply-add engines 0 to 2          MULT18     10   4 to 110     48
   Column stream channels 0 to 3        EBR        22   8 to 24      8
   Pipe 0                               EBR        22   28 to 34     2
   Aggregation table 0                  EBR        22   37 to 46     4
   Pipes 1 and 2                        EBR        22   48 to 63     4
   Aggregation table 1                  EBR        22   66 to 76     4
   Pipe 3                               EBR        22   79 to 86     2
   MAC receive and transmit buffers     EBR        22   96 to 120    10
   Speed bridge return FIFO             EBR        46   4 to 6       2
   Matchers 0 to 3, nine columns apart  EBR        46   17 to 46     4
   Dispatcher stores                    EBR        46   53 to 60     4
   Trace buffer                         EBR        46   62 to 120    24
   Multiply-add engines 3 to 5          MULT18     58   4 to 110     48
   Column stream channels 4 to 7        EBR        70   8 to 24      8
   Pipe 4                               EBR        70   28 to 34     2
   Aggregation table 2                  EBR        70   37 to 46     4
   Pipes 5 and 6                        EBR        70   48 to 63     4
   Aggregation table 3                  EBR        70   66 to 76     4
   Pipe 7                               EBR        70   79 to 86     2
   Matchers 4 to 7, spread              EBR        82   40 to 118    4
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

The pipes were first packed side by side in columns 40 to 55 of rows 22 and
70, where they made the densest routing of the design without matchers, which
then climbed past 2,500 overused wires. With the pipes spread that
design routes on all four seeds.

The whole design is routed by router1. router2 brought its overuse down to
between 1,457 and 3,142 wires on every seed and then climbed, with or without
timing weights (Known Issues, W24), while router1 routes it in 19 to 28
minutes per seed (releases 1.0 and 1.1). With router1
every clock meets its target, hold included, on all four seeds (Run Record:
Whole Design Routed with router1).

The figure below is the placement of the whole design of release 1.1
(f55b230) on the committed seed 1, from make fpga-full. scripts/flow/placement_png.py gives
each unit's cells one colour and writes the legend beside the picture, and
the legend is not committed. The crossbar is red, the dispatcher green, the
shell yellow and the trace purple.

.. figure:: ../runs/images/2026-12-23-release-f55b230-seed1.png

   Placement of the whole design, f55b230, seed 1
