EQCHECK := eqcheck
EQUIV := $(BUILD)/equiv
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 600
EQUIV_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
# spare gates and flops have tied inputs and open outputs, and match nothing in the RTL
EQUIV_SPARE_CELLS := spare_*

# netlist of each level under proof, by the stage that writes it
EQUIV_LANE_STAGE ?= 6_final
EQUIV_TOP_STAGE ?= 6_final

comma := ,
empty :=
space := $(empty) $(empty)

# slow corner of the approved kit in the order of synthesis, macros last
equiv_libraries = $(foreach flavour,RVT LVT SLVT,$(sort $(wildcard $(KIT)/lib/asap7sc7p5t_*_$(flavour)_SS_nldm_*.lib))) \
  $(foreach macro,$(1),$(KIT)/lib/$(macro).lib)
equiv_job_libraries = $(subst $(space),$(comma)$(space),$(foreach library,$(call equiv_libraries,$(1)),'in/$(notdir $(library))'))
equiv_sources = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(["-I " + f for f in d.get("inc", [])] + ["-D " + f for f in d.get("defines", [])] + d["files"]))'

# $(1) top, $(2) results of the level, $(3) stage, $(4) design description, $(5) macros, $(6) more reference options.
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs in the
# real folder with every input one level down in in/.
define equiv_run
	@[ -s $(2)/$(3).v ] && [ ! $(2)/$(3).v -ot $(2)/$(3).odb ] || \
	  { echo "equiv $(1): $(2)/$(3).v is missing or older than $(3).odb"; exit 1; }
	@[ -s $(2)/stages/hints.lec ] || { echo "equiv $(1): no stages in $(2)/stages"; exit 1; }
	@[ -f $(4) ] || { echo "equiv $(1): no $(4)"; exit 1; }
	rm -rf $(EQUIV)/$(1)
	mkdir -p $(EQUIV)/$(1)/in
	cp $(call equiv_libraries,$(5)) $(EQUIV)/$(1)/in/
	cp -r $(2)/stages $(EQUIV)/$(1)/in/stages
	python3 tools/equiv_netlist.py $(2)/$(3).v $(EQUIV)/$(1)/in/net.v --remove-port scan_out \
	  $(foreach pattern,$(EQUIV_PHYSICAL_CELLS),--drop-cells '$(pattern)') \
	  $(foreach pattern,$(EQUIV_SPARE_CELLS),--drop-instances '$(pattern)')
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(call equiv_libraries,$(5))) $(6) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(EQUIV)/$(1)/in/ref.findings -o $(EQUIV)/$(1)/in/ref.v \
	  $$($(equiv_sources) $(4)) > $(EQUIV)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV)/$(1)/ref.log; exit 1; }
	sed -e "s|@LIBERTY@|$(call equiv_job_libraries,$(5))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv_$(1).yaml > $(EQUIV)/$(1)/job.yaml
	cd $$(realpath $(EQUIV)/$(1)) || exit 1; start=$$SECONDS; \
	  timeout $$(($(EQUIV_WALL_S) + 60)) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out || tail -n 5 eqcheck.out; \
	  echo "equiv $(1): exit $$status after $$((SECONDS - start)) s"; \
	  [ $$status -eq 0 ]
endef

equiv: equiv-lane equiv-top

equiv-lane: $(LANE)/$(EQUIV_LANE_STAGE).odb
	$(call equiv_run,dsc_lane,$(LANE),$(EQUIV_LANE_STAGE),designs/dsc_lane.json,fakeram7_128x64,)

# the lane is the hardened partition, compared at its pins
equiv-top: $(TOP)/$(EQUIV_TOP_STAGE).odb
	$(call equiv_run,dsc_top,$(TOP),$(EQUIV_TOP_STAGE),design.json,fakeram7_256x32,--blackbox dsc_lane)

.PHONY: equiv-lane equiv-top
