# Full-length testbench run

The long run drives all eight ports at line rate in both directions, with
the host queue held full, and checks every frame against the model. Each
rate case and each part of the size sweep, of `mixed_traffic` and of
`mdio_reads` runs in its own simulation, four at a time:

```
make -C tb long JOBS=4
```

A case fails on a lost or damaged frame, on a port below 0.99 of line
rate either way, or on a counter that disagrees with the model. The run
below is that of commit aa47440 with seed 1, started beside
place-and-route runs. The eight rate and sweep simulations passed, and not
one frame was lost at any size. The target now also runs the long forms of
`mixed_traffic` (3,000 frames per port), `mdio_reads` (1,000 reads) and
`bad_blocks_credit` (3,000 upstream bad blocks). The last passed:

```
PASS bad_blocks_credit, 7091.0 us, 3000 upstream bad blocks, 3782 up frames lost in them, RX_OVERFLOW 0, 16021 frames each way after, 1 stamps within 100 ps of a ref edge
simulated 7.299 ms in 4377.9 s of wall time, 1.7 us per second
```

The other two were stopped after 95 and 89 minutes, because either takes
hours in one simulation. They now run in parts, and every part passed at
commit ca67e84 (see Mixed traffic and MDIO reads). The first full-length
run, at commit d222331, gave the same frame counts, the same marks within
one word and up rates within 0.003, in 1,121 s of wall time.

## Release 2.0.2, commit aee8781

`make -C tb long LONG_JOBS=5 JOBS=4` on a fresh clone of commit aee8781,
whose RTL is the release's, seed 1, beside eight place-and-route runs,
the coverage run and the gate-level run (load average 12 to 20 on 15
cores): all 27 simulations passed, and the merged summary is `12 passed,
0 failed`. Wall time 5,708 s for the simulations, 1 h 36 min 57 s with
the build; `bad_blocks_credit` took 2,095 s. Every result line is the same
as on commit bd164d4 below.

## Release 2.0.1, commit bd164d4

`make -C tb long LONG_JOBS=6` on a fresh clone of commit bd164d4, whose
RTL is the release's (that of commit 5e70526), seed 1, beside three
place-and-route runs and the coverage run (load average 10 to 15 on 15
cores): all 27 simulations passed, and the merged summary is `12 passed,
0 failed`. Wall time 5,379 s for the simulations, 1 h 30 min 50 s with
the build; `bad_blocks_credit`, the longest, took 2,270 s.
Every result line is the same as on commit e08479a below, frame counts,
rates, marks and FIFO levels alike:

```
PASS size_sweep, 2970.9 us, 22 sizes, 30712 frames each way, downstream FIFO at most 6, 2 stamps within 100 ps of a ref edge
PASS size_sweep, 2978.8 us, 22 sizes, 24896 frames each way, downstream FIFO at most 6, 5 stamps within 100 ps of a ref edge
PASS size_sweep, 3121.9 us, 23 sizes, 21808 frames each way, downstream FIFO at most 6, 3 stamps within 100 ps of a ref edge
PASS rate_64, 2033.9 us, 2977 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 6, 3 stamps within 100 ps of a ref edge
PASS rate_65, 2033.7 us, 2942 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 6, 3 stamps within 100 ps of a ref edge
PASS rate_69, 2033.1 us, 2809 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 6, 2 stamps within 100 ps of a ref edge
PASS rate_1522, 2055.9 us, 163 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 6
PASS rate_2000, 2052.6 us, 124 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 6
PASS mixed_traffic, 2519.3 us, frames 1 to 500 of 3000 per port, 3100 frames up, 4000 down
  (five more parts, frames 501 to 3000, each PASS: 3138, 3119, 3135, 3095 and 3159 frames up)
PASS mdio_reads, 2886.9 us, reads 1 to 100 of 1000
  (nine more parts, reads 101 to 1000, each PASS)
PASS bad_blocks_credit, 7019.3 us, 3000 upstream bad blocks, 3720 up frames lost in them, RX_OVERFLOW 0, 16337 frames each way after, 1 stamps within 100 ps of a ref edge
PASS bad_blocks_down, 5414.1 us, 3000 downstream bad blocks, 3547 frames lost in them (LINK_DISCARDS +3544, LINK_FRAMING +3), LINK_LOST_WORDS +173000, then 100 and 1000 frames per port at 1.0000 and 0.9999 of line rate
PASS reset_time_of_day, 323.1 us, SFD events in cycles 2, 5, 6, 7, 8, 9 stamped zero, 150 frames up and 184 down, 0 lost, 0 stamped zero in the 40 ns before the reset, pin-to-stamp 0 to 8 ns, 16 first transfers checked
long run wall time 5379 s
12 passed, 0 failed
```

## Release 2.0.1, commit e08479a

`make -C tb long LONG_JOBS=4` on a fresh clone of commit e08479a, seed 1,
beside eight place-and-route runs, the coverage run and CI (load average
up to 58 on 15 cores): all 27 simulations passed, and the merged summary
is `12 passed, 0 failed`. Wall time 11,040 s. Commit e08479a holds the
repairs of 2.0.1 with the packer's per-quarter copies of `fill`, which the
release takes out again (commit 7b00664); the copies' simulation check,
that each equals `fill`, held in every cycle, and with them equal the
packer computes what the release's computes. `scripts/rtl_equiv.sh`
leaves the rotation unproven, because the copies have no counterpart. The run on the release RTL is the one above.

```
PASS size_sweep, 2970.9 us, 22 sizes, 30712 frames each way, downstream FIFO at most 6, 2 stamps within 100 ps of a ref edge
PASS rate_64, 2033.9 us, 2977 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 6, 3 stamps within 100 ps of a ref edge
PASS rate_2000, 2052.6 us, 124 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 6
PASS mixed_traffic, 2519.3 us, frames 1 to 500 of 3000 per port, 3100 frames up, 4000 down
  (five more parts, frames 501 to 3000, each PASS: 3138, 3119, 3135, 3095 and 3159 frames up)
PASS mdio_reads, 2886.9 us, reads 1 to 100 of 1000
  (nine more parts, reads 101 to 1000, each PASS)
PASS bad_blocks_credit, 7019.3 us, 3000 upstream bad blocks, 3720 up frames lost in them, RX_OVERFLOW 0, 16337 frames each way after, 1 stamps within 100 ps of a ref edge
PASS bad_blocks_down, 5414.1 us, 3000 downstream bad blocks, 3547 frames lost in them (LINK_DISCARDS +3544, LINK_FRAMING +3), LINK_LOST_WORDS +173000, then 100 and 1000 frames per port at 1.0000 and 0.9999 of line rate
PASS reset_time_of_day, 323.1 us, SFD events in cycles 2, 5, 6, 7, 8, 9 stamped zero, 150 frames up and 184 down, 0 lost, 0 stamped zero in the 40 ns before the reset, pin-to-stamp 0 to 8 ns, 16 first transfers checked
```

The other parts of the size sweep and the other rates print the lines of
2.0.0 below. `bad_blocks_credit` loses 3,720 up frames in its bad blocks
against 3,721 on 2.0.0, where the repaired packer's partial tails move
the records' timing upstream; the difference was not traced further.

## Release 2.0.0, commit 8ab6024

`make -C tb long LONG_JOBS=6` on a fresh clone of commit 8ab6024, the
release commit's RTL, with seed 1, beside place-and-route runs and a CI
run: all 27 simulations passed, and the merged summary is `12 passed, 0
failed`. Wall time 5,583 s for the simulations, 5,702 s with the build.

```
PASS size_sweep, 2970.9 us, 22 sizes, 30712 frames each way, downstream FIFO at most 6, 2 stamps within 100 ps of a ref edge
PASS size_sweep, 2978.8 us, 22 sizes, 24896 frames each way, downstream FIFO at most 6, 5 stamps within 100 ps of a ref edge
PASS size_sweep, 3121.9 us, 23 sizes, 21808 frames each way, downstream FIFO at most 6, 3 stamps within 100 ps of a ref edge
PASS rate_64, 2033.9 us, 2977 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 6, 3 stamps within 100 ps of a ref edge
PASS rate_65, 2033.7 us, 2942 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 6, 3 stamps within 100 ps of a ref edge
PASS rate_69, 2033.1 us, 2809 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 6, 2 stamps within 100 ps of a ref edge
PASS rate_1522, 2055.9 us, 163 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 6
PASS rate_2000, 2052.6 us, 124 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 6
PASS mixed_traffic, 2519.3 us, frames 1 to 500 of 3000 per port, 3100 frames up, 4000 down
  (five more parts, frames 501 to 3000, each PASS)
PASS mdio_reads, 2886.9 us, reads 1 to 100 of 1000
  (nine more parts, reads 101 to 1000, each PASS)
PASS bad_blocks_credit, 7019.3 us, 3000 upstream bad blocks, 3721 up frames lost in them, RX_OVERFLOW 0, 16337 frames each way after, 1 stamps within 100 ps of a ref edge
PASS bad_blocks_down, 5414.1 us, 3000 downstream bad blocks, 3547 frames lost in them (LINK_DISCARDS +3544, LINK_FRAMING +3), LINK_LOST_WORDS +173000, then 100 and 1000 frames per port at 1.0000 and 0.9999 of line rate
PASS reset_time_of_day, 323.1 us, SFD events in cycles 2, 5, 6, 7, 8, 9 stamped zero, 150 frames up and 184 down, 0 lost, 0 stamped zero in the 40 ns before the reset, pin-to-stamp 0 to 8 ns, 16 first transfers checked
```

The downstream FIFO reaches 6 entries where release 1.0's RTL reached 5,
most likely through the down FIFO's extra read pointer stage
(`READ_STAGE`, change log 2.0.0), whose level sees the reader a write
cycle later; this was not traced.

## Release 1.0 RTL, commit 211d55f

`make -C tb long LONG_JOBS=6` on a fresh clone of commit 211d55f, whose
RTL is that of commit 459ce0f, with seed 1, beside place-and-route runs
(load average 16 to 25 on 15 cores): all 27 simulations passed, and the
merged summary is `12 passed, 0 failed` (each case name once, the power-up
lock among them). Wall time 4,960 s (1 h 23 min with the build).

```
PASS size_sweep, 2970.9 us, 22 sizes, 30712 frames each way, downstream FIFO at most 5, 2 stamps within 100 ps of a ref edge
PASS size_sweep, 2978.6 us, 22 sizes, 24896 frames each way, downstream FIFO at most 5, 5 stamps within 100 ps of a ref edge
PASS size_sweep, 3121.4 us, 23 sizes, 21808 frames each way, downstream FIFO at most 5, 3 stamps within 100 ps of a ref edge
PASS rate_64, 2033.9 us, 2977 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 5, 3 stamps within 100 ps of a ref edge
PASS rate_65, 2033.9 us, 2942 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 5, 3 stamps within 100 ps of a ref edge
PASS rate_69, 2033.1 us, 2809 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 5, 2 stamps within 100 ps of a ref edge
PASS rate_1522, 2057.0 us, 163 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 5
PASS rate_2000, 2052.4 us, 124 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 5
PASS mixed_traffic, 2596.4 us, frames 1 to 500 of 3000 per port, 3091 frames up, 4000 down
  (five more parts, frames 501 to 3000, each PASS)
PASS mdio_reads, 2949.6 us, reads 1 to 100 of 1000, 2 stamps within 100 ps of a ref edge
  (nine more parts, reads 101 to 1000, each PASS)
PASS bad_blocks_credit, 7143.2 us, 3000 upstream bad blocks, 3751 up frames lost in them, RX_OVERFLOW 0, 16091 frames each way after
PASS bad_blocks_down, 5414.1 us, 3000 downstream bad blocks, 3522 frames lost in them (LINK_DISCARDS +3520, LINK_FRAMING +2), LINK_LOST_WORDS +172668, then 100 and 1000 frames per port at 1.0000 and 0.9999 of line rate
PASS reset_time_of_day, 300.3 us, SFD events in cycles 2, 5, 6, 7, 8, 9 stamped zero, 166 frames up and 185 down, 0 lost, 0 stamped zero in the 40 ns before the reset, pin-to-stamp 0 to 8 ns, 16 first transfers checked
```

The simulations ran at 2.4 to 4.3 us of simulated time a second; the
longest was `bad_blocks_credit` (7.351 ms in 2,223 s). The release's RTL
differs from this commit's only in the packer (commit 6a3f330), proven
equal to this packer by `scripts/rtl_equiv.sh`, and the long run was not
repeated on it.

## Length

A frame of L bytes takes (L + 20) x 8 ns on the wire, preamble and minimum
gap included. The stores on the path and the time that line-rate traffic
takes to pass their size through them are:

| Store | Size | Once through at line rate |
|---|---|---|
| Receive buffer, per port | 1,024 words of 16 bytes | 131 us at 1 Gb/s |
| Transmit buffer and the host's port credit, per port | 1,024 words | 131 us at 1 Gb/s |
| Buffer pointers | 2,048 words (11 bits) | 262 us |
| Link FIFOs, each way | 512 entries of 16 bytes | about 8.5 us at 7.6 to 8 Gb/s |
| Host's upstream grant | 4,096 words | about 68 us |
| Stream count (upstream credit) | 2^16 words | 1.05 to 1.1 ms |
| Port count (downstream credit), per port | 2^16 words | 8.4 to 8.8 ms |

We set a rate case to 2 ms of line time per port, which passes every
buffer and FIFO through 15 to 230 times and wraps the 16-bit stream count
about twice. The frames per port each way are the 2 ms rounded up to whole
frames: 2,977 at 64 bytes (672 ns each), 2,942 at 65, 2,809 at 69, 163 at
1,522 and 124 at 2,000. As a check, 2,977 frames of 5 words each are
14,885 words, 14.5 times through a 1,024-word buffer, and eight ports make
119,080 words upstream, 1.8 times the stream count.

The sweep gives each size from 64 to 130 bytes 131 us of line time, one
pass through each buffer, so 195 frames per port at 64 bytes and 110 at
130. Over its 67 sizes the sweep passes every buffer through 67 times and
the stream count about 8 times. A full 2 ms at every size would have
taken 134 ms of simulated time, about 9 hours at 4 us per second.

## Results

Every case prints, per port and direction, the frames sent and received,
the frames lost and the rate against line rate, and the high-water marks
over the case. The marks are read from the testbench:

| Mark | Signal | Clock |
|---|---|---|
| Receive buffer | `dut.port[p].u_rx_buffer.wr_commit - wr_released`, 11 bits | `rgmii_rxc[p]` |
| Transmit buffer | `dut.port[p].u_tx_buffer.wr_commit - wr_released`, 11 bits | `clk_core` |
| Downstream link FIFO | `dut.u_down_fifo.wr_level` | `clk_link_rx_word` |
| Upstream link FIFO | `dut.u_up_fifo.wr_level` | `clk_core` |
| Host credit low | the host model's free words for the port | sampled every 100 ns |

The buffer marks count committed words as the writer sees them, so a
frame still being written is left out. Since commit 94227d1 a rate case or
a part of the sweep also fails when the downstream FIFO holds more than six
entries, the bound of the specification (section Budgets), and its result
line gives the highest level of the case. The down rate is taken from the
SFD times at the PHYs, and the up rate from the arrivals at the host,
sampled every 100 ns, over the frames after the first.

Rate cases, the worst port of eight (down rate the lowest, buffer marks
the highest, host credit the lowest):

| Case | Frames per port each way | Lost | Up rate | Down rate | Receive buffer, words | Transmit buffer, words | Host credit low | Down FIFO | Up FIFO | Simulated | Wall |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `rate_64` | 2,977 | 0 | 0.9999 to 1.0004 | 1.0000 | 5 | 1,015 | 0 | 5 | 9 | 2.24 ms | 939 s |
| `rate_65` | 2,942 | 0 | 0.9999 to 1.0004 | 1.0000 | 5 | 1,016 | 0 | 5 | 10 | 2.24 ms | 1,200 s |
| `rate_69` | 2,809 | 0 | 0.9998 to 1.0003 | 1.0000 | 7 | 1,014 | 0 | 5 | 6 | 2.24 ms | 1,063 s |
| `rate_1522` | 163 | 0 | 0.9993 to 1.0047 | 1.0000 | 96 | 221 | 770 | 5 | 156 | 2.26 ms | 1,114 s |
| `rate_2000` | 124 | 0 | 0.9970 to 1.0063 | 1.0000 | 126 | 222 | 764 | 5 | 203 | 2.26 ms | 1,095 s |

The sweep, over all 67 sizes:

| Figure | Range | At |
|---|---|---|
| Frames per port each way | 110 to 195 | 130, 64 bytes |
| Lost | 0 | |
| Up rate | 0.9924 to 1.0082 | 119, 100 bytes |
| Down rate, lowest | 0.9988 | 89 bytes |
| Receive buffer, highest | 12 words | 117 and 118 bytes |
| Transmit buffer, highest | 156 words | 69 bytes |
| Host credit, lowest | 842 words | 69 bytes |
| Downstream link FIFO, highest | 5 | every size |
| Upstream link FIFO, highest | 17 | 130 bytes |

The three parts of the sweep simulated 3.18, 3.19 and 3.33 ms in 1,459,
1,505 and 1,617 s. The first ports of the report of `rate_2000`:

```
  rate_2000: 2000 bytes, 124 frames per port each way, link FIFO high-water down 5, up 203 of 512
  rate_2000 port 0: up 124 of 124 lost 0 rate 0.9971, down 124 of 124 lost 0 rate 1.0000, rx buffer 126, tx buffer 222 of 1024 words, host credit low 764
  rate_2000 port 1: up 124 of 124 lost 0 rate 0.9971, down 124 of 124 lost 0 rate 1.0000, rx buffer 126, tx buffer 222 of 1024 words, host credit low 766
  rate_2000 port 2: up 124 of 124 lost 0 rate 0.9971, down 124 of 124 lost 0 rate 1.0000, rx buffer 126, tx buffer 220 of 1024 words, host credit low 769
PASS rate_2000, 2051.1 us, 124 frames per port each way, down rate 1.0000 of line rate
```

## Mixed traffic and MDIO reads

An MDIO frame is 64 MDC periods of 32 core cycles, 26.2 us, so 1,000
reads hold the bus for at least 26 ms, and 3,000 frames of the full mix
take about 15 ms of line time per port. At about 2 us of simulated time a
second, either case took hours in one simulation. We split both the way
the sweep is split. A group `name/A/B` of `LONG_GROUPS` gives the case
`+part_from=A +part_to=B`, and the target runs `mixed_traffic` in six parts
of 500 frames per port each way and `mdio_reads` in ten parts of 100
reads. Every part trains the link on its own, keeps traffic on all eight
ports in both directions, drains, and checks every frame and every port
counter against the model, as the whole case did.

- MDIO read n goes to PHY register (97 n) mod 256, with the PHY address
  in the low three bits and the register number above them. Any 256 reads
  in a row visit all 32 registers of PHYs 0 to 7 once, so the 1,000 reads
  cover each register three or four times however they are split. The
  case used to draw its addresses at random, and the draws depended on the
  traffic drawn beside them, so no split could have repeated them. The
  short run's 40 reads are the first 40 of the order, five registers of
  each PHY. Four reads are kept in flight as before. Each part writes PHY 3 register 17
  first, and checks that the PHY models served exactly its reads and that
  `REG_DROPS` stays at zero.
- Each part of `mixed_traffic` sends the full mix of the case (plain
  frames, PTP event forms, flagged general messages, bad FCS, runts and
  oversize frames). A part reseeds from the seed and its first frame
  number, because parts run with one seed would otherwise send the same
  frames. The six parts together send 3,000 frames per port each way, drawn
  from other random streams than the unsplit case used.

The run of commit ca67e84 with seed 1 ran four parts at a time beside
other simulations (load average 28 to 40 on 15 cores):

```
make -C tb long JOBS=4 LONG_GROUPS="mixed_traffic/1/500 ... mixed_traffic/2501/3000 mdio_reads/1/100 ... mdio_reads/901/1000"
```

Every part passed. The whole run took 5,845 s of wall time.

| Part | Frames up at the host | Frames down at the PHYs | Simulated | Wall |
|---|---|---|---|---|
| `mixed_traffic/1/500` | 3,101 | 4,000 | 2.770 ms | 1,156 s |
| `mixed_traffic/501/1000` | 3,120 | 4,000 | 2.668 ms | 1,093 s |
| `mixed_traffic/1001/1500` | 3,099 | 4,000 | 2.808 ms | 1,132 s |
| `mixed_traffic/1501/2000` | 3,149 | 4,000 | 2.700 ms | 1,108 s |
| `mixed_traffic/2001/2500` | 3,144 | 4,000 | 2.759 ms | 1,219 s |
| `mixed_traffic/2501/3000` | 3,113 | 4,000 | 2.737 ms | 1,195 s |

The PHYs sent 24,000 frames up, and the 18,726 that reached the host are
the good ones. The bad FCS, runt and oversize frames were dropped at the
ports and counted there as the model expects.

| Part | Case | Simulated | Wall |
|---|---|---|---|
| `mdio_reads/1/100` | 2,909.7 us | 3.118 ms | 1,627 s |
| `mdio_reads/101/200` | 2,902.5 us | 3.111 ms | 1,604 s |
| `mdio_reads/201/300` | 2,891.5 us | 3.100 ms | 1,615 s |
| `mdio_reads/301/400` | 2,935.8 us | 3.144 ms | 1,662 s |
| `mdio_reads/401/500` | 2,901.8 us | 3.110 ms | 1,492 s |
| `mdio_reads/501/600` | 3,000.6 us | 3.209 ms | 1,542 s |
| `mdio_reads/601/700` | 2,971.9 us | 3.180 ms | 1,397 s |
| `mdio_reads/701/800` | 2,880.8 us | 3.089 ms | 1,353 s |
| `mdio_reads/801/900` | 2,910.7 us | 3.119 ms | 1,475 s |
| `mdio_reads/901/1000` | 2,934.0 us | 3.142 ms | 1,543 s |

Each MDIO part took 2,881 to 3,001 us, drain and counter checks included,
against 2,621 us of bus time for its 100 frames. Lines from the logs, and
the target's summary, which merges the parts of a case by its name:

```
PASS mixed_traffic, 2562.3 us, frames 1 to 500 of 3000 per port, 3101 frames up, 4000 down
simulated 2.770 ms in 1155.6 s of wall time, 2.4 us per second
PASS mdio_reads, 2934.0 us, reads 901 to 1000 of 1000, 2 stamps within 100 ps of a ref edge
simulated 3.142 ms in 1543.3 s of wall time, 2.0 us per second
3 passed, 0 failed
```

Both new checks were seen to fail once by hand with the short form. A
part whose range lies outside the case fails before it starts, and a copy
of the testbench whose PHY model did not count the reads of PHY 5 failed
on the served count:

```
  error at 208152000 ps: part 0 to 50 is not within 1 to 40
FAIL mdio_reads, 20.0 us (1 errors)
  error at 1503752000 ps: 40 reads done and 35 served by the PHYs for reads 1 to 40
FAIL mdio_reads, 1343.0 us, reads 1 to 40 of 40 (1 errors)
```

## Earlier runs

The first run, at commit 4bd8095, printed the per-port line of the report
as one long number followed by the values in their default widths,
because its format was a concatenation of two strings. Commit d222331
builds that line from one format and a `$sformatf` part. Its run matched
the first one's frame counts and marks exactly and took 1,121 s; the
first took 1,549 s, partly while the coverage runs shared the machine.

## Reading the marks

The transmit buffers fill at the small sizes. A 64-byte frame takes a
5-word record, 80 bytes of link time against 84 bytes of line time, so the
host can send faster than a port drains. The buffers rose to 1,014 and
1,015 of 1,024 words and the host's credit fell to zero, so from then on
the credit alone paced the host, at 1.0000 of line rate on every port. At
1,522 and 2,000 bytes the link gains little on the ports, and the buffers
held at most 221 words.

The receive buffers never held more than one committed frame (5 words at
64 bytes, 96 at 1,522, 126 at 2,000, which are the record sizes), and the
downstream link FIFO never more than 5 entries, because their readers run
on the 10 Gb/s core path. The upstream link FIFO takes the packer's bursts
at the core rate and drains at the link rate, and held at most 203 of 512
entries, at 2,000 bytes. None of these stores came near full, so the long
run shows them cycling at full rate, not filling. Overflow of the receive
buffer is the subject of `credit_overflow` in the short run.

The up rate is measured at the host, after the packer has interleaved the
eight ports, so a port's first and last arrival each move by up to one
round of the other ports. Over 2 ms at 2,000 bytes one round is about 0.7%
of the case, which accounts for the spread of 0.9950 to 1.0042. The PHYs
send back to back with a 12-byte gap, and every frame arrived, so the
adapter took the full offered rate.

The rate check was seen to fail once by hand. With `+sweep_us=1` a size
gets two frames per port, too few to measure a rate, and the case failed:

```
  error at 211452000 ps: port 4 down rate 0.8750 of line rate at 64 bytes
FAIL size_sweep, 54.0 us, 1 sizes, 16 frames each way (7 errors)
```

## Not checked

- The run is one seed. The port counts of the downstream credit wrap
  only after 8.4 ms at line rate, so no case wraps them.
- The sweep gives each size one pass through the buffers, not many.
- The receive buffer mark leaves out the frame being written, so a
  receive buffer holding one frame and most of the next would show one.
- The parts of `mixed_traffic` send other random frames than one
  simulation of 3,000 frames would, and no part runs on from the state
  that the previous part left.
- The long form of `cable_pull` exists but is not in `make -C tb long`.

## Main line, commit 3c44c31

`make -C tb long LONG_JOBS=3` on a fresh clone of commit 3c44c31 (the
main line with the time-of-day rollover, the settings relay, the
locator's CRC copy, the transmit buffers' ready copy and the packer's pick
cost read through the held pick), seed 1, beside place-and-route runs:
all 27 simulations passed, and the merged summary is `12 passed, 0
failed`. Wall time 8,846 s with three simulations at a time.

```
PASS rate_64, 2033.9 us, 2977 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 5
PASS rate_1522, 2055.9 us, 163 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 5
PASS rate_2000, 2052.6 us, 124 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 5
PASS size_sweep, 2970.9 us, 22 sizes, 30712 frames each way, downstream FIFO at most 5
PASS bad_blocks_credit, 7019.3 us, 3000 upstream bad blocks, 3716 up frames lost in them, RX_OVERFLOW 0, 16337 frames each way after
PASS bad_blocks_down, 5414.1 us, 3000 downstream bad blocks, 3547 frames lost in them (LINK_DISCARDS +3544, LINK_FRAMING +3), LINK_LOST_WORDS +173000, then 100 and 1000 frames per port at 1.0000 and 0.9999 of line rate
PASS reset_time_of_day, 322.6 us, SFD events in cycles 2, 5, 6, 7, 8, 9 stamped zero, 150 frames up and 184 down, 0 lost, 0 stamped zero in the 40 ns before the reset, pin-to-stamp 0 to 8 ns, 16 first transfers checked
```

The other parts (rate 65 and 69, the two other sweep parts, the six parts
of `mixed_traffic` and the ten of `mdio_reads`) passed as well. The later
commits of the main line (the source merge in groups, the read stage's
`handing` flop, the transmit MAC's release count) were not in this run.

## Main line, commit fd4b2d2

`make -C tb long LONG_JOBS=5` on a fresh clone of commit fd4b2d2 (the
source merge in groups, the read stage's `handing` flop and the transmit
MAC's release count on top of commit 3c44c31), seed 1, beside
place-and-route runs: all 27 simulations passed, and the merged summary
is `12 passed, 0 failed`. Wall time 7,160 s. The egress rewrite's
registered patch positions (commit 31aa425) came later and were not in
this run.

## Main line, commit f7a4b69

`make -C tb long LONG_JOBS=5` on a fresh clone of commit f7a4b69 (the
path fixes of runs 77 to 82: the rewrite's patch positions held without
`take` and from the count of the stage before the scan, the ingress
stamp's registered seconds zero test, the packer's lane copies of the word
valid, the register bus's write data copy, the MDIO start register, the
transmit MAC's registered pop and the receive MAC's registered frame
decodes), seed 1, beside place-and-route runs: all 27 simulations passed,
and the merged summary is `12 passed, 0 failed`. Wall time 5,078 s.

```
PASS rate_64, 2033.9 us, 2977 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 5, 3 stamps within 100 ps of a ref edge
PASS rate_1522, 2055.9 us, 163 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 5
PASS size_sweep, 2970.9 us, 22 sizes, 30712 frames each way, downstream FIFO at most 5, 2 stamps within 100 ps of a ref edge
PASS bad_blocks_credit, 7019.3 us, 3000 upstream bad blocks, 3721 up frames lost in them, RX_OVERFLOW 0, 16337 frames each way after, 1 stamps within 100 ps of a ref edge
PASS bad_blocks_down, 5414.1 us, 3000 downstream bad blocks, 3547 frames lost in them (LINK_DISCARDS +3544, LINK_FRAMING +3), LINK_LOST_WORDS +173000, then 100 and 1000 frames per port at 1.0000 and 0.9999 of line rate
PASS reset_time_of_day, 323.1 us, SFD events in cycles 2, 5, 6, 7, 8, 9 stamped zero, 150 frames up and 184 down, 0 lost, 0 stamped zero in the 40 ns before the reset, pin-to-stamp 0 to 8 ns, 16 first transfers checked
```

The zero test of the folded checksum (commit 7c181ab) came later and was
not in this run; the receive taps of commit 9e80c07 are not simulated.
