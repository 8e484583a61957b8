Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. A second review of the plan added
six cases (S1 to S6). Each row gives the failing case, its severity, the fix
now in the design and what shows it. A row stays open until that test or run
has passed on the design. The status names the cases of the top-level
testbench (``make -C tb short``) and of the models as they stand.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 26 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Shown by
     - Status
   * - R1
     - Link FIFOs of 512 x 72 move 5.0 Gb/s on the core clock against 7.24 Gb/s needed at 64-byte frames. The receive buffers overflow after 0.56 ms.
     - high
     - Two link words per entry, 512 x 144 in four EBRs per FIFO.
     - Long rate runs at 64, 65, 1522 and 2000 bytes both ways on all ports with zero loss, FIFO high-water marks printed.
     - done: the full-length run (commit d222331) carries 2 ms of line time per port each way at 64, 65, 69, 1522 and 2000 bytes with no frame lost and prints the high-water marks (``runs/long_run.md``)
   * - R2
     - A separate descriptor write needs 6 writes at L = 65 in 5.70 cycles, so the downstream FIFO overflows after about 1,100 records.
     - high
     - The header is written in the first word of the record, ceil((L + 12) / 16) writes, pause at half full as a backstop.
     - Size sweep 64 to 2000 at link rate with the FIFO level checked by assertion.
     - done: the rate cases and the size sweep of the short and the long run fail when the downstream FIFO holds more than six entries, the bound derived in the specification (section Budgets). At commit 94227d1 the short run's rate cases and its sweep of 48 sizes from 64 to 2000 bytes, the full-length sweep of every size from 64 to 130 bytes and the five full-length rate cases pass with at most five entries. A testbench whose locator misses one core cycle in sixteen fails ``rate_69`` at seven (run record Design review checks R2 and R16)
   * - R3
     - With both receivers unlocked neither sends training, because training was sent only on the far end's report.
     - high
     - A transmitter sends training while its own receiver is searching, or after a far-lock time-out.
     - Link-protocol model from both ends unlocked, testbench power-up and link-drop cases locked within 1 ms.
     - done in the model (``link_live``); ``power_up_lock``, ``link_drop_relock`` and ``link_drop_up`` passed in the run of commit 356940d
   * - R4
     - Frames lost in a bad block never return their words. Eleven lost 1518-byte frames exhaust a port.
     - high
     - The host sends its words-sent count per port, and the locator adopts it at each good block.
     - Link-protocol model with block loss, testbench run with injected bad blocks then full-rate traffic.
     - done: model ``link_down`` (bounded) passes, and ``bad_block_mid_frame`` and ``bad_block_then_idle`` pass (commit aa47440); ``bad_blocks_credit`` passes with 3,000 bad blocks upstream in the long run (commit aa47440). ``bad_blocks_down`` sends isolated bad blocks downstream under random traffic on all ports, then 2000- and 64-byte frames at line rate with no loss. It passes with 400 bad blocks in the short run (commit 13c1d28) and with 3,000 in the long run (commit 85e826f), where 3,522 frames were lost, ``LINK_LOST_WORDS`` rose by exactly their 172,668 words and every port's credit came back whole (``runs/design_review_cases.md``)
   * - R5
     - A time-stamp FIFO paired by sequence number aliases after drops, and a frame gets a stamp 0.9 ms old.
     - high
     - The stamp returns to the receive domain and is written into the frame's own header slot.
     - Testbench with credit withheld until a receive buffer overflows, and a link drop under load, every ingress time checked.
     - done: ``credit_overflow`` passes (every delivered stamp checked), and ``link_drop_relock`` passed in the run of commit 356940d with every overflow counted and the ingress times after relock checked
   * - R6
     - Resetting one side of a buffer leaves the other side's pointer, so old frames are sent again.
     - high
     - Either reset empties both sides through a request and acknowledge before either side is ready.
     - Each domain's reset alone in mid-traffic with a transfer in the first cycle after release.
     - done for the buffers: the frame buffer unit test passes 40 resets of each side with a transfer in the first cycle, and ``port_reset`` passes. The six top-level reset cases place the first transfer after every release in the first cycle that its unit allows on each side of the buffers, link FIFOs, register crossings and SFD events that the reset touches. Where the design rules that cycle out, the clock and reset plan gives the reason (section Resets). Every buffer, FIFO and register crossing check passes on seeds 1 to 3 at commit ee7a4bb, and the whole short run on seed 1 at that commit passes apart from ``reset_reference``, which failed on seeds 1 to 3 at commit c943164 on the fault below. Two placements fall short in the testbench: after a port reset by register the transmit buffer's write side is checked against the first record after ready, and the ingress stamp against the SFD held for the receive buffer. The SFD placed in the ingress stamp's cycle 3 after a reference reset was stamped 32 ns before zero, a fault outside this row; since commit 9fba320 it is stamped zero and ``reset_reference`` passes (seed 1, commit 1f0b752). ``port_reset`` counts a frame that arrives during the receive buffer's handshake in ``RX_OVERFLOW`` and gives the same result from a build without gate optimization (``make -C tb order``, commit 0ee592f)
   * - R7
     - Valid, start, lane and side channel need nine control bits against eight.
     - medium
     - A 4-bit word code holds valid, start and lane.
     - Word code table in the interface note, model tests of every code.
     - done: word code table in the interface note, model packing tests at every start lane
   * - R8
     - The UDP checksum leaves 17 bytes before the last correctionField byte, so a 32-byte lookahead leaves 15 - D cycles.
     - high
     - A 64-byte lookahead and a deadline per form. Untagged Layer 2 binds at 22 - D.
     - Rewrite at 64 bytes for every form with 0 to 2 tags, bit-exact with the model, and the transmit MAC timed out of context.
     - done: ``checksum_deadline`` passes and the transmit MAC meets 167 MHz out of context
   * - R9
     - RFC 1624 can give 0x0000, which means no checksum in UDP.
     - medium
     - Sent as 0xFFFF.
     - Model vector whose update gives 0x0000, run through the testbench.
     - done: ``checksum_zero`` passes
   * - R10
     - At L = 69 the packer has 6.95 cycles for 6 reads. One idle cycle per record makes it fall behind.
     - high
     - The first read of the next record follows the last read of the current one. A lone partial last word waits while the upstream link FIFO shows 12 entries or more, so that a record arriving meanwhile packs behind it instead of fill (specification, Budgets, Partial words).
     - Steady line rate on all ports at every size from 64 to 130, 10,000 frames each, drop counters at zero.
     - done: ``make unit-packer-r10`` (commit 87431a8) runs the receive buffers, read stages, stream pipes and packer at line rate on all eight ports, 10,000 frames per port at every size from 64 to 130, once with the ports in step and once spread evenly over a frame time. All 134 runs pass with no frame lost, at most two records waiting at a port and the upstream link FIFO at most 14 entries. At commit d04c7ac, where every partial last word leaves at once below the hold level, all 134 pass with the FIFO at most 17 entries (117 to 121 bytes in step). Before the partial-word hold, the spread runs at 85 to 91 and 117 to 119 bytes took the FIFO to the packer's stop level of 504 entries (commit 3734f89). At the top level the long sweep's part at 85 bytes with the ports spread (``+up_spread=100``) passes with up rates of 0.9994 to 1.0001 of line rate and the upstream FIFO at most 13 entries, where it had reached 504 entries and 0.9805, and the parts at 91 and 117 bytes pass the same way. The receive MACs ahead of the buffers and the link transmitter are not in the unit test (``runs/design_review_cases.md``)
   * - R11
     - A lone record's partial last word waits for the next record, which may be a second away.
     - medium
     - Fill after a record's end. The partial word is sent at once, or, while the upstream link FIFO shows 12 entries or more, as soon as it shows fewer, which puts it on the link in the same slot.
     - One frame then idle in each direction, within the stated latency.
     - done: ``single_frame_idle`` passes, with the frame delivered 0.647 us after its last byte (commit 87431a8)
   * - R12
     - 256 MDIO reads arrive in 5 us and take 6.6 ms. The request queue overflows or stalls the locator.
     - medium
     - Register requests have their own credit of eight. The locator never waits, and a request beyond the credit is dropped and counted.
     - 1,000 back-to-back MDIO reads during line-rate traffic.
     - done: the long form of ``mdio_reads``, 1,000 reads under traffic on every port in ten parts of 100, four in flight at a time, passes with ``REG_DROPS`` at zero (commit ca67e84)
   * - R13
     - A 12-byte register record at lanes 2 to 13 lets a frame start at lane 14 of the same 16-byte word.
     - medium
     - No record is shorter than 16 bytes.
     - A register record followed by a frame at every start lane.
     - done: ``reg_then_frame_lanes`` passes
   * - R14
     - Subtracting 100 ns of latency from a stamp 10 ns after a rollover gives nanoseconds of 2^32 - 90.
     - medium
     - The subtraction borrows from the seconds.
     - Traffic across a second rollover, every stamp checked against the model.
     - done: ``ingress_rollover`` passes
   * - R15
     - A host that counts link bytes undercounts the cost of 730 frame sizes and overruns the buffer.
     - medium
     - cost(L) = ceil((12 + L) / 16) with L including the FCS, published in the interface note.
     - Host model with the published formula, every size from 64 to 2000 with the buffers held full.
     - done: ``size_sweep`` passes with the host model on the published formula
   * - R16
     - With two register stages on the write path, a header lands 24 ns after issue while the commit reaches the core after 13 ns.
     - medium
     - The commit pointer passes through the same stages as the data.
     - Assertion that no read hits a word in flight, clock phases swept.
     - done: the frame buffer unit test (``make unit-rx``) runs 0, 1 and 2 write stages at 8 ns written against 12.8 ns read and 12.8 ns against 8 ns, with the read clock at 16 phases across 12.8 ns, and the receive clock 100 ppm fast and slow. The unit's assertion that a word reaching the memory lies beyond every commit sent across, and a check that every read comes at least one write period after the write of its word, hold in all 102 runs (commit 6963d3c). A copy of the unit whose commit takes one stage fewer than the data fails all 68 runs with stages (run record Design review checks R2 and R16)
   * - R17
     - A tagged UDP Sync flagged one-step leaves without its correction, uncounted.
     - medium
     - Zero to two tags before all three forms, and a flagged frame that matches none is counted.
     - Rewrite tests with zero, one and two tags on each form.
     - done: ``checksum_deadline`` covers 0 to 2 tags on every form
   * - R18
     - A frame whose middle block was bad is committed on the good check of its last block, with an FCS computed over the bad bytes.
     - high
     - A record is committed only when every block that holds part of it checked good.
     - A bad block in the middle of a 2000-byte frame, and a bad block followed by idle.
     - done: ``bad_block_mid_frame`` and ``bad_block_then_idle`` passed in the run of commit 356940d, with one ``LINK_BAD_BLOCKS`` per bad block and no retrain once the link receiver's counter check was corrected
   * - S1
     - A commit pointer that jumps from 0 to 5 changes three Gray bits at once, and the reader can see 7 and read stale words as a header.
     - high
     - Commit pointers cross as bundled data with a request and acknowledge. Gray code only for pointers that move one word at a time.
     - Assertion on every Gray pointer that it moves by at most one per source cycle.
     - done: commit pointers cross as bundled data, and the release-pointer assertion holds in the unit and top-level runs
   * - S2
     - An upstream record lost in a bad block keeps its credit for good. After 32 such losses the packer cannot send a 2000-byte frame.
     - high
     - The adapter sends its spent count, latched at each block start, and the host returns the difference.
     - Link-protocol model with upstream block loss, testbench with bad upstream blocks then full-rate traffic.
     - done in the model (``link_up_live``, exhaustive) and by ``bad_blocks_credit`` (300 isolated upstream bad blocks, then line rate at 2000 and 64 bytes with no loss) in the run of commit 356940d, and its long form with 3,000 bad blocks, 3,782 up frames lost in them and 16,021 frames each way after with no overflow, at commit aa47440
   * - S3
     - A statistics read of a port whose RXC stopped never gets its acknowledge, and the register bus hangs.
     - high
     - A read of another domain ends after 4096 core cycles with the error flag, and the crossing is not reused until its late acknowledge arrives or both ends reset.
     - Cable pull with the port's statistics polled while other registers and ports are used.
     - done: ``cable_pull`` passes, the reads of the stopped port end with the error flag and the other ports go on
   * - S4
     - A port in reset holds the locator, and the register write that would release it is queued behind its records.
     - high
     - The locator discards and counts records for a port in reset and accounts their credit.
     - Port reset in mid-traffic with records for that port in flight, and the model's port-reset rule.
     - done: model ``link_reset`` (exhaustive) and ``port_reset`` pass
   * - S5
     - The words-sent count arrives in the middle of a record and frees words still in flight, so the host gets too much credit.
     - high
     - A count covers the records that end before its block, reaches the locator in stream order, and is adopted before that block's commits.
     - Commit-pipeline model, and the testbench size sweep with the buffers held full.
     - done: models ``commit`` and ``link_down``, and ``size_sweep`` passes
   * - S6
     - A parity error in a header's length makes the MAC take frame data as the next header, and the port sends garbage from then on.
     - medium
     - On a header parity error the length is not used, the buffer is emptied through the reset handshake and the loss is counted.
     - Testbench case with a bit flipped in a stored header word.
     - done: ``parity_transmit`` and ``parity_receive`` pass (commit f5c90ea, seeds 1 and 2); the receive case flips the length of the first header the read stage has not prefetched and sees one flush, one ``RX_PARITY`` count and the records ahead whole

Review of the read stream and the time-of-day tree
--------------------------------------------------

Two later changes, a read stage with a prefetch FIFO beside each receive
buffer that streams words to the packer through register slices, and a tree
of registered time-of-day copies, were reviewed in the same way before their
RTL was merged. The reviewer worked their cases against the documents and
the RTL before the change, with a small cycle model of the read stages,
slices and packer that is not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 26 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Shown by
     - Status
   * - C1
     - A 69-byte record has started from port 2 with one word still in the prefetch FIFO when the port is reset. The FIFO is emptied, the packer waits for the missing word and every port stops. After the reset the new header is taken as that word.
     - high
     - Each buffer's ``rd_ready`` reaches the packer through one register more than the slices. The packer pads the record in progress and clears that source's slices, and the read stage empties whenever ``rd_ready`` is low.
     - Unit test with a port reset and a receive-side reset at each word of a 69-byte record, a transfer in the first cycle after ``rd_ready`` rises, and the top-level ``port_reset`` at 69 bytes.
     - done: the packer's port reset mid-record and the read stage's own test (a started record is finished with zeros, no later word of the port is sent); ``port_reset`` and ``statistics`` pass and accept exactly one record per reset port finished with zeros from a word boundary (commit f5c90ea). The receive-side reset at each word position is not run
   * - C2
     - A header parity flush empties the prefetch FIFO with good committed words of the record ahead still in it, and the bad header never reaches the packer's ``RX_PARITY`` counter.
     - medium
     - The read stage stops at the bad header, lets every word ahead of it leave, then requests the flush and sends a count pulse.
     - Unit test flipping a header bit at each FIFO level, the record ahead arriving whole, and a top-level parity case on a receive buffer.
     - done: the read stage hands out the records ahead of the bad header, drops the rest and counts the error, the packer unit test drops three prefetched records, and the top-level ``parity_receive`` passes (commit f5c90ea, seeds 1 and 2). A record fully prefetched but not yet started ahead of the bad header is not arranged at the top level
   * - C3
     - A register response is a one-word record. With a start at most every fourth cycle the packer carries one response per 29.2 cycles at L = 69, while the link has room for one per 13.9.
     - medium
     - Check a pre-selected record against grant less spent less the cost of the record starting in that cycle, so starts can follow on consecutive cycles.
     - Packer unit test with the grant a few words ahead and back-to-back responses and frames, spent never above grant.
     - done: a response can start every second cycle, against one per 13.9 cycles of link room at L = 69; the packer unit test mixes responses into the 64, 65 and 69 byte budgets
   * - C4
     - With a prefetch FIFO of three words and no read stages a source gives 0.75 words a cycle, so a 2000-byte record takes 166 cycles against 157.8. A one-entry slice passes a word every second cycle.
     - medium
     - A prefetch FIFO of at least 2 + S + 2 words for S added read stages, and two-entry slices.
     - Rate runs at 69, 200, 1522 and 2000 bytes on all ports.
     - done: a prefetch FIFO of 16 words in distributed RAM and two-entry slices; the rate cases at 64 to 2000 bytes pass in the short and the full-length runs
   * - C5
     - Byte parity misses a double flip in the length byte, so a 64-byte record can read as 32 bytes and frame data is taken as the next header.
     - low
     - The read stage keeps the check of the length against 64 to 2000 and treats a bad length like a parity error.
     - Read-stage unit test with a double flip in the length byte.
     - done in the RTL: the read stage checks the length against 64 to 2000 and treats a bad one as a header parity error; no test flips two bits of one byte
   * - C6
     - A signed ``INGRESS_CAL`` of -100 makes the net ingress offset negative. Zero-extended into the subtraction it puts every stamp of that port 4.29 s early, and a capture near a rollover needs a carry.
     - high
     - The net offset is normalized into signed seconds and nanoseconds in 0 to 10^9 - 1 before the capture, which then only borrows.
     - ``ingress_stamp`` unit test at calibrations of -100, -10^9 - 5 and 2^31 - 1, near a rollover, and ``ingress_rollover`` with a negative calibration.
     - done: the offset is normalized with a signed seconds part; the receive unit test uses a calibration of -1,700,000,009 ns and ``ingress_rollover`` gives port 6 a calibration of -100 ns
   * - C7
     - The copies lag the counter, so with a nonzero ``TOD_RATE`` the egress time is off by the rate times the lag, 210 units of 2^-16 ns at 100 ppm with two levels, and no top-level case sets the rate.
     - medium
     - The egress time is defined on the transmit MAC's own copy, and the testbench takes its expectation from the same copy.
     - Top-level case at +100 and -100 ppm with a step and a load during one-step traffic, bit-exact with the model.
     - done: ``ptp_rate_adjust`` passes (commit 13c1d28, seed 1) with 1,278 Sync and Delay_Req frames over Layer 2, UDP/IPv4 and UDP/IPv6 on all ports at +100 and -100 ppm, three steps and three loads under each rate, every frame bit-exact with the model on the egress leaf's time plus 32 ns. Since commit eb3830f the testbench takes that time from the leaf and checks the leaf against the counter two cycles before. With its former expectation, the counter's time with the SFD on the pins, the case fails with 1,126 errors (``runs/design_review_cases.md``)
   * - C8
     - The carry window near a rollover is 16 + 8N ns for a tree of N levels, not 16 ns. Adding the 8N ns after the carry puts a true -1 second difference at -2, which saturates.
     - low
     - One add of 16 + 8N ns with the carry into the seconds.
     - ``tx_mac`` unit test at the edges of the window with true -1, +1 and +2 second differences.
     - done: one add of 32 ns with the carry into the seconds; the transmit MAC unit test and four model vectors sit on the edges of the window

Review of the grade-7 latency and reset changes
-----------------------------------------------

Five changes for grade 7 were reviewed against their RTL as built (branch
``grade7`` at commit f4edf78), cycle by cycle from each release they touch:

- The reference reset's synchronizer drives five relays (top edge, bottom
  edge, link, register bus and time of day), so every reference-domain
  reset leaves reset one ``clk_ref`` cycle later in its old order. The core
  reset, ``RESET[p]``, ``RESET[8]`` and ``RESET[9]`` do not pass them.
- The register bus reads its configuration copy in the decode state
  through ``config_read_index``, taken at the pop, and registers it in
  ``config_read``. A read is still answered three core cycles after its pop.
- The transmit buffers load their first read register in the DP16KD output
  register (``OUTREG``, ``OCEB`` on the enable of the fabric register).
- The transmit MAC registers its issue flags a cycle ahead. Together they
  equal the compare of the read pointer with ``commit_local`` and the
  count in every cycle, so the first read still comes two cycles after the
  commit reaches the read side.
- The acknowledge flop of ``cdc_bundle`` has no load enable.

None of the five moves a latency or breaks an order. The one fault found is
a gap in the frame buffer's unit test (G3). G1 and G2 are faults of the
ingress stamp that predate these changes and are unchanged by them.

Three later changes were reviewed the same way at commit 4aa05de, against
release 1.0 (commit ea7c00e) where their behaviour should not change:

- The packer's source mux has two register levels. A group register per
  three sources takes the head of the current source under
  ``group_select``, and the merge register ORs the three groups. A taken
  word is therefore written into the link FIFO five core cycles after its
  take, one more than in release 1.0, and ``QUEUE_LIMIT`` falls from 10 to
  9.
- Each port's settings pass ``write_relay`` and then ``write_stage`` in the
  register bus, so a port's register changes three core cycles after the
  write's execute cycle, one more than before. ``rst_port`` is released one
  cycle after ``rst_relay``.
- The time-of-day counter decides the rollover a cycle ahead from ``near``
  and takes the wrapped count from the low four bits of its one sum.

None of the three loses, repeats or reorders a word or a write, and the
counter's outputs equal those of release 1.0 in every cycle. The faults
found are in the checks and the documents (G11, G12, G14 and G15). The
short top-level run (``make sim``, seed 1) at commit 23b76d5 passes 57
cases, ``reset_core`` and ``reset_port_register`` among them, with the two
known misses of G1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 26 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Shown by
     - Status
   * - G1
     - ``INGRESS_CAL`` of -100 ns and ``RESET[9]`` written with SFDs held for the stamp's cycles 2 and 5 to 9. The leaf reads 0 to 32 ns there, so each SFD was at the pins while the counter was held at zero, and the clock and reset plan stamps such a frame zero. The stamp decides on the difference after the calibration, which -100 ns keeps at or above zero, so the frames are stamped 68, 68, 76, 84, 92 and 100 ns, and the first four are also 8 to 24 ns off the pin-to-stamp delay. Every negative calibration does it to some of these SFDs. After a reference reset the SFD of the stamp's cycle 3 meets a leaf of zero and is stamped 68 ns, with the relays as in the first release, because the time of day passes a relay too.
     - medium
     - None yet. The zero decision should test the leaf against the fixed latency, that is the time at the pin, before the calibration is applied. The clock and reset plan must then say whether such a frame gets zero or zero less the calibration, which the pin-to-stamp rule would ask for.
     - ``reset_time_of_day_calibrated`` and ``reset_reference_calibrated``, known misses of the short run.
     - open: on seed 1 the first fails with 13 errors at commit f4edf78, and the second with 8 (ports 0, 1, 2 and 6 stamped 68 ns against a time of day of zero) at commit 4441ca3 and on the RTL of commit ea7c00e
   * - G2
     - ``INGRESS_CAL`` below -1,000,000,032 ns or above 1,999,999,967 ns, as the receive unit test's -1,700,000,009 ns. After the stamp's reset its offset takes two steps of a second and is published on the edge that ends cycle 3, so the first SFD event, in cycle 3, is captured against the bare 32 ns and the stamp is 1.7 s off. No such frame reaches the host today: after a port reset the receive buffer drops it, and after a reference reset the restarted counter gives it zero.
     - low
     - None yet. The stamp could take no event until its first offset is published, which moves the first SFD event of the clock and reset plan to cycle 4 for these calibrations, or the register map could limit ``INGRESS_CAL`` to one step.
     - ``make unit-stamp-first-event``, an event in cycles 3 and 4 after a reset at eight calibrations. It is not part of the test stages.
     - open: 4 errors, every one in cycle 3 at a two-step calibration (commit f4edf78)
   * - G3
     - The frame buffer's unit test passed a DP16KD model whose output register was bypassed, so that each word arrived a cycle early. Its reader waits out every read before it looks at ``rd_data``, so no latency of the blocks was checked.
     - low
     - With ``OUTPUT_REGISTER`` set, the test runs a copy of the buffer on the fabric array beside the blocks and compares the read data in every cycle, stale words after each reset included.
     - ``make unit-rx``, one and two read stages at the transmit clocks, 40 resets.
     - done: both runs match in every cycle (commit ecd7510), and the bypassed model fails with 10,855 mismatches
   * - G4
     - System reset. Every reference reset falls one cycle later than in the first release (``rst_tod`` in cycle 4, the stamp's copy in cycle 7). The counter shows 8 ns in cycle 6 and the ingress leaf in cycle 11, the stamp's cycle 4, so an SFD event in the stamp's cycle 3 still meets a leaf of zero. The settings crossing loads in cycle 6, a cycle ahead of the stamp and the MAC. The time relay's flop survives synthesis under the name of the LUT it feeds.
     - none
     - No fix needed.
     - ``reset_reference`` and ``reset_reference_calibrated`` against the RTL of commit ea7c00e. The register, settings, leaf and SFD probes keep their spacing (0, +2, +4 and +6 cycles) and their first transfers (cycles 3, 3, 6 and 3).
     - holds (seed 1)
   * - G5
     - Port reset by ``RESET[p]`` in mid-traffic, link reset by ``RESET[8]``, and ``RESET[9]`` alone. None of them passes a relay, so their releases are those of the first release.
     - none
     - No fix needed.
     - ``port_reset``, ``reset_port_register``, ``reset_link_receive``, ``reset_link_transmit``, ``reset_time_of_day``.
     - holds (seed 1, commit f4edf78)
   * - G6
     - Register bus. From the first cycle that it accepts after power-up or a core reset: a configuration read, a write and a read of the same register back to back, and every configuration register written then read. A write lands at the end of its execute state and the next decode comes three cycles later at the earliest (since commit f9090f5 the copy is written one cycle later, see G20). After a core reset the copy still holds the old words, and ``config_written`` makes the reads give the reset values.
     - none
     - No fix needed.
     - ``make unit-regbus``. Every answer carries the expected value and leaves three cycles after its pop, on this RTL and on the register bus of commit ea7c00e. Read through the decode index, the copy gives 32 errors.
     - holds (commit 0235552)
   * - G7
     - Transmit MAC. First read after the buffer becomes ready, after a port reset and after a flush for a header parity error, a commit that moves in the cycle of an issue, and reads up to the commit. The flags follow the restart and the flush one cycle ahead, so ``issue`` equals the old compare in every cycle.
     - none
     - No fix needed.
     - The MAC's assertion in every simulation (it fires with ``commit_moved`` left out). ``make unit-tx-mac`` prints the same 36 lines at 0 and 2 read stages with the MAC of commit ea7c00e. In the short run every first ``tx read`` transfer comes two cycles after it is due, and ``parity_transmit`` passes.
     - holds (commit f4edf78)
   * - G8
     - Transmit buffer read after a reset with the EBR output register. ``RSTB`` is tied low and the fabric array has no reset either, so both keep the last word. The MAC never takes it, because its restart clears ``read_pipe``.
     - none
     - No fix needed. The model's output register follows an assumed behaviour, which its comment states.
     - ``make unit-rx`` (G3), and ``make -C tb gate`` on the netlist of commit f4edf78, whose 9 cases print the lines of the RTL build.
     - holds
   * - G9
     - ``cdc_bundle`` with the acknowledge flop loaded on every cycle.
     - none
     - No fix needed.
     - ``scripts/rtl_equiv.sh ea7c00e f4edf78 cdc_bundle`` proves it equal.
     - holds
   * - G10
     - Packer with the two-level merge, its streams driven directly. From power-up, after a core reset in mid-record and after a link reset in mid-record (``fifo_ready`` and ``link_up`` low, the FIFO emptied), with stalls, pauses, responses, records from one to 20 words and one-word records from every source, so that the source changes on every take. The first take comes five cycles after the reset falls, as in release 1.0, and its word is written five cycles after the take, where release 1.0 takes four. The group registers have no reset and load on every cycle, but ``group_valid`` is reset and masks them. A response popped in cycle 0 is in its group register at the edge that frees ``response_held``, so the next response cannot overwrite it.
     - none
     - No fix needed.
     - ``make unit-packer``, the word-order test at seeds 1 to 3 beside the 18 smoke cases. Every record is parsed from the link FIFO entries against what its source offered, with the FCS inversion, costs and spent sum. The source changes on 2,004 consecutive takes. ``tb/unit/packer/run.sh order +latency=4`` passes on the packer of commit ea7c00e. ``make unit-packer-r10`` passes 134 of 134 runs at commit 37f1cb2, whose RTL is that of commit 4aa05de.
     - holds (commit 23b76d5). Placed at full size the merge raised router2's overuse at both grades (runs 53 and 54), and commit 95166b0 took it out. Commit edb2a73 brings it back with its groups by place on the die (ports 0, 1 and 7; ports 2 and 3 with the response; ports 4, 5 and 6), each group's logic bound to a region by its ports (runs 70 to 73). The regrouping changes which sources share a register, not the stages or resets; the word-order test expects five cycles again and passes at seeds 1 to 3 (commit 1afcb3d). The regrouped merge has not been through a review of its own.
   * - G11
     - Output queue bound. With the link stalled and its FIFO empty, taking stops once 10 entries are queued. The three words in the group, merge and entry registers and, when the last of them ends a record, one partial word sent with fill bring the queue to 14 of 16 and no more. The packer's own check compares the count with ``QUEUE_LIMIT + 5``, which moves with the parameter. With ``QUEUE_LIMIT`` at 10, as in release 1.0 but with the extra stage, the queue holds 15 entries, and neither that check nor the overflow check (16 entries) reports it.
     - low
     - The testbench now checks the count against 14 and requires that 14 is reached. The packer's check should compare with ``QUEUE_DEPTH - 2``. It is left as it is, because the RTL was under review.
     - The word-order test of ``make unit-packer`` in 20 link stalls. A copy with ``QUEUE_LIMIT`` 10 fails with 15 entries.
     - testbench done (commit 23b76d5). With the merge back on the line (commit edb2a73) ``QUEUE_LIMIT`` is 9 and the packer's own check compares with ``QUEUE_LIMIT + 5`` again.
   * - G12
     - The specification gives 6.152 cycles per record at 69 bytes for ``make unit-packer`` at commits 459ce0f and 4ad9027, and the merge's commit message repeats it. On this branch the case measures 6.157, with the one-level mux (commit 33d8fb9) and with the two-level merge (commit 566ffcb) alike, and commit 4ad9027 is not on the branch. The budget is 6.953, and 64 and 65 bytes measure 5.144 as stated.
     - low
     - The specification gives 6.157 with the commit that ran it.
     - ``make unit-packer`` at commits 33d8fb9, 566ffcb and 23b76d5, and with the RTL of commit 95166b0.
     - done
   * - G13
     - Register bus settings relay. The first write after a core reset, from the first accepted cycle, executes in the third cycle after ``rst_port`` is released, so ``write_relay`` and ``write_stage`` are both out of reset when it arrives. After power-up the first write is the second request and comes later still. Writes back to back to one port (``PORT_CTRL``, ``INGRESS_CAL`` and ``EGRESS_CAL`` of port 2) and to other ports land in order, and the reference outputs match once the crossings have settled. Reads still come from the copy with the written values.
     - none
     - No fix needed.
     - ``make unit-regbus``. Every port's register must take each written value exactly three core cycles after the execute cycle. The register bus of commit ea7c00e passes with two (``+port_latency=2``) and fails with three, and this RTL fails with two.
     - holds (commit f18b318)
   * - G14
     - The register bus unit test (G6) read only the bus's copy and checked the reference outputs once, after three writes made long after reset, so a write lost at a port did not show. A copy whose ports' reset copy is released five cycles later loses the first write after a core reset, and every read still passes.
     - low
     - The test keeps a model of each port's settings and checks the port's register in every cycle and the reference outputs after each sequence, with a case whose first request after a core reset is a port write.
     - ``make unit-regbus``. The late-reset copy fails with 169 errors, every one at a port or at the reference outputs.
     - done (commit f18b318)
   * - G15
     - Rollover proof of the time-of-day counter. Its only assumption is a reset in the first cycle. At depth 2 its base case saw only cycles with ``reset_held`` set, where the assertions are off, so an assertion that always fails passed the base case and the proof rested on the induction step alone.
     - low
     - The proof runs at depth 4, where the base case reaches counting cycles. It still passes, and its induction succeeds at step 0.
     - ``make formal``. A cover reaches 42 and 54 ns with no load or step, six steps of 7 and of 9 ns, so the assumption leaves the counter free. The proof fails on an assertion that always fails, with ``near_next`` compared one too low, with the wrapped count from three bits and with ``near`` reset to ones, and the cover fails with the reset assumed in every cycle.
     - done (commit c3becf4)
   * - G16
     - Time-of-day counter against release 1.0. A miter drives the counter and that of commit ea7c00e with the same inputs, reset, ``load`` and ``step`` free after the first cycle, and asserts their outputs and both counters' state equal. Two counters whose count and offset differ by opposite amounts would show equal outputs until the next rollover, so the state must be part of the proof.
     - none
     - No fix needed.
     - ``make formal``, proven by induction at depth 6. A copy whose ``load`` no longer clears the counter fails in the base case.
     - holds (commit 37f1cb2)
   * - G17
     - MDIO start registered (commit 7f8e8d2). Every MDIO access loads its frame one core cycle after the execute cycle and answers in 2,053 core cycles from its pop instead of 2,052. Worked through: a request in the first cycles after a core reset, a reset in the execute cycle, in the cycle of the held start and in the first busy cycles, and four reads back to back. A reset clears the held start, the shifter and the bus's state together, because the MDIO and bus resets are copies of one source released on the same edge, and a killed request neither answers nor writes.
     - low
     - No RTL fix. The safety rests on the MDIO and bus resets releasing together, which no committed check states, and the wait for MDIO has no time-out.
     - A scratch copy of the register bus unit test with these cases passes on this RTL, checking every cycle that ``mdio_done`` rises only while the bus waits for MDIO. No committed test makes an MDIO access right after a reset or resets during one. The 6.6 ms for 256 reads (R12) stays a rounding (6.72 ms).
     - holds (commit f320c1e); the cases are not in the committed tests
   * - G18
     - Receive MAC frame decodes registered (commit f7a4b69). The SFD, frame byte and frame end decodes are formed a cycle early from the IDDRX1F outputs and the next state. Worked through: release of ``rst_local`` with RX_CTL high inside a frame, a reset inside a frame, an SFD in the first cycles after a release, and RX_ER inside a frame. In reset both forms hold the decodes low with the state idle, so they agree from the first edge, and ``sfd_toggle`` moves on the same edge as before.
     - none
     - No fix needed.
     - A scratch bench running the former and the new receive MAC side by side on random RGMII input with random resets, 300,000 cycles in Verilator and 100,000 in Icarus: no output or decode differs. The bench reports 17,160 differences when the SFD decode reads the present state. The RTL's own check compares the decodes every cycle in every simulation; ``tb_rx_path`` has no directed release inside a frame.
     - holds (commit f320c1e)
   * - G19
     - Five grade 7 path fixes (commit b717de1). The rewrite's correction shift enable is a flop set a byte ahead and also shifts in a restart or failure cycle, the transmit MAC's committed words are taken from ``rd_commit`` and its cost latched with the length, the down FIFO's read pointer gets a register after its Gray to binary conversion, the link receiver writes each lane's delay a cycle after its decision, and the receive MAC keeps ``lane == 15`` as a flop. Worked through at the first cycles after each reset, restart and retrain: an extra correction shift only falls in a frame that cannot match, and a match shifts eight new bytes first. No pop or restart falls in the cycle before F_CHECK or F_COMMIT. The down FIFO's staged pointer is zero again at least two write cycles before the write side leaves its reset handshake. The last lane delay lands 15 words before VERIFY, and no retrain can cut the deskew pass.
     - low
     - No RTL fix. With a reader faster than the writer and a read reset shorter than a read cycle, a staged copy could be a cycle old at the first full or level decision, which holds back a write or shows one level wrong, never an overflow. Only the down FIFO, whose reader is slower, takes the stage.
     - Each change has a simulation check against the logic it replaces. Mutants fire them in ``tb/unit/tx_mac`` (correction field, committed words, cost), ``tb/unit/rx`` (``lane_last``; the push check with ``READ_STAGE`` at the down FIFO's clocks) and ``tb/unit/link`` (lane delays, with lanes up to two words apart).
     - holds (commit 514c873)
   * - G20
     - Configuration copy written through a relay (commit f9090f5). ``config_written`` and the settings registers still change at the end of the execute state, and the copy at the end of the respond state that follows. With the answer taken at once and a read of the same register queued behind a write popped in cycle I, the write executes in I+2 and lands in the copy at the end of I+3. The read is popped in I+4 and reads the new word in its decode state (I+5), with ``config_write_relay`` already low, and answers it in I+7. A read of another register reads an entry that the relay leaves alone. ``config_written`` and the copy disagree only in the respond state, when no request reads the copy. ``rst_bus`` and ``rst_config`` are copies of ``rst_local`` that assert with it and release on the same edge, so a reset in the relay cycle clears the relay, ``config_written`` and the settings together. The old word stays in the copy and the next read gives the reset value. Only the configuration read takes the copy, and every answer keeps the value and timing of the RTL before the commit.
     - none
     - No fix needed. The write now lands one cycle ahead of the next decode, where it landed two cycles ahead before, so one more relay stage would still pass and two would read a stale word. G6 still gives the earlier landing cycle.
     - ``make unit-regbus``. The new check stops the run at the first read after power-up on a copy whose relay is two stages deeper. A copy that adds the two stages behind ``config_write_relay`` leaves the check silent, and the test fails it with stale reads (``read 0101 gave 00000000``, expected ``00000123``). A copy with one more stage passes. A scratch copy of the test that resets in the execute and relay cycles of a write and then reads from the first accepted cycle passes, and these reset cases are not in the committed test.
     - holds (commit 46d2f4b)
