#!/bin/bash
# the judge of flat timing on summaries made by hand, without the router
set -u
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
work=$(mktemp -d /tmp/flat_timing_cases.XXXXXX)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

verdict() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

# a folder with the summary after an edit, and a path report for each figure
make_case() {
  local folder=$work/$1/func/SS
  mkdir -p "$folder"
  sed "$2" tests/cases/flat_timing_summary.log > "$folder/flat.log"
  grep -E "^flat_timing: flat func SS (setup|hold)_[a-z_]+ -?[0-9]" "$folder/flat.log" | while read -r _ _ _ _ key slack _; do
    printf '%s\n%12s   slack (%s)\n' "Startpoint: case" "$slack" "$([ "${slack#-}" = "$slack" ] && echo MET || echo VIOLATED)" \
      > "$folder/flat_paths_$key.rpt"
  done
}

# $1 case, $2 pending file, $3 expected exit, $4 line that must be printed
expect() {
  local output status
  output=$($python scripts/check_flat_timing.py judge --dir "$work/$1" --pending "$2" --modes func --corners SS --steps flat)
  status=$?
  if [ $status -eq "$3" ] && echo "$output" | grep -qF -- "$4"; then
    verdict ok "$1: $4"
  else
    echo "$output" | sed 's/^/  /'
    verdict bad "$1 (exit $status)"
  fi
}

printf '' > "$work/none.pending"
printf 'dsc_top:flat_timing:setup/func/*   lane-to-top paths wait for the top tree\n' > "$work/setup.pending"

make_case good ''
expect good "$work/none.pending" 0 "flat timing PASS"

make_case negative_setup 's/setup_all 17.705/setup_all -4.250/; s/setup_inside 17.705/setup_inside -4.250/'
expect negative_setup "$work/none.pending" 1 "FAIL: dsc_top:flat_timing:setup/func/SS -4.250 ps"
expect negative_setup "$work/setup.pending" 0 "pending: dsc_top:flat_timing:setup/func/SS"

make_case negative_hold 's/hold_all 12.100/hold_all -0.300/; s/hold_top 12.100/hold_top -0.300/'
expect negative_hold "$work/setup.pending" 1 "FAIL: dsc_top:flat_timing:hold/func/SS -0.300 ps"

make_case unconstrained 's/unconstrained 0/unconstrained 3/'
expect unconstrained "$work/none.pending" 1 "FAIL: dsc_top:flat_timing:unconstrained/func/SS 3 endpoints"

make_case unannotated 's/unannotated 0/unannotated 12/'
expect unannotated "$work/none.pending" 1 "FAIL: dsc_top:flat_timing:parasitics/func/SS"

make_case line_missing '/ hold_inside /d'
expect line_missing "$work/none.pending" 1 "no line for hold_inside"

make_case line_garbled 's/setup_tns 0.000/setup_tns zero/'
expect line_garbled "$work/none.pending" 1 "unparsed or missing report"

make_case report_disagrees ''
sed -i 's/17.705/19.000/' "$work/report_disagrees/func/SS/flat_paths_setup_inside.rpt"
expect report_disagrees "$work/none.pending" 1 "the summary says 17.705"

make_case report_missing ''
rm "$work/report_missing/func/SS/flat_paths_hold_top.rpt"
expect report_missing "$work/none.pending" 1 "flat_paths_hold_top.rpt"

expect session_missing "$work/none.pending" 1 "unparsed or missing report"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
