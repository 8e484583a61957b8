#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/rx_phases}
rtl=$root/rtl
here=$root/tb/unit/rx
# FRAME_BUFFER may name a changed copy of the unit.
buffer=${FRAME_BUFFER:-$rtl/common/frame_buffer.sv}
mkdir -p "$out"

# Sixteen read-clock delays 0.9 ns apart, folded into one 12.8 ns period.
# The edges of 8 and 12.8 ns clocks repeat their alignment every 1.6 ns of
# delay, so a step of 0.8 ns would try only two alignments; these sixteen
# give every alignment to 0.1 ns.
delays=$(for k in $(seq 0 15); do awk -v k=$k 'BEGIN { printf "%.1f ", (0.9 * k) % 12.8 }'; done)

# The receive buffer writes on its port's 8 ns clock and is read on clk_core
# (12.8 ns). The transmit buffer is written on clk_core and read on clk_ref.
# The receive clock also runs 100 ppm fast and slow, which sweeps the phase
# continuously.
clock_pairs="8.0,12.8 12.8,8.0"
drift_pairs="7.9992,12.8 8.0008,12.8"

passed=0 failed=0
for stages in "0 1" "1 2" "2 1"; do
  set -- $stages
  name=fb_$1_$2
  rm -rf "$out/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir "$out/$name" -o sim \
      -GWR_STAGES=$1 -GRD_STAGES=$2 --top-module tb_frame_buffer \
      "$rtl/common/hn_pkg.sv" "$rtl/common/sync_bit.sv" "$rtl/common/reset_local.sv" "$buffer" \
      "$here/tb_frame_buffer.sv" > "$out/$name.build.log" 2>&1; then
    echo "FAIL write stages $1, read stages $2: build failed ($out/$name.build.log)"
    failed=$((failed + 1))
    continue
  fi

  runs=""
  for pair in $clock_pairs; do for delay in $delays; do runs="$runs $pair,$delay"; done; done
  for pair in $drift_pairs; do runs="$runs $pair,0.0"; done

  for run in $runs; do
    IFS=, read -r wr rd delay <<< "$run"
    log=$out/$name.$wr.$rd.$delay.log
    # a run that crashes, times out or prints no PASS line fails
    if timeout 600 "$out/$name/sim" +wr_period=$wr +rd_period=$rd +rd_delay=$delay > "$log" 2>&1 \
        && grep -q '^PASS' "$log"; then
      passed=$((passed + 1))
      echo "PASS $(grep 'write stages' "$log" | sed 's/^frame_buffer: //')"
    else
      failed=$((failed + 1))
      echo "FAIL write stages $1, read stages $2, periods $wr and $rd ns, read clock $delay ns later"
      grep -E "Error|ERROR" "$log" | head -2
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
