#!/bin/bash
# Builds and runs the register bus smoke test, with MDIO, the crossings and the time of day, in Verilator.
# REGBUS_SOURCE runs it on another copy of regbus.sv, in a build folder of its own, and arguments go to the run.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
regbus=${REGBUS_SOURCE:-$root/rtl/core/regbus.sv}
out=$root/build/core/regbus_tb
[ -z "${REGBUS_SOURCE:-}" ] || out=$root/build/core/regbus_tb_$(basename "$(dirname "$regbus")")
mkdir -p "$out"
rtl="$root/rtl/common/hn_pkg.sv $root/rtl/common/sync_bit.sv $root/rtl/common/reset_local.sv $root/rtl/common/cdc_bundle.sv
  $root/rtl/common/reg_cdc.sv $root/rtl/core/reg_select.sv $root/rtl/core/mdio.sv
  $regbus $root/rtl/top/tod.sv"

verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module regbus_tb -Mdir "$out/obj" \
  $rtl "$root/tb/unit/regbus/regbus_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
timeout 600 "$out/obj/Vregbus_tb" "$@" | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
