# Four-state run with link traffic

The requirements ask at every release for a short four-state run in Icarus
with no unknown control output after reset. Up to release 2.0.0 the run
kept every input idle from 20 to 60 us, before the link came up, so it
showed only that idle outputs are known. `tb/top/tb_xcheck.sv` now holds far
ends of its own, because the top-level testbench's host is the reference
model through DPI, which Icarus lacks:

- a host end of the link that trains, sends and checks blocks, keeps the
  three credits, and packs and parses records; it treats a block with any
  unknown bit as bad, so an unknown lane cannot pass for a locked link;
- eight RGMII PHYs, each with its own receive clock and a monitor on its
  transmit pins;
- an MDIO responder.

Every output (RGMII transmit pins, PHY resets, MDC and MDIO, PPS, the link's
transmit clock and data) and the time-of-day counter are sampled every
nanosecond from 3 us after reset, 0.4 us after the PLL model locks. The run
fails on an unknown sample, on a link not up by `XCHECK_LIMIT_US` (1,000 us
of simulated time), or on missing or wrong traffic, and it stops 20 us after
a first unknown sample so that a failing run stays short.

## Release 2.0.2, commit aee8781

`make -C tb xcheck` on a fresh clone of commit aee8781, whose RTL is the
release's, passed with the same traffic and the same lines as at 2.0.1,
the `VERSION` read now expecting 0x00020002:

```
PASS xcheck, 241384 samples from 3 us to 244.4 us hold no X or Z
1 passed, 0 failed
xcheck wall time 145 s
```

## Release 2.0.1, commit 4fef463

```
make -C tb xcheck
```

```
link up 182.0 us after reset
traffic through in 51.4 us
far end of the link: sent 24 register requests and 9 frames, received 24 responses and 9 frames (0 bad, 0 without a stamp)
far end of the link: 245 good blocks, 0 bad, 0 framing errors, 0 losses of lock, 0 words with X or Z
PHYs: sent 9 frames, received 9 (0 bad), answered 1 MDIO reads
PASS xcheck, 241384 samples from 3 us to 244.4 us hold no X or Z
xcheck wall time 156 s
```

The requests read `ID`, `VERSION`, `SCRATCH` after a write, a PHY register
through MDIO, `STATUS`, every port's `RX_FRAMES` and `TX_FRAMES`,
`LINK_BAD_BLOCKS` and `LINK_FRAMING`. One frame goes down to every port and
two to port 6, and one frame comes up from every PHY and two from PHY 1.
The same run passed at commit 6515d94 (the RTL of commit 5e70526) in
123 s.

## Bad inputs

Each copy of the RTL was built with `RTL_SOURCES` pointing at it.

| Fault | Result | Wall time |
|---|---|---|
| `link_tx_framer`: block counter without reset | lane 17 unknown from the first block at 181.293 us, far end never locks; FAIL, 10,339 of 199,000 samples unknown | 108 s |
| `rx_mac`: `RX_FRAMES` counter without reset | unknown only in the answer to port 0's `RX_FRAMES` read at 217.3 us, then bad blocks and lost lock; FAIL, 328 samples | 125 s |
| `tx_mac_core`: `gap_count` without reset | no output unknown, no frame leaves any port; FAIL on the 100 us traffic time-out and all eight `TX_FRAMES` reads | 179 s |
| `XCHECK_LIMIT_US=100` on the real RTL | FAIL, `link not up 99 us after reset` | 52 s |

The idle run of 2.0.0 passes the first two faulty copies.

## Not checked

- Icarus warns five times that a `unique case` in `crc32_wide.sv` sees an
  unhandled value at 183.7 to 183.8 us, as the first records pass the
  locator's CRC: its `pad_3` register has no reset and is first loaded by a
  frame's last word. No unknown reaches an output.
- The run is one seed and one short traffic pattern; the reset cases and
  the resets the host may use are not in it.
