#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
kit=${KIT_DIR:-build/kit}
simulator=${CAPTURE_SIMULATOR:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ -z "$simulator" ]; then
  echo "FAIL: CAPTURE_SIMULATOR is not set"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ ! -d "$kit/lib" ]; then
  python3 scripts/cut_library.py --out "$kit" || { echo "0 passed, 1 failed"; exit 1; }
fi

verdict() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

top=tests/cases/scan_trace_top.v
lane=tests/cases/scan_trace_lane.v

# capture SIMULATOR WORK NETLIST [more options]
capture() {
  command=$1
  folder=$2
  netlist=$3
  shift 3
  python3 tests/scan/run_capture.py --kit "$kit" --hold rst_n=1 --simulator "$command" --netlist "$netlist" \
    --lane-netlist $lane --work "$work/$folder" "$@"
}

output=$(capture "$simulator" good $top)
status=$?
echo "$output"
[ $status -eq 0 ] && echo "$output" | grep -q '^4 passed, 0 failed$' && result=ok || result=bad
verdict $result "the good netlists capture as their logic gives"

# the inverter in front of t1_reg becomes a buffer in the simulated copy alone
sed 's/INVx1_ASAP7_75t_R t1_inverter/BUFx2_ASAP7_75t_R t1_inverter/' $top > "$work/top.v"
output=$(capture "$simulator" inverted "$work/top.v" --reference $top)
status=$?
echo "$output"
result=ok
[ $status -eq 1 ] || result=bad
echo "$output" | grep -q '^chain 2: FAIL, 1 of 9 bits wrong, the first at unload cycle 1 (t1_reg\$_DFF_P_ captured' \
  || result=bad
[ "$(echo "$output" | grep -c ': pass')" -eq 3 ] || result=bad
verdict $result "a gate inverted in a capture cone fails at the flop behind it"

capture "$work/no-such-simulator" missing $top
[ $? -eq 1 ] && result=ok || result=bad
verdict $result "a simulator that does not start fails"

sed 's/^endmodule$/ assign data_out = t1_q \& u0_q;\nendmodule/' $top > "$work/top.v"
capture "$simulator" unread "$work/top.v"
[ $? -eq 1 ] && result=ok || result=bad
verdict $result "a netlist that cannot be read fails"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
