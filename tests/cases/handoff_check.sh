#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
passed=0
failed=0
cases=tests/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python=${PYTHON_EXE:-python3}

# expect NAME STATUS COMMAND...
expect() {
  name=$1
  want=$2
  shift 2
  "$@" > "$work/out.log" 2>&1
  status=$?
  if [ $status -eq "$want" ]; then
    passed=$((passed + 1))
    echo "pass: $name"
  else
    failed=$((failed + 1))
    echo "FAIL: $name (exit $status, expected $want)"
    tail -5 "$work/out.log"
  fi
}

# layout views
"$python" $cases/handoff_gds.py "$work/good.gds" full
"$python" $cases/handoff_gds.py "$work/empty.gds" empty
printf 'not a layout\n' > "$work/text.gds"
layout() {
  "$python" scripts/handoff_layout.py --design blk --supply-layer M6 --obstructed M1 M6 --liberty $cases/handoff_block.lib "$@"
}
expect "abstract, GDS, netlist and Liberty that agree pass" 0 \
  layout --lef $cases/handoff_block.lef --gds "$work/good.gds" --netlist $cases/handoff_block.v --block dsc_lane=1
expect "an abstract without a VSS pin fails" 1 \
  layout --lef $cases/handoff_block_no_vss.lef --gds "$work/good.gds" --netlist $cases/handoff_block.v
expect "an abstract that blocks no M2 fails where M2 must be blocked" 1 \
  layout --lef $cases/handoff_block.lef --gds "$work/good.gds" --netlist $cases/handoff_block.v --obstructed M2
expect "a netlist port that the abstract and Liberty lack fails" 1 \
  layout --lef $cases/handoff_block.lef --gds "$work/good.gds" --netlist $cases/handoff_block_extra_port.v
expect "a block merged without its layout fails" 1 \
  layout --lef $cases/handoff_block.lef --gds "$work/empty.gds" --netlist $cases/handoff_block.v --block dsc_lane=1
expect "a block placed once where two are due fails" 1 \
  layout --lef $cases/handoff_block.lef --gds "$work/good.gds" --netlist $cases/handoff_block.v --block dsc_lane=2
expect "a GDS that cannot be read fails" 2 \
  layout --lef $cases/handoff_block.lef --gds "$work/text.gds" --netlist $cases/handoff_block.v
expect "a missing abstract fails" 2 \
  layout --lef $cases/handoff_absent.lef --gds "$work/good.gds" --netlist $cases/handoff_block.v

# boundary constraints
expect "constraints with budgets from the mean arrival are rewritten" 0 \
  tclsh scripts/boundary_sdc.tcl $cases/handoff_block.sdc $cases/handoff_latency.txt "$work/good.sdc"
expect "the input budget moves by the latency" 0 \
  grep -q -x 'set_input_delay -clock clk -max 597.5 \[get_ports {data_in\*}\]' "$work/good.sdc"
expect "the output budget moves against the latency" 0 \
  grep -q -x 'set_output_delay -clock clk -max -27.5 \[get_ports {data_out}\]' "$work/good.sdc"
expect "a command that the rewrite does not know fails" 2 \
  tclsh scripts/boundary_sdc.tcl $cases/handoff_unknown_command.sdc $cases/handoff_latency.txt "$work/bad.sdc"
expect "a latency line without a figure fails" 2 \
  tclsh scripts/boundary_sdc.tcl $cases/handoff_block.sdc $cases/handoff_latency_bad.txt "$work/bad.sdc"
expect "constraints with no budget from the mean arrival fail" 2 \
  tclsh scripts/boundary_sdc.tcl $cases/handoff_no_budget.sdc $cases/handoff_latency.txt "$work/bad.sdc"

# timing sessions
expect "a whole session passes" 0 python3 scripts/check_handoff.py readback $cases/handoff_session_good.log
expect "a session without its closing line fails" 2 python3 scripts/check_handoff.py readback $cases/handoff_session_stopped.log
expect "a cell that the libraries lack fails" 1 python3 scripts/check_handoff.py readback $cases/handoff_session_unknown_cell.log
expect "nets without parasitics fail" 1 python3 scripts/check_handoff.py readback $cases/handoff_session_unannotated.log
# models against flat timing
compare() {
  python3 scripts/check_handoff.py compare --flat $cases/handoff_compare_flat.log --model "$@"
}
expect "a model within the limits of flat timing passes" 0 compare $cases/handoff_compare_model.log
expect "a model 4 ps optimistic on one input fails" 1 compare $cases/handoff_compare_optimistic.log
expect "a model 31 ps pessimistic on one output fails" 1 compare $cases/handoff_compare_pessimistic.log
expect "a model that times fewer ports than flat timing fails" 2 compare $cases/handoff_compare_missing.log
expect "a pending row excuses the optimistic input" 0 \
  compare $cases/handoff_compare_optimistic.log --design dsc_lane --pending $cases/handoff_pending.txt
expect "a pending row of another design excuses nothing" 1 \
  compare $cases/handoff_compare_optimistic.log --design dsc_lane --pending $cases/handoff_pending_other.txt
expect "a tighter optimism limit fails a model within the default" 1 \
  compare $cases/handoff_compare_model.log --optimistic 0.2

if command -v sta > /dev/null; then
  STEP=model DESIGN=blk MODE=func CORNER=SS KIT_DIR=build/kit MODEL=$cases/handoff_absent.lib WORK_DIR="$work" \
    SDC=$cases/handoff_no_budget.sdc sta -no_init -exit scripts/handoff_timing.tcl > "$work/absent.log" 2>&1
  expect "a timing model that is missing fails" 2 python3 scripts/check_handoff.py readback "$work/absent.log"
else
  failed=$((failed + 1))
  echo "FAIL: the timer sta is not installed"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
