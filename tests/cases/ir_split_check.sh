#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
passed=0
failed=0

# expect NAME STATUS REPORT...
expect() {
  name=$1
  want=$2
  shift 2
  python3 scripts/check_ir_split.py --limit 3 "$@"
  if [ $? -eq "$want" ]; then
    passed=$((passed + 1))
    echo "pass: $name"
  else
    failed=$((failed + 1))
    echo "FAIL: $name"
  fi
}

expect "lane 0.98% and top 2.10% on VSS fail at 3.08%" 1 tests/cases/ir_split_lane.json tests/cases/ir_split_top_over.json
expect "lane and top within 3% on both rails pass" 0 tests/cases/ir_split_lane.json tests/cases/ir_split_top_good.json
expect "a rail missing at one level fails" 2 tests/cases/ir_split_lane.json tests/cases/ir_split_top_no_vss.json
expect "a level whose drop check did not run fails" 2 tests/cases/ir_split_lane.json tests/cases/ir_split_top_error.json
expect "a missing report fails" 2 tests/cases/ir_split_lane.json tests/cases/ir_split_top_missing.json
expect "one level alone fails" 2 tests/cases/ir_split_lane.json

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
