#!/bin/bash
# Writes the release record of a routed grade: image, checksum, tools and the command that rebuilds it.
# usage: scripts/release_record.sh PNR_DIR GRADE COMMITTED_SEED
set -euo pipefail

pnr_dir=$1 grade=$2 seed=$3
version=$(tr -d '[:space:]' < VERSION)
image=$pnr_dir/halden-nic-$version-grade$grade.bit
cp "$pnr_dir/seed$seed/hn_top.bit" "$image"

# INGRESS_CAL and SFD event route of each port, from the seed's checks
ports=$(python3 - "$pnr_dir/seed$seed/pins.txt" "$pnr_dir/seed$seed/crossings.txt" <<'EOF'
import re, sys
pins, crossings = (open(path).read() for path in sys.argv[1:])
calibration = {int(m[1]): (m[2], m[3]) for m in
               re.finditer(r"^INGRESS_CAL port (\d+)  insertion ([0-9.]+) .* value (-?\d+)$", pins, re.M)}
route = {int(m[1]): (m[2], m[3]) for m in
         re.finditer(r"^  SFD event +rgmii_rxc\[(\d+)\] -> clk_ref .* arrival +([0-9.]+) ns < +([0-9.]+) ns", crossings, re.M)}
if not calibration or set(calibration) != set(route):
    sys.exit(f"release record: INGRESS_CAL for ports {sorted(calibration)}, SFD event routes for {sorted(route)}")
print("port  INGRESS_CAL  RXC insertion  SFD event route  bound")
for port in sorted(calibration):
    print(f"{port:<4d}  {calibration[port][1]:<11s}  {calibration[port][0]:>8s} ns    {route[port][0]:>9s} ns     "
          f"{route[port][1]} ns")
EOF
)

commit=$(git rev-parse HEAD 2>/dev/null || echo unknown)
changes=$(git status --porcelain --untracked-files=no 2>/dev/null | grep -cv ' build$' || true)

{
  echo "release $version, LFE5U-85F-$grade CABGA554, seed $seed"
  echo "commit $commit$( [ "$changes" = 0 ] || echo " with $changes changed files")"
  echo "user code 0x$(printf '%08X' "$(python3 scripts/check_version.py --usercode)")"
  echo "sha256 $(sha256sum "$image" | cut -d' ' -f1)  $(basename "$image")"
  echo "netlist sha256 $(sha256sum build/synth/hn_top.json | cut -d' ' -f1)"
  echo "yosys: $(yosys -V)"
  echo "nextpnr-ecp5: $(nextpnr-ecp5 --version 2>&1 | head -1)"
  echo "ecppack: $(ecppack --version 2>&1 | grep -m1 Version)"
  echo "$ports"
  echo "rebuild: git clone REPOSITORY halden-nic && cd halden-nic && git checkout $commit && make release$( [ "$grade" = 8 ] || echo " SPEED=$grade")"
} | tee "$pnr_dir/release.txt"
