#!/usr/bin/env python3
"""Summarize Fmax per clock and utilization of place-and-route runs.

The first folder is the committed seed. The runs pass when it meets every
clock and at least one of the others does too; with one folder, that one
must meet every clock.
"""

import json
import os
import sys


def summarize(folder):
    """Print one seed's clocks and return whether it met all of them."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        print(f"{folder}: no report")
        return False
    report = json.load(open(path))
    print(f"== {folder}")
    fmax = report.get("fmax", {})
    if not fmax:
        print("  no clock in the report")
        return False
    met = True
    for clock, figures in sorted(fmax.items()):
        achieved, target = figures["achieved"], figures["constraint"]
        verdict = "met" if achieved >= target else "MISSED"
        met &= achieved >= target
        print(f"  {clock:40s} {achieved:8.2f} MHz of {target:8.2f}  {verdict}")
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "DCCA"):
        used = report.get("utilization", {}).get(kind)
        if used:
            print(f"  {kind:14s} {used['used']:6d} of {used['available']}")
    print(f"  every clock {'met' if met else 'NOT met'}")
    return met


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit("usage: timing_summary.py COMMITTED_SEED_FOLDER [OTHER_SEED_FOLDER...]")
    met = [summarize(folder) for folder in folders]
    others = sum(met[1:])
    print(f"timing: committed seed {'met' if met[0] else 'MISSED'}, "
          f"{others} of {len(met) - 1} other seeds met")
    sys.exit(0 if met[0] and (others or len(met) == 1) else 1)


if __name__ == "__main__":
    main()
