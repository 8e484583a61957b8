Adapter specification
=====================

The adapter joins eight RGMII gigabit PHYs to a host SoC over two
source-synchronous LVDS links, one each way, on an LFE5U-85F in CABGA554.
Each port has its own MAC, frame buffers and time-stamp logic on 125 MHz
clocks at its pins. The middle of the device is a 128-bit frame path on a
78.125 MHz core clock. The frame buffers are the clock-domain boundaries
between the ports and the core. What the pins, the link and the registers
show is in the interface note. This note gives the design behind it.

Units
-----

===============================  =====  ==========  ===========  ====  =========================================
Unit                             Count  Clock       LUTs (est.)  EBRs  Modules
===============================  =====  ==========  ===========  ====  =========================================
RGMII MAC with statistics        8      rxN, ref    15,200       0     ``rx_mac``, ``tx_mac``
Frame buffers, 16 KB each way    8      core, rxN,  ref  4,000   128   ``frame_buffer``
Egress rewrite, ingress stamp    8      ref         16,000       8     ``egress_rewrite``, ``ingress_stamp``
Link lanes                       2      link        3,500        4     ``link_tx``, ``link_rx``, ``link_clocks``, ``link_stats``
Frame locator and wide CRC32     1      core        4,500        2     ``locator``, ``crc32_wide``
Frame packer and credit control  1      core        3,500        4     ``packer``, ``rx_read_stage``, ``stream_pipe``
Time of day, rate adjust, PPS    1      ref         1,800        0     ``tod``, ``tod_copy``
Register bus, MDIO, status       1      core        1,500        2     ``regbus``, ``mdio``, ``reg_cdc``
===============================  =====  ==========  ===========  ====  =========================================

The LUT and EBR figures are the estimates that synthesis is tracked against.
They are neither padded nor cut.

Module interfaces
~~~~~~~~~~~~~~~~~

Every reset is active high, asserted asynchronously and released on the
module's own clock. A ``ready`` output is low while the logic behind it is in
reset or in a reset handshake, and no transfer is taken while it is low.
Pointers into a frame buffer are 11-bit counts of 16-byte words, modulo 2048,
so that a full buffer and an empty one differ.

``frame_buffer`` (1024 x 144, EBR, one per buffer):

=====================  ===  =====  =========================================================================
Port                   Dir  Clock  Meaning
=====================  ===  =====  =========================================================================
``wr_clk, wr_rst``     in          write domain
``wr_ready``           out  wr     the writer may write and commit
``wr_ready_far``       out  wr     equal to ``wr_ready`` in every cycle
``wr_en``              in   wr
``wr_addr[9:0]``       in   wr
``wr_data[143:0]``     in   wr     ``[127:0]`` data, byte 0 in ``[7:0]``, ``[143:128]`` even parity per byte
``wr_commit[10:0]``    in   wr     every word before this pointer may be read
``wr_released[10:0]``  out  wr     reader's released pointer, Gray-coded crossing
``rd_clk, rd_rst``     in          read domain
``rd_ready``           out  rd
``rd_en``              in   rd
``rd_addr[9:0]``       in   rd
``rd_data[143:0]``     out  rd     valid ``2 + RD_STAGES`` cycles after ``rd_en``
``rd_commit[10:0]``    out  rd     writer's commit pointer, bundled data with handshake
``rd_release[10:0]``   in   rd     every word before this pointer may be overwritten
=====================  ===  =====  =========================================================================

The commit pointer jumps by a whole record, so it crosses as bundled data
with a request and acknowledge, always carrying the latest value. The
released pointer moves one word at a time and crosses in Gray code. The
parameter ``WR_STAGES`` adds register stages on the write address and data,
and the commit pointer passes through the same number of stages before it
crosses. A reset on either side drops both ``ready`` outputs, and both stay
low until the other side has acknowledged. A writer or reader holds its own
pointers at zero while its ``ready`` is low. With ``WR_READY_COPY`` set,
``wr_ready_far`` comes from a second flop with the same input and reset,
which the placer can put beside a reader across the die. The transmit
buffers set it for the locator.

A read takes ``RD_STAGES - RD_STAGES / 2`` address stages, the block RAM's
read latch and a first read register loaded in the cycle after the latch,
then ``RD_STAGES / 2`` data stages. With ``OUTPUT_REGISTER`` set, the first
read register is the output register of each DP16KD (``REGMODE_B`` of
``OUTREG``, with ``OCEB`` on the enable that the fabric register had), and
the latency is unchanged. The transmit buffers set it, because the array's
own output takes 5.05 ns at grade 7 before any route (run 35), and the
receive buffers do not. ``synth_ecp5`` maps block RAM without the output
register, so these buffers instantiate their eight blocks in the RTL, and
only synthesis elaborates them. RTL simulation keeps the array and the
fabric register. The blocks are simulated in the gate-level run and in the
frame buffer's unit test, with the model in ``sim/ecp5/netlist``, whose
output register follows an assumed behaviour that its comment states.

``async_fifo`` (link FIFOs, 512 x 144 down and 512 x 160 up, first word fall through):

==================  ===  =====  ===================================
Port                Dir  Clock  Meaning
==================  ===  =====  ===================================
``wr_clk, wr_rst``  in
``wr_ready``        out  wr     not in reset and not full
``wr_en``           in   wr
``wr_data[W-1:0]``  in   wr
``wr_level[9:0]``   out  wr     entries held, as seen by the writer
``rd_clk, rd_rst``  in
``rd_valid``        out  rd     ``rd_data`` holds the oldest entry
``rd_en``           in   rd     removes it
``rd_data[W-1:0]``  out  rd
==================  ===  =====  ===================================

``rd_valid`` is a register. An entry leaves the block RAM output register
for a fabric register and moves on into a second one when the next entry
follows, and ``rd_data`` selects the older of the two while both are full.
The fetch and both moves depend on registered counts only, so ``rd_en``
reaches the count and ``rd_valid`` and never the pointers or the block RAM.
An entry is shown in the cycle after it leaves the block RAM, and a FIFO
that holds entries gives one in every read cycle. The read side can hold
three entries that ``wr_level`` does not count, so the FIFO holds up to 515.
The read side takes the writer's reset request through a third flop after
its synchronizer, which lets ``rd_valid`` fall in the first cycle of the
handshake.

``rx_mac`` (one per port, on ``rxN``): RGMII input through IDDRX1F, GMII
recovery, SFD detection, FCS check, statistics, and the receive buffer's
write side. Ports: ``clk, rst``, ``rgmii_rx_ctl, rgmii_rxd[3:0]``, the
``wr_*`` ports of its receive buffer, ``sfd_toggle`` (out),
``stamp_toggle, stamp_time[63:0]`` (in, bundled from ``ingress_stamp``,
``{seconds[31:0], nanoseconds[31:0]}``), ``stats[255:0]`` (eight 32-bit
counters in the order of the port registers ``0x10`` to ``0x17``).

``ingress_stamp`` (one per port, on ``ref``): ``clk, rst``,
``sfd_toggle`` (in), ``tod_seconds[31:0], tod_nanoseconds[29:0]`` and the
restart flag from the port's ingress leaf copy, ``ingress_cal[31:0]``
(signed), ``stamp_toggle, stamp_time[63:0]`` (out).

``tx_mac`` (one per port, on ``ref``): reads its transmit buffer, sends
preamble, SFD, frame and gap through ``egress_rewrite`` to ODDRX1F. Ports:
``clk, clk_90, rst``, the ``rd_*`` ports of its transmit buffer,
``tod_seconds[31:0], tod_nanoseconds[29:0], tod_fraction[15:0]`` (fraction
bits 31 to 16) from the port's egress leaf copy,
``one_step_enable, transmit_enable, egress_cal[31:0]``,
``rgmii_txc, rgmii_tx_ctl, rgmii_txd[3:0]``, ``stats[191:0]`` (six counters,
registers ``0x20`` to ``0x25``), ``buffer_flush_request`` (a one-cycle pulse
when a record header fails its check, which the top level turns into a reset
of the buffer's read side). Parameter ``RD_STAGES`` matches the buffer's.
The MAC holds two words and requests a read when a committed word is left
and fewer than two words are held or in flight. Both conditions are
registered a cycle ahead, so the read request is one LUT from flops. The
word test compares the read pointer with the commit copy of the cycle
before and adds a flag for a commit that moved since, because such a
commit always leaves a word to read. The two equal the direct compare in
every cycle, so no read comes later.

``locator`` (``core``): ``clk, rst``; ``fifo_valid, fifo_data[143:0],
fifo_pop`` from the downstream link FIFO; the write side of all eight
transmit buffers (``wr_ready[7:0]``, ``wr_en[7:0]``, shared ``wr_addr[9:0]``
and ``wr_data[143:0]``, ``wr_commit[p][10:0]``, ``wr_released[p][10:0]``);
``port_reset[7:0]``, the register bus's ``RESET[7:0]``, which clears a
port's ``TX_DISCARDS`` and ``TX_OVERFLOW`` when set; register requests ``reg_valid, reg_request (reg_header_t), reg_ready``;
``reg_accounted[7:0]``; credit outputs ``port_limit[p][15:0]``,
``up_grant[15:0]``, ``far_pause``, ``link_up``; ``stats[671:0]``
(``TX_DISCARDS`` of port ``p`` at bit ``64p``, ``TX_OVERFLOW`` at ``64p + 32``,
then from bit 512 ``LINK_FRAMING``, ``LINK_DISCARDS``, ``LINK_LOST_WORDS``,
``LINK_CREDIT_ERR`` and ``REG_DROPS``). The register count sent upstream is
``reg_accounted - reg_outstanding``.

``rx_read_stage`` (one per receive buffer, ``core``) is placed beside the
buffer's EBRs and owns its read side. It reads committed words ahead into a
prefetch FIFO of 16 entries in distributed RAM, checks the parity of every
word, and parses each header for the record's length. It hands out whole
records as a stream of ``rx_word_t`` with registered outputs and releases a
word when it leaves the FIFO. The buffer's read latency is absorbed here, so
``RD_STAGES`` of a receive buffer is free (1 in the design). A header with a
parity error or a length outside 64 to 2000 is never handed out. The stage
stops reading, finishes the record it has begun to hand out and then pulses
``flush_request``, which resets the buffer's read side as before. Its FIFO
is emptied in the same cycle and stays empty while ``rd_ready`` is low. If
``rd_ready`` falls while a record is partly handed out (port reset, flush of
the write side, receive clock reset), the rest of that record is handed out
as zero words with the right tags, because the header already given fixes
the length.

==============================  ===  ===========================================================================
Port                            Dir  Meaning
==============================  ===  ===========================================================================
``clk, rst``                    in   ``clk_core`` and the core reset, so a record begun is finished through a port reset
``port_rst``                    in   the port's core reset, clears ``parity_errors``
``rd_*``                        --   read side of the receive buffer, ``rd_data`` valid ``RD_LATENCY`` cycles after ``rd_en``
``flush_request``               out  one-cycle pulse after a bad header, turned into a reset of the buffer's read side
``out_valid``                   out  registered
``out_ready``                   in   from the stream pipe, registered
``out_word`` (``rx_word_t``)    out  registered, see below
``parity_errors[31:0]``         out  ``RX_PARITY`` of the port, one count per word with a parity error in a valid byte
==============================  ===  ===========================================================================

===============  ==========================================================================
Field            Meaning
===============  ==========================================================================
``first``        header word of a record
``last``         last word of the record
``cost[6:0]``    ``ceil((L + 12) / 16)``, on every word of the record
``end_m1[3:0]``  valid bytes of the record's last word less one, on every word
``invert``       the record has a parity error up to this word and this word holds FCS bytes
``data[127:0]``  the buffer word, byte 0 in ``[7:0]``
===============  ==========================================================================

``stream_pipe`` (``core``): carries one read stage's stream to the packer at
one word per cycle through ``STAGES`` plain register stages (2 in the
design), which never stall, so their data flops take no enable. A FIFO of
16 entries in distributed RAM at the packer's end takes every word, and its
output register gives the packer a registered valid and word. The read
stage sends a word only against a credit, one per FIFO entry, which returns
through ``STAGES`` register stages when the entry moves to the output
register. The credit loop is six cycles, so the pipe runs at full rate, and
a word reaches the packer four cycles after it leaves the read stage.

``packer`` (``core``):

============================================  ===  ==================================================================
Port                                          Dir  Meaning
============================================  ===  ==================================================================
``clk, rst``                                  in   ``clk_core``, core reset
``stream_valid[7:0]``                         in   from the stream pipe of each port, registered
``stream_ready[7:0]``                         out  takes the word of that port
``stream_word[7:0]`` (``rx_word_t``)          in
``resp_valid, resp_header, resp_ready``       --   register responses, taken into a holding register of their own
``up_grant[15:0], far_pause, link_up``        in   from the locator, registered on entry
``fifo_ready``                                in   ``wr_ready`` of the upstream link FIFO
``fifo_level[9:0]``                           in   ``wr_level`` of the upstream link FIFO, registered there
``fifo_write, fifo_data[159:0]``              out  upstream link FIFO entry
============================================  ===  ==================================================================

The packer chooses the next record among the sources whose registered valid
shows a header word, round robin over the eight ports and the response
holding register. The choice becomes the candidate while the current record
streams. The candidate becomes current in the cycle of the current record's
last word if the credit covers its cost and ``link_up`` is set without
``far_pause``, and its cost is then added to the spent count. Its first word
follows the last word of the record before it with no idle cycle. A source
is chosen again only after its record's last word has been taken, so when
only one source has records, two idle cycles separate them. The packer
inverts the FCS bytes of a word whose ``invert`` is set. It writes an entry
into the link FIFO only while the registered level is below 504, so the full
flag never decides a write and has no path into the streams.

A record packs into the bytes left in the last word of the record before
it. A last word that leaves a partial entry, with no next word in the group
registers, is sent with fill in the cycle in which it merges if the
registered link FIFO level is below 12. At 12 or more the packer keeps it,
a record that arrives first packs behind it, and otherwise the flush sends
it with fill as soon as the level is below 12. No entry of a record
therefore reaches the link FIFO after the link has taken the entry ahead of
it. The 12 entries ahead leave the link before a kept word could reach it,
so the hold costs no link slot (see Budgets, Partial words).

A taken word passes two register levels before it is packed. The first has
a register for each group of three sources, grouped by their place on the
die (ports 0, 1 and 7, ports 2 and 3 with the response holding register,
and ports 4 to 6), which takes the head of the group's current source
under a copy of the current select, so it can be placed beside those
sources. The second ORs the three groups and
inverts the FCS bytes. A word taken in cycle 0 moves on as follows:

=====  ======================================================================
Cycle  Stage
=====  ======================================================================
0      taken from its source (``take``)
1      group registers (``group_word``, ``group_tag``)
2      ``merge_word`` and ``merge_tag``, rotated and packed
3      entry register, written into the output queue at the end of the cycle
4      read into the queue's output register, at the earliest
5      written into the link FIFO, at the earliest
=====  ======================================================================

The packer takes a word only while the output queue holds 9 entries or
fewer (``QUEUE_LIMIT``). Once it stops, the word of that cycle and those in
the group, merge and entry registers are still to arrive, and the last of
them can leave the remainder of a last word, which the flush sends with
fill. At most five more entries are therefore written, and the 16-entry
queue holds at most 14. The unit testbench fails when it holds more. A
remainder needs a record that began behind a kept word, so with the link
FIFO below 12 entries the queue holds at most 13, which the unit
testbench reaches with the link stalled.

``link_tx`` (``link_tx_word`` with ``link_tx_edge``): ``eclk, sclk, rst``,
``fifo_valid, fifo_data[159:0], fifo_pop`` from the upstream link FIFO,
side-channel inputs in the core domain (``core_clk, core_rst,
port_limit[p][15:0], reg_retired[7:0]``) crossed inside, link receiver state
(``rx_state[1:0], far_lock, pause_request``, asynchronous, synchronized
inside), pins ``link_tx_clk, link_tx_data[17:0]`` through ODDRX2F.

``link_rx`` (``link_rx_word`` with ``link_rx_edge``): ``eclk, sclk, rst``,
pins ``link_rx_data[17:0]`` through DELAYF and IDDRX2F, ``fifo_ready,
fifo_write, fifo_data[143:0], fifo_level[9:0]`` into the downstream link
FIFO, ``rx_state[1:0], far_lock, pause_request``, ``activity`` (a toggle for
the clock-loss monitor), ``bad_block`` (a one-cycle pulse for each bad block
while locked).

``link_stats`` (``core``): ``link_clk, core_clk, core_rst``, ``bad_block``
(``link_rx_word``), ``rx_locked`` (``rx_state[1]``, asynchronous),
``stats[63:0]`` (``LINK_BAD_BLOCKS`` at bit 0, ``LINK_RETRAINS`` at bit 32).
Both counters run on the core clock and are cleared only by the system reset,
so a link reset or a lost forwarded clock leaves them alone. Each bad block
flips a toggle in the link receive domain, which is reset by the system reset
alone, and the core counts its edges. A retrain is counted where the
synchronized ``rx_locked`` falls. A receiver whose forwarded clock stops keeps
showing locked until the link reset clears its state, so a loss of lock from
any cause (four bad blocks, a missing sync, a link reset or a lost clock)
counts exactly once.

``tod`` (``ref``): ``clk, rst``, ``seconds[47:0], nanoseconds[29:0],
fraction[31:0]``, a restart flag, load, step and rate inputs from the
register bus, ``pps``.
``tod_copy`` (``ref``): ``clk``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``, one
registered copy of the time of day, without reset.

``regbus`` (``core``): register requests from the locator, responses to the
packer, ``reg_outstanding[3:0]``, MDIO, configuration outputs, and one
``reg_cdc`` per clock domain for the registers that live there. The
statistics stay with their owners. The register bus sends an index and a read
pulse into the owner's domain, and a ``reg_select`` placed next to the owner
registers the chosen counter on that pulse. Only the index and one 32-bit
value per owner cross the die.

============================  ===  ============  =======================================================
Port                          Dir  Clock         Meaning
============================  ===  ============  =======================================================
``rx_stat_index[p][2:0]``     out  rxN           counter of port ``p``, register ``0x10`` plus the index
``rx_stat_read[p]``           out  rxN           one-cycle pulse
``rx_stat_value[p][31:0]``    in   rxN           selected from the ``stats`` of that port's ``rx_mac``
``tx_stat_index[2:0]``        out  ref           register ``0x20`` plus the index, for every port
``tx_stat_port[2:0]``         out  ref           port addressed, the others select zero
``tx_stat_read``              out  ref           one-cycle pulse
``tx_stat_value[p][31:0]``    in   ref           selected from the ``stats`` of that port's ``tx_mac``
``link_stat_index``           out  core          0 for ``LINK_BAD_BLOCKS``, 1 for ``LINK_RETRAINS``
``link_stat_value[31:0]``     in   core          selected from the ``stats`` of ``link_stats``
``locator_stat_index[4:0]``   out  core          word of the locator's ``stats``
``packer_stat_index[2:0]``    out  core          port whose ``RX_PARITY`` is read
``core_stat_read``            out  core          high in the decode state of every request
``locator_stat_value[31:0]``  in   core
``packer_stat_value[31:0]``   in   core
============================  ===  ============  =======================================================

Every value must be valid one cycle of its own clock after the read pulse
and hold until the next pulse. The receive crossings take it exactly one
cycle after the pulse (``VALUE_LATENCY`` 1). In the reference domain each
port selects zero unless it is addressed, the register bus ORs the eight
values in two registered levels, and it answers within the crossing's
eight cycles. The core counters, the link counters among them,
are selected in the decode state and read in the execute state, so the index follows the request register
without a stage of its own.

A request leaves the queue in the idle state and passes the decode,
execute and respond states, one core cycle each, with a wait state after
execute for MDIO and the other domains and the respond state held until
the packer takes the answer. The configuration registers are
read from their copy in distributed RAM in the decode state, through an
index that the bus takes with the request, and registered there, so the
execute state only selects among registers for a core or configuration
read. Such a read is answered (``resp_valid``) in the third core cycle
after the one in which its request leaves the queue, and sees every write
before it.

Downstream link FIFO entry
~~~~~~~~~~~~~~~~~~~~~~~~~~

The link receiver writes two link words per entry, in stream order, so a
block always starts in the first word of an entry. It drops the side channel
and inserts one report entry for each checked block, in stream order, right
after the word in which the check completed (word 11 of the next block).

============  ======================================================
Bits          Content
============  ======================================================
``[67:0]``    first word, ``{code, payload}``
``[135:68]``  second word
``[136]``     the first word begins a block
``[137]``     report entry: ``[67:0]`` holds a ``report_t``, no data
============  ======================================================

A report with ``good`` low is also inserted when the receiver loses lock, so
that the locator drops every record in flight.

Upstream link FIFO entry
~~~~~~~~~~~~~~~~~~~~~~~~

The packer writes two link words per entry, already coded. Bits
``[142:136]`` hold the cost in words of the record whose last byte is in
this entry, or zero, bit 143 is zero, and bits ``[159:144]`` hold the
packer's running sum of these costs up to and including this entry, modulo
2^16. The link transmitter takes that sum as its spent count and latches
the count at each block start. Its spent register is reset only by the
system reset. After a loss of PLL B lock empties the FIFO, the count stays
where it was, and the first entry after the retraining brings the costs of
the entries lost with the FIFO, so the host returns their words as lost on
the link.

.. include:: clocks.rst

Link
----

The link carries 64 payload bits and 8 control bits per 8 ns word in each
direction. Its word, block, record and credit formats are those of the
interface note (Link lanes, Records, Credits). This section gives the
reasons and the numbers behind them.

Framing stays out of the payload. At 2000-byte frames the upstream
direction needs 7.968 Gb/s of the 8 Gb/s payload (see Budgets), so even one
payload byte per block would not fit. A record start needs a valid bit, a
start bit and a 3-bit lane, and the side channel needs four bits, which is
nine bits against eight. The word code folds valid, start and lane into four
bits, which leaves four bits for the side channel.

A record is committed only when every block that holds part of it has
checked good. The CRC of block ``m`` travels in block ``m + 1`` and is known
twelve words into it, and blocks run without gaps while the link is locked,
so a record is committed at most 44 words (352 ns) after its last byte
arrives, even on an idle link. The locator therefore writes each record into
its transmit buffer at once and moves the buffer's commit pointer only when
the report of the record's last block is good. A bad report drops every
uncommitted record and the one in progress, and the locator resumes at the
next START code. Frames dropped this way are counted in ``LINK_DISCARDS``.
Their credit returns through the host's count (see below), because a header
inside a bad block has no trusted port number.

The credit counts are compared at exactly defined points of the stream. A
count in block ``m`` covers the records that end before block ``m`` begins,
and the link receiver passes it to the locator in a report entry, in stream
order, after the records of block ``m``. The locator applies a good report
in two steps. It first adopts the host's count (``accounted := sent``), so
that records lost in bad blocks are freed, and only then commits the records
that ended in block ``m`` and adds their cost. A record that is still in the
link FIFO or in the locator can never be freed by a count, because the count
does not include it yet. Going up, the adapter's spent count is latched at
each block start in the same way, and the host returns the difference
between it and what it received. The transmitter writes the latched count
while it forms word 0 of the block. Entries start on even words and add
their count with their second word, so the count cannot change in word 0 and
the value written is the count at the block start.

A port in reset never holds up the locator. Its transmit buffer reports not
ready, and the locator reads the port's records, discards them, counts them
in ``TX_DISCARDS`` and accounts their cost at their report like committed
records. The register write that ends the reset is never stuck behind them.

Register requests are committed like frames and then handed to the register
bus, whose queue holds the eight requests of the register credit. The
locator never waits for it. A request that finds the queue full is dropped
and counted in ``REG_DROPS`` and still retired in the register count.

Inside the locator a report is applied exactly where it sits in the stream,
after every data entry read before it has passed the aligner. A good report
commits the pending records whose last byte lies in an earlier block, found
by 3-bit block tags, and travels down the write pipeline, so a record is
committed only after its last word has been written. A bad report waits for
the commits ahead of it, then discards every pending record and the one in
progress, moves each port's write pointer back to its commit pointer, and
rescans from lane 0 of the entry behind it. The link receiver may insert a
lock-loss report at any point, also right behind another report. The pending
queue holds 32 records and at most 22 can wait for one report. A word
reaches the buffer write port 8 cycles after the aligner emits it, and the
FCS 5 cycles after the frame's last word enters the CRC.

The link receiver also writes a lock-loss report as its first entry after
every reset, whether ``RESET[8]`` or a lost forwarded clock caused it. The
same reset empties the downstream FIFO, and the report waits until the FIFO
is ready again, so it lands behind every entry that the locator has read.
The locator then handles the reset like any lock loss. It discards its
pending records and the one in progress and counts them in
``LINK_DISCARDS``, so no record is committed on a block whose report never
came. A record whose first word had not reached the locator is lost without
that count. It may still be in the receiver's pipeline or in the emptied
FIFO, or the host may send it before it sees our lock flag fall. A START
takes about 10 link words from the pins through the gearing, deskew and FIFO
write, and five core cycles (8 words) more to pass the FIFO before its reset
handshake starts. With margin, only records that begin at the pins less than
24 words (192 ns) before the reset, or after it, may be lost uncounted.
Their words return through the host's counts at the first good report and
show in ``LINK_LOST_WORDS``. They are not counted as records, because the
FIFO's reset handshake drops its entries unread. Keeping the entries through
the reset instead would leave the FIFO's write registers clocked while the
receiver's outputs into them are being reset.

``TX_DISCARDS`` and ``TX_OVERFLOW`` count at the record's report. A record
lost in a bad block counts only in ``LINK_DISCARDS``. Framing errors are a
bad word code, two STARTs in one entry, a bad record type, a length outside
64 to 2000, and a START, IDLE or bad code inside a record. A broken record
gives its buffer space back. A register request is offered to the register
bus for one cycle and dropped if the queue is full.

The locator sets the pause bit when the downstream FIFO is half full (256
entries). It keeps up with the link at every frame size (see Budgets), so
pause is only a backstop for a locator that is held in reset.

Time stamping
-------------

The time of day runs on ``clk_ref``. It holds 48-bit seconds, 30-bit
nanoseconds and a 32-bit fraction of a nanosecond, and adds 8 ns plus the
signed ``TOD_RATE`` (2^-32 ns) every cycle, carrying into the seconds at
10^9 ns. ``TOD_CMD`` loads a new time or adds the signed ``TOD_STEP``
nanoseconds, borrowing or carrying into the seconds. ``pps`` is high for the
first 100 ms of every second.

Distribution. The counter reaches its sixteen consumers through a tree of
registered copies of equal depth. Four branch copies (``u_tod_branch``), one
for each pair of ports (0 and 1, 2 and 3, 4 and 5, 6 and 7), feed two leaf
copies in each port, ``u_tod_ingress`` for the ingress stamp and
``u_tod_egress`` for the transmit MAC. Every consumer therefore sees the time
of day exactly two ``clk_ref`` cycles after the counter shows it, and a load,
step or rate change reaches all sixteen in the same cycle. Only what a
consumer uses goes down the tree. The egress leaves carry
``seconds[31:0]``, the nanoseconds and ``fraction[31:16]`` (78 bits), the
ingress leaves the seconds, the nanoseconds and the counter's restart flag
(63 bits, see Ingress), and the branches all of these (79 bits). Each copy carries a keep attribute, because synthesis would
otherwise merge registers with equal inputs and restore the fanout.

We chose two levels from the die distances. In run 6 the route from the
single counter to port 5's ingress stamp took 8.95 ns, more than the clock
period, because one register drove sixteen consumers along the top and bottom
edges. One level of leaf copies would leave the counter driving sixteen loads
over the same routes. A branch placed between its two ports splits that
distance into two hops. Routed without a floorplan at grade 8, the longest
hop took 6.5 ns of routing (counter to branch 3, for ports 6 and 7 on the
bottom edge), and the time of day left the worst clk_ref path. A floorplan
region for each branch between its ports shortens that hop for grade 7. A
third level would add a cycle to both latencies without shortening the
longest hop by much.

The ``TOD_*`` snapshot registers read the counter itself and are not
delayed. ``pps`` is registered from the counter and shows it one cycle
later, a fixed 8 ns that the interface note states. The fixed latencies
below refer every stamp and egress time to the counter, so PPS, the snapshot
and the stamps agree to that known offset.

Ingress. The receive MAC detects the SFD a fixed number of receive cycles
after it is at the pins, because nothing of variable depth sits between the
IDDRX1F and the detector. It toggles an event into the reference domain
through two flops. The reference domain captures the time of day from the
port's ingress leaf, subtracts the ingress latency and the signed
``INGRESS_CAL``, borrowing from or carrying into the seconds, and returns the
stamp as bundled data with a toggle. The receive MAC writes it into the
frame's own header slot when it commits the frame, so a stamp can never be
paired with another frame, whatever is dropped. The ingress time is the
counter's time of day in the ``clk_ref`` cycle in which the RXC edge that
samples the SFD's first nibble at the pin occurs, or 8 ns earlier, less
``INGRESS_CAL``, with ``TOD_RATE`` at zero. In general it is the time shown
by the ingress leaf in the capture cycle less the ingress latency and
``INGRESS_CAL``. Under a rate that holds four cycles of rate adjust more
than the counter at the pin (3.2 ps at 100 ppm), so its nanoseconds can be
one above the counter's, or one below for a negative rate, and a load or
step that reaches the counter within four cycles after the pin cycle is
already in the stamp. The only variable part is the synchronizer, which
adds 0 or 1 reference cycle, so the delay from pin to stamp is constant to
one cycle across resets, retrains and both speed grades. An SFD that arrives while a
round trip is still open marks its frame as having no stamp and counts
``RX_NO_STAMP``. The round trip takes far fewer cycles than the 84 between
legal SFDs, so this happens only when a PHY breaks the minimum gap. Ports 6
and 7 take RXC through fabric routing, and the difference in their delay is
part of ``INGRESS_CAL``. A receive clock that arrives earlier than
``clk_ref`` takes a negative ``INGRESS_CAL``.

The time of day carries a restart flag, which its reset sets and a load or
a step clears. An SFD whose ingress time falls below zero is stamped zero
only while the leaf shows that flag and no stamp of the port at or after
zero has been taken since the port's reference-side reset or the time of
day's reset. After a load or a step an ingress time below zero wraps in the
32 bits of seconds, as does every other one.

Egress. The transmit MACs run on ``clk_ref`` like the time of day, so the
time at which the SFD leaves the pin is the time of day in the MAC's SFD
cycle plus a fixed delay. The output pipeline is two cycles deep
(``D = 2``), from the output mux through the ODDRX1F to the pin. The egress
time ``T_e`` is the time of day shown by the port's egress leaf (seconds,
nanoseconds and fraction) in the cycle in which the SFD byte is in the output
mux, plus the egress latency of 32 ns, carried into the seconds. Without
rate adjust ``T_e`` equals the counter's time of day in the cycle in which
the SFD's low nibble is on the TXD pins. For a frame that the host flagged
one-step, on a port whose ``PORT_CTRL`` enables it, the correction added to
the correctionField is, in units of 2^-16 ns::

    delta = ((s_e - s_r) * 10^9 + n_e - n_r) * 2^16 + f_e[31:16] + EGRESS_CAL

with ``s_e`` the low 32 bits of the egress seconds, ``n_e`` and ``f_e`` the
nanoseconds and fraction of ``T_e``, and ``s_r``, ``n_r`` the reference time from the
record header. ``s_e - s_r`` is taken modulo 2^32 as a signed number. A
seconds difference of -1, 0 or +1 is exact. Any other difference, and a
signed 64-bit overflow of the new correctionField, set the field to
``0x7FFFFFFFFFFFFFFF`` and count ``TX_SATURATED``. The sign is the same for
the four event messages, because the host chooses ``T_ref`` for each. A
frame whose SFD enters the mux when the leaf shows 10^9 - 32 ns or
more has ``T_e`` in the next second, and its seconds difference is taken
from that second, so a true difference of +2 in that window saturates.

Rewrite. A parser 64 bytes ahead of the output recognises the event
messages (messageType 0 to 3) of these forms, each behind zero, one or two
VLAN tags (TPID ``0x8100`` or ``0x88A8``):

* Layer 2, EtherType ``0x88F7``.
* UDP over IPv4, any IHL from 5 to 15, not fragmented, destination port 319.
* UDP over IPv6, next header 17, destination port 319.

The UDP checksum is updated by RFC 1624 over the four changed 16-bit words.
An IPv4 UDP checksum of zero means none and stays zero, and an updated
checksum of ``0x0000`` is sent as ``0xFFFF``. The FCS is patched by a
byte-serial CRC of the XOR of old and new bytes, which starts from zero, has
no final inversion, and is XORed into the FCS at the end of the frame. A
flagged frame too short to hold the correctionField before its FCS matches
no form. A flagged frame that matches no form leaves unchanged and counts
``TX_NOT_EVENT``.

The work can start when the SFD has left and the old correctionField has
reached the parser, and must end before the first patched byte reaches the
output. With a lookahead of 64 bytes and an output pipeline of ``D`` cycles:

==========================  ==================  ==============  ================
Form                        First patched byte  Last byte read  Cycles available
==========================  ==================  ==============  ================
Layer 2, untagged           22                  29              22 - D
Layer 2, two tags           30                  37              30 - D
UDP/IPv4, IHL 5, untagged   40 (checksum)       57              40 - D
UDP/IPv4, IHL 15, two tags  88                  105             47 - D
UDP/IPv6, untagged          60                  77              47 - D
UDP/IPv6, two tags          68                  85              47 - D
==========================  ==================  ==============  ================

Byte offsets count from the first byte of the destination address.
Untagged Layer 2 binds. The transmit MAC's figures against this table are in
``runs/ooc_tx_mac.md``: the correction and checksum are ready 14 cycles
after the SFD is in the mux, which leaves 6 cycles for untagged Layer 2 and
10 to 35 for the other forms.

While ``transmit_enable`` is low the MAC finishes the frame it has started,
starts no new one and keeps its pointers. A record header whose type is not
FRAME or whose length is outside 64 to 2000 is treated like a header parity
error.

Frames and errors
-----------------

Legal frames are 64 to 2000 bytes with the FCS, which covers 1518 and 1522.

======================================  ==========================================  ======================================
Event                                   Action                                      Counter
======================================  ==========================================  ======================================
received frame shorter than 64 bytes    dropped                                     ``RX_RUNTS``
received frame longer than 2000 bytes   dropped                                     ``RX_OVERSIZE``
received frame with a bad FCS           dropped                                     ``RX_FCS_ERRORS``
RX_ER on a preamble, SFD or frame byte  dropped                                     ``RX_ERRORS``
receive buffer full                     frame dropped whole                         ``RX_OVERFLOW``
SFD during an open round trip           delivered without a stamp                   ``RX_NO_STAMP``
parity error in a receive buffer word   FCS inverted, header: buffer emptied        ``RX_PARITY``
record for a port in reset              discarded, credit accounted                 ``TX_DISCARDS``
record larger than the free space       discarded, credit accounted                 ``TX_OVERFLOW``
bad block or counter gap                uncommitted records discarded               ``LINK_BAD_BLOCKS``, ``LINK_DISCARDS``
bad word code or record type            skipped to the next START                   ``LINK_FRAMING``
link drop or link reset                 uncommitted records discarded, retrains     ``LINK_RETRAINS``, ``LINK_DISCARDS``
parity error in a transmit buffer word  FCS inverted, header: buffer emptied        ``TX_PARITY``
register request beyond the credit      dropped, retired                            ``REG_DROPS``
======================================  ==========================================  ======================================

A frame whose header (the first 12 bytes of its first word) has a parity
error cannot be sent, because its length locates the next record. Its buffer is emptied through the reset
handshake, the credit of a transmit buffer returns through ``held`` falling
to zero, and the loss is counted. A parity error in any other byte of the record, frame bytes 0 to 3 in the
header's word included, inverts the FCS, so the far end drops the frame. Going up, the FCS bytes from the
word with the error onwards are inverted, so an error in a last word of
fewer than four bytes inverts only the FCS bytes in that word. A receive
buffer with a bad header first finishes the record its read stage has begun
to hand out, and the records prefetched behind it are lost with the buffer.

A link drop or a link reset counts once in ``LINK_RETRAINS``. When our
receiver stops, because its signal is gone or ``RESET[8]`` resets it, its
lock-loss report makes the locator discard the uncommitted records and the
one in progress and count them in ``LINK_DISCARDS`` (see Link). When the far
end retrains instead, its training words reach the locator before our
receiver loses lock. The record that they cut and the training words
themselves then count in ``LINK_FRAMING``, and only the records that were
complete but uncommitted at the lock loss count in ``LINK_DISCARDS``.

Budgets
-------

Link bandwidth per direction, for frames of ``L`` bytes with the FCS, each
taking ``L + 20`` byte times on the wire. Going up a record is ``L + 12``
bytes, going down ``L + 8`` (no FCS). The figure in parentheses allows
100 ppm on each side (0.02 %).

====  =====================  =====================  =======
L     Up, Gb/s               Down, Gb/s             Payload
====  =====================  =====================  =======
64    7.238 (7.240), 9.5 %   6.857 (6.859), 14.3 %  8.000
65    7.247 (7.249), 9.4 %   6.871 (6.872), 14.1 %  8.000
69    7.281 (7.282), 9.0 %   6.921 (6.923), 13.5 %  8.000
1522  7.959 (7.960), 0.50 %  7.938 (7.939), 0.76 %  8.000
2000  7.968 (7.970), 0.38 %  7.953 (7.954), 0.57 %  8.000
====  =====================  =====================  =======

The minimum frame is not the worst case, because the 12-byte header costs
less than the 20 bytes of preamble and gap that it replaces. Register
records use what is left.

Core cycles per record. The core path moves 16 bytes per 12.8 ns, which is
12.8 bytes per core cycle at the 8 Gb/s link rate.

* Locator: a record of ``L + 8`` link bytes arrives every ``(L + 8) / 12.8``
  cycles and needs ``ceil((L + 12) / 16)`` writes. The tightest sizes are
  ``L = 69`` (6 writes in 6.016 cycles), 70 (6 in 6.094), 71 (6 in 6.172) and
  64 (5 in 5.625). A separate descriptor write would not fit at 65 to 68 and
  81, which is why the header is written in the record's first word.
* Packer: at full line rate on eight ports a record is due every
  ``(L + 20) / 12.8`` cycles against ``ceil((L + 12) / 16)`` words. The
  tightest size is ``L = 69`` (6 words in 6.95 cycles), so the first word of
  the next record must follow the last word of the current one, also when
  the two come from different sources. The read stages prefetch ahead of
  the packer, so the buffers' read latency is outside this budget. The unit
  test (``make unit-packer`` with the RTL of commit 95166b0) measures 5.144
  cycles per record at 64 and 65 bytes and 6.157 at 69 with register
  responses mixed in, and no idle cycle (6.152 at 69 at commit 459ce0f).

Partial words. Going up, the 12-byte header replaces 20 bytes of preamble
and gap, so the link has 8 bytes a frame to spare at every size (7.98 with
100 ppm each side), and packing records back to back uses none of it. A
partial last word sent alone carries ``(16 - (L + 12) mod 16) mod 16``
bytes of fill, up to 15, which passes the 8 bytes at ``L mod 16`` from 5
to 11 (69 to 75, 85 to 91 and so on up to 2000). With the eight ports'
frames spread over the frame time, the next record often reaches the
packer too late to follow the last word. If every such word left at once,
the link would fall behind wherever the fill averages more than 8 bytes a
frame. Design review row R10 showed this at 85 to 91 and 117 to 119 bytes,
with 9.0 bytes of fill a frame at 85 and the link FIFO at the packer's
stop level.

The packer holds such a word while it sees 12 or more entries in the link
FIFO. The threshold covers the loop from the link to the packer and back:

* A fetch on the FIFO's read side moves the read pointer, which passes
  three write-side flops, ``wr_level`` and the packer's own register. The
  hold sees it within five core cycles, 64 ns.
* A word released in cycle ``t`` passes the entry register, the output
  queue and its output register and is written at the end of cycle
  ``t + 3`` (51 ns). Its write pointer reaches the read side through two
  word-clock flops within 16 ns, and the fetch and the move into the output
  registers take 16 ns more, 83 ns in all.

The level never counts more entries than are still to leave. The link
takes an entry every 16 ns, so at most 10 leave in the 147 ns of the loop,
and 11 entries ahead keep the link busy until the word is offered. One more
allows for the phase between the core and word clocks, which gives 12. The
read side also holds up to three entries that ``wr_level`` does not count,
and the output queue may hold more, both of which add margin. A released
word therefore enters the link in the slot that it would have taken if
sent at once. A held word needs no time limit, because it waits only for
entries that leave ahead of it. While the link is down they wait together,
and a reset of the FIFO empties it, so the level falls and the word is
sent. With the ports spread, the level settles
at the threshold at the sizes above, which adds about 200 ns of latency
there, and the fill falls to what the margin allows. Below the threshold
every partial last word leaves with fill, so eight records arriving in
step from an empty FIFO take up to one entry each more than packed ones,
and the line-rate test of row R10 holds the level at 17 entries or fewer
(lengths 117 to 121 in step, the unit testbench's bound). The top-level
sweep at 85 bytes with the ports spread showed a high-water mark of 13 and
up rates of 0.9994 to 1.0001 before that change (commit 87431a8).

Downstream FIFO level. The link receiver writes a data entry in every second
word cycle and a report entry once per block, so in any nine word cycles
(72 ns) it writes at most five data entries and one report. An entry counts
in ``wr_level`` from its write until the read pointer that passed it is back
on the write side. That takes up to three core cycles to reach the read side
and move its Gray pointer, and three word cycles through the two flops and
the conversion register, about 70 ns. When the locator takes every entry as
the FIFO shows it, the writer therefore sees at most six entries. The
locator takes an entry whenever its four-entry skid buffer has room, and its
aligner needs no more cycles for a record than the record takes to arrive at
link rate (above), so the skid buffer absorbs the aligner's extra cycles
within a record and never fills. The level must therefore stay at six or
below at every size, and the top-level testbench fails a rate case or the
size sweep when it passes six.
A locator that is short by a fraction of a cycle per record falls further
behind with every record of a credit burst. With a separate descriptor write
(6 writes in 5.70 cycles at ``L = 65``) it loses 0.24 entries per record,
passes six entries after about 30 records and reaches the pause level of
256 after about 1,070.

Upstream latency. A host sizes its pause and its register time-out from
how long the upstream path holds a record. At most 526 entries are ahead
of a record's first word when the packer takes it:

* 508 in the link FIFO. The packer writes only below a level of 504, which
  it sees two cycles late, so the write side counts up to 505, and the
  read side holds three more.
* 18 in the packer: 14 in the output queue, one in its output register and
  three words in the entry, merge and group registers.

The link takes an entry every 16 ns while locked, so they leave within
8.42 us, and an entry reaches the pins three words (24 ns) after it
leaves the FIFO.

* Pause. A block's pause counts once the block has checked good, 12 words
  after it ends at the pins. Its report is written into the downstream
  FIFO about 12 words later (192 ns in all), is read behind at most six
  entries within 11 core cycles (141 ns) and sets ``far_pause`` in the
  locator, and the packer may make one more record current in the next
  cycle (26 ns). That record's first word leaves the pins at most 8.80 us
  after the block's end and its last word, 125 entries later, at 10.80 us,
  so no record starts after 9 us and at most 675 words follow the block.
* Register answers. A request is committed at most 44 words after its last
  byte (see Link) and reaches the register bus within 0.7 us of the pins.
  The last of the eight requests of the credit waits for seven. One that
  ends by the time-out takes 4,102 core cycles (52.5 us) from the queue to
  the packer's holding register: idle, decode and execute, 4,096 cycles of
  the crossing's timer, its registered done, capture and respond. Eight take
  420.0 us. The holding register frees the bus, and an answer waits there at
  most for the rest of the record in progress and one record of each port,
  9 x 126 = 1,134 words or 18.1 us at the link's rate. That is less than a
  time-out, so the waits do not add up. The last answer then follows the
  526 entries ahead of it and leaves the pins 447.3 us after its request's
  last byte at the latest, within 450 us.

Block RAM: 1024 x 144 needs eight EBRs of 1024 x 18, so the sixteen frame
buffers take 128. ``synth_ecp5`` maps the receive buffers, and the transmit
buffers instantiate theirs with the output register. The downstream link
FIFO (512 x 144) takes four and the upstream one (512 x 160) five. With the
locator, packer and register bus queues the plan is 145 of the 208 EBRs
(70 %).

===  ====  ==============================================
Row  EBRs  Contents
===  ====  ==============================================
22   52    transmit buffers of ports 0 to 5 (48)
46   52    receive buffers of ports 0 to 5 (48)
70   52    link FIFOs, locator, packer, register bus (17)
82   52    buffers of ports 6 and 7 (32)
===  ====  ==============================================

Global clocks 13 of 16, PLLs 2 of 4, edge clocks three (banks 2, 3 and 6).
Pins per bank are in the pin and bank plan.

Retrain. A dropped link must be carrying records again within 1 ms. One
word is 8 ns.

=========================================================  ==================  ============
Step                                                       Length              Time
=========================================================  ==================  ============
clock loss seen (no activity edge)                         80 core cycles      1.0 us
clock return seen (four activity edges)                                        0.3 us
start-up sequence of the gearing, three steps              48 core cycles      0.6 us
eye search, 128 taps of 8 + 64 + 1 words                   9,344 words         74.8 us
centring the taps                                          280 words           2.2 us
deskew, two passes and settling                            58 words            0.5 us
check of the training sequence                             up to 64 words      0.5 us
far end still searching                                                        up to 78.0 us
training hold after alignment                              12,500 words        100.0 us
block lock (three blocks, check at word 12)                up to 141 words     1.1 us
far lock flag in a good block                              up to 64 words      0.5 us
total, worst case                                                              about 260 us
=========================================================  ==================  ============

A receiver that stays aligned for 400 us without block lock starts again,
and a retrain with one such restart still ends near 660 us. The top-level
testbench measures lock 182 us after reset and 180 us after the forwarded
clock returns.

Fixed latencies. Each direction has one pin-to-stamp latency, counted
against the time of day that the leaf copy shows to the stamp logic. Both
releases keep these numbers, because customers calibrate them once per board.

=========  =======  ==========  ==============================================================================
Direction  Latency  Applied     Origin
=========  =======  ==========  ==============================================================================
ingress    32 ns    subtracted  48 ns from the pin to the capture, less the 16 ns by which the leaf lags
egress     32 ns    added       16 ns from the output mux to the pins, plus the 16 ns by which the leaf lags
=========  =======  ==========  ==============================================================================

On ingress the receive MAC sees the SFD three receive-clock edges after the
pins (IDDRX1F, GMII register, event toggle), and the round trip adds two
synchronizer flops and the capture edge, six cycles in all. The round trip
takes 6 to 9 receive cycles. On egress the output register and the ODDRX1F
put the SFD on the pins two cycles after the mux. The tree takes two cycles
off the ingress figure and adds two to the egress figure, because in both
directions the leaf shows a time that is already two cycles old. The second
release may therefore change neither the tree depth, the capture point nor
the output depth. The units whose depth sets these figures (the ingress
stamp, the tree and the egress rewrite) are timed out of context at
143.75 MHz, 15 % above ``clk_ref``, at grades 8 and 7 so that their depths
are final now.

.. include:: link_model.rst
