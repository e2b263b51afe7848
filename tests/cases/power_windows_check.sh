#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

printf 'module top (a, y);\n input a;\n output y;\n wire _1_;\n INVx1_ASAP7_75t_R _2_ (.A(a),\n    .Y(_1_));\n INVx1_ASAP7_75t_R _3_ (.A(_1_),\n    .Y(y));\nendmodule\n' > "$work/netlist.v"

# activity NAME DURATION NET_LINE [SCOPE]: a file of the simulator's form with one instance below the scope
activity() {
  {
    printf '(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n(TIMESCALE 1 ps)\n'
    [ "$2" = none ] || printf '(DURATION %s)\n' "$2"
    printf '(INSTANCE tb\n(INSTANCE %s\n(NET\n(a (T0 5000) (T1 5000) (TX 0) (TC 20))\n' "${4:-dut}"
    printf '%s\n' "$3"
    printf '(y (T0 5000) (T1 5000) (TX 0) (TC 20))\n)\n(INSTANCE _2_\n(NET\n(A (T0 5000) (T1 5000) (TX 0) (TC 20))\n)\n)\n)\n)\n)\n'
  } > "$work/$1.saif"
}

# expect NAME STATUS SOURCE
expect() {
  python3 scripts/power_windows.py window --scope tb.dut --length-ns 10 --netlist "$work/netlist.v" \
    "$work/$3.saif" "$work/$3_window.saif"
  if [ $? -eq "$2" ]; then
    passed=$((passed + 1)); echo "pass: $1"
  else
    failed=$((failed + 1)); echo "FAIL: $1"
  fi
}

activity good 10000 '(_1_ (T0 5000) (T1 5000) (TX 0) (TC 20))'
expect "a window of known activity" 0 good
if grep -q '^    (A (T0 5000) (T1 5000) (TZ 0) (TX 0) (TB 0) (TC 20))$' "$work/good_window.saif" \
  && [ "$(grep -c '^  (INSTANCE ' "$work/good_window.saif")" -eq 2 ]; then
  passed=$((passed + 1)); echo "pass: every cell pin takes its net's activity"
else
  failed=$((failed + 1)); echo "FAIL: every cell pin takes its net's activity"
fi

activity long 12000 '(_1_ (T0 6000) (T1 6000) (TX 0) (TC 20))'
expect "a file longer than the window fails" 2 long
activity unknown 10000 '(_1_ (T0 4000) (T1 5000) (TX 1000) (TC 18))'
expect "a net unknown for part of the window fails" 2 unknown
activity short 10000 '(_1_ (T0 4000) (T1 5000) (TX 0) (TC 18))'
expect "states that do not fill the window fail" 2 short
activity garbled 10000 '(_1_ (T0 5000) (T1 high) (TC 20))'
expect "an unreadable net line fails" 2 garbled
activity open none '(_1_ (T0 5000) (T1 5000) (TX 0) (TC 20))'
expect "a file without its duration fails" 2 open
activity elsewhere 10000 '(_1_ (T0 5000) (T1 5000) (TX 0) (TC 20))' other
expect "a file without the scope fails" 2 elsewhere

printf 'FIGURE full_start_ns 10\nFIGURE full_end_ns 20\nFIGURE idle_start_ns 30\nFIGURE idle_end_ns 40\nBENCH PASS\n' \
  > "$work/workload.log"
python3 scripts/power_windows.py run --simulator false --activity '' --figures "$work/workload.log" \
  --scope dut=tb.dut --out "$work/run"
if [ $? -eq 2 ]; then
  passed=$((passed + 1)); echo "pass: a simulator that fails fails the run"
else
  failed=$((failed + 1)); echo "FAIL: a simulator that fails fails the run"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
