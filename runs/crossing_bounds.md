# Bounds of the SFD event and the TXC reset

The crossing check gave the SFD event (two flops, `rxN` to `clk_ref`) no
bound and held the TXC output register's reset (related clocks,
`clk_ref` to `clk_ref_90`) only to a greatest arrival below 8 ns. From
commit fbedb51 the SFD event must arrive within one `clk_ref` period less
setup, and the TXC reset after the first `clk_ref_90` edge after its launch
plus hold and before the next less setup (clock and reset plan,
Clock-domain crossings). No full-size routing was made for this work, so
the figures below come from the check's self-test design and from one
unit routed out of context, both at grade 8, seed 1.

## Self-test design

`tests/cases/cdc_small/run.sh` now routes `cdc_small` with PLL A's
settings, two receive clocks on the pins of ports 2 and 3 and an ODDRX1F
on the TXC pin of port 2, whose reset comes from a `clk_ref` flop. The
placer puts that flop next to the pin.

| Figure | Same phase | `clk_ref_90` 2 ns later (`LATE_CAPTURE`) |
|---|---|---|
| SFD event arrival, receive clocks 0 and 1 | 1.722, 2.509 ns | same routing |
| TXC reset arrival, least to greatest | 0.781 to 0.915 ns | 0.781 to 0.915 ns |
| window | 0.200 to 7.700 ns, met | 2.200 to 9.700 ns, VIOLATED |
| former bound, greatest below 8 ns | met | met |

The late variant is the adapter's phase, and its reset would meet the
first `clk_ref_90` edge inside the register's setup and hold. The former
bound passed it. Routed at grade 7 from the same netlist, the late variant
gives 1.052 to 1.271 ns against the same window, and the SFD events 1.987
and 2.847 ns against the same 8 ns.

nextpnr's report gives that path 0.849 ns as its least arrival: the least
clock to output of the flop (0.329 ns) and the greatest delay of its route
(0.520 ns), where the routed SDF gives the route 0.452 to 0.520 ns. The
report takes every route at its greatest delay in its least arrivals, so
the check now takes least arrivals from the SDF, for the Gray-code skews
and bundle requests too. On the same routing the Gray-code skews of the
self-test design rose from 0.129 to 0.396 ns to 0.208 to 0.465 ns.

## Register bus out of context

```
flow/ooc.sh regbus 100 build/checks/ooc_regbus 1 rtl/common/hn_pkg.sv rtl/common/*.sv rtl/core/regbus.sv \
    rtl/core/mdio.sv -- --sdf build/checks/ooc_regbus/regbus.sdf --write build/checks/ooc_regbus/routed.json \
    --detailed-timing-report
```

Over its 9,905 register inputs the report's least arrival is later than
the SDF's by 0.18 ns at the median and by 0.91 ns at the 99th percentile.
The check classifies its 1,670 crossing paths in 2.9 s, and its one error
is the SFD event's row, which finds no crossing in a unit without the
ingress stamp, as it should. Distributed RAM has no delay from its write
clock to its read output in nextpnr's SDF, so the check takes that delay
as zero.

## Full-size routing

On run 121 seed 1 (grade 8, commit 81b8957), checked by hand, the SFD
events of the eight ports arrive 0.78 to 1.40 ns after their receive
clock edge, well inside 8 ns, and the TXC resets 1.62 to 4.65 ns after
their `clk_ref` edge. Port 6's, at 1.624 to 1.835 ns, fails the window:

```
error: rgmii_txc[6]$tr_io$IOL/LSR: arrival 1.624 to 1.835 ns not within 2.200 to 9.700 ns, between the first capture edge after the launch and the next
crossings: 6750 register paths, 1 errors
```

From commit a78e68a TXC's output cell takes its reset through a reset
synchronizer on `clk_ref_90`, so no related-clocks crossing is left and
the hold check analyses `clk_ref_90` (24 register inputs). On the release
netlist (runs 123 and 124) every routed seed gives 0 errors over 6,768
register paths, with the SFD events at 0.76 to 1.61 ns, and the release
record lists each port's figure beside `INGRESS_CAL`.
