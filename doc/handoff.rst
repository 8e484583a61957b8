Hand-off notes
==============

The adapter is one LFE5U-85F in CABGA554 between eight RGMII PHYs and the
host's LVDS link. It needs a 25 MHz oscillator, a board reset, 2.5 V on every
I/O bank, eight PHYs in gigabit RGMII mode on one MDIO bus and the two link
directions of the interface note. These notes give the board designer and
the writer of the host driver what the interface note and the specification
leave to them, and the figures that each release build adds.

Pins and banks
--------------

Every bank runs at 2.5 V. The PHYs take the top and bottom edges, the link
transmit pairs the true LVDS drivers of banks 2 and 3 on the right, the link
receive pairs bank 6 on the left, and bank 7 holds the oscillator, the reset
and the slow signals. The reasons are in the pin and bank plan. The tables
below are generated from the LPF by ``scripts/pin_table.py``, and
``python3 scripts/pin_table.py --check`` fails when they no longer match it.

Bank 8 also holds the configuration pins of the SPI flash (CSSPIN, MOSI,
MISO), so the flash must work with 2.5 V I/O.

.. include:: pin_table.rst

Reference oscillator
--------------------

``clk_osc`` is a 25 MHz LVCMOS 2.5 V clock on C2, the input of PLL A. PLL A
multiplies it by 5 for ``clk_ref``, which clocks every transmit MAC, the
RGMII transmit clocks and the time of day, and PLL B makes the link transmit
clock from ``clk_ref``. The oscillator's frequency is therefore the
frequency of every transmit port and of the upstream link.

- Accuracy. The link budget of the specification (Budgets) allows 100 ppm
  on each side, and the PHYs take ``clk_ref`` as their transmit clock, so
  the oscillator must stay within 25 MHz +/-100 ppm over temperature and
  life.
- Time of day. The counter adds 8 ns plus ``TOD_RATE`` x 2^-32 ns every
  ``clk_ref`` cycle (specification, Time stamping). ``TOD_RATE`` is a signed
  32-bit register, so the host can correct +/-6.25 % in steps of 0.03 ppb,
  and the oscillator's offset sets no limit. What does is the change of
  frequency between two updates of ``TOD_RATE`` by the host's servo: a
  change of 1 ppb held for 1 s moves the time by 1 ns. The stability must
  be chosen from the customer's time error budget and the servo's update
  interval. The adapter stamps to one 8 ns cycle (specification, Time
  stamping), and wander well below that over an update interval keeps the
  oscillator out of the error budget.
- Loss. A loss of PLL A lock is a system reset (Clock and reset plan,
  Resets), so an oscillator that stops resets the whole adapter and puts the
  PHYs back into reset.

The jitter that PLL A accepts at its input is a data sheet figure that we
have not found.

PHYs
----

Each port needs a PHY in RGMII mode at 1000 Mb/s with 2.5 V RGMII I/O. The
MACs have no 10 or 100 Mb/s mode and take no notice of carrier or
collision, so each PHY must advertise 1000BASE-T full duplex only.

- Receive. The PHY must delay RXC inside itself, so that RX_CTL and RXD are
  stable at least 1.0 ns before and after each RXC edge at the adapter's
  pins (pin and bank plan, RGMII receive). The adapter's DELAYG taps on
  RX_CTL and RXD are fixed in the bitstream for this.
- Transmit. The adapter sends TXC from ``clk_ref_90``, 2 ns after the data,
  and at its pins TXC follows TXD and TX_CTL by 1.681 to 2.319 ns (pin and
  bank plan, RGMII transmit). The PHY must not add its own transmit clock
  delay.
- The PHY setting is therefore receive clock delay on and transmit clock
  delay off. Where a PHY takes it from straps on its receive pins, the
  straps are board resistors, because the adapter's receive pins are inputs
  without pulls.
- MDIO. Clause 22 only, through the ``MDIO`` registers (interface note,
  Registers). MDC is 78.125 MHz / 32 = 2.44 MHz. The eight PHYs share
  ``mdc`` and ``mdio`` and need eight different PHY addresses, which the
  host puts in bits 9 to 5 of the register address. The LPF turns on the
  pad's pull-up on ``mdio``, whose strength is a data sheet figure that we
  have not found, so MDIO needs its own pull-up resistor to 2.5 V, sized for
  the eight PHYs' loads.
- Reset. ``phy_rst_n[p]`` is one pin per PHY in bank 7, low while the
  adapter is configured and for 2^20 core cycles (13.4 ms) after the system
  reset ends (pin and bank plan, RGMII). A board reset or a loss of PLL A
  lock lowers them again. The LPF's pull-down belongs to the configured
  device, and the pins' state before and during configuration is not
  confirmed from the data sheet, so each ``phy_rst_n`` needs a pull-down
  resistor on the board. A PHY that needs a longer reset pulse or a delay
  after reset must be given it by the board.

Host link
---------

Both directions are 18 data pairs and a forwarded clock pair of LVDS, at
2.5 V on the adapter's side. The lanes carry no DC-balanced code, so every
pair must be DC-coupled.

- Adapter inputs (bank 6). The LPF sets ``DIFFRESISTOR=100`` on every
  receive pair, the 100 ohm differential termination in the pad, which the
  Trellis tile data has in the left and right I/O tiles only. No external
  termination is needed at the adapter. Its value and tolerance are data
  sheet figures that we have not found.
- Adapter outputs (banks 2 and 3). True LVDS drivers on A/B pairs. The host
  must terminate every pair with 100 ohm differential at its receiver, on
  its die or by a resistor next to its pins.
- The forwarded clock from the host must enter on H3 (PCLKT6_1) with its
  complement, because it drives the bank 6 edge clock directly. The pair at
  V24/W26 is spare.
- The design has no lane polarity setting, so the true pin of each pair
  connects to the true side at the host.
- Skew. The receiver centres every lane on its own and removes whole-word
  skew in training, and its budget assumes each host lane within +/-0.25 ns
  of the forwarded clock at the adapter's pins. The adapter's lanes change
  within +/-0.21 ns of a clock edge at its pins, board included, and the
  host must centre its sampling on that (pin and bank plan, Link receive and
  Link transmit).

Bring-up from the host
----------------------

The host reaches the adapter only through the link, so the first sign of
the adapter that it sees is training on the link. Each step follows from the
section named beside it, and the times are those of the specification.

====  ==============================================================  ==========================================================================================  =========================================
Step  Host                                                            Adapter                                                                                     Reference
====  ==============================================================  ==========================================================================================  =========================================
1     holds or releases ``rst_n`` with the board                      The system reset is ``rst_n`` low or PLL A out of lock, and it resets every domain. The     Clock and reset plan, Resets
                                                                      PHYs stay in reset
2     sends training, the sequence ``P`` on all 18 lanes              After PLL A and PLL B lock the adapter sends training while its receiver searches, and for  interface note, Training and Lock and
                                                                      100 us after it has aligned. Both ends reach lock and carry records within 1 ms, and the    training rules. Specification, Budgets
                                                                      testbench sees lock 182 us after reset
3     takes its starting counts from the adapter's first good block   ``limit_c`` of each port, the spent count and the register count in the side channel        interface note, Credits
4     reads ``ID`` and ``VERSION``, then ``STATUS``                   ``0x484E4943``, ``0x00020002``. ``STATUS``: receiver state 2 (locked), far lock, PLL A and  interface note, Registers
                                                                      PLL B lock, the receive clock of every PHY that runs, and port ready
5     waits 13.4 ms after the first lock, then sets the PHYs by MDIO  ``phy_rst_n`` rises 13.4 ms after the system reset, which ends before the lock. One MDIO    interface note, Registers and Where
                                                                      access at a time, holding the requests behind it                                            requests meet
6     writes ``INGRESS_CAL``, ``EGRESS_CAL`` and ``PORT_CTRL`` of     Transmit enable is set from reset. One-step is off until ``PORT_CTRL[0]`` is set            interface note, Registers
      every port
7     loads the time: ``TOD_SET_SEC_HI``, ``TOD_SET_SEC_LO``,         The time is taken on one reference clock edge. Stamps and corrections see it two reference  interface note, Where requests meet
      ``TOD_SET_NS``, then ``TOD_CMD[0]``                             cycles after ``TOD_NS`` and ``pps`` do
8     runs its servo with ``TOD_RATE``, ``TOD_STEP`` and              ``TOD_NS`` takes the snapshot that ``TOD_SEC_HI``, ``TOD_SEC_LO`` and ``TOD_FRAC`` return.  interface note, Registers. Specification,
      ``TOD_CMD[1]``, and reads the time with ``TOD_NS`` first        ``pps`` is high for the first 100 ms of every second                                        Time stamping
9     sends frames within ``limit_c`` and grants upstream words       Records both ways, with ingress times on every received frame                               interface note, Records and Credits
====  ==============================================================  ==========================================================================================  =========================================

Resets that the host may use later:

====================  ================================================================================================================================  ====================================
Write                 What the host sees                                                                                                                Reference
====================  ================================================================================================================================  ====================================
``RESET[p]`` set      Records for the port are discarded and counted in ``TX_DISCARDS``, and its credit stays right without an exchange. A read of its  interface note, Credits (Port reset)
                      receive statistics ends with the error flag after 4096 core cycles. Its statistics clear. The other ports do not notice           and Where requests meet
``RESET[p]`` cleared  The port runs again. Frames begun before its first ready are dropped                                                              Clock and reset plan, Resets
``RESET[8]``          The link retrains within 1 ms. Ports keep running and no count is reset. ``LINK_RETRAINS`` counts one. Records in flight          Clock and reset plan, Resets
                      count in ``LINK_DISCARDS``, and those that had not reached the locator return only as words, in ``LINK_LOST_WORDS``
``RESET[9]``          The time restarts at zero seconds, and pps is high for the first 100 ms of the restarted second 0                                 Clock and reset plan, Resets
====================  ================================================================================================================================  ====================================

A link that drops for any other reason retrains in the same way, and the
host must follow the same training rules (interface note, Lock and training
rules). A host that restarts takes its counts again from the first good
block (interface note, Credits).

Calibration
-----------

The ingress time of a frame is the counter's time at the RXC edge that
samples the first nibble of its SFD at the adapter's pins, less
``INGRESS_CAL``. The egress correction is referred to the cycle in which the
SFD's low nibble is on the TXD pins, and ``EGRESS_CAL`` is added to it
(specification, Time stamping). Both registers are per port.

- ``INGRESS_CAL`` is a signed number of nanoseconds, subtracted. It holds
  the device's own figure, the delay of the port's RXC to its IDDRX1F
  against that of ``clk_ref`` to its registers, rounded to the nanosecond,
  plus the PHY's receive latency and the board's, which the customer
  measures once per board. A receive clock that arrives earlier than
  ``clk_ref`` gives a negative device figure.
- ``EGRESS_CAL`` is signed, in units of 2^-16 ns, added. It holds the PHY's
  transmit latency and the board's, times 2^16. The output registers of all
  ports are clocked by ``clk_ref`` alike, so the device adds no figure per
  port. Their delay from the clock edge to the pin is the same on every port
  and is part of what the customer measures.

The device figures depend on the routed build, because the receive clocks
of ports 2, 3, 5, 6 and 7 reach their global networks through fabric
routing. Their routes to the global buffers are bound before placement and
come out the same on every seed (pin and bank plan, RGMII), so the figures
are those of every release seed at a grade (``scripts/check_pins.py``,
insertion of each port's receive clock at its IDDRX1F against 0.150 ns
for ``clk_ref``). They still belong to one bitstream: a host must load
those of the image that it runs. Releases 2.0.0, 2.0.1 and 2.0.2 give the
same values at each grade (grade 8: runs 120, 123 and 133; grade 7: runs
119, 124, 131 and 134). Release 1.0.0, for grade 8 only, gave 2.022 and 2.062 ns for ports 3
and 5, whose routes were left to the router then, and the same values.

====  ==========================  ========================  ==========================  ========================
Port  Insertion, grade 8 (ns)     ``INGRESS_CAL``, grade 8  Insertion, grade 7 (ns)     ``INGRESS_CAL``, grade 7
====  ==========================  ========================  ==========================  ========================
0     1.101 (+0.951)              1                         1.148 (+0.998)              1
1     1.101 (+0.951)              1                         1.148 (+0.998)              1
2     1.482 (+1.333)              1                         1.513 (+1.363)              1
3     1.802 (+1.653)              2                         1.958 (+1.808)              2
4     1.101 (+0.951)              1                         1.148 (+0.998)              1
5     1.927 (+1.777)              2                         2.031 (+1.881)              2
6     2.036 (+1.886)              2                         2.180 (+2.030)              2
7     2.002 (+1.853)              2                         2.131 (+1.981)              2
====  ==========================  ========================  ==========================  ========================

The value is the device's figure rounded to the nanosecond; the PHY's and
the board's receive latencies are added to it.

Release figures
---------------

Each release seed is routed by ``make release`` (grade 8) or ``make release
SPEED=7`` and judged by ``make release-check``. The release passes at a
grade when the committed seed and one other of its set pass every check.
Grade 8 commits seed 1 of 1, 2, 4 and 6, and grade 7 seed 7 of 7, 1, 3 and
5. The table gives the highest frequency of every clock in MHz and the
result of the hold, crossing and pin checks for release 2.0.2: run 133
(grade 8) and run 134 (grade 7), fresh clones of commit aee8781, whose
RTL, LPF and flow are the release's (netlist SHA-256 64b9efbb...). The
targets are 78.125 MHz for ``clk_core`` and 125 MHz for the others; a bold
figure misses.

=====  ====  ==========  ==========  ===================  ===================  ====  =========  ====
Grade  Seed  clk_core    clk_ref     Receive clocks       Link word, tx / rx   Hold  Crossings  Pins
=====  ====  ==========  ==========  ===================  ===================  ====  =========  ====
8      1     79.03       125.52      132.07 - 170.01      144.72 / 139.00      met   0 errors   pass
8      2     87.54       128.30      148.43 - 176.49      155.21 / 156.27      met   0 errors   pass
8      4     78.39       130.50      131.46 - 189.04      151.68 / 143.06      met   0 errors   pass
8      6     81.89       136.71      145.52 - 185.74      137.06 / 147.43      met   0 errors   pass
7      7     78.88       128.68      130.14 - 154.06      126.61 / 132.57      met   0 errors   pass
7      1     79.67       **124.50**  **115.98** - 146.01  127.55 / 136.91      met   0 errors   pass
7      3     79.35       125.22      128.65 - 165.56      125.79 / 140.02      met   0 errors   pass
7      5     79.13       **124.70**  125.03 - 155.23      128.49 / 139.45      met   0 errors   pass
=====  ====  ==========  ==========  ===================  ===================  ====  =========  ====

Hold covers 13 clocks, among them ``clk_ref_90`` with the TXC reset
synchronizers (worst slack 0.332 ns at grade 8 and 0.363 ns at grade 7),
and the crossing check 6,768 register paths, with the SFD events at 0.78
to 2.10 ns of 8 ns. The pin check's worst figures are the same on every
seed of a grade, with the global clock network delay taken over 0 to 0.5
ns (assumed): at grade 8 RGMII receive setup 0.030 ns (port 3) and hold
0.427 ns (port 2), RGMII transmit 0.266 ns, link receive sweep 0.048 ns
and link transmit 0.044 ns; at grade 7 0.030 ns (port 7), 0.306 ns (port
3), 0.293, 0.007 and 0.038 ns. The link figures are against an assumed
host window of +/-0.25 ns.

Resource use of the release netlist: 33,493 LUT4, 7,098 CCU2C, 802
TRELLIS_DPR16X4 and 55,121 FFs, 141 of the 208 EBRs, 13 of the 56 DCCAs
(global clocks) and two of the four PLLs.

The grade 8 image of 2.0.2, seed 1 of run 133, carries the user code
0x00020002 (``VERSION`` register) and has SHA-256
703e1c89d7f8ad7484ed2299c3153c84b135a688d7622a7bea44a5e10290d712, and
the grade 7 image, seed 7 of run 134, the same user code and SHA-256
cb0d2a15f046f370a6b190d90ab4ec0aa223d3d3bf49482e722c593af861916d. A
board runs the image of its part's grade. The images of 2.0.1
(grade 8 859d20932bdc6b36687bc31c507d1f514fe28133aac1b3fb12401e3df39aa10c,
grade 7 f922807de7affc3a0fb5a5719dfddc9b54730fb70f1f3415970b03ee70a0e190,
user code 0x00020001) leave RX_ER on a preamble byte other than 0x55
uncounted, and those of 2.0.0 (grade 7
4a137297e16c5f8644a8db1a9bcd12495b3031630945a05801f5d69e44d3789a, grade
8 d33a47fd31c84ed22b8d494979d28acca91e80a16a2fe81de36bf1bbdfa74820, user
code 0x00020000) have the faults that 2.0.1 repairs too (``CHANGELOG.md``).

Release 1.0.0 (run 43, commit f3afbe3) was built for grade 8 only: seed 1
gave ``clk_core`` 84.20 MHz and ``clk_ref`` 132.71 MHz, and its image of
user code 0x00010000 has SHA-256
0dc7e2b9db170b225c261e62b112fdedf4f13d76472167e4cb0b24e7f9396837.

Errata
------

These known issues concern the board or the host driver. The full list is
in the README.

- The grade 7 image of 2.0.2 meets its clocks with little margin:
  ``clk_core`` at 78.88 MHz against 78.125 (run 134, seed 7). The timing
  model is nextpnr's for the LFE5U-85F-7; no part has been measured.
- The DELAYF and DELAYG step, the direction of DELAYF, the PLL phase
  settings and the start-up order of the link gearing are not confirmed from
  Lattice's documents (Clock and reset plan, Device assumptions). A wrong
  DELAYF direction would keep the link from coming up, and a wrong step
  moves the RGMII receive margins of ports 6 and 7 first.
- The delay of the global clock network (G in the pin and bank plan) is
  not given in the documents that were searched, and nextpnr models it as
  zero. The pin check takes it anywhere from 0 to 0.5 ns, an assumed
  range: setup is checked at 0 and hold at 0.5 ns. The receive taps keep
  about one 25 ps tap of setup margin on the worst port at each grade, so
  a board with more clock skew than the PHY's data sheet allows, or a G
  outside that range, moves the RGMII receive window first (Release
  figures above).
- A frame that a reset of the reference or core clock cuts on the wire ends
  without TX_ER, so the link partner drops it only by its FCS.
- After a reference reset a frame whose SFD arrives within 16 ``clk_ref``
  cycles of the release may come without a time stamp and count in
  ``RX_NO_STAMP``. The 16 cycles are the simulated figure with a margin.
- After a time-of-day reset (``RESET[9]``) a frame whose SFD reached the
  pins less than 32 ns before the reset is stamped zero, not at its pin
  time.
- Down records that had not reached the adapter's locator when its link
  receiver stopped are counted only as words, in ``LINK_LOST_WORDS``, not
  as discarded records. When the host retrains the link, its training words
  count in ``LINK_FRAMING``. After a loss of the forwarded clock the
  adapter's link-up state, which lets it start upstream records, falls only
  when the clock returns.
- A load and a step in one ``TOD_CMD`` write take two reference edges,
  the step 32 ns after the load, and ``pps`` rises one reference cycle
  after the counter enters a second (interface note, Where requests meet).
  A board that compares ``pps`` with another time source must allow for
  those 8 ns.
- With a negative ``INGRESS_CAL``, a frame whose SFD reached the pins
  while the time of day was held at zero after a reset is stamped with a
  small positive time instead of zero (design review G1). An
  ``INGRESS_CAL`` beyond one second in either direction misses the first
  SFD event after the stamp's reset (G2). Neither is fixed, and positive
  values below one second, which the PHY and board latencies give, are not
  affected by G2.
- ``DRIVE=8`` on the RGMII outputs in the LPF is not written into the
  bitstream, because the open tools set the drive strength of 3.3 V banks
  only, so the outputs take the device's default drive at 2.5 V.
