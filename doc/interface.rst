Adapter interface
=================

This note describes what the adapter shows at its pins, on the host link and
in its registers. It is written so that a host driver, a board and a testbench
can be built from it alone. The design behind it is in the specification.

Pins
----

All I/O is 2.5 V. The host link uses true LVDS pairs, every other pin is
LVCMOS25. The package sites are given in the pin and bank plan.

======================  =====  ====  ==============================================================
Signal                  Dir    Bits  Use
======================  =====  ====  ==============================================================
``clk_osc``             in     1     25 MHz board oscillator, bank 7 PLL input
``rst_n``               in     1     board reset, active low
``rgmii_rxc[p]``        in     8     receive clock of PHY ``p``
``rgmii_rx_ctl[p]``     in     8     RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
``rgmii_rxd[4p+3:4p]``  in     32    receive data, bits 3:0 on the rising edge
``rgmii_txc[p]``        out    8     transmit clock, 125 MHz, 2 ns after the data edges
``rgmii_tx_ctl[p]``     out    8     TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
``rgmii_txd[4p+3:4p]``  out    32    transmit data, bits 3:0 on the rising edge
``phy_rst_n[p]``        out    8     PHY reset, low until configuration and power-on reset are done
``mdc``                 out    1     MDIO clock, 2.5 MHz
``mdio``                inout  1     MDIO data, shared by all eight PHYs
``pps``                 out    1     pulse per second
``link_rx_clk``         in     1     host's forwarded clock, 250 MHz, LVDS
``link_rx_data[17:0]``  in     18    host to adapter lanes, LVDS
``link_tx_clk``         out    1     forwarded clock to the host, 250 MHz, LVDS
``link_tx_data[17:0]``  out    18    adapter to host lanes, LVDS
======================  =====  ====  ==============================================================

The PHYs are expected in RGMII mode with the receive clock delay inside the
PHY, so ``rgmii_rxc`` arrives centred on the data. The adapter delays its own
``rgmii_txc`` by a quarter period (2 ns) and the PHY must not add a second
transmit delay.

Link lanes
----------

Each direction has 18 data pairs and a forwarded clock. A pair carries 500 Mb/s,
DDR on the 250 MHz forwarded clock, whose edges are aligned with the data
transitions. The receiver centres each lane on its own.

Every 8 ns (one word) each lane carries four bits, so a direction moves a
72-bit link word per word time. Bit ``k`` of lane ``l`` in a word (``k = 0`` is
sent first) is bit ``4l + k`` of the link word.

===========  =====  =====================================================================
Word bits    Lanes  Content
===========  =====  =====================================================================
``[63:0]``   0-15   payload, byte ``b`` in bits ``[8b+7:8b]``, byte 0 first in the stream
``[67:64]``  16     word code
``[71:68]``  17     side-channel nibble
===========  =====  =====================================================================

Word codes
~~~~~~~~~~

===========  =======  =========================================================================================
Code         Name     Meaning
===========  =======  =========================================================================================
``0x0``      IDLE     no record bytes, the payload is fill
``0x1``      CONT     bytes of the record in progress, up to its last byte, then fill
``0x8+k``    START k  a record header begins at byte ``k`` (0 to 7). Bytes before ``k`` end the previous record
``0x2-0x7``           not used in blocks. A receiver in block lock counts such a word as a framing error
===========  =======  =========================================================================================

A record's length follows from its header, so the receiver knows where it
ends. The bytes after the last byte of a record are fill until the next START
code. A transmitter that has no next record ready sends the partial word
with fill no later than in the word slot that follows the words already
queued ahead of it. The adapter holds such a word while its link FIFO shows
12 entries or more, so that a record that follows can pack behind it, and
the host's transmitter sends it at once. Records are at least 16 bytes
long, so at most one record starts in any 16-byte aligned pair of words.

Training
~~~~~~~~

A training word carries the same nibble on all 18 lanes. Training words repeat
a 16-word sequence ``P``:

====================  =======
Word of the sequence  Nibble
====================  =======
0 to 11               ``0x5``
12                    ``0x0``
13                    ``0xF``
14                    ``0x0``
15                    ``0x5``
====================  =======

The only run of four ones on a lane is the nibble ``0xF`` of word 13, so a
receiver finds the nibble boundary of each lane and, from the position of
that word, the skew between lanes in whole words. The alternating words give
dense transitions for the delay search. Word 13 also fixes the word boundary:
the sender's training word 0 is the first word of the sequence.

Blocks
~~~~~~

While not training, a transmitter sends blocks of 32 words without gaps, idle
words included. Word ``w`` of a block carries nibble ``w`` of the 128-bit side
channel ``S`` in its lane 17 (``S[4w+3:4w]``).

=============  ===============================================================
Bits of ``S``  Field
=============  ===============================================================
``[15:0]``     block sync, ``0xC5A3``
``[47:16]``    CRC-32 of the previous block
``[63:48]``    block counter, one more than in the previous block, modulo 2^16
``[79:64]``    port count for port ``c = counter[2:0]`` (see Credits)
``[95:80]``    stream count (see Credits)
``[103:96]``   register count (see Credits)
``[104]``      lock: the sender's receiver is in block lock
``[105]``      pause: the receiver of this bit must start no new record
``[127:106]``  zero
=============  ===============================================================

The block CRC is the Ethernet CRC-32 (polynomial ``0x04C11DB7``, reflected,
initial value ``0xFFFFFFFF``, final inversion) over 288 bytes: for each word
of the block in order, its eight payload bytes and then one byte
``{side nibble, code}``. It covers the whole block, including the CRC field of
the block before, and is sent in the next block. The result of a check is known
twelve words after the block ends.

A block is good when its CRC checks and its counter equals the last good
block's counter plus the number of blocks since. A receiver finds block lock
when three blocks in a row have the sync at 32-word spacing and the first two
check good with consecutive counters, which is known at word 11 of the
third. The first block checked after the sync is found, at start-up or
again while aligned, sets the counter that the next must follow. It loses lock after four bad
blocks in a row, on a missing sync, on lost lane alignment and when the
forwarded clock stops.

Lock and training rules
~~~~~~~~~~~~~~~~~~~~~~~

A receiver is in one of three states: searching (delay search and alignment
on training words), aligned (lanes aligned and deskewed, no block lock yet)
and locked. The adapter follows these rules, and a host must follow rules
that interlock with them:

* A transmitter sends training while its own receiver is searching, and for
  100 us after its receiver has aligned, so that a far end that is still
  searching sees training for at least that long. Then it sends blocks.
* A receiver that has been aligned for 400 us without block lock returns to
  searching.
* A transmitter that has sent blocks for 100 us while locked without seeing
  the far end's lock flag sends training for 16 us and then blocks again.
* A transmitter starts a record only while its receiver is locked, the far
  end's last good block showed the lock flag and no pause, and credit allows.
* A receiver that loses alignment or lock returns to searching. Records in
  flight are dropped and the credit counts repair their cost.

A host that keeps sending training while the adapter sends training, up to
500 us, and otherwise follows the same rules, interlocks with the adapter.
From power-up, or from a link drop, both ends reach lock and carry records
within 1 ms. Neither end resets its ports or its counts to do so. The
adapter's data entries never straddle a block, so its spent count latched at
a block start is exact. When its upstream FIFO has run dry this costs at most
one idle word.

Records
-------

A record is a 12-byte header followed by its body. All multi-byte fields are
little-endian (byte 0 holds bits 7:0). In the tables the header is a 96-bit
value ``H`` whose byte ``b`` is ``H[8b+7:8b]``.

Record types:

=====  ========  =========  ====================================================================
Type   Name      Direction  Body and size on the link
=====  ========  =========  ====================================================================
``1``  FRAME     both       frame bytes. Down: ``L - 4`` bytes, no FCS. Up: ``L`` bytes with FCS
``2``  REG_REQ   down       4 zero bytes, 16 bytes in all
``3``  REG_RESP  up         4 zero bytes, 16 bytes in all
=====  ========  =========  ====================================================================

Other types are framing errors. A receiver counts them and skips to the next
START code.

Frame record header:

=============  =====================================================
Bits of ``H``  Field
=============  =====================================================
``[3:0]``      type, 1
``[4]``        down: one-step. Up: no time stamp
``[7:5]``      zero
``[10:8]``     port
``[15:11]``    zero
``[26:16]``    frame length ``L`` in bytes, FCS included, 64 to 2000
``[31:27]``    zero
``[63:32]``    time, seconds ``[31:0]``
``[95:64]``    time, nanoseconds
=============  =====================================================

Going down, the time is the reference time ``T_ref`` of a one-step frame and
is ignored without the one-step flag. Going up, it is the ingress time, or
zero with the no-time-stamp flag.

Register request and response header:

=============  ===========================================================
Bits of ``H``  Field
=============  ===========================================================
``[3:0]``      type, 2 or 3
``[4]``        write
``[5]``        response only: error (time-out or no such register)
``[7:6]``      zero
``[15:8]``     tag, returned unchanged
``[31:16]``    register address
``[63:32]``    request: write data. Response: read data, or the write data
``[95:64]``    zero
=============  ===========================================================

Credits
-------

All counts are cumulative, modulo 2^16 (register counts modulo 2^8), and
carried in the side channel. A lost update is repaired by the next one. A
count in the side channel of block ``m`` covers exactly the records that end
before block ``m`` begins.

Host to ports. Each port's transmit buffer holds 1024 words of 16 bytes. A
frame record costs

    ``cost(L) = ceil((12 + L) / 16)`` words,

with ``L`` the frame length including the FCS that the adapter adds. The
adapter's port count for port ``c`` is its credit limit ``limit_c``. The
host's port count for port ``c`` is its count of words sent to that port,
``sent_c``. The host may start a record for port ``c`` only if
``(limit_c - sent_c) mod 2^16 >= cost(L)``. The adapter takes ``sent_c`` from
each good block, so words lost in a bad block are freed, and sets
``limit_c = accounted_c - held_c + 1024``, where ``accounted_c`` is ``sent_c``
from the last good block for port ``c`` plus the cost of every record for
port ``c`` since then, and ``held_c`` the words committed to the buffer and not
yet sent.

Ports to host. The host's stream count is its cumulative grant of upstream
words, where a frame record costs ``cost(L)`` (``L`` with FCS) and a register
response costs one word. The adapter's stream count is the words it has spent.
The adapter starts a record only if ``(grant - spent) mod 2^16`` covers it.
The host takes ``spent`` from each good block, compares it with the words it
received in records that ended before that block, and adds the difference to
its grant, so a record lost in a bad block returns its credit.

Register requests. The host may have at most eight register requests
outstanding. The host's register count is its count of requests sent, the
adapter's is its count of requests retired (answered, or dropped and counted).
The adapter takes the host's count from each good block, so a request lost on
the way down is retired, and the host may send while
``(sent - retired) mod 2^8 < 8``. A request beyond the credit is dropped and
counted. A response lost on the way up is not repeated. The host times it out
by tag. The adapter sends every response within 450 us of its request's last
byte at its pins, as long as the link stays locked, the host grants upstream
words and it sets no pause (specification, Budgets).

A record that the adapter discards (its port in reset, or no room in its
buffer) is accounted at its block's good report, never when its header is
first seen, because a header in a damaged block can name the wrong port.

Port reset. While a port is in reset its transmit buffer is empty, the
adapter discards records for that port and counts them, and ``limit_c`` stays
correct because ``held_c`` is zero. The host needs no other exchange.

A host that restarts takes its starting counts from the adapter's first good
block: ``sent_c = limit_c - 1024`` for each port once its buffer is idle,
``grant = spent + its buffer size``, and ``sent`` of register requests equal
to ``retired``.

Pause. The adapter sets pause while its downstream FIFO is half full or more.
The host stops starting records until pause clears. The host may set pause
to stop the adapter's records in the same way. The adapter applies it where
it chooses its next record, so the records already chosen still leave.
While the link stays locked, no record starts more than 9 us after a good
block with the host's pause has ended at the adapter's pins, and at most
675 words of records follow the end of that block (specification,
Budgets).

Registers
---------

Registers are 32 bits wide, at 16-bit word addresses. Each register lives in
one clock domain, which decides the outcome when requests meet. A read of a
register in a domain whose clock has stopped, or which is in reset, ends
after 4096 core clock cycles with the error flag set.

Global registers, core domain unless noted:

===========  ===================  ======  ==============  =======================================================================================================================================================================================================================================
Address      Name                 Access  Reset           Fields
===========  ===================  ======  ==============  =======================================================================================================================================================================================================================================
``0x0000``   ``ID``               RO      ``0x484E4943``
``0x0001``   ``VERSION``          RO      ``0x00020002``
``0x0002``   ``SCRATCH``          RW      0
``0x0003``   ``RESET``            RW      0               ``[7:0]`` port ``p`` held in reset while set. ``[8]`` link reset, ``[9]`` time-of-day reset, both self-clearing
``0x0004``   ``STATUS``           RO                      ``[1:0]`` receiver state (0 searching, 1 aligned, 2 locked), ``[2]`` far lock, ``[3]`` far pause, ``[4]`` pause sent, ``[5]`` PLL A lock, ``[6]`` PLL B lock, ``[15:8]`` port ``p`` receive clock running, ``[23:16]`` port ``p`` ready
``0x0008``   ``TOD_SEC_HI``       RO      0               snapshot seconds ``[47:32]``, ref domain
``0x0009``   ``TOD_SEC_LO``       RO      0               snapshot seconds ``[31:0]``, ref domain
``0x000A``   ``TOD_NS``           RO      0               reading takes the snapshot of seconds, nanoseconds and fraction, and returns nanoseconds
``0x000B``   ``TOD_FRAC``         RO      0               snapshot fraction of a nanosecond, 2^-32 ns
``0x0010``   ``TOD_SET_SEC_HI``   RW      0               ``[15:0]`` seconds ``[47:32]`` to load
``0x0011``   ``TOD_SET_SEC_LO``   RW      0               seconds ``[31:0]`` to load
``0x0012``   ``TOD_SET_NS``       RW      0               ``[29:0]`` nanoseconds to load, below 10^9. ``[31:30]`` read back as written and are not loaded
``0x0013``   ``TOD_STEP``         RW      0               signed step in nanoseconds
``0x0014``   ``TOD_CMD``          WO                      ``[0]`` load the set value, fraction zero, ``[1]`` apply the step, the load first when both are set (see Where requests meet). Reads as zero
``0x0015``   ``TOD_RATE``         RW      0               signed rate adjust, 2^-32 ns added every 8 ns cycle
``0x0020``   ``LINK_BAD_BLOCKS``  RO      0               blocks with a bad CRC or counter gap while locked
``0x0021``   ``LINK_RETRAINS``    RO      0               losses of lock, including those caused by a lost forwarded clock or a link reset
``0x0022``   ``LINK_FRAMING``     RO      0               framing errors (bad code or record type). An unused code inside a record counts twice
``0x0023``   ``LINK_DISCARDS``    RO      0               records discarded because a block they touch was bad, or because the link lost lock or its receiver was reset before their last block was checked
``0x0024``   ``LINK_LOST_WORDS``  RO      0               words freed by the host's sent counts
``0x0025``   ``LINK_CREDIT_ERR``  RO      0               host counts that were behind the adapter's
``0x0026``   ``REG_DROPS``        RO      0               register requests dropped beyond the credit
``0x0027``   ``REG_TIMEOUTS``     RO      0               register accesses ended by the time-out
``0x0400-``  ``MDIO``             RW                      PHY ``a[9:5]``, register ``a[4:0]``. A read or write is a Clause 22 MDIO transaction and answers when it is done. Read data in ``[15:0]``, ``[31:16]`` zero. An address with no PHY reads 0xFFFF without the error flag
``0x07FF``
===========  ===================  ======  ==============  =======================================================================================================================================================================================================================================

Port registers, at ``0x0100 + 0x40 p`` for port ``p``. Statistics counters
are 32 bits, wrap, and are cleared by the port's reset. A received frame is
counted once, by the first that applies of ``RX_ERRORS``, ``RX_RUNTS`` or
``RX_OVERSIZE``, ``RX_FCS_ERRORS``, ``RX_OVERFLOW`` (which includes frames that
arrive while the buffer is not ready), and otherwise ``RX_FRAMES`` and
``RX_BYTES``. ``RX_NO_STAMP`` counts delivered frames that carry the
no-time-stamp flag. A byte before the SFD other than ``0x55`` discards the
rest of its RX_DV period. An RX_DV period that carries no frame is counted
once in ``RX_ERRORS`` if RX_ER is asserted on any of its bytes, whatever
their values, and is not counted otherwise. An SFD starts a frame after any
number of ``0x55`` bytes, none included.

========  =================  ======  ======  =============================================================================================================================================
Offset    Name               Access  Domain  Fields
========  =================  ======  ======  =============================================================================================================================================
``0x00``  ``PORT_CTRL``      RW      core    ``[0]`` one-step enable, ``[1]`` transmit enable (reset 1)
``0x01``  ``INGRESS_CAL``    RW      core    signed, nanoseconds subtracted from the ingress time (two's complement)
``0x02``  ``EGRESS_CAL``     RW      core    signed, 2^-16 ns, added to every one-step correction
``0x10``  ``RX_FRAMES``      RO      rx      good frames received
``0x11``  ``RX_BYTES``       RO      rx      bytes of good frames, FCS included
``0x12``  ``RX_FCS_ERRORS``  RO      rx      frames of legal size with a bad FCS
``0x13``  ``RX_RUNTS``       RO      rx      frames shorter than 64 bytes
``0x14``  ``RX_OVERSIZE``    RO      rx      frames longer than 2000 bytes
``0x15``  ``RX_OVERFLOW``    RO      rx      frames dropped because the receive buffer was full
``0x16``  ``RX_NO_STAMP``    RO      rx      frames delivered without a time stamp
``0x17``  ``RX_ERRORS``      RO      rx      frames with RX_ER on a preamble, SFD or frame byte
``0x20``  ``TX_FRAMES``      RO      ref     frames sent
``0x21``  ``TX_BYTES``       RO      ref     bytes sent, FCS included
``0x22``  ``TX_ONE_STEP``    RO      ref     event messages whose correction was updated, saturated ones included
``0x23``  ``TX_NOT_EVENT``   RO      ref     flagged frames that matched no event form and left unchanged, one-step enabled
``0x24``  ``TX_SATURATED``   RO      ref     corrections saturated (seconds difference or overflow)
``0x25``  ``TX_PARITY``      RO      ref     parity errors in the transmit buffer
``0x30``  ``TX_DISCARDS``    RO      core    records for this port discarded while it was in reset. Cleared when ``RESET[p]`` is set, then counts the records discarded while it stays set
``0x31``  ``TX_OVERFLOW``    RO      core    records dropped because the transmit buffer had no room. Cleared when ``RESET[p]`` is set, then counts on while it stays set
``0x32``  ``RX_PARITY``      RO      core    words of a record with a parity error in the receive buffer
========  =================  ======  ======  =============================================================================================================================================

Bits outside a register's fields are ignored when written and read as zero.

Where requests meet
-------------------

========================================  ===========================================================================================================================================================================================================================================================================================
Requests                                  Outcome
========================================  ===========================================================================================================================================================================================================================================================================================
two register requests                     Executed one at a time in arrival order, answered in that order. An MDIO access or a read of another clock domain holds the requests behind it until it ends.
host write against a hardware update      No read-write register is written by the hardware. ``RESET[9:8]`` clear themselves after eight core cycles, and a write during the pulse restarts it. Writes to read-only registers are ignored without the error flag.
counter read against an increment         The 32-bit value is taken whole in the counter's own domain in one cycle. An increment in that cycle shows in the next read.
counter clearing against an increment     Port counters are cleared only by their port's reset, which wins. Global counters are cleared only by the system reset, so a link reset or a lost forwarded clock leaves ``LINK_BAD_BLOCKS`` and ``LINK_RETRAINS`` unchanged and counts the loss of lock once.
time-of-day step against a time stamp     A load or a step takes effect on one reference clock edge, with seconds, nanoseconds and fraction together, so every stamp and correction sees wholly the old or wholly the new time. ``TOD_NS`` snapshots the three fields together. ``pps`` follows the counter one reference cycle later, stamps and corrections two cycles later.
load and step in one ``TOD_CMD`` write    Two edges, load first. The set time takes effect on one edge and the step four reference cycles (32 ns) later, so from then on the time is the set time plus the step plus the cycles since the load. Snapshots, ``pps``, stamps and corrections in between see the set time without the step. A host that needs one edge loads the set time with the step added.
``pps`` against the time of day           ``pps`` is registered from the counter. It rises on the reference edge that ends the counter's first cycle in a new second (by rollover, load, step or reset), and so marks the second value in that second, ``T0`` plus 8 ns plus ``TOD_RATE``, where ``T0`` is the first. It falls on the edge that ends the first cycle at or past 100 ms. The table below gives the other observers.
upstream credit against a port reset      The spent count is not changed by a port reset. A record whose first word has left the port's read stage is finished with zeros in place of the words not yet handed out, so the host sees a bad FCS and the credit stays spent. Records not yet begun leave with the buffer and are never spent.
host-to-port credit against a port reset  ``limit`` stays correct because ``held`` falls to zero, and records for the port are discarded and accounted while it is in reset. The order is free.
port reset against a statistics read      While the port is in reset a read of its receive statistics ends with the error flag after 4096 core cycles. Transmit statistics read normally.
flagged frame against one-step off        The MAC reads ``PORT_CTRL[0]`` when it starts the frame's preamble. With it clear a flagged frame leaves unchanged, as if not flagged, and counts in neither ``TX_ONE_STEP`` nor ``TX_NOT_EVENT``. A change applies from the next frame started.
read of write-only ``TOD_CMD``            Answered by the core at once with zero and without the error flag. No command is issued, and the read never waits for the reference domain, also while it is in reset.
========================================  ===========================================================================================================================================================================================================================================================================================

The observers of the time of day see a change of the counter (a load, a
step or a new second) after these delays. The ingress and egress latencies
take back the delay of the leaves, so a stamp or correction refers to the
counter's time at the pins. With ``TOD_RATE`` at zero, an SFD on the pins in
the first cycle with ``pps`` high has the egress time ``T0 + 8 ns`` and the
ingress time ``T0 + 8 ns`` or ``T0``. A board that compares ``pps`` with an
outside reference allows for those 8 ns and for its own output delay.

=========================  ==========  ============================================================
Observer                   Delay       Value in the reference cycle ``k``
=========================  ==========  ============================================================
``TOD_NS`` snapshot        none        the counter in the cycle in which the read is taken
``pps`` pin                one cycle   high if the counter showed under 100 ms in cycle ``k - 1``
stamp and correction       two cycles  the leaf copy shows the counter of cycle ``k - 2``
=========================  ==========  ============================================================

A ``TOD_CMD`` write waits while the time of day alone is held in reset by
``RESET[9]``, and is then executed and answered normally, so a
``TOD_CMD`` write right behind ``RESET[9]`` is applied once the time of day
is out of reset. A ``TOD_CMD`` write while the whole reference domain is in
reset ends with the error flag, and the command is applied when the domain
returns. ``STATUS`` bits are synchronized one by one, so the two-bit
receiver state can read a mixed value while it changes. A header parity
error in a receive buffer empties that buffer, and the records it held are
lost with one count in ``RX_PARITY``. A parity error in any other byte of a
record, frame bytes 0 to 3 in the header's word included, reaches the host
as a frame whose FCS bytes are inverted from the flagged word on, and
``RX_PARITY`` counts each flagged word once. An error in a byte past the
record's end is not counted.
