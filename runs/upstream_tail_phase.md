# Upstream partial tail at other link clock phases

The case `upstream_partial_tail` must fail on the packer of commit e94fa12,
which wrote a record's partial last entry into the upstream link FIFO
25.6 ns after the entry before it, and pass on the repaired packer.
It passed on both. The EHXPLLL model started PLL B's outputs at one fixed
phase with no delay, so the link's word clock always had the same phase
against the core clock.

## Cause

We first gave the model an output delay and swept it over 16 ns in steps
of 400 ps on the RTL of e94fa12. Every run passed. A delay moves PLL B's
edges as a whole, so the write pointer of the link FIFO takes the same
number of word clock cycles to cross for every entry. A lone record of a
64-byte frame has its last entry written 64 ns after its first, which is
five core cycles and eight word clock cycles, and that entry is therefore
seen exactly 64 ns after the first. The link takes one entry every 16 ns,
so the last entry is seen exactly in its slot or a slot early, never late.
The margin is zero but never negative.

In hardware a core clock edge that falls close to a word clock edge is
taken by the synchronizer in one cycle or the next, and then the last
entry of such a record can cross a cycle later than the first. We gave the
model a jitter as well, which puts each output edge 0 to J ps late of its
place. With J = 100 ps the old packer fails only where the jitter window of
a word clock edge holds the core clock edge that writes the first and last
entries of a lone record, at 1,550 ps and again every 4 ns (PLL B's output
period). The records break after four entries, as the fault predicts:

```
error at 226548603 ps: upstream block word 4 at the pins: IDLE inside a record, 64 bytes of 76 sent
error at 227632000 ps: host missed tag 21 of port 0 before tag 22
error at 408000000 ps: 234 records followed to their end at the pins, 238 frames sent
error at 408000000 ps: the host counted 4 framing errors
error at 408000000 ps: the host returned 20 words lost on the link
FAIL upstream_partial_tail, 250.2 us, ... host framing errors +4, words returned +20 (11 errors)
```

The band is under 100 ps wide. Steps of 100 ps from 0 and from 50 ps both
had to be run to find it. Whether a record fails in the band depends on the
jitter draws of its two edges, so the band's copies at 5,550, 9,550 and
13,550 ps gave 3, 1 and 0 framing errors.

## The round count

The same runs first failed the case on the repaired RTL at every delay,
with or without jitter:

```
error at 283000000 ps: only 0 records of 48 rounds began behind bytes of the record before
```

Below the hold level the repaired packer starts the record behind a
partial tail in the entry after it, so no record of the rounds of two or
three ports begins behind another's bytes. The sweep below ran with a
round check that also counted a record beginning within two link words of
the end of the one before. The case as committed (commit 965d45e) instead
requires records begun behind another's partial word in the bursts, where
the link FIFO passes the hold level, and only counts them in the rounds.
With that check both delayed groups pass on the release RTL (82 records
begun behind another in the bursts, 0 in the rounds) and fail on e94fa12
with the error lines below (seed 1, each group alone after the power-up lock).

```
e94fa12, 1,550 ps: error at 226548603 ps: upstream block word 4 at the pins: IDLE inside a record, 64 bytes of 76 sent
e94fa12, 5,550 ps: error at 225780572 ps: upstream block word 4 at the pins: IDLE inside a record, 64 bytes of 76 sent
```

## Sweep

Seed 1, one simulation of `upstream_partial_tail` after `power_up_lock`
for each row, four at a time.

| PLL B delay (ps) | Jitter (ps) | e94fa12 RTL | Repaired RTL |
|---|---|---|---|
| 0 to 15,600 in steps of 400 (40 runs) | 0 | all pass | all pass |
| 0 to 3,950 in steps of 50 apart from 1,550 (79 runs) | 100 | all pass | all pass |
| 1,550 | 100 | fails, 4 framing errors, 11 errors | passes |
| 5,550 | 100 | fails, 3 framing errors, 9 errors | passes |
| 9,550 | 100 | fails, 1 framing error, 5 errors | passes |
| 13,550 | 100 | passes | passes |

The e94fa12 runs with no jitter and those at 0 to 3,900 ps in steps of 100
used a testbench whose round check had not yet counted starts in the next
entry; the other rows used the one that did. The round check only reads
the monitor at the pins, and the runs at 0 and 1,550 ps print the same
error lines with either. A run took 130 to 390 s of wall time beside other
jobs, and the rows took about 3.5 hours in all. The runs on the repaired
RTL with the first round check (40 with jitter, 4 without) are not in the
table.

## Result

The short run now runs the case at 1,550 and at 5,550 ps with 100 ps of
jitter. Both groups fail on e94fa12 and pass on the repaired RTL, run
alone with the committed case. The group with no delay was dropped. Its line coverage
of the RTL is the same 1,065 lines as each delayed group's, and it cannot
see the fault. Without the plusargs the model is unchanged, as the
`registers` group prints the same lines as before apart from the wall
time.

Not run: the gate-level groups (no synthesized netlist was built), the
order check, the whole short run and the coverage target. yosys keeps the
PLL's instance as `\u_link_clocks.pll_b` in a flattened netlist of a small
test design, whose last part is the name the plusargs use.

## Commands

```
# builds
make -C tb build BUILD=$PWD/build/tb2 JOBS=4
make -C tb build BUILD=$PWD/build/tb_old2 JOBS=4 RTL_SOURCES="<rtl/ of e94fa12 from git archive, packages first>"

# one row
build/tb_old2/obj/Vtb_top +seed=1 +cases=upstream_partial_tail +pll_b_delay_ps=1550 +pll_b_jitter_ps=100

# the groups through the Makefile
make -C tb short BUILD=$PWD/build/tb JOBS=4 \
  SHORT_GROUPS="upstream_partial_tail@pll_b_delay_ps=1550@pll_b_jitter_ps=100 upstream_partial_tail@pll_b_delay_ps=5550@pll_b_jitter_ps=100"
```
