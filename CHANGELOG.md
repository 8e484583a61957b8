# Change log

## 2.0.2

A repair of release 2.0.1, with the images of both grades laid out again
by new place-and-route runs. The `VERSION` register reads 0x00020002.
Grade 7 commits seed 7 of its set 7, 1, 3 and 5.

- Receive MAC: an RX_DV period that a byte other than 0x55 ahead of the
  SFD discards is counted once in `RX_ERRORS` when RX_ER is asserted on
  any of its bytes, so RX_ER on a preamble byte counts whatever the value
  of that byte.
- Top-level testbench: a case with RX_ER on preamble bytes carrying 0x0E,
  0x00, 0xFF, 0x1F and 0x5D.
- Floorplan: the source merge regions take the least fill of 38, 39 and
  40 % at which the three fit side by side in the middle band.
- Interface note: only a `TOD_CMD` write waits while the time of day
  alone is held in reset by `RESET[9]`.

## 2.0.1

Repairs of release 2.0.0, with the images of both grades laid out again
from the repaired source tree. The `VERSION` register reads 0x00020001.
At grade 7 the release seeds are 1, 3, 5 and 7.

- Packer: a record's last word that leaves a partial entry is sent with
  fill in the cycle in which it merges while the link FIFO shows fewer
  than 12 entries, so no entry of a record reaches the link after the
  link has taken the one before it. A record packs behind a partial word
  only while that word is kept with 12 or more entries ahead. Fill bytes
  are zero.
- Ingress stamp: an SFD whose ingress time falls below zero is stamped
  zero only while the time of day runs from its restart with no load or
  step since, from a restart flag that the counter carries with its time
  down the tree. After a load of 2^31 s or more every frame was stamped
  zero.
- Register bus: a `TOD_CMD` request waits while the time of day alone is
  in reset (`RESET[9]`), so a command right behind that reset is applied
  once the counter is out of it.
- Receive MAC: `RX_ER` on a preamble byte or on the SFD marks the frame as
  errored, so it is dropped and counted in `RX_ERRORS`.
- Locator: `TX_DISCARDS` and `TX_OVERFLOW` clear when the port's `RESET`
  bit is set and count the records discarded while it stays set.
- Transmit MAC: TXC's output cell takes its reset through a synchronizer
  on `clk_ref_90`, so no register crosses from `clk_ref` to `clk_ref_90`.
- Checks: the crossing check bounds the SFD event's route below one
  `clk_ref` period less setup and reports it per port beside
  `INGRESS_CAL` in the release record, and bounds a related-clocks
  arrival, least arrival included, against the first capture edge after
  its launch. A known miss accepts only the error lines that its listing
  names. The four-state run trains the link and passes traffic both ways.
- Top-level testbench: a case for each repair (`upstream_partial_tail`,
  `ingress_stamp_high_load`, `ingress_stamp_high_load_calibrated`,
  `tod_cmd_behind_reset`, `rx_error_preamble`, `tx_discards_port_reset`).
  The PLL model takes an output delay and per-edge jitter for one
  instance (`+pll_b_delay_ps`, `+pll_b_jitter_ps`), a run's group may
  carry plusargs behind `@`, and `upstream_partial_tail` runs at PLL B
  delays of 1,550 and 5,550 ps with 100 ps of jitter.

## 2.0.0

The image at speed grade 7 (LFE5U-85F-7) beside the one at grade 8, from
one source tree, with the pinout, clocks, rates and pin-to-stamp depths of
1.0.0. `make release SPEED=7` passes with seeds 1 and 2 (run 119) and
`make release` at grade 8 with all four seeds (run 120), on the netlist of
the release commit. `INGRESS_CAL` is 1, 1, 1, 2, 1, 2, 2, 2 ns for ports 0
to 7 at both grades (`doc/handoff.rst`). The place-and-route results of
this work are in `runs/full_size.md`, runs 46 to 120.

- Reference reset: a relay level between the synchronizer and every load,
  so the reference domain leaves reset one `clk_ref` cycle later in its old
  order; the pin-to-stamp delay and the first stamp after a reset are
  unchanged.
- Register bus: the configuration copy is read in the decode state; reads
  answer in the same cycle as before.
- Transmit buffers: the first read register is the EBRs' output register
  (DP16KD `OUTREG`); the transmit MAC's read issue is one LUT from flops.
  Read latency is unchanged.
- Register crossings: the acknowledge flop follows the synchronized request
  without an enable.
- Locator, packer, link FIFO write side and link receiver: shorter logic on
  their worst paths, proven equal to 1.0.0.
- Frame buffers: the released pointer is decoded over two write cycles.
- Time of day: the rollover is decided a cycle ahead, and the count takes
  one carry chain. Outputs are those of 1.0.0 in every cycle (proven).
- Register bus: each port's settings pass a relay register on the way to
  the port, one core cycle more before they cross to the port.
- Locator: the CRC takes its data from a kept copy of the first stage's
  data register, loaded as that register is; the locator's outputs are
  unchanged (checked in simulation every cycle).
- Transmit buffers: a kept copy of the write side's ready flop for the
  locator (`wr_ready_far`); same input and reset, checked equal in
  simulation.
- Receive clocks: port 2's receive clock is bound to its fastest route to
  the global buffer, as those of ports 6 and 7 are.
- Packer: the held pick's cost is read from the stream heads through the
  registered one-hot select instead of being registered behind the
  round-robin index; checked against the registered value in simulation.
- Packer: the source merge takes two register levels again, with a
  register for each group of three sources (ports 0, 1 and 7; ports 2 and
  3 with the response queue; ports 4, 5 and 6). A taken word reaches the
  link FIFO five core cycles after its take, one more than in 1.0.0, and
  taking stops above 9 queued entries instead of 10.
- Floorplan: each merge group's logic is bound to a region of the middle
  band centred on its ports.
- Read stages: `handing` is a flop, checked against the words left in
  simulation.
- Transmit MAC: the released pointer steps on a two-bit count of the
  words it is behind, checked against the pointers in simulation.
- Egress rewrite: the patch positions relative to the correction and
  checksum offsets are registered from the next cycle's scan count and
  offsets; checked against the subtraction in simulation. No stage moves.
  They are formed from the offsets held, not from the offsets loaded at
  take, so they hold the old offsets for the one cycle after take, when
  nothing is patched (both checked in simulation).
- Ingress stamp: the zero test of the seconds difference is registered
  beside the difference; checked against it in simulation.
- Packer: the merged word's valid has a copy for each quarter of the
  byte rotation; checked equal in simulation.
- Register bus: a write is answered from a copy of its data made in the
  decode state; checked against the request in simulation.
- Transmit MAC: the queue's pop is a register formed from the framer's
  state of the cycle before; checked against the state in simulation.
- Egress rewrite: the scan count is taken from a count of the stage
  before the scan, which also forms the patch positions; checked against
  the scan's own count in simulation.
- Receive MAC: the SFD, frame byte and frame end decodes are registered
  in the GMII edge from the IDDRX1F outputs and the next state, holding
  the same values in the same cycles; checked against the decodes in
  simulation. No stage moves.
- Egress rewrite: the zero test of the folded checksum is made on the
  fold's own bits beside its carry chain; checked against the folded
  value in simulation.
- Receive clocks of ports 3 and 5 are bound to their fastest routes to the
  global buffers left free in the whole design, as those of ports 2, 6
  and 7 are, and their input delays are 49 and 52 taps instead of 57 and
  59. Their routes no longer change by seed; `INGRESS_CAL` stays 2.
- MDIO: the start is registered before it loads the frame, so a
  transaction starts one core cycle later; the request's hold in that
  cycle is checked in simulation.
- Egress rewrite: the correction field shifts on a flop set a byte
  ahead of the parser's decode; checked against the decode at every take.
- Transmit MAC: the words committed beyond the head and the frame's cost
  are flops, the framer has its own copy of the buffer's ready, and the
  queue's words are no longer held in a restart, which empties the queue.
  The framer starts a frame in the same cycle as before (checked in
  simulation).
- Down link FIFO: one more write-clock register on the read pointer
  after its Gray to binary conversion (`READ_STAGE`), so the full flag and
  the level see the reader a cycle later. The pause request at 256
  entries is unaffected.
- Link receiver: each lane's delay is written a cycle after its deskew
  decision, 15 words before the verify step reads the lanes.
- Receive MAC: the lanes are written from a one-hot copy of the lane, the
  last lane and the byte's parity are flops; checked in simulation.
- Time of day: the load selects between two step sums; the counter is
  proven equal to 1.0.0's.
- Register bus: the configuration copy is written one cycle after the
  execute state, still a cycle ahead of the next request's read (checked
  in simulation, design review G20).
- Floorplan: read-stage cells go to the port region of the reset that
  clears them, whatever synthesis names them after.
- Transmit MAC: three equal reset copies, for the queue and framer, the
  queue's words, and the rewrite with the output cells; all release on
  the same edge (checked in simulation).
- Register bus: each port's settings relay takes a copy of the request's
  data made in the decode state; a write reaches the ports in the same
  cycle as before (checked in simulation).
- Egress rewrite: stages 1 to 61 of the 64-byte delay line are a ring in
  distributed RAM (`symbol_delay`), proven equal to the cleared register
  chain, 641 flops fewer a port. No stage moves.
- Floorplan: the port regions take up to 57 % of their LUT places.
- Top level: each port's settings crossing has a reset copy of its own,
  equal to the port's reference reset copy; the statistics index copy of a
  port not addressed is forced to 7 by an OR, not a synchronous set.
- Ingress stamp: the seconds' compare with the offset takes its high 29
  bits from flags registered beside the time-of-day copy; checked against
  the compare in simulation. No stage moves.
- Release number 2.0.0 in `VERSION` and the `VERSION` register
  (0x00020000).
- Testbench: `reset_reference_calibrated`, a listed miss of design review
  G1; the frame buffer, register bus and transmit MAC unit tests check the
  changed latencies; a word-order test of the packer and a lockstep test
  of the synthesized stream pipe; `make formal` proves the time-of-day
  counter against 1.0.0's; the FIFO unit test runs the down FIFO's
  configuration and the link loopback a lane skew of two words.

## 1.0.0

The first release: the whole adapter at grade 8 on the LFE5U-85F in
CABGA554, with its bitstream. The release number is in `VERSION`, in the
`VERSION` register (0x00010000) and in the bitstream's user code.

What the image does:

- Eight RGMII ports at 1000 Mb/s with MAC, statistics and MDIO, a receive
  and a transmit frame buffer per port, and a time stamp of every frame's
  SFD at the pins on the way up.
- One-step PTP on the way down: event messages that the host flags get
  the time from a reference of its choice to the egress time added to their
  correctionField, over layer 2 or UDP over IPv4 or IPv6, with the UDP
  checksum and the FCS updated.
- A time-of-day counter with rate adjust, load, step and PPS output, and
  per-port ingress and egress calibration registers.
- The 18-pair LVDS link to the host (8 lanes each way, a forwarded clock
  each way), its training, credits and error counts, as the interface note
  defines them.

Since the release run 34 (commit 3eda159):

- Bitstream and identity: `make release` packs every routed seed with
  `ecppack`, writes the committed seed's bitstream with its user code and a
  release record (SHA-256, tool versions, rebuild command).
- Pin plan: port 7's TXD[1] moved off the pin whose I/O logic the open
  bitstream tools cannot configure, and port 7's RXC took that pin. The
  receive clock routes of ports 6 and 7 to their global buffers are fixed
  before placement, and every seed gets the same route.
- Pin timing: `make release` checks every external interface's window from
  each seed's routed delays, with the global clock network delay taken
  over an assumed 0 to 0.5 ns; receive taps set to 21, 21, 33, 57, 21, 59,
  59 and 57.
- Flow: each release seed has a wall-time limit and is stopped when the
  router diverges, and reported as failed.
- Link receiver: a sync word found again while aligned clears the expected
  counter, so the link locks on the next good blocks instead of waiting for
  the lock timeout.
- Packer: a lone partial word is held while the upstream link FIFO holds
  12 entries or more, so that the upstream link keeps line rate at every
  size from 64 to 130 bytes with the ports' frames spread (design review
  R10).
- Timing: the packer reads each pick's cost before the late free-slot
  signal chooses between the picks (proven equal to the packer before),
  and each read stage's logic joins its port's region in the floorplan, so
  the committed seed has 7.8 % of margin on clk_core.
- Interface note: a load and a step in one `TOD_CMD` write, flagged frames
  on a port with one-step off, the PPS edge against the time of day and a
  read of `TOD_CMD` are decided, each with a case.
- New cases: ingress stamps under a rate adjust of +100 and -100 ppm, a
  corrupted data word in a receive buffer, a resync while aligned, and two
  known misses of the ingress stamp after a reset (design review G1, G2).
- Hand-off notes for the board designer and host-software writer, with a
  pin table generated from the LPF.

What is open at this release is in the README's known issues.
