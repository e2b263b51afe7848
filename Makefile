SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all kit synth lane-place top-place views bench model check-model \
  check-approved check-floorplan early-lane early-top equiv clean FORCE

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

BUILD := build
KIT := $(BUILD)/kit
LANE := $(BUILD)/dsc_lane
TOP := $(BUILD)/dsc_top
THREADS ?= 8
SIMULATOR_BUILD := verilator --binary --timing -Wno-fatal -j 4 -O2

RTL := $(sort $(wildcard rtl/*.sv))
SIM_MODELS := $(sort $(wildcard sim/*.sv))

include tools/tools.mk
include tools/pnr.mk
include tools/scan.mk
include tools/equiv.mk

all: lane-place top-place

# a stage is redone when the content of its inputs changes, not their dates
define inputs_stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | md5sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# approved cell library
kit: $(KIT)/approved.txt
$(KIT)/approved.txt: scripts/cut_library.py
	python3 scripts/cut_library.py --out $(KIT)

# synthesis (rules in tools/tools.mk)
synth: $(LANE)/synth.v $(TOP)/synth.v

# lane placement
LANE_ENV = KIT_DIR=$(KIT) FLOW_DIR=flow RESULTS_DIR=$(LANE) SDC_FILE=constraints/dsc_lane.func.sdc

$(LANE)/floorplan.inputs: $(LANE)/synth.v flow/read_kit.tcl flow/set_rc.tcl flow/dsc_lane/floorplan.tcl \
  flow/dsc_lane/power_grid.tcl constraints/dsc_lane.func.sdc $(KIT)/approved.txt FORCE
	$(inputs_stamp)
$(LANE)/2_floorplan.odb: $(LANE)/floorplan.inputs
	$(LANE_ENV) NETLIST=$(LANE)/synth.v $(PNR) -log $(LANE)/2_floorplan.log flow/dsc_lane/floorplan.tcl

$(LANE)/place.inputs: $(LANE)/2_floorplan.odb flow/scan_swap.tcl flow/dsc_lane/place.tcl FORCE
	$(inputs_stamp)
$(LANE)/3_place.odb: $(LANE)/place.inputs
	$(LANE_ENV) $(PNR) -log $(LANE)/3_place.log flow/dsc_lane/place.tcl

lane-place: $(LANE)/3_place.odb $(LANE)/3_place.png

# lane views for the top, one corner a session
views: $(LANE)/views/dsc_lane.lef
$(LANE)/views/dsc_lane.lef: $(LANE)/3_place.odb flow/dsc_lane/views.tcl constraints/dsc_lane.views.sdc
	mkdir -p $(LANE)/views
	for corner in SS TT FF; do \
	  $(LANE_ENV) SDC_FILE=constraints/dsc_lane.views.sdc VIEW_SOURCE=$(LANE)/3_place.odb VIEWS_DIR=$(LANE)/views \
	    CORNER=$$corner $(PNR) -log $(LANE)/views/$$corner.log flow/dsc_lane/views.tcl || exit 1; \
	done

# top placement
TOP_ENV = KIT_DIR=$(KIT) FLOW_DIR=flow RESULTS_DIR=$(TOP) SDC_FILE=constraints/dsc_top.func.sdc \
  BLOCK_LEFS=$(LANE)/views/dsc_lane.lef BLOCK_LIBS=$(LANE)/views/dsc_lane_CORNER.lib

$(TOP)/floorplan.inputs: $(TOP)/synth.v flow/read_kit.tcl flow/set_rc.tcl flow/dsc_top/floorplan.tcl \
  flow/dsc_top/power_grid.tcl constraints/dsc_top.func.sdc $(LANE)/views/dsc_lane.lef FORCE
	$(inputs_stamp)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.inputs
	$(TOP_ENV) NETLIST=$(TOP)/synth.v $(PNR) -log $(TOP)/2_floorplan.log flow/dsc_top/floorplan.tcl

$(TOP)/place.inputs: $(TOP)/2_floorplan.odb flow/scan_swap.tcl flow/dsc_top/place.tcl FORCE
	$(inputs_stamp)
$(TOP)/3_place.odb: $(TOP)/place.inputs
	$(TOP_ENV) $(PNR) -log $(TOP)/3_place.log flow/dsc_top/place.tcl

top-place: $(TOP)/3_place.odb $(TOP)/3_place.png

# layout pictures
$(LANE)/3_place.png: $(LANE)/3_place.odb scripts/layout_picture.tcl
	KIT_DIR=$(KIT) DEF_FILE=$(LANE)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(LANE)/picture.log 2>&1
$(TOP)/3_place.png: $(TOP)/3_place.odb scripts/layout_picture.tcl
	KIT_DIR=$(KIT) BLOCK_LEFS=$(LANE)/views/dsc_lane.lef DEF_FILE=$(TOP)/3_place.def IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl > $(TOP)/picture.log 2>&1

# checks of the project's own
check-approved: $(LANE)/synth.v $(TOP)/synth.v
	python3 scripts/check_approved.py --approved $(KIT)/approved.txt $(LANE)/synth.v $(TOP)/synth.v

check-floorplan: $(LANE)/3_place.odb $(TOP)/3_place.odb
	python3 scripts/check_floorplan.py --lane $(LANE)/3_place.def --lane-floorplan $(LANE)/2_floorplan.def \
	  --top $(TOP)/3_place.def --lef $(LANE)/views/dsc_lane.lef $(addprefix --lef ,$(wildcard $(KIT)/lef/*.lef))

model:
	python3 tests/model_selftest.py
	python3 model/dsc_model.py widths

# top-level testbench, built and run outside sign-off
BENCH_RUNS := workload zoom zoom_in pyramid back_to_back range_w5 registers stalls malformed resets background limits
$(BUILD)/bench/obj/Vdsc_tb: $(RTL) $(SIM_MODELS) tb/dsc_tb_pkg.sv tb/dsc_tb.sv
	$(SIMULATOR_BUILD) --top-module dsc_tb -Mdir $(BUILD)/bench/obj $(RTL) $(SIM_MODELS) tb/dsc_tb_pkg.sv tb/dsc_tb.sv \
	  > $(BUILD)/bench/build.log 2>&1 || { tail -30 $(BUILD)/bench/build.log; exit 1; }
bench: $(BUILD)/bench/obj/Vdsc_tb
	mkdir -p $(BUILD)/bench/logs
	status=0; for run in $(BENCH_RUNS); do \
	  timeout 600 $< +test=$$run +seed=1 +period_ns=0.714 > $(BUILD)/bench/logs/$$run.log 2>&1; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $(BUILD)/bench/logs/$$run.log | tail -n 1); echo "$$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

check-model:
	python3 tests/check_model.py $(BUILD)/bench/logs/*.log

early-lane: $(LANE)/3_place.odb
	signoff run signoff/dsc_lane.toml --early $(LANE)/3_place.def --out $(BUILD)/signoff/early_lane
early-top: $(TOP)/3_place.odb
	signoff run signoff/dsc_top.toml --early $(TOP)/3_place.def --out $(BUILD)/signoff/early_top

clean:
	rm -rf $(BUILD)/dsc_lane $(BUILD)/dsc_top $(BUILD)/bench $(BUILD)/signoff

FORCE:
