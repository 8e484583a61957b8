Pin and bank plan
=================

The adapter uses 147 of the 259 user pins of the LFE5U-85F in CABGA554. The
PHYs take both the top and the bottom edge, the link takes the true-LVDS
pairs of the right side for its outputs and bank 6 on the left for its
inputs, and bank 7 holds the board clock and the slow signals. Every bank
runs at 2.5 V. The sites below are those of ``constraints/hn_top.lpf``, and
``scripts/check_lpf.py`` checks that file against the Trellis device
database.

Banks
-----

====  ======  ====  ====  ==================================================================
Bank  Edge    Pins  Used  Use
====  ======  ====  ====  ==================================================================
0     top     32    32    PHY 0 and 1, the receive group and TXC, TX_CTL of PHY 2
1     top     40    40    TXD of PHY 2, PHY 3 to 5
4     bottom  14    14    PHY 6, TXD2 and TXD3 of PHY 7
8     bottom  13    10    the rest of PHY 7. CSSPIN, MOSI and MISO stay with the flash
2, 3  right   80    38    link transmit: 18 data pairs and the forwarded clock on A/B pairs
6     left    48    38    link receive: 18 data pairs and the forwarded clock on a PCLK pair
7     left    32    13    board oscillator, reset, MDC, MDIO, PPS, eight PHY resets
====  ======  ====  ====  ==================================================================

Eight RGMII ports need 96 pins. The top and bottom edges hold 99, of which
three stay with the configuration flash, so both edges are full and PHY 2
and PHY 7 each straddle two banks. Only their transmit pins do, because each
receive group must see one VCCIO and one clock region. The transmit pins are
all driven by ODDRX1F on the global reference clock, so a split costs only
the skew of that clock between the two banks.

RGMII
-----

====  ================  ========================  ============  =============================  ==============
Port  RXC               RX_CTL, RXD[3:0]          Receive bank  TXC, TX_CTL, TXD[3:0]          Transmit banks
====  ================  ========================  ============  =============================  ==============
0     A12 (PCLKT0_0)    A13 B8 C8 A8 A9           0             D5 C5 B4 A4 A2 A3              0
1     E11 (PCLKT0_1)    D11 D9 C9 E8 D8           0             A5 A6 C6 B6 E6 D6              0
2     C11 (GR_PCLK0_1)  B11 C10 B10 E10 D10       0             A10 A11 B13 B14 A14 A15        0/1
3     E13 (PCLKT1_1)    E14 D16 E16 B16 C16       1             E19 D19 C19 B19 A18 A19        1
4     D13 (PCLKT1_0)    D14 A16 A17 B17 C17       1             A21 A22 B21 C21 D21 E21        1
5     C13 (GR_PCLK1_0)  C14 D17 E17 C18 D18       1             C22 D22 A23 B23 A24 A25        1
6     AB24 (fabric)     AA24 AB25 AA25 AE25 AD25  4             AF25 AE26 AD26 AC26 AB26 AA26  4
7     AA1 (D7/IO7)      AB1 AC1 AD1 AE1 AF2       8             AB2 AC2 AB3 AD3 AA22 AA23      4/8
====  ================  ========================  ============  =============================  ==============

On the top edge each RXC sits on a PCLK or GR_PCLK pin and reaches its
global network over the dedicated path. The bottom edge has no clock pins,
so RXC of PHY 6 and 7 reaches the global network through fabric routing.
The delay of that route is part of their receive budget and of their
ingress calibration (see the specification, Time stamping).

PHY pins in bank 8 are not driven by the configuration logic in master SPI
mode. The PHY resets have pull-downs, so the PHYs stay in reset until the
device is configured and the power-on reset has run for 2^20 core cycles.

Link
----

Every link pin is an LVDS pair, named by its true pin. The outputs use the
A/B pairs of banks 2 and 3, which have true LVDS drivers, and the pair at
row 92 (V24/W26) is spare. The inputs use bank 6 with 100 ohm differential
termination in the pad. The forwarded receive clock enters on PCLKT6_1,
which feeds the bank 6 edge clock directly.

=====  ===========  ====  ============  ====
Lane   Receive pin  Bank  Transmit pin  Bank
=====  ===========  ====  ============  ====
0      K2           6     C25           2
1      K3           6     D23           2
2      L2           6     D25           2
3      K1           6     F25           2
4      N1           6     F22           2
5      N3           6     J21           2
6      P4           6     K22           2
7      P6           6     K23           2
8      R4           6     K25           3
9      R6           6     L25           3
10     V4           6     N26           3
11     U6           6     P23           3
12     W4           6     R23           3
13     W5           6     V23           3
14     T3           6     W23           3
15     R3           6     T24           3
16     P2           6     P25           3
17     T2           6     V26           3
clock  H3           6     H24           3
=====  ===========  ====  ============  ====

Other pins
----------

=============  =======================  ====  =============================
Signal         Pins                     Bank  Note
=============  =======================  ====  =============================
``clk_osc``    C2                       7     ULC_GPLL0T_IN, input of PLL A
``rst_n``      D4                       7     pull-up
``mdc``        D3                       7
``mdio``       B1                       7     pull-up
``pps``        B3                       7
``phy_rst_n``  D2 E1 E3 D1 F2 F1 E4 F3  7     ports 0 to 7, pull-down
=============  =======================  ====  =============================
