.PHONY: eco-source eco-netlist-registers eco-netlist-registers-frozen

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# synthesis, equivalence and the simulator
include tools/eco.mk

# patched sources
# the copy holds what the design description and the sign-off configuration of revision 1.2 read from it,
# and every file that a patch changes
ECO_NAMED := $(shell python3 -c 'import json, sys, tomllib; \
  design = json.load(open("eco/design.json")); \
  config = tomllib.load(open("signoff/dsc_top_eco.toml", "rb")); \
  names = design["files"] + design["bench"]["files"] + [name for bench in config.get("extra_bench", []) for name in bench["files"]]; \
  print(" ".join(name.removeprefix(sys.argv[1]) for name in names if name.startswith(sys.argv[1])))' $(ECO_SRC)/)
ECO_PATCHED := $(if $(ECO_PATCHES),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES)))
ECO_FILES := $(sort $(ECO_NAMED) $(wildcard $(ECO_PATCHED)))

$(ECO)/source.inputs: $(ECO_FILES) $(ECO_PATCHES) FORCE
	$(inputs_stamp)

# a patch that does not apply exactly stops the copy, offsets aside
$(ECO)/sources.txt: $(ECO)/source.inputs
	@[ -n "$(ECO_NAMED)" ] || { echo "eco-source: eco/design.json names no file under $(ECO_SRC)"; exit 1; }
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_FILES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	printf '%s\n' $(ECO_FILES) > $@

$(addprefix $(ECO_SRC)/,$(ECO_FILES)): $(ECO)/sources.txt ;

eco-source: $(ECO)/sources.txt

# gate-level registers run
# the patched top-level testbench on a netlist of the top over six copies of the release 1.1 lane netlist,
# with the platform's cell models and no delays
ECO_NETLIST ?= $(BUILD)/dsc_top_eco/6_final.v
ECO_LANE_NETLIST ?= $(LANE)/6_final.v
ECO_GATES := $(ECO)/gates
ECO_CELLS := $(foreach flavour,R L SL,$(ECO_GATES)/cells/cells_$(flavour).v)
ECO_BENCH := $(ECO_SRC)/tb/dsc_tb_pkg.sv $(ECO_SRC)/tb/dsc_tb.sv
ECO_MEMORIES := sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv

$(ECO_CELLS) &: tests/scan/run_scan.py
	python3 -c 'import sys; sys.path.insert(0, "tests/scan"); from run_scan import write_cells; write_cells(*sys.argv[1:])' \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(ECO_GATES)/cells

# $(1) run folder, $(2) netlist of the top; the bench files come first so that the cell models' timescale
# does not reach them
define eco_registers_run
	@[ -s $(2) ] || { echo "no netlist $(2)"; exit 1; }
	mkdir -p $(1)
	printf '%s\n' $(ECO_BENCH) $(2) $(ECO_LANE_NETLIST) $(ECO_MEMORIES) $(foreach model,$(ECO_CELLS),'-v $(model)') \
	  > $(1)/files.f
	start=$$SECONDS; $(ECO_SIMULATOR) -f $(1)/files.f +test=registers +seed=1 +period_ns=0.714 > $(1)/registers.log 2>&1; \
	  echo "registers on $(2): exit $$? after $$((SECONDS - start)) s"
	@grep -E '^MISMATCH' $(1)/registers.log | head -n 5; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/registers.log | tail -n 1); echo "registers: $${last:-no verdict}"
endef

eco-netlist-registers: $(ECO)/sources.txt $(ECO_CELLS) $(ECO_MEMORIES)
	$(call eco_registers_run,$(ECO_GATES)/registers,$(ECO_NETLIST))
	@[ "$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_GATES)/registers/registers.log | tail -n 1)" = "BENCH PASS" ]

# release 1.1 reads ID 0x4453_4301, so the run must reach its verdict and fail on that read
ECO_FROZEN_ID := 0x44534301
ECO_FROZEN_NETLIST ?= $(TOP)/6_final.v
eco-netlist-registers-frozen: $(ECO)/sources.txt $(ECO_CELLS) $(ECO_MEMORIES) $(ECO_FROZEN_NETLIST)
	$(call eco_registers_run,$(ECO_GATES)/registers_frozen,$(ECO_FROZEN_NETLIST))
	@log=$(ECO_GATES)/registers_frozen/registers.log; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH FAIL" ] \
	  && grep -q "^MISMATCH .*: ID: read 0x0000 gave $(ECO_FROZEN_ID)," $$log; then \
	  echo "eco-netlist-registers-frozen: release 1.1 fails as expected"; \
	else \
	  echo "eco-netlist-registers-frozen: FAIL, release 1.1 was not caught on its ID ($$log)"; exit 1; \
	fi
