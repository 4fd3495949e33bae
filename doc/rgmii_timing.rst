.. ============================================================================
.. rgmii_timing.rst  RGMII, flash and UART interface timing budget
.. ============================================================================

=============================
RGMII Interface Timing Budget
=============================

1 Interface
===========

The PHY is joined by RGMII at 125 MHz (T = 8 ns), four data bits and a
control bit in each direction on both clock edges. All RGMII pins are in bank 2
at 2.5 V (LVCMOS25).

The transmit data and TX_CTL leave through DDR output cells clocked by
eth_tx_clk, with the low nibble while the clock is high. TXC leaves through a
DDR output cell with D0 = 1 and D1 = 0, clocked by eth_tx_clk90. PLL_ETH delays
CLKOS by 1.25 VCO periods of 1.6 ns, so eth_tx_clk90 lags eth_tx_clk by 2.0 ns
and every TXC edge falls in the middle of a nibble at the pins.

RXC enters on the clock pin N21 (PCLKT2_0) and drives a global buffer
directly. RXD and RX_CTL go straight from their pads into DDR input cells
clocked by that buffer, with no delay element in either path.

The design assumes the PHY strapped for RGMII with its receive clock delay on
and its transmit clock delay off (the mode often called RGMII-RXID). The FPGA
therefore sees a centred receive clock and itself sends a centred transmit
clock. MDIO is not driven, so the strap alone sets the mode.

2 Figures
=========

The PHY figures below are those of the RGMII specification (Reduced Gigabit
Media Independent Interface, version 2.0, timing table). They are assumed to
hold for the board part, whose datasheet figures are not used here.

.. table:: PHY figures, all assumed

   =======================================  ==============  ===============
   Figure                                   Value           Used
   =======================================  ==============  ===============
   TskewT, output skew without delay        -0.5 to 0.5 ns  no
   TskewR, input skew without delay         1.0 to 2.6 ns   no
   TsetupT, output setup with delay         1.2 ns min      receive
   TholdT, output hold with delay           1.2 ns min      receive
   TsetupR, input setup, centred clock      1.0 ns min      transmit
   TholdR, input hold, centred clock        1.0 ns min      transmit
   Clock duty cycle at 1000 Mb/s            45 to 55 %      both
   =======================================  ==============  ===============

The FPGA figures come from the Trellis timing database for speed grade 8 (the
file ECP5/timing/speed_8/cells.json under /usr/local/share/trellis/database),
as the minimum and maximum of its three corners, except where marked. The
database holds no delay for the global clock network, and nextpnr routes it at
zero delay, so the clock figures are assumed.

.. table:: FPGA and board figures

   ===========================================  =================  ========
   Figure                                       Value              Source
   ===========================================  =================  ========
   DDR output cell, clock to output             0.739 to 0.743 ns  Trellis
   DDR input cell setup, hold                   0.305, 0.197 ns    Trellis
   I/O output register setup                    0.113 ns           Trellis
   LVCMOS25 output buffer                       1.736 to 1.766 ns  Trellis
   LVCMOS25 input buffer                        0.826 to 0.876 ns  Trellis
   PLL_ETH output duty cycle                    45 to 55 %         assumed
   Clock skew between bank 2 I/O cells          0.3 ns             assumed
   Receive clock over data delay at the IDDR    0.0 to 0.5 ns      assumed
   Board trace mismatch, clock to data          0.1 ns             assumed
   ===========================================  =================  ========

The clock skew figure is the largest difference in clock arrival between two
bank 2 I/O cells, measured from their PLL outputs, so it covers the eth_tx_clk
and eth_tx_clk90 networks and the phase error between CLKOP and CLKOS. The
receive clock over data figure is the delay from the RXC input buffer to the
clock pin of an IDDR cell, less the delay from the data input buffer to its
IDDR. nextpnr gives it as 0.20 ns (0.25 ns from the pad to the global buffer,
0.05 ns from a data pad to its IDDR, nothing on the global network).

3 Budget
========

3.1 Transmit
------------

Both clocks pass through the same DDR output cell and output buffer, so their
spreads (0.004 and 0.030 ns) add to the clock skew. TXC therefore changes
between 1.666 and 2.334 ns after the data at the FPGA pins. At 45 % duty cycle
the shorter nibble lasts 3.6 ns, so the data holds for at least
3.6 - 2.334 = 1.266 ns after the TXC edge. At the PHY the trace mismatch takes
0.1 ns from both.

A PHY with its transmit clock delay on would move the sampling point by about
2 ns more, onto the next data change, and cannot be used with this design.

3.2 Receive
-----------

With its receive delay on, the PHY holds the data valid 1.2 ns before and after
each RXC edge, and 1.1 ns after the trace mismatch. At the IDDR the clock
arrives later than the data by the receive clock over data delay d, plus up to
0.05 ns of input buffer spread. The setup margin is 0.745 + d and the hold
margin 0.853 - d, both in ns.

The two PHY modes need different values of d. The table below gives the range
of d for which both margins are positive.

.. table:: Receive clock over data delay by PHY mode

   ========================  ===================
   PHY receive clock delay   d for both margins
   ========================  ===================
   on (assumed)              -0.74 to 0.85 ns
   off                       0.96 to 2.75 ns
   ========================  ===================

The assumed range of d, and the 0.20 ns that nextpnr gives, fit only the mode
with the PHY's delay on. Note that the real insertion delay of the global
clock network is in neither the database nor nextpnr. Should it add more than
0.85 ns to the clock path, the receive hold margin is negative. Between 0.96
and 2.75 ns the PHY would have to be strapped with its receive delay off
instead.

3.3 Margins
-----------

The margins below are the slack left after the receiving end's own setup and
hold time, at 45 % duty cycle and with the assumed figures.

.. table:: Margins at 125 MHz

   ==================================  ====================  =======  =======
   Path                                Requirement           Setup    Hold
   ==================================  ====================  =======  =======
   Transmit at the FPGA pins           TsetupT, TholdT       0.47 ns  0.07 ns
   Transmit at the PHY pins            TsetupR, TholdR       0.57 ns  0.17 ns
   Receive at the IDDR, d 0.0 to 0.5   0.305, 0.197          0.75 ns  0.35 ns
   Receive at the IDDR, d 0.20         0.305, 0.197          0.95 ns  0.65 ns
   ==================================  ====================  =======  =======

The FPGA pins are held to the transmitter figures of the specification, which
a PHY built to it expects. The smallest margin, 0.07 ns of transmit hold, comes
from the duty cycle. At 50 % it grows to 0.47 ns.

4 Slow interfaces
=================

4.1 Configuration flash
-----------------------

The flash master runs in mem_clk and toggles the SPI clock every second cycle,
so the flash sees 25 MHz in mode 0 (40 ns a bit). The clock reaches the CCLK
pin through USRMCLK. MOSI, CS and the MISO sampling flip-flop are fabric
registers, and MISO is sampled at the last mem_clk edge before the clock
falls, 10 ns after it rose.

The figures below are assumed for a common SPI NOR part, except the routed
nets, which are the largest of the four routed seeds of section 5.

.. table:: Flash figures

   ======================================  ==============  =================
   Figure                                  Value           Source
   ======================================  ==============  =================
   Clock low to output valid               8 ns max        assumed
   Output hold after clock low             0 ns min        assumed
   Data setup, hold to clock high          2, 5 ns         assumed
   Register to USRMCLK, MOSI and CS pads   4.7 to 6.3 ns   routed nets
   MISO pad to sampling register           5.0 to 6.3 ns   routed nets
   LVCMOS33 output, input buffer           1.82 to 2.19,   Trellis
                                           0.92 to 0.97
   USRMCLK to CCLK pin                     1.0 to 5.0 ns   assumed
   Board trace, each signal                0.5 ns          assumed
   ======================================  ==============  =================

MOSI changes with the falling clock edge and is sampled half a bit (20 ns)
later, so only the difference between the clock and data paths counts against
it. MISO must cross the whole loop from the falling clock edge through the
flash and back within 30 ns.

.. table:: Flash margins at 25 MHz

   ====================  ===========  ========  ========
   Path                  Requirement  Setup     Hold
   ====================  ===========  ========  ========
   MOSI at the flash     2, 5 ns      15.9 ns   10.8 ns
   MISO at the register  0, 0.23 ns   2.1 ns    23.3 ns
   ====================  ===========  ========  ========

The MISO setup margin is the one that shrinks with the assumed USRMCLK delay.
Every nanosecond more of it takes a nanosecond from that margin.

4.2 UART console
----------------

The console runs at 115,200 baud from mem_clk (868 cycles a bit, +0.006 %).
The receive line is sampled by the input register of its I/O cell and then
passes a two-flop synchronizer, and each bit is taken 434 cycles after the
start edge is seen, in the middle of the bit. A bit lasts 8.68 us, against pad
and routing delays of a few ns and 30 ns through the register and the
synchronizer, so the only limit is the baud rate difference. The stop bit is
sampled 9.5 bits after the start edge, so the two ends may differ by up to
5.2 % in rate. The routed check of section 5 requires the register in the I/O
cell of uart_rx on mem_clk, and the crossing check bounds the route from it to
the synchronizer by one mem_clk period.

5 Routed check
==============

scripts/flow/io_timing.py reads a routed netlist and the SDF that nextpnr writes
from it, and checks every RGMII pin against the figures of section 2. It was run
on the four routed seeds of the design without matchers at commit 7d4e462
(seeds 1 to 4). The worst figure of each path class is listed below. The data
input is the delay from the clock of a fabric register to the data input of its
DDR output cell, and its limit is one period less the I/O register setup and the
assumed clock skew.

.. table:: Routed check at 7d4e462

   ======  ================  ==========  ==========  ===============  ==========  ======
   Seed    Registers in I/O  TX skew     RX skew     RX clock over    Data input  Result
                                                     data
   ======  ================  ==========  ==========  ===============  ==========  ======
   1       11 of 11 pins     0.000 ns    0.000 ns    0.200 ns         1.54 ns     pass
   2       11 of 11 pins     0.000 ns    0.000 ns    0.200 ns         1.54 ns     pass
   3       11 of 11 pins     0.000 ns    0.000 ns    0.200 ns         1.64 ns     pass
   4       11 of 11 pins     0.000 ns    0.000 ns    0.200 ns         1.66 ns     pass
   Budget  all               0.3 ns      0.3 ns      0.0 to 0.5 ns    7.59 ns
   ======  ================  ==========  ==========  ===============  ==========  ======

Every RGMII pin has its DDR cell on the assumed clock on all four seeds, and
RXC reaches its global buffer straight from the pad. The RGMII path classes
pass on every seed. The run as a whole fails on the SDRAM output enable, which
the SDRAM budget describes.

The skews and the receive clock over data delay are nextpnr's figures, which
put no delay on the global network. They show that the clocks use the global
network and no fabric routing, but they do not measure its insertion delay,
which sets the receive hold margin of section 3.2.

From release 1.3 the check also fails unless uart_rx is taken in by an input
register in its I/O cell on mem_clk, which its report gives as the console
pin class. On seed 1 of the whole design at 1e1d574 the register sat in the
I/O cell of T1, and the path from it through the console's inverter to the
first synchronizer stage arrived at 4.762 ns against one mem_clk period. At
c928855 the pad itself reached that stage at 8.894 ns.
