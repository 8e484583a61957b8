# Full-size place and route, grade 8

The whole design was synthesized with `make synth` and placed and routed
with `flow/pnr.sh` (nextpnr-ecp5 0.11, LFE5U-85F, CABGA554, speed 8,
`--placer static`). The netlist is that of commit 811ad17. No run has
routed yet, so there is no routed Fmax or hold figure. This record keeps
what each attempt showed and what changed after it.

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
| 4 (seeds 1 to 4) | router2 | router2 fell to 63 overused wires at iteration 126 (seed 2) and 14 (seed 3, iteration 244), then diverged to more than 1,000; stopped after 50 minutes of routing |

The attempts of runs 1 and 2 are the open point of the plan about
ECLKBRIDGECS: the bridge works through nextpnr when it sits between the PLL
and the ECLKSYNCB.

## Timing after placement

nextpnr's estimate after placement (run 4, seed 2). Routing usually comes
out somewhat faster than this estimate, but not by the factor needed.

| Clock | Estimate, MHz | Target, MHz |
|---|---|---|
| clk_core | 50.8 | 78.125 |
| clk_ref | 73.0 | 125 |
| rgmii_rxc[0] to [7] | 80.7 to 116.0 | 125 |
| clk_link_tx_word | 131.0 | 125 |
| clk_link_rx_word | 160.7 | 125 |

Every unit met its out-of-context target with a third in hand (see the
`ooc_*.md` records), so the loss is in the full device: logic of each port
and of the core spread over most of the die (picture below), and the long
buses between the EBR rows and the core (the locator's 144-bit write bus to
64 EBRs, the packer's eight 144-bit read buses, and the flat statistics
buses into the register bus).

![placement](full_size_placement.png)

Placement of seed 5 (`--no-route`), one colour per unit: ports 0 to 7,
locator, packer, register bus, time of day, link lanes, link FIFOs.

## Next

- Find the router2 hot spots (`--router2-heatmap`) and relieve them.
- Move the statistics selection into each port, so that one 32-bit value
  per port crosses the die instead of 448 bits.
- Floorplan each port's MAC and rewrite next to its pins, and the locator
  and packer between the EBR rows, as the plan says; nextpnr-ecp5 takes
  region constraints from a pre-place Python script.
- Pipeline the packer's read buses near the EBRs, which needs the packer to
  accept a read latency above two cycles.
