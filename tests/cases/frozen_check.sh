#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
passed=0
failed=0
cases=tests/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python=${PYTHON_EXE:-python3}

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

# said NAME TEXT: the last command printed TEXT
said() {
  grep -qF -- "$2" "$work/out.log" && verdict ok "$1" || verdict bad "$1"
}

# layouts and their changed copies
for variant in base dated moved no_m3 flat; do
  "$python" $cases/frozen_layout.py "$work/$variant.gds" $variant || verdict bad "layout $variant written"
done
printf 'not a layout\n' > "$work/text.gds"
head -c 1000 "$work/base.gds" > "$work/cut.gds"
def=$cases/frozen_block.def
{ echo "# generated-by: the router, $(date)"; echo "HISTORY written $(date) ;"; cat $def; } > "$work/dated.def"
sed 's/PLACED ( 2160 1080 )/PLACED ( 2214 1080 )/' $def > "$work/changed.def"
sed -e '/- u_inv0 /{h;d}' -e '/- u_inv1 /G' $def > "$work/reordered.def"
sed '$d' $def > "$work/cut.def"
sed 's/^COMPONENTS 3 ;/COMPONENTS 4 ;/' $def > "$work/miscounted.def"

checksums() {
  "$python" scripts/frozen_checksums.py "$@"
}
compare() {
  checksums compare --checksums "$work/blk.checksums" --def "$1" --gds "$2"
}

# reference
expect "checksums of a DEF and a GDS are written" 0 \
  checksums write --commit 1234abc --def $def --gds "$work/base.gds" --out "$work/blk.checksums"
expect "the first line names the script and the build's commit" 0 \
  grep -q '^# scripts/frozen_checksums.py write, from the build of commit 1234abc ' "$work/blk.checksums"

# unchanged content
expect "the unchanged DEF and GDS pass" 0 compare $def "$work/base.gds"
expect "the dated GDS differs from the first in its bytes" 1 cmp -s "$work/base.gds" "$work/dated.gds"
expect "another date and tool line in the DEF and other dates in the GDS pass" 0 \
  compare "$work/dated.def" "$work/dated.gds"
expect "the reordered DEF differs from the first in its bytes" 1 cmp -s $def "$work/reordered.def"
expect "components in another order pass" 0 compare "$work/reordered.def" "$work/base.gds"

# changed content
expect "one coordinate changed in the DEF fails" 1 compare "$work/changed.def" "$work/base.gds"
said "the DEF's components are named" "differs def COMPONENTS"
expect "one shape moved in the GDS fails" 1 compare $def "$work/moved.gds"
said "the moved shape's layer is named" "differs gds 20/0"
expect "a layer left out of the GDS fails" 1 compare $def "$work/no_m3.gds"
said "the missing layer is named" "missing gds 30/0"
expect "the same shapes in other cells fail, the hierarchy being part of the checksum" 1 \
  compare $def "$work/flat.gds"

# inputs that cannot be read
expect "a DEF cut short fails" 2 compare "$work/cut.def" "$work/base.gds"
expect "a section holding fewer statements than it declares fails" 2 compare "$work/miscounted.def" "$work/base.gds"
expect "a missing DEF fails" 2 compare "$work/absent.def" "$work/base.gds"
expect "a missing GDS fails" 2 compare $def "$work/absent.gds"
expect "a GDS that cannot be read fails" 2 compare $def "$work/text.gds"
expect "a GDS cut short fails" 2 compare $def "$work/cut.gds"
grep -v '^gds' "$work/blk.checksums" > "$work/def_only.checksums"
expect "checksums without the GDS fail" 2 \
  checksums compare --checksums "$work/def_only.checksums" --def $def --gds "$work/base.gds"
expect "a missing checksum file fails" 2 \
  checksums compare --checksums "$work/absent.checksums" --def $def --gds "$work/base.gds"

# the make target: its stamp follows the content of the layout, not its dates
cp $def "$work/stamp.def"
cp "$work/base.gds" "$work/stamp.gds"
stamp="$work/checks/frozen_top.ok"
frozen_check() {
  ${MAKE:-make} -s --no-print-directory eco-frozen-check PYTHON_EXE="$python" ECO_CHECKS="$work/checks" \
    FROZEN_DEF="$work/stamp.def" FROZEN_GDS="$work/stamp.gds" FROZEN_CHECKSUMS="$work/blk.checksums" \
    > "$work/make.log" 2>&1
  status=$?
  cat "$work/make.log"
  return $status
}
expect "make eco-frozen-check passes on the unchanged layout" 0 frozen_check
expect "and writes its stamp" 0 test -f "$stamp"
touch "$stamp.before"
sleep 1
touch "$work/stamp.def" "$work/stamp.gds"
expect "the layout given new dates passes" 0 frozen_check
expect "without comparing again" 1 grep -q frozen_checksums "$work/make.log"
expect "and keeps its stamp as it was" 1 test "$stamp" -nt "$stamp.before"
cp "$work/changed.def" "$work/stamp.def"
expect "one coordinate changed in the DEF stops make eco-frozen-check" 2 frozen_check
said "the DEF's components are named" "differs def COMPONENTS"
expect "and leaves no stamp" 1 test -f "$stamp"
cp $def "$work/stamp.def"
expect "the layout put back passes again" 0 frozen_check
expect "and writes its stamp again" 0 test -f "$stamp"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
