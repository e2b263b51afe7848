#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
kit=${KIT_DIR:-build/kit}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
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

# expect FAULT STATUS MESSAGE NAME
expect() {
  python3 tests/cases/spares_case.py "$1" "$work/$1.def" || { verdict bad "$4"; return; }
  output=$(python3 scripts/check_spares.py $lefs --list "$work/$1.txt" "$work/$1.def")
  status=$?
  echo "$output" | tee "$work/$1.log"
  [ $status -eq "$2" ] && echo "$output" | grep -q "$3" && verdict ok "$4" || verdict bad "$4"
}

expect none 0 "^spares: pass" "two clusters over 1,600 logic cells pass at 1.00%"
expect count 1 "outside 0.75% to 1.5%" "one cluster fails at 0.50%"
expect mix 1 "1 of 2 clusters differ from the common mix" "a cluster with NAND2x2 in place of NAND2x1 fails"
expect far 1 "1 logic cells lie over 25.0 um" "a logic cell 60 um from the clusters fails"
expect spread 1 "spare_1_flop lies" "a spare flop 15 um from its cluster fails"

[ "$(grep -c '^[0-9]' "$work/none.txt")" -eq 20 ] && grep -q '^# spares in use: 0,' "$work/none.txt" \
  && verdict ok "the list names all 20 spares, none in use" || verdict bad "the list names all 20 spares, none in use"

# spares in use: listed apart with the nets they drive, and the share counts the gates left
expect used 0 "14 spare gates and 4 tie cells in 2 clusters, 2 more in use, 0.87% of 1602 logic cells" \
  "two gates and a tie cell in use pass at 0.87%"
sed -n '/^# spares in use/,/^# spares left/p' "$work/used.txt" | grep '^[0-9]' | cut -f2,6 > "$work/used_nets.txt"
printf 'spare_0_nand\tfix_nand\nspare_1_inv\tfix_out\nspare_1_tiehi\tspare_1_hi\n' | cmp -s - "$work/used_nets.txt" \
  && [ "$(sed -n '/^# spares left/,$p' "$work/used.txt" | grep -c '^[0-9]')" -eq 17 ] \
  && verdict ok "the list names the 3 spares in use with their nets and the 17 left" \
  || verdict bad "the list names the 3 spares in use with their nets and the 17 left"
grep -q "^spares: every logic cell within 25.8 um of a spare nand left (not judged)" "$work/used.log" \
  && verdict ok "the reach of the NAND left is given, not judged" || verdict bad "the reach of the NAND left is given, not judged"
expect dangling 1 "spare_0_nand is in use but drives no net" "a spare with an input moved and an open output fails"
expect open 1 "spare_1_xor has open inputs B" "a spare with an open input fails"
expect spent 1 "outside 0.75% to 1.5%" "five gates of one cluster in use leave 0.69% and fail"

python3 scripts/check_spares.py $lefs "$work/missing.def" > /dev/null
[ $? -eq 2 ] && verdict ok "a missing DEF fails" || verdict bad "a missing DEF fails"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
