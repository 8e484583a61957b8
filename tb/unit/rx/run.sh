#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/rx/unit}
rtl=$root/rtl
here=$root/tb/unit/rx
mkdir -p "$out"

verilator --lint-only -Wall "$here/lint.vlt" "$rtl/common/hn_pkg.sv" "$rtl/common/sync_bit.sv" "$rtl/common/reset_local.sv" \
  "$rtl/common/frame_buffer.sv" --top-module frame_buffer
verilator --lint-only -Wall "$here/lint.vlt" "$rtl/common/sync_bit.sv" "$rtl/common/reset_local.sv" \
  "$rtl/common/async_fifo.sv" --top-module async_fifo
verilator --lint-only -Wall "$here/lint.vlt" "$rtl/common/hn_pkg.sv" "$rtl/common/sync_bit.sv" "$rtl/common/reset_local.sv" \
  "$here/iddrx1f_model.sv" "$rtl/port/rx_mac.sv" --top-module rx_mac
verilator --lint-only -Wall "$here/lint.vlt" "$rtl/common/hn_pkg.sv" "$rtl/common/sync_bit.sv" "$rtl/common/reset_local.sv" \
  "$rtl/port/ingress_stamp.sv" --top-module ingress_stamp

build() {
  local name=$1; shift
  rm -rf "$out/$name"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir "$out/$name" -o sim "$@"
}

for stages in "0 0" "2 2" "1 3"; do
  set -- $stages
  build fb_$1_$2 -GWR_STAGES=$1 -GRD_STAGES=$2 --top-module tb_frame_buffer \
    "$rtl/common/hn_pkg.sv" "$rtl/common/sync_bit.sv" "$rtl/common/reset_local.sv" "$rtl/common/frame_buffer.sv" "$here/tb_frame_buffer.sv"
  "$out/fb_$1_$2/sim"
done

# The transmit buffers' first read register is the EBRs' own. Simulation
# keeps the array, and synthesis (SYNTHESIS defined) places DP16KD blocks,
# run here on the gate-level model at the transmit buffer's clocks.
for stages in "1 1" "1 2"; do
  set -- $stages
  build fb_ebr_$1_$2 -GWR_STAGES=$1 -GRD_STAGES=$2 -GOUTPUT_REGISTER=1 +define+SYNTHESIS --top-module tb_frame_buffer \
    "$rtl/common/hn_pkg.sv" "$rtl/common/sync_bit.sv" "$rtl/common/reset_local.sv" "$rtl/common/frame_buffer.sv" \
    "$root/sim/ecp5/netlist/DP16KD.sv" "$here/tb_frame_buffer.sv"
  "$out/fb_ebr_$1_$2/sim" +wr_period=12.8 +rd_period=8.0
done

# the same test at the design's clock periods, with the read clock's phase swept
"$here/phase_sweep.sh" "$out/phases" | grep -v "^PASS"

build fifo --top-module tb_async_fifo \
  "$rtl/common/sync_bit.sv" "$rtl/common/reset_local.sv" "$rtl/common/async_fifo.sv" "$here/tb_async_fifo.sv"
"$out/fifo/sim"

# the downstream FIFO: link clock writes, core clock reads, read pointer staged
build fifo_down -GREAD_STAGE=1 -GWR_HALF=4.0 -GRD_HALF=6.4 --top-module tb_async_fifo \
  "$rtl/common/sync_bit.sv" "$rtl/common/reset_local.sv" "$rtl/common/async_fifo.sv" "$here/tb_async_fifo.sv"
"$out/fifo_down/sim"

for stages in 0 2; do
  build rx_$stages -GWR_STAGES=$stages --top-module tb_rx_path \
    "$rtl/common/hn_pkg.sv" "$rtl/common/sync_bit.sv" "$rtl/common/reset_local.sv" "$rtl/common/frame_buffer.sv" "$here/iddrx1f_model.sv" \
    "$rtl/port/rx_mac.sv" "$rtl/port/ingress_stamp.sv" "$here/tb_rx_path.sv"
  "$out/rx_$stages/sim"
done

iverilog -g2012 -o "$out/four_state.vvp" "$rtl/common/hn_pkg.sv" "$rtl/common/sync_bit.sv" "$rtl/common/reset_local.sv" \
  "$rtl/common/frame_buffer.sv" "$rtl/common/async_fifo.sv" "$here/iddrx1f_model.sv" \
  "$rtl/port/rx_mac.sv" "$rtl/port/ingress_stamp.sv" "$here/tb_four_state.sv"
vvp -n "$out/four_state.vvp"

echo "receive-side smoke tests passed"
