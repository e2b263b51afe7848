#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
kit=${KIT_DIR:-build/kit}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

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

# trace TOP LANE [CHAINS]
trace() {
  python3 scripts/trace_chains.py --chains "${3:-tests/cases/scan_trace_chains.txt}" --netlist "$1" \
    --lane-netlist "$2" --kit "$kit"
}

top=tests/cases/scan_trace_top.v
lane=tests/cases/scan_trace_lane.v

output=$(trace $top $lane)
status=$?
echo "$output"
[ $status -eq 0 ] && echo "$output" | grep -q '^4 passed, 0 failed$' && result=ok || result=bad
verdict $result "the good netlists pass on all four chains"

# chain 2 broken behind an AND gate, and the first scan inputs of lane chains 0 and 1 swapped
sed 's/\.SI(repeater_2)/.SI(t0_d)/' $top > "$work/top.v"
sed -e 's/\.SI(scan_in\[0\])/.SI(SWAP)/' -e 's/\.SI(scan_in\[1\])/.SI(scan_in[0])/' -e 's/\.SI(SWAP)/.SI(scan_in[1])/' \
  $lane > "$work/lane.v"
output=$(trace "$work/top.v" "$work/lane.v")
status=$?
echo "$output"
result=ok
[ $status -eq 1 ] || result=bad
echo "$output" | grep -q '^chain 2: FAIL, break: t0_gate (AND2x2_ASAP7_75t_R) drives the chain' || result=bad
echo "$output" | grep -q '^chain 0: FAIL, swap: scan_out\[0\] is reached from scan_in\[1\]' || result=bad
echo "$output" | grep -q '^chain 1: FAIL, swap: scan_out\[1\] is reached from scan_in\[0\]' || result=bad
echo "$output" | grep -q '^chain 3: pass' || result=bad
verdict $result "a broken chain and a swapped pair fail on chains 0, 1 and 2 alone"

sed 's/BUFx2_ASAP7_75t_R scan_out_buffer_1/INVx1_ASAP7_75t_R scan_out_buffer_1/' $lane > "$work/lane.v"
output=$(trace $top "$work/lane.v")
status=$?
echo "$output"
[ $status -eq 1 ] && echo "$output" | grep -q '^chain 1: FAIL, inversion: the scan stage u_lane0/d_reg' \
  && result=ok || result=bad
verdict $result "an inverter in place of a buffer fails on its stage's inversion"

grep -v 'u_lane0/b_reg' tests/cases/scan_trace_chains.txt > "$work/short.txt"
output=$(trace $top $lane "$work/short.txt")
status=$?
echo "$output"
[ $status -eq 1 ] && echo "$output" | grep -q '^chain 0: FAIL, length: 4 elements, the list has 3' && result=ok || result=bad
verdict $result "a list one element short fails on the length"

sed 's/^endmodule$/ assign data_out = t1_q \& u0_q;\nendmodule/' $top > "$work/top.v"
output=$(trace "$work/top.v" $lane)
status=$?
echo "$output"
[ $status -eq 2 ] && echo "$output" | grep -q "expected ';', found '&'" && result=ok || result=bad
verdict $result "a statement that cannot be read fails"

trace $top "$work/missing.v"
[ $? -eq 2 ] && result=ok || result=bad
verdict $result "a missing netlist fails"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
