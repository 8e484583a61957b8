# Time-stamping units, out of context

In run 7 of the full-size place and route clk_ref reached 90.3 MHz, and in
run 6 one of its critical paths was the time-of-day seconds to port 5's
ingress stamp, with 8.95 ns of routing. One counter in `tod` fed sixteen consumers spread
over the die, the eight ingress stamps and the eight transmit MACs.

The time of day now reaches the ports through a tree of registered copies
(`tod_copy`): four branch copies at the top level, one per pair of ports, and
two leaf copies in each port, `u_tod_ingress` and `u_tod_egress`. Every
consumer sees the counter two cycles late, so the fixed latencies change.
The ingress latency falls from 48 ns to 32 ns, because the time captured is
already 16 ns old. The egress time becomes the leaf time at the output mux
plus 32 ns instead of the counter's time plus 16 ns. The egress time is now
also carried into the seconds before the seconds difference is classified,
and `INGRESS_CAL` is signed.

The units whose pipeline depth sets the pin-to-stamp delay were timed out of
context at 143.75 MHz, 15 % above clk_ref, at grades 8 and 7, so that their
depths can stay as they are for the second release.

## Commands

From the repository root, with the RTL of commit 572b8f8, for seeds 1, 2 and 3 and with
`SPEED` 8 and 7:

    SPEED=$speed flow/ooc.sh ingress_stamp 143.75 build/ooc_ts/stamp_g${speed}_s$seed $seed \
        rtl/common/hn_pkg.sv rtl/common/sync_bit.sv rtl/port/ingress_stamp.sv
    SPEED=$speed flow/ooc.sh tod_path 143.75 build/ooc_ts/tod_g${speed}_s$seed $seed \
        rtl/top/tod.sv rtl/top/tod_copy.sv tb/unit/tod/tod_path.sv
    SPEED=$speed flow/ooc.sh tx_mac_core 143.75 build/ooc_ts/tx_g${speed}_s$seed $seed \
        rtl/common/hn_pkg.sv rtl/port/egress_rewrite.sv rtl/port/tx_mac_core.sv

`tod_path` is the counter with one branch and one leaf copy behind it. The
transmit MAC is timed without its ODDRX1F cells, as in the earlier transmit
MAC runs, because nextpnr rejects them out of context.

## Results

Fmax of `clk` in MHz, target 143.75:

| Unit | Grade 8, seeds 1 / 2 / 3 | Grade 7, seeds 1 / 2 / 3 |
|---|---|---|
| `ingress_stamp` | 232.77 / 234.63 / 232.02 | 207.00 / 199.84 / 207.56 |
| `tod_path` | 188.39 / 186.53 / 187.27 | 162.36 / 160.28 / 162.87 |
| `tx_mac_core` with `egress_rewrite` | 191.94 / 192.90 / 203.92 | 172.95 / 171.53 / 169.78 |

Every run passes at both grades, so no unit needed another pipeline stage.
The slowest, `tod_path` at grade 7, is limited inside the counter and not by
the copies:

    Info:   clk-to-q  0.46  0.46 Source u_tod.base_nanoseconds_TRELLIS_FF_Q.Q
    Info: 2.50 ns logic, 3.74 ns routing

The transmit MAC's worst paths at both grades are in the parser and the
framer, as before. The time-difference stages gained a compare of the
captured nanoseconds with 10^9 - 32 in the capture cycle and a choice of the
seconds classification by its result. They add no cycle, so the correction
and checksum are still ready 14 cycles after the SFD is in the mux, and the
unit smoke test shows untagged Layer 2 with 8 cycles of slack, as before.

| Unit (yosys) | LUT4 | CCU2C | FF |
|---|---|---|---|
| `ingress_stamp`, before | 98 | 86 | 204 |
| `ingress_stamp`, after | 123 | 98 | 205 |
| `tx_mac_core`, nextpnr TRELLIS_COMB and FF, before | 2,147 | | 2,500 |
| `tx_mac_core`, nextpnr TRELLIS_COMB and FF, after | 2,192 | | 2,504 |
| `tod_path` | 377 | 266 | 622 |

## Again at commit d9c376b

The ingress stamp now registers its result a cycle ahead of its output
(the stamp's value and the pin-to-stamp delay are unchanged, the round
trip takes a cycle more), and the transmit MAC registers its read request,
copies the commit pointer and shifts the bytes of a word through a
register; the egress parser keeps its state as coded. The same commands
were run from an archive of commit d9c376b, with `rtl/common/reset_local.sv`
added to the ingress stamp's files:

| Unit | Grade 8, seeds 1 / 2 / 3 | Grade 7, seeds 1 / 2 / 3 |
|---|---|---|
| `ingress_stamp` | 237.81 / 227.58 / 222.87 | 193.65 / 201.86 / 199.44 |
| `tx_mac_core` with `egress_rewrite` | 189.43 / 197.67 / 203.83 | 177.49 / 169.75 / 164.61 |

Every run passes at both grades. nextpnr packs the ingress stamp into 386
TRELLIS_COMB and 327 FFs and the transmit MAC into 2,236 TRELLIS_COMB and
2,655 FFs. `tod_path` did not change and was not run again.

## Again at commit e8029c0

The ingress stamp's first-stamp flag is now set on the clock by the time
of day's reset instead of by an asynchronous set of its own, and the
transmit MAC copies the buffer's ready beside its queue (commit 474902e).
The same commands, with `rtl/common/reset_local.sv` added to the ingress
stamp's files, from an archive of commit e8029c0:

| Unit | Grade 8, seeds 1 / 2 / 3 | Grade 7, seeds 1 / 2 / 3 |
|---|---|---|
| `ingress_stamp` | 223.81 / 240.15 / 235.90 | 201.61 / 205.89 / 194.82 |
| `tx_mac_core` with `egress_rewrite` | 179.08 / 196.70 / 206.65 | 160.38 / 174.64 / 180.05 |

Every run passes at both grades. At grade 8 the slowest seed is 24.6 %
above 143.75 MHz (transmit MAC, seed 1). nextpnr packs the ingress stamp
into 386 TRELLIS_COMB and 327 FFs as before, and the transmit MAC into
2,241 TRELLIS_COMB and 2,656 FFs.

## Copies in the synthesized design

yosys merges registers with equal inputs, which would fold the copies back
into one. `tod_copy` therefore marks its process with `keep`. In the netlist
of `make synth` at commit 572b8f8 each of `port[0]` to `port[7]` holds 78
flip-flops in `u_tod_egress` and 62 in `u_tod_ingress`, and each of
`u_tod_branch[0]` to `u_tod_branch[3]` holds 78, 1,432 in all. Every leaf's
D inputs come from the branch of its port pair (port `p` from branch
`p / 2`).

Whole design, `scripts/unit_utilization.py` (LUTs count a CCU2C as two),
before at commit d1a4372 and after at 572b8f8:

| Unit | LUTs before | LUTs after | FFs before | FFs after |
|---|---|---|---|---|
| Egress rewrite and ingress stamp | 13,396 | 14,084 | 18,248 | 18,280 |
| Time of day, with the tree after | 1,022 | 1,022 | 748 | 2,180 |
| Total | 43,015 | 43,695 | 48,503 | 49,975 |

The other units, whose RTL changed only in narrower time-of-day ports,
differ by 8 LUTs in total. The ingress stamps account for about 400 of the
680 added LUTs (a signed offset and a wider normalization), the seconds
classification in the eight rewrites for the rest.

## Full size with the tree

The netlist of commit 572b8f8 was placed and routed with `make pnr` (heap
placer, router2, no floorplan) on seeds 1, 2 and 3, run side by side with
other jobs on the machine.

| Clock | Target | Run 7, seed 3 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| clk_ref | 125 | 90.25 | 86.36 | 77.70 |
| clk_core | 78.125 | 60.76 | 55.66 | 47.12 |
| clk_link_tx_word | 125 | 119.80 | 116.90 | 104.17 |

Seed 3 did not route. router2 came down to 310 overused wires at iteration
26 and then rose to 4,689 by iteration 88, and it was stopped after about
45 minutes of routing. Seeds 1 and 2 routed in 725 s and 398 s.

The time of day is no longer on the worst clk_ref path. On both seeds that
path is a port's reset synchronizer in the reference domain fanning out to
its transmit MAC or ingress stamp, with 10.9 ns (seed 1) and 12.2 ns
(seed 2) of routing. The longest routed hops of the tree, from the report's
net timings:

| Hop | Seed 1 | Seed 2 |
|---|---|---|
| counter to branch | 5.08 ns | 6.47 ns |
| branch to leaf | 6.42 ns | 6.11 ns |
| leaf to its stamp logic | 3.21 ns | 2.92 ns |

Both long hops end at branch 3 or its leaves in ports 6 and 7 on the bottom
edge. With about 0.5 ns of clock to output, each hop fits the 8 ns period at
grade 8, but with little margin, so the branch copies need a floorplan
region between their ports before grade 7. The other clocks are lower than
in run 7 on these seeds, and this change touches none of their logic.

## Checks

- `tb/unit/tx_mac/run.sh` passes with five frames whose SFD reaches the mux
  16 ns before a rollover (true seconds differences +2, +1, 0, -1 and -2),
  against a reference that carries the egress time into the seconds. With
  the carry removed from a scratch copy of `egress_rewrite`, the +2 and -1
  frames fail.
- `tb/unit/rx/run.sh` passes, with the time of day delayed by the tree depth
  and an `INGRESS_CAL` of -1,700,000,009 ns in its reset phase. With the
  ingress latency set to 64 ns every stamp was 32 ns early, which is how the
  sign of the change was confirmed. With the calibration zero-extended in a
  scratch copy of `ingress_stamp`, as an unsigned register would be, every
  stamp of that phase fails.
- `make model-test` passes 87 cases, with vectors for a true +2 (saturates)
  and a true +1 (exact) in the window, and for a negative `INGRESS_CAL`.
  With the carry taken out of `egress_time` in a scratch copy of the model,
  the four window vectors fail.
- The top-level short run at commit 572b8f8 passes 19 cases and fails only
  the two known misses (`bad_block_then_idle`, `link_drop_relock`). Its
  `ingress_rollover` case now also gives port 6 an `INGRESS_CAL` of -100 ns,
  and every stamp and one-step correction is checked against the counter's
  time of day at the pins, so neither needed new expectations.

## Not checked

- Full size was routed on two seeds only, without a floorplan, and hold
  was not checked on those runs.
- Out of context the copies sit next to each other, so these figures do not
  show the die distances that the tree is for.
- No floorplan places the branch and leaf copies yet.
- Hold was not reported by nextpnr out of context.

## Time-of-day rollover for grade 7

Run 49 (grade 7, seed 4) missed clk_ref at 122.77 MHz on the counter:
the 30-bit sums with and without the rollover, then `next_wrap` from the
wrapped sum's sign, with a 1.58 ns route into the select of every
nanosecond bit. Commit 4aa05de decides the rollover a cycle ahead. Three
flags (`near`) hold the count's compares against SECOND less 7, 8 and 9
ns, and are loaded from compares of the present count against constants.
A rollover leaves at most 8 ns and SECOND is a multiple of 16, so the
wrapped count is the low four bits of the one remaining sum, and the
wrapped adders are gone. `make formal` proves by induction that the flags
and the next count equal those of the plain sum in every cycle after a
reset. With the gate of the flags on `next_wrap` removed, or with the
wrapped count cut to three bits, the induction fails.

Out of context at grade 7 and the target of a third above 125 MHz:

    SPEED=7 flow/ooc.sh tod_path 167 build/ooc_ts/tod_s$seed $seed \
        rtl/top/tod.sv rtl/top/tod_copy.sv tb/unit/tod/tod_path.sv

| RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 566ffcb (release 1.0 counter) | 162.36 | 160.28 | 162.87 |
| 4aa05de | 181.13 | 173.70 | 177.94 |

Frequencies are in MHz. The worst path is now the count's own carry chain
and one or two LUTs into `base_nanoseconds`, 5.52 to 5.76 ns.
