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

================================  =====  =========  ==========  ======  ====================================
Unit                              Count  Clock      LUTs (est.)  EBRs   Modules
================================  =====  =========  ==========  ======  ====================================
RGMII MAC with statistics         8      rxN, ref   15,200      0       ``rx_mac``, ``tx_mac``
Frame buffers, 16 KB each way     8      core, rxN, ref  4,000  128     ``frame_buffer``
Egress rewrite, ingress stamp     8      ref        16,000      8       ``egress_rewrite``, ``ingress_stamp``
Link lanes                        2      link       3,500       4       ``link_tx``, ``link_rx``, ``link_clocks``
Frame locator and wide CRC32      1      core       4,500       2       ``locator``, ``crc32_wide``
Frame packer and credit control   1      core       3,500       4       ``packer``
Time of day, rate adjust, PPS     1      ref        1,800       0       ``tod``
Register bus, MDIO, status        1      core       1,500       2       ``regbus``, ``mdio``, ``reg_cdc``
================================  =====  =========  ==========  ======  ====================================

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

==================  ===  ======  ==========================================================
Port                Dir  Clock   Meaning
==================  ===  ======  ==========================================================
``wr_clk, wr_rst``  in           write domain
``wr_ready``        out  wr      the writer may write and commit
``wr_en``           in   wr
``wr_addr[9:0]``    in   wr
``wr_data[143:0]``  in   wr      ``[127:0]`` data, byte 0 in ``[7:0]``, ``[143:128]`` even parity per byte
``wr_commit[10:0]`` in   wr      every word before this pointer may be read
``wr_released[10:0]`` out wr     reader's released pointer, Gray-coded crossing
``rd_clk, rd_rst``  in           read domain
``rd_ready``        out  rd
``rd_en``           in   rd
``rd_addr[9:0]``    in   rd
``rd_data[143:0]``  out  rd      valid ``2 + RD_STAGES`` cycles after ``rd_en``
``rd_commit[10:0]`` out  rd      writer's commit pointer, bundled data with handshake
``rd_release[10:0]`` in  rd      every word before this pointer may be overwritten
==================  ===  ======  ==========================================================

The commit pointer jumps by a whole record, so it crosses as bundled data
with a request and acknowledge, always carrying the latest value. The
released pointer moves one word at a time and crosses in Gray code. The
parameter ``WR_STAGES`` adds register stages on the write address and data,
and the commit pointer passes through the same number of stages before it
crosses. A reset on either side drops both ``ready`` outputs, and both stay
low until the other side has acknowledged. A writer or reader holds its own
pointers at zero while its ``ready`` is low.

``async_fifo`` (link FIFOs, 512 x 144, first word fall through):

===================  ===  ======  ==========================================================
Port                 Dir  Clock   Meaning
===================  ===  ======  ==========================================================
``wr_clk, wr_rst``   in
``wr_ready``         out  wr      not in reset and not full
``wr_en``            in   wr
``wr_data[W-1:0]``   in   wr
``wr_level[9:0]``    out  wr      entries held, as seen by the writer
``rd_clk, rd_rst``   in
``rd_valid``         out  rd      ``rd_data`` holds the oldest entry
``rd_en``            in   rd      removes it
``rd_data[W-1:0]``   out  rd
===================  ===  ======  ==========================================================

``rx_mac`` (one per port, on ``rxN``): RGMII input through IDDRX1F, GMII
recovery, SFD detection, FCS check, statistics, and the receive buffer's
write side. Ports: ``clk, rst``, ``rgmii_rx_ctl, rgmii_rxd[3:0]``, the
``wr_*`` ports of its receive buffer, ``sfd_toggle`` (out),
``stamp_toggle, stamp_time[63:0]`` (in, bundled from ``ingress_stamp``,
``{seconds[31:0], nanoseconds[31:0]}``), ``stats[255:0]`` (eight 32-bit
counters in the order of the port registers ``0x10`` to ``0x17``).

``ingress_stamp`` (one per port, on ``ref``): ``clk, rst``,
``sfd_toggle`` (in), ``tod_seconds[47:0], tod_nanoseconds[29:0]``,
``ingress_cal[31:0]``, ``stamp_toggle, stamp_time[63:0]`` (out).

``tx_mac`` (one per port, on ``ref``): reads its transmit buffer, sends
preamble, SFD, frame and gap through ``egress_rewrite`` to ODDRX1F. Ports:
``clk, clk_90, rst``, the ``rd_*`` ports of its transmit buffer,
``tod_seconds[47:0], tod_nanoseconds[29:0], tod_fraction[31:0]``,
``one_step_enable, transmit_enable, egress_cal[31:0]``,
``rgmii_txc, rgmii_tx_ctl, rgmii_txd[3:0]``, ``stats[191:0]`` (six counters,
registers ``0x20`` to ``0x25``).

``locator`` (``core``): ``clk, rst``; ``fifo_valid, fifo_data[143:0],
fifo_pop`` from the downstream link FIFO; the write side of all eight
transmit buffers (``wr_ready[7:0]``, ``wr_en[7:0]``, shared ``wr_addr[9:0]``
and ``wr_data[143:0]``, ``wr_commit[p][10:0]``, ``wr_released[p][10:0]``);
register requests ``reg_valid, reg_request (reg_header_t), reg_ready``;
``reg_accounted[7:0]``; credit outputs ``port_limit[p][15:0]``,
``up_grant[15:0]``, ``far_pause``, ``link_up``; ``stats`` (per port
``TX_DISCARDS``, ``TX_OVERFLOW``; global ``LINK_FRAMING``, ``LINK_DISCARDS``,
``LINK_LOST_WORDS``, ``LINK_CREDIT_ERR``, ``REG_DROPS``).

``packer`` (``core``): the read side of all eight receive buffers,
``resp_valid, resp_header (reg_header_t), resp_ready`` from the register
bus, ``up_grant[15:0], far_pause, link_up`` from the locator,
``fifo_ready, fifo_write, fifo_data[143:0]`` into the upstream link FIFO,
``stats`` (per port ``RX_PARITY``).

``link_tx`` (``link_tx_word`` with ``link_tx_edge``): ``eclk, sclk, rst``,
``fifo_valid, fifo_data[143:0], fifo_pop`` from the upstream link FIFO,
side-channel inputs in the core domain (``core_clk, core_rst,
port_limit[p][15:0], reg_retired[7:0]``) crossed inside, link receiver state
(``rx_state[1:0], far_lock, pause_request``, asynchronous, synchronized
inside), pins ``link_tx_clk, link_tx_data[17:0]`` through ODDRX2F.

``link_rx`` (``link_rx_word`` with ``link_rx_edge``): ``eclk, sclk, rst``,
pins ``link_rx_data[17:0]`` through DELAYF and IDDRX2F, ``fifo_ready,
fifo_write, fifo_data[143:0], fifo_level[9:0]`` into the downstream link
FIFO, ``rx_state[1:0], far_lock, pause_request``, ``activity`` (a toggle for
the clock-loss monitor), ``stats`` (``LINK_BAD_BLOCKS``, ``LINK_RETRAINS``).

``tod`` (``ref``): ``clk, rst``, ``seconds[47:0], nanoseconds[29:0],
fraction[31:0]``, load, step and rate inputs from the register bus, ``pps``.

``regbus`` (``core``): register requests from the locator, responses to the
packer, ``reg_outstanding[3:0]``, MDIO, configuration outputs, and one
``reg_cdc`` per clock domain for the registers that live there.

Downstream link FIFO entry
~~~~~~~~~~~~~~~~~~~~~~~~~~

The link receiver writes two link words per entry, in stream order, so a
block always starts in the first word of an entry. It drops the side channel
and inserts one report entry for each checked block, in stream order, right
after the word in which the check completed (word 11 of the next block).

==============  ========================================================
Bits            Content
==============  ========================================================
``[67:0]``      first word, ``{code, payload}``
``[135:68]``    second word
``[136]``       the first word begins a block
``[137]``       report entry: ``[67:0]`` holds a ``report_t``, no data
==============  ========================================================

A report with ``good`` low is also inserted when the receiver loses lock, so
that the locator drops every record in flight.

Upstream link FIFO entry
~~~~~~~~~~~~~~~~~~~~~~~~

The packer writes two link words per entry, already coded. Bits
``[142:136]`` hold the cost in words of the record whose last byte is in
this entry, or zero. The link transmitter adds these costs to its spent
count and latches the count at each block start.
