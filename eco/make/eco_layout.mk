.PHONY: eco-layout eco-final

# metal-only change of register map revision 1.2 on the frozen top's final layout
# the frozen layout must equal release 1.1's (eco-frozen-check) before any step reads it
TOP_ECO := $(BUILD)/dsc_top_eco
TOP_ECO_ENV = KIT_DIR=$(KIT) FLOW_DIR=flow RESULTS_DIR=$(TOP_ECO) BLOCK_LEFS=$(LANE)/views/dsc_lane.lef \
  BLOCK_LIBS=$(LANE)/views/dsc_lane_CORNER.lib

# spares joined to the patch, on the frozen database
$(TOP_ECO)/patch.inputs: $(BUILD)/eco_checks/frozen_top.ok $(TOP)/6_final.odb flow/read_kit.tcl flow/dsc_top_eco/patch.tcl \
  $(LANE_VIEW_LIBS) FORCE
	$(inputs_stamp)
$(TOP_ECO)/6_1_patch.def: $(TOP_ECO)/patch.inputs
	$(TOP_ECO_ENV) FROZEN_DB=$(TOP)/6_final.odb $(PNR) -log $(TOP_ECO)/6_1_patch.log flow/dsc_top_eco/patch.tcl

# the patch nets routed with every other net held, then their wiring spliced into the patched layout
$(TOP_ECO)/route.inputs: $(TOP_ECO)/6_1_patch.def flow/dsc_top_eco/route.tcl scripts/splice_nets.py FORCE
	$(inputs_stamp)
$(TOP_ECO)/6_3_eco.def: $(TOP_ECO)/route.inputs
	$(TOP_ECO_ENV) $(PNR) -log $(TOP_ECO)/6_2_route.log flow/dsc_top_eco/route.tcl
	python3 scripts/splice_nets.py --base $(TOP_ECO)/6_1_patch.def --routed $(TOP_ECO)/6_2_route.def \
	  --nets $(TOP_ECO)/eco_nets.txt --out $@

eco-layout: $(TOP_ECO)/6_3_eco.def

# final products, parasitics and timing of every mode and corner, as for the frozen top
$(TOP_ECO)/final.inputs: $(TOP_ECO)/6_3_eco.def flow/dsc_top_eco/finish.tcl flow/extract.tcl flow/final_timing.tcl \
  $(LANE_VIEW_LIBS) FORCE
	$(inputs_stamp)
$(TOP_ECO)/6_final.odb: $(TOP_ECO)/final.inputs
	$(TOP_ECO_ENV) $(PNR) -log $(TOP_ECO)/6_final.log flow/dsc_top_eco/finish.tcl
	$(TOP_ECO_ENV) DEF_FILE=$(TOP_ECO)/6_final.def SPEF_FILE=$(TOP_ECO)/6_final.spef $(EXTRACT) \
	  > $(TOP_ECO)/6_final_extract.log 2>&1 || { tail -20 $(TOP_ECO)/6_final_extract.log; exit 1; }
	for mode in func shift; do for corner in SS TT FF; do \
	  log=$(TOP_ECO)/6_final_$${mode}_$$corner.log; \
	  $(TOP_ECO_ENV) MODE=$$mode SDC_FILE=constraints/dsc_top.$$mode.sdc CORNER=$$corner $(PNR) -log $$log \
	    flow/final_timing.tcl || exit 1; \
	  ! grep -E 'WARNING STA.*(not found|matches no|no match)' $$log || exit 1; \
	done; done

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.odb $(LANE)/6_final.gds scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(TOP_ECO)/6_final.def $(addprefix --lef ,$(TOP_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) --block-gds $(LANE)/6_final.gds --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --allow-empty 'fakeram7_.*' --out $@ > $(TOP_ECO)/6_final_gds.log 2>&1 || { tail -20 $(TOP_ECO)/6_final_gds.log; exit 1; }
	tail -3 $(TOP_ECO)/6_final_gds.log

$(TOP_ECO)/6_final.png: $(TOP_ECO)/6_final.odb scripts/layout_picture.tcl
	KIT_DIR=$(KIT) BLOCK_LEFS=$(LANE)/views/dsc_lane.lef DEF_FILE=$(TOP_ECO)/6_final.def IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl > $(TOP_ECO)/picture_final.log 2>&1

# worst setup and hold path through each spare of the patch, at the slow and the fast corner
ECO_PATH_TABLES := $(TOP_ECO)/eco_paths_SS.txt $(TOP_ECO)/eco_paths_FF.txt
$(ECO_PATH_TABLES) &: $(TOP_ECO)/6_final.odb flow/dsc_top_eco/patch_paths.tcl
	for corner in SS FF; do \
	  $(TOP_ECO_ENV) MODE=func SDC_FILE=constraints/dsc_top.func.sdc CORNER=$$corner $(PNR) \
	    -log $(TOP_ECO)/eco_paths_$$corner.log flow/dsc_top_eco/patch_paths.tcl || exit 1; \
	done
	cat $(ECO_PATH_TABLES)

# the change's sign-off reads the patched sources and their synthesis besides the layout
eco-final: $(TOP_ECO)/6_final.gds $(TOP_ECO)/6_final.png $(TOP_ECO)/eco_patch.png $(ECO_PATH_TABLES) $(ECO)/sources.txt \
  $(TOP_ECO)/synth.v

# the patch's nets and spares over the area that they span
$(TOP_ECO)/eco_patch.png: $(TOP_ECO)/6_final.odb scripts/eco_picture.tcl
	KIT_DIR=$(KIT) FLOW_DIR=flow BLOCK_LEFS=$(LANE)/views/dsc_lane.lef DEF_FILE=$(TOP_ECO)/6_final.def \
	  PATCH_NETS=$(TOP_ECO)/eco_nets.txt IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_splash scripts/eco_picture.tcl > $(TOP_ECO)/picture_patch.log 2>&1
