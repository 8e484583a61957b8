#!/usr/bin/env python3
"""Summarize Fmax per clock and utilization of place-and-route runs."""

import json
import os
import sys


def main():
    failed = False
    for folder in sys.argv[1:]:
        path = os.path.join(folder, "report.json")
        if not os.path.exists(path):
            print(f"{folder}: no report")
            failed = True
            continue
        report = json.load(open(path))
        print(f"== {folder}")
        fmax = report.get("fmax", {})
        if not fmax:
            print("  no clock in the report")
            failed = True
        for clock, figures in sorted(fmax.items()):
            achieved, target = figures["achieved"], figures["constraint"]
            verdict = "met" if achieved >= target else "MISSED"
            failed |= achieved < target
            print(f"  {clock:40s} {achieved:8.2f} MHz of {target:8.2f}  {verdict}")
        for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "DCCA"):
            used = report.get("utilization", {}).get(kind)
            if used:
                print(f"  {kind:14s} {used['used']:6d} of {used['available']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
