# Same-time event order in the top-level testbench

At commit 95547af the short run passed, but a testbench built with
Verilator's `-fno-gate` failed `port_reset` on seed 1:

```
error at 442412000 ps: port 5 RX_OVERFLOW (0255) reads 1, expected 0
FAIL port_reset, 261.4 us, port 5 lost 9 up (1 finished with zeros) and 6 down, TX_DISCARDS 5 (1 errors)
```

The normal build gave `PASS port_reset, 232.4 us ... and 5 down`, so the
two builds had parted well before the counter was read. Gate optimization
changes only the order in which Verilator evaluates events of one time
step, so something in the testbench or the primitive models depended on
that order.

## Cause

We compared the two builds with monitors on port 5's reset, the receive
MAC and the receive buffer's handshake, then with a line per frame queued
at the PHYs and the host, per register answer, and per change of the
upstream link pins. The monitors were in a copy of the testbench that was
not kept. Three faults came out, one behind the other.

- Every PHY ran at exactly 125 MHz in the `-fno-gate` build. The PHY model
  read its offset (`ppm_milli`) from a port as soon as `host_ready` rose,
  and `host_ready` was set in the same time step as the array behind that
  port. With gate optimization the port was folded into the array. Without
  it the port's copy settled after the PHY had read it, so every offset
  read as zero. Port 5's receive clock edges were then exactly 8,000 ps
  apart, against 7,999.43 ps (-71.169 ppm) in the normal build.
- With the offsets read right in both builds, the upstream link clock still
  started 8 ns later in the `-fno-gate` build (first edge at 3.628 us
  against 3.620 us), and every register answer came 16 ns later. The
  EHXPLLL model raised `LOCK` with a blocking assignment in its process on
  the rising CLKI edge. PLL B's CLKI is `clk_ref`, and the synchronizer of
  `pll_b_lock` in `link_clocks` is clocked by `clk_ref`, so its first flop
  took the new value in one build and the old value in the other. The same
  model waited a zero phase as `#0`, which put the first output edge of
  PLL B after the rest of its time step (70 ps late at the `ECLKSYNCB`
  output in the `-fno-gate` build).
- The case itself expected `RX_OVERFLOW` to read 0 after the port reset.
  A frame whose SFD arrives after the receive domain leaves reset but
  before its buffer's handshake has finished is dropped and counted in
  `RX_OVERFLOW`, as the interface note says. In the failing run that frame
  had its SFD at 253.963 us, 48 ns before `wr_ready` rose. The normal
  build had no SFD in that window by chance. `reset_port_register`
  already allowed for it with `handshake_check`, and `port_reset` did not.

No RTL fault was found.

## Fix

- The PHY offsets moved to the testbench package as `phy_ppm`, written
  before `host_ready`, and the PHY model reads them from there.
- `power_up_lock` times every receive clock at the pins over 10,000
  periods and fails if it is more than 0.5 ppm off its offset.
- The EHXPLLL model writes `LOCK` nonblocking and skips the phase delay
  when it is zero.
- `port_reset` allows `RX_OVERFLOW` on port 5 and bounds it with
  `handshake_check`, like `reset_port_register`.
- `make -C tb order` runs a group from the normal build and from a
  `-fno-gate` build, and fails unless both pass and print the same lines
  apart from the wall time. Its default group is `port_reset,cable_pull`.

## Results

Seed 1, group `port_reset,cable_pull`. Before is commit 95547af, after is
commit 0ee592f.

| Build | `port_reset` before | `port_reset` after |
|---|---|---|
| normal | PASS, 232.4 us, 5 down lost | PASS, 230.4 us, 6 down lost, `RX_OVERFLOW` 1 |
| `-fno-gate` | FAIL, 261.4 us, 6 down lost, `RX_OVERFLOW` 1 | PASS, 230.4 us, 6 down lost, `RX_OVERFLOW` 1 |

With only the PHY offset fixed, the normal build passed with 5 down frames
lost and `RX_OVERFLOW` 0 and the `-fno-gate` build with 6 lost and
`RX_OVERFLOW` 1. After the model fix the frame in the handshake appears in
the normal build too, so the case as it was would fail there as well (not
run). The per-frame
traces of the two builds were equal through `port_reset` and `cable_pull`.

At commit 0ee592f `make -C tb order` passed on six groups, with no line
different between the builds: `port_reset,cable_pull`,
`reset_receive_clocks,reset_port_register`, `reset_reference`,
`reset_core`, `link_drop_relock` and `mixed_traffic`. The first two gave:

```
PASS port_reset, 230.4 us, port 5 lost 9 up (1 finished with zeros) and 6 down, TX_DISCARDS 5, RX_OVERFLOW 1
PASS cable_pull, 786.4 us, 8 of 8 reads in the stopped domain timed out
PASS reset_receive_clocks, 429.3 us, 16 up frames lost in the windows, RX_OVERFLOW 1 for 0 frames in the handshakes, ...
PASS reset_port_register, 298.2 us, port 6 lost 2 up and 5 down, TX_DISCARDS 2, RX_OVERFLOW 0, 1 cut on the wire, ...
5 passed, 0 failed
```

The whole short run at commit 0ee592f (normal build, three groups at a
time) passed every case in 71 minutes.

`make -C tb order` on the testbench and models of commit 95547af, with
`ORDER_GROUPS=port_reset`, failed on both counts:

```
FAIL order port_reset: the two builds print different lines (build/tb_order/order_1.diff)
3,4c3,5
< PASS port_reset, 232.4 us, port 5 lost 9 up (1 finished with zeros) and 5 down, TX_DISCARDS 5
< 2 passed, 0 failed
---
>   error at 442412000 ps: port 5 RX_OVERFLOW (0255) reads 1, expected 0
> FAIL port_reset, 261.4 us, port 5 lost 9 up (1 finished with zeros) and 6 down, TX_DISCARDS 5 (1 errors)
FAIL port_reset
1 passed, 1 failed
```

The four-state run (`make -C tb xcheck`) passes with the changed model
at commit f1a564c.

## Not checked

- The other 18 groups of the short run have not been compared between the
  builds.
- The link lanes' data can reach an IDDRX2F model in the time step of its
  clock edge (the lane with no skew at tap 0). Both builds chose the same
  taps, but that the model's sample there is free of the evaluation order
  is not shown.
- The PHY models draw their start phases with `$urandom` as they wake
  together on `host_ready`, and the traffic processes draw side by side.
  If the generator is shared between processes, the values depend on
  their order. Both builds drew the same values on seed 1.
