#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/checks/known_misses
here=tests/cases/known_misses
misses=tests/known_misses.txt
passed=0 failed=0
mkdir -p $out

# A negative case counts only when the merge fails for the planted reason.
expect() {
  local want=$1 name=$2 reason=$3 log=$out/$2.log
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ] && grep -q -- "$reason" "$log"; } ||
     { [ "$want" = fail ] && [ $status -eq 1 ] && grep -q -- "$reason" "$log"; }; then
    echo "PASS $name (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, wanted $want)"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
  grep -E "^FAIL|^KNOWN" "$log" | head -3 | sed 's/^/    /'
}

reference=$here/reset_reference_calibrated.log
time_of_day=$here/reset_time_of_day_calibrated.log

# AS RUN ON SEED 1
expect pass as_run "KNOWN MISS reset_time_of_day_calibrated" python3 tb/merge_results.py $misses $reference $time_of_day

# CALIBRATION LOST AFTER THE REFERENCE RESET
# Every later stamp 100 ns off, so the pin-to-stamp check fails as well.
sed -e 's/ns before the reference reset, 8 to 32 ns after/ns before the reference reset, 108 to 108 ns after/' \
  -e '/port 2 tag 8: ingress time/a\  error at 455000000 ps: port 4 tag 9: ingress time 0.000184012, time of day at the SFD 0.000184012, cal -100' \
  -e 's/(8 errors)/(9 errors)/' $reference > $out/calibration_lost.txt
expect fail calibration_lost "reset_reference_calibrated: fails otherwise.*ingress time 0.000184012" \
  python3 tb/merge_results.py $misses $out/calibration_lost.txt $time_of_day
sed 's/ns before the reference reset, 8 to 32 ns after/ns before the reference reset, 8 to 108 ns after/' \
  $reference > $out/pin_to_stamp.txt
expect fail pin_to_stamp "reset_reference_calibrated: fails otherwise.*8 to 108 ns after" \
  python3 tb/merge_results.py $misses $out/pin_to_stamp.txt $time_of_day

# AN ASSERTION OF THE DESIGN INSIDE THE CASE
sed '/port 6: pin-to-stamp/a\%Error: rtl/port/ingress_stamp.sv:200: Assertion failed in TOP.tb_top.dut: ingress_stamp: registered seconds zero test differs from the difference' \
  $reference > $out/assertion.txt
expect fail assertion "fails otherwise.*%Error" python3 tb/merge_results.py $misses $out/assertion.txt $time_of_day

# ERRORS THAT THE TESTBENCH DID NOT SHOW
sed 's/(13 errors)/(14 errors)/' $time_of_day > $out/hidden.txt
expect fail hidden "2 of its 14 errors not shown, and the listed total is 13" \
  python3 tb/merge_results.py $misses $reference $out/hidden.txt
sed 's/(8 errors)/(9 errors)/' $reference > $out/unshown.txt
expect fail unshown "9 errors and only 8 printed" python3 tb/merge_results.py $misses $out/unshown.txt $time_of_day

# LISTED CASES THAT PASS OR DO NOT RUN
sed -e '/error at/d' -e 's/^FAIL reset_reference_calibrated\(.*\) (8 errors)$/PASS reset_reference_calibrated\1/' \
  -e 's/^1 passed, 1 failed$/2 passed, 0 failed/' $reference > $out/passes.txt
expect fail passes "reset_reference_calibrated: passes but is listed" \
  python3 tb/merge_results.py $misses $out/passes.txt $time_of_day
expect fail not_run "reset_reference_calibrated: listed as a known miss but did not run" \
  python3 tb/merge_results.py $misses $time_of_day

# A LISTING IN THE FORMER FORMAT, NAME AND REASON ONLY
echo "reset_reference_calibrated design review G1: stamped 68 ns, not zero" > $out/former_list.txt
expect fail former_list "FAIL known misses" python3 tb/merge_results.py $out/former_list.txt $reference

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
