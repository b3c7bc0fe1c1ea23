Pin and bank plan
=================

The image uses 42 pins of the LFE5U-85F in the CABGA554 package. The PHY sits
on the top edge in bank 0, the two LVDS links on the left (bank 7) and right
(bank 2) edges, the timing endpoint and the board oscillator on the left in
bank 6, and the boot flash, board reset, reconfiguration line and LEDs on the
bottom in banks 8 and 4. The pinout is frozen. constraints/pins.csv and
constraints/clocks.csv are the reference tables, constraints/mimo.lpf is
written from them by hand, and flow/check_constraints.py fails whenever the
three disagree or a ball does not match the Trellis I/O database.

Banks
-----

=====  ======  =====  ==================================================
Bank   Side    VCCIO  Use
=====  ======  =====  ==================================================
0      top     2.5 V  RGMII, MDIO, PHY reset and interrupt
1      top     2.5 V  no signal
2      right   2.5 V  link 1
3      right   none   no signal, VCCIO is left to the board
4      bottom  3.3 V  board reset, reconfiguration request, LEDs
5      bottom  none   no balls in CABGA554
6      left    2.5 V  timing endpoint, 25 MHz oscillator
7      left    2.5 V  link 0
8      bottom  3.3 V  boot flash (configuration pins)
=====  ======  =====  ==================================================

Every LVDS port is one top-level port placed on the A ball of a true LVDS
pair. The B ball in the pair column is its complement and is claimed by the
port, and is not given to another signal.

Ports
-----

==================  =====  =====  ====  ======  ========  =====  =================
Port                Dir    Ball   Bank  Side    Standard  Pair   Pin function
==================  =====  =====  ====  ======  ========  =====  =================
clk25               in     W2     6     left    LVCMOS25         LLC_GPLL0T_IN
rgmii_rxc           in     A12    0     top     LVCMOS25         PCLKT0_0
rgmii_rx_ctl        in     E11    0     top     LVCMOS25         PCLKT0_1
rgmii_rxd[0]        in     D11    0     top     LVCMOS25         PCLKC0_1
rgmii_rxd[1]        in     C11    0     top     LVCMOS25         GR_PCLK0_1
rgmii_rxd[2]        in     B11    0     top     LVCMOS25         GR_PCLK0_0
rgmii_rxd[3]        in     A10    0     top     LVCMOS25
rgmii_txc           out    C10    0     top     LVCMOS25
rgmii_tx_ctl        out    B10    0     top     LVCMOS25
rgmii_txd[0]        out    E10    0     top     LVCMOS25
rgmii_txd[1]        out    D10    0     top     LVCMOS25
rgmii_txd[2]        out    D9     0     top     LVCMOS25
rgmii_txd[3]        out    C9     0     top     LVCMOS25
phy_mdc             out    E8     0     top     LVCMOS25
phy_mdio            inout  D8     0     top     LVCMOS25
phy_reset_n         out    B8     0     top     LVCMOS25
phy_int_n           in     C8     0     top     LVCMOS25
link0_data[0]       out    D4     7     left    LVDS      D3
link0_data[1]       out    D2     7     left    LVDS      E1
link0_clk           out    F2     7     left    LVDS      F1
link0_data[2]       out    F5     7     left    LVDS      F4
link0_data[3]       out    J6     7     left    LVDS      K6
link0_status        in     K5     7     left    LVDS      J4     GR_PCLK7_1
link1_data[0]       out    D23    2     right   LVDS      D24
link1_data[1]       out    D25    2     right   LVDS      E26
link1_clk           out    F25    2     right   LVDS      F26
link1_data[2]       out    F22    2     right   LVDS      F23
link1_data[3]       out    J21    2     right   LVDS      K21
link1_status        in     K22    2     right   LVDS      J23    GR_PCLK2_1
tim_clk             in     H3     6     left    LVDS      J3     PCLKT6_1
tim_pps_utc         in     K2     6     left    LVDS      J1     GR_PCLK6_0
flash_cs_n          out    AA2    8     bottom  LVCMOS33         CSSPIN
flash_mosi          out    AE2    8     bottom  LVCMOS33         D0/MOSI
flash_miso          in     AD2    8     bottom  LVCMOS33         D1/MISO
flash_wp_n          out    AF2    8     bottom  LVCMOS33         D2
flash_hold_n        out    AE1    8     bottom  LVCMOS33         D3
board_reset_n       in     AA22   4     bottom  LVCMOS33
reconfig_n          out    AA23   4     bottom  LVCMOS33
led[0]              out    AB24   4     bottom  LVCMOS33
led[1]              out    AA24   4     bottom  LVCMOS33
led[2]              out    AB25   4     bottom  LVCMOS33
led[3]              out    AA25   4     bottom  LVCMOS33
==================  =====  =====  ====  ======  ========  =====  =================

The flash pins carry the shortened names of their configuration functions.
pins.csv keeps the database's full names (for example
HOLDN/DI/BUSY/CSSPIN/CEN for AA2), and the check compares those.

I/O settings
------------

==========================  ==============================================
Ports                       Settings beyond IO_TYPE
==========================  ==============================================
RGMII inputs, clk25         PULLMODE=NONE
RGMII outputs               SLEWRATE=FAST
phy_mdc, phy_reset_n        SLEWRATE=SLOW
phy_mdio                    SLEWRATE=SLOW PULLMODE=UP
phy_int_n                   PULLMODE=UP
LVDS outputs                none
LVDS inputs                 DIFFRESISTOR=100
flash_cs_n                  DRIVE=8 SLEWRATE=FAST PULLMODE=UP
flash_mosi                  DRIVE=8 SLEWRATE=FAST
flash_miso                  PULLMODE=UP
flash_wp_n, flash_hold_n    DRIVE=4 SLEWRATE=SLOW PULLMODE=UP
board_reset_n               PULLMODE=UP
reconfig_n                  DRIVE=8 OPENDRAIN=ON PULLMODE=UP
led[3:0]                    DRIVE=8 SLEWRATE=SLOW
==========================  ==============================================

No DRIVE is given on the 2.5 V pins. nextpnr 0.11.1 warns that Trellis can set
DRIVE only on 3.3 V pins, so such a setting would be dropped without effect,
and those outputs run at the default drive. reconfig_n is open drain because
it pulls the board's PROGRAMN net low and must not drive it high.
DIFFRESISTOR=100 and OPENDRAIN=ON both reach the bitstream configuration
(PIOA.DIFFRESISTOR 100 and PIOB.OPENDRAIN ON in the text configuration of the
pin test).

Why these pins
--------------

Clock inputs sit on pins with a dedicated path to their destination, so no
clock enters through general routing:

* clk25 is on LLC_GPLL0T_IN, the input pin of the lower-left PLL, which is the
  core PLL. The upper-left and upper-right PLLs belong to the links. The
  lower-right PLL's input pin is in bank 3, which carries nothing else, so the
  lower-left corner with its input in the 2.5 V bank 6 is the one that fits.
* rgmii_rxc is on PCLKT0_0 and reaches a top DCC directly. The five receive
  inputs are the next balls along bank 0, so the IDDRX1F flops and the clock
  enter the die close together.
* tim_clk is on PCLKT6_1, the only primary clock pair of bank 6 whose true
  side is an A pin, so it is a proper LVDS input with its complement J3.

The links need true LVDS outputs and ODDRX2F gearing, both of which exist on
the A pins of the left and right banks. Bank 7 has eight A pins in CABGA554
(PIC rows 11 to 44) and bank 2 the same rows. Each link takes rows 14, 17, 20,
35, 38 and 41. Row 11 is left free because its A ball is the upper PLL's
input pin, and row 44 because it is the bank's primary clock pair. The
forwarded clock is on row 20, between the two pairs of data lanes, and the
status input on row 41. Each link's PLL is at the corner next to its bank and
drives that bank's ECLKSYNCB over the dedicated PLL output wire. The edge
clock reaches every pin of the bank, so all six pairs are served from one
ECLK. clocks.rst gives the PLL sites and settings.

The flash uses the master SPI configuration pins of bank 8. Its chip select is
CSSPIN (AA2), which is the select that the configuration engine drives when it
boots from SPI flash. SN (AB2) is the slave-mode select and is left alone.
MCLK is a dedicated configuration pin with no ball in the database, so it is
no port and is driven through USRMCLK. Bank 4 has 14 balls and holds the six
board signals.

Board assumptions
-----------------

These are assumed, not known from the board, and every interface budget that
depends on them marks them as assumed:

* The PHY is strapped for 1000BASE-T with its internal RGMII delays on in both
  directions. rgmii_rxc then arrives already centered in the receive data,
  which the image captures with no delay of its own, and the image sends
  rgmii_txc edge-aligned with its data.
* Each LVDS output is terminated with 100 ohm at its receiver on the
  beamforming device. The LVDS inputs (link status and the timing endpoint)
  have no termination on the board and use the on-die 100 ohm resistor.
* clk25 is a single-ended 2.5 V oscillator.
* The board pulls PROGRAMN, the flash's WP and HOLD lines and the flash chip
  select up.
* A LED is lit when its pin is driven high.

Checking
--------

flow/check_constraints.py reads the LPF statement by statement and fails on
any line it cannot parse. Every LOCATE, IOBUF and FREQUENCY statement must
match the tables exactly, in both directions, so a missing, added, moved,
swapped or changed statement fails. The tables are checked against the I/O
database: the ball exists in CABGA554, the bank, side, PIO letter and pin
function are as stated, every LVDS port is in a left or right bank on an A
pin with the stated B mate, no ball or mate is used twice, every bank has one
VCCIO and every port clock is on a PCLK or PLL input pin. With
``--nextpnr-log``, ``--netlist`` and ``--routed`` the check also confirms that a
nextpnr run placed every port at its ball, applied every frequency, found no
unknown net and no PLL whose settings disagree with the LPF, that the
synthesized top level has the table's ports and no others, and that clocks use only
dedicated clock wires. tests/constraints/test_constraints.py runs all of this
on the committed files, on planted faults and on the pin test described in
clocks.rst.
