#!/bin/bash
# Builds the packer smoke test in Verilator and runs its cases; "sweep" also measures cycles per record.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/core/packer_tb
mkdir -p "$out"

verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module packer_tb -Mdir "$out/obj" \
  "$root/rtl/common/hn_pkg.sv" "$root/rtl/common/sync_bit.sv" "$root/rtl/common/reset_local.sv" "$root/rtl/common/frame_buffer.sv" \
  "$root/rtl/common/stream_pipe.sv" "$root/rtl/core/rx_read_stage.sv" \
  "$root/rtl/core/packer.sv" "$root/tb/unit/packer/packer_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

cases=(
  "+records=30 +stall=30 +responses=50"
  "+records=30 +bad_header=3 +bad_data=5 +responses=20 +stall=20"
  "+records=40 +bad_header=6 +stall=40 +responses=30 +seed=11"
  "+records=30 +grant=300 +responses=30"
  "+records=30 +grant=700 +stall=10"
  "+records=40 +length=64 +bad_header=2 +grant=400 +responses=20"
  "+records=60 +reset_port=0 +length=1500 +seed=4"
  "+records=40 +reset_port=7 +stall=50 +seed=9 +responses=30"
  "+records=40 +length=64 +bad_header=2 +bad_serial=20 +grant=400 +flush_drops=1 +responses=20"
  "+records=150 +length=69 +reset_port=3 +stall=20 +responses=40 +seed=5"
  "+records=40 +length=69 +bad_data=4 +bad_data_word=-2 +bad_data_every=3 +stall=10"
  "+records=40 +length=69 +bad_data=4 +bad_data_word=-1 +bad_data_every=3 +responses=10"
  "+records=40 +length=67 +bad_data=1 +bad_data_word=-1 +bad_data_every=2"
  "+records=40 +length=72 +bad_data=6 +bad_data_word=0 +bad_data_every=5 +seed=3"
  "+length=64 +records=200 +measure=1 +responses=150 +seed=64"
  "+length=65 +records=200 +measure=1 +responses=150 +seed=65"
  "+length=69 +records=200 +measure=1 +responses=150 +seed=69"
)
if [ "${1:-}" = sweep ]; then
  cases=()
  for length in $(seq 64 130); do cases+=("+length=$length +records=200 +measure=1 +seed=$length"); done
  cases+=("+length=1522 +records=40 +measure=1 +seed=1522" "+length=2000 +records=40 +measure=1 +seed=2000")
fi

passed=0 failed=0
for args in "${cases[@]}"; do
  # a case that crashes, times out or prints no PASS line fails
  if timeout 600 "$out/obj/Vpacker_tb" $args > "$out/case.log" 2>&1 && grep -q '^PASS' "$out/case.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $args"
    grep -E "ERROR|Error|FAIL" "$out/case.log" | head -5 || true
  fi
  grep -E '^MEASURE|reset:' "$out/case.log" || true
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
