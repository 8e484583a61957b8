Clock and reset plan
====================

The adapter has fifteen clocks. Seven are made from the 25 MHz board
oscillator by two PLLs, eight come from the PHYs, and the receive side of
the link follows the host's forwarded clock. Thirteen of them use global
networks, which leaves three of the sixteen free. The two link edge clocks
use edge networks.

Clocks
------

====================  ==============  ======================================  ===================  ======================================================================================
Clock                 Frequency       Source                                  Network              Contents
====================  ==============  ======================================  ===================  ======================================================================================
``clk_ref``           125 MHz         PLL A CLKOP                             global               transmit MACs, egress rewrite, ingress stamps, time of day, PPS, transmit buffer reads
``clk_ref_90``        125 MHz, +2 ns  PLL A CLKOS                             global               RGMII TXC outputs only
``clk_core``          78.125 MHz      PLL A CLKOS2                            global               locator, packer, register bus, core sides of all buffers and FIFOs
``rgmii_rxc[p]``      125 MHz         PHY ``p``, +/-100 ppm                   global, one each     receive MAC, SFD event, receive buffer writes
``clk_link_tx_edge``  250 MHz         PLL B CLKOP, ECLKBRIDGECS, ECLKSYNCB    edge, banks 2 and 3  ODDRX2F of the link outputs
``clk_link_tx_word``  125 MHz         CLKDIVF /2 of the transmit edge clock   global               transmit gearing, block framing, upstream FIFO reads
``clk_link_rx_edge``  250 MHz         ``link_rx_clk`` on PCLKT6_1, ECLKSYNCB  edge, bank 6         DELAYF, IDDRX2F
``clk_link_rx_word``  125 MHz         CLKDIVF /2 of the receive edge clock    global               receive gearing, alignment, deskew, block check, downstream FIFO writes
====================  ==============  ======================================  ===================  ======================================================================================

PLL A (upper left, input on ULC_GPLL0T_IN) runs its VCO at 625 MHz:
``CLKI_DIV`` 1, ``CLKFB_DIV`` 5 with feedback from CLKOP, ``CLKOP_DIV`` 5,
``CLKOS_DIV`` 5 and ``CLKOS2_DIV`` 8. A phase step is an eighth of a VCO
period (200 ps), so the 2 ns of ``clk_ref_90`` is ``CLKOS_CPHASE`` 5 and
``CLKOS_FPHASE`` 2 against the zero-phase setting of 4. PLL B (right side)
takes ``clk_ref`` from the global network and runs its VCO at 500 MHz for
the 250 MHz transmit edge clock. Two of the four PLLs are used.

The link word clocks are the outputs of CLKDIVF themselves. No module gets a
clock made in logic, and MDC is a clock enable in the core domain. The
gearing of each link direction is started in four steps of 16 cycles of the
sequencer's clock. CLKDIVF and the gearing are held in reset with the edge
clock running, the edge clock is stopped at ECLKSYNCB, both resets are
released while it is stopped, and the edge clock starts again, so that the
first edge reaches the divider and every IDDRX2F or ODDRX2F at once. This
order has not been checked against Lattice's documents (see Device
assumptions).

Resets
------

Every domain has its own reset, asserted asynchronously and released on its
own clock through three flops. The receive and transmit MACs, ingress
stamps, frame buffers, read stages, stream pipes, packer,
locator and register bus each take a local copy of their reset in one more
flop (``reset_local``), asserted with the source and released one clock
later, so that a synchronizer drives a few copies and each copy only its
own unit's logic. The system resets reach each port through two such
copies in a row, so that the first, placed on the way, splits the route
across the die. The port settings take the second copy as the reset of
their crossing. Within the register bus the first copy drives only further
copies, one each for the request queue and state machine, the settings,
the reference crossing and MDIO, and its status synchronizers take no
reset. The link units and link FIFOs are compact and take the core
synchronizer's output, so they leave reset one cycle earlier than the core
units with a copy. Every interface between units is held by its ready
signal, so that order is free. The system reset is the board reset or PLL A
out of lock, and it resets every domain.

The reference reset's synchronizer sits by PLL A at the left edge and
drives only a level of five relays, each a ``reset_local``: one for the
ports of the top edge (0 to 5), one for those of the bottom edge (6 and 7),
one for the link's clock sequencer, one for the register bus's reference
side and one for the time of day. A route to a port's first copy at the far
edge took 8.07 ns at grade 7 (run 35 seed 2). The last three relays are
there to keep every unit of the domain at the same distance from the
others, which matters for the ingress stamps and the time of day. After a
system reset the domain leaves reset as below, counted in ``clk_ref``
cycles from the first with ``rst_ref`` low. Every row is one cycle later
than in the first release, and the core reset and a time-of-day reset
alone are unchanged.

=====  ===============================================  ===================================================================================================================
Cycle  Low from this cycle                              What is released
=====  ===============================================  ===================================================================================================================
0      ``rst_ref``                                      the five relays only
1      the relays                                       the register bus's reference side: its reference crossing, the rate crossing, the time-of-day snapshot and commands
2      ``ref_relay`` of each port, ``link_ref_relay``
3      ``ref_copy`` of each port, ``rst_ref_link``      each port's settings crossing (``config_rst``), PLL B and the link clock sequencer
4      ``rst_tod``                                      the time-of-day offset, output pipeline and PPS
5      ``reset_held`` of the counter, ``rst_tod_port``  the counter's first count, and the ingress stamps' first-stamp flag
6      ``rst_port_ref``                                 the transmit flush hold, and the copies of the next row
7      copies in the units                              ingress stamps, transmit MACs, read sides of the transmit buffers
=====  ===============================================  ===================================================================================================================

The counter's base shows 8 ns in cycle 6, and the output pipeline and the
two tree copies bring that to the ingress leaf in cycle 11, the stamp's
cycle 4. A time-of-day reset alone (``RESET[9]``) enters at
``tod_reset_sync`` and releases rows 4 and 5 only, on the third and fourth
``clk_ref`` edges after its pulse ends.

The system reset and ``RESET[9]`` restart the time of day at zero with its
restart flag set, and the flag stays set until the time is loaded or
stepped. Until then, and until its first stamp at or after zero, a port
stamps zero every SFD that it captures while its ingress leaf shows less
than 32 ns plus ``INGRESS_CAL``, because the ingress time of such an SFD
falls below zero (specification, Time stamping). After ``RESET[9]`` an SFD
at the pins less than 32 ns before the reset can be one of them. An SFD
event in the stamp's cycle 3 after a system reset meets a leaf of zero and
is stamped zero, unless ``INGRESS_CAL`` is below -32 ns (design review G1).

The register bus resets parts of the adapter on their own:

========================  =================================  ===============================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Reset                     Source                             What it does alone
========================  =================================  ===============================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
port ``p``                ``RESET[p]``, level                Receive MAC, ingress stamp, transmit MAC and both buffers of port ``p`` are held. Both buffers are emptied through their handshakes, a frame on the wire is cut (the partner counts a bad frame), records for the port are discarded by the locator and counted, the credit limit rises by the words freed, and the port's statistics clear. TXC stops while the port is held. The other ports do not notice.
transmit buffer ``p``     header parity error in the MAC     The read side resets for four cycles, the buffer is emptied through its handshake and refills from the next record.
receive buffer ``p``      header parity error, read stage    As above, on the receive buffer.
link                      ``RESET[8]``, clock loss           The link receive domain and the downstream link FIFO reset. The receiver then writes a lock-loss report, and the locator drops every uncommitted record and the one in progress and counts them in ``LINK_DISCARDS``. Records that had not reached the locator return only as words, through the host's counts in ``LINK_LOST_WORDS``. The packer holds its records, and the link retrains within 1 ms. The link transmitter keeps its spent count. Ports keep running, no count is reset, and a loss of lock counts once in ``LINK_RETRAINS``.
time of day               ``RESET[9]``                       The time restarts at zero seconds, and pps is high for the first 100 ms of the restarted second 0. Stamps and corrections go on with the new time, and ingress times below zero are stamped zero as above.
``rgmii_rxc[p]`` stopped  cable pulled                       Only domain ``rxN`` freezes. The packer reads what was committed and then skips the port. A read of its statistics ends with the error flag after 4096 core cycles.
reference                 system reset                       Every transmit MAC is held and its frame on the wire is cut. The transmit buffers are emptied through their handshakes, the time restarts at zero and PLL B restarts, so the link retrains. A frame whose SFD arrives in the reset or within 16 ``clk_ref`` cycles of the release can come without a time stamp and counts in ``RX_NO_STAMP``.
core                      system reset                       The locator, packer, register bus and every rxN domain are reset, and the link receive side starts again. The transmit buffers are emptied through their handshakes, so a frame on the wire is cut. Port settings return to their reset values.
========================  =================================  ===============================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

Core and reference resets come only with the system reset, and their rows
give what each does alone. A frame cut on the wire by a reset ends without
TX_ER, and the partner drops it on its FCS. While the logic behind a buffer
or FIFO port is in reset, that port reports not ready and
takes no transfer. A reset on either side of a buffer or FIFO empties it on
both sides through a request and acknowledge before either side reports
ready, so no stale pointer survives. The first transfer is taken in the
first cycle after ``ready`` rises.

Not every unit can offer a transfer in that cycle. The table gives the
first cycle in which each side can transfer after a release, counted in
the cycles of that side from the first cycle with ``ready`` high (cycle 0).
For a register crossing, cycle 0 is the first cycle of the destination
domain out of reset. A buffer or FIFO is empty after a reset, so its read
side can transfer only once the first data has crossed.

=========================  ==============  ==================================================================================================================================================================================================================================================================
Side                       Unit            First transfer
=========================  ==============  ==================================================================================================================================================================================================================================================================
receive buffer write       receive MAC     cycle 22, the first data word of a frame whose SFD reaches the MAC in cycle 0. A frame begun earlier is dropped and counts at most once, in ``RX_ERRORS`` if RX_ER marks a byte of it after the reset, and otherwise possibly in ``RX_FCS_ERRORS`` or ``RX_RUNTS``
receive buffer read        read stage      the cycle in which the first commit reaches the read side
transmit buffer write      locator         six cycles after the first word of a record leaves S1 in cycle 0 or later. A record begun earlier is discarded
transmit buffer read       transmit MAC    two cycles after the first commit reaches the read side, through the MAC's copy of the commit pointer and its read request register
downstream FIFO write      link receiver   cycle 1 or 2, the lock-loss report on the first even word position
downstream FIFO read       locator         the first cycle of ``rd_valid``
upstream FIFO write        packer          cycle 0 when an entry waits
upstream FIFO read         link framer     the first entry slot of a data block with ``rd_valid`` high
SFD event, ref side        ingress stamp   cycle 3, from a level that the receive side changes in cycle 1. A level that arrives in cycles 0 to 2 is answered without a time
register read, rxN or ref  ``reg_cdc``     cycle 3 for a request open at the release
configuration, ref side    ``cdc_bundle``  cycle 3, because the core side always holds a request open
configuration, core side   ``cdc_bundle``  cycle 0
=========================  ==============  ==================================================================================================================================================================================================================================================================

The reset cases of the testbench place a transfer in the cycle of the table
after every release, except in the three cases below, which the design
rules out, apart from one port after a reference reset.

- Transmit buffer write, upstream FIFO write and receive statistics read
  after a core reset. The core reset restarts the locator, the packer, the
  register bus and the link receiver. No record or register request
  reaches them until the downstream link has relocked, about 180 us after
  the release, and the packer writes only against the grant that the
  host's reports bring, while these sides are ready within 150 ns of the
  release. The case checks the first transfer after ready.
- Transmit buffer write after a reference reset. PLL B restarts and the
  link retrains, so only a record already in flight can reach S1 before
  the relock. All eight write sides become ready in the same core cycle,
  S1 holds the first word of one record at a time, and a record is at
  least five words long, so at most one port can write in cycle 0 and the
  next in cycle 5. The case checks the first record after ready, which
  mostly follows the relock. At commit a56d049 on seed 1 a record in
  flight reached port 2 in cycle 0, and at commit ee7a4bb on seed 2 one
  reached a port in cycle 45.
- SFD event after a reference reset on a port whose ``sfd_toggle`` is high.
  The reset clears ``stamp_toggle``, which the receive MAC takes as an open
  round trip. It starts no new trip until the stale answer of cycle 2 has
  come back through its synchronizer, so the first new SFD reaches the
  stamp in cycle 7 rather than 3. The case sends that SFD.

After a port reset by register two sides need more than a held preamble:

- SFD event. The ingress stamp is ready about 130 ns before the receive
  buffer's write side, and the SFDs of two whole frames lie at least
  84 bytes (672 ns) apart. The PHY therefore sends a fragment of two bytes
  whose SFD the stamp takes in cycle 3, then a gap of two bytes, a short
  preamble and the held frame for the buffer's cycle 0. The buffer drops
  the fragment and counts it in ``RX_RUNTS``.
- Transmit buffer write. The release is a register write that takes effect
  only when its block has been checked, and the write side becomes ready a
  fixed number of core cycles after that block's report leaves the
  downstream FIFO. On an idle link a record leaves S1 a fixed number of
  core edges after the FIFO write of the entry that completes its first
  word, and that write follows from the host word, because the link word
  clock is the host's own. The case measures both counts on the same link
  just before the release, and when the report leaves the FIFO it starts
  the record in the host word that reaches S1 in cycle 0. An entry is
  written every 16 ns against a core cycle of 12.8 ns, so one core cycle
  in five cannot hold a record's first word in S1.

A receive statistics read can be open at the release of a port reset by
register in one way only. The register bus runs one access at a time and
the release is itself a write, so a read queued behind it opens its request
only after the write has been answered, several cycles after the receive
side's release. A read of the port in reset, however, times out after
4096 core cycles with the error flag and leaves its request open at the
crossing, and the receive side takes that request in cycle 3. The case
places the read this way.

Clock-domain crossings
----------------------

Every crossing is a buffer or FIFO with Gray-coded pointers, a toggle
synchronizer for single events, or bundled data with a request and
acknowledge for multi-bit values. Gray code is used only for pointers that
move one step per source cycle. The bounds are on the routed delays.

===========================================  ======================================  ====================  ==========================================================================================================
Crossing                                     From, to                                Kind                  Bound
===========================================  ======================================  ====================  ==========================================================================================================
transmit buffer data                         core, ref                               dual-clock EBR        none: read only below the committed pointer
transmit buffer commit pointer               core, ref                               bundled data          data settled before the request is seen: data delay less than request delay plus one ``ref`` period (8 ns)
transmit buffer released pointer             ref, core                               Gray code             skew between bits below one ``ref`` period (8 ns)
receive buffer data                          rxN, core                               dual-clock EBR        none
receive buffer commit pointer                rxN, core                               bundled data          data delay less than request delay plus 12.8 ns
receive buffer released pointer              core, rxN                               Gray code             skew between bits below 12.8 ns
buffer and FIFO reset handshakes             both ways                               two flops, Gray code  none, or the pointer's skew bound where they meet it in logic
link FIFO data                               link_rx_word, core; core, link_tx_word  dual-clock EBR        none
downstream link FIFO pointers                link_rx_word, core                      Gray code             skew below 8 ns (write) and 12.8 ns (read)
upstream link FIFO pointers                  core, link_tx_word                      Gray code             skew below 12.8 ns (write) and 8 ns (read)
SFD event                                    rxN, ref                                two flops             arrival below one capture period less setup (8 ns)
ingress time stamp                           ref, rxN                                bundled data          data delay less than toggle delay plus 8 ns
port configuration and calibrations          core, ref                               bundled data          data delay less than request delay plus 8 ns
time-of-day load and step values             core, ref                               bundled data          as above, with the request of the register read that loads them
register reads of another domain             core and rxN, ref, link_rx_word         bundled data          data delay less than request delay plus the receiving period
side-channel counts to the link transmitter  core, link_tx_word                      bundled data          data delay less than request delay plus 8 ns
receiver state                               link_rx_word, link_tx_word              Gray code             skew below 8 ns, because the framer takes a state only after two equal samples
far lock, pause request                      link_rx_word, link_tx_word              two flops             none, each bit is independent
link status to the register bus              link_rx_word, core                      two flops, Gray code  none, or skew below 8 ns where bits meet in the status read
receiver lock to the link counters           link_rx_word, core                      two flops             none
bad block events                             link_rx_word, core                      two flops             none
port, system and time-of-day resets          core or board, each domain              reset synchronizer    none
link domain resets                           ref or core, link word clocks           sequenced reset       delay below 16 periods of the sequencer's clock
receive clock activity                       rxN and link_rx_word, core              two flops             none
TXC output register reset                    ref, ref_90                             reset synchronizer    none
time-of-day reset to the command hold        core or board, ref                      two flops             none
===========================================  ======================================  ====================  ==========================================================================================================

``scripts/check_crossings.py`` finds every register path between two clocks
in the routed design and classifies it by its structure alone, never by a
name. It takes the kinds and their bounds from the table below. A two-flop
crossing also takes the bound of its row in the table above where that row
gives one, and the row's two domains select it (``rxN`` is the clock of
port N, and any other domain ``d`` is ``clk_d``). It fails on a crossing
that fits no kind, on a kind that the table above uses but the one below
does not define, on a row bound that finds no crossing and on a bound that
is not met. An arrival is counted from the launch register's clock pin and
holds its clock to output, logic and routes. The greatest arrival is the
one that nextpnr's report gives for every register input. The least
arrival, setup, hold and the clock delays come from the routed SDF, because
the report's least arrival takes every route at its greatest delay.

==================  ================================================================================================  ================================================================================
Kind                Structure                                                                                         Bound
==================  ================================================================================================  ================================================================================
two flops           a register without enable fed without logic by one register of another clock, whose only          none, unless its row above gives one
                    load is the data input of a second register without enable on its own clock
Gray code           two or more two-flop synchronizers of one launch clock whose outputs meet in logic before any     skew between bits below one launch period
                    register
bundled data        a launch register that changes only under an event synchronized back from the capture clock,      data delay below request delay plus one capture period
                    and a capture register loaded under an event that a two-flop synchronizer brings from the
                    launch clock, each event at most two registers away. A capture register that samples on every
                    edge is accepted when every register behind it, within two, is loaded under that event
reset synchronizer  the asynchronous reset of a chain of registers on one clock and one reset whose first data input  none
                    is a constant
sequenced reset     a register on the clock of the register that drives the ECLKSYNCB stop of the capture clock,      delay below 16 launch periods
                    sharing state with that register
related clocks      launch and capture clocks of one frequency from one PLL                                           arrival after the first capture edge plus hold and before the next less setup
dual-clock EBR      a DP16KD with a different clock on each port. In a 36-bit mode DIA and DIB belong to port A and   none
                    DOA and DOB to port B, which the check compares with the launch clocks in the report
==================  ================================================================================================  ================================================================================

The SFD event sets the cycle of the ingress time. ``sfd_toggle`` changes
three receive edges after the pin sample of the SFD, and the first flop of
``sfd_sync`` takes it on the first ``clk_ref`` edge that follows its
arrival by the setup time, or on the next one if it goes metastable. While
the arrival stays below one ``clk_ref`` period less setup, that is the
first or second ``clk_ref`` edge after the toggle's receive edge, the two
cycles that ``FIXED_LATENCY`` counts and that the specification's window
(the pin cycle or 8 ns earlier) allows. A longer route moves the window a
cycle later on that routing alone, so the delay from pin to stamp would
change between builds and grades. The receive clock's insertion against
``clk_ref`` is in ``INGRESS_CAL``, so the bound takes the arrival alone.
The routed SDF gives a slice register's M and DI inputs no setup at either
grade, which makes the bound 8 ns. The check prints each port's figure, and
``make release`` writes it beside ``INGRESS_CAL`` in the release record.

The TXC output register takes its reset through a reset synchronizer of
its own on ``clk_ref_90``, so its release is a path inside that clock, timed
by nextpnr and checked for hold like any other. Taken straight from
``rst_output``, a ``clk_ref`` flop, the release would arrive 1.6 to 4.7 ns
after its edge, around the ``clk_ref_90`` edge 2 ns later, where it can meet
the edge inside its setup and hold and leave the register metastable. No
register of the design crosses between the two clocks now. The kind of
related clocks stays in the check, which bounds such an arrival, least
arrival included, against the first capture edge after the launch and the
next: after the first plus hold and before the next less setup (2.2 to
9.7 ns at both grades, with nextpnr's 0.100 ns of setup for the I/O logic's
reset and 0.2 ns for the PLL's phase error and the skew between two
global networks).

The register bus holds a ``TOD_CMD`` request while a two-flop copy of the
counter's reset is high. That reset is asserted from the core pulse, so the
copy's first flop samples a level that changes at any time, although both
flops and the reset's last stage run on ``clk_ref``.

The run 7 routing (commit 616e656, seed 3) passes with no error, against
the bounds of that time, when the SFD event had none and the TXC reset was
held below 8 ns. Every one of its 9,610 register paths between clocks fits
a kind:

==================  =========  =====  ===========================================================
Kind                Crossings  Paths  Closest to its bound
==================  =========  =====  ===========================================================
two flops           55         55
reset synchronizer  55         88
Gray code           39         322    1.63 ns of 12.8 ns (port 7 receive buffer released pointer)
bundled data        47         5,692  8.46 ns of 8.85 ns (port 0 ingress time stamp)
dual-clock EBR      136        0
sequenced reset     2          3,445  8.47 ns of 204.8 ns (``rst_link_rx``)
related clocks      8          8      7.68 ns of 8 ns (TXC reset of port 5)
==================  =========  =====  ===========================================================

The ingress time stamp is the tightest. ``stamp_time`` of port 0 reaches
the receive MAC 8.46 ns after the reference edge, because the ingress stamp
is placed with the other time-of-day consumers and the receive MAC near its
pins. The run 6 routings (commit 291b72a) fail this bound: 9.69 and 9.13 ns
against 8.71 and 8.89 ns on ports 0 and 1 of seed 1, and 10.81 against
9.31 ns on port 0 of seed 2. The receive MAC takes the stamp two receive
cycles after the toggle reaches its first synchronizer flop, so the bound
keeps one cycle in hand, and none of these paths would yet fail on the
device.

One kind of bundled data needs more than the first register. The
time-of-day load and step values change only in a state of the register
bus that it reaches two registers after the acknowledge of the reference
crossing, and they are captured one register after its request. The
transmit statistics selection of the register bus takes its port index
(``tx_stat_port``) and the counter index under the read pulse of the
reference crossing. Each port copies the counter index, or the index of
zero when it is not addressed, into a register of its own a cycle later,
with the read pulse delayed to match, and the register bus ORs the eight
values in the reference domain after it. Run 10 had the port index
sampled on every edge, and its path through the selection missed the
bound (10.27 ns against 9.07 ns), and run 19 had the counter index
straight from the core side reaching port 5 in 11.0 ns against 8.84 ns.

Device assumptions
------------------

The design relies on the device properties in the table below, and none of
them except the range of the delay setting is confirmed by a document. We looked for them in the copies that were available
to us of the ECP5 and ECP5-5G High-Speed I/O Interface technical note, the
ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and User Guide and the ECP5 and
ECP5-5G Family Data Sheet, and in the Trellis database installed with
nextpnr. Only parts of the technical note were available (its contents, the
introduction, Receive Aligned Interface, Transmit Centered Interfaces and the
memory interface sections). Its text on the input delay, the edge clock
synchronizer, the clock divider and the start of generic DDR interfaces was
not among them, and no copy of the PLL guide or of the data sheet was found.

==============================  =====================================  ===========================================================================================
Assumption                      Used by                                Status
==============================  =====================================  ===========================================================================================
DELAYF: DIRECTION 0 adds delay  link eye search, DIRECTION tied to 0   not confirmed. The Trellis tile data routes DIRECTION to the I/O logic and gives it no meaning
DELAYF and DELAYG step 25 ps    RGMII receive taps, link eye sweep     not confirmed. The Trellis timing data has no delay cell
0 to 127 taps                   the same                               confirmed for the setting: ``DEL_VALUE`` is a 7-bit field at every I/O logic site of the
                                                                       Trellis tile data. Where MOVE stops at either end is not confirmed
EHXPLLL zero at CPHASE DIV - 1  PLL A (4, 5 and 7), PLL B (1)          not confirmed. The Trellis tile data has 7 bits of CPHASE and 3 bits of FPHASE per output,
                                                                       which fits a fine step of an eighth of a VCO period, but defines no zero
gearing start-up order          ``link_clocks``                        not confirmed
==============================  =====================================  ===========================================================================================

What each would cost if it were wrong:

- DIRECTION. Every lane would stay at tap 0 after its load, below the
  clean range of 0.398 to 2.016 ns at grade 8 (pin and bank plan, Link
  receive). The eye search would find no eye and the link would not come
  up, so the fault cannot pass unnoticed.
- Step size. The RGMII receive taps scale with it. With the global network
  delay taken as zero, the run 7 figures keep setup and hold at grade 8 for
  a step between 21.7 and 26.5 ps on port 7 (113 taps), 15.1 and 26.7 ps on
  port 6 (93 taps), 9.6 and 27.9 ps on port 5, 10.2 and 28.0 ps on port 3,
  and wider on ports 0, 1, 2 and 4. At grade 7 port 7 misses hold at 25 ps
  already with the longest route of run 6. The link eye sweep covers the
  2.266 ns that the host's skew allows only with a step of at least 17.8 ps.
- PLL zero phase. ``clk_ref_90`` and ``clk_ref`` share ``CLKOS_DIV`` and
  ``CLKOP_DIV`` of 5, so their phase difference is (5 - 4) VCO periods plus
  2 eighths, 2.0 ns, whatever setting gives zero, as long as each CPHASE step
  moves its output by one VCO period. The zero only sets ``clk_core`` against
  ``clk_ref``, which meet only through synchronized crossings, and PLL B has
  one output, which is its own feedback. The PLL calculator of the Trellis
  tools installed here (``ecppll``), asked for the same three outputs, writes
  CPHASE 2, 3 and 2 with FPHASE 0, 2 and 0, so the open tools do not use
  DIV - 1 either.
- Start-up order. Both resets are released while the edge clock is stopped,
  which is what makes every IDDRX2F or ODDRX2F start with the divider. If
  the documents require the edge clock to be stopped before the resets are
  asserted, only the first step changes. On a loss of the forwarded clock
  the receive divider is released with its clock running, so that the
  activity monitor can see the clock return, and it is put back in reset and
  restarted by the full sequence before the link is used.
