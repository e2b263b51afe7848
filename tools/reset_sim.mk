.PHONY: reset-sim reset-sim-bad

RESET_SIM := $(BUILD)/reset
RESET_BENCH := tests/reset/dsc_reset_tb.sv
RESET_MODES := both core register
RESET_SIMULATOR := timeout 600 poppy sim --timescale 1ns/1ps --threads 4 --seed 1 --top dsc_reset_tb
RESET_SOURCES := $(PYTHON_EXE) tests/reset/sources.py --bench $(RESET_BENCH)

# the design description whose RTL the run takes; the release's own unless the Makefile names another
RESET_DESIGN ?= design.json
RESET_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RESET_DESIGN))

# four-state run of the top from an unknown start, once for each reset mode; every mode runs before the verdict
reset-sim: $(RESET_DESIGN) $(RESET_RTL) $(SIM_MODELS) $(RESET_BENCH) tests/reset/sources.py
	$(RESET_SOURCES) --design $(RESET_DESIGN) --out $(RESET_SIM)
	@failed=""; \
	for mode in $(RESET_MODES); do \
	  log=$(RESET_SIM)/$$mode.log; \
	  $(RESET_SIMULATOR) -f $(RESET_SIM)/files.f +reset=$$mode > $$log 2>&1; status=$$?; \
	  grep -v '^ *Time:' $$log | grep -E '^(ERROR|reset |[a-z ]+: )'; \
	  if [ $$status -ne 0 ] || ! tail -1 $$log | grep -q "^reset $$mode: [0-9]* cycles checked"; then \
	    echo "reset-sim $$mode: FAIL (exit $$status, $$log)"; failed="$$failed $$mode"; \
	  else \
	    echo "reset-sim $$mode: pass"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "reset-sim failed:$$failed"; exit 1; }

# the same run on a copy of the RTL with one reset term removed; it passes only when the simulation fails on the
# output that the case names, after reaching its end
reset-sim-bad: design.json $(RTL) $(SIM_MODELS) $(RESET_BENCH) tests/reset/sources.py tests/cases/drop_line.py \
  tests/cases/reset_lost_ready.txt
	$(PYTHON_EXE) tests/cases/drop_line.py tests/cases/reset_lost_ready.txt $(RESET_SIM)/lost_ready
	$(RESET_SOURCES) --replace $(RESET_SIM)/lost_ready/replace.txt --out $(RESET_SIM)/lost_ready
	@log=$(RESET_SIM)/lost_ready/both.log; \
	$(RESET_SIMULATOR) -f $(RESET_SIM)/lost_ready/files.f +reset=both > $$log 2>&1; status=$$?; \
	grep -v '^ *Time:' $$log | grep -E '^(ERROR|reset )'; \
	if [ $$status -eq 1 ] && tail -1 $$log | grep -q '^reset both: [0-9]* cycles checked' \
	  && grep -q "^ERROR: .*: both: $$(cat $(RESET_SIM)/lost_ready/expect.txt)" $$log; then \
	  echo "reset-sim-bad: the mutant fails as expected"; \
	else \
	  echo "reset-sim-bad: FAIL, the mutant was not caught (exit $$status, $$log)"; exit 1; \
	fi
