#!/bin/bash
# Builds the packer smoke test and the word-order test in Verilator and runs their cases; "sweep" measures cycles per record.
# "r10 [LENGTH...]" runs the line-rate test of design review row R10 instead (sizes 64 to 130 by default,
# each with the ports in step and spread evenly over a frame time).
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)

# LINE-RATE TEST, OUTSIDE CI
# Each size and spread is a simulation of its own, R10_JOBS at a time.
# R10_ARGS adds plusargs to every run, for instance a slower link.
if [ "${1:-}" = r10 ]; then
  shift
  out=$root/build/core/packer_rate_tb
  mkdir -p "$out/logs"
  rm -f "$out"/logs/length_*.log
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module packer_rate_tb -Mdir "$out/obj" \
    "$root/rtl/common/hn_pkg.sv" "$root/rtl/common/sync_bit.sv" "$root/rtl/common/reset_local.sv" "$root/rtl/common/frame_buffer.sv" \
    "$root/rtl/common/stream_pipe.sv" "$root/rtl/core/rx_read_stage.sv" \
    "$root/rtl/core/packer.sv" "$root/tb/unit/packer/packer_rate_tb.sv" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }

  lengths=("$@")
  [ ${#lengths[@]} -ne 0 ] || lengths=($(seq 64 130))
  spreads=(${R10_SPREADS:-0 100})
  export out
  export R10_CASE_ARGS="+frames=${R10_FRAMES:-10000} ${R10_ARGS:-}"
  start=$(date +%s)
  for length in "${lengths[@]}"; do for spread in "${spreads[@]}"; do echo "$length $spread"; done; done \
    | xargs -P "${R10_JOBS:-2}" -L1 bash -c \
    'log=$out/logs/length_$0_spread_$1.log; begin=$(date +%s);
     timeout 7200 "$out/obj/Vpacker_rate_tb" +length=$0 +spread=$1 $R10_CASE_ARGS > "$log" 2>&1;
     echo "exit $? wall $(( $(date +%s) - begin )) s" >> "$log"' || true

  # a run that crashes, times out or prints no PASS line fails
  passed=0 failed=0
  for length in "${lengths[@]}"; do for spread in "${spreads[@]}"; do
    log=$out/logs/length_${length}_spread_$spread.log
    if grep -q '^PASS' "$log" && grep -q '^exit 0 ' "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "FAIL length $length spread $spread"
      grep -E "ERROR|Error|FAIL" "$log" | head -5 || true
    fi
    grep -E '^MEASURE|^TENTHS|^exit' "$log" || true
  done; done
  echo "r10: $passed passed, $failed failed, ${R10_FRAMES:-10000} frames per port per run, wall time $(( $(date +%s) - start )) s"
  [ "$failed" -eq 0 ] || { echo "r10: FAIL"; exit 1; }
  echo "r10: PASS"
  exit 0
fi

# WORD ORDER AND RESETS
# "order [PLUSARGS...]" runs only the directly driven test, on PACKER_SOURCE
# when set.
packer=${PACKER_SOURCE:-$root/rtl/core/packer.sv}
order_out=$root/build/core/packer_order_tb
[ -z "${PACKER_SOURCE:-}" ] || order_out=$root/build/core/packer_order_tb_$(basename "$packer" .sv)
build_order() {
  mkdir -p "$order_out"
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module packer_order_tb -Mdir "$order_out/obj" \
    "$root/rtl/common/hn_pkg.sv" "$root/rtl/common/reset_local.sv" "$packer" \
    "$root/tb/unit/packer/packer_order_tb.sv" > "$order_out/build.log" 2>&1 \
    || { tail -30 "$order_out/build.log"; exit 1; }
}

if [ "${1:-}" = order ]; then
  shift
  build_order
  timeout 600 "$order_out/obj/Vpacker_order_tb" "$@" | tee "$order_out/run.log"
  grep -q '^PASS' "$order_out/run.log"
  exit
fi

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
  "+records=40 +drain=85 +stall=10 +responses=30 +seed=13"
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
if [ "${1:-}" != sweep ]; then
  build_order
  for seed in 1 2 3; do
    if timeout 600 "$order_out/obj/Vpacker_order_tb" +seed=$seed > "$order_out/case.log" 2>&1 \
        && grep -q '^PASS' "$order_out/case.log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "FAIL order +seed=$seed"
      grep -E "ERROR|FAIL" "$order_out/case.log" | head -5 || true
    fi
    grep -E '^after|^one-word|^link stalled|^slow link' "$order_out/case.log" || true
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
