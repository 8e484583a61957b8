# Locator out of context

The locator (`locator` with `crc32_wide`) was placed and routed on its own at grade 8 against 104 MHz, a third above the 78.125 MHz core clock. It meets that on all four seeds below. It is over the specification's estimate of 4,500 LUTs, and that stays open. We propose seed 1 as the committed seed.

Commands, from the repository root:

    flow/ooc.sh locator 104 build/locator/final_s$SEED $SEED \
      rtl/common/hn_pkg.sv rtl/core/crc32_wide.sv rtl/core/locator.sv
    tb/unit/locator/run.sh

## Result

| Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|
| 1 | 106.71 | 5,546 | 3,255 | 67 | 0 |
| 2 | 108.55 | 5,546 | 3,255 | 67 | 0 |
| 3 | 106.81 | 5,546 | 3,255 | 67 | 0 |
| 4 | 112.01 | 5,546 | 3,255 | 67 | 0 |

Synthesis gives 4,328 LUT4, 309 CCU2C and 67 TRELLIS_DPR16X4. From nextpnr, seed 1:

    Info:         logic LUTs:   4328/83640     5%
    Info:         carry LUTs:    618/83640     0%
    Info:           RAM LUTs:    268/10455     2%
    Info:          RAMW LUTs:    134/20910     0%

The locator uses no EBR. The skid buffer (4 x 141 bits) and the pending-record queue (32 x 61 bits) are distributed RAM, because a 144-bit EBR queue would take four blocks against the two budgeted.

## What limits timing

The CRC feedback path is not the limit. Its loop holds only the 32 x 32 matrix that steps the state over one 16-byte word (at most 20 state bits per output bit) and the start constant of a frame's first word. The 128-bit data term is formed in the cycle before, in its own register, and the removal of the zero padding after a frame's end runs over three cycles outside the loop.

The limit is the aligner's decision to advance its two-entry window, which enables about 300 window flops and the skid read, and its first-word state, which checks the frame header held in its output register. Both are about ten LUT levels, and routing is about 70 % of the delay. Seeds 1 and 4 end at the skid read pointer, seeds 2 and 3 in the first-word state:

    Info: 2.38 ns logic, 7.00 ns routing      (seed 1)
    Info: 3.01 ns logic, 6.20 ns routing      (seed 2)

In run 9 the free-space check of a record's first word failed seed 4. It is two carry chains behind an 8-to-1 selection of the port's pointers, and it chose its record through the stall signal, which fans out widely. The final run gives it a copy of that signal in a flop of its own.

## Runs

Each row is three seeds (1, 2, 3) unless noted. A failing row was followed by the change in the next row.

| Run | Change | COMB | Fmax (MHz) |
|---|---|---|---|
| 1 | first version | 5,981 | 88.6, 90.4 (seeds 1 and 2) |
| 2 | record length kept out of the window decision (registered remain flags, FIRST word always 16 bytes) | 5,994 | 94.1, 95.4, 97.4 |
| 3 | commit queue head read a cycle ahead, host count difference taken a cycle early | 6,007 | 110.4, 115.1, 112.9 |
| 4 | START and IDLE words under a record are framing errors | 6,278 | 94.4, 97.2, 103.5 |
| 5 | aligner compares as gates, pos + remain kept in a register, padding removal iterated, one incrementer for the port counters | 6,140 | 120.5, 113.4, 118.3 |
| 6 | one free-space check for the record in S1 instead of one per port | 5,868 | 103.5, 109.2, 109.0 |
| 7 | lock-loss report path, frame length check taken off the window decision | 5,862 | 108.2, 111.4, 111.6 |
| 8 | byte shifter widest step first, lane mask ahead of the output register | 5,568 | 113.4, 113.8, 105.2 |
| 9 | run 8 with a lint fix, seeds 1 to 4 | 5,556 | 104.1, 110.2, 105.1, 102.7 |
| final | stall copied into its own flop for the space check, seeds 1 to 4 | 5,546 | see Result |

In run 1 the critical path ran from the FIRST word's length field through the remaining-byte count into the window enables. In run 2 it moved to the commit walker, from the queue's head pointer through the distributed RAM read into the commit pointers and counters. Run 4 added the framing checks to the window decision and lost 10 MHz, which run 5 recovered.

## Register stages

The figures above come from commit 3664fe7. The locator's RTL has changed
since (credit limit width, Icarus rewrites), and at commit b0a3c31 seeds 1
and 2 give 114.06 and 114.84 MHz with 5,506 TRELLIS_COMB and 3,255
TRELLIS_FF. Seeds 3 and 4 were not rerun. Each seed ends on a different
structure, both at about 8.7 ns:

    Info: 2.38 ns logic, 6.39 ns routing      (seed 1, crc.state to crc.back)
    Info: 2.02 ns logic, 6.69 ns routing      (seed 2, window decision to the slot 1 enable)

We looked for a register stage that keeps the budget and the commit rule:

- The window decision cannot take one. Which bytes the next word takes
  depends on this cycle's take, so a register there costs a cycle per
  record, and at L = 69 the six writes have 6.016 cycles.
- The CRC padding removal lies outside the CRC loop. Commit 47c9b31 split it
  into two registered steps, the single bytes and then the groups of four,
  each a choice of four matrices, and kept the FCS at five cycles after the
  last word. The CRC left the critical path, the unit test passed, and the
  free-space check of S1 took its place (the word's length, the record cost
  and two carry chains into `fits`, 9.16 and 8.78 ns). Commit 9c16a9d
  returned to the old form.
- A stage between the aligner output and S1 would take the record cost off
  the free-space check. It would add a cycle to every path from the aligner
  to the write port and to the report's travel, and could at best reach the
  window decision's figure, so we did not make it.

| | b0a3c31 | 47c9b31, CRC in two steps |
|---|---|---|
| Seed 1 | 114.06 MHz | 109.16 MHz |
| Seed 2 | 114.84 MHz | 113.87 MHz |
| TRELLIS_COMB | 5,506 | 5,895 |
| TRELLIS_FF | 3,255 | 3,285 |

The locator therefore has no new register stage, and its budget and commit
rule are as before. It reads the downstream FIFO at the latency and rate it
had, after the FIFO's read side was registered (commit d6b298c), and its
smoke test models that FIFO rather than using it.

## Cycles per record

A frame record takes exactly `ceil((L + 12) / 16)` aligner cycles, one per buffer word including the word that holds only FCS bytes, and the write port takes the same. A register request takes two cycles. A report entry takes one FIFO read and no aligner or write cycle, because the aligner reads the window while the report waits in its own register. The FIFO read side needs `(L + 8) / 16` entries per record plus one report per 16 entries, at one read per cycle, so it is never the limit at link rate.

| L | Link cycles, (L + 8) / 12.8 | Locator cycles | FIFO reads | Margin |
|---|---|---|---|---|
| 64 | 5.625 | 5 | 4.78 | 11.1 % |
| 65 | 5.703 | 5 | 4.85 | 12.3 % |
| 69 | 6.016 | 6 | 5.11 | 0.3 % |
| 70 | 6.094 | 6 | 5.18 | 1.5 % |
| 71 | 6.172 | 6 | 5.25 | 2.8 % |
| 81 | 6.953 | 6 | 5.91 | 13.7 % |
| 1522 | 119.53 | 96 | 101.6 | 15.0 % |
| 2000 | 156.88 | 126 | 133.3 | 15.0 % |

Over every L from 64 to 2000, the locator's cycles stay at or below the link cycles. The tightest is L = 69 with 0.016 cycles to spare per record, so the aligner must never lose a cycle between back-to-back records. It does not, because it finds the next START and sends the next record's first word in the cycle after the last one. The margin column is the larger of locator cycles and FIFO reads against the link cycles.

In the smoke test, 4,000 back-to-back frames at each of L = 64, 65, 69, 70, 71 and 81, and 60 at 1522 and 2000, were fed at link rate (four entries in five cycles, reports added). The FIFO never held more than two entries at any size. With a two-entry skid buffer the level at L = 69 climbed to 110 entries over the same run, because a cycle spent reading a report left the window one entry short.

## Smoke test

`tb/unit/locator/run.sh` checks every committed record byte for byte against what was sent, with the FCS, zero padding and byte parity, and the counters and credit outputs after each case. The final run passed. Its cases:

- the rate sweep above
- mixed sizes with register requests and idle gaps
- register bus not ready (six requests dropped and counted, all retired in `reg_accounted`)
- a port in reset (20 discards) and a port whose buffer does not drain (4 overflows)
- three bad blocks (uncommitted records discarded, lost words equal to the words the host counted but the port never received)
- a lock-loss report right behind a good report, with no data between them
- a bad type, lengths 40 and 2001, a record cut short by a START and one cut short by IDLE words (five framing errors)

Each check was seen to fail on a copy of the design with a planted fault:

| Fault | Result |
|---|---|
| wrong start constant in `crc32_wide` | 99,114 errors, FCS mismatches from the first frame |
| skid buffer cut back to two entries | FIFO level 110 at L = 69, above the limit of 40 |
| report held until its last data entry is consumed | time-out in the lock-loss case |

## Not checked

- The test is a developer smoke test with its own stream generator, not the specification's testbench, and it does not use the reference model.
- No four-state run, no gate-level run and no hold check were made for this unit.
- Full-device timing was not run. The 104 MHz target assumes the full design takes back a third.
- The LUT count (5,546 TRELLIS_COMB) is 23 % above the estimate. The largest parts are the CRC (about 1,150 LUTs, of which the 128-bit data term is about 660), the 31-byte window shifter (about 600), the FCS placement over 16 lanes (about 380) and the 21 statistics counters and per-port credit arithmetic (about 600 in carry logic).

## Grade 7

At grade 7 the locator missed 104 MHz on every seed at commit ea7c00e. Its
worst path out of context was the CRC's padding removal, from `state`
through the one-byte and the four-byte step-back matrices in a row into
`back`, ten LUTs. At full size on grade 7 (run 46 seed 1) the record
framing is the worst path instead: from the remain flags through the window
decision into the load enables of the window slots, ten LUTs with two
routes of about 2.6 ns.

Two changes, each proven equal to the locator of commit ea7c00e with
`scripts/rtl_equiv.sh ea7c00e HEAD locator`:

- Commit 9eee924: a byte and a group of four that are stepped back in the
  same cycle take the product matrix (40 bits back), so each cycle of the
  padding removal is one matrix behind a 4:1 select.
- Commit 2f2970f: the window conditions (enough, broken, drop) are formed
  for each kind of word on its own, a HUNT word from its START lane, a full
  word from `pos` and a part word up to `stop`, and only then chosen by the
  mode. Drop is an OR of one term per kind, each gated by the mode, the
  freeze and the bad report. Before, the compares took `shift` and `reach`
  after their mux by mode. After synthesis `load_1` is eight LUTs deep
  instead of nine, and `shift_window` seven instead of eight.

Commands, from the repository root, seeds 1 to 3 side by side:

    SPEED=7 flow/ooc.sh locator 104 build/ooc/NAME_s$SEED $SEED rtl/common/hn_pkg.sv \
      rtl/common/reset_local.sv rtl/core/crc32_wide.sv rtl/core/locator.sv

| RTL | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | Worst path |
|---|---|---|---|---|---|
| ea7c00e | 97.69 | 96.66 | 95.28 | 6,184 | CRC `state` to `back`, 10 or 11 cells |
| 9eee924 | 110.05 | 102.71 | 97.54 | 6,316 | window decision into the slot and `stop` enables, 9 or 10 cells |
| 2f2970f | 109.85 | 106.03 | 111.97 | 6,358 | seeds 1 and 2 the header word into the free-space check, 9 and 11 cells; seed 3 the CRC padding removal, 9 cells |

Frequencies are in MHz. The worst paths of commit 2f2970f:

    Info: 3.04 ns logic, 6.07 ns routing      (seed 1, word to w_frame's stage)
    Info: 2.33 ns logic, 6.60 ns routing      (seed 3, crc.state to crc.back)

The window decision no longer ends a worst path out of context, and the
unit meets 104 MHz at grade 7 on all three seeds. `make unit-locator`
passes at commit 2f2970f. The two changes add 174 LUTs (2.8 %), most of
them in the third step-back matrix. A full-size run at grade 7 has not been
made with these changes, so their effect on the framing path there is not
known.

## The CRC's data copy

In run 49 seed 4 (grade 7) the CRC's XOR matrix, which hangs on S1's data
register, was placed along S1's nets from X11 to X70, because those nets
also run to the write path. 5,726 of its 31,527 wires lay in X60 to X80 by
Y50 to Y70, the block where router2's overuse sits. Commit 4cca18e gives
the CRC a kept copy of S1's data, loaded as S1 is, and a simulation check
compares the two every cycle (a copy loaded without the freeze fails
`make unit-locator`). Synthesis merged S1's data into the kept copy, so
that the CRC and the write path still shared it (three flops of the copy
left in `make synth`). Commit 24e3824 keeps S1's register too, and the
whole design now has 58,869 FFs against 58,737.

| RTL | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 4cca18e (copy merged) | 109.65 | 110.99 | 114.43 | 6,333 | 3,355 |
| 24e3824 (copy kept) | 102.75 | 97.93 | 105.55 | 6,343 | 3,487 |

Frequencies are in MHz, grade 7, with the command above. The worst paths
of commit 24e3824 are those of the table above, not the copy: on seed 2
the window decision into `load_1` (10.21 ns), on seed 1 the CRC padding
removal (9.73 ns). Seeds 1 and 2 miss 104 MHz out of context, and clk_core
at full size has 12.8 ns.
