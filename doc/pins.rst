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
7     AD3 (WRITEN)      AB1 AC1 AD1 AE1 AF2       8             AB2 AC2 AB3 AA1 AA22 AA23      4/8
====  ================  ========================  ============  =============================  ==============

On the top edge each RXC sits on a PCLK or GR_PCLK pin and reaches its
global network over the dedicated path. The bottom edge has no clock pins,
so RXC of PHY 6 and 7 reaches the global network through fabric routing.
The delay of that route is part of their receive budget and of their
ingress calibration (see the specification, Time stamping).

WRITEN (AD3) is the one pin of the package whose IOLOGIC has no
configuration in the Trellis database, so ecppack cannot write a DDR
register there. It takes RXC of PHY 7, which needs no IOLOGIC, and TXD[1]
of PHY 7 takes D7 (AA1). ``scripts/check_lpf.py`` fails a DDR port on
such a pin.

Left to nextpnr, that route changed from seed to seed (port 7 at 2.496 to
2.917 ns on seeds 2 and 4 of run 34 and 2.664 to 3.120 on seeds 1 and 6),
so ``flow/clock_routes.py`` fixes it before placement. It searches the
fastest path by pip delay from the pad to every free global buffer (DCCA),
over wires that no cell pin uses, binds the buffer to the nearest one and
binds the path with locked strength, which router2 keeps. Port 6 then
reaches RDCC0 on the right edge and port 7 LDCC0 on the left edge, both
through the mid-edge clock entry of their side (``JLRMPCLKCIB0``,
``JLLMPCLKCIB0``) instead of the quadrant entry that nextpnr chose:

====  ========  ===============  ==============  ============================
Port  DCCA      Grade 8          Grade 7         Before, run 34
====  ========  ===============  ==============  ============================
6     RDCC0     1.129 to 1.241   1.195 to 1.368  1.992 to 2.107 (BDCC0)
7     LDCC0     1.098 to 1.205   1.141 to 1.324  2.496 to 3.120 (LDCC0, from AA1)
====  ========  ===============  ==============  ============================

The figures are the pad-to-DCCA interconnect of the SDF on seeds 1 and 2
of ``tests/cases/rxc_route/run.sh``, which places and routes the receive
inputs of ports 6 and 7 alone. Both seeds give the same route pip for pip
at each grade, and both take 11 pips per clock. The whole design routed
at commit 08a540c with seeds 1 and 6 at grade 8, with RXC of port 7 still
on AA1, bound the same buffers and the same pips as the case on both
seeds. Port 7's row is from AD3, where its RXC moved from AA1 (1.327 to
1.442 at grade 8).

Ports 2, 3 and 5 take their clocks on clock pins whose path to a global
buffer still passes fabric, and the same search binds them (ports 3 and 5
from commit 7c181ab). Left to the router, port 3's route was 1.071 to
1.272 ns at grade 8 on most seeds but 1.023 to 1.229 on run 83 seed 1,
where its receive window lost setup by 0.007 ns. In the whole design the
search finds for them the buffers that the other clocks leave free, TDCC11
for port 3 and TDCC8 for port 5, at 0.860 to 1.043 and 0.988 to 1.164 ns at
grade 8 and 0.949 to 1.171 and 1.031 to 1.234 at grade 7 (runs 86 and 87,
the same on every seed), and port 2 TDCC10 as before. The receive inputs
of ports 2, 3 and 5 routed alone reach other, faster buffers (TDCC1 for
port 3 at 0.550 to 0.574 ns), so ``tests/cases/rxc_route/run.sh`` keeps to
ports 2, 6 and 7, and the windows of ports 3 and 5 are checked on the
whole design only.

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

Budgets
-------

Every external interface has a timing budget at the IOLOGIC, because
nextpnr times no path from a pad and the hold check reads only
register-to-register paths from the SDF. ``scripts/check_pins.py`` works
each budget out from the routed design of one seed: the interconnect of its
SDF, the I/O types, compiled delay taps and PLL settings of its netlist, the
frequencies of the LPF, the receive taps and the link eye search of the RTL,
and the Trellis timing data of the grade (``ECP5/timing/speed_8`` and
``speed_7``, ``cells.json``). A missed window fails it, and so do a missing
figure, net or path, an SDF line it does not understand, a netlist whose
taps differ from the RTL and a netlist routed for another grade.
``make pins-seed-N`` runs it with the grade in ``SPEED`` and with its
self-test, and ``make release-check`` passes a seed only if it passes.
Times are in ns.

================================================  ====================  ==============  =================================
Figure                                            Grade 8               Grade 7         Source
================================================  ====================  ==============  =================================
LVCMOS25 input buffer, pad to IOLOGIC             0.826 to 0.876        0.857 to 0.940  Trellis
LVCMOS25 output buffer                            1.736 to 1.766        1.841 to 1.844  Trellis
LVDS input buffer                                 0.437                 0.465 to 0.467  Trellis
LVDS output buffer                                0.957 to 0.959        1.011 to 1.013  Trellis
IDDRX1F setup, hold                               0.305, 0.197          0.353, 0.215    Trellis
IDDRX2F setup, hold to ECLK                       0.284, 0.098          0.365, 0.055    Trellis
ODDRX1F clock to output                           0.739 to 0.743        0.861 to 0.865  Trellis
ODDRX2F ECLK to output                            0.973 to 0.977        1.131 to 1.141  Trellis
pad to IOLOGIC, delay output to IDDR              0.050, 0.100                          routed
PLL output to DCCA                                0.150                                 routed
ECLKSYNCB to ECLK pins                            0.100                                 routed
DCCA and primary clock network (G)                0 to 0.5                              assumed
DELAYF and DELAYG step, range                     25 ps, 0 to 127 taps  same            assumed
RGMII receive setup and hold at the adapter pins  1.0, 1.0                              RGMII 2.0, assumed met by the PHY
RGMII clock to data skew at the PHY (TskewR)      1.0 to 2.6                            RGMII 2.0
board skew, RXC to RXD and TXC to TXD             +/-0.10                               assumed
host lane to forwarded clock at the adapter pins  +/-0.25                               assumed
PLL phase error between CLKOP and CLKOS           +/-0.10                               assumed
skew between two global networks                  +/-0.10                               assumed
edge clock skew between banks 2 and 3             +/-0.10                               assumed
================================================  ====================  ==============  =================================

nextpnr gives the DCCA and the primary clock network no delay, and the edge
clock network none beyond its ECLKSYNCB, so a clock's routed insertion is
its pad buffer and its route to the DCCA. The ECP5 and ECP5-5G High-Speed
I/O Interface technical note (Receive Aligned Interface, Transmit Centered
Interfaces) defines the same receive and transmit windows that we use here
and refers to the External Switching Characteristics of the ECP5 and
ECP5-5G Family Data Sheet for the device figures. Neither that table nor a
primary clock network delay is among the documents available to us, and the
Trellis data has none, so G is taken from 0 to 0.5 and marked assumed. G
is the same for every global clock, so it cancels where two global clocks
are compared (RGMII transmit, ingress calibration), but it delays every RXC
against its data at the IDDRX1F. The check takes setup at G = 0 and hold at
G = 0.5, and prints each port's hold margin at G = 0, which is the largest
G that the port can take. The data sheet's figure must replace the
assumption before a release. The DELAYF step is that of Lattice's
simulation model of the primitive, as in ``sim/ecp5/DELAYF.sv``.

RGMII receive
~~~~~~~~~~~~~

The PHY delays RXC inside itself, so at the adapter pins RX_CTL and RXD are
stable at least 1.0 ns before and after each RXC edge. At the IDDRX1F the
clock arrives later than the data by

  Δ = (clock pad buffer + route to the DCCA + G) - (data pad buffer + 0.050 + 0.100 + D)

with D the delay of the DELAYG in front of the IDDRX1F. The 0.100 from the
delay's output to the IDDRX1F is in every routed SDF, and the budget of
run 7 had left it out. Setup needs Δ ≥ t_SU - 1.0 + 0.10 and hold needs
Δ ≤ 1.0 - t_H - 0.10, so Δ must lie between -0.595 and 0.703 at grade 8
and between -0.547 and 0.685 at grade 7, with the pad buffers of clock and
data at opposite corners.

Because G can only make the clock later, setup is worst at G = 0. Each
port's D is the largest tap count that leaves at least one tap (0.025) of
setup margin at G = 0 on both grades, and the rest of the window goes to
hold and to G. D is a DELAYG in USER_DEFINED mode on RX_CTL and RXD, set in
``rx_mac.sv`` from the port number. The table gives the margins of the
worst pin of each port with G from 0 to 0.5, and in the last column the
hold margin at G = 0 at grade 7.

====  ==========  ==============  ==============  ====  =============  =============  ========
Port  RXC pin     Route, grade 8  Route, grade 7  Taps  Grade 8        Grade 7        G taken
====  ==========  ==============  ==============  ====  =============  =============  ========
0     PCLKT0_0    0.250           0.250           21    0.120, 0.578   0.039, 0.527   1.027
1     PCLKT0_1    0.250           0.250           21    0.120, 0.578   0.039, 0.527   1.027
2     GR_PCLK0_1  0.562 to 0.701  0.554 to 0.675  33    0.132, 0.427   0.043, 0.402   0.902
3     PCLKT1_1    0.860 to 1.043  0.949 to 1.171  49    0.030, 0.485   0.038, 0.306   0.806
4     PCLKT1_0    0.250           0.250           21    0.120, 0.578   0.039, 0.527   1.027
5     GR_PCLK1_0  0.988 to 1.164  1.031 to 1.234  52    0.083, 0.439   0.045, 0.318   0.818
6     fabric      1.129 to 1.241  1.195 to 1.368  59    0.049, 0.537   0.034, 0.359   0.859
7     fabric      1.098 to 1.205  1.141 to 1.324  57    0.068, 0.523   0.030, 0.353   0.853
====  ==========  ==============  ==============  ====  =============  =============  ========

Each margin pair is setup, hold. Ports 3 and 5 come from
``check_pins.py --rtl-taps`` with the taps of commit 9e80c07 on every
seed of runs 87 (grade 8) and 86 (grade 7), whose bound routes are those
of the release (57 and 59 taps on the router's routes before). Ports 0, 1, 2 and 4 come from
``check_pins.py --rtl-taps`` on run 34 seed 1 (grade 8, commit 3eda159,
netlist of commit e8029c0) and run 35 seed 2 (grade 7, commit 3c389d1,
same netlist), with the taps of the RTL in place of the compiled ones.
Their routes are the same on all four seeds of run 34 and both of run 35. Ports 6 and 7 come from the
fixed routes of ``flow/clock_routes.py`` (see RGMII above), from
``tests/cases/rxc_route/run.sh``, which routes their receive inputs alone
and runs the check on them with ``--rtl-taps``. The whole design routed
at grade 8 on seed 1 with the LPF of commit 9b50a17 (RXC of port 7 on AD3,
netlist of commit 08a540c) gives the same figures for both ports, and
passes the check with the taps of the RTL on every interface.

At grade 7 port 3 keeps the least hold margin (0.306), then ports 5, 7
and 6 (0.318, 0.353, 0.359), and every port takes a G of at least 0.80
(port 3 kept 0.222 and a G of 0.72 on the router's route).
The grade 7 setup margins of 0.030 to 0.053 are the tightest figures, and
G can only add to them. The simulation models give
RXC no insertion, so the DELAYG is left out of simulation and the
testbenches do not exercise these values.

The release runs were routed with the taps of commit 3eda159 (23, 23, 36,
56, 23, 59, 93, 113), RXC of port 7 on AA1 and the routes that nextpnr
chose for ports 6 and 7. The check gives them:

=====================  =====  ===============  ===============  ===========================================
Run and seed           Grade  Worst setup      Worst hold       Result
=====================  =====  ===============  ===============  ===========================================
run 34, seeds 1 and 6  8      0.057 (port 2)   0.008 (port 7)   pass
run 34, seeds 2 and 4  8      0.057 (port 2)   0.211 (port 7)   pass
run 35, seeds 1 and 2  7      -0.032 (port 2)  -0.235 (port 7)  fail: setup of ports 0, 1, 2, 4, hold of 7
=====================  =====  ===============  ===============  ===========================================

At grade 7 the compiled taps of ports 0, 1, 2 and 4 are one or two taps
too high (setup -0.011 and -0.032), and port 7, with a route of 2.681 to
3.312 on both seeds, misses hold by 0.235 at G = 0.5 and keeps 0.265 at
G = 0. The scaled estimate of run 7 had put that miss at 0.12.

RGMII transmit
~~~~~~~~~~~~~~

TXD and TX_CTL leave ODDRX1F registers on ``clk_ref`` and TXC leaves one on
``clk_ref_90``, whose PLL output is set 2.000 later (one VCO period of 1.6
and two phase steps of 0.2, read from the PLL's parameters in the routed
netlist). Both clocks reach their ODDRX1F 0.150 after the PLL. The check
adds the ODDRX1F, the routed 0.100 to the pad and the output buffer on
every pin and then the PLL phase error, the skew between the two global
networks and the board skew (0.10 each). At the pins TXC follows TXD and
TX_CTL by 1.666 to 2.334 at grade 8 (run 34, every seed and port) and by
1.693 to 2.307 at grade 7 (run 35), against the 1.0 to 2.6 that the PHY
accepts. The margins are 0.666 and 0.266 at grade 8 and 0.693 and 0.293 at
grade 7. The ports that straddle two banks (2 and 7) use one global network
for all their transmit pins, so the split is covered by the global skew. A
phase of 1.8 (CLKOS_FPHASE 1) would centre the window.

Link receive
~~~~~~~~~~~~

The host sends each lane with its transitions on the edges of the forwarded
clock. At grade 8 the clock reaches the IDDRX2F ECLK pins 0.437 + 0.250 +
0.100 = 0.787 after its pad, the data 0.437 + 0.050 + 0.100 + D after its
own. Sampling on the edge after a transition needs

  0.787 - (0.587 + D - 2.0) ≥ 0.284 and (0.587 + D) - 0.787 ≥ 0.098

so a lane is sampled cleanly for D from 0.298 to 1.916 (1.618 wide) at grade
8 and from 0.257 to 1.833 (1.576 wide) at grade 7. Every lane has the same
routed figures on every seed of runs 34 and 35. The eye search loads each
DELAYF to its initial value and sweeps 128 taps from there, so with
``DEL_VALUE`` 0 it covers 0 to 3.175. Training finds each lane's own eye,
so the host's skew of ±0.25 moves the eye without narrowing it, and the
eye then lies between 0.048 and 2.166 at grade 8 and between 0.007 and
2.083 at grade 7. The margin at the bottom of the sweep (0.048 and 0.007)
is the tightest link figure. The initial value must stay 0, because a
higher one would cut the bottom of the sweep. An edge clock delay that
nextpnr does not model moves every eye up, and up to 1.009 (grade 8) or
1.092 (grade 7) of it still leaves the eye inside the sweep.

Link transmit
~~~~~~~~~~~~~

All 18 lanes and the forwarded clock leave ODDRX2F registers on the one
transmit edge clock, which reaches banks 2 and 3 through ECLKBRIDGECS
0.250 after the bridge in both. ODDRX2F and the LVDS output buffer are the
same on every pin, so at the pins each lane changes within ±0.006 (grade 8)
or ±0.012 (grade 7) of a clock edge, and within ±0.206 and ±0.212 with the
bank skew and the board. The check holds this to the ±0.25 that our own
receive budget grants the host (assumed), which leaves 0.044 at grade 8
and 0.038 at grade 7 on every lane. The host must centre its lanes on that.

Receive clock insertion and ingress calibration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A receive clock that reaches its IDDRX1F later than ``clk_ref`` reaches its
registers makes that port's ingress stamps late by the difference, so
``INGRESS_CAL`` of that port must subtract it. ``scripts/check_pins.py``
prints the difference and the value in whole nanoseconds for every port,
from the typical delays of the routed seed. G is common to both clocks and
drops out. ``clk_ref`` reaches its registers 0.150 after the PLL.

====  ================================  ================================  ====================  ====================
Port  Against ``clk_ref``, grade 8      Against ``clk_ref``, grade 7      ``INGRESS_CAL``       Before, run 34 seed 1
====  ================================  ================================  ====================  ====================
0     +0.951                            +0.998                            1                     1
1     +0.951                            +0.998                            1                     1
2     +1.333                            +1.363                            1                     1
3     +1.873                            +2.058                            2                     2
4     +0.951                            +0.998                            1                     1
5     +1.913                            +2.057                            2                     2
6     +1.886                            +2.030                            2                     3
7     +1.853                            +1.981                            2                     4
====  ================================  ================================  ====================  ====================

Ports 0 to 5 come from run 34 (every seed) and run 35 (both seeds), ports
6 and 7 from the fixed routes (grade 8 from the whole design with RXC of
port 7 on AD3, grade 7 from their receive inputs alone, insertion less the
0.150 of ``clk_ref``). With those, the values are the same at both grades. Before
the routes were fixed, port 7 needed 4 on seeds 1 and 6 of run 34 and 3 on
seeds 2 and 4 (+3.593 and +3.408), and port 6 needed 3.
Every receive clock arrives later than ``clk_ref``, so no port needs a
negative ``INGRESS_CAL``, which the signed register could take.

Floorplan
---------

Each port's receive MAC, ingress stamp and transmit MAC sit next to its own
pins, and the link transmit logic sits next to the link transmit pins. The
regions are made before placement by ``flow/floorplan.py``, which nextpnr
runs with ``--pre-place`` when the flow is started with ``FLOORPLAN=1``,
which ``make pnr`` and ``make release`` set by default, because without
regions the heap placer's first legalisation of the current netlist does
not finish (see Runs below). The script derives every
rectangle from three sources, so a change of pinout or netlist moves the
regions with it:

- the pin sites of ``constraints/hn_top.lpf``, turned into tile columns and
  rows with the Trellis database,
- the slice sites of the device, taken from nextpnr,
- the LUT and FF counts of each region's cells in the packed netlist.

Only LUTs and distributed RAM are constrained. Clock, PLL, I/O and DDR
primitives are placed by the constraints and by nextpnr. An FF fed straight
from a LUT is placed with that LUT as one cluster, so it lands in the LUT's
region. The other FFs are free, so that one which finds no tile with a
matching clock, reset and enable inside a full region can be placed just
outside it. With every FF constrained as well, the heap placer gave up on
an FF of port 7's rewrite ("Unable to find legal placement for cell
'port[7].u_tx_mac.core.rewrite.parse_has_checksum_..._TRELLIS_FF_Q'", in a
run with the attempt limit lowered to 10,000 to find such cells quickly).

Every region is a plain rectangle, and no region lies inside another. The
placer's refinement cannot leave a region with a hole (see Refinement
below).

Sizes
~~~~~

A logic tile (four slices) holds 8 LUTs and 8 FFs. On the netlist of
commit ad0e777 one port (MACs, ingress stamp, statistics selections and
time-of-day copies) has about 3,600 LUTs and 3,700 FFs, so FFs dominate.

We size every region for at most 55 % of its places. The logic left to the
placer takes the rest of the slices in and around the regions, and the
device as a whole is 63 % full of LUTs and 68 % of FFs, so a region packed
closer than that becomes the densest part of the die. With regions at 70 %
router2 diverged on two seeds (see Runs below). At 55 % a port
needs 3,740 / (0.55 x 8) = 850 tiles, and the six ports of the top edge
take 20 columns by 47 rows each.

Regions
~~~~~~~

- Port: receive MAC, ingress stamp, transmit MAC with the egress rewrite,
  the two statistics selections and the port's time-of-day copies
  (``u_tod_ingress``, ``u_tod_egress``). A port region lies on the edge of
  its pins and is centred on the columns of its data and control pins.
  RXC is left out of the centre because it drives a global network. The
  ports of one edge share one depth, the least at which all of them fit
  side by side and none is more than twice as wide as deep. The second
  rule is for the bottom edge, whose two ports would otherwise get strips
  of 60 columns.
  The LUTs of the port's two frame buffers (handshakes and pointers)
  join it too, with the FFs clustered with them. Their other FFs, the
  pipelines at the EBR rows inside the region, stay free. Left to the
  placer, the read handshake of port 5's transmit buffer was placed in
  port 6's region, 40 rows from its loads (run 29 seed 1).
- Link transmit: the logic of ``u_link_tx`` (the framer), in a box
  twice as high as wide on the right edge, centred on the rows of the link
  transmit pins and kept between the two edges' port regions.
- Link receive: the logic of ``u_link_rx``, in a strip of the left edge,
  the side of its pins, from below the top edge's port regions to the
  bottom edge, as narrow as 55 % allows. The bottom edge's ports share
  the columns east of it. Left free, the link receiver settled in port 7's
  region, whose tiles then held 78 % of their LUT places against port 6's
  60 %, and router2 found three quarters of its overuse there (runs 26
  and 28).

The receive read stream and slices, the locator, the packer, the register
bus, the time-of-day counter and its branches and the reset synchronizers
are left to the placer.
Buffer regions can only be cut out of the port regions around their EBR
rows, and such a hole stops the refinement. The core regions of the
earlier plan no longer fit between the two edges ("floorplan: ['locator',
'packer', 'register bus'] need more than 123 places" on the netlist of
commit ad0e777).

Note that the pins of one port are not contiguous. The receive data pins
of port 0 lie in columns 18 and 20 and its RX_CTL in column 65, and the
transmit control pins of port 7 lie in column 107 while its other pins are
in columns 4 to 18. A region centred on all of a port's pins is therefore
up to 45 columns from some of them.

nextpnr places a carry chain, a distributed RAM and an FF fed straight
from a LUT as one cluster. A cluster with cells in two regions that do not
meet can never be placed, and the heap placer then spends 55 million
attempts on it before it stops ("Unable to find legal placement for cell
'$nextpnr_CCU2C_20$CCU2_COMB0'"). The script therefore gives every cell of
such a cluster the region that most of its cells have, which moves about
2,300 cells.

The regions for the netlist of commit ad0e777, in tile columns (X) and rows
(Y, row 0 at the top edge), with the larger of LUT and FF count against the
places of the region:

==========  ========  =====  =====  ======  ====
Region      X         Y      Used   Places  Fill
==========  ========  =====  =====  ======  ====
port 0      5-24      2-48   3,703  6,880   54 %
port 1      25-44     2-48   3,740  6,880   54 %
port 2      45-64     2-48   3,698  6,880   54 %
port 3      65-84     2-48   3,699  6,880   54 %
port 4      85-104    2-48   3,698  6,880   54 %
port 5      105-124   2-48   3,730  6,880   54 %
port 6      84-124    72-93  3,740  6,888   54 %
port 7      7-47      72-93  3,740  6,888   54 %
link tx     113-124   49-71  1,059  2,016   53 %
==========  ========  =====  =====  ======  ====

``flow/pnr.sh`` writes the regions to ``regions.json`` next to the report
and, after a routed floorplan run, runs ``scripts/region_check.py``, which
counts the bound cells that the placer left outside their regions.
``scripts/placement_png.py`` draws the placement of a routed netlist and,
given ``regions.json``, the outline of every region.

Refinement
~~~~~~~~~~

After the heap placer, nextpnr refines the placement by simulated
annealing. For a cell bound to a region it draws a random target within
three tiles of the cell, after clamping the cell's position into the
bounding box of the region, and it draws again until the target lies in
the region. The swap then moves whatever cell sits on the target to the
old place without checking that cell's region, so a bound cell can be
pushed out of its region by a free cell or by one of another region. Out
of a plain rectangle this does no harm, because the clamp brings the draws
back to the region's edge. A cell pushed three or more tiles into a hole of
its own region has no target within reach, and the draw loop never ends.

This is what stopped the refinement of the earlier plan, whose buffer
regions were holes in the port regions. We ran that plan without its core
regions on seed 3 (placement only, ``--verbose``). The first four
refinement iterations took 20 to 25 s each, and the fifth had not ended
after 8 minutes, when the run was stopped. One thread ran at 100 %, and
every sample of ``perf`` fell into one 8 KB stretch of code, most of them
in a hash look-up. The candidate places read from the stopped process covered
X115..121 Y48..54, the 7 by 7 tiles around (118, 51). That window lies
wholly inside the box of receive buffer 5 (X105..121 Y38..54), a hole in
the region of port 5. The earlier runs, whose refinement showed no
progress after iteration 5 in 45 minutes, fit the same stop.

Runs
~~~~

With the plain rectangles the refinement ends as without a floorplan (35
to 46 iterations in 700 to 980 s). At 70 % fill router2 was diverging on
seeds 2 and 3 when they were stopped. At 55 % seeds 1 and 2 routed, each
with seven of the eight receive clocks and both link word clocks passing,
against two receive clocks and one link clock in run 10 without regions.
Up to 83 bound cells ended up to eight tiles outside their regions. Seed
3 at 55 % did not converge, with its overuse in the middle rows between
the two port bands. The runs, their clocks and critical paths are recorded
in the full-size place and route record (Floorplan runs). Router2 has
not converged on every seed since (runs 12 to 14), but without regions
the netlist of commit 2c3848b did not leave the first legalisation in
over two hours (run 11), so the floorplan is on by default.
