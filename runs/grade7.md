# Grade 7

We move the image of release 1.0 to the LFE5U-85F-7 with the pinout,
clocks, rates and pin-to-stamp delays unchanged. The changes so far are on
the main line (change log, Unreleased). At grade 8 `make release` passes
on the main line on runs 81, 85, 89, 93, 95, 97 and 107. At
grade 7 no run passes it: the committed seed passes every check on runs
76, 86, 88 and 105, and other seeds on runs 90, 92, 94 and 104, never
together.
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

## Pin-to-stamp delay

No change touches the ingress stamp, the time-of-day tree or the egress
rewrite's depth. The reference reset relays delay the time-of-day path
and the ports by the same cycle, so the first SFD event after a reset
still meets a leaf of zero (design review, grade-7 section). In the short
run at commit feb50c1 (CI stage `sim`, seed 1) the reset and retrain
cases report the spread of the delay from the SFD at the pins to its
stamp, in simulation:

| Case | Spread |
|---|---|
| `reset_core`, `reset_link_receive`, `reset_link_transmit`, `reset_port_register`, `reset_receive_clocks`, `link_drop_relock`, `link_drop_up` | 8 to 8 ns |
| `reset_reference`, `reset_time_of_day` | 0 to 8 ns |
| `reset_reference_calibrated`, `reset_time_of_day_calibrated` (listed misses, design review G1) | 8 to 32 ns |

So the delay stays within one 8 ns cycle in every case but the two of G1,
which fail as they do on release 1.0's RTL. Timing at grade 7 does not
enter these figures, because the stamp is taken in clock cycles; the
device part is `INGRESS_CAL` above.

## Utilization by unit

`scripts/unit_utilization.py` on the netlist of commit 82bf1b5 (the RTL of
runs 103 to 110) against release 1.0 (commit 6a3f330, synthesized again
with the same tools):

| Unit | LUTs 1.0 | LUTs now | FFs 1.0 | FFs now |
|---|---|---|---|---|
| RGMII MAC with statistics | 12,905 | 11,937 (-7.5 %) | 10,986 | 10,597 (-3.5 %) |
| Frame buffers | 2,032 | 3,056 (+50.4 %) | 7,520 | 7,389 (-1.7 %) |
| Egress rewrite and ingress stamp | 13,199 | 13,026 (-1.3 %) | 18,264 | 18,400 (+0.7 %) |
| Link lanes and FIFOs | 3,695 | 3,800 (+2.8 %) | 3,959 | 4,015 (+1.4 %) |
| Frame locator and wide CRC32 | 6,152 | 6,207 (+0.9 %) | 3,367 | 3,459 (+2.7 %) |
| Frame packer and credit control | 6,292 | 6,197 (-1.5 %) | 7,665 | 8,132 (+6.1 %) |
| Time of day, rate adjust, PPS | 1,021 | 961 (-5.9 %) | 2,179 | 2,185 (+0.3 %) |
| Register bus, MDIO, status | 1,552 | 1,523 (-1.9 %) | 3,439 | 3,791 (+10.2 %) |
| Top level and crossings | 1,561 | 1,930 (+23.6 %) | 1,873 | 1,909 (+1.9 %) |
| Total | 48,409 | 48,637 (+0.5 %) | 59,252 | 59,877 (+1.1 %) |

The script gives each cell to the unit whose name it carries, and a LUT
takes the name of the net it drives, so LUTs move between units from one
netlist to the next. On the netlist of commit f5aaa01 (run 96) the frame
buffers had 2,202 LUTs and the receive and transmit MACs 12,587. With
the receive MAC's one-hot lanes (commit 46d2f4b) the lane enables and the
write logic behind them take the names of the receive buffers' write
inputs, so the buffers gain 854 LUTs and the MACs lose 650. The two units
together grow from 14,937 to 14,993 LUTs (+0.4 %). The top level's growth
is of the same kind: 1,399 of its LUTs carry the names of the ports'
time-of-day relays (1,053 in release 1.0), and they are the ingress
stamp's and the rewrite's logic behind those relays.

Three units grow by more than a tenth:

- The register bus's FFs (+352): the settings relays of the eight ports
  (289), the configuration read register and its value (64), the copy of
  a write's data for its answer (32) and the configuration copy's write
  relay (38), less the configuration copy's 39 of release 1.0 and a few
  FFs named into other units.
- The frame buffers' LUTs and the top level's LUTs, by the names above.

The frame buffers' FFs fall because the transmit buffers' first read
register is the EBRs' own, and the time of day's count takes one carry
chain.
