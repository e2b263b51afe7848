#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
passed=0
failed=0

# expect NAME STATUS LEVEL=PREFIX...
expect() {
  name=$1
  want=$2
  shift 2
  python3 scripts/check_idle_power.py --limit 15 "$@"
  if [ $? -eq "$want" ]; then
    passed=$((passed + 1))
    echo "pass: $name"
  else
    failed=$((failed + 1))
    echo "FAIL: $name"
  fi
}

expect "idle at 20% of full load fails" 1 lane=tests/cases/idle_power_bad
expect "idle at 10% of full load passes" 0 lane=tests/cases/idle_power_good
expect "one level over the limit fails the run" 1 lane=tests/cases/idle_power_good top=tests/cases/idle_power_bad
expect "activity on the ports alone fails" 2 lane=tests/cases/idle_power_sparse
expect "a level without its reports fails" 2 lane=tests/cases/idle_power_good top=tests/cases/idle_power_missing

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
