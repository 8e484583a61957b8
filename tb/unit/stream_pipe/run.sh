#!/bin/bash
# Synthesizes the receive pipe with its data bits in block RAM and runs the netlist in step with the RTL pipe.
# "mutant" runs a copy whose block RAM bits come a cycle late, and passes only if every case fails.
set -euo pipefail
mode=${1:-}
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/stream_pipe
pipe=$root/rtl/common/stream_pipe.sv
mkdir -p "$out"

if [ "$mode" = mutant ]; then
  out=$out/mutant
  mkdir -p "$out"
  sed 's/assign out_data = {fabric_word, block_word};/logic [BLOCK_BITS-1:0] block_late;\n    always_ff @(posedge clk) block_late <= block_word;\n    assign out_data = {fabric_word, block_late};/' \
    "$pipe" > "$out/stream_pipe.sv"
  grep -q block_late "$out/stream_pipe.sv"
  pipe=$out/stream_pipe.sv
fi

# NETLIST
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "
  read_slang --empty-blackboxes -v $cells -v $root/flow/dp16kd.v $root/rtl/common/reset_local.sv $pipe \
    --top stream_pipe -G WIDTH=141 -G STAGES=2 -G BLOCK_BITS=128
  synth_ecp5 -nowidelut -top stream_pipe
  rename stream_pipe stream_pipe_netlist
  tee -o $out/utilization.txt stat
  write_verilog -noattr $out/stream_pipe_netlist.v"
grep -E "DP16KD|TRELLIS_DPR16X4" "$out/utilization.txt"

# SIMULATION
share=$(yosys-config --datdir)
verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style --top-module stream_pipe_tb -Mdir "$out/obj" \
  +incdir+"$share/ecp5" "$share/ecp5/common_sim.vh" "$share/ecp5/ccu2c_sim.vh" "$share/simcells.v" \
  "$root/sim/ecp5/netlist/DP16KD.sv" "$out/stream_pipe_netlist.v" \
  "$root/rtl/common/reset_local.sv" "$pipe" "$root/tb/unit/stream_pipe/stream_pipe_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

cases=(
  "+cycles=20000 +seed=1"
  "+cycles=20000 +seed=2 +reset_at=7000"
  "+cycles=20000 +seed=3 +reset_at=12345"
)

passed=0 failed=0
for args in "${cases[@]}"; do
  # a case that crashes, times out or prints no PASS line fails
  if timeout 600 "$out/obj/Vstream_pipe_tb" $args > "$out/case.log" 2>&1 && grep -q '^PASS' "$out/case.log"; then
    passed=$((passed + 1))
    grep '^PASS' "$out/case.log"
  else
    failed=$((failed + 1))
    echo "FAIL $args"
    grep -E "ERROR|FAIL" "$out/case.log" | head -5 || true
  fi
done
echo "$passed passed, $failed failed"
if [ "$mode" = mutant ]; then
  [ "$passed" -eq 0 ] && echo "mutant caught" || { echo "mutant not caught"; exit 1; }
else
  [ "$failed" -eq 0 ]
fi
