# Line coverage of the RTL by the top-level testbench

The top-level testbench was built with Verilator 5.046 and `--coverage-line`
into its own folder, and the groups of the short run ran from that build
with seed 1. Each group wrote its own data file,
`verilator_coverage --write` merged them, and `scripts/line_coverage.py`
gave the figures below. These steps are the `coverage` target of the
testbench:

```
make -C tb coverage JOBS=4 COVERAGE_JOBS=6
```

The target ran at commit aa47440 with the 24 groups of the short run,
six at a time (`COVERAGE_JOBS=6`), beside place-and-route runs, and took
45 minutes in all. Every case passed. The first measurement, at commit
d222331 with the nine groups of that time, gave 93.2 % (2,510 of 2,692
lines).

## Release 1.0 RTL, commit 211d55f

`make -C tb coverage JOBS=4 COVERAGE_JOBS=3` on a fresh clone of commit
211d55f, whose RTL is that of commit 459ce0f, ran the 30 groups of the
short run three at a time with seed 1, beside place-and-route runs and the
long run (load average about 16 on 15 cores), in 51 min 23 s. Every case
passed apart from the listed miss `reset_time_of_day_calibrated` (design
review G1, 13 errors, as on the RTL build), and every group wrote its data
file.

```
total                                                   2886     2780   96.3
PASS line coverage 96.3%
```

| File | Lines | Covered | % |
|---|---|---|---|
| `common/frame_buffer.sv` | 78 | 75 | 96.2 |
| `core/crc32_wide.sv` | 64 | 38 | **59.4** |
| `core/locator.sv` | 462 | 450 | 97.4 |
| `core/packer.sv` | 209 | 189 | 90.4 |
| `core/regbus.sv` | 255 | 253 | 99.2 |
| `link/link_crc.sv` | 9 | 0 | **0.0** |
| `link/link_rx_core.sv` | 380 | 357 | 93.9 |
| `link/link_tx_framer.sv` | 116 | 114 | 98.3 |
| `port/egress_rewrite.sv` | 369 | 367 | 99.5 |
| `port/ingress_stamp.sv` | 79 | 76 | 96.2 |
| `port/rx_mac.sv` | 167 | 166 | 99.4 |
| `port/tx_mac_core.sv` | 169 | 167 | 98.8 |
| `top/tod.sv` | 79 | 78 | 98.7 |
| every other file with points | 450 | 450 | 100.0 |

The total meets the release's 90 %. Two files are below it, and both for
elaboration-time code only: the constant tables of `crc32_wide.sv`
(`advance`, `retreat`, `state_rows`, `data_rows`) and of `link_crc.sv`
(`input_mask`), which Verilator counts as blocks that never run. The
uncovered lines, as the script lists them:

- `frame_buffer.sv` 185 to 187: the loop of read address stages, with one
  stage in use.
- `locator.sv` 360 to 364, 369, 370 (a bad length in a good block), 633 to
  635, 864 (a register request dropped at a full queue), 905 (a credit
  error).
- `packer.sv` 242 to 261: every arm of `fcs_mask`. `parity_receive_data`
  passes in this run with the FCS bytes of its flagged words inverted at
  the host, so the line figures say that no arm was counted, not that the
  flagged-word path never ran; why Verilator counts none of them was not
  found.
- `regbus.sv` 180 (the else arm of the configuration index decode) and 646
  (a default state).
- `link_rx_core.sv` 113, 114, 118, 119, 243 to 246, 289, 292, 486 to 488,
  507 to 509, 514 to 516, 530 to 532, 576: lane skew errors, the training
  step limit, a verify mismatch, the alignment time-out, the one-hot lane
  decodes and a run of three bad blocks.
- `link_tx_framer.sv` 92, 106: the burst mode.
- `egress_rewrite.sv` 101, 102: the rewrite's parity arm.
- `ingress_stamp.sv` 58 to 60: a negative `INGRESS_CAL` beyond a second.
- `rx_mac.sv` 116: a preamble that ends without data valid.
- `tx_mac_core.sv` 287, 298: a lane parity error and a default state.
- `tod.sv` 53: the wrap select of the counter.

Arms without code of their own never taken: 6 of 348.

The release's RTL differs from this commit's only in the packer (commit
6a3f330), proven equal to the packer of commit 459ce0f by
`scripts/rtl_equiv.sh`; its line count differs by the lines that commit
adds, and coverage was not measured again on it.

## Release 2.0.2 RTL, commit d984f16

`make -C tb coverage COVERAGE_JOBS=3 JOBS=3` (seed 1) on a fresh clone of
commit d984f16, whose RTL is the release's, ran the 36 groups of the
short run, `rx_error_preamble_value` among them, beside eight
place-and-route runs, the long run and the gate-level run (load average
12 to 20 on 15 cores), in 59 min 5 s. Every group wrote its data file,
and every case passed apart from the two listed misses of design review
G1.

```
total                                                   3215     3086   96.0
PASS line coverage 96.0%
```

The files below 100 % have the figures of commit bd164d4 apart from
`rx_mac.sv`, which has 204 lines, 202 covered (99.0 %). Its two lines left
are the preamble state's return to idle when RX_DV falls before the SFD
and the next-state default.

## Release 2.0.1 RTL, commit bd164d4

`make -C tb coverage COVERAGE_JOBS=4` (seed 1) on a fresh clone of commit
bd164d4, whose RTL is the release's (that of commit 5e70526), ran the 35
groups of the short run beside three place-and-route runs and the long
run (load average 10 to 15 on 15 cores), in 48 min 5 s. Every group
wrote its data file, and every case passed apart from the two listed
misses of design review G1 (`reset_time_of_day_calibrated`,
`reset_reference_calibrated`).

```
total                                                   3211     3082   96.0
PASS line coverage 96.0%
```

| File | Lines | Covered | % |
|---|---|---|---|
| `common/frame_buffer.sv` | 89 | 85 | 95.5 |
| `core/crc32_wide.sv` | 68 | 42 | **61.8** |
| `core/locator.sv` | 481 | 473 | 98.3 |
| `core/packer.sv` | 289 | 244 | **84.4** |
| `core/regbus.sv` | 282 | 281 | 99.6 |
| `link/link_crc.sv` | 9 | 0 | **0.0** |
| `link/link_rx_core.sv` | 395 | 372 | 94.2 |
| `link/link_tx_framer.sv` | 116 | 114 | 98.3 |
| `port/egress_rewrite.sv` | 393 | 390 | 99.2 |
| `port/ingress_stamp.sv` | 87 | 84 | 96.6 |
| `port/rx_mac.sv` | 200 | 198 | 99.0 |
| `port/tx_mac_core.sv` | 226 | 224 | 99.1 |
| `top/tod.sv` | 92 | 91 | 98.9 |

Every other file is at 100 %. The packer's 45 uncovered lines are the
arms of its three table functions, as at commit e08479a below; the
release's packer has seven lines fewer, the copies of `fill`. Arms
without code of their own never taken: 6 of 403.

## Release 2.0.1 RTL, commit e08479a

`make -C tb coverage` (three groups at a time, seed 1) in the working
tree of commit e08479a ran the 35 groups of the short run beside eight
place-and-route runs and the long run (load average 12 to 39 on 15
cores), from 07:45 to 09:03, 77 minutes. Every group wrote its data file.
Every case passed apart from the two listed misses of design review G1
(13 and 8 errors, as on the RTL build) and `upstream_partial_tail`, whose
check that some records of its rounds began behind another record's
bytes fails, because the repaired packer packs a record behind a partial
word only while the link FIFO holds 12 entries or more. The packer of
commit 4fef463, the release RTL, is proven equal to that of e08479a
(`scripts/rtl_equiv.sh e08479a 4fef463 packer`: 6,272 cells proven, 0
unproven), and the other files are the same.

```
total                                                   3218     3089   96.0
PASS line coverage 96.0%
```

| File | Lines | Covered | % |
|---|---|---|---|
| `common/frame_buffer.sv` | 89 | 85 | 95.5 |
| `core/crc32_wide.sv` | 68 | 42 | **61.8** |
| `core/locator.sv` | 481 | 473 | 98.3 |
| `core/packer.sv` | 296 | 251 | **84.8** |
| `core/regbus.sv` | 282 | 281 | 99.6 |
| `link/link_crc.sv` | 9 | 0 | **0.0** |
| `link/link_rx_core.sv` | 395 | 372 | 94.2 |
| `link/link_tx_framer.sv` | 116 | 114 | 98.3 |
| `port/egress_rewrite.sv` | 393 | 390 | 99.2 |
| `port/ingress_stamp.sv` | 87 | 84 | 96.6 |
| `port/rx_mac.sv` | 200 | 198 | 99.0 |
| `port/tx_mac_core.sv` | 226 | 224 | 99.1 |
| `top/tod.sv` | 92 | 91 | 98.9 |

Every other file is at 100 %. The packer falls below 90 % because 45 of
its lines are the arms of three table functions, `fcs_mask`, `member` and
the new `beyond_mask` (the bytes after a record's last byte), which
Verilator counts as never reached, as it did `fcs_mask`'s arms before.
`member` is evaluated at elaboration only; the other two are called
with the tags of every merged word.

## Method

`--coverage-line` gives a point for every statement block and for every
arm of an `if`, `case` or `?:`, with the source lines that the point
holds. The script keeps the points of files under `rtl/`, merges the
instances of a module and its parameter sets, and counts a line as covered
when every point that holds it was reached at least once. An arm with no
code of its own (an `if` without an `else`) holds no line. Those arms are
left out of the line figures and listed on their own. Continuous
assignments and instances carry no point, so the four files made of them alone (`hn_pkg.sv`, `link_rx.sv`, `link_tx.sv`,
`tx_mac.sv`) have no figure. No line was excluded. The target fails when a
group leaves no data file or the total is below 90%.

## Results

| Unit | Lines | Covered | % |
|---|---|---|---|
| `common/async_fifo.sv` | 72 | 72 | 100.0 |
| `common/cdc_bundle.sv` | 18 | 18 | 100.0 |
| `common/frame_buffer.sv` | 80 | 77 | 96.2 |
| `common/reg_cdc.sv` | 43 | 43 | 100.0 |
| `common/register_slice.sv` | 17 | 17 | 100.0 |
| `common/reset_local.sv` | 3 | 3 | 100.0 |
| `common/reset_sync.sv` | 4 | 4 | 100.0 |
| `common/sync_bit.sv` | 3 | 3 | 100.0 |
| `common/sync_toggle.sv` | 3 | 3 | 100.0 |
| `core/crc32_wide.sv` | 64 | 38 | 59.4 |
| `core/locator.sv` | 443 | 431 | 97.3 |
| `core/mdio.sv` | 41 | 41 | 100.0 |
| `core/packer.sv` | 188 | 165 | 87.8 |
| `core/reg_select.sv` | 2 | 2 | 100.0 |
| `core/regbus.sv` | 221 | 219 | 99.1 |
| `core/rx_read_stage.sv` | 120 | 120 | 100.0 |
| `link/link_clocks.sv` | 66 | 66 | 100.0 |
| `link/link_crc.sv` | 9 | 0 | 0.0 |
| `link/link_rx_core.sv` | 379 | 356 | 93.9 |
| `link/link_stats.sv` | 12 | 12 | 100.0 |
| `link/link_tx_framer.sv` | 116 | 114 | 98.3 |
| `port/egress_rewrite.sv` | 368 | 366 | 99.5 |
| `port/ingress_stamp.sv` | 51 | 48 | 94.1 |
| `port/rx_mac.sv` | 159 | 157 | 98.7 |
| `port/tx_mac_core.sv` | 143 | 141 | 98.6 |
| `top/clock_reset.sv` | 3 | 3 | 100.0 |
| `top/hn_top.sv` | 22 | 22 | 100.0 |
| `top/tod.sv` | 79 | 78 | 98.7 |
| `top/tod_copy.sv` | 2 | 2 | 100.0 |
| Total | 2,731 | 2,621 | **96.0** |

```
total                                                   2731     2621   96.0
PASS line coverage 96.0%
```

The release needs 90 % (2,458 lines), so the figure is met with 163 lines
to spare. Arms without code of their own: 9 of 327 never taken.

## What is not covered

The script lists every block with its file, lines and kind. The cases
added since the first measurement (parity, time of day, register map and
resets, MDIO, link events) reach most of what it then listed. What is
left:

- Elaboration-time code. `advance`, `retreat`, `state_rows` and
  `data_rows` in `crc32_wide.sv` and `input_mask` in `link_crc.sv` only
  build constant tables, and Verilator still counts them as blocks that
  never run. They are the whole of the 0 % of `link_crc.sv` and most of
  the 59 % of `crc32_wide.sv`. The loop of the read address stages in
  `frame_buffer.sv` runs no iteration with the one stage in use.
- The packer's flagged-word path (`fcs_mask` and its use). The receive
  parity case flips a header bit, which flushes the buffer; no case
  corrupts a data word of a receive buffer. The transmit rewrite's parity
  arm (`egress_rewrite.sv` 101 and 102) is the same on the other side.
- Link training faults: the lane skew error, the training step limit,
  the verify mismatch and the alignment time-out of `link_rx_core.sv`
  and its one-hot lane decodes, because the host model never skews a lane
  or fails training, and the burst mode of `link_tx_framer.sv`.
- Locator framing faults: a header whose length is bad in a good block
  (`locator.sv` 360 to 370), a register request dropped at a full queue
  (807) and a credit error (844).
- A negative `INGRESS_CAL` beyond a second (`ingress_stamp.sv` 57 to 59)
  and the time-of-day counter's wrap select in `tod.sv` (53).

These are error paths that no top-level case drives. The unit testbenches
under `tb/unit/` were not part of this measurement.

## Not checked

- The figure is for the top-level testbench only, with one seed.
- Toggle, branch-condition and FSM coverage were not measured.
- The script was seen to fail on a copy of the data with one line
  broken (`FAIL ...: unparsed line`), on a missing file, and with
  `--target 95`.
