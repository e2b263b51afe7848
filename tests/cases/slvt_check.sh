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

# expect NAME STATUS FILE...
expect() {
  name=$1
  want=$2
  shift 2
  python3 scripts/check_slvt.py $lefs "$@"
  [ $? -eq "$want" ] && verdict ok "$name" || verdict bad "$name"
}

expect "slvt_bad.v fails at 3 SLVT of 7 standard cells" 1 tests/cases/slvt_bad.v
expect "slvt_bad.def fails at 3 SLVT of 7 standard cells" 1 tests/cases/slvt_bad.def
expect "slvt_good.v passes at 2 of 7, with taps, fill, decap and a macro left out" 0 tests/cases/slvt_good.v
expect "a cell without a LEF class fails" 2 tests/cases/slvt_unknown.v
expect "a missing file fails" 2 tests/cases/slvt_missing.v

output=$(python3 scripts/check_slvt.py $lefs tests/cases/slvt_bad.v)
echo "$output" | grep -q "3 SLVT of 7 standard cells = 42.86%" && verdict ok "the share leaves taps, fill and decap out" \
  || verdict bad "the share leaves taps, fill and decap out"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
