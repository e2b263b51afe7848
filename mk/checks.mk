.PHONY: unit-counts checks check-slvt check-approved-all check-idle-power check-ir-split ir-estimate-lane ir-estimate-top check-cases \
  check-spares

CHECKS := $(BUILD)/checks
CHECK_LEFS := $(wildcard $(KIT)/lef/*.lef) $(LANE)/views/dsc_lane.lef

# every netlist and layout of both levels; a file that is missing fails the check
LANE_DESIGNS ?= $(LANE)/synth.v $(LANE)/3_place.v $(LANE)/3_place.def $(LANE)/6_final.v $(LANE)/6_final.def
TOP_DESIGNS ?= $(TOP)/synth.v $(TOP)/3_place.v $(TOP)/3_place.def $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.def
LAYOUT_GDS ?= $(LANE)/6_final.gds $(TOP_FINAL)/6_final.gds

checks: check-slvt check-approved-all check-idle-power check-ir-split check-spares

check-slvt:
	python3 scripts/check_slvt.py --limit 35 $(addprefix --lef ,$(CHECK_LEFS)) $(LANE_DESIGNS) $(TOP_DESIGNS)

# spare clusters of each level: share of the logic cells, one mix, and reach from every logic cell
SPARE_CHECK = python3 scripts/check_spares.py $(addprefix --lef ,$(wildcard $(KIT)/lef/*.lef))
check-spares:
	$(SPARE_CHECK) $(LANE)/6_final.def
	$(SPARE_CHECK) --lef $(LANE)/views/dsc_lane.lef $(TOP_FINAL)/6_final.def

check-approved-all:
	PYTHON_EXE=$(PYTHON_EXE) python3 scripts/check_approved.py --approved $(KIT)/approved.txt \
	  $(LANE_DESIGNS) $(TOP_DESIGNS) $(LAYOUT_GDS)

# static drop of both levels from their sign-off reports, added on each rail
LEVEL_REPORTS ?= $(BUILD)/signoff/dsc_lane/report.json $(TOP_SIGNOFF)/report.json
check-ir-split:
	python3 scripts/check_ir_split.py --limit 3 $(LEVEL_REPORTS)

# idle against full-load power of the standard cells: the workload runs with one level as its layout
# netlist and the rest as RTL, and each window's activity is counted from its start to its end
include tools/power.mk
POWER := $(CHECKS)/power
WORKLOAD_LOG ?= $(BUILD)/bench/logs/workload.log
LANE_POWER_DB ?= $(LANE)/6_final.odb
LANE_POWER_SPEF ?= $(LANE)/6_final.spef
LANE_POWER_NETLIST ?= $(LANE)/6_final.v
TOP_POWER_DB ?= $(TOP_FINAL)/6_final.odb
TOP_POWER_SPEF ?= $(TOP_FINAL)/6_final.spef
TOP_POWER_NETLIST ?= $(TOP_FINAL)/6_final.v
POWER_SCOPE_lane := power_window_tb.bench.dut.u_lane0
POWER_SCOPE_top := power_window_tb.bench.dut
POWER_NETLIST_lane = $(LANE_POWER_NETLIST)
POWER_NETLIST_top = $(TOP_POWER_NETLIST)
POWER_RTL_lane := $(filter-out rtl/dsc_lane.sv,$(RTL))
POWER_RTL_top := $(filter-out rtl/dsc_top.sv,$(RTL))
POWER_BENCH := tb/dsc_tb_pkg.sv tb/dsc_tb.sv scripts/power_window_tb.sv
.PRECIOUS: $(POWER)/%/netlist.v

$(POWER)/cells.v: scripts/cell_models.py $(KIT)/approved.txt
	mkdir -p $(POWER)
	python3 scripts/cell_models.py --approved $(KIT)/approved.txt \
	  $(addprefix --lib ,$(wildcard $(KIT)/lib/asap7sc7p5t_*_TT_*.lib)) \
	  $(addprefix --lef ,$(wildcard $(KIT)/lef/asap7sc7p5t_*.lef)) --out $@
$(POWER)/lane/netlist.v: $(LANE_POWER_NETLIST) scripts/power_windows.py
	mkdir -p $(dir $@)
	python3 scripts/power_windows.py netlist $< $@
$(POWER)/top/netlist.v: $(TOP_POWER_NETLIST) scripts/power_windows.py
	mkdir -p $(dir $@)
	python3 scripts/power_windows.py netlist $< $@

# three runs side by side: the whole workload, and one for each window
$(POWER)/%/windows.txt: $(POWER)/cells.v $(POWER)/%/netlist.v $(RTL) $(SIM_MODELS) $(POWER_BENCH) $(WORKLOAD_LOG) \
  scripts/power_windows.py
	printf '%s\n' $(POWER)/cells.v $(SIM_MODELS) $(POWER)/$*/netlist.v $(POWER_RTL_$*) $(POWER_BENCH) > $(POWER)/$*/files.f
	python3 scripts/power_windows.py run --simulator "$(POWER_SIMULATOR) -f $(POWER)/$*/files.f" \
	  --activity "$(POWER_ACTIVITY)" --figures $(WORKLOAD_LOG) --threads 3 --out $(POWER)/$* \
	  --scope $*=$(POWER_SCOPE_$*) --netlist $(POWER_NETLIST_$*)

# the workload run of the top-level testbench gives the windows' ends
$(BUILD)/bench/logs/workload.log: $(BUILD)/bench/obj/Vdsc_tb
	mkdir -p $(dir $@)
	timeout 600 $< +test=workload +seed=1 +period_ns=0.714 > $@.new 2>&1
	grep -q "^BENCH PASS" $@.new
	mv $@.new $@

POWER_ENV = KIT_DIR=$(KIT) FLOW_DIR=flow
$(POWER)/lane/lane_idle_power.json: $(POWER)/lane/windows.txt scripts/window_power.tcl
	$(POWER_ENV) POWER_SAIF_DIR=$(POWER)/lane POWER_DB=$(LANE_POWER_DB) POWER_SPEF=$(LANE_POWER_SPEF) \
	  POWER_SDC=constraints/dsc_lane.func.sdc POWER_SCOPE=u_lane0 POWER_LEVEL=lane \
	  $(PNR) -log $(POWER)/lane/power.log scripts/window_power.tcl
$(POWER)/top/top_idle_power.json: $(POWER)/top/windows.txt scripts/window_power.tcl
	$(POWER_ENV) POWER_SAIF_DIR=$(POWER)/top POWER_DB=$(TOP_POWER_DB) POWER_SPEF=$(TOP_POWER_SPEF) \
	  POWER_SDC=constraints/dsc_top.func.sdc BLOCK_LEFS=$(LANE)/views/dsc_lane.lef \
	  BLOCK_LIBS=$(LANE)/views/dsc_lane_CORNER.lib POWER_SCOPE=dut POWER_LEVEL=top \
	  $(PNR) -log $(POWER)/top/power.log scripts/window_power.tcl

check-idle-power: $(POWER)/lane/lane_idle_power.json $(POWER)/top/top_idle_power.json
	python3 scripts/check_idle_power.py --limit 15 lane=$(POWER)/lane/lane top=$(POWER)/top/top

# estimates of each level's drop at full load beside sign-off's figures, with the SRAMs at 2.5 mW
# and, at the top, each lane at the power of its own sign-off run
IR := $(CHECKS)/ir
LANE_REPORT ?= $(BUILD)/signoff/dsc_lane/report.json
ir-estimate-lane: $(POWER)/lane/windows.txt scripts/level_ir.tcl
	mkdir -p $(IR)/lane
	KIT_DIR=$(KIT) FLOW_DIR=flow POWER_DB=$(LANE_POWER_DB) POWER_SPEF=$(LANE_POWER_SPEF) \
	  POWER_SDC=constraints/dsc_lane.func.sdc POWER_SCOPE=u_lane0 POWER_SAIF=$(POWER)/lane/lane_full.saif IR_DIR=$(IR)/lane \
	  $(PNR) -log $(IR)/lane/level_ir.log scripts/level_ir.tcl
	python3 scripts/ir_estimate.py --supply 0.7 --power $(IR)/lane/VDD.voltage.csv --ground $(IR)/lane/VSS.voltage.csv
ir-estimate-top: $(POWER)/top/windows.txt scripts/level_ir.tcl
	mkdir -p $(IR)/top
	lane_watts=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"] / 1000.0)' \
	  $(LANE_REPORT)) || exit 1; \
	KIT_DIR=$(KIT) FLOW_DIR=flow POWER_DB=$(TOP_POWER_DB) POWER_SPEF=$(TOP_POWER_SPEF) \
	  POWER_SDC=constraints/dsc_top.func.sdc BLOCK_LEFS=$(LANE)/views/dsc_lane.lef BLOCK_LIBS=$(LANE)/views/dsc_lane_CORNER.lib \
	  POWER_SCOPE=dut POWER_SAIF=$(POWER)/top/top_full.saif BLOCK_POWER="dsc_lane $$lane_watts" IR_DIR=$(IR)/top \
	  $(PNR) -log $(IR)/top/level_ir.log scripts/level_ir.tcl
	python3 scripts/ir_estimate.py --supply 0.7 --limit 2.0 --power $(IR)/top/VDD.voltage.csv --ground $(IR)/top/VSS.voltage.csv

check-cases:
	bash tests/cases/approved_check.sh
	bash tests/cases/slvt_check.sh
	sh tests/cases/spares_check.sh
	sh tests/cases/lane_pins_check.sh
	bash tests/cases/ir_split_check.sh
	bash tests/cases/idle_power_check.sh
	bash tests/cases/power_windows_check.sh
	bash tests/cases/ir_estimate_check.sh
	bash tests/cases/unit_counts_check.sh
	bash tests/cases/scan_trace_check.sh
	CAPTURE_SIMULATOR='$(CAPTURE_SIMULATOR)' bash tests/cases/capture_check.sh
	bash tests/cases/timing_compare_check.sh
	PYTHON_EXE=$(PYTHON_EXE) sh tests/cases/handoff_check.sh

# cells of each level's synthesized netlist by unit, registers and logic apart
unit-counts: $(LANE)/synth.v $(TOP)/synth.v $(LANE)/views/dsc_lane.lef
	python3 scripts/unit_counts.py $(addprefix --lef ,$(wildcard $(KIT)/lef/*.lef)) $(LANE)/synth.v | tee $(LANE)/unit_counts.txt
	python3 scripts/unit_counts.py $(addprefix --lef ,$(CHECK_LEFS)) $(TOP)/synth.v | tee $(TOP)/unit_counts.txt
