#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases
passed=0
failed=0

verdict() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

# expect NAME STATUS SIGNOFF FLOW [OUTPUTS]
expect() {
  name=$1
  want=$2
  python3 scripts/compare_timing.py --signoff "$3" --flow "$4" --count 3 --outputs "${5:-0}"
  [ $? -eq "$want" ] && verdict ok "$name" || verdict bad "$name"
}

expect "flow within 3 ps of sign-off on the three worst of each side passes" 0 $cases/timing_signoff $cases/timing_flow_good
expect "a path 4.1 ps from sign-off fails" 1 $cases/timing_signoff $cases/timing_flow_far
expect "a sign-off endpoint that the flow does not list fails" 1 $cases/timing_signoff $cases/timing_flow_unmatched
expect "a flow line that cannot be read fails" 2 $cases/timing_signoff $cases/timing_flow_garbled
expect "a sign-off report without its end line fails" 2 $cases/timing_signoff_cut $cases/timing_flow_good
expect "a mode and corner that the flow did not report fails" 2 $cases/timing_signoff $cases/timing_flow_absent
expect "a sign-off folder without timing fails" 2 $cases/timing_flow_good $cases/timing_flow_good
expect "an output port 24.6 ps from sign-off, outside the three worst, fails" 1 $cases/timing_signoff $cases/timing_flow_good 1

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
