#!/bin/sh
# a lane model whose in_last setup arcs are 20 ps shorter must fail the comparison with flat timing,
# and name in_last; needs the lane's hand-off views and the netlist session of the comparison
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python=${PYTHON_EXE:-python3}
flat=$HANDOFF_DIR/flat/netlist_func_SS.log

for file in "$HANDOFF_DIR/dsc_lane_SS.lib" "$HANDOFF_DIR/dsc_lane_func_SS.sdc" "$flat"; do
  [ -r "$file" ] || { echo "FAIL: missing input $file"; exit 1; }
done
"$python" tests/cases/handoff_edit_arc.py "$HANDOFF_DIR/dsc_lane_SS.lib" in_last setup_rising -20 > "$work/edited.lib" \
  || { echo "FAIL: the arc could not be edited"; exit 1; }
STEP=model DESIGN=dsc_lane MODE=func CORNER=SS KIT_DIR=$KIT MODEL="$work/edited.lib" WORK_DIR="$work" \
  SDC="$HANDOFF_DIR/dsc_lane_func_SS.sdc" $PNR -log "$work/model.log" scripts/handoff_timing.tcl > /dev/null \
  || { echo "FAIL: the session on the edited model stopped"; tail -5 "$work/model.log"; exit 1; }
"$python" scripts/check_handoff.py compare --model "$work/model.log" --flat "$flat" > "$work/compare.txt"
status=$?
grep -E "^(setup|FAIL).* in_last " "$work/compare.txt"
if [ $status -eq 1 ] && grep -q "^FAIL: setup input in_last optimistic" "$work/compare.txt"; then
  echo "pass: a model with an in_last setup arc 20 ps short fails the comparison"
  exit 0
fi
echo "FAIL: the edited model passed the comparison (exit $status)"
exit 1
