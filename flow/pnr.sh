#!/bin/bash
# Place and route of the whole design at grade 8, or at the grade in SPEED, or packing only.
# usage: [SPEED=7] flow/pnr.sh pack|route SEED
set -euo pipefail

mode=$1 seed=$2
speed=${SPEED:-8}
out=build/pnr/seed$seed
[ "$speed" = 8 ] || out=build/pnr-grade$speed/seed$seed
mkdir -p $out
rm -f $out/report.json $out/routed.json $out/hn_top.sdf $out/hn_top.config $out/hn_top.bit $out/regions.json

# Packing writes no placement, so it takes no report, SDF or bitstream
# configuration, which nextpnr would try to write from unplaced cells.
stage_args=(--report $out/report.json --detailed-timing-report --sdf $out/hn_top.sdf
            --write $out/routed.json --textcfg $out/hn_top.config)
[ "$mode" = pack ] && stage_args=(--pack-only)

# The floorplan is applied with FLOORPLAN=1, which make sets by default:
# without regions the heap placer's first legalisation of this netlist did
# not finish in over two hours (run 11). It writes the regions next to the
# report for the placement picture and the region check.
# The receive clocks of ports 6 and 7 get a fixed buffer site and route on
# every run, with or without the floorplan (see flow/clock_routes.py).
floorplan_args=(--pre-place flow/clock_routes.py)
[ "${FLOORPLAN:-0}" = 1 ] && floorplan_args+=(--pre-place flow/floorplan.py)

# The heap placer's default limit of legalisation attempts is the square of
# the cell count over 8 in a 32-bit int, which wraps at this size. At about
# 65,000 cells it lands on the 10,000 floor, and legalisation of the
# crowded receive buffers gives up, so the limit is switched off.
# Router2 reroutes the arcs of failing paths with --tmg-ripup: without it,
# critical nets took detours of 4 to 6 ns between neighbouring tiles in the
# congested middle of the die (run 15, seed 1 against seed 3).
# A seed runs under a wall-time limit (PNR_LIMIT minutes) and is stopped
# as failed when router2 diverges, so a release never waits on it.
status=0
FLOORPLAN_REGIONS=$out/regions.json \
python3 scripts/pnr_watch.py --log $out/pnr.log --limit "${PNR_LIMIT:-150}" -- nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" \
  --json build/synth/hn_top.json --lpf constraints/hn_top.lpf \
  "${floorplan_args[@]}" --placer heap --placer-heap-cell-placement-timeout 0 --router router2 --tmg-ripup --seed "$seed" \
  "${stage_args[@]}" || status=$?

grep -E "floorplan:|Max frequency for clock|Max delay|ERROR|Info: Device utilisation|pnr_watch" -A0 $out/pnr.log | tail -60

if [ "${FLOORPLAN:-0}" = 1 ] && [ "$mode" = route ] && [ $status = 0 ]; then
  python3 scripts/region_check.py $out/routed.json $out/regions.json || status=$?
fi
exit $status
