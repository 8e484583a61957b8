# First transfers after a release

Until commit a56d049 the reset cases checked the first transfer after each
release against the first cycle its unit allows, but placed only some of
them there. The SFD event of the ingress stamp had no probe, and no
statistics read was open across a port reset by register.

## Placement

Testbench of commit ee7a4bb, RTL unchanged.

- Reference reset. Every PHY holds its preamble across the reset, and the
  SFD is cued from the port's reference reset synchronizer, so that
  `sfd_toggle` changes in the ingress stamp's cycle 1 and the stamp takes
  the event in cycle 3. On a port whose toggle was high the reset of
  `stamp_toggle` reopens the round trip, and the SFD goes out on the first
  RXC edge after the stale answer, which the stamp takes in cycle 8. From
  commit c943164 it goes out one RXC edge earlier, the first whose next
  edge samples that answer, and the stamp takes it in cycle 7. A frame
  placed this way must arrive with a time stamp.
- Port reset by register. A read of port 6 `RX_FRAMES` is sent while the
  port is in reset. It times out after 4096 core cycles with the error flag
  and leaves its request open, and the receive side takes the request in
  cycle 3 after the release. `REG_TIMEOUTS` must rise by exactly one.
- A probe on each ingress stamp records the first SFD event after every
  release. A level that the receive side held through the release is not
  counted as an event.

## A stamp before zero

With the SFD in cycle 3, every port whose toggle was low received its
frame with a time 32 ns before zero (seed 1):

```
error at 440912000 ps: port 1 tag 12: ingress time 4294967295.999999968, time of day at the SFD 0.000000000, cal 0
  first transfer: sfd event port 1, ready at 259044 ns, due in cycle 3, taken in cycle 3
```

After a reference reset the time-of-day counter starts from zero two
`clk_ref` cycles before the ingress stamp's cycle 0, because its reset
passes four flops and the stamp's six. The counter's three output
registers and the two tree registers bring that zero to the stamp's leaf
in cycle 3, and the stamp subtracts its fixed latency of 32 ns from it.
The specification gives the counter's time at the pin, which is zero, or
no stamp inside the 16-cycle window. Cycles 4 and 5 would give 24 and 16
ns before zero by the same count, which no run has shown yet. The stamp's
settle of three cycles is shorter than the restart of the time of day it
reads. In a scratch copy of the RTL with a settle of six cycles (testbench
of commit c943164, seed 1) no stamp came before zero and the pin-to-stamp
delay stayed at 8 ns, while the frames placed for cycle 3 arrived without
a time, as the specification allows in that window:

```
error at 440912000 ps: port 1 tag 12, whose SFD was placed for the ingress stamp, arrived without a time stamp
FAIL reset_reference, 568.1 us, ..., 8 without a time stamp, pin-to-stamp 8 to 8 ns, 35 first transfers checked (13 errors)
```

The stamp's first cycle would then be 6, and the placement would have to
follow. The RTL is not changed here, so `reset_reference` is listed as a
known miss.

The fix kept the stamp's first cycle at 3. Commit 9fba320 gives a result
below zero the time zero, the counter's time at the pin, until the stamp's
first result at or after zero since its reset. With it `reset_reference`
passes and is no longer a known miss (seed 1, commit 1f0b752):

```
PASS reset_reference, 548.1 us, relocked 180.5 us after the release, 30 frames lost, 6 cut on the wire, 0 bad FCS at the host, 0 without a time stamp, pin-to-stamp 0 to 8 ns, 35 first transfers checked
```

## Checks seen to fail

A copy of the testbench with two faults, seed 1. The copy was taken
before the preamble and cut-record fixes of commits 9e6f357 and ee7a4bb,
which neither case met on seed 1.

| Fault | Case | Line printed |
|---|---|---|
| receive statistics probe expects the read 4 cycles after due, not 3 | `reset_port_register` | `rx statistics of port 6 ready at 330402 ns: first transfer in cycle 3, due in cycle 4` |
| SFD cue one `clk_ref` cycle early | `reset_reference` | `sfd event of port 0 ready at 259044 ns: transfer due in cycle 2, arranged for cycle 3` |
| same | `reset_reference` | `port 1 tag 12, whose SFD was placed for the ingress stamp, arrived without a time stamp` |

A second copy (commit c943164 with the read of the port in reset left
out) failed the statistics and time-out checks of `reset_port_register`:

```
error at 386492000 ps: rx statistics of port 6 ready at 270768 ns: no transfer became due
error at 387628000 ps: REG_TIMEOUTS rose by 0 for one timed-out read
```

## Results

The six reset cases on seeds 1 to 3, testbench of commit ee7a4bb. Before
is commit a56d049 on seed 1 (`reset_port_register` and `reset_reference`
only).

| Case | Before | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `reset_receive_clocks` | not run | PASS | PASS | PASS |
| `reset_port_register` | PASS, no statistics read open, SFD event not probed | PASS | PASS | PASS |
| `reset_reference` | PASS, SFD event not probed | FAIL, 5 stamps before zero | FAIL, 7 stamps before zero | FAIL, 5 stamps before zero |
| `reset_core` | not run | PASS | PASS | PASS |
| `reset_link_receive`, `reset_link_transmit` | not run | PASS | PASS | PASS |
| `port_reset`, `cable_pull` | not run | PASS | PASS | PASS |

The first transfers of the new checks:

| Side | Case | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| receive statistics, port 6 | `reset_port_register` | due 0, taken 3 | due 0, taken 3 | due 0, taken 3 |
| SFD event, port 6 | `reset_port_register` | 19 | 19 | 19 |
| SFD event, low toggle | `reset_reference` | 3 on 5 ports | 3 on 7 ports | 3 on 5 ports |
| SFD event, high toggle | `reset_reference` | 8 on 3 ports | 8 on 1 port | 8 on 3 ports |
| transmit buffer write, port 6 | `reset_port_register` | due 256 | due 110 | due 250 |

Every frame whose SFD the stamp took in cycle 3 was stamped 32 ns before
zero, and every frame of cycle 8 had its correct time. At commit c943164
`reset_reference` gave the same errors on seeds 1 to 3 (10, 14 and 10),
and the stamp took the SFDs of the reopened trips in cycle 7 on the same
ports, each frame with its correct time. On seed 1 at commit
9e6f357 `reset_receive_clocks` failed once, on a record that the receive
reset of port 3 cut after its first word:

```
error at 341024000 ps: host received a frame on port 3 that no PHY 3 sent
```

The rest of such a record is zero, its tag too, and the host check now
takes it as a cut record (commit ee7a4bb).

The whole short run (`make -C tb short SHORT_JOBS=3`, seed 1, commit
ee7a4bb) took 58 min of wall time with the build. Every case but
`reset_reference` passed:

```
KNOWN MISS reset_reference: After a reference reset the ingress stamp takes an SFD event in its cycle 3 ...
46 passed, 0 failed
```

## Not placed

- After a core or reference reset the transmit buffers' first records
  follow the relock. The reason is given under Resets in the clock and
  reset plan.

Until commit e4a094d two sides of the port reset by register were not
placed either. The next section gives their placement.

## Port reset by register

Testbench of commit e4a094d, RTL unchanged.

Up to commit c21b021 `reset_port_register` checked port 6's transmit
buffer write against whatever record came first after ready, and the
ingress stamp against the SFD held for the receive buffer. To see what
decides the write side's first cycle we traced one release on seed 1
with display lines that were not committed. The release write went out
at host time 327,396 ns and left S1 at 327,614 ns. It took effect only
after the report of its block, and from there the cycles were fixed:

| Event | Time (ns) | Core cycles after the report |
|---|---|---|
| report of the write's block leaves the downstream FIFO | 327,856.8 | 0 |
| the register bus takes the write | 328,061.6 | 16 |
| `port_reset[6]` falls | 328,100.0 | 19 |
| `tx_wr_ready[6]` rises | 328,253.6 | 31 |

From `port_reset` falling to `tx_wr_ready` rising took 12 core cycles on
seeds 1 to 3. Under traffic a record left S1 190 to 273 ns after the
host formed its first word, because reports wait at the head of the FIFO
for the one before them to be applied. On an idle link that spread goes,
and the only uncertainty left is where the FIFO write of a record's first
entry falls against the `clk_core` edges. The host forms every link word
on the forwarded clock, so that write time follows from the host word.

The case now works like this:

- Before the release the host queues no down frames, and the link goes
  idle. A repeated write of `RESET[6]` gives the count from its report
  leaving the FIFO to the register bus taking it (14 cycles on an idle
  link). A record for port 6, still in reset, gives the number of core
  edges from the FIFO write that completes its first word to its first
  word in S1 (9). The lead from the register bus to `port_reset` comes
  from the assertion.
- The release write goes out at host block word 16. When its block's
  report leaves the FIFO, the buffer's cycle 0 is known, and a 64-byte
  record for port 6 is handed to the host model just before the host
  word that reaches S1 in that cycle. Only words with the calibration
  record's parity are tried, because a record that starts in the second
  word of an entry waits for the next one. The word chosen was 21 or 22
  words after the report.
- The PHY of port 6 sends a two-byte fragment whose SFD the ingress stamp
  takes in cycle 3, then a gap of two bytes and two preamble bytes, and
  holds the preamble until the receive buffer's cue. The buffer drops the
  fragment as begun before ready, and `RX_RUNTS` must read 1. The held
  frame must arrive with a time stamp.

On an idle link a FIFO entry is written every 16 ns, against a core cycle
of 12.8 ns, so in one core cycle out of five no record can have its first
word in S1. A release whose cycle 0 falls there would fail the check, and
the case line then names the first reachable cycle. That did not happen
on seeds 1 to 3.

First transfers of `reset_port_register`, before (commit c21b021) and
after (commit e4a094d):

| Side | Before, seeds 1, 2, 3 | After, seeds 1, 2, 3 |
|---|---|---|
| transmit buffer write, due | cycle 225, 291, 199 | cycle 0, 0, 0 |
| transmit buffer write, taken | cycle 231, 297, 205 | cycle 6, 6, 6 |
| SFD event, due and taken | cycle 18, 19, 19 | cycle 3, 3, 3 |

The lines of the case run alone, seeds 1 to 3:

```
seed 1: first transfer: sfd event port 6, ready at 360868 ns, due in cycle 3, taken in cycle 3
seed 1: first transfer: tx write port 6, ready at 360996 ns, due in cycle 0, taken in cycle 6
seed 2: first transfer: sfd event port 6, ready at 360652 ns, due in cycle 3, taken in cycle 3
seed 2: first transfer: tx write port 6, ready at 360778 ns, due in cycle 0, taken in cycle 6
seed 3: first transfer: sfd event port 6, ready at 358564 ns, due in cycle 3, taken in cycle 3
seed 3: first transfer: tx write port 6, ready at 358692 ns, due in cycle 0, taken in cycle 6
```

In its short-run group, after `reset_receive_clocks`, with
`make -C tb short SHORT_JOBS=1 SHORT_GROUPS="reset_receive_clocks,reset_port_register port_reset,cable_pull"`
and `SEED` 1 to 3:

```
seed 1:   aimed record: port 6, report to request take 14 cycles, entry write to S1 9 core edges, host word 110609, 21 words after the report
seed 1:   first transfer: sfd event port 6, ready at 884860 ns, due in cycle 3, taken in cycle 3
seed 1:   first transfer: tx write port 6, ready at 884989 ns, due in cycle 0, taken in cycle 6
seed 1: PASS reset_port_register, 397.6 us, port 6 lost 0 up and 24 down, TX_DISCARDS 21, RX_OVERFLOW 0, 1 cut on the wire, 0 bad FCS at the host, pin-to-stamp 8 to 8 ns, 6 first transfers checked
seed 2:   aimed record: port 6, report to request take 14 cycles, entry write to S1 9 core edges, host word 113005, 22 words after the report
seed 2:   first transfer: sfd event port 6, ready at 904188 ns, due in cycle 3, taken in cycle 3
seed 2:   first transfer: tx write port 6, ready at 904317 ns, due in cycle 0, taken in cycle 6
seed 2: PASS reset_port_register, 385.5 us, port 6 lost 0 up and 23 down, TX_DISCARDS 21, RX_OVERFLOW 0, 1 cut on the wire, 0 bad FCS at the host, pin-to-stamp 8 to 8 ns, 6 first transfers checked
seed 3:   aimed record: port 6, report to request take 14 cycles, entry write to S1 9 core edges, host word 116081, 21 words after the report
seed 3:   first transfer: sfd event port 6, ready at 928636 ns, due in cycle 3, taken in cycle 3
seed 3:   first transfer: tx write port 6, ready at 928765 ns, due in cycle 0, taken in cycle 6
seed 3: PASS reset_port_register, 397.6 us, port 6 lost 0 up and 25 down, TX_DISCARDS 24, RX_OVERFLOW 0, 0 cut on the wire, 0 bad FCS at the host, pin-to-stamp 8 to 8 ns, 6 first transfers checked
```

`reset_receive_clocks`, `port_reset` and `cable_pull` passed in the same
runs. The whole short run (`make -C tb short SHORT_JOBS=3`, seed 1,
commit 020bcc5 with the testbench of commit e4a094d) took 41 min 44 s of
wall time beside eight place-and-route jobs, and every case passed:

```
PASS reset_port_register, 397.6 us, port 6 lost 0 up and 24 down, TX_DISCARDS 21, RX_OVERFLOW 0, 1 cut on the wire, 0 bad FCS at the host, pin-to-stamp 8 to 8 ns, 6 first transfers checked
48 passed, 0 failed
```

### Seen to fail

Two scratch copies of the testbench, seed 1. In the first the record was
aimed one core cycle late and the fragment's cue one `clk_ref` cycle
late. In the second the fragment was left out.

| Fault | Line printed |
|---|---|
| record aimed one cycle late | `tx write of port 6 ready at 360996 ns: transfer due in cycle 1, arranged for cycle 0` |
| fragment cue one cycle late | `sfd event of port 6 ready at 360868 ns: transfer due in cycle 4, arranged for cycle 3` |
| no fragment | `sfd event of port 6 ready at 360868 ns: transfer due in cycle 19, arranged for cycle 3` |
| same | `port 6 RX_RUNTS reads 0 after the fragment, expected 1` |

The late aim landed in cycle 1 exactly, as predicted.

### Not checked

- The calibration errors (no S1, report or request take seen, a
  calibration write within 20 ps of a core edge, no host word within 80)
  were not seen to fail.
- The stamp taken in cycle 3 leaves with the fragment, which the buffer
  drops, so no host check sees its time. The held frame's stamp is
  checked.
- The count of 12 core cycles from `port_reset` to ready is a constant of
  the testbench, measured on seeds 1 to 3, not derived for each phase of
  `clk_ref` against `clk_core`.
- The host holds its down frames for about 5 us before the release, so
  the release is not under full downstream traffic. The reset is still
  asserted under full traffic.
- `port_reset` (port 5) has no first-transfer probe.

## Time-of-day reset alone

Testbench of commit a4abe33, RTL of commit 1754b12.

`RESET[9]` resets the counter through its own synchronizer, and since
commit 1754b12 each ingress stamp takes a local copy of that reset to arm
its rule for results below zero. We count cycles from the first with the
stamp's copy low. The counter's three output registers and the two tree
copies keep the ingress leaf at zero up to cycle 5, and it shows 8 ns in
cycle 6. The leaf probe of `reset_time_of_day` confirms cycle 6 on every
port and seed. An event in cycle `k` reads the leaf `8 (k - 5)` ns, so
events up to cycle 8 fall below the ingress latency of 32 ns and cycle 9
meets it. Ports 0 to 5 hold their preamble across the reset, and each SFD
is cued from the counter's reset synchronizer so that the stamp takes it
in cycle 2, 5, 6, 7, 8 or 9. Ports 6 and 7 carry random frames through
the reset.

| Seed | Result |
|---|---|
| 1 | `PASS reset_time_of_day, 299.0 us, SFD events in cycles 2, 5, 6, 7, 8, 9 stamped zero, 166 frames up and 185 down, 0 lost, 0 stamped zero in the 40 ns before the reset, pin-to-stamp 0 to 8 ns, 16 first transfers checked` |
| 2 | `PASS reset_time_of_day, 324.1 us, ... 150 frames up and 203 down, 0 lost, 0 stamped zero in the 40 ns before the reset, pin-to-stamp 0 to 8 ns, 16 first transfers checked` |
| 3 | `PASS reset_time_of_day, 288.8 us, ... 155 frames up and 173 down, 0 lost, 0 stamped zero in the 40 ns before the reset, pin-to-stamp 0 to 8 ns, 16 first transfers checked` |

Each run took 204 to 214 s of wall time with the power-up, so the case
joined the long run's groups rather than the short run. Run with `+long`
on seed 1, as the long run starts it, the case prints the same line, and
`make -C tb order ORDER_GROUPS=reset_time_of_day` (seed 1) finds the same
lines in the build without gate optimization. The whole long run has not
been repeated.

The six earlier reset cases, in their four groups of the short run, pass
with this testbench (`make -C tb short SHORT_JOBS=3`, seed 1, 16 min of
wall time):

```
PASS reset_reference, 538.2 us, relocked 180.7 us after the release, 34 frames lost, 8 cut on the wire, 0 bad FCS at the host, 0 without a time stamp, pin-to-stamp 0 to 8 ns, 35 first transfers checked
PASS reset_core, 539.4 us, relocked 180.0 us after the release, 22 frames lost, 8 cut on the wire, 0 bad FCS at the host, 0 without a time stamp, pin-to-stamp 8 to 8 ns, 44 first transfers checked
7 passed, 0 failed
```

### Seen to fail

Two scratch copies of the RTL, seed 1.

With the stamp's rule armed by its own reset only, as before commit
1754b12, five of the six placed frames came with the seconds wrapped.
The frame of cycle 8, 8 ns before zero, matches the rule's "or 8 ns
earlier" for a pin time of zero, and only the first-second check caught
it. The frame of cycle 9 was stamped zero, as it should be.

```
error at 281392000 ps: port 0 tag 10: ingress time 4294967295.999999968, time of day at the SFD 0.000000000, cal 0
error at 281648000 ps: port 4 tag 7: ingress time 4294967295.999999992, not in the first second after the restart
error at 391672000 ps: port 0: SFD event in cycle 2 after the restart stamped 4294967295.999999968, not zero
FAIL reset_time_of_day, 319.0 us, ... pin-to-stamp -4294967295999999992 to 8 ns, 16 first transfers checked (14 errors)
```

With the reference reset of port 7 also following `RESET[9]`, the port,
loss and counter checks failed:

```
error at 285370000 ps: port 7 skipped tag 9 before tag 10
error at 391672000 ps: 1 port reset(s) asserted by the time-of-day reset
error at 391672000 ps: port ready fell 1 times, reads ff
error at 505912000 ps: port 7 TX_FRAMES (02e0) reads 23, expected 32
FAIL reset_time_of_day, 319.0 us, ... 1 lost, ... (5 errors)
```

### Not checked

- The leaf probe, the link counter checks and the allowance for an SFD
  at the pins in the 40 ns before the counter's reset, which may be
  stamped zero, were not seen to fail. No frame fell in that window on
  seeds 1 to 3.
- Events in cycles 0 and 1 are not placed, because the SFD leaves the
  PHY five cycles ahead of the event and the synchronizer shows the
  release three cycles ahead.
- No one-step frame crosses the reset, so the corrections that follow
  the new time are not checked.
