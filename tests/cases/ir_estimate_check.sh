#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
printf 'Instance,Terminal,Layer,X location,Y location,Voltage\n_1_,VDD,M1,1.0,2.0,0.6951\n_2_,VDD,M1,3.0,2.0,0.6930\n' > "$work/VDD.voltage.csv"
printf 'Instance,Terminal,Layer,X location,Y location,Voltage\n_1_,VSS,M1,1.0,2.0,0.0040\n_2_,VSS,M1,3.0,2.0,0.0012\n' > "$work/VSS.voltage.csv"
passed=0
failed=0

output=$(python3 scripts/ir_estimate.py --supply 0.7 --power "$work/VDD.voltage.csv" \
  --ground "$work/VSS.voltage.csv")
status=$?
echo "$output"
if [ $status -eq 0 ] && echo "$output" | grep -q "^ir_estimate: VDD: 1.000% of 0.7 V, 7.00 mV at _2_" \
  && echo "$output" | grep -q "^ir_estimate: VSS: 0.571% of 0.7 V, 4.00 mV at _1_"; then
  passed=$((passed + 1)); echo "pass: worst drop of each rail"
else
  failed=$((failed + 1)); echo "FAIL: worst drop of each rail"
fi

python3 scripts/ir_estimate.py --supply 0.7 --power tests/cases/ir_estimate_no_voltage.csv \
  --ground "$work/VSS.voltage.csv"
if [ $? -eq 2 ]; then
  passed=$((passed + 1)); echo "pass: a voltage file without voltages fails"
else
  failed=$((failed + 1)); echo "FAIL: a voltage file without voltages fails"
fi

python3 scripts/ir_estimate.py --supply 0.7 --power "$work/VDD.voltage.csv" --ground "$work/VSS.voltage.csv" \
  --limit 0.8
if [ $? -eq 1 ]; then
  passed=$((passed + 1)); echo "pass: a rail over the limit fails"
else
  failed=$((failed + 1)); echo "FAIL: a rail over the limit fails"
fi

python3 scripts/ir_estimate.py --supply 0.7 --power "$work/VDD.voltage.csv" --ground "$work/VSS.voltage.csv" \
  --limit 1.0
if [ $? -eq 0 ]; then
  passed=$((passed + 1)); echo "pass: rails at the limit pass"
else
  failed=$((failed + 1)); echo "FAIL: rails at the limit pass"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
