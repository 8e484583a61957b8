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

- After a port reset by register the transmit buffer's write side is still
  checked against the first record that leaves S1 after ready. The host
  cannot aim a record at a chosen core cycle.
- After a port reset by register the one held SFD is placed for the receive
  buffer, and the ingress stamp takes it later. A fragment ahead of the held
  frame could serve the stamp's cycle 3, and is not tried.
- After a core or reference reset the transmit buffers' first records
  follow the relock. The reason is given under Resets in the clock and
  reset plan.
