# Gate-level smoke test

The first two groups of the short run of the top-level testbench run on
the synthesized netlist in place of the RTL:

```
make synth
make -C tb gate
```

yosys writes the result of synthesis (`build/synth/hn_top.json`) as
Verilog, and Verilator builds the testbench around it. The netlist stays
in `build/tb_gate`. The target fails when there is no netlist, when the
build fails, or when a group ends without its summary line or with a
failed case.

## Build

The netlist is flat. The run below used that of the RTL at commit a56d049,
which the commits of this change leave as it is:

| Cell | Count | Model |
|---|---|---|
| `TRELLIS_FF` | 56,657 | yosys `ecp5/common_sim.vh` |
| `LUT4` | 32,574 | yosys `ecp5/common_sim.vh` |
| `CCU2C` | 6,568 | yosys `ecp5/ccu2c_sim.vh` |
| `TRELLIS_DPR16X4` | 674 | yosys `ecp5/common_sim.vh` |
| `DP16KD` | 141 | `sim/ecp5/netlist/DP16KD.sv` |
| `DELAYG` | 40 | `sim/ecp5/netlist/DELAYG.sv` |
| `IDDRX1F`, `IDDRX2F`, `ODDRX1F`, `ODDRX2F`, `DELAYF`, `EHXPLLL`, `CLKDIVF`, `ECLKSYNCB`, `ECLKBRIDGECS` | 150 | `sim/ecp5/`, as in the RTL build |
| `$_TBUF_` (MDIO) | 1 | yosys `simcells.v` |

The yosys models are read where yosys installs them (`yosys-config
--datdir`). We read the two files that `ecp5/cells_sim.v` includes rather
than `cells_sim.v` itself, because its `DP16KD` is an empty black box of
the same name as our model. The `DP16KD` model covers the modes that
`synth_ecp5` gave the design: no output register, 18 bits on both ports
(128 blocks, the frame buffers) and 36 bits written on port A and read on
port B (13 blocks, the link FIFOs and the packer). Other modes stop the
simulation. Its write modes, byte enables on the low address pins and the
36-bit word split over DOA and DOB follow yosys's own mapping of
`$__DP16KD_` and `$__PDPW16KD_`.

Nothing in the build is timed. The `DELAYG` model passes its input
straight through, as the RTL build does without the delay line, because
the taps match the path of RXC through its global buffer and the
simulation gives RXC no such path. With 25 ps a tap, the data of ports 6
and 7 (93 and 113 taps) would otherwise change after the RXC edge that
should sample it.

The build ran with 4 compile jobs beside place-and-route runs and other
testbench runs (load 20 to 30 on 15 cores):

| Step | Time |
|---|---|
| netlist written from JSON by yosys | 12 s |
| Verilator, elaboration and conversion | 487 s |
| C++ compile, 4 jobs | 364 s |
| build step in all | 900 s |

```
- Verilator: Walltime 896.800 s (elab=50.560, cvt=436.272, bld=363.871); cpu 539.728 s on 4 threads; allocated 6030.949 MB
```

An earlier build of the same netlist took 763 s. The simulation ran at
0.9 us of simulated time a second, against 2.4 and 2.7 us for the RTL
build of the same groups, and the whole target took 15 min 11 s with the build kept.
Both steps are well under an hour, so Icarus was not tried. Icarus could
not run this testbench as it is, because the reference model and the host
are reached through DPI-C.

## What is left out

`GATE_LEVEL` removes every probe of a name inside the design:

- the first-transfer probes (`tb/top/crossings.svh`), which watch the
  ready, enable and pointer signals of every buffer, FIFO and register
  crossing,
- the reset cases (`tb/top/cases_resets.svh`), which force the flops of
  the reset synchronizers and read internal ready and lock signals, and
  with them `port_reset` and `link_drop_relock`, which use their helpers,
- the buffer and FIFO levels that the long run reports.

The time of day is still recorded at every `clk_ref` edge, because the
ingress and egress checks need it. The netlist keeps the counter's nets
under their flattened names (`\u_tod.seconds`, `\u_tod.nanoseconds`,
`\u_tod.fraction`, `\u_tod.clk`), and the testbench reads those.
Verilator stops on a reference that it cannot resolve, so a netlist
without these names will not build (not tried). The unit cases
(`tb/top/cases_units.svh`) have no such probe and stay in the build, but
only the groups below were run.

## Results

Seed 1, two groups at a time, at commit 9b784a3 (netlist of the RTL of
commit a56d049). The RTL column is the RTL build of the same commit, run
with the same groups one after the other. Every case printed the same line
in both builds.

| Group | Case | RTL | Gate level |
|---|---|---|---|
| 1 | `power_up_lock` | PASS, locked 181.6 us after reset | PASS, locked 181.6 us after reset |
| 1 | `registers` | PASS, 46.1 us | PASS, 46.1 us |
| 1 | `single_frame_idle` | PASS, latency down 1.278 us, up 0.704 us | PASS, latency down 1.278 us, up 0.704 us |
| 1 | `checksum_deadline` | PASS, 384 frames | PASS, 384 frames |
| 1 | simulated time | 0.391 ms in 164.9 s | 0.391 ms in 448.7 s |
| 2 | `power_up_lock` | PASS, locked 181.6 us after reset | PASS, locked 181.6 us after reset |
| 2 | `mixed_traffic` | PASS, 744 frames up, 960 down | PASS, 744 frames up, 960 down |
| 2 | simulated time | 0.829 ms in 309.9 s | 0.829 ms in 894.7 s |

The end of the gate-level target:

```
PASS checksum_deadline, 112.7 us, 384 frames
simulated 0.391 ms in 448.7 s of wall time, 0.9 us per second
PASS power_up_lock, 182.6 us, locked 181.6 us after reset
PASS mixed_traffic, 621.3 us, frames 1 to 120 of 120 per port, 744 frames up, 960 down
simulated 0.829 ms in 894.7 s of wall time, 0.9 us per second
5 passed, 0 failed
```

`single_frame_idle` sends one frame down and one up on every port.
`checksum_deadline` sends every PTP event form at its shortest length with
one-step time-stamping on every port. `mixed_traffic` sends 120 frames per
port each way, with PTP forms, flagged frames, runts, oversized frames and
bad FCS. Every frame that leaves a port is compared byte for byte with the
reference model's rewrite (correction field, UDP checksum and FCS), and
every frame that reaches the host is compared with what its PHY sent, with
its ingress time against the time of day at the SFD.

## Netlist of commit 63f7e27

The target was run again on the netlist synthesized for full-size run 25
(commit 63f7e27, 32,529 LUT4, 6,922 CCU2C, 57,947 FFs), with the
testbench of the same commit:

```
make -C tb gate GATE_JSON=<run 25>/build/synth/hn_top.json GATE_BUILD=<build>
```

The build step took 418 s beside six place-and-route runs. Every case
printed the same line as the RTL build of commit 63f7e27 with the same
groups:

```
PASS registers, 48.1 us
PASS single_frame_idle, 24.6 us, latency down 1.318 us (host queue to SFD), up 0.655 us (last byte to host)
PASS checksum_deadline, 114.7 us, 384 frames
simulated 0.396 ms in 184.4 s of wall time, 2.1 us per second
PASS power_up_lock, 182.6 us, locked 181.6 us after reset
PASS mixed_traffic, 726.3 us, frames 1 to 120 of 120 per port, 758 frames up, 960 down
simulated 0.934 ms in 398.3 s of wall time, 2.3 us per second
5 passed, 0 failed
```

Commit f3d511b changed the transmit MAC after this netlist.

## Netlist of commit e8029c0

The netlist of release run 33 (commit e8029c0) was built into a gate-level
testbench of commit 55c449b. The RTL has not changed between the two
commits. Four cases printed the same line as the RTL build in CI at commit
55c449b, but one did not:

| Build | Group | Line |
|---|---|---|
| RTL, CI | `registers,single_frame_idle,reg_then_frame_lanes,checksum_deadline,...` | `PASS checksum_deadline, 114.2 us, 384 frames` |
| gate level | `registers,single_frame_idle,checksum_deadline` | `PASS checksum_deadline, 114.7 us, 384 frames` |

The two lines come from different groups. CI runs `checksum_deadline` in
the first group of the short run, behind `reg_then_frame_lanes`, and the
gate target then ran a group of its own without that case. We compared the
two builds at the pins with `+trace=<file>`, which writes every link word
in both directions, every rise of `rgmii_tx_ctl` and `rgmii_rx_ctl` and
every frame that the host queues, each with its time in ps:

| Group | RTL | Gate level | Traces |
|---|---|---|---|
| `checksum_deadline` alone | 114.7 us | not run | not compared |
| `registers,single_frame_idle,checksum_deadline` | 114.7 us | 114.7 us | equal, 99,239 lines |
| first group of the short run | 114.2 us | 114.2 us | equal, 137,284 lines |

On the same group the two builds never diverge, so there is no
synthesis and simulation mismatch on this path and no design fault. The
two RTL traces of the two groups are equal up to 280.880 us (line 69,794),
where one group starts `checksum_deadline` and the other
`reg_then_frame_lanes`.

Behind `reg_then_frame_lanes` the case starts 41.95 us later, after the
random payloads of that case's 16 frames, so its frames, the time of day
and the host link's drift all differ. In both groups the last frame starts
82.2 us after the case starts and the drain ends at 84.0 us. The difference is in `check_counters`, which reads 16 counters of each
port in turn (128 reads). From the first request to the last answer this
took 29.868 us behind `reg_then_frame_lanes` and 30.329 us without it.
Each port's reads took 3.45 to 3.50 us in both runs, but the gap from one
port's last answer to the next port's first request on the link is either
about 131 ns or 356 to 381 ns:

| Group | Gaps from port 0 to 1, 1 to 2, ... 6 to 7 (ns) |
|---|---|
| first group of the short run | 356, 131, 131, 363, 362, 362, 378 |
| `registers,single_frame_idle,checksum_deadline` | 374, 374, 358, 357, 373, 381, 364 |

A case's times therefore depend on the cases ahead of it in its
simulation. The gate target now runs the first two groups of the short run
(`GATE_GROUPS` defaults to them), so that every line can be compared with
the same line in CI. With the testbench of this change:

```
make -C tb gate GATE_JSON=<run 33>/build/synth/hn_top.json GATE_BUILD=<build> GATE_RUNS=1
```

```
PASS power_up_lock, 182.6 us, locked 181.6 us after reset
PASS registers, 48.1 us
PASS single_frame_idle, 24.6 us, latency down 1.326 us (host queue to SFD), up 0.647 us (last byte to host)
PASS reg_then_frame_lanes, 42.0 us
PASS checksum_deadline, 114.2 us, 384 frames
PASS checksum_zero, 28.3 us, 1 frame(s) with the checksum sent as 0xFFFF
PASS ingress_rollover, 80.3 us, PPS rose 8000 ps after the first cycle of the new second, 1 stamps within 100 ps of a ref edge
simulated 0.546 ms in 274.0 s of wall time, 2.0 us per second
PASS power_up_lock, 182.6 us, locked 181.6 us after reset
PASS mixed_traffic, 726.3 us, frames 1 to 120 of 120 per port, 758 frames up, 960 down
simulated 0.934 ms in 505.2 s of wall time, 1.8 us per second
8 passed, 0 failed
```

The build step took 462 s beside place-and-route and other testbench runs.
`make -C tb short` with the same two groups printed the same lines on the
RTL build, apart from the wall time, and so did CI at commit 55c449b. The
traces of `mixed_traffic` alone are equal in both builds as well (236,051
lines), so every group of the target matches the RTL at the pins.

## Release netlist, commit 6a3f330: gate-all

`make -C tb gate-all GATE_JSON=<run 42's hn_top.json> GATE_RUNS=3` with
the testbench of commit 21b5179, seed 1, on the netlist of commit 6a3f330
(SHA-256 5bc0a9c9..., the netlist of release 1.0), beside place-and-route
runs: build step 486 s, 1 h 9 min in all. The 15 groups that commit
e5094f8 keeps pass, 33 cases with the power-up lock of each:
`registers` to `ptp_rate_adjust`, `mixed_traffic`, `bad_block_mid_frame`,
`bad_block_then_idle`, `mdio_reads`, `statistics`, `link_counters`,
`mdio_low`, `regbus_order`, `mdio_high`, `regbus_map`, the time-of-day and
PTP groups (`tod_rate_plus` to `ptp_rollover`), `tod_load_step`,
`ptp_one_step_off`, `tod_pps_edge`, `tod_cmd_read`, `cable_pull`,
`credit_overflow` and `ingress_rate_adjust`. At gate level the time-of-day
cases take the counter in place of the leaves, and `tod_load_step` leaves
out its check of both edges at every leaf.

The list of that run still held `bad_blocks_credit`, `parity_transmit` and
`parity_receive`, which live with the reset cases outside the gate-level
build; each ended `no case named ...` at 20 us, and commit e5094f8 takes
them out. An earlier run on the netlist of commit 459ce0f, with the list
of commit 24a68b3, showed that the rate cases and the size sweep fail
there on `the downstream FIFO level is not visible in the netlist`, and
that `cable_pull_each_port` and `link_drop_up` are not in that build;
commit 21b5179 takes those out. It was stopped after 13 of 27 groups when
the netlist changed.

## Transmit buffers with the EBR output register, commit 04e6b10

The 64 blocks of the transmit buffers now come from the RTL with
`REGMODE_B` `OUTREG` (commit 0788ff7), and the model takes that mode with
an assumed output register behaviour, which its comment states. Synthesis
of commit 04e6b10, then `make -C tb gate GATE_JOBS=1 GATE_RUNS=1`, seed 1,
beside the short run of the same commit (build step 1,005 s). The netlist
holds 141 `DP16KD`, 64 of them with `OUTREG`.

```
PASS single_frame_idle, 24.6 us, latency down 1.326 us (host queue to SFD), up 0.647 us (last byte to host)
PASS checksum_deadline, 114.2 us, 384 frames
PASS ptp_rate_adjust, 200.4 us, 1278 frames (Layer 2 429, IPv4 413, IPv6 436) at +-3435974 units of TOD_RATE, 12 commands, 3 frames between a command's edge and its leaf, 103 saturated
simulated 0.746 ms in 378.2 s of wall time, 2.0 us per second
PASS power_up_lock, 182.6 us, locked 181.6 us after reset
PASS mixed_traffic, 726.3 us, frames 1 to 120 of 120 per port, 758 frames up, 960 down
simulated 0.934 ms in 456.7 s of wall time, 2.0 us per second
9 passed, 0 failed
```

Every case printed the line of the earlier runs above and of the RTL
build of the same commit, so the downstream latency and the transmitted
bytes did not change. The first build of this change took the declaration
of `DP16KD` from yosys's `cells_sim.v`, whose defaults put every parameter
on the cells, and Verilator stopped on `Parameter not found: 'ADA0MUX'`;
commit 04e6b10 declares the block in `flow/dp16kd.v` with the parameters
the RTL sets. The frame buffer's unit test also runs the blocks with this
model (`tb/unit/rx/run.sh`, transmit clocks, one and two read stages), and
fails with `OCEB` on the read enable or with the model's register loaded
on `CEB`.

## Release 2.0.2 netlist, commit d984f16: gate-all

`make -C tb gate-all GATE_RUNS=4 GATE_JOBS=4` on a fresh clone of commit
d984f16 with the netlist of run 133 (SHA-256 64b9efbb..., that of the
release), seed 1, beside place-and-route runs, the long run and the
coverage run: build step 394 s, 48 min in all. All 20 groups of the
gate-all list pass, 40 cases with the power-up lock of each, and the merge
prints `41 passed, 0 failed`. Among them are `rx_error_preamble_value`, the
case of the 2.0.2 repair, `upstream_partial_tail` at both PLL B delays and
the other cases of the 2.0.1 repairs.

```
PASS rx_error_preamble_value, 135.2 us, RX_ER on preamble bytes 1 as 0e, 0 as 00, 1 as ff, 2 as 1f, 3 as 5d, 4 as 00, 5 as ff, 6 as 1f of ports 0 to 7, RX_ERRORS +8 in all, host frames +8
PASS rx_error_preamble, 68.6 us, RX_ER on preamble bytes 0 to 7 of ports 0 to 7, RX_ERRORS +8 in all, host frames +8
41 passed, 0 failed
```

## Release 2.0.1 netlist, commit 7b00664: gate-all

`make -C tb gate-all` on the netlist of commit 7b00664 (SHA-256
73e7355f..., that of runs 123 and 124), seed 1, beside place-and-route
runs and CI: build step 750 s. The make loop ran its groups two at a time;
to finish within the session the last ten groups were started by hand from
the same build, with the same command line as the loop
(`timeout 3600 nice -n 10 obj/Vtb_top +seed=1 +cases=GROUP`), and
`tb/merge_results.py` merged all logs. All 19 groups of the gate-all list pass, 39 cases with the power-up lock
of each, and the merge prints `40 passed, 0 failed`. Among them are the
cases of the 2.0.1 repairs, `upstream_partial_tail` (82 records begun
behind another in its bursts at the RTL level and at gate level alike),
`ingress_stamp_high_load`, `ingress_stamp_high_load_calibrated`,
`tod_cmd_behind_reset`, `rx_error_preamble` and `tx_discards_port_reset`,
which use no name inside the design.

```
PASS upstream_partial_tail, 230.2 us, 30 records alone ending in 20 of the 20 core cycles of 256 ns, ...
PASS ingress_stamp_high_load, 104.5 us, 8 frames on every port after the board reset and a load of 2985755465.637690000
PASS tod_cmd_behind_reset, 29.2 us, load at host words 3 and 5, TOD_CMD answered without the error flag, ...
PASS credit_overflow, 1099.0 us, 42 of 120 frames dropped and counted
40 passed, 0 failed
```

The same list on the netlists of commits e08479a and 4fef463, which the
release does not take, passed the 30 and 15 cases that ran before those
runs were stopped for the next netlist.

## Release 2.0.1 netlist: upstream_partial_tail at other PLL B phases

The gate-all list takes its groups from the short run, which from commit
9b6443e runs `upstream_partial_tail` at PLL B output delays of 1,550 and
5,550 ps with 100 ps of jitter in place of its group at no delay, so the
list holds 20 groups. The two new groups ran on their own at gate level,
from a fresh clone of commit 64a5cdc, on the release netlist (SHA-256
73e7355f..., run 131's synthesis):

```
make -C tb gate GATE_JSON=.../build/synth/hn_top.json \
  GATE_GROUPS="upstream_partial_tail@pll_b_delay_ps=1550@pll_b_jitter_ps=100 upstream_partial_tail@pll_b_delay_ps=5550@pll_b_jitter_ps=100"
```

```
gate-level build step 433 s
PASS upstream_partial_tail, 230.2 us, 30 records alone ending in 20 of the 20 core cycles of 256 ns, 0 begun behind another in 48 rounds of two or three ports, 82 in 4 bursts with last words of 11, 13, 5, 8 bytes, host framing errors +0, words returned +0
PASS upstream_partial_tail, 230.2 us, (the same line at 5,550 ps)
2 passed, 0 failed
```

The flattened netlist keeps the PLL's instance as `u_link_clocks.pll_b`,
whose last part is the name that the plusargs use; the model printed its
delay and jitter in both logs. The other 18 groups of the list ran in the
gate-all run above, on the same netlist.

## Failure on a bad input

The target was run on a copy of the netlist with one LUT changed. The LUT
`\port[0].u_tx_mac.core.rewrite.mux_byte_LUT4_Z_1` gives bit 3 of the
byte that port 0 sends next. Its inputs A and B are tied low, and its INIT
was changed from `16'hf000` to `16'he000`, which holds its output at 0:

```
make -C tb gate GATE_BUILD=$PWD/build/tb_gate_fault GATE_NETLIST=$PWD/build/tb_gate_fault/hn_top.v
```

```
  error at 256042000 ps: port 0 tag 0: byte 12 is 80, expected 88
FAIL single_frame_idle, 44.6 us, latency down 1.278 us (host queue to SFD), up 0.704 us (last byte to host) (1 errors)
FAIL checksum_deadline, 132.6 us, 384 frames (76 errors)
FAIL mixed_traffic, 641.3 us, frames 1 to 120 of 120 per port, 744 frames up, 840 down (181 errors)
2 passed, 3 failed
make: *** [Makefile:209: gate] Error 1
```

Without a netlist (`GATE_JSON=build/synth/none.json`) the target stops
before the build:

```
FAIL gate, no synthesized netlist at build/synth/none.json (make synth)
0 passed, 1 failed
```

## Not checked

- Timing. The netlist is simulated without delays, so this run says
  nothing about setup, hold or the RGMII and link budgets.
- The `DELAYG` taps, left out as described above.
- Unknown values. Verilator simulates two states, and the four-state run
  in Icarus (`make -C tb xcheck`) covers the RTL only.
- The reset cases, the first-transfer checks and the other groups of the
  short run.
- `GSR`. The cell models ignore it, and every flop starts at its
  `REGSET` value.
- The `DP16KD` model is our own and is checked only by these runs, not
  against the vendor's simulation library.
- Seeds other than 1.
- The pin trace records the link words and the rises of `rgmii_tx_ctl`
  and `rgmii_rx_ctl`, not the RGMII data, MDIO or PPS. Byte errors at the
  PHYs are left to the cases' own checks.
