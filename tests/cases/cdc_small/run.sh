#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=build/checks/cdc_small
here=tests/cases/cdc_small
rtl="rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_bundle.sv rtl/common/async_fifo.sv"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
passed=0 failed=0

# A negative case counts only when the check fails for the planted reason.
expect() {
  local want=$1 name=$2 reason=$3 log=$out/$2.log
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } ||
     { [ "$want" = fail ] && [ $status -eq 1 ] && grep -q -- "$reason" "$log"; }; then
    echo "PASS $name (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, wanted $want)"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
  grep -E "^error|^FAIL|slack|skew|data |arrival" "$log" | head -3 | sed 's/^/    /'
}

# PLACE AND ROUTE, GOOD, WITH TWO UNSYNCHRONIZED CROSSINGS, AND WITH THE
# TXC REGISTER'S CLOCK 2 NS LATER
for variant in good bad unheld late; do
  mkdir -p $out/$variant
  define=""
  [ $variant = bad ] && define="-D BAD_CROSSING"
  [ $variant = unheld ] && define="-D BAD_BUNDLE"
  [ $variant = late ] && define="-D LATE_CAPTURE"
  yosys -q -l $out/$variant/synth.log -p "read_slang $define --empty-blackboxes -v $cells $rtl $here/cdc_small.sv --top cdc_small
    synth_ecp5 -nowidelut -top cdc_small -json $out/$variant/cdc_small.json" > /dev/null || { echo "FAIL synth $variant"; exit 1; }
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $out/$variant/cdc_small.json --lpf $here/cdc_small.lpf \
    --seed 1 --report $out/$variant/report.json --detailed-timing-report --sdf $out/$variant/cdc_small.sdf \
    --write $out/$variant/routed.json > $out/$variant/pnr.log 2>&1 || { echo "FAIL place and route $variant"; exit 1; }
done
good=$out/good

# HOLD
shifted='$glbnet$clk_ref_90'
expect pass hold_good "" python3 scripts/check_hold.py $good/cdc_small.sdf $good/routed.json --no-paths "$shifted"

# Delay the clock of the worst capture register by 2 ns.
capture=$(grep -oE -- "-> [^ ]+/" $out/hold_good.log | head -1 | sed -E 's/^-> //; s|/$||')
escaped=$(printf '%s' "$capture" | sed -E 's/([][$])/\\\\\1/g')
python3 - "$good/cdc_small.sdf" "$out/late_clock.sdf" "$escaped" <<'EOF'
import re, sys
source, target, cell = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"(\(INTERCONNECT \S+ " + re.escape(cell) + r"/CLK )\([^)]*\) \([^)]*\)\)")
text, count = pattern.subn(r"\g<1>(2000:2000:2000) (2000:2000:2000))", text)
if count != 1:
    sys.exit(f"clock delay of {cell} found {count} times")
open(target, "w").write(text)
EOF
[ $? -eq 0 ] || { echo "FAIL cannot corrupt the SDF"; failed=$((failed + 1)); }
expect fail hold_late_clock "hold violated" python3 scripts/check_hold.py $out/late_clock.sdf $good/routed.json \
  --no-paths "$shifted"

# Drop the clock-to-output delays of the clk_b registers, so clk_b has no path left.
python3 - "$good/cdc_small.sdf" "$out/no_launch.sdf" <<'EOF'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
cells = set(re.findall(r"\(INTERCONNECT \S*clk_b\S*/CLKO (\S+)/CLK[AB]? ", text))
if not cells:
    sys.exit("no clk_b register found")
blocks = text.split("  (CELL\n")
for index, block in enumerate(blocks):
    name = re.search(r"\(INSTANCE (\S*)\)", block)
    if name and name[1] in cells:
        blocks[index] = re.sub(r"\n\s*\(IOPATH CLK[AB]? [^\n]*", "", block)
open(target, "w").write("  (CELL\n".join(blocks))
EOF
[ $? -eq 0 ] || { echo "FAIL cannot corrupt the SDF"; failed=$((failed + 1)); }
expect fail hold_no_paths "clk_b.*no register-to-register path" python3 scripts/check_hold.py $out/no_launch.sdf \
  $good/routed.json --no-paths "$shifted"

# A construct the reader does not handle
sed '0,/(IOPATH/s//(COND A (IOPATH/' $good/cdc_small.sdf > $out/unknown.sdf
expect fail hold_unknown_construct "construct not handled" python3 scripts/check_hold.py $out/unknown.sdf $good/routed.json \
  --no-paths "$shifted"

# CROSSINGS
lpf=$here/cdc_small.lpf
crossings() {
  local variant=$1
  shift
  python3 scripts/check_crossings.py $out/$variant/routed.json $out/$variant/report.json $out/$variant/cdc_small.sdf \
    --lpf $lpf "$@"
}
expect pass crossings_good "" crossings good
expect fail crossings_unsynchronized "unsynchronized crossing count" crossings bad
expect fail crossings_unheld "count.*launch register is not held" crossings unheld
expect fail crossings_no_report "FAIL crossings" \
  python3 scripts/check_crossings.py $good/routed.json $out/missing.json $good/cdc_small.sdf --lpf $lpf
expect fail crossings_no_sdf "FAIL crossings" \
  python3 scripts/check_crossings.py $good/routed.json $good/report.json $out/missing.sdf --lpf $lpf

# The reset of the clk_ref_90 register, placed next to it, reaches it
# before the first clk_ref_90 edge after the launch, 2 ns later, has passed
# its hold. The former bound, an arrival below one period, let it through.
expect fail crossings_txc_early "txc.*/LSR: arrival 0\.[0-9]* to [0-9.]* ns not within 2.200 to 9.700 ns" crossings late

# A kind whose bound the check does not understand
sed 's/skew between bits below one launch period/skew below a launch period/' doc/clocks.rst > $out/clocks.rst
expect fail crossings_unknown_bound "bound 'skew below a launch period'" crossings good --kinds $out/clocks.rst

# A crossing bound that finds no crossing, because its domains are renamed
sed 's/^SFD event                                    rxN, ref  /SFD event                                    rxN, core /' \
  doc/clocks.rst > $out/clocks_renamed.rst
expect fail crossings_row_unmatched "crossing 'SFD event' has a bound but no two flops crossing from rxN, core" \
  crossings good --kinds $out/clocks_renamed.rst

python3 - "$good/report.json" "$out" <<'EOF'
import json, sys
source, folder = sys.argv[1:]
cases = (("slow_bundle", "bundle.held[0]", 20.0), ("skewed_gray", "fifo.write_gray[0]", 9.0),
         ("slow_event", "event_toggle[1]", 8.5), ("late_reset", "rst_ref", 9.8))
for name, net_name, delay in cases:
    report = json.load(open(source))
    nets = [n for n in report["detailed_net_timings"] if n["net"] == net_name]
    if len(nets) != 1:
        sys.exit(f"net {net_name} found {len(nets)} times")
    for end in nets[0]["endpoints"]:
        end["delay"] = [delay, delay]
    json.dump(report, open(f"{folder}/{name}.json", "w"))
EOF
[ $? -eq 0 ] || { echo "FAIL cannot corrupt the report"; failed=$((failed + 1)); }
corrupted() {
  python3 scripts/check_crossings.py $good/routed.json $out/$1.json $good/cdc_small.sdf --lpf $lpf
}
expect fail crossings_slow_bundle "bundle.req: data delay" corrupted slow_bundle
expect fail crossings_skewed_gray "fifo.write_meta.*: skew" corrupted skewed_gray

# An SFD event at 8.5 ns passed while two flops had no bound, and a TXC
# reset at 9.8 ns meets the second clk_ref_90 edge inside its setup.
expect fail crossings_slow_event "SFD event rgmii_rxc\[1\] -> clk_ref: arrival 8.500 ns" corrupted slow_event
expect fail crossings_txc_late "txc.*/LSR: arrival 0\.[0-9]* to 9.800 ns not within 0.200 to 7.700 ns" corrupted late_reset

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
