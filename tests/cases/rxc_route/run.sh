#!/bin/bash
# usage: tests/cases/rxc_route/run.sh [SPEED]
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

speed=${1:-8}
out=build/checks/rxc_route/grade$speed
here=tests/cases/rxc_route
mkdir -p $out
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l $out/synth.log -p "read_slang --empty-blackboxes -v $cells $here/rxc_route_top.sv --top rxc_route_top
  synth_ecp5 -top rxc_route_top -json $out/rxc_route_top.json" > /dev/null || { echo "FAIL synth"; exit 1; }

# TWO SEEDS
for seed in 1 2; do
  nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --json $out/rxc_route_top.json --lpf constraints/hn_top.lpf \
    --pre-place flow/clock_routes.py --placer heap --router router2 --tmg-ripup --seed $seed \
    --sdf $out/seed$seed.sdf --write $out/seed$seed.json > $out/seed$seed.log 2>&1 || { echo "FAIL seed $seed"; exit 1; }
  grep "clock routes:" $out/seed$seed.log
done

# SAME ROUTE AND DELAY ON BOTH SEEDS
python3 - $out <<'EOF2' || exit 1
import json, re, sys
folder = sys.argv[1]
routes, delays = [], []
for seed in (1, 2):
    module = next(iter(json.load(open(f"{folder}/seed{seed}.json"))["modules"].values()))
    nets = {name: net["attributes"].get("ROUTING", "") for name, net in module["netnames"].items()
            if re.fullmatch(r"rgmii_rxc\[[267]\]\$TRELLIS_IO_IN", name)}
    if len(nets) != 3 or not all(nets.values()):
        sys.exit(f"FAIL seed {seed}: receive clock nets of ports 2, 6 and 7 not routed")
    routes.append(nets)
    delays.append(sorted(re.findall(r"\(INTERCONNECT (\S+)/O \S+/CLKI (\(\S+\))", open(f"{folder}/seed{seed}.sdf").read())))
for name in sorted(routes[0]):
    print(f"{name}: {routes[0][name].count(';') // 3} pips")
for source, delay in delays[0]:
    print(f"{source} to DCCA: {delay} ps")
if routes[0] != routes[1] or delays[0] != delays[1] or len(delays[0]) != 3:
    sys.exit("FAIL the two seeds differ")
print("PASS same route and delay on seeds 1 and 2")
EOF2

# RECEIVE WINDOWS WITH THE TAPS OF THE RTL
python3 scripts/check_pins.py $out/seed1.sdf $out/seed1.json --grade "$speed" --rtl-taps --receive-ports 2 6 7
