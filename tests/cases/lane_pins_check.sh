#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases
passed=0
failed=0

# expect NAME STATUS FLAT
expect() {
  python3 scripts/compare_lane_pins.py --signoff $cases/lane_pins_signoff --flat "$3"
  if [ $? -eq "$2" ]; then
    passed=$((passed + 1))
    echo "pass: $1"
  else
    failed=$((failed + 1))
    echo "FAIL: $1"
  fi
}

expect "sign-off and flat timing equal across the lanes' pins pass" 0 $cases/lane_pins_flat_good.txt
expect "a hold path into a lane 6.1 ps apart fails" 1 $cases/lane_pins_flat_far.txt
expect "a path kind that flat timing did not report fails" 2 $cases/lane_pins_flat_missing.txt
expect "a missing flat summary fails" 2 $cases/lane_pins_flat_absent.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
