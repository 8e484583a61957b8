#!/bin/bash
# Runs the time-of-day proofs and cover and the delay-line miter, then checks that each fails on a mutated copy.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/formal
mkdir -p "$out"

# An unknown or failed run is not a pass.
prove() {
  local tree=$1 job=$2 dir=$3
  rm -rf "$dir"
  (cd "$tree/tb/formal" && timeout 1200 sby -f -d "$dir" "$job.sby" > /dev/null 2>&1) || true
  grep -q "DONE (PASS" "$dir/logfile.txt" 2>/dev/null
}

# PROOFS AND COVER
status=0
for job in tod_rollover tod_cover tod_release_miter symbol_delay_miter; do
  if prove "$root" $job "$out/$job"; then
    echo "formal: $job passed"
  else
    echo "formal: $job FAILED"; grep -E "summary|DONE|ERROR" "$out/$job/logfile.txt" 2>/dev/null | tail -6 || true
    status=1
  fi
done

# MUTANTS
# Each mutant is a copy of the tree with one change, and its job must not pass.
mutant() {
  local name=$1 job=$2 file=$3 from=$4 to=$5
  local tree=$out/mutants/$name
  rm -rf "$tree"
  mkdir -p "$tree/tb/formal" "$tree/rtl/top" "$tree/rtl/common" "$tree/build/formal"
  cp "$root"/tb/formal/*.sv "$root"/tb/formal/*.sby "$tree/tb/formal/"
  cp "$root/rtl/top/tod.sv" "$tree/rtl/top/"
  cp "$root/rtl/common/symbol_delay.sv" "$tree/rtl/common/"
  grep -qF -- "$from" "$tree/$file" || { echo "formal: mutant $name does not apply"; status=1; return; }
  python3 -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, "w").write(s.replace(a, b, 1))' \
    "$tree/$file" "$from" "$to"
  if prove "$tree" $job "$tree/run"; then
    echo "formal: mutant $name of $job PASSED, the check does not see it"; status=1
  else
    echo "formal: mutant $name of $job caught, $(grep -o 'DONE ([A-Z]*' "$tree/run/logfile.txt" 2>/dev/null | sed 's/DONE (//' || echo 'no result')"
  fi
}

mutant always_false  tod_rollover      rtl/top/tod.sv "assert ({1'b0, base_nanoseconds} < SECOND);" "assert (1'b0);"
mutant threshold     tod_rollover      rtl/top/tod.sv "31'(14 + i + j)" "31'(13 + i + j)"
mutant wrapped_bits  tod_rollover      rtl/top/tod.sv "{26'd0, plus[3:0]}" "{27'd0, plus[2:0]}"
mutant near_reset    tod_rollover      rtl/top/tod.sv "near             <= '0;" "near             <= '1;"
mutant load_kept     tod_release_miter rtl/top/tod.sv "if (reset_held || load) begin" "if (reset_held) begin"
mutant step_select   tod_release_miter rtl/top/tod.sv "load ? load_step_sum : offset_step_sum" "load ? offset_step_sum : load_step_sum"
mutant early_open    symbol_delay_miter rtl/common/symbol_delay.sv "filled == FW'(DELAY - 2)" "filled == FW'(DELAY - 3)"
mutant short_ring    symbol_delay_miter rtl/common/symbol_delay.sv "read_ptr  <= AW'(DEPTH - (DELAY - 1));" "read_ptr  <= AW'(DEPTH - (DELAY - 2));"
mutant reset_always  tod_cover         tb/formal/tod_cover.sv "always @(*) if (first) assume (rst);" "always @(*) assume (rst);"

exit $status
