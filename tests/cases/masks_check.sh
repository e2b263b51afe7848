#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
passed=0
failed=0
cases=tests/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python=${PYTHON_EXE:-python3}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/KLayout
layers=$(sed -n 's/^ECO_MASK_LAYERS := //p' mk/eco_checks.mk)

verdict() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
    tail -5 "$work/out.log"
  fi
}

# expect NAME STATUS COMMAND...
expect() {
  name=$1
  want=$2
  shift 2
  "$@" > "$work/out.log" 2>&1
  status=$?
  [ $status -eq "$want" ] && verdict ok "$name" || verdict bad "$name (exit $status, expected $want)"
}

# listed NAME PATTERN: the last table holds a line that matches PATTERN
listed() {
  grep -Eq -- "$2" "$work/masks.txt" && verdict ok "$1" || verdict bad "$1"
}

masks() {
  "$python" scripts/compare_masks.py --lyp $platform/asap7.lyp --lyt $platform/asap7.lyt --allow $layers \
    --out "$work/masks.txt" --frozen "$work/base.gds" "$@"
}

for variant in base dated metal cell_moved upper flat; do
  "$python" $cases/frozen_layout.py "$work/$variant.gds" $variant || verdict bad "layout $variant written"
done
printf 'not a layout\n' > "$work/text.gds"
expect "the allowed layers are M1 to M7 and V1 to V6" 0 test "$layers" = "M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7"

# changes that a metal-only fix may make
expect "the same layout with other dates passes" 0 masks --eco "$work/dated.gds"
listed "and no layer differs" "^PASS: no layer differs$"
expect "a wire moved and a via added pass" 0 masks --eco "$work/metal.gds"
listed "M2 is listed with the wire and the via's pad" "^M2 drawing +20/0 +1 +2 +3 +yes$"
listed "V1 is listed with the via's cut" "^V1 drawing +21/0 +0 +1 +1 +yes$"
listed "M1 is listed with the via's pad" "^M1 drawing +19/0 +0 +1 +1 +yes$"
expect "the same shapes in other cells pass" 0 masks --eco "$work/flat.gds"
listed "and no layer differs after flattening" "^PASS: no layer differs$"

# changes that it must not make
expect "an inverter moved by one site fails" 1 masks --eco "$work/cell_moved.gds"
listed "its gate is listed" "^Gate drawing +7/0 +1 +1 +2 +no$"
listed "its active is listed" "^Active drawing +11/0 +1 +1 +2 +no$"
listed "its pin on M1 is listed as allowed" "^M1 pin +19/251 +1 +1 +2 +yes$"
listed "the failure names the base layers" "^FAIL: .*Gate drawing \(7/0\)"
expect "an M8 wire changed fails" 1 masks --eco "$work/upper.gds"
listed "M8 is listed" "^M8 drawing +80/0 +1 +1 +2 +no$"

# inputs that cannot be read
expect "a GDS that cannot be read fails" 2 masks --eco "$work/text.gds"
expect "a missing GDS fails" 2 masks --eco "$work/absent.gds"
expect "a layer name that the layer map lacks fails" 2 \
  "$python" scripts/compare_masks.py --lyp $platform/asap7.lyp --allow M1 M10 --out "$work/masks.txt" \
    --frozen "$work/base.gds" --eco "$work/metal.gds"
expect "a missing layer map fails" 2 \
  "$python" scripts/compare_masks.py --lyp "$work/absent.lyp" --allow M1 --out "$work/masks.txt" \
    --frozen "$work/base.gds" --eco "$work/metal.gds"

# the make target
eco_masks() {
  ${MAKE:-make} -s --no-print-directory eco-masks PYTHON_EXE="$python" ECO_CHECKS="$work/checks" \
    ECO_MASKS_FROZEN="$work/base.gds" ECO_MASKS_GDS="$work/$1.gds"
}
expect "make eco-masks passes a metal change" 0 eco_masks metal
expect "and writes its table" 0 grep -q "^M2 drawing " "$work/checks/masks.txt"
expect "make eco-masks stops on a moved cell" 2 eco_masks cell_moved
expect "and writes its table" 0 grep -q "^Gate drawing " "$work/checks/masks.txt"
expect "and leaves no stamp" 1 test -f "$work/checks/masks.ok"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
