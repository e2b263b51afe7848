SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all kit synth lane-place lane-route lane-final lane-signoff top-place top-route top-final top-signoff signoff views bench model check-model \
  check-approved check-floorplan early-lane early-top equiv compare-timing-lane compare-timing-top \
  compare-timing-top-reference clean FORCE

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

BUILD := build
KIT := $(BUILD)/kit
LANE := $(BUILD)/dsc_lane
TOP := $(BUILD)/dsc_top

# the top's final layout, which sign-off, the project's checks and the hand-off read
TOP_FINAL := $(TOP)
TOP_SIGNOFF := $(BUILD)/signoff/$(notdir $(TOP_FINAL))
TOP_FINAL_STAGE := top-final

THREADS ?= 8
PYTHON_EXE ?= python3
SIMULATOR_BUILD := verilator --binary --timing -Wno-fatal -j 4 -O2

RTL := $(sort $(wildcard rtl/*.sv))
SIM_MODELS := $(sort $(wildcard sim/*.sv))

include tools/tools.mk
include tools/pnr.mk
include tools/scan.mk
include tools/equiv.mk
include $(sort $(wildcard mk/*.mk))

all: top-final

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

# routed parasitics come from OpenROAD's extraction on the DEF, with the platform's rules and via values,
# because the router's own extraction reads about 8% more wire capacitance than sign-off's
EXTRACT = openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract.tcl

# lane placement
LANE_ENV = KIT_DIR=$(KIT) FLOW_DIR=flow RESULTS_DIR=$(LANE) SDC_FILE=constraints/dsc_lane.func.sdc

$(LANE)/floorplan.inputs: $(LANE)/synth.v flow/read_kit.tcl flow/set_rc.tcl flow/dsc_lane/floorplan.tcl \
  flow/dsc_lane/power_grid.tcl flow/dsc_lane/supply_pins.tcl constraints/dsc_lane.func.sdc $(KIT)/approved.txt FORCE
	$(inputs_stamp)
$(LANE)/2_floorplan.odb: $(LANE)/floorplan.inputs
	$(LANE_ENV) NETLIST=$(LANE)/synth.v $(PNR) -log $(LANE)/2_floorplan.log flow/dsc_lane/floorplan.tcl

# the placement holds about a quarter fewer cells than the final layout, to which repair and the tree
# add buffers, so the share of spares is held to its limits on the final layout (make check-spares)
SPARE_PLACED_SHARE := --share 0.75 2.0
$(LANE)/place.inputs: $(LANE)/2_floorplan.odb flow/scan_swap.tcl flow/spares.tcl flow/dsc_lane/place.tcl FORCE
	$(inputs_stamp)
$(LANE)/3_place.odb: $(LANE)/place.inputs
	$(LANE_ENV) $(PNR) -log $(LANE)/3_place.log flow/dsc_lane/place.tcl
	$(SPARE_CHECK) $(SPARE_PLACED_SHARE) $(LANE)/3_place.def

lane-place: $(LANE)/3_place.odb $(LANE)/3_place.png

# lane clock tree, hold at the fast corner, routing and finishing
# a scan stitching stage of its own would go here, with LANE_PLACED set to the database it writes
LANE_PLACED := $(LANE)/3_place.odb

$(LANE)/cts.inputs: $(LANE_PLACED) flow/dsc_lane/cts.tcl flow/hold.tcl FORCE
	$(inputs_stamp)
$(LANE)/4_2_hold.odb: $(LANE)/cts.inputs
	$(LANE_ENV) PLACED_DB=$(LANE_PLACED) $(PNR) -log $(LANE)/4_1_cts.log flow/dsc_lane/cts.tcl
	$(LANE_ENV) CORNER=FF $(PNR) -log $(LANE)/4_2_hold.log flow/hold.tcl

$(LANE)/route.inputs: $(LANE)/4_2_hold.odb flow/dsc_lane/route.tcl flow/extract.tcl FORCE
	$(inputs_stamp)
$(LANE)/5_2_route.odb: $(LANE)/route.inputs
	$(LANE_ENV) $(PNR) -log $(LANE)/5_route.log flow/dsc_lane/route.tcl
	$(LANE_ENV) DEF_FILE=$(LANE)/5_2_route.def SPEF_FILE=$(LANE)/5_2_route.spef $(EXTRACT) > $(LANE)/5_2_extract.log 2>&1 \
	  || { tail -20 $(LANE)/5_2_extract.log; exit 1; }

# hold again at the fast corner on the routed wires, then an incremental route
$(LANE)/eco.inputs: $(LANE)/5_2_route.odb flow/dsc_lane/eco.tcl FORCE
	$(inputs_stamp)
$(LANE)/5_3_eco.odb: $(LANE)/eco.inputs
	$(LANE_ENV) CORNER=FF $(PNR) -log $(LANE)/5_3_eco.log flow/dsc_lane/eco.tcl
	$(LANE_ENV) DEF_FILE=$(LANE)/5_3_eco.def SPEF_FILE=$(LANE)/5_3_eco.spef $(EXTRACT) > $(LANE)/5_3_extract.log 2>&1 \
	  || { tail -20 $(LANE)/5_3_extract.log; exit 1; }

# hold trim: the slow corner lists the endpoints under LANE_SETUP_TARGET ps of setup slack with the
# hold buffers on their paths, and the fast corner takes out those that its hold slack can spare
# while keeping LANE_HOLD_KEEP ps (flow/trim.tcl); the changed nets are routed again
LANE_SETUP_TARGET := 25
LANE_HOLD_KEEP := 15
LANE_TRIM_ENV = $(LANE_ENV) ROUTED_DB=$(LANE)/5_3_eco.odb ROUTED_SPEF=$(LANE)/5_3_eco.spef \
  SETUP_TARGET=$(LANE_SETUP_TARGET) HOLD_KEEP=$(LANE_HOLD_KEEP) SETUP_LIST=$(LANE)/5_4_setup_list.txt
$(LANE)/trim.inputs: $(LANE)/5_3_eco.odb flow/setup_list.tcl flow/trim.tcl flow/trim_hold.tcl FORCE
	$(inputs_stamp)
$(LANE)/5_4_trim.odb: $(LANE)/trim.inputs
	$(LANE_TRIM_ENV) CORNER=SS $(PNR) -log $(LANE)/5_4_setup_list.log flow/setup_list.tcl
	$(LANE_TRIM_ENV) CORNER=FF SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 $(PNR) -log $(LANE)/5_4_trim.log flow/trim.tcl

lane-route: $(LANE)/5_4_trim.odb

$(LANE)/final.inputs: $(LANE)/5_4_trim.odb flow/finish.tcl flow/extract.tcl flow/final_timing.tcl \
  constraints/dsc_lane.func.sdc constraints/dsc_lane.shift.sdc FORCE
	$(inputs_stamp)
$(LANE)/6_final.odb: $(LANE)/final.inputs
	$(LANE_ENV) ROUTED_DB=$(LANE)/5_4_trim.odb $(PNR) -log $(LANE)/6_final.log flow/finish.tcl
	$(LANE_ENV) DEF_FILE=$(LANE)/6_final.def SPEF_FILE=$(LANE)/6_final.spef $(EXTRACT) > $(LANE)/6_final_extract.log 2>&1 \
	  || { tail -20 $(LANE)/6_final_extract.log; exit 1; }
	for mode in func shift; do for corner in SS TT FF; do \
	  log=$(LANE)/6_final_$${mode}_$$corner.log; \
	  $(LANE_ENV) MODE=$$mode SDC_FILE=constraints/dsc_lane.$$mode.sdc CORNER=$$corner $(PNR) -log $$log \
	    flow/final_timing.tcl || exit 1; \
	  ! grep -E 'WARNING STA.*(not found|matches no|no match)' $$log || exit 1; \
	done; done

LANE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT)/lef/fakeram7_128x64.lef
CELL_GDS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
$(LANE)/6_final.gds: $(LANE)/6_final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(LANE)/6_final.def $(addprefix --lef ,$(LANE_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --allow-empty 'fakeram7_.*' --out $@ > $(LANE)/6_final_gds.log 2>&1 || { tail -20 $(LANE)/6_final_gds.log; exit 1; }
	tail -2 $(LANE)/6_final_gds.log

lane-final: $(LANE)/6_final.gds $(LANE)/6_final.png

lane-signoff: lane-final
	signoff run signoff/dsc_lane.toml --out $(BUILD)/signoff/dsc_lane

# lane views for the top, one corner a session: from the routed lane with its parasitics, or, with
# LANE_VIEW_DB set to the placed database and LANE_VIEW_SPEF empty, from the placement's estimate
LANE_VIEW_DB ?= $(LANE)/6_final.odb
LANE_VIEW_SPEF ?= $(LANE)/6_final.spef
LANE_VIEW_LIBS := $(foreach corner,SS TT FF,$(LANE)/views/dsc_lane_$(corner).lib)
views: $(LANE)/views/dsc_lane.lef
$(LANE)/views/dsc_lane.lef $(LANE_VIEW_LIBS) &: $(LANE_VIEW_DB) flow/dsc_lane/views.tcl flow/timing_model.tcl \
  constraints/dsc_lane.views.sdc
	mkdir -p $(LANE)/views
	for corner in SS TT FF; do \
	  $(LANE_ENV) SDC_FILE=constraints/dsc_lane.views.sdc VIEW_SOURCE=$(LANE_VIEW_DB) \
	    VIEW_PARASITICS=$(LANE_VIEW_SPEF) VIEWS_DIR=$(LANE)/views \
	    CORNER=$$corner $(PNR) -log $(LANE)/views/$$corner.log flow/dsc_lane/views.tcl || exit 1; \
	done

# top placement
# every stage of the top times the lanes by their views, so their content is an input of each
TOP_ENV = KIT_DIR=$(KIT) FLOW_DIR=flow RESULTS_DIR=$(TOP) SDC_FILE=constraints/dsc_top.func.sdc \
  BLOCK_LEFS=$(LANE)/views/dsc_lane.lef BLOCK_LIBS=$(LANE)/views/dsc_lane_CORNER.lib

$(TOP)/floorplan.inputs: $(TOP)/synth.v flow/read_kit.tcl flow/set_rc.tcl flow/dsc_top/floorplan.tcl \
  flow/dsc_top/power_grid.tcl constraints/dsc_top.func.sdc $(LANE)/views/dsc_lane.lef $(LANE_VIEW_LIBS) FORCE
	$(inputs_stamp)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.inputs
	$(TOP_ENV) NETLIST=$(TOP)/synth.v $(PNR) -log $(TOP)/2_floorplan.log flow/dsc_top/floorplan.tcl

$(TOP)/place.inputs: $(TOP)/2_floorplan.odb flow/scan_swap.tcl flow/spares.tcl flow/dsc_top/place.tcl $(LANE_VIEW_LIBS) FORCE
	$(inputs_stamp)
$(TOP)/3_place.odb: $(TOP)/place.inputs
	$(TOP_ENV) $(PNR) -log $(TOP)/3_place.log flow/dsc_top/place.tcl
	$(SPARE_CHECK) $(SPARE_PLACED_SHARE) --lef $(LANE)/views/dsc_lane.lef $(TOP)/3_place.def

top-place: $(TOP)/3_place.odb $(TOP)/3_place.png

# top clock tree, hold at the fast corner, routing and finishing
$(TOP)/cts.inputs: $(TOP)/3_place.odb flow/dsc_top/cts.tcl flow/hold.tcl $(LANE_VIEW_LIBS) FORCE
	$(inputs_stamp)
$(TOP)/4_2_hold.odb: $(TOP)/cts.inputs
	$(TOP_ENV) $(PNR) -log $(TOP)/4_1_cts.log flow/dsc_top/cts.tcl
	$(TOP_ENV) CORNER=FF $(PNR) -log $(TOP)/4_2_hold.log flow/hold.tcl

$(TOP)/route.inputs: $(TOP)/4_2_hold.odb flow/dsc_top/route.tcl flow/extract.tcl $(LANE_VIEW_LIBS) FORCE
	$(inputs_stamp)
$(TOP)/5_2_route.odb: $(TOP)/route.inputs
	$(TOP_ENV) $(PNR) -log $(TOP)/5_route.log flow/dsc_top/route.tcl
	$(TOP_ENV) DEF_FILE=$(TOP)/5_2_route.def SPEF_FILE=$(TOP)/5_2_route.spef $(EXTRACT) > $(TOP)/5_2_extract.log 2>&1 \
	  || { tail -20 $(TOP)/5_2_extract.log; exit 1; }

$(TOP)/eco.inputs: $(TOP)/5_2_route.odb flow/dsc_top/eco.tcl $(LANE_VIEW_LIBS) FORCE
	$(inputs_stamp)
$(TOP)/5_3_eco.odb: $(TOP)/eco.inputs
	$(TOP_ENV) CORNER=FF $(PNR) -log $(TOP)/5_3_eco.log flow/dsc_top/eco.tcl
	$(TOP_ENV) DEF_FILE=$(TOP)/5_3_eco.def SPEF_FILE=$(TOP)/5_3_eco.spef $(EXTRACT) > $(TOP)/5_3_extract.log 2>&1 \
	  || { tail -20 $(TOP)/5_3_extract.log; exit 1; }

# hold trim, as at the lane
TOP_SETUP_TARGET := 25
TOP_HOLD_KEEP := 15
TOP_TRIM_ENV = $(TOP_ENV) ROUTED_DB=$(TOP)/5_3_eco.odb ROUTED_SPEF=$(TOP)/5_3_eco.spef \
  SETUP_TARGET=$(TOP_SETUP_TARGET) HOLD_KEEP=$(TOP_HOLD_KEEP) SETUP_LIST=$(TOP)/5_4_setup_list.txt
$(TOP)/trim.inputs: $(TOP)/5_3_eco.odb flow/setup_list.tcl flow/trim.tcl flow/trim_hold.tcl $(LANE_VIEW_LIBS) FORCE
	$(inputs_stamp)
$(TOP)/5_4_trim.odb: $(TOP)/trim.inputs
	$(TOP_TRIM_ENV) CORNER=SS $(PNR) -log $(TOP)/5_4_setup_list.log flow/setup_list.tcl
	$(TOP_TRIM_ENV) CORNER=FF SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 $(PNR) -log $(TOP)/5_4_trim.log flow/trim.tcl

top-route: $(TOP)/5_4_trim.odb

$(TOP)/final.inputs: $(TOP)/5_4_trim.odb flow/finish.tcl flow/extract.tcl flow/final_timing.tcl $(LANE_VIEW_LIBS) \
  constraints/dsc_top.func.sdc constraints/dsc_top.shift.sdc FORCE
	$(inputs_stamp)
$(TOP)/6_final.odb: $(TOP)/final.inputs
	$(TOP_ENV) ROUTED_DB=$(TOP)/5_4_trim.odb $(PNR) -log $(TOP)/6_final.log flow/finish.tcl
	$(TOP_ENV) DEF_FILE=$(TOP)/6_final.def SPEF_FILE=$(TOP)/6_final.spef $(EXTRACT) > $(TOP)/6_final_extract.log 2>&1 \
	  || { tail -20 $(TOP)/6_final_extract.log; exit 1; }
	for mode in func shift; do for corner in SS TT FF; do \
	  log=$(TOP)/6_final_$${mode}_$$corner.log; \
	  $(TOP_ENV) MODE=$$mode SDC_FILE=constraints/dsc_top.$$mode.sdc CORNER=$$corner $(PNR) -log $$log \
	    flow/final_timing.tcl || exit 1; \
	  ! grep -E 'WARNING STA.*(not found|matches no|no match)' $$log || exit 1; \
	done; done

# the final timing of each mode and corner against sign-off's last run of the level
compare-timing-lane:
	python3 scripts/compare_timing.py --signoff $(BUILD)/signoff/dsc_lane/timing --flow $(LANE)
compare-timing-top:
	python3 scripts/compare_timing.py --signoff $(TOP_SIGNOFF)/timing --flow $(TOP_FINAL)

# the top's comparison again with sign-off's reference register of each clock in the router's session;
# it stands in while the two timers rank the reference registers differently (README, Status)
REFERENCE_TIMING := $(BUILD)/reference_timing
compare-timing-top-reference:
	mkdir -p $(REFERENCE_TIMING)
	for mode in func shift; do for corner in SS TT FF; do \
	  $(TOP_ENV) RESULTS_DIR=$(TOP_FINAL) MODE=$$mode SDC_FILE=constraints/dsc_top.$$mode.sdc CORNER=$$corner \
	    OUT_DIR=$(REFERENCE_TIMING) \
	    REFERENCE_SDC=$(REFERENCE_SIGNOFF)/timing/$$mode/$$corner/effective.sdc \
	    $(PNR) -log $(REFERENCE_TIMING)/$${mode}_$$corner.log scripts/reference_timing.tcl || exit 1; \
	done; done
	python3 scripts/compare_timing.py --signoff $(TOP_SIGNOFF)/timing --flow $(REFERENCE_TIMING)
REFERENCE_SIGNOFF ?= $(TOP_SIGNOFF)

# the lanes' layout comes from the lane's own GDS
TOP_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT)/lef/fakeram7_256x32.lef $(LANE)/views/dsc_lane.lef
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(LANE)/6_final.gds scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(TOP)/6_final.def $(addprefix --lef ,$(TOP_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) --block-gds $(LANE)/6_final.gds --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --allow-empty 'fakeram7_.*' --out $@ > $(TOP)/6_final_gds.log 2>&1 || { tail -20 $(TOP)/6_final_gds.log; exit 1; }
	tail -3 $(TOP)/6_final_gds.log

top-final: $(TOP)/6_final.gds $(TOP)/6_final.png

top-signoff: top-final
	signoff run signoff/dsc_top.toml --out $(BUILD)/signoff/dsc_top

# the whole sign-off: the lane and the top's final layout built to GDS, the command on the lane and on the
# final top, each with its own configuration, then the project's own checks, flat timing of the final top
# among them, and the views for chip integration; every part runs, and any failure fails the target
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_OWN := scan-lane scan-top scan-trace capture-lane capture-top reset-sim reset-sim-bad check-slvt check-approved-all check-idle-power check-ir-split \
  ir-estimate-top check-spares
SIGNOFF_FLAGS ?=
signoff: $(LANE)/6_final.gds $(TOP_FINAL_STAGE)
	status=0; \
	signoff run signoff/dsc_lane.toml --out $(BUILD)/signoff/dsc_lane $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(notdir $(TOP_FINAL)).toml --out $(TOP_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	for target in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_DB=$(TOP_FINAL)/6_final.odb FLAT_TOP_NETLIST=$(TOP_FINAL)/6_final.v \
	  FLAT_TOP_SPEF=$(TOP_FINAL)/6_final.spef FLAT_TOP_CLOCKS=propagated || { echo "signoff: flat-timing failed"; status=1; }; \
	$(MAKE) --no-print-directory compare-lane-pins || { echo "signoff: compare-lane-pins failed"; status=1; }; \
	$(MAKE) --no-print-directory handoff || { echo "signoff: handoff failed"; status=1; }; \
	exit $$status

# layout pictures
$(LANE)/3_place.png: $(LANE)/3_place.odb scripts/layout_picture.tcl
	KIT_DIR=$(KIT) DEF_FILE=$(LANE)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(LANE)/picture.log 2>&1
$(LANE)/6_final.png: $(LANE)/6_final.odb scripts/layout_picture.tcl
	KIT_DIR=$(KIT) DEF_FILE=$(LANE)/6_final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(LANE)/picture_final.log 2>&1
$(TOP)/3_place.png: $(TOP)/3_place.odb scripts/layout_picture.tcl
	KIT_DIR=$(KIT) BLOCK_LEFS=$(LANE)/views/dsc_lane.lef DEF_FILE=$(TOP)/3_place.def IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl > $(TOP)/picture.log 2>&1
$(TOP)/6_final.png: $(TOP)/6_final.odb scripts/layout_picture.tcl
	KIT_DIR=$(KIT) BLOCK_LEFS=$(LANE)/views/dsc_lane.lef DEF_FILE=$(TOP)/6_final.def IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl > $(TOP)/picture_final.log 2>&1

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
	@mkdir -p $(BUILD)/bench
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
