# Full-size place and route, grade 8

The whole design was synthesized with `make synth` and placed and routed
with nextpnr-ecp5 0.11 (LFE5U-85F, CABGA554, speed 8). The netlist of the
runs below is that of commit 811ad17. Run 5 routed, and misses timing on
every clock but the link word clocks. This record keeps what each attempt
showed and what changed after it.

## Utilization

Synthesis (`scripts/unit_utilization.py build/synth/hn_top.json`), LUTs
counting a CCU2C as two and a TRELLIS_DPR16X4 as two:

| Unit | LUTs | Estimate | FFs | EBRs | Estimate |
|---|---|---|---|---|---|
| RGMII MAC with statistics | 11,722 | 15,200 | 9,578 | 0 | 0 |
| Frame buffers | 2,450 | 4,000 | 7,388 | 128 | 128 |
| Egress rewrite and ingress stamp | 13,398 | 16,000 | 18,248 | 0 | 8 |
| Link lanes and FIFOs | 3,571 | 3,500 | 3,583 | 8 | 4 |
| Frame locator and wide CRC32 | 4,453 | 4,500 | 2,568 | 0 | 2 |
| Frame packer and credit control | 3,016 | 3,500 | 1,829 | 4 | 4 |
| Time of day, rate adjust, PPS | 1,022 | 1,800 | 747 | 0 | 0 |
| Register bus, MDIO, status | 3,070 | 1,500 | 4,303 | 0 | 2 |
| Top level and crossings | 155 | | 163 | 0 | |
| Total | 42,857 | 50,000 | 48,407 | 140 | 148 |

After packing nextpnr reports 45,832 of 83,640 TRELLIS_COMB (55 %),
48,407 TRELLIS_FF, 140 of 208 DP16KD (67 %), 13 of 56 DCCA (13 global
clocks), 2 of 4 EHXPLLL, 147 TRELLIS_IO.

## Attempts

| Run | Change before it | Outcome |
|---|---|---|
| 1 | none | placed in 23 min; routing stopped at once: "Unable to route edge clock source 'u_link_clocks.tx_edge_bank' to pin 'u_link_clocks.tx_edge_bridge.CLK0'". PLL B had been placed at EHXPLL_LL. |
| 2 | PLL B fixed at EHXPLL_LR | "Unable to route edge clock source 'u_link_clocks.pll_clk' to pin 'u_link_clocks.tx_edge_sync.ECLKI'". |
| 3 | PLL B feeds ECLKBRIDGECS, which feeds one ECLKSYNCB for banks 2 and 3; one register stage on the write side of every transmit buffer | globals routed ("Promoted 'clk_link_tx_edge' to bank 2 ECLK0 ... bank 3 ECLK0"); router1 still had 204,102 of 226,214 arcs to route after 904 s, so it was stopped |
| 4 (static placer, seeds 1 to 4) | router2 | router2 fell to 63 overused wires at iteration 126 (seed 2) and 14 (seed 3, iteration 244), then diverged to more than 1,000; stopped after 50 minutes of routing |
| 5 (heap placer, seeds 11 and 12) | heap placer instead of static | **routed** (router2, 322 s, "Routing complete"); every clock but the two link word clocks misses, see below |

The attempts of runs 1 and 2 settle the open point of the plan about
ECLKBRIDGECS: the bridge works through nextpnr when it sits between the PLL
and the ECLKSYNCB.

## Routed timing, run 5

Same netlist (commit 811ad17), heap placer, router2. Fmax from nextpnr's
report after routing, MHz:

| Clock | Target | Seed 11 | Seed 12 |
|---|---|---|---|
| clk_core | 78.125 | 52.02 | 51.17 |
| clk_ref | 125 | 84.04 | 75.41 |
| rgmii_rxc[0] | 125 | 104.70 | 97.62 |
| rgmii_rxc[1] | 125 | 99.16 | 110.83 |
| rgmii_rxc[2] | 125 | 135.43 | 129.08 |
| rgmii_rxc[3] | 125 | 129.28 | 129.00 |
| rgmii_rxc[4] | 125 | 113.25 | 121.60 |
| rgmii_rxc[5] | 125 | 114.97 | 121.05 |
| rgmii_rxc[6] | 125 | 113.93 | 128.27 |
| rgmii_rxc[7] | 125 | 88.98 | 91.85 |
| clk_link_tx_word | 125 | 131.51 | 118.30 |
| clk_link_rx_word | 125 | 150.67 | 126.97 |

clk_ref_90 drives only the TXC output registers and has no
register-to-register path. Hold was not checked (this run wrote no SDF).
`scripts/check_crossings.py` ran on seed 11 and reported 4,693 errors,
most of them crossings it cannot classify yet: the dual-clock EBRs of the
FIFOs, whose output it attributes to the write clock, the time-of-day load
values that the register bus hands to `tod`, and the port and link resets.
So the crossing bounds are unchecked.

What limits timing, from the critical paths of seed 11:

- clk_core, 19.2 ns: port 7's reset synchronizer, the receive buffer's
  combinational ready, the packer's choice of the next port, and port 4's
  EBR read enable, across the die.
- clk_ref, 11.9 ns: the same pattern into the transmit MAC, from port 0's
  reset synchronizer through the transmit buffer's ready to the MAC's
  header decode.
- rgmii_rxc[7], 11.2 ns: the receive MAC's control decode on port 7, whose
  logic sits far from its bank 8 pins, with 4.5 ns and 3.3 ns routes.

## Run 6: registered ready outputs

Commit 291b72a registers the buffers' ready outputs, and commit 55bfff6
selects the statistics next to their counters. The netlist of 291b72a was
placed with the heap placer and routed with router2 on seeds 1 and 2. Both
routed. The log of these two runs was lost (the flow script was rewritten
while they ran), so the figures come from their `report.json`
(`scripts/timing_summary.py`):

| Clock | Target | Run 5, seed 11 | Run 6, seed 1 | Run 6, seed 2 |
|---|---|---|---|---|
| clk_core | 78.125 | 52.02 | 59.91 | 62.74 |
| clk_ref | 125 | 84.04 | 76.96 | 96.80 |
| rgmii_rxc[0] | 125 | 104.70 | 90.02 | 82.30 |
| rgmii_rxc[1] | 125 | 99.16 | 93.83 | 115.31 |
| rgmii_rxc[2] | 125 | 135.43 | 105.30 | 117.27 |
| rgmii_rxc[3] | 125 | 129.28 | 126.79 | 109.73 |
| rgmii_rxc[4] | 125 | 113.25 | 106.47 | 114.64 |
| rgmii_rxc[5] | 125 | 114.97 | 108.79 | 108.31 |
| rgmii_rxc[6] | 125 | 113.93 | 139.90 | 129.94 |
| rgmii_rxc[7] | 125 | 88.98 | 98.98 | 111.35 |
| clk_link_tx_word | 125 | 131.51 | 122.61 | 111.91 |
| clk_link_rx_word | 125 | 150.67 | 138.75 | 145.24 |

Utilization: 46,024 TRELLIS_COMB, 48,503 TRELLIS_FF, 140 DP16KD, 13 DCCA,
2 EHXPLLL.

Hold, from `scripts/check_hold.py` on the SDF of seed 2: every clock with
register-to-register paths meets hold, worst slack +0.359 ns on each of the
twelve (clk_ref has 66,793 register inputs, clk_core 27,531). clk_ref_90
drives only the TXC output registers and has no such path, which the check
reports as an error because it refuses a clock it cannot analyse. The SDF
has no check on the pads of the IDDR inputs, so input hold at the pins is
not covered.

The ready paths are gone from the top of the list. The critical paths of
seed 2 now are:

- clk_core, 15.9 ns: the upstream FIFO's full flag through the packer's
  choice of the next source to port 2's EBR read enable, with 5.0 ns of
  routing into the EBR. The packer issues its reads straight into the EBRs
  of all eight receive buffers, and it accepts no read latency above two
  cycles, so the read address cannot take a register stage near the EBRs.
- clk_ref, 10.3 ns: the time-of-day seconds to port 5's ingress stamp,
  8.95 ns of routing. One counter feeds sixteen consumers spread over the
  die.
- rgmii_rxc[0], 12.2 ns: the receive MAC's decode, 5.9 ns of routing from
  the input register to the logic, which the placer put far from the pins.
- clk_link_tx_word, 8.9 ns: the framer's block start and pause logic.


## Run 7: statistics selected in each port

The netlist of commit 616e656 adds the statistics selection next to each
counter (55bfff6) and the corrected credit limit (1fd56f9) to run 6. One
seed, heap placer, router2 (474 s), routed:

| Clock | Target | Run 7, seed 3 |
|---|---|---|
| clk_core | 78.125 | 60.76 |
| clk_ref | 125 | 90.25 |
| rgmii_rxc[0] to [7] | 125 | 103.59, 111.72, 123.72, 127.31, 128.98, 120.02, 131.53, 104.11 |
| clk_link_tx_word | 125 | 119.80 |
| clk_link_rx_word | 125 | 139.47 |

45,994 TRELLIS_COMB, 48,503 TRELLIS_FF, 140 DP16KD. Four of the eight
receive clocks now pass. Synthesis by unit: register bus 2,006 LUTs (was
3,070, and the locator now carries its own counters' selection, 5,618),
total 43,015.

## Run 8: pipelined link framer

The netlist of commit 8770f27 adds the pipelined link framer (8ff4555), the
link counters on the core clock (9ebf503) and the Icarus rewrites to run 7.
Seed 3 as in run 7, heap placer (1,582 s, the machine was shared), router2
(440 s), routed. From `scripts/timing_summary.py`:

| Clock | Target | Run 7, seed 3 | Run 8, seed 3 |
|---|---|---|---|
| clk_core | 78.125 | 60.76 | 58.65 |
| clk_ref | 125 | 90.25 | 75.93 |
| rgmii_rxc[0] to [7] | 125 | 103.59, 111.72, 123.72, 127.31, 128.98, 120.02, 131.53, 104.11 | 100.64, 89.10, 104.46, 89.36, 110.62, 125.23, 111.63, 113.40 |
| clk_link_tx_word | 125 | 119.80 | 132.87 |
| clk_link_rx_word | 125 | 139.47 | 144.53 |

45,906 TRELLIS_COMB, 48,437 TRELLIS_FF, 140 DP16KD. The transmit link word
clock now passes. The other clocks moved with the placement of a changed
netlist, and nothing was done for them in this run. Its critical path is
now the read handshake of the upstream FIFO, whose combinational `rd_valid`
feeds the framer's entry start and comes back as the pop:

    Info:      logic  0.18  3.04 Source u_link_tx.framer.start_entry_LUT4_Z.F
    Info:    routing  1.24  4.28 Net up_rd_en (110,77) -> (116,69)
    Info:    routing  3.06  7.53 Net u_up_fifo.advance (116,69) -> (116,72)
    Info: 1.12 ns logic, 6.41 ns routing

Hold, from `scripts/check_hold.py` on the SDF: every clock with
register-to-register paths meets hold, worst slack +0.359 ns on each of the
twelve. The script exits with one error, as in run 6, because clk_ref_90 has
no such path. Only one seed was routed.

## Run 9: read stream and time-of-day tree

The netlist of commit d366ff4 merges the receive read stream (read stage,
prefetch FIFO and two register slices per port), the time-of-day tree of
four branch and sixteen leaf copies, and the pipelined link framer. It has
52,602 TRELLIS_COMB and 56,778 TRELLIS_FF after packing (67 % of the
flip-flops, up from 48,437 in run 8).

With flow/pnr.sh as it was, seeds 1 and 2 stopped in the heap placer's
first legalisation:

    Info: Running main analytical placer, max placement attempts per cell = 10000.
    ERROR: Unable to find legal placement for cell 'port[2].u_rx_mac.wr_data_TRELLIS_FF_Q_12' of type 'TRELLIS_FF' after 10001 attempts

The limit is the square of the cell count divided by eight, computed in a
32-bit int. Run 8 printed a limit of 51,440,098 and this netlist 10,000,
the floor, because the square wraps to a negative number at this size. A
maximum density of 0.7 (`--placer-heap-beta`) failed in the same way.
`--placer-heap-cell-placement-timeout 0` switches the limit off (the option
sets the divisor, and zero disables it). With it seed 2 placed (2,419 s on
a machine loaded with other runs) and routed (router2, 446 s). Seed 1 spent
1,754 s in its first legalisation and was stopped. The option is now in
flow/pnr.sh.

| Clock | Target | Run 7, seed 3 | Run 9, seed 2 |
|---|---|---|---|
| clk_core | 78.125 | 60.76 | 70.93 |
| clk_ref | 125 | 90.25 | 92.89 |
| rgmii_rxc[0] to [7] | 125 | 103.59, 111.72, 123.72, 127.31, 128.98, 120.02, 131.53, 104.11 | 99.20, 117.79, 129.50, 95.75, 98.02, 85.88, 90.65, 98.73 |
| clk_link_tx_word | 125 | 119.80 | 114.92 |
| clk_link_rx_word | 125 | 139.47 | 149.68 |

The packer's read paths into the EBRs are gone from the reports. The
critical paths now are resets and the register bus:

- Five of the eight receive clocks and clk_ref fail on a reset
  synchronizer's output that drives a whole unit across the die, for
  example `rx_rst[5]` from (33,48) to the LSR of a receive MAC flip-flop at
  (93,36), 10.96 ns of routing, and `port[7].rst_port_ref` to the ingress
  stamp, 10.08 ns.
- clk_core, 14.1 ns: the register bus request register through its
  decode to the index of the locator's counter selection, 11.6 ns of it
  routing.
- rgmii_rxc[0] and [7]: the receive MAC's control decode spread over 40
  columns, as in run 7.
- clk_link_tx_word: the framer's lock and pause logic, again placed far
  apart (3.5 ns and 2.0 ns routes).

Fixes for the next run: every unit takes a local copy of its reset
(`reset_local`, asserted with its source and released one clock later), so
a synchronizer drives only a few copies, and the register bus registers the
counter indices when it takes a request (commits d63f88d and 96214f6).

## Run 10: local reset copies and registered counter index

The netlist of commit 96214f6 adds a local reset copy to each unit and the
registered counter indices of the register bus to run 9 (48,156 LUTs,
56,831 FFs in synthesis). Placed with the attempt limit off. Seeds 1 and 3
spent 36 and 14 minutes in the first legalisation; seed 1 was stopped
after its first iteration, seed 3 was still placing when this record was
written. The static placer was tried on seeds 1 and 2 and had not finished
"Strict legalising 68940 cells" after 25 minutes, so both were stopped.
Seed 2 placed (3,813 s, beside other runs) and routed (router2, 1,009 s):

| Clock | Target | Run 9, seed 2 | Run 10, seed 2 |
|---|---|---|---|
| clk_core | 78.125 | 70.93 | 41.05 |
| clk_ref | 125 | 92.89 | 73.20 |
| rgmii_rxc[0] to [7] | 125 | 99.20, 117.79, 129.50, 95.75, 98.02, 85.88, 90.65, 98.73 | 97.72, 104.54, 113.30, 122.44, 134.79, 112.11, 138.20, 102.88 |
| clk_link_tx_word | 125 | 114.92 | 109.00 |
| clk_link_rx_word | 125 | 149.68 | 127.88 |

The copies did not do what they were meant to. The keep attribute sat on
the variable, not on the process, so synthesis merged the equal copies of
each source back into one flop, and the placer then put the core copy at
one edge:

    Info:   clk-to-q  0.40  0.40 Source u_regbus.reset_copy.held_TRELLIS_FF_Q.Q
    Info:    routing 23.68 24.07 Net u_down_fifo.rd_busy_LUT4_Z_D[1] (4,24) -> (90,89)

clk_ref fails the same way (`port[6].u_ingress_stamp.reset_copy` into the
transmit MAC of port 6, 12.98 ns). A test design of four copies of one
source synthesizes to one flop with the old attribute and four with the
keep on the process (commit 98b5ab9), which has not been placed yet. The
receive clocks gained on five ports, where their resets are no longer the
worst paths. rgmii_rxc[0] now fails on the receive MAC's data path,
spread from the pins at (30,4) to (70,78), and clk_link_tx_word on the
framer's lock and pause logic spread over 74 columns (the framer of this
netlist predates commit e4fb84a).

Hold, from `scripts/check_hold.py` on the SDF: met on every clock with
register paths, worst slack +0.359 ns, and clk_ref_90 has none, as
expected. `scripts/check_crossings.py` classifies all 9,410 paths between
clocks and fails one bound: the transmit statistics value reaches the
register bus 10.27 ns after its request toggle, against 9.07 ns.
The placement is in `runs/full_size_run10_placement.png`, and run 9's in
`runs/full_size_run9_placement.png`.

## Run 11: kept reset copies, no floorplan

The netlist of commit 2c3848b keeps one reset copy per unit (57,182 FFs in
synthesis, 140 EBRs). Seeds 1 to 4 ran side by side with the placer options
of run 10 and no floorplan. None left the heap placer's first strict
legalisation: after 1 h 50 min (63 min of CPU each, on a machine loaded to
about twice its cores) seeds 3 and 4 were stopped, and seeds 1 and 2 were
stopped at 2 h 16 min, still in that legalisation. In run 10 the same step
took 14 to 36 minutes. The run gave no timing. What it does show is that
this netlist cannot be placed without regions in the time a run has: the
floorplan runs of the same design (next section) left the heap placer in
15 minutes.

## Floorplan runs

The netlist of commit ad0e777 (the RTL of 2c3848b, with the kept reset
copies and the framer of e4fb84a) has 52,932 TRELLIS_COMB and 57,182
TRELLIS_FF after packing. It was placed with the heap placer, the attempt
limit off, and routed with router2, with `FLOORPLAN=1`.

The floorplan of the pin plan's earlier revision no longer applies to this
netlist. The core units have grown, and the script stops:

    floorplan: ['locator', 'packer', 'register bus'] need more than 123 places

**Why the refinement stopped.** It does not crawl, it hangs. The annealer
draws a new place for a bound cell within three tiles of it, after
clamping the cell into the bounding box of its region, and draws again
until the place lies in the region. A swap moves the cell on the target
place to the old place without checking that cell's region, so bound cells
get pushed out. A port cell pushed three tiles deep into a buffer box,
which was cut out of the port region, has no legal draw left, and the loop
never ends. Run A shows this. It is the old plan without its core regions,
seed 3, placement only, with `--verbose`:

    05:28:10 iter #3: temp = 0.000000, timing cost = 3518, wirelen = 647472, dia = 3, Ra = 0.11
    05:28:32 iter #4: temp = 0.000000, timing cost = 3549, wirelen = 639504, dia = 3, Ra = 0.10
    05:28:34 Info:   at iteration #5: temp = 0.000000, timing cost = 3626, wirelen = 639504

Nothing followed in 8 minutes. One thread ran at 100 %, and all of
`perf`'s samples fell into one 8 KB stretch of code, most of them in a hash
look-up. The places under test, read from the process with gdb, covered
X115..121 Y48..54, the 7 by 7 tiles around (118, 51). That window lies
wholly in the box of receive buffer 5 (X105..121 Y38..54), a hole in port
5's region. The pin plan (Floorplan, Refinement) gives the details.

**Change.** `flow/floorplan.py` now makes plain rectangles only: one
region per port (receive MAC, ingress stamp, transmit MAC, statistics
selections, time-of-day copies) on the edge of its pins, and one for
`u_link_tx` on the right edge next to the link transmit pins. Buffers,
read stream, locator, packer and register bus are left to the placer. At
70 % fill router2 was diverging on both seeds (runs B and C) when they were stopped, so the regions
were sized for 55 % (run D), below the device's 63 % of LUTs and 68 % of
FFs.

| Run | Regions | Seed | Heap | Refinement | Router2 | Outcome |
|---|---|---|---|---|---|---|
| A | ports and buffers (holes), 70 % | 3 | 1,284 s | hung in iteration 5 | | stopped after 8 min in iteration 5 |
| B | ports and link tx, 70 % | 2 | 879 s | 715 s, 35 iterations | 366 overused wires at iteration 30, 1,350 at 55 | stopped |
| C | ports and link tx, 70 % | 3 | 892 s | 697 s, 36 iterations | 151 at iteration 65, 457 at 86 | stopped |
| D | ports and link tx, 55 % | 2 | 1,197 s | 979 s, 45 iterations | 0 at iteration 70, 858 s | **routed** |
| E | ports and link tx, 55 % | 3 | 1,376 s | 841 s | 8,306 at iteration 10, 8,969 at 16 | stopped |
| F | ports and link tx, 55 % | 1 | 1,553 s | 846 s, 46 iterations | 0 at iteration 160, 1,077 s | **routed** |
| G | none (control for D) | 2 | still in the first legalisation after 119 min | | | stopped |

Runs D and F against run 10 (seed 2, no floorplan, netlist of 96214f6),
Fmax after routing in MHz:

| Clock | Target | Run 10, seed 2 | Run D, seed 2 | Run F, seed 1 |
|---|---|---|---|---|
| clk_core | 78.125 | 41.05 | 71.38 | 61.60 |
| clk_ref | 125 | 73.20 | 75.17 | 89.77 |
| rgmii_rxc[0] | 125 | 97.72 | 142.23 | 145.84 |
| rgmii_rxc[1] | 125 | 104.54 | 131.75 | 151.35 |
| rgmii_rxc[2] | 125 | 113.30 | 120.41 | 148.06 |
| rgmii_rxc[3] | 125 | 122.44 | 127.76 | 125.91 |
| rgmii_rxc[4] | 125 | 134.79 | 143.88 | 130.31 |
| rgmii_rxc[5] | 125 | 112.11 | 140.55 | 139.63 |
| rgmii_rxc[6] | 125 | 138.20 | 136.13 | 138.48 |
| rgmii_rxc[7] | 125 | 102.88 | 137.36 | 121.15 |
| clk_link_tx_word | 125 | 109.00 | 136.04 | 151.52 |
| clk_link_rx_word | 125 | 127.88 | 148.15 | 127.06 |

On both routed seeds seven of the eight receive clocks and both link word
clocks pass. The netlists differ, so the gain of clk_core (the reset
copies of 98b5ab9) is not the floorplan's. The control without regions
on the same netlist (run G) did not get through the heap placer's first
legalisation in two hours, and no run on main finished while these ran,
so there is no same-netlist comparison. What is left, from run D:

- rgmii_rxc[2], 8.31 ns: the receive MAC's byte count through its
  frame-end compare to a word index enable, 6.45 ns of routing inside port
  2's region, which is 47 rows deep:

      Info:    routing  2.46  2.86 Net port[2].u_rx_mac.byte_count[6] (49,16) -> (54,16)
      Info:    routing  1.10  4.70 Net port[2].u_rx_mac.frame_end_LUT4_Z_C_LUT4_B_Z_LUT4_Z_C (55,16) -> (56,30)
      Info:    routing  1.24  7.58 Net port[2].u_rx_mac.ctl_rise_..._LUT4_Z_D_Z[1] (60,31) -> (49,27)

- clk_ref, 13.3 ns: the register bus's statistics read enable, which goes
  to all eight ports and now has to reach both edges:

      Info:    routing  10.07  13.30 Net tx_stat_read (24,33) -> (84,75)

- clk_core, 14.0 ns: the core reset, driven by one flop in the corner of
  the die, into the upstream FIFO and the packer:

      Info:   clk-to-q  0.40  0.40 Source port[0].activity_sync.rst_TRELLIS_FF_Q.Q
      Info:    routing  8.94  9.34 Net rst_core (2,16) -> (121,72)

Run F fails rgmii_rxc[7] on the receive MAC's byte count and frame-end
path as above, here in port 7 (8.25 ns), clk_ref on the same statistics read (10.85 ns), and clk_core on a
reset copy of port 6's read stage that also drives the read stages of
ports 0 and 7, so synthesis has merged the copies of different ports:

    Info:   clk-to-q  0.40  0.40 Source port[6].u_rx_read.port_reset_copy.held_TRELLIS_FF_LSR_Q_TRELLIS_FF_Q_2.Q
    Info:    routing  14.00  14.40 Net port[0].u_rx_read.write_word_..._CCU2C_A0_B0[0] (56,60) -> ...

`scripts/region_check.py` finds 83 of 29,780 bound cells outside their
regions after run D, 45 of them from the link transmit region (up to 6
tiles out) and at most 9 per port (up to 3 tiles out). These are the cells
that swaps pushed out (67 after run F, 35 of them from the link transmit
region, up to 8 tiles out). The placement of run D is in
`runs/full_size_floorplan_placement.png`.

Hold, from `scripts/check_hold.py` on run D's SDF: met on every clock with
register paths, worst slack +0.359 ns. `scripts/check_crossings.py`
classifies 9,155 paths between clocks and fails the same bound as in run
10, further off: the transmit statistics value reaches the register bus
13.30 ns after its request, against 9.11 ns, because the ports now sit at
the edges. Run F meets hold as well (+0.359 ns) and fails the same bound
(10.85 ns against 8.70 ns).

Run E, the same plan on seed 3, was stopped at iteration 16 of router2,
with the overuse rising from 8,306 wires at iteration 10 to 8,969. Its
heatmap
(`--router2-heatmap`) at iteration 12 puts the overuse in the middle of
the die, in columns 48 to 87 and rows 48 to 80, between the two port
bands. The port regions at 55 % take rows 2 to 48 and 72 to 93, so the
locator, packer, register bus, read streams and link lanes, about 21,000
LUTs and 28,000 FFs, are left 23 rows of their own and the free places of
the port regions. At 70 % (runs B and C) the ports leave more of the middle
but are packed more tightly themselves. Neither fill gives router2 margin
on every seed.

## Run 12: floorplan on the kept spent count and statistics index

The netlist of commit abb2df1 adds to run 11 the packer's spent count in
each upstream entry (the upstream link FIFO grows to 160 bits and five
EBRs) and the register bus's registered statistics port index: 57,231 FFs
and 141 EBRs in synthesis. It was placed with the floorplan of the
floorplan runs above (port and link transmit rectangles at 55 %,
`flow/floorplan.py` of commit 095a298), seeds 1 to 4.

The heap placer finished in 1,893 s on seed 4 and 2,251 s on seed 1, with
1,458 and 1,862 s of strict legalisation, beside nine other jobs. Seeds 2
and 3 were stopped in their refinement to make room for run 13. After
placement nextpnr estimated:

| Clock | Target | Seed 1 | Seed 4 |
|---|---|---|---|
| clk_core | 78.125 | 61.51 | 55.77 |
| clk_ref | 125 | 75.12 | 69.31 |
| rgmii_rxc[0] to [7] | 125 | 96.69, 138.08, 118.69, 134.43, 139.18, 141.50, 144.78, 116.97 | 128.95, 145.33, 107.67, 127.11, 126.12, 141.50, 160.59, 109.81 |
| clk_link_tx_word | 125 | 153.96 | 152.51 |
| clk_link_rx_word | 125 | 129.79 | 136.37 |

Router2 did not converge on either seed. Overused wires fell to 656 at
iteration 27 on seed 1 and 631 at iteration 31 on seed 4, then rose again
to 3,085 and 3,033 by iteration 50 and 47, where both were stopped. Run D
of the floorplan runs (seed 2, the netlist of ad0e777) had fallen to 142
by iteration 30 and to zero at 70. No timing after routing came of this
run.

## Run 13: resets of the link FIFOs and the statistics read pulse

The netlist of commit aa47440 adds to run 12 a link FIFO write side whose
reset reaches only the set of its handshake request, and a register of
the statistics read pulse beside each port (57,240 FFs, 141 EBRs; 52,989
TRELLIS_COMB after packing). Both come from run D, where clk_core failed
on `rst_core` routed 8.9 ns into the upstream FIFO's busy term and on
through the packer, and clk_ref on the read pulse routed 10 ns to the
far ports. Placed with the same floorplan, seeds 1 to 4.

| Seed | Heap | Refinement | Router2 | Outcome |
|---|---|---|---|---|
| 1 | 1,214 s | 687 s | 1,501 s, 0 overused wires at iteration 107 | routed |
| 2 | 1,067 s | | 243 overused wires at iteration 36, 391 at 54 | stopped |
| 3 | | | | stopped in the heap placer's iteration 7 |
| 4 | 838 s | | 288 at iteration 42, 629 at 54 | stopped |

The placements of seeds 1 and 2 were also given to router1, which routed
4,000 of 265,096 arcs in 437 s and was stopped: at that rate it needs
hours. Router2 converges on some placements and not on others, and the
floorplan runs place its overuse between the two bands of port regions,
where the core units are squeezed.

| Clock | Target | Run D, seed 2 | Run F, seed 1 | Run 13, seed 1 |
|---|---|---|---|---|
| clk_core | 78.125 | 71.38 | 61.60 | 68.44 |
| clk_ref | 125 | 75.17 | 89.77 | 75.23 |
| rgmii_rxc[0] to [7] | 125 | 142.23, 131.75, 120.41, 127.76, 143.88, 140.55, 136.13, 137.36 | 145.84, 151.35, 148.06, 125.91, 130.31, 139.63, 138.48, 121.15 | 146.86, 137.31, 127.36, 140.39, 145.84, 140.23, 124.52, 135.30 |
| clk_link_tx_word | 125 | 136.04 | 151.52 | 127.36 |
| clk_link_rx_word | 125 | 148.15 | 127.06 | 136.11 |

Seven receive clocks and both link word clocks pass; rgmii_rxc[6] misses
by 0.03 ns on the receive buffer's released-pointer decode. clk_core and
clk_ref now fail on reset routes that cross the die in one cycle:

    Info:   clk-to-q  0.40  0.40 Source u_regbus.reset_copy.held_TRELLIS_FF_Q.Q
    Info:    routing 13.93 14.32 Net u_regbus.rst_local (4,27) -> (94,84)
    Info:      setup  0.29 14.61 Sink u_regbus.u_config_cdc.held_TRELLIS_FF_Q_334.LSR

    Info:   clk-to-q  0.40  0.40 Source rst_ref_TRELLIS_FF_Q.Q
    Info:    routing 12.17 12.57 Net rst_ref (4,26) -> (74,93)
    Info:      setup  0.29 13.29 Sink port[6].ref_reset.stage_TRELLIS_FF_Q_1.LSR

The register bus's reset copy sits beside the core synchronizer in the
corner, while the held values of its configuration crossing sit beside
the ports they feed, and each port's reset synchronizer takes `rst_ref`
straight from its synchronizer. Commit 8dd738c gives each port a copy of
`rst_ref` and `rst_core` and each register bus crossing a copy of the
bus's reset (run 14).

Hold, from `scripts/check_hold.py` on the SDF: met on every clock with
register paths, worst slack +0.359 ns, and clk_ref_90 has none.
`scripts/check_crossings.py` classifies all 7,990 paths between clocks
with no error; the transmit statistics bound that runs 10, D and F missed
is met. `scripts/region_check.py` finds 49 of 29,936 bound cells outside
their regions, at most 7 tiles out. The placement is in
`runs/full_size_run13_placement.png`.

## Run 14: per-port copies of the system resets

The netlist of commit 8dd738c gives each port its own copies of `rst_ref`
and `rst_core` ahead of its reset synchronizers, read stage and slices,
and each crossing of the register bus its own copy of the bus's reset
(57,265 FFs, 141 EBRs). Placed with the same floorplan, seeds 1 to 4.

| Seed | Heap (strict legalisation) | Refinement | Router2 |
|---|---|---|---|
| 1 | 1,732 s (1,479 s) | 903 s | 1,011 overused wires at iteration 25, stopped |
| 2 | 1,401 s (1,159 s) | 798 s | 816 s, routed |
| 3 | 1,534 s (1,294 s) | 608 s | 694 s, routed |
| 4 | 1,892 s (1,651 s) | 624 s | 958 s, routed |

nextpnr's estimates after placement, before routing, in MHz:

| Clock | Target | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_core | 78.125 | 76.98 | 82.29 | 79.85 |
| clk_ref | 125 | 77.54 | 84.45 | 80.65 |
| rgmii_rxc[0] to [7] | 125 | 108.39, 140.27, 126.12, 134.43, 142.73, 159.69, 162.26, 134.63 | 136.22, 146.65, 152.18, 117.04, 136.69, 148.13, 128.95, 127.02 | 138.95, 138.93, 122.29, 129.13, 162.95, 132.22, 126.57, 138.95 |
| clk_link_tx_word | 125 | 166.69 | 166.14 | 160.08 |
| clk_link_rx_word | 125 | 142.39 | 129.79 | 126.73 |

The estimates are not the routed figures: run 13's seed 1 estimated
clk_core 79.42 and clk_ref 89.61 before routing and routed at 68.44 and
75.23.

Routed, in MHz:

| Clock | Target | Run 13, seed 1 | Run 14, seed 2 | Run 14, seed 3 | Run 14, seed 4 |
|---|---|---|---|---|---|
| clk_core | 78.125 | 68.44 | 64.12 | 71.15 | 70.66 |
| clk_ref | 125 | 75.23 | 96.04 | 78.70 | 88.20 |
| rgmii_rxc[0] to [7] | 125 | 146.86, 137.31, 127.36, 140.39, 145.84, 140.23, 124.52, 135.30 | 144.32, 145.60, 131.10, 143.16, 147.97, 165.73, 141.80, 126.53 | 125.55, 148.04, 123.40, 123.79, 137.14, 144.30, 138.56, 134.19 | 145.84, 142.84, 122.88, 129.89, 139.04, 146.28, 154.11, 135.83 |
| clk_link_tx_word | 125 | 127.36 | 137.93 | 139.65 | 157.28 |
| clk_link_rx_word | 125 | 136.11 | 140.88 | 140.31 | 134.99 |

On seed 2 every receive clock and both link word clocks pass, and
clk_ref is at its best so far. The reset routes of run 13 are gone from
the worst paths but one, `rst_ref` into port 6's ingress stamp, which the
per-port copies do not cover:

    Info:   clk-to-q  0.40  0.40 Source port[0].ref_copy.rst_in_TRELLIS_FF_Q.Q
    Info:    routing  9.73 10.13 Net rst_ref (2,15) -> (108,90)

clk_core now fails on the packer's record pick, the chain from the
candidate selection through the current record's last word to the next
pick, spread over 12 columns and 8 rows (13.6 ns of routing on seed 2,
12.8 ns on seed 3):

    Info:   clk-to-q  0.40  0.40 Source u_packer.cand_select_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q.Q
    Info:    routing  7.61  8.01 Net u_packer.cand_select_TRELLIS_FF_DI_1_Q[2] (82,66) -> (87,59)

and clk_ref on seed 3 on the configuration crossing's load enable, which
reaches all 560 held values beside the ports they feed (9.0 ns of
routing). Both need a change of structure: a packer region or a shorter
pick chain, and a configuration crossing per port.

Hold on seed 2, from `scripts/check_hold.py`: met on every clock with
register paths, worst slack +0.359 ns, none on clk_ref_90.
`scripts/check_crossings.py` classifies all 7,990 paths between clocks of
seed 2 with no error. `scripts/region_check.py` finds 85 of 29,781 bound
cells outside their regions, at most 8 tiles out. The placement of seed 2
is in `runs/full_size_run14_placement.png`.

## Run 15: reset relays, per-port settings crossings, timing ripup

Commit 1b65f52 routes each port's copies of `rst_ref` and `rst_core`
through a relay copy placed on the way, gives each port's settings a
crossing of its own (66 bits) with a reset copy beside the port instead of
one 560-bit bundle, decodes the source of a core register read in the
decode state, and loads the packer's merge word on every cycle, so that
`take` no longer drives 128 enables (34,661 LUT4, 57,337 FFs). Same
floorplan. Seeds 1 and 2 ran the flow as it was; seeds 3 and 4 added
router2's timing-driven ripup (`--tmg-ripup`), because the worst paths of
run 14 had single hops of 4 to 7 ns between neighbouring tiles, a router
detour rather than distance. Seed 5 added `--placer-heap-beta 0.75` and
router2's congestion heat map to the ripup. Five runs and other
simulations shared the machine, so heap placement took 2,000 to 2,100 s.

Routed, in MHz:

| Clock | Target | Seed 1 | Seed 3 (`--tmg-ripup`) |
|---|---|---|---|
| clk_core | 78.125 | 57.39 | **78.16** |
| clk_ref | 125 | 94.67 | 124.50 |
| rgmii_rxc[0] to [7] | 125 | 132.78, 133.58, 124.67, 146.01, 141.28, 160.49, 153.07, 122.19 | 131.37, 129.67, 149.50, 130.23, 148.30, 141.36, 138.10, 148.26 |
| clk_link_tx_word | 125 | 153.75 | 149.39 |
| clk_link_rx_word | 125 | 148.21 | 149.90 |

Seed 3 is the first routed run to meet clk_core, with every receive clock
and both link word clocks. clk_ref misses by 0.03 ns, inside port 4's
transmit MAC, on a 4.7 ns hop of 14 tiles in its header read:

    Info:   clk-to-q  0.40  0.40 Source port[4].u_tx_mac.core.head_kind_TRELLIS_FF_Q...
    Info:    routing  4.72  ...  (87,36) -> (92,27)
    Info:      setup  0.00  8.03 Sink port[4].u_tx_mac.core.word0_TRELLIS_FF_Q_74.DI

Seed 1, without the ripup, misses clk_core on a new reset route. The
settings registers of the register bus followed their crossings to the
ports, while the bus's reset copy stayed in the corner:

    Info:   clk-to-q  0.40  0.40 Source u_regbus.reset_copy.held_TRELLIS_FF_Q.Q
    Info:    routing 16.74 17.14 Net u_regbus.rst_local (4,29) -> (80,85)
    Info:      setup  0.29 17.43 Sink u_regbus.port_transmit_TRELLIS_FF_Q_7.LSR

and on seed 3 the data of a settings write reached those registers at
11.8 ns. Commit 82c073f gives each port's settings a block of their own,
with a relayed reset copy and a registered write (run 16), and makes
`--tmg-ripup` part of `flow/pnr.sh`.

Router2 did not converge on the other three placements, which were
stopped: seed 2 (flow as it was) rose again from 284 overused wires at
iteration 40 to 1,674 at iteration 73, seed 4 (ripup) had 1,553 at
iteration 42 with 611 failing arcs, and seed 5 (ripup, heap density 0.75)
3,331 at iteration 22. The heat map of seed 5 puts the overuse in
X54..96, Y50..80, where the eight read streams meet the packer and the
locator, between the bands of port regions.

Hold on seed 3, from `scripts/check_hold.py`: met on every clock with
register paths, worst slack +0.359 ns. `scripts/check_crossings.py` on
seed 3: 8,006 paths between clocks, 0 errors. `scripts/region_check.py`: 60 of 29,364 bound cells outside their
regions, at most 5 tiles out. The placement of seed 3 is in
`runs/full_size_run15_placement.png`.

## Run 16: `make release` at commit 82c073f

Commit 82c073f gives each port's settings registers a block of their own
with a relayed reset copy and a registered write, and makes router2's
timing ripup part of the flow. `make release` ran from a clean clone,
seeds 1 to 4 side by side (57,633 FFs, 34,691 LUT4). Placement went as
before, and the estimates before routing met clk_core on three seeds:

| Seed | Heap | Refinement | clk_core estimate | clk_ref estimate | Router2 when stopped |
|---|---|---|---|---|---|
| 1 | 1,350 s | 1,009 s | 82.29 | 89.11 | iteration 67, 1,756 overused wires, 1,644 failing arcs |
| 2 | 1,602 s | 1,159 s | 80.24 | 92.17 | iteration 22, 2,210 overused, 971 failing |
| 3 | 1,370 s | 947 s | 78.68 | 90.11 | iteration 20, 2,712 overused, 208 failing |
| 4 | 1,189 s | 730 s | 65.91 | 89.11 | iteration 33, 2,710 overused, 2,404 failing |

Router2 converged on none of them. With the ripup the failing arcs grow
from one iteration to the next, and the overuse with them, so the four
runs were stopped after 50 to 70 minutes of routing. Of seven placements
routed with the ripup, one converged (run 15, seed 3). The ripup can only
close timing where the router has room, so the congestion between the
bands of port regions has to go first (run 17).

## Run 17: receive stream pipes, commit 8f865ef

Commit 8f865ef carries each receive stream to the packer in plain register
stages and a FIFO in distributed RAM, paced by credits, in place of the
skid slices whose enables drove 141 to 282 flops each. Synthesis gives
32,574 LUT4, 6,568 CCU2C, 674 DPR16X4 and 56,657 FFs. Six seeds were
placed side by side from a copy of the commit, seeds 1 to 3 with the
timing ripup of `flow/pnr.sh` and seeds 4 to 6 without it (seed 6 wrote
router2's heat maps). The heap placer took under 30 minutes on every seed,
against 40 to 45 in run 16, and router2 now converges far better: seed 4
routed in 104 iterations without overuse, and seed 2 with the ripup came
to no overuse at iteration 271.

| Clock | Target | Run 15 seed 3 | Run 17 seed 4 (no ripup) |
|---|---|---|---|
| clk_core | 78.125 | 78.16 | 68.67 |
| clk_ref | 125 | 124.50 | 99.77 |
| rgmii_rxc[0] to [7] | 125 | 129.67 to 149.50 | 151.54, 121.39, 102.17, 115.63, 135.83, 143.37, 146.89, 133.94 |
| clk_link_tx_word | 125 | 149.39 | 149.10 |
| clk_link_rx_word | 125 | 149.90 | 125.16 |

The critical paths of seed 4 have three causes:

    Info:   clk-to-q  0.40  0.40 Source u_regbus.reset_copy.held_TRELLIS_FF_Q.Q
    Info:    routing 13.88 14.28 Net u_regbus.rst_local (3,44) -> (66,61)
    Info:      setup  0.29 14.56 Sink u_regbus.status_sync[6].u_sync...LSR

The register bus's reset copy sat beside the MDIO pins at the left edge
and reached its status synchronizers in the middle. Port 3's receive clock
is limited by the Gray-to-binary conversion of the release pointer, mapped
as eleven LUTs in series (8.65 ns). The others, clk_ref in port 2's
transmit MAC and the receive clock of port 2, are hops of 5 to 7 ns
between tiles a few columns apart, all near EBR row 46. The placement of
the EBRs explains them: the eight EBRs of one buffer were spread over up
to 80 columns and over rows 22, 46 and 70 (port 2's receive buffer from
column 4 to 87, port 1's transmit buffer over three rows), so the words of
every buffer crossed the port regions. The heat map of seed 6 keeps its
last overuse at X32..63 Y32..47, around row 46.

Hold on seed 4, from `scripts/check_hold.py`: met on all 13 clocks, worst
+0.359 ns. `scripts/check_crossings.py`: 8,006 register paths, 1 error,
the register-read index of the reference crossing reaching port 4's
transmit statistics in 11.03 ns against its bound of 8.875 ns.
`scripts/region_check.py`: 106 of 29,556 bound cells outside their
regions, at most 6 tiles. The placement of seed 4 is in
`runs/full_size_run17_placement.png`.

Seed 1 (ripup) was stopped at iteration 59 with its failing arcs rising
from 81 to 930. Seeds 5 and 6 (no ripup) and 3 (ripup) were stopped after
180 to 220 and 64 iterations with 44, 33 and 298 wires still overused,
all around row 46. Seed 2 (ripup) holds 18 failing arcs with no overuse:
router2 keeps ripping them up until iteration 1,500 before it reports.

The fixes go into run 18 (commits 28d5a04 and 9534256): the floorplan
gives each buffer's eight EBRs adjacent sites in one row beside its port,
the conversion is a parity tree per bit, and the register bus's status
synchronizers take no reset while its first reset copy drives only further
copies placed with their logic.

## Run 18: block RAM rows, commits 28d5a04 and 9534256

The floorplan gives each buffer's eight EBRs adjacent sites in one row,
transmit buffers of the top ports in row 22 and receive buffers in row 46,
and the RTL takes the fixes of run 17 (release pointer conversion, register
bus resets). Synthesis: 32,588 LUT4, 6,568 CCU2C, 674 DPR16X4, 56,660 FFs.
Five seeds were placed; the estimates of clk_core fell to 61 to 64 MHz on
the four that finished placing, so seeds 3 to 5 were stopped and seeds 1
and 2 (no ripup) routed. Router2 now needs 49 and 59 iterations and
1,146,000 wires against 1,170,000 in run 17, and routed in 645 s.

| Clock | Target | Run 17 seed 4 | Run 18 seed 1 | Run 18 seed 2 |
|---|---|---|---|---|
| clk_core | 78.125 | 68.67 | 67.66 | 67.82 |
| clk_ref | 125 | 99.77 | 116.01 | 110.78 |
| rgmii_rxc[0] to [7] | 125 | 102.17 to 151.54, three short | 117.91 to 150.31, port 2 short | 119.53 to 158.35, port 7 short |
| clk_link_tx_word | 125 | 149.10 | 137.01 | 146.35 |
| clk_link_rx_word | 125 | 125.16 | 140.61 | 144.26 |

clk_ref gained 16 MHz from the compact buffers, and the transmit MAC's
paths now miss by under 0.9 ns. clk_core is limited by the packer, whose
cells spread over 41 columns (10 to 90 % of them between X74 and X115):

    Info:   clk-to-q  0.40  0.40 Source u_packer.cur_free_TRELLIS_FF_CE.Q (59,69)
    Info:    routing  3.74  4.14 ... -> u_packer.queue_pop_... (86,69)
    Info:    routing  2.19  7.86 u_packer.take_LUT4_Z.F (86,80) -> u_packer.cur_free_LUT4_Z.D (59,69)
    Info:    routing  3.25 11.94 u_packer.move_LUT4_Z.F (59,69) -> u_packer.cand_free_LUT4_Z.D (87,86)
    Info:      setup  0.00 14.78 Sink u_packer.cand_free_..._TRELLIS_FF_Q.DI

and on seed 2 by the same chain entered from the credit check, placed 40
columns away beside the locator, with the locator's walker (the oldest
pending entry, 86 flops at 14.74 ns) next. The receive read stages
followed the stream pipes to the middle (median X72 Y59) instead of
staying beside their EBRs.

Hold: met on all 13 clocks on both seeds. Crossings: 0 errors on seed 2;
1 on seed 1, the register-read index reaching port 5's transmit
statistics in 8.900 ns against 8.845. Region check: 45 and 65 of 29,592
bound cells outside, at most 5 tiles. Placement of seed 1:
`runs/full_size_run18_placement.png`.

Fixes for the next runs: the rows of the two buffers are swapped, so that
the long hauls are those with register stages (commit dd7961d, run 19);
the packer gets a region between the bands (commit 06408fc, run 20); the
locator's walker reads its queue at head and head + 1 and only selects
(commit eb014df).

## Run 19: receive buffers by the pins, commit dd7961d

The rows of run 18 are swapped: the top ports' receive buffers take EBR
row 22 near their pins, their transmit buffers row 46 at the inner edge of
their regions, so each long haul is one with register stages. The netlist
is that of run 18. Seeds 1 and 2 routed without the ripup, seeds 3 and 4
with it. Router2 needed 55 to 58 iterations and 362 to 405 s.

| Clock | Target | Run 18 seed 1 | Seed 1 | Seed 2 | Seed 3 (ripup) |
|---|---|---|---|---|---|
| clk_core | 78.125 | 67.66 | 61.54 | **78.83** | 77.52 |
| clk_ref | 125 | 116.01 | 109.03 | 115.38 | 123.62 |
| rgmii_rxc[0] to [7] | 125 | port 2 short | port 7 at 113.39 | port 6 at 121.17 | all met, 137.67 to 159.77 |
| clk_link_tx_word | 125 | 137.01 | 153.78 | 131.30 | 134.95 |
| clk_link_rx_word | 125 | 140.61 | 139.94 | 149.54 | 147.56 |

Seed 2 is the first routed run since run 15 to meet clk_core, and seed 3
meets every clock but two, each within 1.6 %: clk_core by 0.1 ns on the
packer's record pick, and clk_ref by 0.09 ns on the read enable of port
6's transmit buffer, a compare of the pointers that goes straight into the
EBR because the bottom ports' buffers had no read stage:

    Info:   clk-to-q  0.40  0.40 Source port[6].u_tx_buffer.rd_commit_TRELLIS_FF_Q.Q (98,75)
    Info:    routing  1.52  7.83 port[6].u_tx_buffer.read_en_LUT4_Z.F (104,78) -> port[6].u_tx_buffer.memory.0.1.CEB (100,82)
    Info:      setup  0.26  8.09 Sink port[6].u_tx_buffer.memory.0.1.CEB

Seed 1 lost clk_core on a path that should not exist:

    Info:   clk-to-q  0.40  0.40 Source port[6].u_tx_buffer.write_staged.addr_stage[0]_TRELLIS_FF_Q_3.Q (34,63)
    Info:    routing 15.65 16.05 Net ... (34,63) -> (62,46)
    Info:      setup  0.20 16.25 Sink port[2].u_tx_buffer.memory.0.7.ADA7

The eight transmit buffers share the locator's write bus, so their write
stages were equal and synthesis kept one copy, port 6's, for all 64 EBRs.

Hold: met on all 13 clocks on seeds 1 to 3. Crossings: 0 errors on seeds
1 and 2; 1 on seed 3, the transmit statistics index at 11.004 ns against
8.842. Region check: 37 to 50 of 29,592 bound cells outside, at most 5
tiles. Seed 4 (ripup) held 14 failing arcs with no overuse at iteration
206 and was stopped. Placement of seed 3: `runs/full_size_run19_placement.png`.

Fixes (run 21): a keep on each buffer's write stage (commit cded798), a
read stage for the transmit buffers of ports 6 and 7 (the same commit), and
the statistics index registered beside the synchronizer and copied beside
each port (commit be38485).

## Run 20: a region for the packer, commit 06408fc

Run 19's placement of the packer spread its record pick over 30 columns.
Run 20 bound the packer to a region of the full height between the bands,
X90..111 Y49..71 at 54 % fill, with its queue's EBRs in row 70 under it
(netlist of run 18, seeds 1 and 2 without the ripup, seed 3 with it). The
placer's estimates of clk_core rose to 77.24, 81.95 and 81.66 MHz, from
63.40 to 70.93 in run 19, but router2 did not converge:

    Info:     iter=33 wires=1167265 overused=1776 overuse=1787 archfail=NA   (seed 1)
    Info:     iter=33 wires=1170479 overused=2504 overuse=2525 archfail=NA   (seed 2)
    Info:     iter=38 wires=1185519 overused=1425 overuse=1430 tmgfail=195 archfail=NA   (seed 3)

with the overuse rising again after iteration 24, where run 19 had none
left after 55 to 58 iterations. The eight read streams and the packer's
128-bit source mux meet inside the box. The runs were stopped, and commit
03debfa takes the region out again.

## Run 21: one transmit write stage per buffer, commit 03debfa

Commit 03debfa carries the fixes of run 19 (a kept write stage for each
transmit buffer, a read stage for the transmit buffers of ports 6 and 7,
the statistics index beside the synchronizer), the locator's walker with
two reads of its queue, the ingress stamp's zero before the time of day's
restart, and the floorplan of run 19. Synthesis: 32,995 LUT4, 6,571
CCU2C, 706 DPR16X4, 57,805 FFs, the 1,232 more FFs being the eight write
stages that synthesis had merged before. A first try at commit be38485
was stopped in placement, because its keep on the unpacked stage arrays
had not held (commit de62618 packs them).

The placer's estimates of clk_core rose to 69.67 to 81.46 MHz (63.40 to
70.93 in run 19), with clk_ref at 77.54 to 90.11. Router2 diverged on all
six seeds:

| Seed | Ripup | Estimate clk_core | Iteration when stopped | Overused wires | Failing arcs |
|---|---|---|---|---|---|
| 1 | no | 81.46 | 58 | 1,025 | |
| 2 | no | 79.32 | 141 | 855 | |
| 3 | yes | 76.10 | 87 | 427 | 1,018 |
| 4 | yes | 74.46 | 28 | 1,088 | 466 |
| 5 | no | 69.67 | 55 | 1,635 | |
| 6 | yes | 71.93 | 72 | 757 | 1,043 |

Seed 2 had come down to 103 overused wires at iteration 98 before rising
again, and the routes used 1,190,000 to 1,200,000 wires against 1,145,000
in run 19. The kept data stages put 1,152 flops at the inner edge of the
top port regions, next to row 46, where the last overuse of run 17 sat.
Commit f1833a5 keeps only the address, enable and commit stages per
buffer (run 22): the path of run 19 seed 1 was an address bit with 64
EBRs to reach, while each data bit reaches one EBR per buffer.

## Run 22: kept write addresses only, commit f1833a5

Commit f1833a5 keeps the transmit buffers' write address, enable and
commit stages one per buffer and lets the data stages merge again, with
everything else of run 21. Synthesis: 32,989 LUT4, 6,571 CCU2C, 706
DPR16X4, 56,797 FFs. Seeds 1 and 2 without the ripup and 3 and 4 with it.
Router2 converged again on three seeds (58, 66 and 93 iterations, 443 to
566 s, 1,155,000 to 1,163,000 wires); seed 4 held 1,007 failing arcs at
iteration 33 and was stopped.

| Clock | Target | Run 19 seed 3 | Seed 1 | Seed 2 | Seed 3 (ripup) |
|---|---|---|---|---|---|
| clk_core | 78.125 | 77.52 | 73.08 | 70.97 | 77.51 |
| clk_ref | 125 | 123.62 | 108.37 | 99.82 | 121.91 |
| rgmii_rxc[0] to [7] | 125 | all met | port 7 at 120.66 | port 4 at 109.99 | all met, 133.32 to 152.88 |
| clk_link_tx_word | 125 | 134.95 | 134.43 | 148.74 | 129.22 |
| clk_link_rx_word | 125 | 147.56 | 149.43 | 140.85 | 146.09 |

Seed 3 again meets every clock but clk_core (by 0.10 ns) and clk_ref (by
0.20 ns). The packer's pick no longer limits clk_core; the locator's
walker does, its commit decision running from the oldest entry through
the queue's second copy and the age compare to the port's commit register,
over hops of 3.54 and 2.31 ns between X38 and X60:

    Info:   clk-to-q  0.40  0.40 Source u_locator.oldest_TRELLIS_FF_Q_60.Q (38,63)
    Info:    routing  3.54  ... (38,63) -> (52,76)
    Info:    routing  2.31  ... (60,67) -> (60,56)
    Info:      setup  ...  12.90 Sink u_locator.wr_commit_TRELLIS_FF_Q_51

and clk_ref by the egress rewrite's header classification of port 2
(8.20 ns, head_class to parse_flagged). Seed 1 lost clk_ref in port 1's
ingress stamp, with hops of 1.4 to 2.2 ns across 17 rows of its region.

Hold: met on all 13 clocks on seeds 1 to 3. Crossings: 0 errors on all
three, over 6,729 register paths (the statistics index now ends beside the
synchronizer). Region check: 33 to 48 of 30,353 bound cells outside, at
most 5 tiles. Placement of seed 3: `runs/full_size_run22_placement.png`.

## Run 23: registered age compare, parser enables, stamp result stage, commit 2a39f5f

Commit 2a39f5f takes the two paths of run 22 seed 3 apart. The locator's
walker registers the age compare of the entry it reads, against the block
it will hold in the next cycle, so committable is one LUT from registers.
The egress parser keeps its state as coded: yosys had recoded it one-hot
and decoded it back for the enables, seven LUT levels at full size. The
ingress stamp registers its result candidates a cycle ahead of the output,
and the link clock sequencer takes the reference reset through a relay
and a copy (run 22 seed 2 had 9.34 ns on that net). Synthesis: 32,931
LUT4, 6,571 CCU2C, 706 DPR16X4, 57,693 FFs. Seeds 1 to 3 with the timing
ripup, 4 and 5 without.

| Clock | Target | Run 22 seed 3 | Run 23 seed 3 |
|---|---|---|---|
| clk_core | 78.125 | 77.51 | 77.48 |
| clk_ref | 125 | 121.91 | 124.84 |
| rgmii_rxc[0] to [7] | 125 | 133.32 to 152.88 | 125.96 to 160.57 |
| clk_link_tx_word | 125 | 129.22 | 143.20 |
| clk_link_rx_word | 125 | 146.09 | 133.14 |

Only seed 3 reported, after 191 router iterations in 750 s. Router2
diverged on seeds 2, 4 and 5 (overuse 1,495 to 4,742 and rising at
iterations 32 to 63), and seed 1 held 35 to 46 failing arcs without
overuse from iteration 213 to 662; all four were stopped. The placer's
clk_core estimates were 59.6 to 71.1 MHz against 67.9 to 72.8 in run 22.

The walker no longer appears. clk_core is short by 0.11 ns on the packer,
from the credit compare through `move` and the free candidate slot into
the pick logic, over hops of 3.34, 1.79 and 2.20 ns between X34 and X87:

    Info:   routing  3.34   3.73  ... (85,81) -> (41,71)   credit compare
    Info:   routing  1.79   7.77  ... (34,69) -> (64,69)   move
    Info:   routing  2.20  10.15  ... (64,69) -> (87,85)   cand_free
    Info:   setup    0.00  12.91  u_packer ... DI (86,85)

clk_ref is short by 0.01 ns on port 2's transmit word queue, three LUTs
with 2.90 and 3.34 ns of routing between X49 and X57 beside the transmit
buffer's EBR row. The ingress stamp's output of port 7 follows at 7.98 ns:
its 200 LUTs are spread over X31 to X62 of the port's region.

Hold: met on all 13 clocks (worst +0.359 ns). Crossings: 0 errors over
6,729 register paths. Region check: 29 of 29,690 bound cells outside, at
most 4 tiles. Placement of seed 3: `runs/full_size_run23_placement.png`.
The assertions added with the parser enables and the age compare were
seen to fail on planted faults (a UDP enable at byte 6 of the header, and
an age compare against the old block) in the unit tests.

## Run 24: the packer's held pick and registered credit, commit 8619977

Commit 8619977 picks the packer's next record into a register of its own
every cycle, so a free candidate slot only loads it, and registers the
credit check for the next cycle. With the stamp change of `RESET[9]`
(commit 1754b12) and the locator's per-port counts. Synthesis: 32,963
LUT4, 6,642 CCU2C, 706 DPR16X4, 57,718 FFs. Six seeds, all with the
timing ripup.

| Clock | Target | Run 23 seed 3 | Seed 1 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|
| clk_core | 78.125 | 77.48 | 77.80 | 77.98 | 77.50 |
| clk_ref | 125 | 124.84 | 124.49 | 124.88 | 125.83 |
| rgmii_rxc[0] to [7] | 125 | 125.96 to 160.57 | 126.71 to 151.84 | 125.79 to 158.73 | 126.61 to 160.31 |
| clk_link_tx_word | 125 | 143.20 | 141.90 | 144.68 | 150.31 |
| clk_link_rx_word | 125 | 133.14 | 132.98 | 145.96 | 134.21 |

The placer's clk_core estimates rose to 61.9 to 78.4 MHz (59.6 to 71.1 in
run 23). Router2 converged on seeds 1, 5 and 6 in 57 to 86 iterations
(371 to 425 s); seeds 2 to 4 were still routing when run 25 started.
Seed 6 meets every clock but clk_core, short by 0.10 ns, and seed 5 misses
clk_core by 0.02 ns and clk_ref by 0.01 ns.

The packer is gone from the critical paths. On all three seeds clk_core
ends in the locator's shared statistics incrementer: `bump_index` selects
one of 16 counters through a mux placed across the locator, 5.1 to 6.1 ns
of routing from the index register to the mux on seeds 5 and 6:

    0.40  (56,66)  locator.sv:813  bump_index
    5.52  (85,90)  mux
    9.00  (79,88)  locator.sv:841  port_counts[bump_index] + 1
   12.82  (92,88)  locator.sv:813  port_counts

Behind it on seed 6 are the register bus's merge of the crossing results
(12.83 ns) and the locator's free-space check (12.70 ns). clk_ref ended on
seed 1 in port 5's transmit read request (8.03 ns, from the buffer's commit
pointer through the issue decision to the read stage), which commit
0a464c0 registers in the MAC, and on seed 5 in port 0's word queue.

Hold: met on all 13 clocks on seeds 1, 5 and 6 (worst +0.359 ns).
Crossings: 0 errors over 6,729 register paths on each. Region check: 37,
66 and 46 of 30,020 bound cells outside; on seed 6 ten cells of port 7
ended up to 19 tiles out. Placement of seed 6:
`runs/full_size_run24_placement.png`.

## Run 25: per-counter incrementers, registered read request, commit 63f7e27

Commit 63f7e27 gives each of the locator's 16 statistics counters its own
incrementer, registers the words in use of each port for the free-space
check, registers the transmit MAC's read request beside its queue, and
registers the register bus's merge of the crossing results. Synthesis:
32,529 LUT4, 6,922 CCU2C, 706 DPR16X4, 57,947 FFs. Six seeds with the
timing ripup.

| Clock | Target | Run 24 seed 6 | Run 25 seed 2 |
|---|---|---|---|
| clk_core | 78.125 | 77.50 | 78.38 |
| clk_ref | 125 | 125.83 | 124.08 |
| rgmii_rxc[0] to [7] | 125 | 126.61 to 160.31 | 134.30 to 148.83 |
| clk_link_tx_word | 125 | 150.31 | 151.33 |
| clk_link_rx_word | 125 | 134.21 | 146.03 |

Seed 2 converged in 58 iterations (293 s) and meets clk_core for the first
time with the ripup, but misses clk_ref by 0.06 ns on port 2's framer:
seven LUTs from a framer register to `count_parity`, through the 16-way
byte mux by lane and the parity error, all within X47 to X50. Behind it
are port 7's read request (8.05 ns, from the buffer's commit pointer) and
the egress parser and engine (7.98 and 7.89 ns). Commit f3d511b shifts the
bytes of a word through a register and copies the commit pointer beside
the queue.

The crossing check found 110 errors on seed 2, all on the time-of-day
load values (`set_seconds`, `set_nanoseconds`, `step_nanoseconds`): with
the crossing's done registered, the reference side's acknowledgment
reached their enables through one register more than the check allows, so
they were no longer seen as held by an event from clk_ref. Commit d9c376b
ends the wait on the done itself again and takes the registered value in
a state of its own. Hold: met on all 13 clocks (worst +0.359 ns). Region
check: 112 of 30,324 bound cells outside, up to 13 tiles (port 7).

Seeds 3 and 5 diverged (overuse above 2,000 at iterations 40 and 43),
and seeds 1, 4 and 6 held 2 to 104 failing arcs with no or little overuse
from about iteration 150 to 725 and were stopped; seed 4 had two failing
arcs. The gate-level smoke test passed on this netlist
(`runs/gate_level.md`). Placement of seed 2:
`runs/full_size_run25_placement.png`.

## Run 26: shifted bytes, local commit copy, crossing done unregistered, commit d9c376b

Commit d9c376b adds to run 25 the transmit MAC's shifted word bytes and
its copy of the commit pointer (commit f3d511b), and ends the register
bus's wait on the crossing's done itself again. Synthesis: 33,043 LUT4,
6,922 CCU2C, 706 DPR16X4, 59,121 FFs. Six seeds with the timing ripup.

| Clock | Target | Run 25 seed 2 | Seed 2 | Seed 5 |
|---|---|---|---|---|
| clk_core | 78.125 | 78.38 | 77.48 | 78.28 |
| clk_ref | 125 | 124.08 | 123.49 | 124.24 |
| rgmii_rxc[0] to [7] | 125 | 134.30 to 148.83 | port 6 at 122.99, others 132.17 to 154.08 | port 7 at 124.60, others 128.12 to 153.07 |
| clk_link_tx_word | 125 | 151.33 | 132.38 | 128.87 |
| clk_link_rx_word | 125 | 146.03 | 140.08 | 155.16 |

Seeds 2 and 5 converged (89 and 71 iterations, 321 and 324 s); the other
four diverged with 768 to 4,244 overused wires and were stopped. Seed 5
meets clk_core and misses clk_ref by 0.05 ns and port 7's receive clock
by 0.03 ns.

On both seeds clk_ref ends in port 4's framer, fed by the transmit
buffer's ready flop, which the placer put by the buffer's handshake logic
at (86,86) and (68,71), 40 to 60 rows from the 217 loads it resets:

    0.40  (86,86)  frame_buffer.sv:108  rd_ready
    4.63  (97,33)  tx_mac_core
    8.05  (95,33)  tx_mac_core.sv:171   framer

The receive clocks end in the receive MAC's byte counters: on port 6 five
LUT levels from the GMII register through the SFD compare to the byte
count's enable, and on port 7 the store enable behind the byte count
compare (8.03 ns). clk_core on seed 2 ends in port 0's read stage, whose
flush and FIFO logic the placer split between X38 and X79 (12.64 ns). Commit
474902e copies the ready flop into the MAC, classes each received byte in
the edge that registers it, and keeps "below the maximum length" in a flop.

Hold: met on all 13 clocks on both seeds (worst +0.359 ns). Crossings: 0
errors over 6,729 register paths on both, so the time-of-day load values
are classified again. Region check: 52 and 54 of 30,701 bound cells
outside, up to 8 and 24 tiles (port 7). Placement of seed 5:
`runs/full_size_run26_placement.png`.

## Run 27: ready copy and received byte classes, commit 474902e

Commit 474902e copies the transmit buffer's ready flop into the MAC,
classes each received byte as SFD or preamble in the edge that registers
it, and keeps "below the maximum length" of the receive MAC in a flop.
Synthesis: 33,061 LUT4, 6,962 CCU2C, 706 DPR16X4, 59,153 FFs. Six seeds
with the timing ripup.

Router2 diverged on all six seeds: at iterations 26 to 73 the overuse was
2,304 to 5,163 wires and still rising, and the runs were stopped. The
placer's estimates were within the range of run 26 (clk_core 57.0 to
69.5 MHz, clk_ref 84.5 to 107.5). The change adds 32 flops, 18 LUT4 and
40 CCU2C to run 26's netlist, on which two of six seeds converged, so the
seeds are the likelier cause; run 28 places the same netlist with seeds 7
to 12 to test that.

## Run 28: the same netlist on seeds 7 to 12, and where the overuse sits

Run 28 places the netlist of run 27 (commit 474902e) with seeds 7 to 12,
all with the timing ripup, and a seventh seed (13) with router2's
congestion heatmaps (`--router2-heatmap`). Router2 diverged on all seven:
at iterations 19 to 78 the overuse was 1,116 to 4,531 wires. So of twelve
seeds of this netlist none converged, against two of six for run 26's,
which differs from it by 32 flops; whether that difference or the seeds
decide is open.

The heatmap of seed 13 places the overuse. Summed over the wires of each
tile, 46 % of it lay in port 7's region (X6 to X49, Y72 to Y93) at
iteration 10, 80 % at iteration 20 and 76 % at iteration 33, most of it in
the region's east end, X30 to X49:

| Iteration | Overuse, whole die | In X30 to X49, Y70 to Y96 | In port 7's region |
|---|---|---|---|
| 10 | 8,549 | 3,807 | 3,931 |
| 20 | 5,977 | 4,758 | 4,772 |
| 33 | 8,452 | 6,154 | 6,422 |

That end holds port 7's receive buffer row (X37 to X53, Y82, reaching past
the region's edge), whose read stage and stream pipe run from there to the
packer in the middle of the die, beside the rest of the port's logic.
Port 6, laid out the same way, has its receive buffer row at the die's
east edge (X105 to X120) and shows little overuse. Port 7's region is also
the one whose cells the refinement left farthest outside (24 tiles, run 26
seed 5). The seeds were stopped before timing; the placer's estimates were
64.9 to 75.8 MHz on clk_core and 90.1 to 110.5 MHz on clk_ref.

## Run 29: a strip for the link receiver, commit 37133bd

The netlist of runs 27 and 28 (commit 474902e) with one change to the
floorplan: the link receiver gets a strip of the left edge from below the
top regions to the bottom edge (X2 to X15, Y52 to Y93), and the bottom
ports take the columns east of it (port 7 moves from X6..49 to X16..59).
In run 26 the link receiver's 4,717 cells had settled in port 7's region,
whose tiles then held 78 % of their LUT places against 60 % in port 6's,
which explains the overuse that router2's heatmap placed there in run 28.
Eight seeds with the timing ripup.

Router2 converged on all eight seeds, against none of twelve on the same
netlist before: at most 5 overused wires after iteration 55. Seeds 1, 5
and 8 finished in 59 to 98 iterations (298 to 411 s), the other five ran
the ripup to iteration 1,500 (37 to 39 min) and kept 6 to 39 failing arcs.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | 80.72 | 82.84 | 83.54 | 80.73 | **80.20** | 84.10 | 81.02 | 84.70 |
| clk_ref | 125 | 124.47 | 107.77 | 118.32 | 122.07 | **128.90** | 125.45 | 110.55 | 124.89 |
| rgmii_rxc[0] to [7], lowest | 125 | 130.65 | 133.80 | 131.73 | 133.44 | **137.48** | 115.83 (port 1) | 136.93 | 136.09 |
| clk_link_tx_word | 125 | 152.11 | 128.19 | 157.53 | 149.12 | **125.14** | 153.02 | 133.62 | 146.13 |
| clk_link_rx_word | 125 | 123.37 | 143.55 | 139.04 | 144.72 | **128.06** | 126.57 | 135.80 | 125.52 |

Seed 5 meets every clock at grade 8, the first seed to do so. Hold is met
on all 13 clocks on all eight seeds (worst +0.359 ns), and the crossing
check finds 0 errors over 6,729 register paths on each. The region check
finds 40 to 73 of 32,822 bound cells outside their regions, at most 17
tiles. Placement of seed 5: `runs/full_size_run29_placement.png`.

The misses of the other seeds:

- clk_ref on seeds 2, 3, 4 and 7 (107.77 to 122.07 MHz) and the second
  path of seed 6: the ingress stamp's first-stamp flag. Its flop had an
  asynchronous set of its own, the OR of the stamp's reset and the time
  of day's, found no slice with a matching reset near its logic and was
  placed 50 to 73 tiles away (port 4's at X19 Y64, alone in its tile):

      0.40  (94,15)  ingress_stamp.sv:96   difference_ns
      4.17  (92,26)  before_zero, five LUTs
      9.28  (19,64)  ingress_stamp.sv:128  fresh

  Commit e8029c0 sets the flag on the clock from the counter's reset.
- clk_ref on seed 1 (8.03 ns): the read handshake of port 5's transmit
  buffer sat in port 6's region (X85 Y80), and the MAC's copy of its
  ready halfway (X87 Y66). Commit 84357be binds the buffers' LUTs to
  their port's region.
- clk_ref on seed 8 (8.01 ns): the register bus's 8:1 selection of the
  ports' transmit statistics, steered by one port index flop at X46 Y62.
  Commit 55cc622 has each port select zero unless addressed, and ORs the
  eight values in two registered levels.
- clk_link_rx_word on seed 1 (8.11 ns): a 4.0 ns detour between two tiles
  of the link receiver's strip (X7 Y79 to X10 Y72), deskewed word to the
  link CRC's block end. Not changed.
- Port 1's receive clock on seed 6 (8.63 ns): the Gray decode of the
  release pointer, eight LUTs spread over X34 to X45 in the receive
  buffer's write side. The buffer's LUTs join the port's region from
  commit 84357be; the decode itself is unchanged.

On seed 5 the worst clk_core path is the packer's reset copy at X34 Y61
reaching the output queue beside the link FIFO at X117 Y69 in 11.8 ns of
routing (12.18 ns of 12.8); commit f85bdbd gives the queue a copy of its
own.

## Run 30: buffer LUTs in the port regions, transmit statistics ORed, commit 84357be

Commit 84357be adds to run 29 the transmit statistics ORed in two
registered levels (commit 55cc622) and binds the LUTs of each port's two
frame buffers, with the FFs clustered with them, to the port's region.
Synthesis: 32,970 LUT4, 6,962 CCU2C, 706 DPR16X4, 59,249 FFs. The port
regions grow by one row (Y2 to Y52 at the top, Y71 to Y93 at the bottom)
and bind 34,865 cells. Six seeds with the timing ripup.

| Clock | Target | Run 29 seed 5 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_core | 78.125 | 80.20 | **81.53** | **78.59** |
| clk_ref | 125 | 128.90 | **126.02** | **125.23** |
| rgmii_rxc[0] to [7], lowest | 125 | 137.48 | **125.52** (port 3) | **141.08** (port 7) |
| clk_link_tx_word | 125 | 125.14 | **127.29** | **152.42** |
| clk_link_rx_word | 125 | 128.06 | **129.77** | **127.36** |

Seeds 3 and 4 meet every clock (63 and 125 router iterations, 473 and
572 s), with hold met on all 13 clocks and 0 crossing errors over 6,729
register paths on both; the region check finds 52 and 37 of 34,865 bound
cells outside, at most 21 tiles. Router2 diverged on seeds 1, 2 and 5
(overuse rising from about 200 to 629 to 1,758 wires by iterations 56 to
88), which were stopped, and seed 6 converged but kept 12 failing arcs to
iteration 941, where it was stopped. So three of six seeds converged,
against eight of eight in run 29; whether the larger regions or the seeds
decide is not known. Placement of seed 3:
`runs/full_size_run30_placement.png`.

The closest paths of the two passing seeds: on clk_ref the transmit MAC's
read enable through the buffer's read stage enable (7.94 and 7.99 ns,
ports 7 and 2), on clk_core the locator's CRC feedback, eight LUTs at
the left edge (12.27 ns, seed 3), and on port 3's receive clock of seed 3
a synchronizer flop of its receive buffer placed at X22 Y8, 50 columns
from the port (7.68 ns). The packer's queue reset copy and the ingress
stamp's first-stamp flag (commits f85bdbd and e8029c0) are not in this
netlist.

## Run 31: queue reset copy and first-stamp flag on the clock, commit e8029c0

Commit e8029c0 adds to run 30 a reset copy of its own for the packer's
output queue (commit f85bdbd) and sets the ingress stamp's first-stamp
flag on the clock (commit e8029c0). Synthesis: 32,970 LUT4, 6,962 CCU2C,
706 DPR16X4, 59,250 FFs, 141 EBRs. The run was made as `make release`
makes it, from a fresh clone, with `make synth` and `make -k -j6
pnr-seed-1` to `pnr-seed-6`.

| Clock | Target | Seed 1 | Seed 2 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|
| clk_core | 78.125 | **82.15** | **80.41** | 78.08 | 80.41 | 77.53 |
| clk_ref | 125 | **126.10** | **129.90** | 125.25 | 128.45 | 127.58 |
| rgmii_rxc[0] to [7], lowest | 125 | **129.99** | **137.82** | 143.08 | 121.04 (port 2) | 128.52 |
| clk_link_tx_word | 125 | **150.51** | **154.92** | 140.47 | | 147.36 |
| clk_link_rx_word | 125 | **125.85** | **141.18** | 134.66 | | 128.42 |

Seeds 1 and 2 meet every clock, hold is met on all 13 clocks and the
crossing check finds 0 errors over 6,729 register paths (seed 1 checked
here, all four release seeds in run 33). Seeds 4 and 6 miss clk_core by
0.007 and 0.10 ns, seed 5 misses port 2's receive clock, and seed 3
diverged (2,411 overused wires at iteration 62) and was stopped. The
ingress stamp's flag and the register bus's statistics selection no
longer appear among the late paths. What limits the others:

- clk_core, seed 4: the register bus's configuration read, from the
  index flop through the distributed RAM copy to the result, spread over
  X33 to X70 (12.81 ns).
- clk_core, seed 6 (and the worst path of seed 2): port 1's read stage,
  whose FIFO sits at X65 to X74 by Y76 to Y80 and whose flush decision
  at X43 Y52 (12.63 ns), the split of run 26 again.
- Port 2's receive clock, seed 5: a synchronizer flop and the commit
  register of its receive buffer's write side at X8 to X9, 40 columns
  from the port, pulled toward the read side (7.98 ns). Run 30 seed 3
  showed the same for port 3.

## Run 32: run 31's netlist without the buffers' LUTs bound, stopped

To tell whether binding the buffers' LUTs (commit 84357be) or the seeds
cost router2's convergence in run 30, run 32 placed the netlist of run 31
with the floorplan script of commit 37133bd on seeds 1 to 5. It was
stopped after placement, at router iterations 3 to 11 with 2,409 to
24,892 overused wires, to give the release run the cores. The question
stays open.

## Run 33: `make release` at commit 3c389d1

`make release` from a fresh clone of commit 3c389d1, which commits seeds
1, 2, 4 and 6 with seed 1 first. The netlist is that of run 31 (no RTL or
flow input changed after commit e8029c0), and every seed reproduced run
31's figures exactly: seeds 1 and 2 meet every clock, seeds 4 and 6 miss
clk_core at 78.08 and 77.53 MHz. Hold is met on all 13 clocks (worst
+0.359 ns) and the crossing check finds 0 errors over 6,729 register
paths on all four seeds. The region check finds 45 to 123 of 34,309 bound
cells outside their regions, at most 26 tiles. The run took 45 min 31 s.
Placement of seed 1: `runs/full_size_run33_placement.png`.

The target itself ended with an error: the place and route of seeds 4
and 6 exits non-zero on their missed clock, and the release took that for
its verdict. Commit 3eda159 moves the verdict into `release-check`, which
passes when the committed seed and at least one other each meet every
clock, hold and the crossing check. On run 33's results it passes with
seeds 1 2 4 6 (`release: PASS`), and fails with seed 4 committed
(`release: FAIL, committed seed 4 does not pass`) and with seeds 1 4 6
(`release: FAIL, no other seed passes`).

## Run 34: `make release` at commit 3eda159, passes

`make release` from a fresh clone of commit 3eda159 (the verdict of
`release-check`, same netlist and seeds as run 33) on a machine that also
ran four grade 7 seeds and three simulations. Every seed reproduced run
31's figures exactly, and the target ends:

    == build/pnr/seed1
      $glbnet$clk_core                            82.15 MHz of    78.12  met
      $glbnet$clk_link_rx_word                   125.85 MHz of   125.00  met
      $glbnet$clk_link_tx_word                   150.51 MHz of   125.00  met
      $glbnet$clk_ref                            126.10 MHz of   125.00  met
    ...
    release: seeds meeting every clock, hold and the crossing check: 1 2
    release: PASS

It took 58 min 36 s of wall time, synthesis included.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 4 | Seed 6 |
|---|---|---|---|---|---|
| clk_core | 78.125 | **82.15** | **80.41** | 78.08 | 77.53 |
| clk_ref | 125 | **126.10** | **129.90** | 125.25 | 127.58 |
| rgmii_rxc[0] to [7] | 125 | **129.99 to 158.08** | **137.82 to 166.42** | 143.08 to 171.41 | 128.52 to 158.96 |
| clk_link_tx_word | 125 | **150.51** | **154.92** | 140.47 | 147.36 |
| clk_link_rx_word | 125 | **125.85** | **141.18** | 134.66 | 128.42 |
| Hold, 13 clocks | | met | met | met | met |
| Crossings, 6,729 paths | | 0 errors | 0 errors | 0 errors | 0 errors |

clk_ref_90 clocks only the TXC output registers and has no register path,
as the hold check requires; the 250 MHz edge clocks of the link drive only
the IDDRX2F and ODDRX2F cells, whose timing is the link budgets of the pin
plan, and nextpnr reports no register path on them.

## Run 35: grade 7, commit 3c389d1

`make release SPEED=7` in the checkout of run 33 (commit 3c389d1, netlist
of commit e8029c0), the same floorplan and seeds 1, 2, 4 and 6, beside
run 34 and three simulations. Seeds 4 and 6 diverged (2,721 and 1,106
overused wires at iterations 50 and 86, rising) and were stopped; seeds 1
and 2 converged and ran the ripup to iteration 1,500 (about 48 min of
routing).

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_core | 78.125 | 78.05 | 78.07 |
| clk_ref | 125 | 113.73 | 112.50 |
| rgmii_rxc[0] to [7] | 125 | 126.01 to 149.43 | 131.84 to 146.82 |
| clk_link_tx_word | 125 | 131.15 | 125.69 |
| clk_link_rx_word | 125 | 122.77 | 125.17 |

At grade 7 clk_core is 0.01 ns short on both seeds, and clk_ref is the
limit:

- Seed 2 (8.89 ns): the reference reset's synchronizer at the left edge
  (X3 Y14) reaches port 6's relay copy at X80 Y78 in one route of 8.07
  ns. A relay per edge of the die between the synchronizer and the
  ports' copies would cut it, at a cycle more of reset release.
- Seed 1 (8.79 ns): a transmit buffer's EBR, whose output without its
  register takes 5.05 ns at grade 7, to the first read register 27
  columns away. The EBR's output register or the read register beside
  the row would cut it, at a cycle more of read latency for the one, and
  a placement rule for the other.
- Next on seed 2, 8.0 to 8.3 ns: the transmit MAC's read enable
  (`tx_mac_core.sv:94`), the egress rewrite (`egress_rewrite.sv:236` and
  `:481`) and the register bus's reference crossing.

Hold is met on all 13 clocks and the crossing check finds 0 errors over
6,729 register paths on both seeds. Placement of seed 2: `runs/full_size_run35_placement.png`.

## Run 36: fixed receive clock routes, port 7's pins, bitstream, commit 6ecaa2f

`make release` from a fresh clone of commit 6ecaa2f, the netlist of
commit e8029c0 apart from the taps of ports 6 and 7, in 59 min 56 s beside
simulations (load average 20 to 46).

Packing run 34's routing into a bitstream had failed first. ecppack stopped
with `no word named 'IOLOGICA.DELAY.DEL_VALUE'` and then `no enum named
'PIOA.DATAMUX_ODDR'` in tile `MIB_R95C18:SPICB0`, the pin AD3 (WRITEN),
which carried port 7's TXD[1] through an ODDRX1F. The Trellis database has
no IOLOGIC configuration for that tile, and AD3 is the only such pin of the
package. Port 7's RXC, which needs no IOLOGIC, now takes AD3 and TXD[1]
takes AA1, and `scripts/check_lpf.py` fails a DDR port on such a pin.

The receive clocks of ports 6 and 7 now reach their DCCA over a path
searched and bound before placement (`flow/clock_routes.py`). With RXC on
AD3, port 7 reaches LDCC0 in 1.098 to 1.205 ns, against 2.496 to 3.120 in
run 34, and its taps went from 113 to 57 (port 6 from 93 to 58).

| Clock | Seed 1 | Seed 2 | Seed 4 | Seed 6 |
|---|---|---|---|---|
| clk_core (78.125) | 80.81 | 79.57 | 80.39 | **78.02** |
| clk_ref (125) | 136.63 | 126.09 | 125.87 | 125.94 |
| receive clocks (125) | 144.57 to 171.29 | 139.55 to 171.85 | 128.85 to 177.21 | 133.76 to 168.35 |
| clk_link_rx_word (125) | 134.19 | 135.24 | 128.97 | 133.69 |
| clk_link_tx_word (125) | 149.88 | 142.09 | 150.83 | 155.18 |

Seeds 1, 2 and 4 meet every clock, hold (13 clocks, 0 errors), the
crossing check (6,729 paths, 0 errors), the pin windows of
`scripts/check_pins.py` and pack into a bitstream. Seed 6 misses clk_core
by 0.016 ns, on port 1's read stage FIFO as in run 31. The worst pin
margins of seed 1 at grade 8, with the global clock network delay G taken
over 0 to 0.5 ns (assumed): RGMII receive setup 0.057 ns (port 2) and hold
0.431 ns (port 3), RGMII transmit 0.266 ns, link receive sweep 0.048 ns
and link transmit 0.044 ns. The release record of the committed seed:

```
release 1.0.0, LFE5U-85F-8 CABGA554, seed 1
commit 6ecaa2f0a68954025f8cf4782893b6cc7393578f
user code 0x00010000
sha256 a55f3a9ff65383debf01fbbaed9d05991c69978f5e0796c05ad0e427b2164d23  halden-nic-1.0.0-grade8.bit
```

The record script stopped at its count of changed files on a clean
checkout, and was run again by hand after commit fd8be07 fixed it. The
user code 0x00010000 follows the ISC_PROGRAM_USERCODE command (`c2 80 00
00`) in the image. Placement of seed 1: `runs/full_size_run36_placement.png`.

## Run 38: the grade 7 changes at grade 7, stopped in the first legalisation

`make release SPEED=7` on a merge of commit 19cf3af with the grade 7
changes (commits 83fb5c6 to 661eac1: an edge relay for the reference
reset, the transmit buffers' EBR output register, the transmit MAC's
registered commit compare, the register bus's registered configuration
read, the read stages in their port regions and the receive buffers'
write-side flops bound to them). The regions came out at 53 to 55 % of
their places, with the top ports reaching row 56. On all four seeds the
heap placer printed its first iteration (99 to 158 s) and then stayed in
the legalisation after it for over 40 minutes, while the grade 8 release
run of the same time, without these floorplan changes, was in its
fifteenth iteration. The run was stopped.

The bound write-side flops are the only FFs bound to a region, and the
pin plan records that binding every FF made the heap placer give up on an
FF whose tile had run out of clock, reset and enable combinations. Run 39
leaves them free and keeps the rest.

## Run 40: the release candidate at commit 459ce0f, one seed passes

`make release` from a fresh clone of commit 459ce0f (the packer's partial
word hold, the receive taps 21, 21, 33, 57, 21, 59, 59, 57, the link
receiver's resync fix), seeds 1, 2, 4 and 6, in 1 h 6 min beside long
testbench runs, coverage and a gate-level build (load average about 16 on
15 cores). It ended `release: FAIL, no other seed passes`.

| Clock | Seed 1 | Seed 2 | Seed 4 | Seed 6 |
|---|---|---|---|---|
| clk_core (78.125) | 78.95 | **77.75** | stopped | 78.55 |
| clk_ref (125) | 125.58 | 128.01 | | **100.81** |
| receive clocks (125) | 142.45 to 166.14 | 133.23 to 170.30 | | 130.53 to 172.24 |
| clk_link_rx_word (125) | 125.25 | 135.98 | | 139.47 |
| clk_link_tx_word (125) | 149.28 | 137.34 | | 145.50 |

Seed 4 was stopped by `pnr_watch` (overuse 1,238 at iteration 45 against
590 at iteration 26). Seeds 1, 2 and 6 pass hold (13 clocks), the
crossing check (6,729 paths, 0 errors) and the pin check, and pack. Seed
1 meets every clock, with the thinnest margins so far: its clk_core path
is port 0's read stage again, split between its FIFO at X64 to X69 by Y67
to Y81 and its flush decision at X25 Y48 (12.67 ns); its clk_ref path is
port 7's transmit MAC `head_valid` with a 4.80 ns route to its loads; its
link receive word clock path is the downstream FIFO's full flag (7.98 ns).
Seed 2 misses clk_core on the packer's pick: from the current record's
state through take, cur_free and cand_free into the cost mux behind the
chosen index, ten LUTs and 12.86 ns. Seed 6 misses clk_ref on one
register crossing's acknowledge flop, placed at X9 Y75 with its enable
LUT at X65 Y27 (9.92 ns, two routes of 4.6 and 4.8 ns).

The pin check gave the same figures on seeds 1, 2 and 6: RGMII receive
worst setup 0.041 ns (port 3) and hold 0.427 ns (port 2), with G over 0 to
0.5 ns (assumed), RGMII transmit 0.266 ns, link receive sweep 0.048 ns,
link transmit 0.044 ns, and `INGRESS_CAL` 1, 1, 1, 2, 1, 2, 2, 2.
Placement of seed 1: `runs/full_size_run40_placement.png`.

What followed: the packer reads each pick's cost before `cand_free`
chooses between the two picks (commit 6a3f330, proven equal to the packer
of commit 459ce0f by `scripts/rtl_equiv.sh`), and, in a second run beside
it, each read stage joins its port's region as well (commit f3afbe3,
floorplan only). Runs 42 and 43 try the two.

## Run 41: the grade 7 changes at grade 7 without the bound flops, stopped

`make release SPEED=7 SEEDS="1 2"` on a merge of commit 211d55f with the
grade 7 changes of run 38, the receive buffers' write-side flops left free
(branch commit 228a063), beside run 40. Both seeds got through the heap
placer, which run 38 never did, and were routing when the run was stopped
for the grade 8 release runs: seed 1 had 1,985 overused wires at
iteration 20, seed 2 fell to 813 at iteration 30 and rose to 1,626 at
iteration 40. No timing came of it.

## Runs 42 and 43: the packer's pick, with and without the read stages in their regions

Two fixes for run 40, each in a run of its own from a fresh clone, side
by side, at grade 8 with seeds 1, 2, 4 and 6 (load average 17 to 25 on 15
cores, with run 44 and simulations beside them):

- Run 42, commit 6a3f330: the packer reads each pick's cost before
  `cand_free` chooses between the two picks, so that the late `cand_free`
  meets a 2:1 select and not the cost mux behind a chosen index. The
  packer is proven equal to that of commit 459ce0f (`scripts/rtl_equiv.sh
  459ce0f 6a3f330 packer`: 5,079 cells proven, 0 unproven). Out of
  context on seed 1 it gives 116.28 MHz at grade 8 (118.15 before, within
  the spread of seeds) and 104.56 MHz at grade 7 (98.88 before), and its
  worst path now ends in the round-robin search, not behind `cand_free`.
- Run 43, commit f3afbe3: the same, and each read stage's LUTs and
  distributed RAM join its port's region (floorplan only).

The netlist of both is the same (SHA-256 of `hn_top.json` 5bc0a9c9...).

| Clock | 42 seed 1 | 42 seed 4 | 42 seed 6 | 43 seed 1 | 43 seed 2 | 43 seed 6 |
|---|---|---|---|---|---|---|
| clk_core (78.125) | 80.35 | 78.65 | 79.40 | **84.20** | 78.74 | 79.48 |
| clk_ref (125) | 125.94 | **124.95** | 127.23 | **132.71** | 127.34 | **124.72** |
| receive clocks (125) | 128.57 to 167.14 | 143.33 to 156.89 | 136.05 to 170.88 | 145.12 to 159.52 | 125.00 to 172.18 | 135.74 to 152.58 |
| clk_link_rx_word (125) | 128.44 | 127.94 | 136.37 | 138.31 | 134.50 | 133.76 |
| clk_link_tx_word (125) | 128.24 | 147.25 | 148.72 | 129.43 | 151.17 | 138.39 |

Run 42 seed 2 and run 43 seed 4 were stopped by `pnr_watch` (overuse 314
at iteration 75 against 122 at 48; 810 at iteration 45 against 381 at
27). Run 42 ended `release: PASS` with seeds 1 and 6 in 39 min 10 s. In
run 43 seeds 1 and 2 pass hold (13 clocks), the crossing check (6,729
paths, 0 errors) and the pin check with the figures of run 40, and the
committed seed 1 has 7.8 % of margin on clk_core and 6.2 % on clk_ref,
against 2.8 % and 0.8 % in run 42. Run 43 ended `release: PASS` with seeds 1 and 2 in 1 h 12 min 55 s; seed 6 misses clk_ref by 0.02 ns after router2's timing rip-up ran to its limit, and passes hold, crossings and pins.

Run 43 seed 2's worst paths: clk_core in the locator's record framing
(`small_next` to a slot's load enable through ten LUTs, 12.70 ns) and
port 2's receive clock from a control sample through two routes of 3.0
and 2.7 ns to X51 Y20 and back (8.00 ns). The read stages did not appear
in any worst path of run 43.

Release 1.0 takes run 43's tree. Placements of seed 1:
`runs/full_size_run42_placement.png`, `runs/full_size_run43_placement.png`.

Run 44 added to run 43 a register crossing whose acknowledge flop follows
the synchronized request without an enable (commit 3542ec4, proven equal
by `scripts/rtl_equiv.sh` for `cdc_bundle`, `regbus` and
`link_tx_framer`), for run 40 seed 6's clk_ref loop. It was stopped in
placement to make room for CI, and that change is not in release 1.0.

## Run 45: `make release` from a clone of the tag v1.0.0

`make release` from a fresh clone of commit ea7c00e (tag `v1.0.0`), whose
place-and-route inputs equal those of commit f3afbe3, beside run 46. It
gave run 43's figures on every seed (seed 4 stopped at the same iteration
45 with 810 overused wires), `release: PASS` with seeds 1 and 2 in 1 h 16
min 2 s, and seed 1's image with the SHA-256 of run 43,
0dc7e2b9db170b225c261e62b112fdedf4f13d76472167e4cb0b24e7f9396837
(`runs/release_1_0.md`).

## Run 46: release 1.0 at grade 7, and where router2's overuse sits

`make release SPEED=7` from a fresh clone of the tag `v1.0.0` (commit
ea7c00e), beside run 45, in 1 h 17 min 51 s. It ended `release: FAIL,
committed seed 1 does not pass`.

| Clock | Target | Run 35 seed 1 | Seed 1 | Seed 6 |
|---|---|---|---|---|
| clk_core | 78.125 | 78.05 | **78.01** | **76.27** |
| clk_ref | 125 | 113.73 | **121.30** | **123.09** |
| receive clocks | 125 | 126.01 to 149.43 | 127.42 to 145.56 | 125.57 to 162.89 |
| clk_link_rx_word | 125 | 122.77 | **124.12** | **123.85** |
| clk_link_tx_word | 125 | 131.15 | 126.89 | 130.16 |

Seeds 2 and 4 were stopped by `pnr_watch` (overuse 466 at iteration 56
against 219 at 45, and 423 at 52 against 210 at 39). Seeds 1 and 6 pass
hold (13 clocks, worst 0.363 ns), the crossing check (6,729 paths, 0
errors) and the pin check at grade 7: RGMII receive setup 0.030 ns (port
7) and hold 0.222 ns (port 3), RGMII transmit 0.293 ns, link receive sweep
0.007 ns, link transmit 0.038 ns, and `INGRESS_CAL` 1, 1, 1, 2, 1, 2, 2, 2,
the values of grade 8.

The misses, with the delays of the worst path:

- clk_ref, both seeds: a transmit buffer's EBR read without its output
  register, 5.05 ns inside the block and 3.08 to 3.20 ns of route to the
  first read register (port 2's EBR at X62 Y46 to X24 Y43 on seed 1).
- clk_core, seed 1 (12.82 ns): the locator's record framing, from
  `remain_small` through `emit`, `mode_next` and `load_1` into the window
  slots' load enable, ten LUTs, the path of run 43 seed 2 at grade 8.
- clk_core, seed 6 (13.11 ns): the packer's pick, from the output queue's
  pop through `take`, `cur_free`, `move` and `cand_free` into the
  candidate's load enable, then 2.58 ns to a flop at X39 Y66, 66 columns
  from the packer's control.
- clk_link_rx_word: on seed 1 the downstream FIFO's write side (handshake
  flop, busy, full, push, then the pointer's carry chain into its Gray
  register, 8.06 ns); on seed 6 eight LUTs of the link receiver's
  `tracked` update (8.07 ns).

A second run of seed 2 with router2's congestion maps
(`--router2-heatmap`) reproduced the divergence (overuse 738 at iteration
63, 969 at 65) and places it. Summed by 10 by 10 tiles, the overuse lies
in X60 to X90 by Y50 to Y80 from iteration 10 on (1,186 of 5,852 wires
at iteration 10, 884 of 1,934 at 65), the centre of the die between the
top port regions (to Y56) and the bottom ones (from Y71). On seed 1 that
block holds the locator's east end (about 1,400 cells), the register
bus, the packer and the receive stream pipes of every port (5,926 cells
of the eight pipes in X68 to X96, Y57 to Y81): the eight 144-bit receive
streams meet the packer's selection there.

What followed: the transmit buffers' EBR output register, the transmit
MAC's registered issue, the register bus's configuration read in the
decode state, the reference reset relays and the crossing acknowledge
without enable (runs 47 and 48), then the locator, packer and link
receiver paths. The congestion at the packer's inputs is not yet
addressed. Placement of seed 1: `runs/full_size_run46_placement.png`.

## Runs 47 and 48: the first grade 7 changes at both grades, commit f05bd9a

`make release SPEED=7` (run 47) and `make release` (run 48) side by side,
each from a fresh clone of branch commit f05bd9a: release 1.0 with the
crossing acknowledge without enable, the reference reset relays, the
register bus's configuration read in the decode state, the transmit
buffers' EBR output register and the transmit MAC's registered issue
(58,254 FFs against 59,252, 141 EBRs). Both ended `release: FAIL,
committed seed 1 does not pass`, and only seed 2 of each routed:

| Clock | Target | Run 46 seed 1 (grade 7) | Run 47 seed 2 (grade 7) | Run 48 seed 2 (grade 8) |
|---|---|---|---|---|
| clk_core | 78.125 | 78.01 | 78.24 | 78.50 |
| clk_ref | 125 | 121.30 | **124.08** | 129.45 |
| receive clocks | 125 | 127.42 to 145.56 | **114.47** (port 6) to 146.09 | 130.62 to 177.81 |
| clk_link_rx_word | 125 | 124.12 | **123.18** | 133.19 |
| clk_link_tx_word | 125 | 126.89 | 129.53 | 153.33 |

`pnr_watch` stopped the other six seeds as diverging: at grade 7 seed 1
(3,767 overused wires at iteration 38 against 1,697 at 23), 4 (1,204 at
40) and 6 (1,598 at 53); at grade 8 seed 1 (2,392 at 41), 4 (593 at 67)
and 6 (1,122 at 45). Release 1.0's netlist converged on seeds 1, 2 and 6
at grade 8 (run 45) and 1 and 6 at grade 7 (run 46), so these changes
move the placement without relieving the congestion at the packer's
inputs (run 46), and the committed seed is lost at both grades. Both
routed seeds pass hold (13 clocks), the crossing check (6,729 paths, 0
errors) and the pin check.

The EBR output register took the transmit buffers out of clk_ref's worst
paths. What is left at grade 7 on seed 2:

- clk_ref (8.06 ns): the time-of-day counter's nanoseconds, a 3.29 ns
  route into the carry chain and three LUTs to `base_nanoseconds`.
- Port 6's receive clock (8.74 ns): the receive buffer's Gray decode of
  the released pointer, mapped as a chain of ten LUTs. Commit 03d1d15
  decodes it over two write cycles.
- clk_link_rx_word (8.12 ns): the downstream FIFO's write side, as in run
  46; the link FIFO change below addresses it.
- clk_core, met at 78.24 MHz: the locator's `adopt_diff` through a 4.99 ns
  route.

Routes of 3 to 5 ns between tiles a few columns apart on all three clocks
are detours around the congested centre. Placements:
`runs/full_size_run47_placement.png`, `runs/full_size_run48_placement.png`.

What followed: the locator's framing and the packer's pick shortened and
proven equal, the link FIFO's write side and the link receiver's run
tracker, the Gray decode over two cycles (runs 49 and 50), and a
two-level source merge ahead of the packer for the congestion.

## Runs 49 and 50: locator, packer, link receiver and Gray decode, commit abbe82b

Runs 47 and 48's tree with the locator's framing and CRC padding removal
and the packer's move terms registered (both proven equal to release 1.0
by `scripts/rtl_equiv.sh`), the link FIFO's write side and the link
receiver's run tracker (proven equal), and the receive buffers' Gray
decode over two cycles (commit 03d1d15). `make release SPEED=7` (run 49)
and `make release` (run 50) from fresh clones, side by side. Both ended
`release: FAIL, committed seed 1 does not pass`; again one seed of four
routed at each grade:

| Clock | Target | Run 49 seed 4 (grade 7) | Run 50 seed 2 (grade 8) |
|---|---|---|---|
| clk_core | 78.125 | 79.96 | 79.00 |
| clk_ref | 125 | **122.77** | **124.66** |
| receive clocks | 125 | 131.18 to 142.33 | 129.79 to 172.44 |
| clk_link_rx_word | 125 | 128.83 | 141.24 |
| clk_link_tx_word | 125 | 129.07 | 150.13 |

`pnr_watch` stopped grade 7 seeds 1, 2 and 6 (overuse 734, 755 and 1,696
at iterations 43 to 45, against 353 to 793 before) and grade 8 seeds 1, 4
and 6 (948, 1,377 and 772 at iterations 42 to 48). The routed seeds pass
hold (13 clocks), the crossing check (6,730 paths, 0 errors) and the pin
check.

The link receive word clock and the receive clocks are met with room at
both grades, and clk_core at grade 7 is met for the first time (79.96
MHz). clk_ref is short at both: at grade 7 on the time-of-day counter
again (8.15 ns, the 30-bit sums of `plus` and `wrapped`, then `next_wrap`
with a 1.58 ns route into the nanoseconds mux), at grade 8 on a route of
4.22 ns. On grade 7's clk_core the worst path is one route of 12.05 ns
from the register bus's request to port 6's settings stage. Placements:
`runs/full_size_run49_placement.png`, `runs/full_size_run50_placement.png`.

Six of eight seeds diverging, against three of eight for release 1.0 in
runs 45 and 46, says that the congestion at the packer's inputs now
decides both grades. Runs 51 and 52 add the two-level source merge.

## Runs 51 and 52: the packer's two-level source merge, stopped

Runs 49 and 50's tree with the packer's source selection split into three
group registers (ports 0 to 2, 3 to 5, 6 and 7 with the response) and a
final merge one cycle later (branch commit 7c0756c), at grade 7 (run 51)
and grade 8 (run 52) from fresh clones. It was meant to spread the
convergence of the eight receive streams that run 46's congestion maps
found. No seed converged:

| Seed | Run 51, grade 7 | Run 52, grade 8 |
|---|---|---|
| 1 | 2,082 overused at iteration 36 | 2,510 at 36 |
| 2 | 2,816 at 29 | stopped: 1,150 at 46 against 566 at 31 |
| 4 | 1,624 at 40 | 936 at 57 |
| 6 | stopped: 1,818 at 41 against 825 at 30 | stopped: 612 at 51 against 290 at 36 |

The seeds not stopped by `pnr_watch` were stopped by hand at these
iterations to make room for CI, with overuse far above that of the
converging seeds of runs 45 and 46 at the same point. The same tree's
Icarus build failed (`group_word_next` against its array context), so
CI's lint stage failed on it. Commit feb50c1 takes the change out, and
the main line's place-and-route inputs are those of runs 49 and 50
(commit abbe82b) again. The congestion at the packer's inputs stays open.

These runs did not place the merge as intended: synthesis of commit
7c0756c merged the groups' copy of `cur_select` back into the packer's
own, so every group register still hung off one select. A later form
keeps the copy, loads the group registers one element at a time for
Icarus, and is proven equal between its two versions; out of context at
grade 7 it gives the packer 107.86, 100.58 and 103.97 MHz on seeds 1 to 3
(100.50, 97.26 and 97.91 without the merge), with 436 more FFs, and its
unit test, R10 (134 of 134 runs) and short run pass. That form was not
placed at full size, and it is not on the main line.

## Runs 53 and 54: the two-level source merge with its select copy kept, stopped

Commit 566ffcb put the packer's two-level source merge back in the form
that keeps the groups' copy of `cur_select` (out of context 100.58 to
107.86 MHz at grade 7, see the out-of-context record of the core), on
runs 49 and 50's tree. `make release SPEED=7` (run 53) and `make release`
(run 54) ran from fresh clones side by side, with a third grade 7 copy of
seed 3 writing router2's congestion maps. Every seed carried more overuse
than the single mux at the same iteration, at both grades:

| Overused wires at iteration 20 | Seed 1 | Seed 2 | Seed 4 | Seed 6 |
|---|---|---|---|---|
| Run 49, grade 7, single mux | 692 | 745 | 348 | 974 |
| Run 53, grade 7, two levels | 3,004 (iteration 15) | 1,110 | 1,383 | 1,503 |
| Run 50, grade 8, single mux | 607 | 348 | 874 | 531 |
| Run 54, grade 8, two levels | 1,127 | 1,566 | 2,156 | 2,084 (iteration 15) |

Converging seeds of runs 45 to 50 were below 400 at iteration 20. The
routes also used more wire (1,198,000 to 1,207,000 against 1,190,000 to
1,200,000 at iteration 30). All eight seeds were stopped by hand at
iterations 15 to 30, and commit 95166b0 takes the merge out again. The
three group registers (436 FFs) sit in the same block as the streams they
select from, so they add cells there without taking any wires away.

The maps of seed 3 at iteration 20 put 1,487 of 2,944 overused wires in
X60 to X80 by Y50 to Y70, as in run 46, mostly on the two- and six-tile
wires (H02 407, V02 296, H06 234, V06 153). Counting the wires of run 49
seed 4's routes in that block by net (51,408 wires of 6,944 nets), the
largest users are the locator (CRC matrix, its pending queue in distributed
RAM and its reset copy, about a quarter), the register bus (configuration
copy, receive crossings, status synchronizers, about a seventh), the read
stages of ports 2 and 3 at the inner edge of their regions (about a
seventh) and the stream pipes of ports 0 to 2 with their far FIFOs' read
pointers (about a seventh). No one net dominates, and the ten largest hold
2,969 of the 51,408.

## Runs 55 and 56: time-of-day rollover and settings relay, commit 95166b0

Runs 49 and 50's tree with the time-of-day counter's rollover decided a
cycle ahead (out of context at grade 7 173.70 to 181.13 MHz against 160.28
to 162.87) and a relay stage on each port's settings write, the worst
clk_core path of run 49 seed 4 (12.05 ns, met). `make release SPEED=7` (run 55) and `make release` (run 56) from
fresh clones. No seed routed:

| Seed | Run 55, grade 7 | Run 56, grade 8 |
|---|---|---|
| 1 | 2,734 overused at iteration 18, stopped by hand | 2,027 at 35, stopped by hand |
| 2 | stopped: 487 at 53 against 228 at 37 | stopped: 545 at 55 against 258 at 35 |
| 4 | stopped: 1,909 at 40 against 896 at 27 | stopped: 1,969 at 40 against 897 at 31 |
| 6 | stopped: 2,624 at 35 against 1,311 at 23 | stopped: 1,169 at 43 against 548 at 27 |

Seed 2 came down to 228 and 258 overused wires at both grades before it
rose again. With release 1.0's netlist five of eight seeds routed (runs 45
and 46), with commit f05bd9a two (runs 47 and 48), with abbe82b two (runs
49 and 50) and now none, so each change of the netlist moves the
placements over the edge of what router2 can resolve in the centre block.
The timing changes of these runs could not be judged.

Three changes of the placer were tried on the netlist of commit 95166b0,
grade 7:

- `--placer static` with the floorplan (seeds 1 and 2): the global
  placement stalled with 24 to 25 % overlap in the distributed RAM group
  for over 1,000 iterations, while the logic and FF groups fell to 4 and
  2 %, and both runs were stopped. The read stages' distributed RAM is
  bound to the port regions, which the static placer's global step does
  not see.
- `--placer-heap-beta 0.8` (seed 1): the placement was the same as with
  the default of 0.9, iteration for iteration, so the option does not act
  on this design, and the run was stopped.
- Port regions at 60 % fill instead of 55 % (`FILL` in
  `flow/floorplan.py`, seeds 1 and 2): the top regions end at Y52 instead
  of Y57 and the bottom ones start at Y71, so the core gets 18 rows between
  them instead of 12. Seed 1 fell to 841 overused wires at iteration 20
  (2,734 at 18 with 55 %) and 337 at 35 and 40, then rose to 605 at 50.
  Seed 2 fell more slowly than with 55 % (1,066 at 20) and rose from 461
  at 35 to 924 at 49. Both were stopped, and the fill stays at 55 %.

## Runs 57 and 58: the receive pipes' data in block RAM, stopped

Commit 4a755f7 kept the 128 data bits of each receive pipe's far FIFO in
four EBRs beside the packer (ports 0 to 5 in row 70 at X46 to X100, ports
6 and 7 in row 82 at X69 to X84), taking 256 distributed RAM cells and
1,024 FFs out of the centre block (`runs/ooc_core.md`). `make release
SPEED=7` (run 57) and `make release` (run 58) from fresh clones. The routes
took less wire, 1,160,000 to 1,174,000 at iteration 10 to 18 against
about 1,180,000, but the overuse was far higher at every seed:

| Seed | Run 57, grade 7 | Run 58, grade 8 |
|---|---|---|
| 1 | 4,875 at iteration 10 | 4,270 at 15 |
| 2 | 4,322 at 18 | 4,891 at 10 |
| 4 | 9,717 at 7 | 3,096 at 18 |
| 6 | 5,803 at 10 | 4,413 at 16 |

Runs 49 to 56 had 2,400 to 3,900 overused wires at iteration 10 and 920
to 2,400 at 15. The EBRs' pins gather the pipes' 1,024 data wires in and
out at a few tiles of the same centre rows, which the router could not
spread. The runs were stopped, and commit 71b1d95 takes the change out.
Runs 59 and 60 (the same tree with the release number 2.0.0) were stopped
in placement for the same reason.

## Runs 63 and 64: the locator's CRC on a data copy of its own, commit 24e3824

Run 49 seed 4's routes showed the CRC's data-term XOR matrix (1,786 LUTs)
spread from X11 to X70 along S1's data nets, which it shares with the
locator's write path, with 5,726 of the CRC's 31,527 wires in X60 to X80
by Y50 to Y70, the block of router2's overuse (`runs/ooc_locator.md`).
Commit 4cca18e feeds the CRC from a kept copy of S1's data, and commit
24e3824 keeps S1's register too, because synthesis had merged the two
(runs 61 and 62 on commit 4cca18e were stopped in placement for that
reason). The tree also carries the release number 2.0.0 (commit
1513234). `make release SPEED=7` (run 63, 41 min 25 s) and `make release`
(run 64, 43 min 1 s) from fresh clones.

Router2 converged on five of eight seeds, against none in runs 55 and 56
and two in runs 49 and 50, and much faster:

| Overused wires at iteration | 10 | 20 | 30 | 40 | End |
|---|---|---|---|---|---|
| Run 63 seed 1 | 2,809 | 502 | 164 | 115 | routed |
| Run 63 seed 2 | 2,837 | 428 | 166 | 68 | routed |
| Run 63 seed 4 | 3,193 | 622 | 289 | 159 | stopped: 316 at 61 against 108 at 49 |
| Run 63 seed 6 | 3,065 | 484 | 124 | 59 | routed |
| Run 64 seed 1 | 2,537 | 352 | 200 | 76 | routed |
| Run 64 seed 2 | 2,545 | 378 | 159 | 37 | routed |
| Run 64 seed 4 | 2,638 | 692 | 455 | 531 | stopped: 911 at 47 against 447 at 31 |
| Run 64 seed 6 | 2,609 | 581 | 276 | 244 | stopped: 469 at 56 against 220 at 37 |

A copy of seed 3 at grade 7 with congestion maps converged too, with 894
overused wires at iteration 20 (2,944 in run 53's copy), 250 of them in
X60 to X70 by Y50 to Y70.

| Clock | Target | Run 63 seed 1 | seed 2 | seed 6 | Run 64 seed 1 | seed 2 |
|---|---|---|---|---|---|---|
| clk_core | 78.125 | **77.82** | **77.20** | **78.02** | 80.37 | 86.60 |
| clk_ref | 125 | **123.95** | **124.52** | **124.67** | 130.11 | **124.70** |
| receive clocks | 125 | 129.87 to 150.83 | 129.43 to 158.55 | 129.33 to 147.21 | 137.06 to 170.85 | 134.66 to 174.16 |
| clk_link_rx_word | 125 | 138.08 | 128.32 | 137.25 | 135.91 | 144.40 |
| clk_link_tx_word | 125 | 131.67 | 127.50 | 133.16 | 156.94 | 154.13 |

Run 64 (grade 8) seed 1 meets every clock, hold (13 clocks), the crossing
check (6,730 paths, 0 errors) and the pin windows, and packs, but no other
seed does: `release: FAIL, no other seed passes`. Run 63 (grade 7) misses
clk_core and clk_ref on all three routed seeds by 0.1 to 1.3 %, and seed
6 also fails the pin check: port 2's receive clock took 0.944 to 1.190 ns
to its global buffer against 0.554 to 0.675 on seeds 1 and 2, and its
receive window lost hold by 0.113 ns. Hold and crossings pass on every
routed seed.

The worst paths differ from seed to seed, each a few tens of picoseconds
over:

- clk_ref: the transmit MAC's `head_valid` from the read release compare
  (run 63 seed 6, 8.02 ns, and run 64 seed 2, 8.02 ns, ports 0 and 1), the
  egress rewrite's `patch_next` (run 63 seed 1, port 3, 8.07 ns) and the
  time-of-day rollover flags, a 2.51 ns route into the compare chain
  (run 63 seed 2, 8.03 ns).
- clk_core: port 5's transmit buffer `wr_ready` routed 5.26 ns to the
  locator's decide stage (run 63 seed 2, 12.95 ns), port 6's read stage
  from its header check into `out_valid` (seed 1, 12.85 ns), and a port
  reset copy through the packer's parity statistics select (seed 6,
  12.82 ns).

What followed (commit 05e8251): the locator reads each transmit buffer's
ready through a copy of the flop of its own, and port 2's receive clock
is bound to its fastest path like those of ports 6 and 7. Placements:
`runs/full_size_run63_placement.png`, `runs/full_size_run64_placement.png`.

## Runs 65 and 66: the transmit buffers' ready copy and port 2's clock route, commit 05e8251

`make release SPEED=7` (run 65) and `make release` (run 66) from fresh
clones of commit 05e8251 (RTL and flow of 05e8251; the commits after it
up to 2f04950 change records and the specification only).

| Overused wires | Run 65 (grade 7) | Run 66 (grade 8) |
|---|---|---|
| seed 1 | overuse 0, then timing-driven rip-up to about iteration 1,400; routed | routed |
| seed 2 | stopped: 600 at iteration 43 against 288 at 33 | routed |
| seed 4 | stopped: 1,826 at iteration 43 | stopped: 396 at 56 against 197 at 30 |
| seed 6 | overuse 0, then timing-driven rip-up past iteration 1,400; result lost | routed |

| Clock | Target | Run 65 seed 1 | Run 66 seed 1 | seed 2 | seed 6 |
|---|---|---|---|---|---|
| clk_core | 78.125 | 80.11 | **77.19** | 92.76 | 84.86 |
| clk_ref | 125 | 125.13 | not recorded | 127.10 | 126.84 |
| receive clocks | 125 | lost | not recorded | 148.32 and up (both seeds) | |
| link word clocks | 125 | lost | not recorded | 131.20 and up (both seeds) | |

Run 66 (grade 8): seeds 2 and 6 meet every clock, hold, the crossing
check (6,730 paths, 0 errors) and the pin windows, and pack; the
committed seed 1 misses clk_core at 77.19 MHz (12.96 ns) on the packer's
round-robin pick into `pick_cost`, with two routes of about 3 ns through
the centre, and seed 4 diverged: `release: FAIL, committed seed 1 does
not pass`.

Run 65 (grade 7): seed 1 reached 0 overused wires and then kept
rerouting for timing (`--tmg-ripup`, 4 to 6 failing arcs per iteration)
until about iteration 1,400; it ended with clk_core 80.11 MHz and clk_ref
125.13 MHz, both met for the first time at grade 7 on one seed. The
machine that ran it was replaced before seed 6 ended and before the
other clocks, hold, crossings and pins of seed 1 were read; the run's
output went with it. Run 67 repeats run 65 on the same netlist and
seeds (below). Placement of run 66 seed 1:
`runs/full_size_run66_placement.png`.

## Run 67: run 65 again, commit 2f04950

`make release SPEED=7` from a fresh clone of commit 2f04950, whose
place-and-route inputs are those of 05e8251, in 61 min 14 s. nextpnr gave
the same run as run 65: seeds 2 and 4 stopped at the same iterations with
the same overuse, and seed 1 ended with the same clk_core and clk_ref.

| Clock | Target | Seed 1 | Seed 6 |
|---|---|---|---|
| clk_core | 78.125 | 80.11 | **77.89** |
| clk_ref | 125 | 125.13 | **123.41** |
| receive clocks | 125 | **113.71** (port 5), **123.46** (port 0), 128.04 and up | **121.94** (port 3), 125.61 and up |
| clk_link_rx_word | 125 | **123.30** | 131.08 |
| clk_link_tx_word | 125 | 129.25 | 137.27 |

Both routed seeds pass hold (worst 0.363 ns on clk_ref), the crossing check
(6,730 paths, 0 errors) and the pin windows, and miss clocks:
`release: FAIL, committed seed 1 does not pass`. Both ran the timing-driven
rip-up to router2's limit of 1,500 iterations.

The receive clock misses are the receive buffers' write-side handshake,
whose flops are left free of the port regions (run 38), placed far from
their port:

    route 3.72  port[5].u_rx_buffer.wr_reset_req (88,8) -> (124,44)
    route 2.86  port[5].u_rx_buffer.wr_busy (120,44) -> (97,60), commit_held LSR
    route 4.13  port[3].u_rx_buffer.rd_ack_at_wr (13,63) -> (78,45)

Port 0's receive MAC ran from its control flop at Y2 to `first_bytes` at
Y60 (3.13 ns), inside its own region, which is 60 rows tall. clk_core on
seed 6 is the packer's pick into `pick_cost` (12.84 ns, ten LUTs), the
path that commit 3c44c31 takes out; clk_ref on seed 6 is port 4's
transmit MAC from `head_valid` into `count_parity` with a 4.35 ns route.
Placement of seed 1: `runs/full_size_run67_placement.png`.

## Runs 68 and 69: the pick cost through the held pick, commit 3c44c31

`make release SPEED=7` (run 68, 45 min 34 s) and `make release` (run 69)
from fresh clones of commit 3c44c31. Router2 diverged on all eight seeds,
and every one was stopped:

| Seed | Run 68 (grade 7) | Run 69 (grade 8) |
|---|---|---|
| 1 | 4,135 at iteration 32 against 2,048 at 20 | 4,120 at 32 against 2,056 at 20 |
| 2 | 1,594 at 42 against 743 at 29 | 312 at 58 against 148 at 41 |
| 4 | 1,186 at 40 against 526 at 31 | 4,801 at 33 against 2,200 at 20 |
| 6 | 1,610 at 40 against 692 at 26 | 3,928 at 33 against 1,885 at 20 |

The netlist is that of run 65 less 49 LUTs and 7 FFs, yet the least
overuse of each seed (148 to 2,056) is above that of the converging seeds
of runs 63 to 66 (under 250 by iteration 30). In every diverging seed the
router's total wire use grows by 1 to 2 % from iteration 20 on while the
overuse rises, so nets are being pushed onto longer detours that overlap
again, and the timing-driven rip-up is not the cause: run 68 seed 4 and
run 69 seed 2 diverged with 0 to 10 failing arcs in most iterations.

## Router2's alternate weights and the congestion maps of runs 68 and 69

Two copies of run 67's stopped grade 7 seeds 2 and 4 were routed with
`--router2-alt-weights`, which holds the present-congestion weight at 5
instead of raising it by 2 each iteration (from 0.5) and halves the
history weight. Both placements are those of run 67 (same netlist and
seed). With the default weights they had reached 288 (seed 2, iteration
33) and 872 (seed 4, iteration 27) before diverging. With the alternate
weights neither diverged, and neither came near a legal routing:

| Overused wires at iteration | 10 | 20 | 40 | 60 | 80 | Last |
|---|---|---|---|---|---|---|
| Seed 2, alternate weights | 11,173 | 6,201 | 3,725 | 3,120 | 2,730 | 2,200 at 97 |
| Seed 4, alternate weights | 11,283 | 7,074 | 4,994 | | | 4,347 at 55 |

The routes used less wire (1,168,000 against 1,187,000 on the seeds that
route with the default weights), and the overuse fell by about 1 % an
iteration after iteration 60. Both copies were stopped by hand, and the
flow keeps the default weights.

Copies of run 69 seed 1 (grade 8) and run 68 seed 4 (grade 7) wrote
router2's congestion maps (`--router2-heatmap`). Both show the same block:

| Overuse by 10 x 10 tiles | Run 69 seed 1, iteration 20 | Run 68 seed 4, iteration 37 |
|---|---|---|
| X70 to X79, Y60 to Y69 | 632 (15 %) | 303 (18 %) |
| X80 to X89, Y60 to Y69 | 587 (14 %) | 360 (21 %) |
| X60 to X69, Y60 to Y69 | 373 (9 %) | 64 (4 %) |
| X70 to X79, Y50 to Y59 | 306 (7 %) | 166 (10 %) |
| whole device | 4,096 | 1,688 |

By net, the largest shares of the overuse at iteration 18 of run 69 seed 1
are the stream pipes' forward data (12 %), the read stages' output words
(7 %), the pipes' output words into the packer (6 %), the locator's open
and head state (7 %), the packer's fill logic and `cur_free` (7 %) and the
read stages' FIFO writes (4 %): the eight 141-bit receive streams meet the
packer in the 12 rows between the top port regions (to Y57) and the bottom
ones (from Y70), beside the read stages of ports 3 and 4, which sit at the
lower edge of their regions. The overuse is on the two- and six-tile wires
both ways (H02 577, V02 376, H06 291, V06 244 at iteration 18).

## Runs 70 and 71: the source merge in three placed groups, commit 339ae69

The congestion maps put the overuse where the eight receive streams meet
the packer. Commit edb2a73 brings back the packer's two-level source merge
(runs 53 and 54, the groups' select copy kept), now with its groups by
place on the die: ports 0, 1 and 7, ports 2 and 3 with the response
queue, ports 4, 5 and 6. The floorplan binds each group's logic and the
far ends of its sources' stream pipes to a region of the middle band
centred on its ports (X19 to X39, X66 to X80 and X81 to X101, Y58 to Y69),
so that three group words cross to the packer instead of eight streams. A
first form (commit 89d852b) bound all three groups' logic to the west
region, because synthesis names every group register after the first
group, and was stopped in placement; commit 339ae69 finds each register's
group from the pipes that feed it. The merge adds a cycle from take to
link FIFO write (five, as in runs 53 and 54), which the word-order test
now expects. `make release SPEED=7` (run 70, 43 min 21 s) and `make
release` (run 71, 42 min 16 s) from fresh clones.

| Seed | Run 70 (grade 7) | Run 71 (grade 8) |
|---|---|---|
| 1 | stopped: 316 at iteration 77 against 124 at 46 | routed at iteration 84, passes |
| 2 | routed at iteration 134 | stopped by hand after 40 min in the heap placer's first legalisation |
| 4 | routed at iteration 160 | stopped: 1,973 at 47 against 966 at 30 |
| 6 | stopped by hand after 40 min in the heap placer's legalisation | stopped by hand, as seed 2 |

| Clock | Target | Run 70 seed 2 | seed 4 | Run 71 seed 1 |
|---|---|---|---|---|
| clk_core | 78.125 | 78.91 | **77.86** | 79.25 |
| clk_ref | 125 | **124.84** | **123.67** | 129.17 |
| receive clocks | 125 | 130.02 and up | met | 142.82 and up |
| clk_link_rx_word | 125 | 127.67 | **124.08** | 138.29 |
| clk_link_tx_word | 125 | 125.71 | 127.88 | 132.98 |

Run 71's committed seed 1 meets every clock, hold (worst 0.359 ns), the
crossing check (6,730 paths, 0 errors) and the pin windows, and packs, but
no other seed routed: `release: FAIL, no other seed passes`. The seeds
that reached the router converged much faster than before: run 70 seed 2
reached 0 overused wires by iteration 134 and run 71 seed 1 by 84, with
iterations of seconds once the overuse was low. Run 70's committed seed
held 124 to 165 overused wires from iteration 44 to 67 while the failing
timing arcs that `--tmg-ripup` reroutes grew from 8 to 149 a round, and
then rose to 316.

Three seeds stayed in the heap placer's legalisation after its first to
third iteration, which on other seeds take 20 to 80 s, as in run 38 when
flops were bound to regions: the far ends' distributed RAM and the flops
clustered with it were bound to the small merge regions. Commit ad4a527
leaves the far ends free and binds only the groups' logic.

The grade 7 misses: clk_ref on seed 2 is port 3's transmit MAC, the
released pointer's 11-bit compare with a 3.53 ns route between two tiles
of its carry chain (8.01 ns); on seed 4 the egress rewrite's `patch_next`
after the correction sum's carry chain and four LUTs (8.09 ns). clk_core on
seed 2 (met at 12.67 ns) ran from port 3's read stage count through
`handing`, `flush_now` and `clear` into its FIFO's write enable. Commit
1afcb3d keeps `handing` as a flop and steps the released pointer on a
two-bit count of the words it is behind (both checked in simulation).
Placement of run 71 seed 1: `runs/full_size_run71_placement.png`.

## Runs 72 to 75: the merge regions without the far ends, at 55 % and at 35 %

Commit ad4a527 left the stream pipes' far ends free and bound only each
merge group's logic (about 280 LUTs per group, with its 142 register flops
clustered to them), on the RTL of commit 1afcb3d. Runs 72 (grade 7) and
73 (grade 8) from fresh clones: the committed seed 1 stayed after the heap
placer's third iteration at both grades, as did seed 6 (eleventh and
seventh), and run 73 seed 4 ended with `ERROR: Unable to find legal
placement for all cells`. The seeds stuck in placement were stopped by hand
after 25 to 35 minutes; seeds 2 routed and were stopped by `pnr_watch`
(grade 7: 1,278 at iteration 50 against 595 at 30; grade 8: 627 at 72
against 271 at 36).

A copy of run 72's netlist placed with the floorplan of the main line
before the merge regions (seed 1, grade 7) passed eleven heap iterations
in seven minutes, so the merge regions, not the merge, held the placer.
Commit 14c8d0f sizes the merge regions at 35 % of their places. Runs 74
(grade 7, 38 min 13 s) and 75 (grade 8) from fresh clones: every seed got
through placement, and router2 diverged on all eight:

| Seed | Run 74 (grade 7) | Run 75 (grade 8) |
|---|---|---|
| 1 | 1,387 at iteration 55 against 594 at 37 | 1,477 at 44 against 721 at 31 |
| 2 | 320 at 78 against 89 at 55 | 1,308 at 49 against 639 at 32 |
| 4 | 721 at 57 against 346 at 44 | 327 at 65 against 162 at 54 |
| 6 | 633 at 57 against 300 at 33 | 1,313 at 41 against 645 at 26 |

Over runs 70 to 75 (24 seeds) the merge in groups routed three seeds, one
of which met everything (run 71 seed 1), against five of eight for the
single mux at commit 05e8251 (runs 65 to 67) and none of eight at commit
3c44c31 (runs 68 and 69). The binding of the merge groups in the
middle band either holds the heap placer (55 %) or leaves the overuse where
it was (35 %), and no form of it has yet shown the gain of the locator's
CRC copy.

## Runs 76 and 77: the far ends back in the merge regions, at 38 %, commit fd4b2d2

Runs 70 and 71 had routed three of their five placed seeds with the far
ends of the stream pipes bound to the merge regions, runs 72 to 75 none
without them, and runs 74 and 75 had shown that the heap placer legalises
every seed when the regions leave more room. Commit fd4b2d2 binds the far
ends again, with the regions at 38 % of their places (X19 to X49, X50 to
X70 and X71 to X101, Y58 to Y69). `make release SPEED=7` (run 76) and
`make release` (run 77) from fresh clones, each in about 35 minutes:
every seed was placed, and router2 converged on seven of eight, in 50 to
106 iterations.

| Seed | Run 76 (grade 7) | Run 77 (grade 8) |
|---|---|---|
| 1 | routed at iteration 89 | routed at 59 |
| 2 | routed at 106 | routed at 53 |
| 4 | routed at 102 | stopped: 316 at 91 against 128 at 54 |
| 6 | routed at 59 | routed at 50 |

| Clock | Target | Run 76 seed 1 | seed 2 | seed 4 | seed 6 | Run 77 seed 1 | seed 2 | seed 6 |
|---|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | 79.15 | **77.24** | 80.03 | **77.94** | 85.52 | 89.93 | 79.36 |
| clk_ref | 125 | 125.82 | **122.84** | **122.82** | **122.47** | **123.29** | 125.05 | **124.84** |
| receive clocks, lowest | 125 | 126.15 | 125.16 | 125.74 | 128.68 | 155.64 | 143.60 | 147.80 |
| clk_link_rx_word | 125 | 132.00 | 127.58 | 126.07 | 128.11 | 125.44 | 143.95 | 144.26 |
| clk_link_tx_word | 125 | 137.72 | 125.45 | **124.07** | 128.34 | 144.74 | 140.04 | 136.93 |

At grade 7 the committed seed 1 meets every clock, the first grade 7 seed
to do so, but no other seed does; at grade 8 seed 2 meets every clock and
the committed seed 1 misses clk_ref. Hold (worst 0.363 ns), the crossing
check (6,730 paths, 0 errors) and the pin windows pass on every routed
seed, and every routed seed packs. `make release SPEED=7` ends with
`release: FAIL, no other seed passes` (seed 1 passes everything), `make
release` with `release: FAIL, committed seed 1 does not pass` (seed 2
passes everything).

clk_ref sets four of the five misses, and three of them run through the
egress rewrite's patch select: from the scan count through the
subtraction of the correction offset (a carry chain) and the hit compare
and select, four LUTs, into `hit_select` or the patch byte (8.11 to
8.14 ns, ports 1, 3 and 4, with a 1.4 to 2.5 ns route inside the port).
The others are port 4's rewrite step with a 5.72 ns route (run 76 seed 6)
and port 2's transmit MAC reset copy to a rewrite flop placed at X106,
7.33 ns (run 77 seed 6). clk_core on run 76 seed 2 is the locator's
framing (`w_frame` from its word register, routes of 2.53 and 2.94 ns).
Placements: `runs/full_size_run76_placement.png` (grade 7 seed 1),
`runs/full_size_run77_placement.png` (grade 8 seed 2).

## Runs 78 and 79: the rewrite's patch positions registered, commit 31aa425

Commit 31aa425 registers the patch positions relative to the offsets,
formed from the next cycle's scan count and offsets, so that the hit
compare and select start from flops (checked against the subtraction in
simulation every cycle; a copy that ignores the offsets' load fails `make
unit-tx-mac` on that check). `make release SPEED=7` (run 78) and `make
release` (run 79) from fresh clones. These figures were read when the
session ended, with grade 7 seed 2 still in the timing-driven rip-up
(iteration 742, no overused wire) and before the release checks of hold,
crossings and pins. Grade 8 seed 2 routed and meets every clock (clk_core
82.82 MHz, clk_ref 127.42):

| Clock | Target | Run 78 seed 1 | seed 4 | seed 6 | Run 79 seed 1 | seed 4 | seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | **77.48** | 78.37 | 78.45 | 78.43 | 89.65 | 90.63 |
| clk_ref | 125 | **124.16** | 125.79 | **123.24** | **124.33** | 137.08 | 125.61 |
| receive clocks, lowest | 125 | 132.35 | 136.65 | **124.98** | 135.08 | 152.77 | 132.14 |
| clk_link_rx_word | 125 | 127.34 | 128.44 | 126.89 | 143.37 | 141.76 | 158.50 |
| clk_link_tx_word | 125 | 129.03 | 131.72 | 126.73 | 157.11 | 144.68 | 147.99 |

Router2 converged on every seed but one still rerouting for timing. Seed 4
meets every clock at grade 7 and seeds 2, 4 and 6 at grade 8, but the committed seed misses
clk_ref at both grades, so neither release can pass. On grade 8 seed 1
the worst clk_ref path is new: port 1's rewrite from its line through
`take` (a 4.22 ns route) into the registered positions, because
`take` now selects the offsets that feed the subtraction. Forming both
differences from flops and letting `take` choose between them at the
register would leave it one LUT; this has not been done.

## Runs 80 to 87: path fixes from the reports, receive clocks of ports 3 and 5

Each pair is `make release SPEED=7` and `make release` from fresh clones
of one commit, started side by side. Every fix came from a routed path of
the run before, each is checked in simulation every cycle, and each
check was seen to fail on a mutant (the ingress stamp's in the top-level
reset cases, the others in their unit tests).

- Runs 80/81, commit e702129: the rewrite's patch positions formed
  without `take` (they hold the old offsets for the one cycle after it,
  when nothing is patched); the ingress stamp's seconds zero test
  registered (a chain of six LUTs into `fresh`, run 78 seed 1); the
  packer's word valid copied per quarter of the rotation (7.94 ns route,
  run 78 seed 1); the register bus answering a write from a data copy
  (10.98 ns route, run 78 seed 6).
- Runs 82/83, commit 52b2562, adds the MDIO start register (round trip to
  the MDC pin, run 76 seeds 4 and 6), the transmit MAC's registered pop
  (3.4 ns enable fanout, run 80 seed 1) and the scan count taken from the
  stage before the scan (two carry chains in a row, run 80 seed 2).
- Runs 84/85, commit f7a4b69, adds the receive MAC's registered frame
  decodes (round trip between pins and word assembly, 8.00 ns on run 82
  seed 1).
- Runs 86/87, commit 7c181ab, adds the folded checksum's zero test beside
  its carry chain (run 84 seed 4) and binds the receive clocks of ports 3
  and 5 (run 83 seed 1 lost port 3's setup window by 0.007 ns on a faster
  router route).

| Clock | Target | 80 s1 | 80 s2 | 80 s4 | 80 s6 | 82 s1 | 82 s2 | 84 s4 | 86 s1 | 86 s2 | 86 s4 | 86 s6 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | 81.69 | 78.31 | 78.35 | 78.96 | 79.95 | 80.87 | 81.67 | 78.31 | 80.59 | 80.02 | 80.35 |
| clk_ref | 125 | **123.62** | **123.12** | 125.05 | **124.24** | 128.21 | **124.50** | **124.94** | 127.24 | 125.83 | **124.46** | **124.66** |
| receive clocks, lowest | 125 | 129.85 | 129.15 | **117.43** | 135.03 | **124.97** | 128.09 | **124.50** | 129.32 | **124.75** | 137.17 | 129.12 |
| clk_link_rx_word | 125 | 128.42 | 129.90 | 127.58 | 129.02 | 132.03 | 132.84 | 126.71 | 130.06 | 132.01 | **124.21** | **123.20** |
| clk_link_tx_word | 125 | 130.26 | 127.45 | 128.58 | **111.10** | 126.41 | 129.00 | 131.75 | 128.73 | 125.22 | 131.13 | 126.31 |

Grade 7, seeds routed to the end. Run 82 seed 4 was stopped by the watch
(router2 diverging) and seed 6 ended at iteration 1,500 (clk_ref 101.13);
run 84 seeds 1, 2 and 6 ended at iteration 1,500 with clk_ref 124.66,
120.12 and 118.84. Runs 80 seeds 4 and 6 ended at iteration 1,500.

| Clock | Target | 81 s1 | 81 s4 | 81 s6 | 83 s1 | 83 s2 | 83 s4 | 83 s6 | 85 s1 | 85 s2 | 85 s4 | 85 s6 | 87 s1 | 87 s2 | 87 s4 | 87 s6 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | 89.68 | 87.53 | 86.39 | 82.86 | 95.46 | 89.63 | 87.15 | 93.69 | 86.18 | 85.01 | 95.08 | 92.70 | 88.39 | 87.71 | 86.56 |
| clk_ref | 125 | 125.82 | 132.05 | 127.28 | 131.10 | 132.35 | 134.75 | 128.68 | 125.94 | 129.05 | 126.37 | 134.93 | 126.76 | 128.25 | 132.43 | 129.47 |
| receive clocks, lowest | 125 | 125.30 | 144.55 | 154.32 | 145.29 | 146.89 | 154.89 | 148.52 | 132.12 | 130.24 | 127.78 | 131.41 | 141.90 | 145.90 | 145.35 | 146.35 |

Grade 8. Run 81 seed 2 was stopped by the watch. Every other grade 8
seed meets every clock; hold (13 clocks) and the crossing check (6,730
register paths) pass on every routed seed of both grades.

Results of `make release-check`:

| Run | Commit | Grade | Seeds passing everything | Release |
|---|---|---|---|---|
| 80 | e702129 | 7 | none | fail |
| 81 | e702129 | 8 | 1, 4, 6 | **pass** |
| 82 | 52b2562 | 7 | none (seed 1: receive clock of port 4 at 124.97) | fail |
| 83 | 52b2562 | 8 | 2, 4, 6 (seed 1: port 3 receive setup -0.007 ns) | fail |
| 84 | f7a4b69 | 7 | none | fail |
| 85 | f7a4b69 | 8 | 1, 2, 4, 6 | **pass** |
| 86 | 7c181ab | 7 | none (seed 1 meets every clock, hold and crossings; pins fail) | fail |
| 87 | 7c181ab | 8 | none (every clock met; pins fail) | fail |

Grade 7's committed seed met every clock in run 86, for the second time
after run 76, but no grade 7 run had a second seed: the misses are by
0.01 to 0.06 ns, each on a different path (the rewrite's parser into
`parse_correction` on run 86 seed 4, the down FIFO's read pointer
compare and the link receiver's deskew enable on seeds 4 and 6, port 6's
word index enable on seed 2, the transmit MAC's `head_valid` on seed 6).

The 33 taps of ports 3 and 5 in commit 7c181ab were chosen on the receive
inputs routed alone (`tests/cases/rxc_route`), where their clocks reach
TDCC1 and TDCC11 in 0.55 to 0.70 ns. In the whole design those buffers
are taken, and the search binds TDCC11 and TDCC8 at 0.86 to 1.23 ns, so
runs 86 and 87 failed hold on both ports (-0.036 to -0.157 ns). The
routes are the same on every seed of both runs, and `check_pins.py
--rtl-taps` with 49 and 52 taps (commit 9e80c07) passes every seed of
both at both grades, with `INGRESS_CAL` unchanged (1, 1, 1, 2, 1, 2, 2,
2). Placements: `runs/full_size_run86_placement.png` (grade 7 seed 1),
`runs/full_size_run87_placement.png` (grade 8 seed 1).

## Runs 88 and 89: the taps for the bound routes, commit 5e2b941

Commit 5e2b941 (RTL of 9e80c07) changes only the DELAYG settings of ports
3 and 5 from commit 7c181ab, and both runs placed and routed exactly as
runs 86 and 87 (same iterations, same figures per seed). `make release`
(run 89) passes with all four seeds meeting every clock, hold, crossings
and pins (worst receive setup 0.030 ns, port 3). `make release SPEED=7`
(run 88) fails: seed 1 passes every check, pins included, and seeds 2, 4
and 6 miss as in run 86. `INGRESS_CAL` from both runs: 1, 1, 1, 2, 1, 2,
2, 2 at each grade.

## Runs 90 and 91: five grade 7 paths of run 88, commit b717de1

Each failing grade 7 path of run 88 was cut at its cause, with no change
of latency at the pins or in the data:

- The rewrite's `parse_correction` shift enable is a flop set a byte
  ahead (seed 4, parser decode into 64 enables over 7 ns of routes).
- The transmit MAC's words committed beyond the head and the frame's cost
  are flops (seed 6, a subtraction and a sum five levels before
  `record_committed`).
- The down FIFO's read pointer gets a register after its Gray to binary
  conversion, which maps to a chain of six LUTs (seed 4, 8.05 ns into
  `read_before_at_wr`).
- The link receiver writes each lane's delay from a one-hot flop a cycle
  after its decision (seed 6, six LUT levels from the step register).
- The receive MAC writes its lanes by a decode of the lane number and
  keeps `lane == 15` as a flop (seed 2, the indexed part-select mapped as
  carry chains shared with word_index's enable).

| Clock (MHz) | Target | 90 g7 s1 | 90 g7 s4 | 91 g8 s1 | 91 g8 s2 | 91 g8 s4 | 91 g8 s6 |
|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | stopped | 79.50 | 92.05 | 82.87 | 78.66 | 85.29 |
| clk_ref | 125 | | 125.72 | 127.18 | **124.49** | **123.70** | 134.14 |
| receive clocks, lowest | 125 | | 126.06 | 132.17 | 144.55 | 136.37 | **120.60** (port 1) |
| link word rx / tx | 125 | | 127.86 / 133.12 | 141.78 / 134.75 | 150.83 / 157.21 | 154.80 / 136.02 | 145.99 / 143.27 |

Grade 7 seed 4 meets every clock, hold (0.391 ns), crossings (6,750
paths) and pins. Seeds 1 and 6 were stopped by the watch while router2
diverged (overuse 626 at iteration 61 after 278, and 2,306 at 45), and
seed 2 stayed in the heap placer's first legalisation for 70 minutes and
was stopped by hand. At grade 8 only seed 1 passes. The new misses:

    91 s4 clk_ref  8.08 ns  port[4].u_tx_mac.core.ready_local -> framer enables, route 4.91 ns
    91 s2 clk_ref  8.03 ns  u_regbus time-of-day command flop (fanout 160) -> u_tod work_nanoseconds, route 4.11 ns + 33-bit sum
    91 s6 rxc[1]   8.29 ns  port[1].u_rx_buffer write reset copy (9,63) -> wr_busy (33,12) -> commit_held LSR (8,62)

The framer now has its own copy of the buffer's ready (commit 19628c4,
runs 92 and 93). The time-of-day command path, seen on run 82 seed 2
too, changes the command's latency if relayed and waits for a review.
Port 1's commit register is one of the free FFs that the placer puts 50
rows from its port (known issue).

A review of the five changes worked through each at the first cycles
after its resets and found no fault. The checks of the rewrite, the
transmit MAC and the receive MAC fire on mutants in their unit tests.
Those of the down FIFO and the lane delays had no stimulus: the FIFO's
unit test now also runs with `READ_STAGE` at the down FIFO's clocks, and
the link loopback with lanes up to two words apart, where a mutant that
writes a lane's delay from the wrong index makes the check fire.

## Runs 92 and 93: the framer's own copy of ready, commit 19628c4

| Clock (MHz) | Target | 92 g7 s1 | 92 g7 s4 | 92 g7 s6 | 93 g8 s1 | 93 g8 s2 | 93 g8 s4 | 93 g8 s6 |
|---|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | **77.13** | 79.38 | 79.55 | 91.79 | 88.19 | 83.04 | 93.08 |
| clk_ref | 125 | 127.02 | 125.22 | **124.69** | 134.68 | **124.27** | 125.88 | 133.74 |
| receive clocks, lowest | 125 | 130.62 | 127.39 | 126.26 | 135.83 | 141.38 | 136.99 | 135.76 |
| link word rx / tx | 125 | 129.17 / 126.90 | 133.89 / 128.52 | 133.03 / 131.65 | 156.84 / 147.28 | 149.21 / 144.45 | 143.16 / 148.77 | 143.25 / 144.30 |

`make release` (run 93) passes with seeds 1, 4 and 6, which meet every
clock, hold, crossings (6,750 paths) and pins (receive setup 0.030 ns at
port 3, as in run 89). `make release SPEED=7` (run 92) fails: seed 4
passes everything, seed 2 was stopped while router2 diverged (overuse 598
at iteration 60), and the committed seed misses clk_core by 1.3 %:

    92 s1 clk_core 12.96 ns  u_locator slot_valid -> seven LUTs of the window decision -> load_1, slot[1] enables (2.13 ns route)
    92 s6 clk_ref   8.02 ns  port[3].u_tx_buffer data stage -> tx_rd_data (3.85 ns route) -> arrive_bad -> bad0
    93 s2 clk_ref   8.05 ns  port[4].u_tx_mac.core.ready_local -> queue word enables (4.11 ns route)

The locator's window decision is the clk_core path of release 1.0 and of
earlier grade 7 runs, met by every other seed of runs 90 to 93. The queue
words are now free of the restart (commit e98b22b, runs 94 and 95). The
parity of a transmit word arriving from the buffer's data stage is a
route between the buffer's EBR row and its MAC; moving it would add a
cycle to the read latency.

## Runs 94 to 97: queue words free of the restart, registered byte parity

Run 94 (grade 7) and run 95 (grade 8) are on commit e98b22b, which frees
the transmit queue's words of the restart. Runs 96 and 97 are on commit
f5aaa01, which also forms the receive byte's parity with the byte.

| Clock (MHz) | Target | 94 s1 | 94 s2 | 94 s4 | 94 s6 | 96 s1 | 96 s2 | 96 s4 | 96 s6 |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | 79.03 | 81.79 | 79.20 | 79.38 | **77.38** | 82.20 | 83.08 | 83.46 |
| clk_ref | 125 | **124.73** | **122.07** | 126.20 | 128.67 | 127.11 | 125.14 | 129.48 | 126.86 |
| receive clocks, lowest | 125 | **124.84** (port 6) | 125.16 | 133.23 | 127.89 | **124.27** (port 3) | **124.97** (port 1) | **123.95** (port 6) | **115.75** (port 0) |
| link word rx / tx | 125 | 127.81 / 131.32 | 132.82 / 129.18 | 135.06 / 127.75 | 133.10 / 129.45 | 128.29 / 129.84 | 125.03 / 129.03 | 133.39 / 125.98 | 127.68 / 133.46 |

| Clock (MHz), grade 8 | 95 s1 | 95 s2 | 95 s4 | 95 s6 | 97 s1 | 97 s2 | 97 s4 | 97 s6 |
|---|---|---|---|---|---|---|---|---|
| clk_core | 88.87 | 85.76 | 87.54 | 83.04 | 92.39 | 91.70 | 94.31 | 91.68 |
| clk_ref | 145.73 | 128.17 | 140.73 | 134.28 | 132.26 | 128.01 | 134.30 | 129.94 |
| receive clocks, lowest | 133.90 | 145.12 | 139.51 | 143.02 | 135.30 | 151.75 | 128.65 | 140.71 |
| link word rx / tx | 129.23 / 147.12 | 150.72 / 145.01 | 139.22 / 148.70 | 148.61 / 144.76 | 156.32 / 135.67 | 146.84 / 137.51 | 149.01 / 149.61 | 141.54 / 156.13 |

`make release` passes with all four seeds on both commits (runs 95 and
97): every clock, hold on 13 clocks, crossings (6,750 paths) and pins
(receive setup 0.030 ns at port 3). `make release SPEED=7` fails on both:
in run 94 seeds 4 and 6 pass every check (pins: receive setup 0.030 ns at
port 7, hold 0.306 ns at port 3) and the committed seed misses clk_ref
and port 6's receive clock; in run 96 no seed passes. Seed 6 of run 96
ended its timing-driven rip-up at iteration 1,500 with port 0's receive
clock at 115.75 MHz. The misses:

    94 s1 clk_ref 8.02 ns  port[6].u_tod_ingress copy (81,71) -> ingress stamp seconds_zero compare, route 4.83 ns
    94 s1 rxc[6]  8.01 ns  gmii_data -> byte parity -> lane parity flops, routes 7.1 ns   (fixed in f5aaa01)
    94 s2 clk_ref 8.19 ns  register bus time-of-day command flop -> u_tod step sum, route 3.13 ns (third time, runs 82 and 91)
    96 s1 clk_core 12.92 ns net named after port 6's read stage (106,78) -> flop named after port 1's read stage (33,53), route 5.33 ns
    96 s1 rxc[3]  8.05 ns  port[3].u_rx_buffer wr_reset_ack (64,57) -> ready_next (73,27) -> wr_busy -> commit_held LSR (75,62)
    96 s2 rxc[1]  8.00 ns  receive MAC frame decode -> word_data enables, three LUTs
    96 s4 rxc[6]  8.07 ns  gmii_data -> receive buffer write enable, four LUTs

Each fix since run 88 removed its path, and the next worst path of each
grade 7 seed is another one of about 8 ns (12.8 ns for clk_core): the
grade 7 seeds now miss by 0.0 to 1.0 % where run 88 missed by up to
1.5 %. Three of the eight grade 7 misses above are the free FFs of the
receive buffers' write side and the time-of-day relays, placed 30 to 50
rows from their port, and the time-of-day command is a route from the
register bus's crossing to the counter.

## Runs 98 and 99: receive CRC term and one-hot lane, commit 34b054d (reverted)

Commit 34b054d formed the receive byte's CRC term with the byte and wrote
the lanes from a one-hot copy of the lane, for the receive clock misses of
run 96 seeds 2 and 4. Both runs failed, and commit 4858476 returns the
RTL to that of f5aaa01:

| Clock (MHz) | Target | 98 g7 s1 | 98 g7 s2 | 99 g8 s2 | 99 g8 s6 |
|---|---|---|---|---|---|
| clk_core | 78.125 | **77.54** | **77.64** | 88.03 | 85.87 |
| clk_ref | 125 | **124.13** | **122.19** | 125.58 | **123.99** |
| receive clocks, lowest | 125 | 127.21 | 130.12 | 135.08 | 143.66 |
| link word rx / tx | 125 | 136.18 / 125.90 | 127.03 / 128.16 | 147.23 / 150.01 | 141.14 / 138.70 |

The watch stopped grade 7 seed 4 (overuse 1,015 at iteration 44) and
grade 8 seeds 1 and 4 (739 at 49 and 353 at 66). Grade 7 seed 6 was in
timing-driven rip-up at iteration 387 and was stopped by hand. No receive
clock missed, and the worst paths moved elsewhere:

    98 s1 clk_ref 8.06 ns  port[4] ingress stamp stale -> stamp_time enables, routes 2.91 and 3.17 ns
    98 s2 clk_ref 8.18 ns  port[3] rewrite parser word_zero, route 1.71 ns within the parser
    99 s6 clk_ref 8.07 ns  port[6].tx_stat_index_copy (77,59) -> u_tx_stat_select, route 6.34 ns

## Runs 100 to 110: placer timing weight, configuration relay, one-hot lanes, read-stage owners

The reports of runs 96 and 97 were lost with the build cache, so the
paths of this round come from the runs themselves. All runs are from
fresh clones. Run 100 is commit 7c8dcb3, the place-and-route inputs of
f5aaa01 with the heap placer's timing weight at 30 instead of 10 at grade
7 only (`flow/pnr.sh`), because the misses of runs 94 and 96 were spread
over many near-critical routes. The other runs add, step by step:

- commit 22af593 (run 101): the time-of-day load selects between two
  step sums instead of feeding one, so the load's route from the register
  bus crossing no longer runs through the 33-bit carry chain (clk_ref,
  runs 82, 91 and 94). The release miter proves the counter unchanged.
- commit f9090f5: the configuration copy is written one cycle later
  through a relay, splitting the write data's 12.20 ns route over 59
  columns (clk_core, run 101 seed 1). Design review G20.
- commit 46d2f4b (runs 103 and 104 with the timing weight): the receive
  MAC writes its lanes from a one-hot copy of the lane, where the decode
  put three LUTs and 6.9 ns of routes between `frame_byte` and the lanes
  (port 0, run 101 seed 1).
- commit 3b78ae6 (runs 105 and 107; runs 106 and 108 with the timing
  weight): the floorplan gives read-stage cells to the port whose reset
  copy clears them. Synthesis names 451 of them after another port's read
  stage, among them the parity counters of ports 1, 2, 3, 5 and 6, and
  bound by name port 5's counter sat in port 7's region, 55 columns from
  its event:

      101 s2 clk_core 12.86 ns  port[5].u_rx_read words_left (116,52) -> seven LUTs -> route 4.74 ns
                                -> counter flop named port[7].u_rx_read... (61,75), reset by port 5's copy

| Clock (MHz) | Target | 100 s1 | 100 s6 | 101 s1 | 101 s2 | 101 s6 | 104 s2 | 104 s6 | 105 s1 | 105 s6 |
|---|---|---|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | 84.39 | **78.01** | 78.51 | **77.74** | **77.80** | **77.54** | 79.43 | 78.32 | **77.80** |
| clk_ref | 125 | **124.66** | 127.65 | 129.65 | **124.78** | **124.33** | 125.64 | 126.10 | 125.96 | **123.56** |
| receive clocks, lowest | 125 | 131.61 | **120.21** (port 3) | **124.88** (port 0) | 131.80 | 125.68 | 132.86 | 129.79 | 131.65 | 125.87 |
| link word rx / tx | 125 | 136.18 / 129.79 | 129.30 / 126.41 | 132.43 / 126.90 | 127.73 / 128.21 | 125.79 / 126.84 | 128.37 / 126.98 | 128.49 / 127.19 | 133.33 / 130.14 | 136.89 / 130.40 |

| Clock (MHz) | Target | 105 s2 | 106 s1 | 106 s2 | 107 s1, grade 8 | 107 s6, grade 8 | 110 s2, grade 8 | 110 s4, grade 8 |
|---|---|---|---|---|---|---|---|---|
| clk_core | 78.125 | 79.08 | 79.98 | **77.53** | 87.52 | 78.70 | 83.52 | 79.11 |
| clk_ref | 125 | **123.95** | 125.22 | 125.30 | 132.96 | 129.82 | 128.12 | 126.36 |
| receive clocks, lowest | 125 | **107.14** (port 0) | **105.10** (port 3) | 126.12 | 139.24 | 127.31 | 130.86 | 132.59 |
| link word rx / tx | 125 | 139.57 / 132.15 | 132.26 / 126.37 | 126.47 / 132.89 | 156.96 / 152.70 | 141.60 / 139.72 | 131.72 / 150.08 | 152.32 / 147.12 |

Runs 109 (grade 7) and 110 (grade 8) are on commit 82bf1b5, which also
leaves free the read-stage LUTs that connect to several ports' counters
(128 cells), after run 106 seed 2 ran from port 6's parity counter
through such LUTs bound in ports 1 and 4 to the packer's statistics:

    106 s2  clk_core 12.90 ns port[6] parity counter (65,63) -> select LUTs (31,55), (80,57) -> u_packer_stat_select (63,74), routes 3.29, 6.07, 2.34 ns

The watch stopped all four grade 7 seeds of run 109 and seed 6 of run
110, and seed 1 of run 110 was at iteration 643 of timing-driven rip-up
with 15 failing arcs when it was stopped by hand. Commit 06f559b returns
the floorplan to that of commit 3b78ae6, whose grade 8 release passes.

Grade 7 seeds that passed every check: run 104 seed 6 (pins: receive
setup 0.030 ns at port 7, hold 0.363 ns on clk_core) and run 105 seed 1,
the committed seed (clk_core 78.32 MHz, clk_ref 125.96, receive clocks
from 131.65, link word clocks 133.33 and 130.14; receive setup 0.030 ns at
port 7, hold 0.306 ns at port 3, `INGRESS_CAL` 1, 1, 1, 2, 1, 2, 2, 2).
Neither run had a second seed. At grade 8, run 107 (commit 3b78ae6)
passes `make release` with all four seeds (seed 1: clk_core 87.52 MHz,
clk_ref 132.96, receive clocks from 139.24, link word clocks 156.96 and
152.70).

The watch stopped router2 on nine seeds while it diverged (100 s2 and
s4, 101 s4, 103 s1, s2 and s4, 104 s4, 105 s4, 106 s4). Run 103 s6 and
run 104 s1 were stopped by hand after 49 minutes in the heap placer's
first legalisation, and run 106 s6 after 90 minutes there, and run 102 (grade 8, commit 22af593) and run 108
(grade 8, the timing weight of commit ade8f12, which acts at grade 7
only) were stopped as superseded. The diverging seeds did not run away
from the start: 105 s4 came down to 21 overused wires at iteration 100
with about 60 failing timing arcs, and then the rip-up of those arcs
raised the overuse to 302 by iteration 147. Seed 2 of run 105 ended at
iteration 1,500 with 31 failing arcs that it had kept since iteration
120. Both are placements whose timing the router cannot meet, so the
divergence follows from the placement's timing rather than from a region
short of wires.

The timing weight of 30 gave the committed seed of run 100 clk_core 84.39
and receive clocks from 131.61 MHz against 77.38 and 124.27 on run 96 with
the same netlist, but over runs 100, 104 and 106 it passed one seed of
twelve and lost four to the watch and two to the first legalisation,
against one of twelve, five and one on runs 101, 103 and 105 without it. It stays off the main line.

The misses, each one path:

    100 s1  clk_ref  8.02 ns  port[7] ingress stamp work_ns -> offset compare carry chain, routes 2.67, 1.50, 1.57 ns
    100 s6  rxc[3]   8.32 ns  port[3] frame state flop (72,13) -> lane enable -> word_data flop (9,61), route 5.20 ns
    101 s1  rxc[0]   8.01 ns  port[0] frame state flop (17,4) -> three LUTs (12,30) -> word_data enables (26,3), route 3.20 ns   (fixed in 46d2f4b)
    101 s2  clk_ref  8.01 ns  port[1] transmit MAC frame_one_step -> head_valid, route 4.02 ns between neighbouring tiles
    101 s6  clk_core 12.85 ns register bus pop -> status synchronizer select (75,43) -> result (83,49), route 6.75 ns
    104 s2  clk_core 12.90 ns packer word_pair (75,73) -> last_pair, route 4.81 ns over seven columns
    105 s2  rxc[0]   9.33 ns  port[0] receive buffer rd_ack_at_wr (47,59) -> ready_next (12,24) -> wr_busy -> commit_held (26,2)
    105 s2  clk_ref  8.07 ns  port[0].tx_stat_index_copy (83,53) -> port 0's statistics select (21,13), route 6.56 ns
    105 s6  clk_core 12.85 ns packer pick_select -> pick_cost, route 5.25 ns over five columns
    106 s1  rxc[3]   9.51 ns  port[3] receive buffer rd_ack_at_wr (5,64) -> ready_next (75,21), route 5.99 ns -> wr_released (56,23)

Three kinds recur. Free FFs far from their loads: the receive buffers'
write handshake (runs 105 and 106, the fourth and fifth time, with a
synchronizer of port 3 placed 70 columns from its port), a statistics
index copy 62 columns from its port. Long routes at the packer and the
transmit MAC between near tiles, which are congestion detours. And
cross-die selections of the status registers at clk_core.

## Runs 111 to 120: fewer flops in the port regions, grade 7 passes

All runs are from fresh clones of branch commits; each commit adds to the
one before it.

- commit 5be12ec (runs 111 and 112): the transmit MAC has three equal
  reset copies (queue and framer, the queue's words, the rewrite with the
  output cells), where one copy reached the far rewrite and word flops of
  its region over 7.0 to 7.3 ns (clk_ref, runs 104, 106 and 107); and each
  port's settings relay takes a copy of the request's data made in the
  decode state instead of `current` (12.13 ns with no logic, clk_core, run
  104 seed 6). Simulation checks of both fire on mutants.
- commit 4079fce (run 113): stages 1 to 61 of the egress rewrite's
  64-byte delay line in distributed RAM (`symbol_delay`), proven equal to
  the cleared register chain by k-induction, with two mutants caught. The
  port regions' flops were 70 to 80 % full (run 105 seed 2, count of the
  cells placed inside each region's box), and free flops with a control
  set of their own found no place near their loads: port 0's receive
  buffer synchronizer `rd_ack_at_wr` sat at X47 Y59 with its source and
  its loads at X12 Y24. The rewrite loses 641 flops a port. Run 113
  stopped in the floorplan: the port regions' LUT demand rose by about
  3 %, the top regions went a row deeper, and the middle band's 11 rows
  could not hold the merge groups side by side.
- commit 6ef3703 (runs 114 and 115): port regions at 57 % of their LUT
  places, which gives them the rows of commit 3b78ae6.
- commit 1e27397 (run 116): the settings crossing of each port takes its
  reset from a copy of its own (run 112 seed 6: port 3's shared copy at
  X13 Y90, 7.28 ns to the crossing at the top edge).
- commit 2e02266 (runs 117 and 118): the statistics index copy of a port
  not addressed is forced to 7 by an OR. As a choice, synthesis made it a
  synchronous set, a control set of its own per port, and port 3's copy
  sat at X16 Y8 with its source and 96 loads at X78 to X85 (run 114 seed
  6, 6.12 ns route).
- commit 2f7761b (runs 119 and 120): the ingress stamp's seconds compare
  takes its high 29 bits from all-zeros and all-ones flags registered
  beside each port's time-of-day copy, two LUTs from flops instead of six
  (run 114 seed 2, 8.09 ns). Commit 8ab6024 changes only the simulation
  check of these flags, which fired before the first load of the copy;
  its netlist is byte for byte that of 2f7761b (the same MD5 from `make
  synth` on a fresh clone), so runs 119 and 120 are its runs.

| Run, grade, commit | Seed 1 | Seed 2 | Seed 4 | Seed 6 | `make release` |
|---|---|---|---|---|---|
| 111, 7, 5be12ec | stopped by hand (iteration 1,170, 181 failing arcs) | stopped by hand | stopped by the watch | stopped by hand | - |
| 112, 8, 5be12ec | 86.96 / **124.63** / 137.40 | stopped by the watch | stopped by the watch | 87.70 / 125.55 / 137.57 | fail |
| 113, 7, 4079fce | floorplan | floorplan | floorplan | floorplan | fail |
| 114, 7, 6ef3703 | stopped by the watch | 78.23 / **123.58** / 139.72 | stopped by hand (iteration 767) | 78.87 / **124.25** / 128.47 | fail |
| 115, 8, 6ef3703 | 87.34 / 128.09 / 136.65 | 90.93 / 128.60 / 149.25 | stopped by hand in placement | 85.98 / 130.12 / 145.16 | **pass** (1, 2, 6) |
| 116, 7, 1e27397 | stopped by hand in placement | stopped by the watch | stopped by the watch | 78.29 / 128.88 / **124.32** (port 2) | fail |
| 117, 7, 2e02266 | stopped by the watch | stopped by the watch | 78.92 / **123.76** / 132.19 | 81.53 / **124.52** / **124.61** (port 0), link rx **124.58** | fail |
| 118, 8, 2e02266 | 91.07 / 141.44 / 148.41 | stopped by the watch | 78.19 / 136.43 / 132.29 | stopped by the watch | **pass** (1, 4) |
| 119, 7, 2f7761b | 78.89 / 128.87 / 125.22 | 82.80 / 127.19 / 128.57 | 78.29 / **122.55** / **124.94** | 79.37 / **124.04** / 125.09 | **pass** (1, 2) |
| 120, 8, 2f7761b | 90.67 / 144.93 / 153.80 | 89.73 / 127.47 / 145.50 | 93.25 / 128.60 / 151.17 | 83.04 / 126.14 / 151.70 | **pass** (1, 2, 4, 6) |

Figures are clk_core / clk_ref / lowest receive clock in MHz (targets
78.125, 125 and 125); a bold figure misses. Run 111 was stopped as
superseded after its grade 8 twin lost seed 1, runs 115 seed 4 and 116
seed 1 after 58 minutes in the heap placer (its analytical iterations
took 70 to 210 s each), and run 114 seed 4 when its seed 1 had been
stopped. Run 119 passes `make release SPEED=7`: seeds 1 and 2 meet every
clock, hold (worst 0.295 ns, clk_core), the crossing check (6,750
register paths, no errors) and the pin windows (receive setup 0.030 ns at
port 7, hold 0.306 ns at port 3), and both bitstreams are written. Seed 1
gives clk_core 78.89 MHz, clk_ref 128.87, receive clocks from 125.22
(port 2), link word clocks 129.38 (transmit) and 138.12 (receive); seed
2 82.80, 127.19, from 128.57, 135.57 and 128.82. `INGRESS_CAL` is 1, 1, 1, 2, 1, 2, 2, 2 at
both grades (runs 118, 119 and 120).

Run 120 passes `make release` at grade 8 on the same netlist with all
four seeds: seed 1 gives clk_core 90.67 MHz, clk_ref 144.93, receive
clocks from 153.80, link word clocks 142.55 (transmit) and 160.75
(receive); hold is met on every seed (worst 0.317 ns), the crossing check has no error
and the pins pass with receive setup 0.030 ns at port 3 and hold 0.427 ns
at port 2. So one netlist, that of commits 2f7761b and 8ab6024, builds
both images: grade 7 with seeds 1 and 2, grade 8 with all four.
Seed 1 at grade 7 routed again from a fresh clone of commit 8ab6024
(`make pnr SEED=1 SPEED=7`, then `make bitstream-seed-1 SPEED=7`) gave
the image of run 119 bit for bit (SHA-256 4a137297...).

The paths that decided the commits:

    112 s1  clk_ref  8.02 ns port[3] transmit buffer ready copy (80,39) -> LUT (81,49) -> route 5.45 ns -> word0 (78,39)
    112 s6  clk_ref  7.97 ns port[3].ref_copy (13,90) -> settings crossing of port 3 (64,7), no logic     (fixed in 1e27397)
    114 s2  clk_ref  8.09 ns port[1] time-of-day copy (39,33) -> six LUTs -> seconds_zero (42,19)          (fixed in 2f7761b)
    114 s6  clk_ref  8.05 ns port[3].tx_stat_index_copy (16,8) -> route 6.12 ns -> statistics select (81,30) (fixed in 2e02266)
    116 s6  rxc[2]   8.04 ns port[2] receive MAC frame_end -> seven LUTs -> receive buffer write stage

Route-only reruns of run 105's grade 7 placements (the routed JSON with
its routing removed, the clock routes of `flow/clock_routes.py` bound
again and the clock constraints set on the global nets; nextpnr with
`--no-pack --no-place`): without `--tmg-ripup` router2 converged with no
overuse in 91 and 106 iterations and gave clk_core 72.82 and 67.66 MHz,
clk_ref 105.98 and 112.44 on seeds 2 and 6, against 123.95 and 123.56
with it in run 105, so the timing-driven rip-up stays. The same reroute
of seed 6 with it gave clk_core 78.40, clk_ref 124.21 and port 2's
receive clock 119.25, not run 105's 77.80, 123.56 and 125.87: the reload
does not reproduce a run (the edge clock's constraint was not set again),
so these runs compare the two routers and nothing else. The scripts were
scratch work and are not in the tree.

Of the 29 seeds of runs 112 and 114 to 120 that placed and were not
stopped by hand, the watch stopped 9 while router2 diverged (4 of 15 at
grade 8, 5 of 14 at grade 7); runs 119 and 120 routed all their seeds.

## Runs 121 to 127: release 2.0.1, the repaired RTL at both grades

The runs are fresh clones of the repair branch at three commits, each
with both grades and seeds 1, 2, 4 and 6; run 127 adds seeds 3, 5, 7 and
8 at grade 7 to the netlist of run 126.

- commit 81b8957 (runs 121 and 122): the five repairs in their first form
  (the packer's partial tail with no next word behind it, the receive
  MAC's RX_ER ahead of the SFD, the locator's port counters, the register
  bus's hold of reference requests during `RESET[9]`, the time of day's
  restart flag). Run 121 passes `make release` with seeds 1, 4 and 6 and
  run 122 fails at grade 7 (seeds 2 and 6 pass, seed 1 misses the link
  transmit word clock by 0.01 ns). Both were judged by the crossing check
  of that commit. The check with the new bounds, run by hand on run 121
  seed 1, fails port 6's TXC reset: `arrival 1.624 to 1.835 ns not within
  2.200 to 9.700 ns`. The arrivals of all eight ports lay between 1.62 and
  4.65 ns, around the first `clk_ref_90` edge at 2 ns.
- commit 5e70526 (runs 123 and 124): the packer sends every partial tail
  at once below the hold level (a record packed behind a partial tail on an empty link FIFO still had its entry written two cycles after the one before it), the register bus holds only commands, the
  ingress stamp clears `fresh` on the leaf's restart flag, and TXC's cell
  takes its reset through a synchronizer on `clk_ref_90`. Run 123 passes
  with all four seeds, every TXC reset now a reset synchronizer and the
  SFD events at 0.91 to 1.19 ns of 8 ns. Run 124 meets every clock with
  seed 1 only; seed 4 stayed 31 minutes in the heap placer's fifth
  analytical iteration and was stopped by hand.
- commit e08479a (runs 125 to 127): the rotation and the held lanes take
  the fill from a copy per quarter of the lanes (run 124 seed 6: 5.79 ns
  from the fill register to the first rotation LUT, clk_core 77.12 MHz).

| Run, grade, commit | Seed 1 | Seed 2 | Seed 4 | Seed 6 | `make release` |
|---|---|---|---|---|---|
| 121, 8, 81b8957 | 84.23 / 130.02 / 164.85 | **77.78** / 125.98 / **115.66** | 84.41 / 128.01 / 140.23 | 89.73 / 129.99 / 149.97 | pass (1, 4, 6), old crossing check |
| 122, 7, 81b8957 | 81.24 / 128.11 / 139.18, link tx **124.86** | 80.03 / 127.00 / 127.80 | stopped by the watch | 78.74 / 125.39 / 132.75 | fail |
| 123, 8, 5e70526 | 89.77 / 128.14 / 149.52 | 84.25 / 126.89 / 151.33 | 86.99 / 134.63 / 156.64 | 88.83 / 135.24 / 131.10 | **pass** (1, 2, 4, 6) |
| 124, 7, 5e70526 | 78.18 / 127.15 / 146.95 | 78.28 / 129.12 / 141.72, link rx **124.63** | stopped by hand in placement | **77.12** / 125.38 / 126.58 | fail |
| 125, 8, e08479a | 81.97 / 132.94 / 137.25 | 85.77 / 129.08 / 132.49 | 87.67 / 143.23 / 139.74 | 90.05 / 131.60 / 145.22 | **pass** (1, 2, 4, 6) |
| 126, 7, e08479a | **78.05** / 125.42 / 135.67 | **77.63** / 126.76 / 127.57 | 80.42 / 125.13 / 125.02 | 78.80 / 125.03 / **106.02** (port 0) | fail |

Figures are clk_core / clk_ref / lowest receive clock in MHz (targets
78.125, 125 and 125); a bold figure misses. Every seed that met its
clocks passed hold, the crossing check and the pins.

Run 126's misses are old paths, not the repairs: seed 1's clk_core runs
from the register bus's `current.write` through the configuration write
decode and a port's relay enable to `set_seconds` (12.81 ns of 12.8, five
LUTs and routes of 3.5, 3.0 and 2.5 ns), and seed 2's from the packer's
held pick through the credit compare to `move` (12.88 ns). Run 124's
were the fill fan-out above and the link receiver's fetch decode
(`deskewed` to `fetch_active`, 8.02 ns of 8). As on runs 76 to 120, each
change of the netlist moves every placement, and the grade 7 seeds meet
or miss by tens of picoseconds on whichever path the placement leaves
longest.

Run 127 placed seeds 3, 5, 7 and 8 on run 126's netlist, to learn how
many grade 7 seeds of one netlist meet every clock. It was stopped in
placement when the lint stage's Icarus build was found to fail on commit
e08479a (a variable index into the packed two-dimensional fill copies).
Commit 4fef463 declares them as one vector; its packer is proven equal to
e08479a's, but synthesis gives another netlist (96,835 cells against
96,956), so runs 125 and 126 are not the release's and both grades were
placed again (runs 128 and 129).

| Run, grade, commit | Seed 1 | Seed 2 | Seed 4 | Seed 6 | `make release` |
|---|---|---|---|---|---|
| 128, 8, 4fef463 | stopped by the watch (overuse 401 at iteration 63) | stopped by hand in placement (36 minutes in its first analytical iteration) | **77.92** / 134.54 / 146.41 | 82.88 / 129.38 / 148.43 | fail |
| 129, 7, 4fef463 | **77.90** / 125.08 / 132.73 | **77.48** / **124.33** / 134.64 | **78.02** / 125.53 / **124.30** | 78.27 / **123.17** / **123.73** | fail |

The release therefore takes the RTL of commit 5e70526 again (commit
7b00664 removes the fill copies; `make synth` gives run 123's netlist,
SHA-256 73e7355f..., byte for byte). At grade 8 run 123 is the release.
At grade 7 run 124 leaves the committed seed 1 as the only seed that
passes, with seed 4 stopped in placement. Run 130 places seed 4 again on
run 124's netlist with no limit but the watch's, and seeds 3, 5 and 7
beside it to learn how many grade 7 seeds of this netlist meet every
clock. Seed 4 stayed in the heap placer's fifth analytical iteration
(the log's last line `at iteration #4 ... legal = 786009; time =
53.79s`, as on run 124) for over an hour and was left unfinished; seeds
3, 5 and 7 were stopped in placement after 20 minutes to leave the
machine to CI. So the release netlist has no second grade 7 seed.

## Run 131: grade 7 of release 2.0.1 with seeds 3, 5 and 7

Run 131 is a fresh clone of commit bd164d4, whose RTL, LPF and flow are
those of commit 5e70526, with the synthesis of run 124 and its seed 1
copied in (`scripts/stage.sh` kept both, their inputs' content being the
same; netlist SHA-256 73e7355f...). Seeds 3, 5 and 7 were placed and
routed at grade 7 beside the long run and the coverage run (load average
10 to 15 on 15 cores), 40 to 45 minutes each. Seed 7 met every clock.
The Makefile then took seeds 1, 3, 5 and 7 as the grade 7 set (commit
64a5cdc), and `make release SPEED=7` on the clone pulled to that commit
passed: seeds 1 and 7 meet every clock, hold, the crossing check and the
pins, and every seed packs. Seeds 3 and 5 were placed and routed a second
time by that command, because a seed that misses a clock leaves no stage
stamp, and gave the same figures.

| Seed | clk_core | clk_ref | Receive clocks | Link word, tx / rx | Hold (ns) | SFD events (ns) | Crossings, pins |
|---|---|---|---|---|---|---|---|
| 1 | 78.18 | 127.15 | 146.95 - 170.24 | 128.27 / 126.28 | 0.363 | 1.06 - 1.39 | 0 errors, pass |
| 3 | **77.92** | **123.64** | 133.64 - 160.69 | **124.72** / 126.60 | 0.394 | 0.90 - 1.29 | 0 errors, pass |
| 5 | 79.10 | **124.53** | **124.18** (port 0) - 159.62 | 125.74 / 130.45 | 0.363 | 0.90 - 1.17 | 0 errors, pass |
| 7 | 81.54 | 125.34 | 134.92 - 155.35 | 133.99 / 126.57 | 0.394 | 0.90 - 1.55 | 0 errors, pass |

```
release: seeds meeting every clock, hold, the crossing check and the pin windows, and packing: 1 7
release: PASS
release 2.0.1, LFE5U-85F-7 CABGA554, seed 1
user code 0x00020001
sha256 f922807de7affc3a0fb5a5719dfddc9b54730fb70f1f3415970b03ee70a0e190  halden-nic-2.0.1-grade7.bit
netlist sha256 73e7355f22a5a9b6dceb6a2c2018691f2928b90204598c45cd6515ce6d0d25ed
```

`INGRESS_CAL` is 1, 1, 1, 2, 1, 2, 2, 2 as at grade 8, and the pin check's
worst figures are those of every grade 7 seed: RGMII receive setup 0.030 ns
(port 7), hold 0.306 ns (port 3), RGMII transmit 0.293 ns, link receive
sweep 0.007 ns, link transmit 0.038 ns.

The misses are again old paths of about a clock period: seed 3's clk_core
from the packer's `space_next` to `cur_free`'s enable (12.83 ns of 12.8,
routes of 4.29 and 3.42 ns at its ends), its clk_ref in port 0's egress
rewrite (`word_zero`, 8.09 ns), its link transmit word clock from the
framer's `word` to the pause synchronizer's load (8.02 ns); seed 5's clk_ref
in port 2's rewrite (`parse` to `head_was_valid`, 8.03 ns) and port 0's
receive clock in the receive MAC (`word_index` to `frame_end`, 8.05 ns).
Seed 7's tightest are port 3's rewrite on clk_ref (7.98 ns) and the
locator's `port_limit` on clk_core (12.26 ns). On this netlist two of the
six grade 7 seeds that finished (1 and 7) meet every clock; seed 4 does not
leave the heap placer. The placement of seed 7 is in
`full_size_run131_placement.png`.

## Runs 133 and 134: release 2.0.2, RX_ER counted on any preamble byte

The runs are fresh clones of the repair branch. The receive MAC counts an
RX_DV period that a byte other than 0x55 discards once in `RX_ERRORS`
when RX_ER marks any of its bytes (a flop per port), and the `VERSION`
register reads 0x00020002. Synthesis gives 33,493 LUT4 (17 more than
2.0.1), 7,098 CCU2C, 802 TRELLIS_DPR16X4 and 55,121 FFs (8 more), netlist
SHA-256 64b9efbb....

The first try of both runs, at commit 213e5ac, stopped every seed in the
floorplan: `['merge west', 'merge middle', 'merge east'] need more than 82
places`. Synthesis had moved some 50 cells between the port regions (port
0 4,664 to 4,716 places, port 2 4,699 to 4,640), so the top regions took
56 rows instead of 55, the middle band kept 12 rows, the link transmit
box grew from 22 to 24 columns, and the merge regions needed 83 columns
at 38 % where 82 were left. From commit aee8781 they take the least fill
of 38, 39 and 40 % at which they fit. On this netlist that is 39 % (fills
of 38.4 to 39.0 %), and on 2.0.1's netlist the plan stays at 38 % with
the same boxes (both checked with the plan alone in nextpnr before
placement). With the fills cut to 38 % alone, the plan stops on this
netlist with `floorplan: the merge groups do not fit side by side in
X19..100 Y58..69 at 38%`.

Both runs then placed and routed commit aee8781 with four seeds each,
beside the long run, the coverage run and the gate-level run (load
average 12 to 20 on 15 cores). `make release` passed at grade 8 with all
four seeds. At grade 7 seeds 3 and 7 met every clock and seeds 1 and 5
missed, so `make release SPEED=7` failed on its committed seed 1.

| Grade, seed | clk_core | clk_ref | Receive clocks | Link word, tx / rx | Hold (ns) | SFD events (ns) |
|---|---|---|---|---|---|---|
| 8, 1 | 79.03 | 125.52 | 132.07 (port 2) - 170.01 | 144.72 / 139.00 | 0.332 | 0.79 - 1.35 |
| 8, 2 | 87.54 | 128.30 | 148.43 - 176.49 | 155.21 / 156.27 | 0.332 | 0.78 - 1.42 |
| 8, 4 | 78.39 | 130.50 | 131.46 - 189.04 | 151.68 / 143.06 | 0.359 | 0.91 - 1.89 |
| 8, 6 | 81.89 | 136.71 | 145.52 - 185.74 | 137.06 / 147.43 | 0.359 | 0.78 - 2.10 |
| 7, 1 | 79.67 | **124.50** | **115.98** (port 0) - 146.01 | 127.55 / 136.91 | 0.394 | 0.90 - 1.65 |
| 7, 3 | 79.35 | 125.22 | 128.65 - 165.56 | 125.79 / 140.02 | 0.391 | 0.90 - 1.61 |
| 7, 5 | 79.13 | **124.70** | 125.03 (port 0) - 155.23 | 128.49 / 139.45 | 0.394 | 0.90 - 1.63 |
| 7, 7 | 78.88 | 128.68 | 130.14 - 154.06 | 126.61 / 132.57 | 0.363 | 0.90 - 1.55 |

Every seed passes hold (13 clocks), the crossing check (6,768 paths, 0
errors) and the pins with the figures of 2.0.1, and `INGRESS_CAL` is 1, 1,
1, 2, 1, 2, 2, 2 at both grades.

Grade 7 seed 1 misses on two routes of over 6 ns. Port 0's receive
clock: `wr_reset_ack` of its receive buffer at X42 Y52, in port 1's
region, through `ready_next` at X13 Y25 and `wr_busy` at X13 Y39 to the
commit stage's LSR at X34 Y56, 8.62 ns of which 7.39 ns are routes; the
handshake and commit flops are free and were placed 20 to 30 columns
from port 0's region. `clk_ref`: port 3's egress rewrite, `word_zero`
through six LUTs, 8.03 ns with 6.32 ns of routes. Seed 5 misses `clk_ref`
from the register bus's `held_index` to the time of day's `load_step_sum`
(8.02 ns). The grade 7 clk_core paths are 12.55 to 12.68 ns, into the
packer's `last_ports` (seeds 1 and 5), its statistics selection (seed 3)
and the locator's `s1_ptr` (seed 7). On grade 8 seed 4 (78.39 MHz) it is
the packer's `pick_cost` into `move`'s carry chain, with a 4.58 ns route
from `pick_select`.

Seed 1 was the committed seed of the grade 7 set, and 2.0.1 passed with
it. With the same set, the grade 7 release now commits seed 7 (commit
796c6d0), the passing seed with the larger least margin (0.97 % on
clk_core, against seed 3's 0.18 % on clk_ref). `make release SPEED=7`
on run 134's clone at that commit placed and routed seeds 1 and 5 again,
because a seed that misses leaves no stage stamp, with the same figures,
and passed:

```
release: seeds meeting every clock, hold, the crossing check and the pin windows, and packing: 7 3
release: PASS
release 2.0.2, LFE5U-85F-7 CABGA554, seed 7
user code 0x00020002
sha256 cb0d2a15f046f370a6b190d90ab4ec0aa223d3d3bf49482e722c593af861916d  halden-nic-2.0.2-grade7.bit
netlist sha256 64b9efbb7f8cd8babf1305e382e760bbd156ac5fa5ebc915456857a8aa12693d
```

The grade 8 record of run 133 gives image SHA-256
703e1c89d7f8ad7484ed2299c3153c84b135a688d7622a7bea44a5e10290d712 for
seed 1, with the same netlist.

Beside it, seeds 2, 4 and 6, outside the grade 7 set, were placed and
routed on the same clone (`make -k -j3 pnr-seed-2 pnr-seed-4 pnr-seed-6
SPEED=7`) to see how often grade 7 closes on this netlist, and their checks
were run by hand. Seed 2 meets every clock (80.95 / 125.23 / 131.42, link
129.42 / 127.62) and passes hold, crossings and pins. Seed 4 misses
clk_core at 77.26 MHz, from the register bus's `config_read_index` to the
LSR of `config_read` (12.94 ns, 10.46 ns of routes), and seed 6 clk_ref
at 124.84 MHz in port 2's egress rewrite (8.01 ns, 6.51 ns of routes).
Three of the seven grade 7 seeds meet every clock on this netlist (2, 3
and 7).

Run 135 built the grade 7 image again from a fresh clone of commit
a1d18cf (`make synth`, `make pnr SPEED=7`, `make bitstream-seed-7
SPEED=7`, 38 min 24 s): the netlist is that of runs 133 and 134 (SHA-256
64b9efbb...) and the image that of run 134 seed 7 (SHA-256 cb0d2a15...).

## Next

- Grade 7 of release 2.0.2 closes on three of seven seeds (2, 3 and 7,
  run 134) and of 2.0.1 on two of six (1 and 7, runs 124 and 131). The
  misses are tens of picoseconds to 2 % on whichever old path a placement
  leaves longest: the egress rewrite's parse on clk_ref (seeds 1 and 6 of
  run 134, 6.3 to 6.5 ns of routes), the packer's space and credit
  decisions, the register bus's configuration decode (run 134 seed 4),
  the link receiver's fetch decode, and once a receive buffer's reset
  handshake (run 134 seed 1, port 0). On 2.0.1's netlist seed 4 stopped
  in the heap placer's fifth analytical iteration on every try; on 2.0.2's
  it placed.
- Free flops with a control set of their own are placed far from their
  loads where the port regions' flops are crowded: the receive buffers'
  write handshake synchronizers (runs 91 to 106), reset copies. Fewer
  flops in the regions (commit 4079fce) and no per-port synchronous sets
  (commit 2e02266) were the two changes of this kind; a registered
  `wr_busy` would still need a review.
- Status selections across the die at clk_core: the register bus's
  status synchronizers into `result` (run 101 seed 6), the parity
  counters into the packer's statistics (run 106 seed 2).
- Congestion detours of 4 to 5 ns between near tiles at the packer and
  the transmit MAC (runs 101, 104, 105 and 112).
- The locator's reset copy to the transmit buffers changes reset order
  and needs a review first.
