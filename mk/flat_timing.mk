.PHONY: flat-timing flat-timing-cases compare-lane-pins

# flat timing of the top with the six routed lanes
FLAT := $(BUILD)/flat_timing
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS TT FF
FLAT_LANES := u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5

# a routed top brings its own parasitics and tree:
# FLAT_TOP_DB=$(TOP_FINAL)/6_final.odb FLAT_TOP_NETLIST=$(TOP_FINAL)/6_final.v FLAT_TOP_SPEF=$(TOP_FINAL)/6_final.spef
# FLAT_TOP_CLOCKS=propagated
FLAT_TOP_DB ?= $(TOP)/3_place.odb
FLAT_TOP_NETLIST ?= $(TOP)/3_place.v
FLAT_TOP_SPEF ?=
FLAT_TOP_CLOCKS ?= ideal
FLAT_LANE_DB ?= $(LANE)/6_final.odb
FLAT_LANE_NETLIST ?= $(LANE)/6_final.v
FLAT_LANE_SPEF ?= $(LANE)/6_final.spef
FLAT_LANE_VIEWS ?= $(foreach corner,SS TT FF,$(LANE)/views/dsc_lane_$(corner).lib)
FLAT_LIMITS := signoff/dsc_top.limits.toml signoff/dsc_lane.limits.toml
FLAT_CHECK := $(PYTHON_EXE) scripts/check_flat_timing.py

# copies of the inputs, so that a rebuild elsewhere cannot change them within a run
# $(1) folder, $(2) lane netlist, $(3) lane parasitics
define flat_timing_inputs
	rm -rf $(1) && mkdir -p $(1)/inputs
	for file in $(FLAT_TOP_DB) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_DB) $(2) $(3) $(FLAT_LANE_VIEWS) $(FLAT_LIMITS); do \
	  [ -r "$$file" ] || { echo "flat timing: missing input $$file"; exit 1; }; \
	done
	cp -p $(FLAT_TOP_DB) $(1)/inputs/top.odb
	cp -p $(FLAT_TOP_NETLIST) $(1)/inputs/top.v
	$(if $(FLAT_TOP_SPEF),cp -p $(FLAT_TOP_SPEF) $(1)/inputs/top.spef)
	cp -p $(FLAT_LANE_DB) $(1)/inputs/lane.odb
	cp -p $(2) $(1)/inputs/lane.v
	cp -p $(3) $(1)/inputs/lane.spef
	for view in $(FLAT_LANE_VIEWS); do cp -p $$view $(1)/inputs/; done
	{ echo "commit $$(git rev-parse --short HEAD) $$(git status --porcelain constraints scripts/flat_timing.tcl | wc -l) changed"; \
	  for file in $(FLAT_TOP_DB) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_DB) $(2) $(3) $(FLAT_LANE_VIEWS); do \
	    echo "$$file $$(date -u -r $$file '+%Y-%m-%d %H:%M:%S') $$(md5sum < $$file | cut -c1-12)"; \
	  done; } > $(1)/inputs.txt
endef

# one session for each step, mode and corner; $(1) folder, $(2) steps, $(3) modes, $(4) corners
define flat_timing_sessions
	KIT_DIR=$(KIT) FLOW_DIR=flow FLAT_STEP=estimate MODE=func CORNER=SS REPORT_DIR=$(1) TOP_CLOCKS=$(FLAT_TOP_CLOCKS) \
	  TOP_DB=$(1)/inputs/top.odb TOP_SPEF_OUT=$(1)/inputs/top.spef \
	  $(if $(FLAT_TOP_SPEF),true,$(PNR) -log $(1)/estimate.log scripts/flat_timing.tcl > /dev/null)
	for mode in $(3); do \
	  uncertainty=$$($(FLAT_CHECK) uncertainty $(addprefix --limits ,$(FLAT_LIMITS)) --mode $$mode) || exit 1; \
	  for corner in $(4); do \
	    for step in $(2); do \
	      folder=$(1)/$$mode/$$corner; mkdir -p $$folder; \
	      KIT_DIR=$(KIT) FLOW_DIR=flow FLAT_STEP=$$step MODE=$$mode CORNER=$$corner REPORT_DIR=$$folder \
	        TOP_CLOCKS=$(FLAT_TOP_CLOCKS) UNCERTAINTY="$$uncertainty" LANE_INSTANCES="$(FLAT_LANES)" \
	        TOP_DB=$(1)/inputs/top.odb TOP_NETLIST=$(1)/inputs/top.v TOP_SPEF=$(1)/inputs/top.spef \
	        TOP_SDC=constraints/dsc_top.$$mode.sdc LANE_SDC=constraints/dsc_lane.$$mode.sdc \
	        LANE_DB=$(1)/inputs/lane.odb LANE_NETLIST=$(1)/inputs/lane.v LANE_SPEF=$(1)/inputs/lane.spef \
	        LANE_VIEW=$(1)/inputs/dsc_lane_CORNER.lib \
	        /usr/bin/time -f "%e s %M KB" -o $$folder/$$step.time \
	        $(PNR) -log $$folder/$$step.log scripts/flat_timing.tcl > /dev/null \
	        || { echo "flat timing: $$step $$mode $$corner stopped, see $$folder/$$step.log"; tail -5 $$folder/$$step.log; exit 1; }; \
	      echo "$$step $$mode $$corner: $$(cat $$folder/$$step.time)"; \
	    done; \
	  done; \
	done
endef

flat-timing:
	$(call flat_timing_inputs,$(FLAT),$(FLAT_LANE_NETLIST),$(FLAT_LANE_SPEF))
	$(call flat_timing_sessions,$(FLAT),views lane flat,$(FLAT_MODES),$(FLAT_CORNERS))
	$(FLAT_CHECK) judge --dir $(FLAT) --pending signoff/pending --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	  | tee $(FLAT)/summary.txt; exit $${PIPESTATUS[0]}

# bad inputs, each of which must fail
FLAT_CASES := $(BUILD)/flat_timing_cases
flat-timing-cases:
	PYTHON_EXE=$(PYTHON_EXE) bash tests/cases/flat_timing_check.sh
	mkdir -p $(FLAT_CASES)
	$(PYTHON_EXE) tests/cases/flat_timing_slow_lane.py $(FLAT_LANE_NETLIST) > $(FLAT_CASES)/slow_lane.v
	if $(MAKE) --no-print-directory flat-timing FLAT=$(FLAT_CASES)/slow FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_LANE_NETLIST=$(FLAT_CASES)/slow_lane.v > $(FLAT_CASES)/slow.log 2>&1; then \
	  echo "FAIL: a lane with a lengthened path passed flat timing"; exit 1; fi
	grep -q "^FAIL: dsc_top:flat_timing:setup/func/SS " $(FLAT_CASES)/slow.log \
	  && grep -q "^func SS setup inside: flat -[0-9.]*, .* to u_lane[0-5]/u_beam_pass.g_interp\[1\].u_interp.high_product\[0\]\[9\]" \
	  $(FLAT_CASES)/slow.log || { echo "FAIL: the lengthened path was not named"; tail -20 $(FLAT_CASES)/slow.log; exit 1; }
	echo "pass: a lane with a lengthened path fails setup"
	if $(MAKE) --no-print-directory flat-timing FLAT=$(FLAT_CASES)/no_spef FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_LANE_SPEF=tests/cases/flat_timing_absent.spef > $(FLAT_CASES)/no_spef.log 2>&1; then \
	  echo "FAIL: flat timing passed without the lane's parasitics"; exit 1; fi
	grep -q "^flat timing: missing input tests/cases/flat_timing_absent.spef" $(FLAT_CASES)/no_spef.log \
	  || { echo "FAIL: the missing parasitics were not named"; tail -20 $(FLAT_CASES)/no_spef.log; exit 1; }
	echo "pass: missing lane parasitics fail"

# the worst paths across the lanes' pins, the top's sign-off against flat timing of the routed top
compare-lane-pins:
	python3 scripts/compare_lane_pins.py --signoff $(TOP_SIGNOFF)/timing --flat $(FLAT)/summary.txt
