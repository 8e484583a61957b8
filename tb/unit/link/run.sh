#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/link/tb}
mkdir -p "$out"
common="$root/rtl/common/hn_pkg.sv $root/rtl/common/sync_bit.sv $root/rtl/common/reset_local.sv $root/rtl/common/sync_toggle.sv $root/rtl/common/cdc_bundle.sv $root/rtl/common/reset_sync.sv"
link="$root/rtl/common/async_fifo.sv $root/rtl/link/link_crc.sv $root/rtl/link/link_tx_framer.sv $root/rtl/link/link_tx.sv $root/rtl/link/link_rx_core.sv $root/rtl/link/link_rx.sv $root/rtl/link/link_clocks.sv $root/rtl/link/link_stats.sv"
models="$root/sim/ecp5/*.sv"

iverilog -g2012 -o "$out/models.vvp" $models "$root/tb/unit/link/tb_ecp5_models.sv"
vvp -n "$out/models.vvp" | tee "$out/models_icarus.log"
grep -q '^PASS' "$out/models_icarus.log"

# ZERODLY: the models' delays are computed at run time. MULTIDRIVEN: the PLL
# model stops its lock from a second process, as in the top-level build.
flags="--binary --timing --timescale 1ps/1ps -Wno-ZERODLY -Wno-MULTIDRIVEN -O2"
verilator $flags --top-module tb_ecp5_models -Mdir "$out/models" $models "$root/tb/unit/link/tb_ecp5_models.sv" > "$out/models_build.log"
"$out/models/Vtb_ecp5_models" | tee "$out/models_verilator.log"
grep -q '^PASS' "$out/models_verilator.log"

verilator $flags --top-module tb_link_loopback -Mdir "$out/loopback" $common $link $models "$root/tb/unit/link/tb_link_loopback.sv" > "$out/loopback_build.log"
"$out/loopback/Vtb_link_loopback" | tee "$out/loopback.log"
grep -q '^PASS' "$out/loopback.log"

# lanes up to two words apart, so that the deskew sets a delay per lane
verilator $flags -GLANE_LAG=1000 -GLAG_STAGES=16 --top-module tb_link_loopback -Mdir "$out/loopback_skew" \
  $common $link $models "$root/tb/unit/link/tb_link_loopback.sv" > "$out/loopback_skew_build.log"
"$out/loopback_skew/Vtb_link_loopback" | tee "$out/loopback_skew.log"
grep -q '^PASS' "$out/loopback_skew.log"
