#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
kit=${KIT_DIR:-build/kit}
passed=0
failed=0

if [ ! -s "$kit/approved.txt" ]; then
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

# bad netlist, one offender per rule
output=$(python3 scripts/check_approved.py --approved "$kit/approved.txt" tests/cases/approved_bad.v)
status=$?
echo "$output"
result=ok
[ $status -eq 1 ] || result=bad
for offender in "u_nand NAND2xp5_ASAP7_75t_R" "u_aoi AOI211x1_ASAP7_75t_R" "u_flop DFFHQNx1_ASAP7_75t_SL"; do
  echo "$output" | grep -q "not approved: approved_case/$offender\$" || result=bad
done
[ "$(echo "$output" | grep -c '^not approved:')" -eq 3 ] || result=bad
verdict $result "approved_bad.v fails on its three cells"

python3 scripts/check_approved.py --approved "$kit/approved.txt" tests/cases/approved_good.v
[ $? -eq 0 ] && result=ok || result=bad
verdict $result "approved_good.v passes"

python3 scripts/check_approved.py --approved "$kit/approved.txt" tests/cases/approved_missing.v
[ $? -ne 0 ] && result=ok || result=bad
verdict $result "a file that cannot be read fails"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
