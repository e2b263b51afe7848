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

# bad layout: the same three cells and a macro that is not the project's
output=$(python3 scripts/check_approved.py --approved "$kit/approved.txt" tests/cases/approved_bad.def)
status=$?
echo "$output"
result=ok
[ $status -eq 1 ] || result=bad
for offender in "u_nand NAND2xp5_ASAP7_75t_R" "u_aoi AOI211x1_ASAP7_75t_R" "u_flop DFFHQNx1_ASAP7_75t_SL" \
  "u_other_ram fakeram7_64x256"; do
  echo "$output" | grep -q "not approved: $offender\$" || result=bad
done
[ "$(echo "$output" | grep -c '^not approved:')" -eq 4 ] || result=bad
verdict $result "approved_bad.def fails on its three cells and the other SRAM"

python3 scripts/check_approved.py --approved "$kit/approved.txt" tests/cases/approved_good.def
[ $? -eq 0 ] && result=ok || result=bad
verdict $result "approved_good.def passes with taps, fill, decap and the lane SRAM"

# a netlist as the router writes it: escaped names and physical cells with no pins
output=$(python3 scripts/check_approved.py --approved "$kit/approved.txt" tests/cases/approved_bad_final.v)
status=$?
echo "$output"
result=ok
[ $status -eq 1 ] || result=bad
for offender in 'u_gate.u_cell ICGx2p67DC_ASAP7_75t_R' 'u_stage.value\[0\]\$_DFF_P_ SDFHx1_ASAP7_75t_SL'; do
  echo "$output" | grep -q "not approved: approved_final/$offender\$" || result=bad
done
[ "$(echo "$output" | grep -c '^not approved:')" -eq 2 ] || result=bad
verdict $result "approved_bad_final.v fails on its clock gate and SLVT scan flop"

python3 scripts/check_approved.py --approved "$kit/approved.txt" tests/cases/approved_good.v tests/cases/approved_missing.def
[ $? -eq 2 ] && result=ok || result=bad
verdict $result "a missing layout fails the whole run"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
