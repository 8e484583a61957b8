#!/usr/bin/env python3
"""Utilization per unit of the synthesized design against the requirements' estimates."""

import json
import re
import sys

# unit, cell name pattern, LUT estimate, EBR estimate
UNITS = [
    ("RGMII MAC with statistics", r"port\[\d\]\.(u_rx_mac|u_tx_mac)\.(?!core\.rewrite)", 15200, 0),
    ("Frame buffers", r"port\[\d\]\.(u_tx_buffer|u_rx_buffer)\.", 4000, 128),
    ("Egress rewrite and ingress stamp", r"port\[\d\]\.(u_tx_mac\.core\.rewrite|u_ingress_stamp)\.", 16000, 8),
    ("Link lanes and FIFOs", r"(u_link_tx|u_link_rx|u_link_clocks|u_down_fifo|u_up_fifo)\.", 3500, 4),
    ("Frame locator and wide CRC32", r"u_locator\.", 4500, 2),
    ("Frame packer and credit control", r"(u_packer|port\[\d\]\.(u_rx_read|u_rx_pipe))\.", 3500, 4),
    ("Time of day, rate adjust, PPS", r"u_tod(_branch\[\d\]|_ingress|_egress)?\.", 1800, 0),
    ("Register bus, MDIO, status", r"u_regbus\.", 1500, 2),
]


def lut_weight(kind):
    return {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2}.get(kind, 0)


def main():
    design = json.load(open(sys.argv[1]))
    module = design["modules"][design.get("top", "hn_top")] if "hn_top" in design["modules"] else next(iter(design["modules"].values()))
    totals = {name: [0, 0, 0] for name, *_ in UNITS}
    totals["top level and crossings"] = [0, 0, 0]
    for cell_name, cell in module["cells"].items():
        name = cell_name.lstrip("\\$")
        kind = cell["type"]
        luts = lut_weight(kind)
        ebrs = 1 if kind == "DP16KD" else 0
        flops = 1 if kind == "TRELLIS_FF" else 0
        if not (luts or ebrs or flops):
            continue
        unit = next((u for u, pattern, *_ in UNITS if re.search(pattern, name)), "top level and crossings")
        totals[unit][0] += luts
        totals[unit][1] += flops
        totals[unit][2] += ebrs
    print(f"{'Unit':36s} {'LUTs':>7s} {'est.':>7s} {'FFs':>7s} {'EBRs':>5s} {'est.':>5s}")
    grand = [0, 0, 0]
    for unit, figures in totals.items():
        estimate = next(((l, e) for u, _, l, e in UNITS if u == unit), ("", ""))
        print(f"{unit:36s} {figures[0]:7d} {estimate[0]!s:>7s} {figures[1]:7d} {figures[2]:5d} {estimate[1]!s:>5s}")
        grand = [a + b for a, b in zip(grand, figures)]
    print(f"{'Total':36s} {grand[0]:7d} {50000:7d} {grand[1]:7d} {grand[2]:5d} {148:5d}")


if __name__ == "__main__":
    main()
