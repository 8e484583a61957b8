# Grade 7

We move the image of release 1.0 to the LFE5U-85F-7 with the pinout,
clocks, rates and pin-to-stamp delays unchanged. The changes are in the
change log (2.0.0). `make release SPEED=7` passes on run 119 (commit
2f7761b, whose netlist is that of commit 8ab6024) with the committed seed
1 and seed 2, and `make release` at grade 8 on run 120 of the same
netlist with all four seeds. Before it, the committed seed passed every grade 7
check on runs 76, 86, 88 and 105, and other seeds on runs 90, 92, 94 and
104, never together.
The run records are in `runs/full_size.md`.

## Clocks, best routed seed of each run

Each figure is the best over the run's routed seeds, so one column can
mix seeds; `runs/full_size.md` gives them seed by seed.

| Clock | Target | Run 35, grade 7 | Run 46, grade 7, release 1.0 | Run 47, grade 7 | Run 49, grade 7 | Run 50, grade 8 | Run 63, grade 7 | Run 64, grade 8 | Runs 65 and 67, grade 7 | Run 66, grade 8 | Run 70, grade 7 | Run 71, grade 8 | Run 76, grade 7 | Run 77, grade 8 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | 78.05 | 78.01 (seed 1) | 78.24 | **79.96** | 79.00 | 78.02 | 86.60 | 80.11 | 92.76 | 78.91 | 79.25 | 80.03 | 89.93 |
| clk_ref | 125 | 113.73 | 121.30 | 124.08 | 122.77 | 124.66 | 124.67 | 130.11 | 125.13 | 127.10 | 124.84 | 129.17 | 125.82 | 125.05 |
| receive clocks, lowest | 125 | 126.01 | 127.42 | 114.47 | **131.18** | 129.79 | 129.87 | 137.06 | 121.94 | 148.32 | 130.02 | 142.82 | 128.68 | 155.64 |
| clk_link_rx_word | 125 | 122.77 | 124.12 | 123.18 | **128.83** | 141.24 | 138.08 | 144.40 | 131.08 | 131.20 and up | 127.67 | 138.29 | 132.00 | 144.26 |
| clk_link_tx_word | 125 | 131.15 | 126.89 | 129.53 | 129.07 | 150.13 | 133.16 | 156.94 | 137.27 | 131.20 and up | 127.88 | 132.98 | 137.72 | 144.74 |
| seeds routed of four | | 2 | 2 | 1 | 1 | 1 | 3 | 2 | 2 | 3 | 2 | 1 | 4 | 3 |

Run 46 seed 6 gave 76.27, 123.09, 125.57, 123.85 and 130.16 MHz. Hold
and the crossing check pass on every routed seed; the pin check passes on every such seed except run 63
seed 6 (port 2's receive clock route, bound since commit 05e8251). At grade 7 the pin check gives RGMII receive setup 0.030 ns (port
7) and hold 0.222 ns (port 3), RGMII transmit 0.293 ns, link receive sweep
0.007 ns and link transmit 0.038 ns (run 46), and `INGRESS_CAL` 1, 1, 1,
2, 1, 2, 2, 2 for ports 0 to 7, the values of grade 8 (runs 46 and 47).

Runs 78 to 87, best over the seeds routed to the end (`runs/full_size.md`
gives them seed by seed):

| Clock | Target | Run 78, grade 7 | Run 79, grade 8 | Run 80, grade 7 | Run 81, grade 8 | Run 82, grade 7 | Run 83, grade 8 | Run 84, grade 7 | Run 85, grade 8 | Run 86, grade 7 | Run 87, grade 8 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | 78.45 | 90.63 | 81.69 | 89.68 | 80.87 | 95.46 | 81.79 | 95.08 | 80.59 | 92.70 |
| clk_ref | 125 | 125.79 | 137.08 | 125.05 | 132.05 | 128.21 | 134.75 | 124.94 | 134.93 | 127.24 | 132.43 |

Runs 88 to 97, best over the seeds routed to the end:

| Clock | Target | Run 88, grade 7 | Run 89, grade 8 | Run 90, grade 7 | Run 91, grade 8 | Run 92, grade 7 | Run 93, grade 8 | Run 94, grade 7 | Run 95, grade 8 | Run 96, grade 7 | Run 97, grade 8 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | 80.59 | 92.70 | 79.50 | 92.05 | 79.55 | 93.08 | 81.79 | 88.87 | 83.08 | 94.31 |
| clk_ref | 125 | 127.24 | 132.43 | 125.72 | 134.14 | 127.02 | 134.68 | 128.67 | 145.73 | 129.48 | 134.30 |
| seeds passing `make release-check` of four | | 1 | 4 | 1 | 1 | 1 | 3 | 2 | 4 | 0 | 4 |

The grade 7 committed seed passed every check on run 88 only; seeds 4 and
6 passed on run 94 (commit e98b22b). The grade 8 release passes on runs
89, 93, 95 and 97.

Runs 100 to 110, best over the seeds routed to the end:

| Clock | Target | Run 100, grade 7 | Run 101, grade 7 | Run 104, grade 7 | Run 105, grade 7 | Run 106, grade 7 | Run 107, grade 8 | Run 110, grade 8 |
|---|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | 84.39 | 78.51 | 79.43 | 79.08 | 79.98 | 88.32 | 83.52 |
| clk_ref | 125 | 127.65 | 129.65 | 126.10 | 125.96 | 125.30 | 132.96 | 128.12 |
| seeds passing `make release-check` of four | | 0 | 0 | 1 | 1 | 0 | 4 | 2 |

Runs 103 (grade 7, commit 46d2f4b) and 109 (grade 7, commit 82bf1b5)
routed no seed. The committed seed passes every check on run 105 (commit
3b78ae6), whose grade 8 release passes with all four seeds (run 107).

Runs 111 to 120, best over the seeds routed to the end:

| Clock | Target | Run 112, grade 8 | Run 114, grade 7 | Run 115, grade 8 | Run 116, grade 7 | Run 117, grade 7 | Run 118, grade 8 | Run 119, grade 7 | Run 120, grade 8 |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | 87.70 | 78.87 | 90.93 | 78.29 | 81.53 | 91.07 | 82.80 | 93.25 |
| clk_ref | 125 | 125.55 | 124.25 | 130.12 | 128.88 | 124.52 | 141.44 | 128.87 | 144.93 |
| seeds passing `make release-check` of four | | 1 | 0 | 3 | 0 | 0 | 2 | 2 | 4 |

Runs 111 (grade 7) and 113 (the floorplan stopped it) routed no seed.
Run 119 is the first grade 7 run that passes `make release SPEED=7`
(seeds 1 and 2), and run 120, on the same netlist, passes `make release`
at grade 8 with all four seeds.

## Pin-to-stamp delay

No change alters the depth of the ingress stamp, the time-of-day tree or
the egress rewrite: the rewrite's delay line in distributed RAM is proven
equal to the register chain it replaces (`make formal`), and the stamp's
seconds compare from flags equals the 32-bit compare in every cycle
(simulation check). The reference reset relays delay the time-of-day path
and the ports by the same cycle, so the first SFD event after a reset
still meets a leaf of zero (design review, grade-7 section). In the short
run of a clean CI run at commit 8ab6024 (stage `sim`, seed 1) the reset
and retrain cases report the spread of the delay from the SFD at the pins
to its stamp, in simulation:

| Case | Spread |
|---|---|
| `reset_core`, `reset_link_receive`, `reset_link_transmit`, `reset_port_register`, `reset_receive_clocks`, `link_drop_relock`, `link_drop_up` | 8 to 8 ns |
| `reset_reference`, `reset_time_of_day` | 0 to 8 ns |
| `reset_reference_calibrated`, `reset_time_of_day_calibrated` (listed misses, design review G1) | 8 to 32 ns |

So the delay stays within one 8 ns cycle in every case but the two of G1,
which fail as they do on release 1.0's RTL. Timing at grade 7 does not
enter these figures, because the stamp is taken in clock cycles; the
device part is `INGRESS_CAL`, 1, 1, 1, 2, 1, 2, 2, 2 ns for ports 0 to 7
at both grades (runs 119 and 120, `doc/handoff.rst`).

## Utilization by unit

`scripts/unit_utilization.py` on the netlist of commit 8ab6024 (runs 119
and 120) against release 1.0 (commit 6a3f330, synthesized again with the
same tools):

| Unit | LUTs 1.0 | LUTs now | FFs 1.0 | FFs now |
|---|---|---|---|---|
| RGMII MAC with statistics | 12,905 | 11,499 (-10.9 %) | 10,986 | 10,450 (-4.9 %) |
| Frame buffers | 2,032 | 3,743 (+84.2 %) | 7,520 | 7,593 (+1.0 %) |
| Egress rewrite and ingress stamp | 13,199 | 13,676 (+3.6 %) | 18,264 | 13,272 (-27.3 %) |
| Link lanes and FIFOs | 3,695 | 3,809 (+3.1 %) | 3,959 | 4,017 (+1.5 %) |
| Frame locator and wide CRC32 | 6,152 | 6,188 (+0.6 %) | 3,367 | 3,457 (+2.7 %) |
| Frame packer and credit control | 6,292 | 5,958 (-5.3 %) | 7,665 | 8,091 (+5.6 %) |
| Time of day, rate adjust, PPS | 1,021 | 961 (-5.9 %) | 2,179 | 2,185 (+0.3 %) |
| Register bus, MDIO, status | 1,552 | 1,531 (-1.4 %) | 3,439 | 4,049 (+17.7 %) |
| Top level and crossings | 1,561 | 1,856 (+18.9 %) | 1,873 | 1,931 (+3.1 %) |
| Total | 48,409 | 49,221 (+1.7 %) | 59,252 | 55,045 (-7.1 %) |

The netlist has 33,437 LUT4, 7,090 CCU2C, 802 TRELLIS_DPR16X4 (96 more,
the rewrite's delay lines) and 141 EBRs.

The script gives each cell to the unit whose name it carries, and a LUT
takes the name of the net it drives, so LUTs move between units from one
netlist to the next. The frame buffers and the MACs together have 15,242
LUTs against 14,937 in release 1.0 (+2.0 %): with the receive MAC's
one-hot lanes (commit 46d2f4b) the lane enables and the write logic behind
them take the names of the receive buffers' write inputs. The top level's
growth is of the same kind: most of its LUTs carry the names of the
ports' time-of-day relays and are the ingress stamp's and the rewrite's
logic behind them.

Units that grow by more than a tenth:

- The register bus's FFs (+610): the settings relays of the eight ports
  (289), each port's copy of a write's data (256, commit 5be12ec), the
  configuration read register and its value (64), the copy of a write's
  data for its answer (32) and the configuration copy's write relay (38),
  less the configuration copy's 39 of release 1.0 and a few FFs named into
  other units.
- The frame buffers' LUTs and the top level's LUTs, by the names above.

The rewrite's and stamp's FFs fall by 4,992: stages 1 to 61 of each
port's 64-byte delay line are distributed RAM (commit 4079fce). The frame
buffers' FFs are 204 more than on the netlist of commit 82bf1b5, all of
them under the names of the buffers' stage enables and ready flops (89
under the receive write stage's enable, 84 under the transmit side's
ready), which are a few flops a port in the RTL: they are other units'
FFs that synthesis named after the LUT that drives them.
