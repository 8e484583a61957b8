# Design review checks R2 and R16

Two rows of the design review were open because their check was printed or
held at one operating point only. Both checks now fail a run, and both were
seen to fail on a planted fault. The runs were made beside place-and-route
jobs, at most two simulations at a time, all with `nice -n 10`.

## Downstream FIFO bound (R2)

The specification's budgets derive the bound (section Budgets, Downstream
FIFO level): the link receiver writes at most five data entries and one
report in the 72 ns that an entry takes to leave `wr_level` again, so a
locator that takes every entry as it is shown holds the level at six. The
top-level testbench watches `dut.u_down_fifo.wr_level` on every write clock
over the whole of each rate case and size sweep, in the short and the long
run. The first cycle above six is an error with its time, and the case
ends with a second error that gives the highest level. The result line of
each case gives that level.

```
make -C tb short BUILD=$PWD/build/tb SHORT_JOBS=2 JOBS=4 \
  SHORT_GROUPS="rate_64,rate_65,rate_69 size_sweep,credit_overflow rate_1522,rate_2000"
make -C tb long BUILD=$PWD/build/tb LONG_JOBS=2 JOBS=4 \
  LONG_GROUPS="size_sweep/64/85 size_sweep/86/107 size_sweep/108/130"
```

The short groups at commit 94227d1, seed 1, passed in 7 min 44 s:

```
PASS rate_64, 166.2 us, 200 frames per port each way, down rate 0.9993 of line rate, downstream FIFO at most 5
PASS rate_65, 166.9 us, 200 frames per port each way, down rate 0.9994 of line rate, downstream FIFO at most 5
PASS rate_69, 173.3 us, 200 frames per port each way, down rate 0.9996 of line rate, downstream FIFO at most 5
PASS size_sweep, 302.1 us, 48 sizes, 768 frames each way, downstream FIFO at most 5, 1 stamps within 100 ps of a ref edge
PASS rate_1522, 338.9 us, 24 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 5
PASS rate_2000, 434.4 us, 24 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 5
8 passed, 0 failed
```

The long sweep at the same commit gives every size from 64 to 130 bytes
131 us of line time per port each way, three parts two at a time, in
1,649 s of wall time. No frame was lost, and the level never passed five:

| Part | Sizes | Frames each way | Downstream FIFO, highest | Simulated | Wall |
|---|---|---|---|---|---|
| `size_sweep/64/85` | 22 | 30,712 | 5 | 3.179 ms | 781 s |
| `size_sweep/86/107` | 22 | 24,896 | 5 | 3.187 ms | 802 s |
| `size_sweep/108/130` | 23 | 21,808 | 5 | 3.330 ms | 868 s |

```
PASS size_sweep, 2970.9 us, 22 sizes, 30712 frames each way, downstream FIFO at most 5, 2 stamps within 100 ps of a ref edge
PASS size_sweep, 2978.6 us, 22 sizes, 24896 frames each way, downstream FIFO at most 5, 5 stamps within 100 ps of a ref edge
PASS size_sweep, 3121.4 us, 23 sizes, 21808 frames each way, downstream FIFO at most 5, 3 stamps within 100 ps of a ref edge
```

The five long rate cases ran from the same build, each in its own
simulation with the arguments that `make -C tb long` gives it
(`Vtb_top +long +seed=1 +cases=rate_69`), at most two at a time beside the
sweep. Each carries 2 ms of line time per port each way. No frame was lost,
and `tb/merge_results.py` over their logs gave `6 passed, 0 failed`:

| Case | Frames per port each way | Downstream FIFO, highest | Simulated | Wall |
|---|---|---|---|---|
| `rate_64` | 2,977 | 5 | 2.242 ms | 584 s |
| `rate_65` | 2,942 | 5 | 2.242 ms | 569 s |
| `rate_69` | 2,809 | 5 | 2.241 ms | 560 s |
| `rate_1522` | 163 | 5 | 2.265 ms | 658 s |
| `rate_2000` | 124 | 5 | 2.261 ms | 671 s |

```
PASS rate_69, 2033.1 us, 2809 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 5, 2 stamps within 100 ps of a ref edge
PASS rate_2000, 2052.4 us, 124 frames per port each way, down rate 1.0000 of line rate, downstream FIFO at most 5
```

Planted fault. A scratch copy of the testbench forced `dut.down_rd_valid`
low for one core cycle in every sixteen while a case was watched, so the
locator missed that cycle's entry. `rate_64` and `rate_65` still passed at
six entries, and the short sweep passed at six. `rate_69`, whose records
leave the locator the least spare time, failed:

```
  error at 217270891 ps: downstream FIFO holds 7 entries, bound 6
  error at 352684000 ps: downstream FIFO reached 7 entries against a bound of 6
FAIL rate_69, 194.6 us, 200 frames per port each way, down rate 0.9993 of line rate, downstream FIFO at most 7 (2 errors)
```

The bound has one entry of margin over what the runs show. A fault that
costs the locator part of a cycle on every record, as the separate
descriptor write of the review did, gains on the FIFO with every record and
passes the bound after about 30 records of a credit burst.

## Frame buffer at swept clock phases (R16)

The frame buffer test (`tb/unit/rx/tb_frame_buffer.sv`) takes its clock
periods and the read clock's delay as plusargs. `tb/unit/rx/phase_sweep.sh`
builds it with 0, 1 and 2 write stages and runs each at the design's
periods, 8 ns written against 12.8 ns read (a receive buffer) and 12.8 ns
against 8 ns (a transmit buffer), with the read clock delayed by 16 values
0.9 ns apart folded into 12.8 ns. Edges of these two clocks repeat their
alignment every 1.6 ns of delay, so 16 steps of 0.8 ns would have tried
only two alignments, while these try every alignment to 0.1 ns. The
receive pairing also runs with the write clock 100 ppm fast and slow, which
moves the phase through several periods in one run. Each run resets each
side 40 times in mid-traffic. Three checks must hold in every run:

- the unit's own assertion that a word reaching the memory lies beyond the
  commit already sent across,
- the testbench's check that each memory read comes at least one write
  period after the write of its word,
- the data and order of every record read.

```
tb/unit/rx/phase_sweep.sh build/unit/rx_phases
```

At commit 6963d3c all 102 runs passed (`102 passed, 0 failed`, 33 s with
the builds), and at 5cbce32, which changed a comment of the test, they
printed the same lines. The closest read after a write, over each set of runs:

| Write stages | Read stages | Write, read period (ns) | Runs | Closest read after its write (ns) |
|---|---|---|---|---|
| 0 | 1 | 8, 12.8 | 16 | 72.3 to 145.8 |
| 0 | 1 | 12.8, 8 | 16 | 61.5 to 128.8 |
| 0 | 1 | 8 +-100 ppm, 12.8 | 2 | 100.0 |
| 1 | 2 | 8, 12.8 | 16 | 86.5 to 138.7 |
| 1 | 2 | 12.8, 8 | 16 | 46.4 to 139.7 |
| 1 | 2 | 8 +-100 ppm, 12.8 | 2 | 92.0 |
| 2 | 1 | 8, 12.8 | 16 | 71.6 to 128.1 |
| 2 | 1 | 12.8, 8 | 16 | 47.8 to 97.3 |
| 2 | 1 | 8 +-100 ppm, 12.8 | 2 | 125.6 |

`make unit-rx` runs the sweep after its three fixed configurations, which
also passed.

Planted fault. A copy of `frame_buffer.sv` took the commit pointer from
one stage fewer than the data (`write_commit` from `commit_stage[WR_STAGES-2]`,
or straight from `wr_commit` with one stage). With
`FRAME_BUFFER=` naming the copy, all 68 runs with one or two stages failed
on the unit's assertion, and the 34 runs without stages, where the copy is
unchanged, passed (`34 passed, 68 failed`). The first lines:

```
FAIL write stages 1, read stages 2, periods 8.0 and 12.8 ns, read clock 0.0 ns later
[1916000] %Error: frame_buffer.sv:266: Assertion failed in tb_frame_buffer.dut: frame_buffer: write of word 167 outside [168, 1040)
FAIL write stages 2, read stages 1, periods 8.0 and 12.8 ns, read clock 0.0 ns later
[1708000] %Error: frame_buffer.sv:266: Assertion failed in tb_frame_buffer.dut: frame_buffer: write of word 142 outside [143, 1041)
```

The read-after-write check did not fail on this fault. An early commit
still crosses two read-clock flops before the reader can use it, so the
read comes long after the late word lands, and only the assertion on the
write side sees the order.

Faults of the testbench that the sweep found, each fixed before the run
above:

- The reader dropped a word when `rd_ready` fell during its read, but reset
  its pointers only when `rd_ready` was still low after the read. At some
  phases the reset handshake held `rd_ready` low for a few read cycles, all
  inside one read, and the reader kept its pointers and read stale words as a record
  (`ERROR 447400000: record 1248 word 9 reads 021247b4...049c`, write
  stages 1, 8 and 12.8 ns, read clock 8.1 ns later). The reader now resets
  its pointers whenever `rd_ready` is low at any edge of a read.
- The check that `wr_ready` and `rd_ready` are low in reset sampled 0.1 ns
  after a falling edge, and at some delays a reset rose in that same time
  step (`ERROR: wr_ready in reset`). The check now leaves a reset that rose
  in its own time step to the next edge.
- A reference from the testbench to the design's `write_en`, with no write
  stages, changed the order in which Verilator evaluated it. Words landed a
  cycle late, the first record of each run read as empty words, and the
  unit's assertion failed on a write behind the commit. The testbench now
  follows both memory ports from its own signals.

## Not run

- The long rate cases ran outside `make -C tb long`, from the same binary
  and with its arguments, so no `long_wall.log` covers them.
- The top level ran on seed 1 only.
- No frame buffer of the design has no read stage, so read stages of 0
  were run only in the three fixed configurations of `make unit-rx`, at
  the test's older clocks of 8 and 12.782 ns.
