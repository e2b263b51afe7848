.PHONY: equiv-top-eco

ECO_TOP := $(BUILD)/dsc_top_eco
ECO_SYNTH := $(ECO_TOP)/synth
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

# synthesis of the patched RTL with the top's script and settings
$(ECO_TOP)/synth.inputs: tools/synth_common.tcl tools/synth_dsc_top.tcl constraints/dsc_top.func.sdc eco/design.json \
  $(ECO_RTL) $(KIT)/approved.txt FORCE
	$(inputs_stamp)

# the script reads design.json and the constraints from the folder it runs in, so it runs in a folder of its
# own that holds the ECO's description, with each path taken from there, and a copy of the constraints
$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.inputs
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)/constraints
	sed 's|"$(BUILD)/|"../../|' eco/design.json > $(ECO_SYNTH)/design.json
	cp constraints/dsc_top.func.sdc $(ECO_SYNTH)/constraints/
	cd $(ECO_SYNTH) && $(GATESYN) $(CURDIR)/tools/synth_dsc_top.tcl $(CURDIR)/$(KIT) . > $(CURDIR)/$(ECO_TOP)/synth.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(ECO_TOP)/synth.log; exit 1; }
	mv $(ECO_SYNTH)/synth.v $@
	grep -E 'FLOW-04[0-6]' $(ECO_TOP)/synth.log || true
	python3 scripts/check_approved.py --approved $(KIT)/approved.txt $@

# equivalence of a netlist of the change with the patched RTL, in the job of the top; it reads the hints of
# the patched RTL's synthesis, and any other netlist than the default (release 1.1's, say) may be given
ECO_EQUIV := $(BUILD)/eco/equiv
ECO_EQUIV_NETLIST ?= $(ECO_TOP)/6_final.v

# the change rewires spare cells, so only those whose every pin still lies on their cluster's tie nets are left
# out; tie cells stay, because a rewired gate may take its constant from them
ECO_UNUSED_SPARES = python3 -c 'import re, sys; \
  found = re.findall(r"^\s*(\w+)\s+(spare_\w+)\s*\(([^;]*)\);", open(sys.argv[1]).read(), re.M); \
  print(" ".join(name for cell, name, pins in found if not cell.startswith("TIE") \
    and all(re.fullmatch(r"spare_\d+_(lo|hi)", net.strip()) for net in re.findall(r"\.\w+\(([^()]*)\)", pins))))'

equiv-top-eco: $(ECO_TOP)/synth.v
	@[ -s $(ECO_EQUIV_NETLIST) ] || { echo "equiv-top-eco: no $(ECO_EQUIV_NETLIST)"; exit 1; }
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/in
	cp $(call equiv_libraries,fakeram7_256x32) $(ECO_EQUIV)/in/
	cp -r $(ECO_SYNTH)/stages $(ECO_EQUIV)/in/stages
	unused=$$($(ECO_UNUSED_SPARES) $(ECO_EQUIV_NETLIST)) || exit 1; \
	  echo "equiv-top-eco: $$(echo $$unused | wc -w) unused spare cells left out"; \
	  python3 tools/equiv_netlist.py $(ECO_EQUIV_NETLIST) $(ECO_EQUIV)/in/net.v --remove-port scan_out \
	    $(foreach pattern,$(EQUIV_PHYSICAL_CELLS),--drop-cells '$(pattern)') \
	    $$(for name in $$unused; do printf -- '--drop-instances %s ' $$name; done) > $(ECO_EQUIV)/netlist.log || { cat $(ECO_EQUIV)/netlist.log; exit 1; }
	$(GATESYN) ref --top dsc_top $(addprefix --lib ,$(call equiv_libraries,fakeram7_256x32)) --blackbox dsc_lane \
	  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(ECO_EQUIV)/in/ref.findings -o $(ECO_EQUIV)/in/ref.v \
	  $$($(equiv_sources) eco/design.json) > $(ECO_EQUIV)/ref.log 2>&1 || { tail -20 $(ECO_EQUIV)/ref.log; exit 1; }
	sed -e "s|@LIBERTY@|$(call equiv_job_libraries,fakeram7_256x32)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv_dsc_top.yaml > $(ECO_EQUIV)/job.yaml
	cd $$(realpath $(ECO_EQUIV)) || exit 1; start=$$SECONDS; \
	  timeout $$(($(EQUIV_WALL_S) + 60)) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out || tail -n 5 eqcheck.out; \
	  echo "equiv-top-eco: exit $$status after $$((SECONDS - start)) s"; \
	  [ $$status -eq 0 ]

# gate-level runs of the top-level testbench, cells without delays
# registers start at 0, as in the idle-power runs, because from an unknown start the table reads of the
# registers test leave x on reg_rdata while reg_ack is high
ECO_SIMULATOR := timeout 600 poppy sim -nospecify --x-initial 0 --timescale 1ns/1ps --threads 4 --seed 1 --top dsc_tb
