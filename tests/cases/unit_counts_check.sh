#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
kit=${KIT_DIR:-build/kit}
passed=0
failed=0
lefs=""
for lef in "$kit"/lef/*.lef; do
  lefs="$lefs --lef $lef"
done

verdict() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

# expect NAME STATUS FILE
expect() {
  python3 scripts/unit_counts.py $lefs "$3" > /dev/null
  [ $? -eq "$2" ] && verdict ok "$1" || verdict bad "$1"
}

expect "a cell without a LEF fails" 2 tests/cases/slvt_unknown.v
expect "a register in a scope that no unit names fails" 2 tests/cases/unit_counts_stray.v
expect "a missing file fails" 2 tests/cases/unit_counts_missing.v

output=$(python3 scripts/unit_counts.py $lefs tests/cases/unit_counts_good.v)
echo "$output" | grep -Eq "^splitter +1 +2 +3$" && verdict ok "logic takes the unit of the register that it feeds" \
  || verdict bad "logic takes the unit of the register that it feeds"
echo "$output" | grep -Eq "^ports +0 +1 +1$" && verdict ok "logic that feeds only ports counts apart" \
  || verdict bad "logic that feeds only ports counts apart"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
