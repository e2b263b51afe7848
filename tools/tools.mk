GATESYN := gatesyn

# synthesis of each level on the approved slow-corner libraries; the netlist must pass the approved-list check
# the lane is redone only for its own sources
LANE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dsc_lane.json"))["files"]))')
$(LANE)/synth.inputs: tools/synth_common.tcl tools/synth_dsc_lane.tcl constraints/dsc_lane.func.sdc \
  designs/dsc_lane.json $(LANE_RTL) $(KIT)/approved.txt FORCE
	$(inputs_stamp)
$(LANE)/synth.v: $(LANE)/synth.inputs
	rm -rf $(LANE)/stages
	$(GATESYN) tools/synth_dsc_lane.tcl $(KIT) $(LANE) > $(LANE)/synth.log 2>&1 || { tail -20 $(LANE)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(LANE)/synth.log || true
	python3 scripts/check_approved.py --approved $(KIT)/approved.txt $@

$(TOP)/synth.inputs: tools/synth_common.tcl tools/synth_dsc_top.tcl constraints/dsc_top.func.sdc \
  $(wildcard design.json) $(RTL) $(KIT)/approved.txt FORCE
	$(inputs_stamp)
$(TOP)/synth.v: $(TOP)/synth.inputs
	rm -rf $(TOP)/stages
	$(GATESYN) tools/synth_dsc_top.tcl $(KIT) $(TOP) > $(TOP)/synth.log 2>&1 || { tail -20 $(TOP)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(TOP)/synth.log || true
	python3 scripts/check_approved.py --approved $(KIT)/approved.txt $@
