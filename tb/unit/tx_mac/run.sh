#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/egress/sim}
mkdir -p "$out"

verilator --lint-only -Wall --timescale 1ns/1ps "$root/tb/unit/tx_mac/lint.vlt" \
  "$root/rtl/common/hn_pkg.sv" "$root/rtl/common/reset_local.sv" "$root/rtl/common/symbol_delay.sv" "$root/rtl/port/egress_rewrite.sv" \
  "$root/rtl/port/tx_mac_core.sv" "$root/rtl/port/tx_mac.sv" \
  "$root/sim/ecp5/ODDRX1F.sv" --top-module tx_mac

for stages in 0 2; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
    --Mdir "$out/obj$stages" --top-module tx_mac_tb -GREAD_STAGES=$stages -o tx_mac_tb \
    "$root/rtl/common/hn_pkg.sv" "$root/rtl/common/reset_local.sv" "$root/rtl/common/symbol_delay.sv" "$root/rtl/port/egress_rewrite.sv" \
    "$root/rtl/port/tx_mac_core.sv" "$root/rtl/port/tx_mac.sv" \
    "$root/sim/ecp5/ODDRX1F.sv" "$root/tb/unit/tx_mac/tx_mac_tb.sv" > "$out/build$stages.log"

  "$out/obj$stages/tx_mac_tb" | tee "$out/sim$stages.log"
  grep -q "^PASS" "$out/sim$stages.log"
done

iverilog -g2012 -o "$out/xcheck.vvp" -s tx_mac_xcheck \
  "$root/rtl/common/hn_pkg.sv" "$root/rtl/common/reset_local.sv" "$root/rtl/common/symbol_delay.sv" "$root/rtl/port/egress_rewrite.sv" \
  "$root/rtl/port/tx_mac_core.sv" "$root/rtl/port/tx_mac.sv" \
  "$root/sim/ecp5/ODDRX1F.sv" "$root/tb/unit/tx_mac/tx_mac_xcheck.sv" 2> "$out/xcheck_build.log"
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^PASS" "$out/xcheck.log"
